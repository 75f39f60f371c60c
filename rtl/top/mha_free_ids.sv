// Free transaction IDs: one free list and one counter per buffer bank (ID[0])

module mha_free_ids (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        grant,
    input  logic        take,
    input  logic        take_bank,
    output logic [6:0]  take_id,
    input  logic        input_drop,
    input  logic        pipe_drop,
    input  logic [6:0]  pipe_drop_id,
    input  logic [1:0]  free_valid,
    input  logic [13:0] free_id,
    output logic        available,
    output logic [7:0]  count
);

    // A grant does not know which MC its request will use, so it holds one ID of each
    // bank until P1 takes the one it needs and gives the other back.
    logic [63:0] free_map [2];
    logic [6:0]  bank_count [2];
    logic [1:0]  any_free;
    logic [5:0]  lowest [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic [63:0] taken;
        logic [63:0] returned;

        mha_first_set #(.WIDTH(64)) u_lowest (
            .bits  (free_map[bank]),
            .found (any_free[bank]),
            .index (lowest[bank])
        );

        always_comb begin
            taken = '0;
            if (take && take_bank == bank[0]) begin
                taken[lowest[bank]] = 1'b1;
            end
            returned = '0;
            if (pipe_drop && pipe_drop_id[0] == bank[0]) begin
                returned[pipe_drop_id[6:1]] = 1'b1;
            end
            for (int m = 0; m < 2; m++) begin
                if (free_valid[m] && free_id[m*7] == bank[0]) begin
                    returned[free_id[m*7+1 +: 6]] = 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                free_map[bank] <= '1;
                bank_count[bank] <= 7'd64;
            end else begin
                free_map[bank] <= (free_map[bank] & ~taken) | returned;
                bank_count[bank] <= bank_count[bank] - 7'(grant)
                                    + 7'(input_drop)
                                    + 7'(take && take_bank != bank[0])
                                    + 7'(pipe_drop && pipe_drop_id[0] == bank[0])
                                    + 7'(free_valid[0] && free_id[0] == bank[0])
                                    + 7'(free_valid[1] && free_id[7] == bank[0]);
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (bank_count[bank] <= 7'd64) else $error("free-ID counter of bank %0d above 64", bank);
                assert (!(take && take_bank == bank[0] && !any_free[bank]))
                    else $error("ID taken from an empty bank %0d", bank);
                assert ((returned & free_map[bank]) == '0) else $error("ID returned twice");
            end
        end
    end

    assign take_id = {lowest[take_bank], take_bank};
    assign available = bank_count[0] != 7'd0 && bank_count[1] != 7'd0;
    assign count = {1'b0, bank_count[0]} + {1'b0, bank_count[1]};

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(grant && !available)) else $error("grant with no free ID");
        end
    end

    // buffer free to credit: the counter moves in the next cycle
    logic freed_while_empty;
    logic [7:0] count_before;

    always_ff @(posedge clk) begin
        freed_while_empty <= rst_n && !available && free_valid != 2'd0;
        count_before <= count;
        if (rst_n) begin
            assert (!freed_while_empty || count > count_before) else $error("a freed ID did not reach the counter");
        end
    end

endmodule
