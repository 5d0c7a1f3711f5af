// ============================================================================
// mdu_load_queue.sv : issued loads and store-check compare
// ============================================================================

module mdu_load_queue #(
    parameter int ENTRIES = 32
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // Loads, cycle 1
    input  logic                       ld0_valid,
    input  logic [39:3]                ld0_addr,
    input  logic [7:0]                 ld0_mask,
    input  logic [7:0]                 ld0_age,
    input  logic [11:0]                ld0_pc,
    input  logic                       ld0_bypass,
    input  logic                       ld0_dropped,
    input  logic                       ld1_valid,
    input  logic [39:3]                ld1_addr,
    input  logic [7:0]                 ld1_mask,
    input  logic [7:0]                 ld1_age,
    input  logic [11:0]                ld1_pc,
    input  logic                       ld1_bypass,
    input  logic                       ld1_dropped,

    // Entries taken, cycle 1
    output logic [$clog2(ENTRIES)-1:0] ld0_entry,
    output logic [$clog2(ENTRIES)-1:0] ld1_entry,

    // Resolving store, cycle 1
    input  logic                       st_valid,
    input  logic [39:3]                st_addr,
    input  logic [7:0]                 st_mask,
    input  logic [7:0]                 st_age,

    // Removal: registered commit and squash, flush copy
    input  logic                       commit_valid,
    input  logic [7:0]                 commit_age,
    input  logic                       squash_valid,
    input  logic [7:0]                 squash_age,
    input  logic                       flush_valid,
    input  logic [7:0]                 flush_age,

    // Partial loads leaving, cycle 3, and every entry leaving this cycle
    input  logic [ENTRIES-1:0]         leave0,
    input  logic [ENTRIES-1:0]         leave1,
    output logic [ENTRIES-1:0]         entry_remove,

    // Oldest younger overlapping bypass load, cycle 2, and its PC in cycle 3
    output logic                       violation_found,
    output logic [7:0]                 violation_age,
    output logic [11:0]                violation_pc
);

    localparam int LEVELS     = $clog2(ENTRIES);
    localparam int INDEX_BITS = $clog2(ENTRIES);

    typedef logic [INDEX_BITS-1:0] index_t;

    // ------------------------------------------------------------------------
    // Age and order functions
    // ------------------------------------------------------------------------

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

    function automatic index_t encode(input logic [ENTRIES-1:0] onehot);
        index_t index;
        index = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            index = index | ({INDEX_BITS{onehot[i]}} & index_t'(i));
        end
        return index;
    endfunction

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // ld0 takes the lowest free entry and ld1 the highest. The core counts
    // credits, so both exist whenever both loads are valid. Entries that a
    // registered commit or squash removes in this cycle count as free, so a
    // credit returned at cmt_ can be used from the next cycle on.
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] commit_now;
    logic [ENTRIES-1:0] kill;
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] first_free_onehot;
    logic [ENTRIES-1:0] last_free_onehot;
    index_t             first_free;
    index_t             last_free;
    logic               keep0;
    logic               keep1;
    logic [ENTRIES-1:0] take1;
    logic [ENTRIES-1:0] write;

    // The two entries are found from registers alone, and the late port
    // valids enter only the last gate of the write enable, the valid bit
    // and the data select.
    assign free       = ~entry_valid | commit_now | kill;
    assign first_free_onehot = free & ~or_below(free);
    assign last_free_onehot  = free & ~or_above(free);

    assign keep0 = ld0_valid & ~ld0_dropped;
    assign keep1 = ld1_valid & ~ld1_dropped;

    // With one free entry only one load can be valid, and ld1 takes the
    // entry's data only when it is that load.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            write[i] = (first_free_onehot[i] & ld0_valid) | (last_free_onehot[i] & ld1_valid);
            take1[i] = last_free_onehot[i] & (~first_free_onehot[i] | ld1_valid);
        end
    end

    assign first_free = encode(first_free_onehot);
    assign last_free  = encode(last_free_onehot);
    assign ld0_entry  = first_free;
    assign ld1_entry  = last_free;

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
            address <= take1[i] ? ld1_addr : ld0_addr;
            mask    <= take1[i] ? ld1_mask : ld0_mask;
            age     <= take1[i] ? ld1_age : ld0_age;
            pc      <= take1[i] ? ld1_pc : ld0_pc;
            bypass  <= take1[i] ? ld1_bypass : ld0_bypass;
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

    // The squash vector is formed from the registered squash in the cycle in
    // which it takes effect. The core sends no load at or younger than the
    // squash age in the cycle of the squash at cmt_, so a load written at the
    // end of that cycle, into a free or a leaving entry, is never in it.
    // A partial load leaves at the end of its cycle 3 but is not counted
    // free by the allocator, because its credit returns only in the next
    // cycle.
    logic [ENTRIES-1:0] flush_remove;
    logic [ENTRIES-1:0] remove;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            commit_now[i]   = commit_valid & at_or_older(entry_age[i], commit_age);
            kill[i]         = squash_valid & entry_valid[i] & at_or_younger(entry_age[i], squash_age);
            flush_remove[i] = flush_valid & entry_bypass[i] & at_or_younger(entry_age[i], flush_age);
        end
    end

    assign remove       = commit_now | kill | flush_remove | leave0 | leave1;
    assign entry_remove = remove;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= (first_free_onehot & {ENTRIES{keep0}}) | (last_free_onehot & {ENTRIES{keep1}}) | (entry_valid & ~remove);
        end
    end

    // ------------------------------------------------------------------------
    // Store check, cycle 1
    // ------------------------------------------------------------------------

    // Only loads written before this cycle are compared. A load at ld*_ in
    // the same cycle has seen the store in its own check. Loads that leave
    // at the end of this cycle are dropped from the match before it is
    // registered, so an entry freed here and written again never carries a
    // match of its old load. The squash of cycle 2 is applied in cycle 2.
    logic [ENTRIES-1:0][6:0] distance;
    logic [ENTRIES-1:0]      younger_match;
    logic [ENTRIES-1:0]      store_match;
    logic [ENTRIES-1:0][6:0] store_distance;
    logic [7:0]              store_age;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            distance[i]      = entry_age[i][6:0] - st_age[6:0];
            younger_match[i] = st_valid & entry_valid[i] & entry_bypass[i] & at_or_younger(entry_age[i], st_age) & (entry_addr[i] == st_addr) & (|(entry_mask[i] & st_mask));
        end
    end

    always_ff @(posedge clk) begin
        store_age   <= st_age;
        store_match <= younger_match & ~remove;
        for (int i = 0; i < ENTRIES; i++) begin
            store_distance[i] <= distance[i];
        end
    end

    // ------------------------------------------------------------------------
    // Store check, cycle 2
    // ------------------------------------------------------------------------

    // The flush now out is not masked here. The flush register of the next
    // cycle drops a selected load that lies in its range.
    logic [ENTRIES-1:0]      oldest;
    logic [7:0]              upper_digit;
    logic [15:0]             lower_digit;
    logic [ENTRIES-1:0]      oldest_entry;
    logic [15:0][4:0]        lower_sum;
    logic [7:0][3:0]         upper_sum;
    logic [7:0][3:0]         upper_sum_carry;
    logic [4:0]              lower_part;
    logic [3:0]              upper_part;
    logic [3:0]              upper_part_carry;

    mdu_oldest_select #(
        .ENTRIES (ENTRIES)
    ) u_oldest_select (
        .candidate   (store_match),
        .distance    (store_distance),
        .select      (oldest),
        .upper_digit (upper_digit),
        .lower_digit (lower_digit)
    );

    // The squash of this cycle removes every candidate at or younger than
    // its age, so it either keeps the oldest candidate or removes them all.
    // The select therefore runs on the match as registered, and only the
    // found bit sees the squash. The flush register zeroes the age when
    // nothing is found.
    assign violation_found = |(store_match & ~kill);

    // The age is the store's age plus the smallest distance. The sums for
    // every digit value are formed from the store's age while the select
    // runs, and the one-hot digits pick among them, so no entry is read and
    // no carry ripples after the select. With no match the age is zero.
    always_comb begin
        for (int value = 0; value < 16; value++) begin
            lower_sum[value] = {1'b0, store_age[3:0]} + 5'(value);
        end
        for (int value = 0; value < 8; value++) begin
            upper_sum[value]       = store_age[7:4] + 4'(value);
            upper_sum_carry[value] = store_age[7:4] + 4'(value) + 4'd1;
        end
    end

    always_comb begin
        lower_part       = '0;
        upper_part       = '0;
        upper_part_carry = '0;
        for (int value = 0; value < 16; value++) begin
            lower_part = lower_part | ({5{lower_digit[value]}} & lower_sum[value]);
        end
        for (int value = 0; value < 8; value++) begin
            upper_part       = upper_part | ({4{upper_digit[value]}} & upper_sum[value]);
            upper_part_carry = upper_part_carry | ({4{upper_digit[value]}} & upper_sum_carry[value]);
        end
    end

    assign violation_age = {lower_part[4] ? upper_part_carry : upper_part, lower_part[3:0]};

    // ------------------------------------------------------------------------
    // Store check, cycle 3
    // ------------------------------------------------------------------------

    // The PC is read one cycle later, for training only. The selected entry
    // leaves at the end of cycle 2 at the earliest (a partial result or a
    // flush), so no load is written over it before the end of cycle 3. A
    // load younger than an unchecked store cannot commit.
    always_ff @(posedge clk) begin
        oldest_entry <= oldest;
    end

    always_comb begin
        violation_pc = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            violation_pc = violation_pc | ({12{oldest_entry[i]}} & entry_pc[i]);
        end
    end

endmodule
