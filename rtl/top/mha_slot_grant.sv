// Pipeline slot grant: per-head request counts and round robin, woken heads first

module mha_slot_grant (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  head_ready,
    input  logic [3:0]  head_reset,
    input  logic [3:0]  woken,
    input  logic        ids_available,
    input  logic [2:0]  answers [4],
    input  logic [3:0]  push,
    input  logic [3:0]  accept,
    input  logic [3:0]  drop_input,
    input  logic [3:0]  drop_pipe,
    output logic [3:0]  grant_next,
    output logic [3:0]  grant,
    output logic        any_candidate,
    output logic [3:0]  in_flight
);

    logic [4:0] queued [4];
    logic [4:0] sent [4];
    logic [3:0] candidate;
    logic [3:0] preferred;
    logic [3:0] pool;
    logic [1:0] last;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            // Every request in flight may still be accepted behind the waiting answers. Six
            // of them at most, with two unwritten lines, fill the head's 8-entry ID queue in
            // the write assembly.
            candidate[n] = head_ready[n] && !head_reset[n] && queued[n] > sent[n] && ids_available
                           && sent[n] + 5'(answers[n]) < 5'd6;
            in_flight[n] = sent[n] != 5'd0;
        end
    end

    assign preferred = candidate & woken;
    assign pool = (preferred != 4'd0) ? preferred : candidate;
    assign any_candidate = candidate != 4'd0;

    // round robin, starting after the last head granted
    always_comb begin
        logic [1:0] index;
        grant_next = '0;
        for (int step = 4; step >= 1; step--) begin
            index = last + 2'(step);
            if (pool[index]) begin
                grant_next = 4'b0001 << index;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant <= '0;
            last <= 2'd3;
        end else begin
            grant <= grant_next;
            for (int n = 0; n < 4; n++) begin
                if (grant_next[n]) begin
                    last <= 2'(n);
                end
            end
        end
    end

    // counts
    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (!rst_n || head_reset[n]) begin
                queued[n] <= '0;
                sent[n] <= '0;
            end else begin
                queued[n] <= queued[n] + 5'(push[n]) - 5'(accept[n]);
                sent[n] <= sent[n] + 5'(grant_next[n]) - 5'(accept[n]) - 5'(drop_input[n]) - 5'(drop_pipe[n]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int n = 0; n < 4; n++) begin
                if (!head_reset[n]) begin
                    assert (sent[n] <= queued[n]) else $error("head %0d has more requests sent than queued", n);
                end
            end
        end
    end

endmodule
