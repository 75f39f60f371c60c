// Memory controller with credits, random latency and a sparse memory
module mha_mc_model #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [6:0]   req_id,
  input  logic [33:0]  req_addr,
  input  logic [511:0] req_data,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic         rsp_write,
  output logic [6:0]   rsp_id,
  output logic [511:0] rsp_data,
  input  logic         rsp_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  import mha_model_pkg::*;
  import mha_tb_pkg::*;

  localparam int REQUEST_CREDITS = 16;
  localparam int RESPONSE_CREDITS = 8;

  typedef struct {
    bit write;
    logic [6:0] id;
    dpa_line_t line;
    line_data_t data;
    longint due;
  } mc_entry_t;

  line_data_t memory [dpa_line_t];
  mc_entry_t queue [$];

  // latency knobs, in core cycles, and the credits handed out after reset
  int latency_min;
  int latency_max;
  int credit_delay_max;
  int request_credits;

  longint cycle;
  int credits_held;
  int credits_to_return;
  longint credit_due [$];
  int response_credits;
  bit was_in_reset;
  int requests;
  int responses;
  int highest_id;

  initial begin
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_write = 1'b0;
    rsp_id = '0;
    rsp_data = '0;
    latency_min = 4;
    latency_max = 40;
    credit_delay_max = 2;
    request_credits = REQUEST_CREDITS;
    cycle = 0;
    credits_held = 0;
    credits_to_return = 0;
    response_credits = 0;
    was_in_reset = 1'b1;
    requests = 0;
    responses = 0;
    highest_id = 0;
  end

  function automatic line_data_t read_line(dpa_line_t line);
    if (memory.exists(line))
      return memory[line];
    return initial_data(line);
  endfunction

  // A core reset drains the controller. Pending writes land and responses are dropped.
  function automatic void drain();
    foreach (queue[i]) begin
      if (queue[i].write)
        memory[queue[i].line] = queue[i].data;
    end
    queue.delete();
    credit_due.delete();
    credits_held = 0;
    response_credits = 0;
  endfunction

  always @(posedge clk) begin
    mc_entry_t entry;
    int pick;
    cycle++;
    if (env != null) begin
      if (!rst_n) begin
        if (!was_in_reset) begin
          drain();
          env.mc_reset();
        end
        was_in_reset = 1'b1;
        req_credit <= 1'b0;
        rsp_valid <= 1'b0;
      end else begin
        if (was_in_reset) begin
          for (int i = 0; i < request_credits; i++)
            credit_due.push_back(cycle + 2 + longint'(i));
          was_in_reset = 1'b0;
        end

        // requests
        if (req_valid) begin
          requests++;
          if (int'(req_id) > highest_id)
            highest_id = int'(req_id);
          if (credits_held == 0)
            env.fail($sformatf("MC%0d request without a credit", INDEX));
          else
            credits_held--;
          env.mc_request(INDEX, req_write, req_id, req_addr, req_data);
          entry.write = req_write;
          entry.id = req_id;
          entry.line = req_addr;
          entry.data = req_data;
          entry.due = cycle + longint'($urandom_range(latency_max, latency_min));
          queue.push_back(entry);
          credit_due.push_back(cycle + 1 + longint'($urandom_range(credit_delay_max, 0)));
        end

        // response credits
        if (rsp_credit) begin
          response_credits++;
          if (response_credits > RESPONSE_CREDITS)
            env.fail($sformatf("MC%0d holds %0d response credits", INDEX, response_credits));
        end

        // credit return, one per cycle
        credit_due.sort();
        if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          credits_held++;
          req_credit <= 1'b1;
        end else begin
          req_credit <= 1'b0;
        end

        // one response per cycle, the oldest that is due
        pick = -1;
        if (response_credits > 0) begin
          foreach (queue[i]) begin
            if (pick < 0 && queue[i].due <= cycle)
              pick = i;
          end
        end
        if (pick >= 0) begin
          entry = queue[pick];
          queue.delete(pick);
          response_credits--;
          responses++;
          env.mc_response(INDEX, entry.id, entry.line);
          rsp_valid <= 1'b1;
          rsp_write <= entry.write;
          rsp_id <= entry.id;
          if (entry.write) begin
            memory[entry.line] = entry.data;
            rsp_data <= '0;
          end else begin
            rsp_data <= read_line(entry.line);
          end
        end else begin
          rsp_valid <= 1'b0;
        end
      end
    end
  end

endmodule
