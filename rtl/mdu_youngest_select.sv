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

    // OR of each position and the bits above it, as a Sklansky tree. Bit 0
    // is the OR of the whole vector.
    function automatic logic [ENTRIES-1:0] or_from(input logic [ENTRIES-1:0] value);
        logic [ENTRIES-1:0] result;
        result = value;
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (((i >> level) & 1) == 0 && (((i >> level) | 1) << level) < ENTRIES) begin
                    result[i] = result[i] | result[((i >> level) | 1) << level];
                end
            end
        end
        return result;
    endfunction

    logic [ENTRIES-1:0] wrapped;
    logic [ENTRIES-1:0] unwrapped;
    logic [ENTRIES-1:0] wrapped_from;
    logic [ENTRIES-1:0] unwrapped_from;

    // Entries below the tail were written after the buffer wrapped, so they
    // are younger than every entry at or above the tail.
    assign wrapped   = candidate & below_tail;
    assign unwrapped = candidate & ~below_tail;

    assign wrapped_from   = or_from(wrapped);
    assign unwrapped_from = or_from(unwrapped);

    // Last candidate of the younger part, else of the older part. The tree
    // gives the OR of the younger part, so no separate reduction is built.
    assign select = (wrapped & ~(wrapped_from >> 1)) | (unwrapped & ~(unwrapped_from >> 1) & {ENTRIES{~wrapped_from[0]}});

endmodule
