// ============================================================================
// mdu_oldest_select.sv : oldest candidate by age distance
// ============================================================================

module mdu_oldest_select #(
    parameter int ENTRIES = 32
) (
    input  logic [ENTRIES-1:0]      candidate,
    input  logic [ENTRIES-1:0][6:0] distance,
    output logic [ENTRIES-1:0]      select
);

    // The smallest distance is found in two radix steps (upper three bits,
    // then lower four) rather than by comparators, to keep the depth at about
    // twenty gates.
    logic [7:0]         upper_present;
    logic [7:0]         upper_lowest;
    logic [ENTRIES-1:0] upper_kept;
    logic [15:0]        lower_present;
    logic [15:0]        lower_lowest;
    logic               upper_seen;
    logic               lower_seen;

    // Upper digit
    always_comb begin
        for (int value = 0; value < 8; value++) begin
            upper_present[value] = 1'b0;
            for (int i = 0; i < ENTRIES; i++) begin
                upper_present[value] = upper_present[value] | (candidate[i] & (distance[i][6:4] == 3'(value)));
            end
        end
    end

    always_comb begin
        upper_seen = 1'b0;
        for (int value = 0; value < 8; value++) begin
            upper_lowest[value] = upper_present[value] & ~upper_seen;
            upper_seen = upper_seen | upper_present[value];
        end
    end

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

    always_comb begin
        lower_seen = 1'b0;
        for (int value = 0; value < 16; value++) begin
            lower_lowest[value] = lower_present[value] & ~lower_seen;
            lower_seen = lower_seen | lower_present[value];
        end
    end

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            select[i] = upper_kept[i] & lower_lowest[distance[i][3:0]];
        end
    end

endmodule
