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
    logic        held;
    logic [7:0]  held_bitag;
    logic [33:0] held_line;

    // The push is registered here to keep it off the P3 decision path, so a held push
    // already counts against the room seen by the next request.
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            held <= 1'b0;
        end else begin
            held <= push;
        end
        held_bitag <= push_bitag;
        held_line <= push_line;
    end

    assign write = held && !flush;
    assign read = pop && valid;
    assign full = count + 4'(held) >= 4'd8;
    assign valid = count != 4'd0 && credits != 4'd0;
    assign {bitag, line} = entries[read_pointer];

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
            entry <= {held_bitag, held_line};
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
            assert (!(push && full)) else $error("snoop pushed into a full queue");
            assert (!(held && count == 4'd8)) else $error("snoop queue overflow");
            assert (!(pop && !valid)) else $error("snoop taken with none ready");
        end
    end

endmodule
