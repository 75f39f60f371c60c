// Lowest set bit of a vector, found by a balanced tree

module mha_first_set #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0]         bits,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] index
);

    localparam int Levels = $clog2(WIDTH);

    always_comb begin
        logic [WIDTH-1:0]  present;
        logic [Levels-1:0] position [WIDTH];
        present = bits;
        for (int i = 0; i < WIDTH; i++) begin
            position[i] = '0;
        end
        for (int level = 0; level < Levels; level++) begin
            for (int i = 0; i < (WIDTH >> (level + 1)); i++) begin
                if (present[2*i]) begin
                    position[i] = position[2*i];
                end else begin
                    position[i] = position[2*i+1] | Levels'(1 << level);
                end
                present[i] = present[2*i] || present[2*i+1];
            end
        end
        found = present[0];
        index = position[0];
    end

endmodule
