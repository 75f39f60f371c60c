// Snoops waiting for one head, released against that head's snoop credits

module mha_snoop_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        push,
    input  logic [7:0]  push_bitag,
    input  logic [33:0] push_line,
    input  logic        pop,
    input  logic        credit_return,
    output logic        valid,
    output logic [7:0]  bitag,
    output logic [33:0] line,
    output logic        full
);

    logic [41:0] entries [8];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [3:0]  credits;
    logic        write;
    logic        read;

    // A push arrives a cycle after its P3 decision, so it already counts against the room
    // seen by the next request.
    assign write = push && !flush;
    assign read = pop && valid;
    assign full = count + 4'(push) >= 4'd8;
    assign valid = count != 4'd0 && credits != 4'd0;

    always_comb begin
        logic [41:0] front;
        front = '0;
        for (int i = 0; i < 8; i++) begin
            front = front | ({42{read_pointer == 3'(i)}} & entries[i]);
        end
        {bitag, line} = front;
    end

    // entry storage, one gated clock per entry
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_clk;
        logic [41:0] entry;

        mha_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_pointer == 3'(i)),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {push_bitag, push_line};
        end

        assign entries[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            write_pointer <= write_pointer + 3'(write);
            read_pointer <= read_pointer + 3'(read);
            count <= count + 4'(write) - 4'(read);
        end
    end

    // credits return with each snoop response
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            credits <= 4'd8;
        end else begin
            credits <= credits - 4'(read) + 4'(credit_return && (credits - 4'(read)) != 4'd8);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            assert (!(push && count == 4'd8)) else $error("snoop queue overflow");
            assert (!(pop && !valid)) else $error("snoop taken with none ready");
        end
    end

endmodule
