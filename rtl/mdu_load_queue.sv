// ============================================================================
// mdu_load_queue.sv : issued loads and store-check compare
// ============================================================================

module mdu_load_queue #(
    parameter int ENTRIES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Loads, cycle 1
    input  logic        ld0_valid,
    input  logic [39:3] ld0_addr,
    input  logic [7:0]  ld0_mask,
    input  logic [7:0]  ld0_age,
    input  logic [11:0] ld0_pc,
    input  logic        ld0_bypass,
    input  logic        ld0_dropped,
    input  logic        ld1_valid,
    input  logic [39:3] ld1_addr,
    input  logic [7:0]  ld1_mask,
    input  logic [7:0]  ld1_age,
    input  logic [11:0] ld1_pc,
    input  logic        ld1_bypass,
    input  logic        ld1_dropped,

    // Resolving store, cycle 1
    input  logic        st_valid,
    input  logic [39:3] st_addr,
    input  logic [7:0]  st_mask,
    input  logic [7:0]  st_age,

    // Removal
    input  logic        commit_valid,
    input  logic [7:0]  commit_age,
    input  logic        squash_valid,
    input  logic [7:0]  squash_age,
    input  logic        flush_valid,
    input  logic [7:0]  flush_age,

    // Oldest younger overlapping bypass load, cycle 2
    output logic        violation_found,
    output logic [7:0]  violation_age,
    output logic [11:0] violation_pc
);

    localparam int LEVELS = $clog2(ENTRIES);

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic at_or_older(input logic [7:0] age, input logic [7:0] reference);
        logic [7:0] difference;
        difference = reference - age;
        return difference < 8'h80;
    endfunction

    function automatic logic at_or_younger(input logic [7:0] age, input logic [7:0] reference);
        logic [7:0] difference;
        difference = age - reference;
        return difference < 8'h80;
    endfunction

    // OR of the bits below each position, as a Sklansky tree
    function automatic logic [ENTRIES-1:0] or_below(input logic [ENTRIES-1:0] value);
        logic [ENTRIES-1:0] result;
        result = value;
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (((i >> level) & 1) == 1) begin
                    result[i] = result[i] | result[((i >> level) << level) - 1];
                end
            end
        end
        return result << 1;
    endfunction

    // OR of the bits above each position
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

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // ld0 takes the lowest free entry and ld1 the highest. The core counts
    // credits, so both exist whenever both loads are valid. Entries that a
    // registered commit or squash removes in this cycle count as free, so a
    // credit returned at cmt_ can be used from the next cycle on.
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] fresh;
    logic [ENTRIES-1:0] commit_now;
    logic [ENTRIES-1:0] kill;
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] write0;
    logic [ENTRIES-1:0] write1;
    logic [ENTRIES-1:0] write;

    assign free       = ~entry_valid | commit_now | kill;
    assign write0     = free & ~or_below(free) & {ENTRIES{ld0_valid}};
    assign write1     = free & ~or_above(free) & {ENTRIES{ld1_valid}};
    assign write      = write0 | write1;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0][39:3] entry_addr;
    logic [ENTRIES-1:0][7:0]  entry_mask;
    logic [ENTRIES-1:0][7:0]  entry_age;
    logic [ENTRIES-1:0][11:0] entry_pc;
    logic [ENTRIES-1:0]       entry_bypass;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clk;
        logic [39:3] address;
        logic [7:0]  mask;
        logic [7:0]  age;
        logic [11:0] pc;
        logic        bypass;

        mdu_clock_gate u_clock_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (write[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            address <= write0[i] ? ld0_addr : ld1_addr;
            mask    <= write0[i] ? ld0_mask : ld1_mask;
            age     <= write0[i] ? ld0_age : ld1_age;
            pc      <= write0[i] ? ld0_pc : ld1_pc;
            bypass  <= write0[i] ? ld0_bypass : ld1_bypass;
        end

        assign entry_addr[i]   = address;
        assign entry_mask[i]   = mask;
        assign entry_age[i]    = age;
        assign entry_pc[i]     = pc;
        assign entry_bypass[i] = bypass;
    end

    // ------------------------------------------------------------------------
    // Removal
    // ------------------------------------------------------------------------

    // Loads written in the previous cycle belong to the new path of a squash
    // registered this cycle.
    logic [ENTRIES-1:0] flush_remove;
    logic [ENTRIES-1:0] remove;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            commit_now[i]   = commit_valid & at_or_older(entry_age[i], commit_age);
            kill[i]         = squash_valid & ~fresh[i] & at_or_younger(entry_age[i], squash_age);
            flush_remove[i] = flush_valid & entry_bypass[i] & at_or_younger(entry_age[i], flush_age);
        end
    end

    assign remove = commit_now | kill | flush_remove;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= (write0 & {ENTRIES{~ld0_dropped}}) | (write1 & {ENTRIES{~ld1_dropped}}) | (entry_valid & ~remove);
        end
    end

    always_ff @(posedge clk) begin
        fresh <= write;
    end

    // ------------------------------------------------------------------------
    // Store check, cycle 1
    // ------------------------------------------------------------------------

    // Only loads written before this cycle are compared. A load at ld*_ in
    // the same cycle has seen the store in its own check.
    logic [ENTRIES-1:0][7:0] distance;
    logic [ENTRIES-1:0]      younger_match;
    logic [ENTRIES-1:0]      store_match;
    logic [ENTRIES-1:0][6:0] store_distance;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            distance[i]      = entry_age[i] - st_age;
            younger_match[i] = st_valid & entry_valid[i] & entry_bypass[i] & ~distance[i][7] & (entry_addr[i] == st_addr) & (|(entry_mask[i] & st_mask));
        end
    end

    always_ff @(posedge clk) begin
        store_match <= younger_match;
        for (int i = 0; i < ENTRIES; i++) begin
            store_distance[i] <= distance[i][6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Store check, cycle 2
    // ------------------------------------------------------------------------

    // Loads removed since the compare, or at the end of this cycle, are no
    // longer candidates. An entry written in the previous cycle may hold a
    // new load in the place of one that matched.
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] oldest;

    assign candidate = store_match & entry_valid & ~fresh & ~kill & ~flush_remove;

    mdu_oldest_select #(
        .ENTRIES (ENTRIES)
    ) u_oldest_select (
        .candidate (candidate),
        .distance  (store_distance),
        .select    (oldest)
    );

    assign violation_found = |candidate;

    always_comb begin
        violation_age = '0;
        violation_pc  = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            violation_age = violation_age | ({8{oldest[i]}} & entry_age[i]);
            violation_pc  = violation_pc | ({12{oldest[i]}} & entry_pc[i]);
        end
    end

endmodule
