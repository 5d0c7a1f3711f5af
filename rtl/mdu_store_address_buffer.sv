// ============================================================================
// mdu_store_address_buffer.sv : resolved stores in program order
// ============================================================================

module mdu_store_address_buffer #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Store address and data ports
    input  logic                    st_valid,
    input  logic [39:3]             st_addr,
    input  logic [7:0]              st_mask,
    input  logic [7:0]              st_age,
    output logic                    st_ready,
    input  logic                    sd_valid,
    input  logic [7:0]              sd_age,
    output logic [ENTRIES-1:0]      data_write,

    // Load searches, cycle 1
    input  logic [39:3]             ld0_addr,
    input  logic [7:0]              ld0_age,
    input  logic [39:3]             ld1_addr,
    input  logic [7:0]              ld1_age,
    output logic [ENTRIES-1:0]      load0_match,
    output logic [ENTRIES-1:0]      load1_match,

    // Store at st_ in the load's cycle 1
    output logic                    load0_newest,
    output logic                    load1_newest,
    output logic                    newest_with_data,

    // Entry state for the forward select, cycle 2
    output logic [ENTRIES-1:0][7:0] entry_mask,
    output logic [ENTRIES-1:0]      entry_data_present,
    output logic [ENTRIES-1:0]      below_tail,

    // Registered commit, squash at the port
    input  logic                    commit_valid,
    input  logic [7:0]              commit_age,
    input  logic                    cmt_squash,
    input  logic [7:0]              cmt_squash_age,

    // Drain head
    input  logic                    drain_holding,
    input  logic                    drain_load,
    input  logic                    drain_transfer,
    output logic                    drain_candidate,
    output logic [ENTRIES-1:0]      drain_select,
    output logic [39:3]             drain_addr,
    output logic [7:0]              drain_mask
);

    localparam int INDEX_BITS = $clog2(ENTRIES);
    localparam int COUNT_BITS = $clog2(ENTRIES + 1);
    localparam int LEVELS     = $clog2(ENTRIES);

    typedef logic [INDEX_BITS-1:0] index_t;
    typedef logic [COUNT_BITS-1:0] count_t;

    // ------------------------------------------------------------------------
    // Age and order functions
    // ------------------------------------------------------------------------

    // Age compares behind the ports are built as a balanced tree, so their
    // depth does not depend on the mapping of a subtractor. The sign of
    // reference - age is the MSB difference XOR the borrow out of bit 6.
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

    // Ages in flight lie within 127 of each other, so the sign of the
    // difference orders them.
    function automatic logic at_or_older(input logic [7:0] age, input logic [7:0] reference);
        return ~(age[7] ^ reference[7] ^ below7(reference[6:0], age[6:0]));
    endfunction

    function automatic logic at_or_younger(input logic [7:0] age, input logic [7:0] reference);
        return at_or_older(reference, age);
    endfunction

    function automatic index_t next_index(input index_t index);
        return (index == index_t'(ENTRIES - 1)) ? '0 : index + 1'b1;
    endfunction

    function automatic logic [ENTRIES-1:0] decode(input index_t index);
        return ENTRIES'(1) << index;
    endfunction

    function automatic logic [ENTRIES-1:0] below(input index_t index);
        logic [ENTRIES-1:0] result;
        for (int i = 0; i < ENTRIES; i++) begin
            result[i] = index_t'(i) < index;
        end
        return result;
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

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    index_t             head;
    index_t             read;
    index_t             tail;
    count_t             count;
    logic               last_allocate;
    logic [ENTRIES-1:0] head_onehot;
    logic [ENTRIES-1:0] read_onehot;
    logic [ENTRIES-1:0] tail_onehot;
    logic [ENTRIES-1:0] allocate;

    assign head_onehot = decode(head);
    assign read_onehot = decode(read);
    assign tail_onehot = decode(tail);
    assign allocate    = tail_onehot & {ENTRIES{st_valid}};

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0][39:3] entry_addr;
    logic [ENTRIES-1:0][7:0]  entry_age;
    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0]       entry_committed;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clk;
        logic [39:3] address;
        logic [7:0]  mask;
        logic [7:0]  age;

        mdu_clock_gate u_clock_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (allocate[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            address <= st_addr;
            mask    <= st_mask;
            age     <= st_age;
        end

        assign entry_addr[i] = address;
        assign entry_mask[i] = mask;
        assign entry_age[i]  = age;
    end

    // ------------------------------------------------------------------------
    // Commit, squash and store data
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] commit_now;
    logic [ENTRIES-1:0] kill_next;
    logic [ENTRIES-1:0] kill;
    logic               store_with_data;

    // The squash vector is formed from cmt_ in the cycle before it takes
    // effect, so only entries already written are in it and a store written
    // at the end of that cycle belongs to the new path. A committed entry
    // may have left the age window, so the squash never compares it.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            commit_now[i] = commit_valid & at_or_older(entry_age[i], commit_age);
            kill_next[i]  = cmt_squash & entry_valid[i] & ~entry_committed[i] & ~commit_now[i] & ~kill[i] & at_or_younger(entry_age[i], cmt_squash_age);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kill <= '0;
        end else begin
            kill <= kill_next;
        end
    end

    // Data goes to every entry of its age that still waits for data. Two such
    // entries exist only for a few cycles after a squash, and the older one
    // is then on the squashed path.
    assign store_with_data = sd_valid & (st_age == sd_age);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            data_write[i] = (sd_valid & entry_valid[i] & ~entry_data_present[i] & (entry_age[i] == sd_age)) | (allocate[i] & store_with_data);
        end
    end

    // ------------------------------------------------------------------------
    // Load searches
    // ------------------------------------------------------------------------

    // The match takes no squash term. The core sends no load at or younger
    // than a squash age in the squash cycle and the next, so a store that a
    // squash removes in the load's cycle 1 or 2 is never older than the load.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            load0_match[i] = entry_valid[i] & (entry_addr[i] == ld0_addr) & (entry_committed[i] | at_or_older(entry_age[i], ld0_age));
            load1_match[i] = entry_valid[i] & (entry_addr[i] == ld1_addr) & (entry_committed[i] | at_or_older(entry_age[i], ld1_age));
        end
    end

    // The store at st_ lands on the tail entry at the end of this cycle. It
    // is younger than every entry, so the load check orders it against the
    // load from registers in cycle 2, and only its address is compared here.
    // No squash removes it before the end of the load's cycle 2.
    assign load0_newest     = st_valid & (st_addr == ld0_addr);
    assign load1_newest     = st_valid & (st_addr == ld1_addr);
    assign newest_with_data = st_valid & store_with_data;

    // ------------------------------------------------------------------------
    // Drain head
    // ------------------------------------------------------------------------

    logic read_valid;
    logic hole;
    logic head_advance;
    logic read_advance;

    // A store whose commit takes effect in this cycle can already be loaded
    assign drain_select    = read_onehot;
    assign read_valid      = |(read_onehot & entry_valid);
    assign drain_candidate = |(read_onehot & entry_valid & (entry_committed | commit_now));

    // Entries removed behind a surviving new-path store leave holes, which
    // the head steps over one per cycle while the drain register is empty.
    assign hole         = ~drain_holding & (count != '0) & ~read_valid;
    assign head_advance = drain_transfer | hole;
    assign read_advance = drain_load | hole;

    always_comb begin
        drain_addr = '0;
        drain_mask = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            drain_addr = drain_addr | ({37{read_onehot[i]}} & entry_addr[i]);
            drain_mask = drain_mask | ({8{read_onehot[i]}} & entry_mask[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Squash pull-back
    // ------------------------------------------------------------------------

    // Squashed entries are the youngest in the buffer, so the tail moves back
    // to the oldest of them. A store written in this or the previous cycle
    // keeps its place, and the squashed entries below it become holes.
    logic [ENTRIES-1:0] at_or_above_head;
    logic [ENTRIES-1:0] kill_above_head;
    logic [ENTRIES-1:0] first_kill_onehot;
    index_t             first_kill;
    logic               pull_back;
    count_t             pulled_count;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            at_or_above_head[i] = index_t'(i) >= head;
        end
    end

    assign kill_above_head   = kill & at_or_above_head;
    assign first_kill_onehot = (|kill_above_head) ? (kill_above_head & ~or_below(kill_above_head)) : (kill & ~or_below(kill));

    always_comb begin
        first_kill = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            first_kill = first_kill | ({INDEX_BITS{first_kill_onehot[i]}} & index_t'(i));
        end
    end

    assign pull_back    = (|kill) & ~last_allocate & ~st_valid;
    assign pulled_count = (first_kill >= head) ? count_t'(first_kill) - count_t'(head) : count_t'(ENTRIES) + count_t'(first_kill) - count_t'(head);

    // ------------------------------------------------------------------------
    // Occupancy and st_ready
    // ------------------------------------------------------------------------

    // The bounds are compared before the late st_valid and drn_ready choose
    // among them.
    count_t count_base;
    count_t count_next;
    logic   ready_next;
    index_t tail_next;

    assign tail_next  = pull_back ? first_kill : (st_valid ? next_index(tail) : tail);
    assign count_base = pull_back ? pulled_count : count;
    assign count_next = (st_valid == head_advance) ? count_base : (st_valid ? count_base + 1'b1 : count_base - 1'b1);
    assign ready_next = (st_valid == head_advance) ? (count_base <= count_t'(ENTRIES - 2)) : (st_valid ? (count_base <= count_t'(ENTRIES - 3)) : (count_base <= count_t'(ENTRIES - 1)));

    // ------------------------------------------------------------------------
    // State registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head          <= '0;
            read          <= '0;
            tail          <= '0;
            below_tail    <= '0;
            count         <= '0;
            last_allocate <= 1'b0;
            st_ready      <= 1'b0;
            entry_valid   <= '0;
        end else begin
            head          <= head_advance ? next_index(head) : head;
            read          <= read_advance ? next_index(read) : read;
            tail          <= tail_next;
            below_tail    <= below(tail_next);
            count         <= count_next;
            last_allocate <= st_valid;
            st_ready      <= ready_next;
            entry_valid   <= allocate | (entry_valid & ~kill & ~(head_onehot & {ENTRIES{drain_transfer}}));
        end
    end

    // Flags of a free entry are never read, so they take no reset
    always_ff @(posedge clk) begin
        entry_committed    <= ~allocate & (entry_committed | commit_now);
        entry_data_present <= data_write | (~allocate & entry_data_present);
    end

endmodule
