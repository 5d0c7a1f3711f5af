// ============================================================================
// mdu_youngest_select.sv : youngest candidate in store buffer order
// ============================================================================

module mdu_youngest_select #(
    parameter int ENTRIES = 32
) (
    input  logic [ENTRIES-1:0] candidate,
    input  logic [ENTRIES-1:0] below_tail,
    output logic [ENTRIES-1:0] select
);

    localparam int LEVELS = $clog2(ENTRIES);

    // OR of the bits above each position, as a Sklansky tree
    function automatic logic [ENTRIES-1:0] or_above(input logic [ENTRIES-1:0] value);
        logic [ENTRIES-1:0] result;
        result = value;
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (((i >> level) & 1) == 0 && (((i >> level) | 1) << level) < ENTRIES) begin
                    result[i] = result[i] | result[((i >> level) | 1) << level];
                end
            end
        end
        return result >> 1;
    endfunction

    logic [ENTRIES-1:0] wrapped;
    logic [ENTRIES-1:0] unwrapped;

    // Entries below the tail were written after the buffer wrapped, so they
    // are younger than every entry at or above the tail.
    assign wrapped   = candidate & below_tail;
    assign unwrapped = candidate & ~below_tail;

    // Last candidate of the younger part, else of the older part
    assign select = (wrapped & ~or_above(wrapped)) | (unwrapped & ~or_above(unwrapped) & {ENTRIES{~|wrapped}});

endmodule
