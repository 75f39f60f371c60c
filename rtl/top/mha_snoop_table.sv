// Snoop table: one slot per write or eviction waiting for BIRsp, matched by BITag

module mha_snoop_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        alloc,
    input  logic [7:0]  alloc_entry,
    input  logic [6:1]  alloc_id,
    input  logic        alloc_write,
    input  logic [3:0]  alloc_targets,
    input  logic [3:0]  response_valid,
    input  logic [31:0] response_bitag,
    input  logic [3:0]  head_reset,
    output logic        slot_available,
    output logic        write_ready_valid,
    output logic [6:0]  write_ready_id,
    output logic        release_valid,
    output logic [7:0]  release_entry
);

    logic [15:0] slot_valid;
    // Four bits a slot in one flat vector, because Yosys makes a memory of an unpacked array
    // and then names its flops by merged word. Icarus rejects a bit write into a packed 2-D
    // array.
    logic [63:0] pending;
    logic [14:0] payload [16];
    logic [3:0]  free_slot;
    logic [15:0] done;
    logic [3:0]  done_slot;
    logic        any_done;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            done[i] = slot_valid[i] && pending[i*4 +: 4] == 4'd0;
        end
    end

    mha_first_set #(.WIDTH(16)) u_free_slot (
        .bits  (~slot_valid),
        .found (slot_available),
        .index (free_slot)
    );

    mha_first_set #(.WIDTH(16)) u_done_slot (
        .bits  (done),
        .found (any_done),
        .index (done_slot)
    );

    // Slot payload {entry, ID[6:1], write}, gated per slot. ID[0] is the set's bit 0, which
    // the entry already holds.
    for (genvar i = 0; i < 16; i++) begin : g_slot
        logic        slot_clk;
        logic [14:0] stored;

        mha_clock_gate u_gate (
            .clk         (clk),
            .enable      (alloc && free_slot == 4'(i)),
            .test_enable (scan_en),
            .gclk        (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            stored <= {alloc_entry, alloc_id, alloc_write};
        end

        assign payload[i] = stored;
    end

    // responses clear pending bits, a head reset clears its bit everywhere
    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (!rst_n) begin
                slot_valid[i] <= 1'b0;
                pending[i*4 +: 4] <= '0;
            end else if (alloc && free_slot == 4'(i)) begin
                slot_valid[i] <= 1'b1;
                pending[i*4 +: 4] <= alloc_targets & ~head_reset;
            end else begin
                for (int n = 0; n < 4; n++) begin
                    if (head_reset[n] || (response_valid[n] && response_bitag[n*8 +: 8] == payload[i][14:7])) begin
                        pending[i*4 + n] <= 1'b0;
                    end
                end
                if (any_done && done_slot == 4'(i)) begin
                    slot_valid[i] <= 1'b0;
                end
            end
        end
    end

    // one completion per cycle
    logic [14:0] done_payload;
    logic [6:1]  write_ready_id_high;

    always_comb begin
        done_payload = '0;
        for (int i = 0; i < 16; i++) begin
            done_payload = done_payload | ({15{done_slot == 4'(i)}} & payload[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ready_valid <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            write_ready_valid <= any_done && done_payload[0];
            release_valid <= any_done && !done_payload[0];
        end
    end

    always_ff @(posedge clk) begin
        write_ready_id_high <= done_payload[6:1];
        release_entry <= done_payload[14:7];
    end

    assign write_ready_id = {write_ready_id_high, release_entry[0]};

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(alloc && !slot_available)) else $error("snoop slot taken with none free");
        end
    end

endmodule
