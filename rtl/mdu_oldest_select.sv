// ============================================================================
// mdu_oldest_select.sv : oldest candidate by age distance
// ============================================================================

module mdu_oldest_select #(
    parameter int ENTRIES = 32
) (
    input  logic [ENTRIES-1:0]      candidate,
    input  logic [ENTRIES-1:0][6:0] distance,
    output logic [ENTRIES-1:0]      select,
    output logic [7:0]              upper_digit,
    output logic [15:0]             lower_digit
);

    // The smallest distance is found in two radix steps (upper three bits,
    // then lower four) rather than by comparators, to keep the depth at about
    // twenty gates.
    logic [7:0]         upper_present;
    logic [7:0]         upper_lowest;
    logic [ENTRIES-1:0] upper_kept;
    logic [15:0]        lower_present;
    logic [15:0]        lower_lowest;

    // Lowest set bit, through a Sklansky OR of the bits below
    function automatic logic [15:0] lowest(input logic [15:0] value);
        logic [15:0] below;
        below = value;
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < 16; i++) begin
                if (((i >> level) & 1) == 1) begin
                    below[i] = below[i] | below[((i >> level) << level) - 1];
                end
            end
        end
        return value & ~(below << 1);
    endfunction

    // Upper digit
    always_comb begin
        for (int value = 0; value < 8; value++) begin
            upper_present[value] = 1'b0;
            for (int i = 0; i < ENTRIES; i++) begin
                upper_present[value] = upper_present[value] | (candidate[i] & (distance[i][6:4] == 3'(value)));
            end
        end
    end

    assign upper_lowest = 8'(lowest({8'h00, upper_present}));

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            upper_kept[i] = candidate[i] & upper_lowest[distance[i][6:4]];
        end
    end

    // Lower digit
    always_comb begin
        for (int value = 0; value < 16; value++) begin
            lower_present[value] = 1'b0;
            for (int i = 0; i < ENTRIES; i++) begin
                lower_present[value] = lower_present[value] | (upper_kept[i] & (distance[i][3:0] == 4'(value)));
            end
        end
    end

    assign lower_lowest = lowest(lower_present);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            select[i] = upper_kept[i] & lower_lowest[distance[i][3:0]];
        end
    end

    // Digits of the smallest distance, one-hot
    assign upper_digit = upper_lowest;
    assign lower_digit = lower_lowest;

endmodule
