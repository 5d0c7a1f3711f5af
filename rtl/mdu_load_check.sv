// ============================================================================
// mdu_load_check.sv : forwarding pipeline of one load port
// ============================================================================

module mdu_load_check #(
    parameter int ENTRIES = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,

    // Cycle 1: load port and store buffer search
    input  logic                       ld_valid,
    input  logic [7:0]                 ld_mask,
    input  logic [7:0]                 ld_age,
    input  logic                       ld_bypass,
    input  logic [ENTRIES-1:0]         match,
    input  logic [$clog2(ENTRIES)-1:0] ld_entry,
    output logic                       dropped,

    // Cycle 1: store at st_ with the load's address
    input  logic                       newest_match,
    input  logic [7:0]                 st_mask,
    input  logic [7:0]                 st_age,
    input  logic                       newest_with_data,

    // Flush register copy: flush in effect, and the register as loaded
    input  logic                       flush_valid,
    input  logic [7:0]                 flush_age,
    input  logic                       flush_selected,
    input  logic [7:0]                 flush_selected_age,

    // Cycle 2: store buffer state and byte merge
    input  logic [ENTRIES-1:0][7:0]    entry_mask,
    input  logic [ENTRIES-1:0]         entry_data_present,
    input  logic [ENTRIES-1:0]         below_tail,
    output logic [7:0][ENTRIES-1:0]    byte_select,
    input  logic [63:0]                merged_data,
    input  logic [63:0]                latest_data,
    input  logic [ENTRIES-1:0]         entry_remove,

    // Cycle 3: result port
    output logic                       fwd_valid,
    output logic [7:0]                 fwd_age,
    output logic [63:0]                fwd_data,
    output logic                       fwd_hit,
    output logic                       fwd_partial,
    output logic [ENTRIES-1:0]         leave
);

    localparam int INDEX_BITS = $clog2(ENTRIES);

    // Balanced 7-bit less-than, and the age order as the MSB difference XOR
    // the borrow out of bit 6
    function automatic logic below7(input logic [6:0] x, input logic [6:0] y);
        logic [7:0] less;
        logic [7:0] equal;
        less  = {1'b0, ~x & y};
        equal = {1'b1, ~(x ^ y)};
        for (int span = 1; span < 8; span = span * 2) begin
            for (int i = 0; i < 8; i += 2 * span) begin
                less[i]  = less[i + span] | (equal[i + span] & less[i]);
                equal[i] = equal[i + span] & equal[i];
            end
        end
        return less[0];
    endfunction

    function automatic logic at_or_older(input logic [7:0] age, input logic [7:0] reference);
        return ~(age[7] ^ reference[7] ^ below7(reference[6:0], age[6:0]));
    endfunction

    function automatic logic at_or_younger(input logic [7:0] age, input logic [7:0] reference);
        return at_or_older(reference, age);
    endfunction

    // ------------------------------------------------------------------------
    // Cycle 1
    // ------------------------------------------------------------------------

    logic                  search_valid;
    logic [7:0]            search_mask;
    logic [7:0]            search_age;
    logic                  search_bypass;
    logic [ENTRIES-1:0]    search_match;
    logic [INDEX_BITS-1:0] search_entry;

    // A bypass load of a flushed range at ld_ in the flush cycle is dropped
    assign dropped = ld_valid & ld_bypass & flush_valid & at_or_younger(ld_age, flush_age);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            search_valid <= 1'b0;
        end else begin
            search_valid <= ld_valid & ~dropped;
        end
    end

    // An idle port registers an empty mask, so it selects no store
    always_ff @(posedge clk) begin
        search_mask   <= ld_mask & {8{ld_valid}};
        search_age    <= ld_age;
        search_bypass <= ld_bypass;
        search_match  <= match;
        search_entry  <= ld_entry;
    end

    // Newest store
    logic       newest_found;
    logic [7:0] newest_mask;
    logic [7:0] newest_age;
    logic       newest_data;

    always_ff @(posedge clk) begin
        newest_found <= newest_match;
        newest_mask  <= st_mask;
        newest_age   <= st_age;
        newest_data  <= newest_with_data;
    end

    // ------------------------------------------------------------------------
    // Cycle 2: youngest older store per byte
    // ------------------------------------------------------------------------

    logic [7:0] supplied;
    logic [7:0] data_ready;
    logic       hit;
    logic       partial;
    logic       flushed;
    logic [63:0] data;
    logic        result_valid;
    logic        result_bypass;

    logic [INDEX_BITS-1:0] result_entry;
    logic                  result_held;
    logic                  newest_older;
    logic [7:0]            newest_byte;

    // The newest store is younger than every buffer entry, so where it is
    // older than the load and writes a byte of the load, it supplies that
    // byte whatever the buffer select gives.
    assign newest_older = newest_found & at_or_older(newest_age, search_age);
    assign newest_byte  = {8{newest_older}} & newest_mask & search_mask;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic [ENTRIES-1:0] candidate;

        always_comb begin
            for (int i = 0; i < ENTRIES; i++) begin
                candidate[i] = search_match[i] & entry_mask[i][lane] & search_mask[lane];
            end
        end

        mdu_youngest_select #(
            .ENTRIES (ENTRIES)
        ) u_youngest_select (
            .candidate  (candidate),
            .below_tail (below_tail),
            .select     (byte_select[lane])
        );

        assign supplied[lane]    = (|candidate) | newest_byte[lane];
        assign data_ready[lane]  = newest_byte[lane] ? newest_data : |(byte_select[lane] & entry_data_present);
        assign data[8*lane +: 8] = (newest_byte[lane] ? latest_data[8*lane +: 8] : merged_data[8*lane +: 8]) & {8{data_ready[lane]}};
    end

    assign hit     = (&(data_ready | ~search_mask)) & (|supplied);
    assign partial = (|supplied) & ~hit;

    // The flush register as loaded is used here and at the port rather than
    // the flush in effect. A flush that the previous one covers lies in that
    // flush's range, which has already dropped or suppressed the load.
    assign flushed = search_bypass & flush_selected & at_or_younger(search_age, flush_selected_age);

    // ------------------------------------------------------------------------
    // Cycle 3
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= search_valid & ~flushed;
        end
    end

    always_ff @(posedge clk) begin
        result_bypass <= search_bypass;
        fwd_age       <= search_age;
        fwd_data      <= data;
        fwd_hit       <= hit;
        fwd_partial   <= partial;
        result_entry  <= search_entry;
        result_held   <= ~entry_remove[search_entry];
    end

    // Flush of the load's cycle 3, one compare after the registers
    assign fwd_valid = result_valid & ~(result_bypass & flush_selected & at_or_younger(fwd_age, flush_selected_age));

    // Queue entry of a partial load
    // The valid before the flush compare is used. A flush of this cycle
    // removes the load's entry itself, so the clear changes nothing there.
    // An entry that left the queue at the end of cycle 2 may already hold
    // another load, so it is not cleared.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            leave[i] = result_valid & fwd_partial & result_held & (result_entry == INDEX_BITS'(i));
        end
    end

endmodule
