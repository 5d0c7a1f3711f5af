// ============================================================================
// mdu.sv : memory disambiguation unit top level
// ============================================================================

module mdu #(
    parameter int ENTRIES = 30
) (
    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // Load ports
    input  logic         ld0_valid,
    input  logic [39:0]  ld0_addr,
    input  logic [7:0]   ld0_mask,
    input  logic [7:0]   ld0_age,
    input  logic [11:0]  ld0_pc,
    input  logic         ld0_bypass,
    input  logic         ld1_valid,
    input  logic [39:0]  ld1_addr,
    input  logic [7:0]   ld1_mask,
    input  logic [7:0]   ld1_age,
    input  logic [11:0]  ld1_pc,
    input  logic         ld1_bypass,

    // Store address port
    input  logic         st_valid,
    input  logic [39:0]  st_addr,
    input  logic [7:0]   st_mask,
    input  logic [7:0]   st_age,
    input  logic [11:0]  st_pc,
    output logic         st_ready,

    // Store data port
    input  logic         sd_valid,
    input  logic [7:0]   sd_age,
    input  logic [63:0]  sd_data,

    // Forwarding results
    output logic         fwd0_valid,
    output logic [7:0]   fwd0_age,
    output logic [63:0]  fwd0_data,
    output logic         fwd0_hit,
    output logic         fwd0_partial,
    output logic         fwd1_valid,
    output logic [7:0]   fwd1_age,
    output logic [63:0]  fwd1_data,
    output logic         fwd1_hit,
    output logic         fwd1_partial,

    // Dispatch lookups and predictions
    input  logic [1:0]   disp_valid,
    input  logic [1:0]   disp_store,
    input  logic [11:0]  disp_pc0,
    input  logic [11:0]  disp_pc1,
    input  logic [7:0]   disp_age0,
    input  logic [7:0]   disp_age1,
    output logic [1:0]   pred_valid,
    output logic [1:0]   pred_wait,
    output logic [7:0]   pred_store_age0,
    output logic [7:0]   pred_store_age1,

    // Flush
    output logic         flush_valid,
    output logic [7:0]   flush_age,

    // Commit and squash
    input  logic         cmt_valid,
    input  logic [7:0]   cmt_age,
    input  logic         cmt_squash,
    input  logic [7:0]   cmt_squash_age,

    // Drain to the L1D write buffer
    output logic         drn_valid,
    output logic [39:0]  drn_addr,
    output logic [7:0]   drn_mask,
    output logic [63:0]  drn_data,
    input  logic         drn_ready,

    // AHB-Lite control port
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    // Scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Commit and drain
    // ------------------------------------------------------------------------

    logic        commit_valid;
    logic [7:0]  commit_age;
    logic        squash_valid;
    logic [7:0]  squash_age;
    logic        drain_candidate;
    logic [39:3] drain_addr;
    logic [7:0]  drain_mask;
    logic [63:0] drain_data;
    logic        drain_load;
    logic        drain_transfer;

    mdu_commit_drain u_commit_drain (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cmt_valid       (cmt_valid),
        .cmt_age         (cmt_age),
        .cmt_squash      (cmt_squash),
        .cmt_squash_age  (cmt_squash_age),
        .commit_valid    (commit_valid),
        .commit_age      (commit_age),
        .squash_valid    (squash_valid),
        .squash_age      (squash_age),
        .drain_candidate (drain_candidate),
        .drain_addr      (drain_addr),
        .drain_mask      (drain_mask),
        .drain_data      (drain_data),
        .drain_load      (drain_load),
        .drain_transfer  (drain_transfer),
        .drn_valid       (drn_valid),
        .drn_addr        (drn_addr),
        .drn_mask        (drn_mask),
        .drn_data        (drn_data),
        .drn_ready       (drn_ready)
    );

    // ------------------------------------------------------------------------
    // Store address buffer
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0]      data_write;
    logic [ENTRIES-1:0]      load0_match;
    logic [ENTRIES-1:0]      load1_match;
    logic                    load0_newest;
    logic                    load1_newest;
    logic                    newest_with_data;
    logic [ENTRIES-1:0][7:0] entry_mask;
    logic [ENTRIES-1:0]      entry_data_present;
    logic [ENTRIES-1:0]      below_tail;
    logic [ENTRIES-1:0]      drain_select;

    mdu_store_address_buffer #(
        .ENTRIES (ENTRIES)
    ) u_store_address_buffer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .st_valid           (st_valid),
        .st_addr            (st_addr[39:3]),
        .st_mask            (st_mask),
        .st_age             (st_age),
        .st_ready           (st_ready),
        .sd_valid           (sd_valid),
        .sd_age             (sd_age),
        .data_write         (data_write),
        .ld0_addr           (ld0_addr[39:3]),
        .ld0_age            (ld0_age),
        .ld1_addr           (ld1_addr[39:3]),
        .ld1_age            (ld1_age),
        .load0_match        (load0_match),
        .load1_match        (load1_match),
        .load0_newest       (load0_newest),
        .load1_newest       (load1_newest),
        .newest_with_data   (newest_with_data),
        .entry_mask         (entry_mask),
        .entry_data_present (entry_data_present),
        .below_tail         (below_tail),
        .commit_valid       (commit_valid),
        .commit_age         (commit_age),
        .cmt_squash         (cmt_squash),
        .cmt_squash_age     (cmt_squash_age),
        .drain_holding      (drn_valid),
        .drain_load         (drain_load),
        .drain_transfer     (drain_transfer),
        .drain_candidate    (drain_candidate),
        .drain_select       (drain_select),
        .drain_addr         (drain_addr),
        .drain_mask         (drain_mask)
    );

    // ------------------------------------------------------------------------
    // Store data buffer
    // ------------------------------------------------------------------------

    logic [7:0][ENTRIES-1:0] load0_select;
    logic [7:0][ENTRIES-1:0] load1_select;
    logic [63:0]             load0_data;
    logic [63:0]             load1_data;
    logic [63:0]             latest_data;

    mdu_store_data_buffer #(
        .ENTRIES (ENTRIES)
    ) u_store_data_buffer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .sd_valid     (sd_valid),
        .data_write   (data_write),
        .sd_data      (sd_data),
        .latest_data  (latest_data),
        .load0_select (load0_select),
        .load1_select (load1_select),
        .load0_data   (load0_data),
        .load1_data   (load1_data),
        .drain_select (drain_select),
        .drain_data   (drain_data)
    );

    // ------------------------------------------------------------------------
    // Flush register copy at the south edge
    // ------------------------------------------------------------------------

    // The load checks and the load queue read this copy, which is loaded
    // from the select together with the flush register at the north edge.
    logic        violation_found;
    logic [7:0]  violation_age;
    logic        south_flush_selected;
    logic [7:0]  south_flush_selected_age;
    logic        south_flush_valid;
    logic [7:0]  south_flush_age;

    mdu_flush_register u_flush_south (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .select_found   (violation_found),
        .select_age     (violation_age),
        .selected_valid (south_flush_selected),
        .selected_age   (south_flush_selected_age),
        .flush_valid    (south_flush_valid),
        .flush_age      (south_flush_age)
    );

    // ------------------------------------------------------------------------
    // Load checks
    // ------------------------------------------------------------------------

    logic                       ld0_dropped;
    logic                       ld1_dropped;
    logic [$clog2(ENTRIES)-1:0] ld0_entry;
    logic [$clog2(ENTRIES)-1:0] ld1_entry;
    logic [ENTRIES-1:0]         entry_remove;
    logic [ENTRIES-1:0]         load0_leave;
    logic [ENTRIES-1:0]         load1_leave;

    mdu_load_check #(
        .ENTRIES (ENTRIES)
    ) u_load_check0 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ld_valid           (ld0_valid),
        .ld_mask            (ld0_mask),
        .ld_age             (ld0_age),
        .ld_bypass          (ld0_bypass),
        .match              (load0_match),
        .ld_entry           (ld0_entry),
        .dropped            (ld0_dropped),
        .newest_match       (load0_newest),
        .st_mask            (st_mask),
        .st_age             (st_age),
        .newest_with_data   (newest_with_data),
        .flush_valid        (south_flush_valid),
        .flush_age          (south_flush_age),
        .flush_selected     (south_flush_selected),
        .flush_selected_age (south_flush_selected_age),
        .entry_mask         (entry_mask),
        .entry_data_present (entry_data_present),
        .below_tail         (below_tail),
        .byte_select        (load0_select),
        .merged_data        (load0_data),
        .latest_data        (latest_data),
        .entry_remove       (entry_remove),
        .fwd_valid          (fwd0_valid),
        .fwd_age            (fwd0_age),
        .fwd_data           (fwd0_data),
        .fwd_hit            (fwd0_hit),
        .fwd_partial        (fwd0_partial),
        .leave              (load0_leave)
    );

    mdu_load_check #(
        .ENTRIES (ENTRIES)
    ) u_load_check1 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ld_valid           (ld1_valid),
        .ld_mask            (ld1_mask),
        .ld_age             (ld1_age),
        .ld_bypass          (ld1_bypass),
        .match              (load1_match),
        .ld_entry           (ld1_entry),
        .dropped            (ld1_dropped),
        .newest_match       (load1_newest),
        .st_mask            (st_mask),
        .st_age             (st_age),
        .newest_with_data   (newest_with_data),
        .flush_valid        (south_flush_valid),
        .flush_age          (south_flush_age),
        .flush_selected     (south_flush_selected),
        .flush_selected_age (south_flush_selected_age),
        .entry_mask         (entry_mask),
        .entry_data_present (entry_data_present),
        .below_tail         (below_tail),
        .byte_select        (load1_select),
        .merged_data        (load1_data),
        .latest_data        (latest_data),
        .entry_remove       (entry_remove),
        .fwd_valid          (fwd1_valid),
        .fwd_age            (fwd1_age),
        .fwd_data           (fwd1_data),
        .fwd_hit            (fwd1_hit),
        .fwd_partial        (fwd1_partial),
        .leave              (load1_leave)
    );

    // ------------------------------------------------------------------------
    // Load queue and store check
    // ------------------------------------------------------------------------

    logic        violation_valid;
    logic [11:0] violation_load_pc;
    logic [11:0] violation_store_pc;

    // The north flush registers take the names of these two wires, which the
    // placement region matches. Nothing else reads them.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        flush_valid_selected;
    logic [7:0]  flush_age_selected;
    /* verilator lint_on UNUSEDSIGNAL */

    mdu_load_queue #(
        .ENTRIES (ENTRIES)
    ) u_load_queue (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ld0_valid       (ld0_valid),
        .ld0_addr        (ld0_addr[39:3]),
        .ld0_mask        (ld0_mask),
        .ld0_age         (ld0_age),
        .ld0_pc          (ld0_pc),
        .ld0_bypass      (ld0_bypass),
        .ld0_dropped     (ld0_dropped),
        .ld1_valid       (ld1_valid),
        .ld1_addr        (ld1_addr[39:3]),
        .ld1_mask        (ld1_mask),
        .ld1_age         (ld1_age),
        .ld1_pc          (ld1_pc),
        .ld1_bypass      (ld1_bypass),
        .ld1_dropped     (ld1_dropped),
        .ld0_entry       (ld0_entry),
        .ld1_entry       (ld1_entry),
        .st_valid        (st_valid),
        .st_addr         (st_addr[39:3]),
        .st_mask         (st_mask),
        .st_age          (st_age),
        .commit_valid    (commit_valid),
        .commit_age      (commit_age),
        .squash_valid    (squash_valid),
        .squash_age      (squash_age),
        .flush_valid     (south_flush_valid),
        .flush_age       (south_flush_age),
        .leave0          (load0_leave),
        .leave1          (load1_leave),
        .entry_remove    (entry_remove),
        .violation_found (violation_found),
        .violation_age   (violation_age),
        .violation_pc    (violation_load_pc)
    );

    // The flush register is placed near the north edge
    mdu_store_check u_store_check (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .st_pc              (st_pc),
        .violation_found    (violation_found),
        .violation_age      (violation_age),
        .flush_selected     (flush_valid_selected),
        .flush_selected_age (flush_age_selected),
        .flush_valid        (flush_valid),
        .flush_age          (flush_age),
        .violation_store_pc (violation_store_pc)
    );

    assign violation_valid = flush_valid;

    // ------------------------------------------------------------------------
    // Dependence predictor
    // ------------------------------------------------------------------------

    logic        cfg_predict_enable;
    logic        cfg_train_enable;
    logic        cfg_clear_enable;
    logic [23:0] cfg_clear_interval;
    logic        table_read_request;
    logic [8:0]  table_read_index;
    logic        table_read_done;
    logic [63:0] table_read_data;
    logic        event_bank_conflict;
    logic [1:0]  event_predicted_waits;
    logic        event_training_drop;
    logic        resolve_valid;
    logic [7:0]  resolve_age;

    // The predictor sees each store at st_ one cycle late, from a register
    // by the store port, because the last-store table lies at the north
    // edge. A lookup can then name a store that reached st_ in its cycle 2,
    // which the prediction rules allow.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            resolve_valid <= 1'b0;
        end else begin
            resolve_valid <= st_valid;
        end
    end

    always_ff @(posedge clk) begin
        resolve_age <= st_age;
    end

    mdu_predictor u_predictor (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .disp_valid            (disp_valid),
        .disp_store            (disp_store),
        .disp_pc0              (disp_pc0),
        .disp_pc1              (disp_pc1),
        .disp_age0             (disp_age0),
        .disp_age1             (disp_age1),
        .pred_valid            (pred_valid),
        .pred_wait             (pred_wait),
        .pred_store_age0       (pred_store_age0),
        .pred_store_age1       (pred_store_age1),
        .store_resolve_valid   (resolve_valid),
        .store_resolve_age     (resolve_age),
        .squash_valid          (squash_valid),
        .squash_age            (squash_age),
        .violation_valid       (violation_valid),
        .violation_load_pc     (violation_load_pc),
        .violation_store_pc    (violation_store_pc),
        .cfg_predict_enable    (cfg_predict_enable),
        .cfg_train_enable      (cfg_train_enable),
        .cfg_clear_enable      (cfg_clear_enable),
        .cfg_clear_interval    (cfg_clear_interval),
        .table_read_request    (table_read_request),
        .table_read_index      (table_read_index),
        .table_read_done       (table_read_done),
        .table_read_data       (table_read_data),
        .event_bank_conflict   (event_bank_conflict),
        .event_predicted_waits (event_predicted_waits),
        .event_training_drop   (event_training_drop),
        .sweep_active          ()
    );

    // ------------------------------------------------------------------------
    // Control port
    // ------------------------------------------------------------------------

    // Event increments are counts of 0 to 2 per cycle
    logic [1:0] event_load_results;
    logic [1:0] event_forward_hits;
    logic [1:0] event_forward_partials;

    assign event_load_results     = {1'b0, fwd0_valid} + {1'b0, fwd1_valid};
    assign event_forward_hits     = {1'b0, fwd0_valid & fwd0_hit} + {1'b0, fwd1_valid & fwd1_hit};
    assign event_forward_partials = {1'b0, fwd0_valid & fwd0_partial} + {1'b0, fwd1_valid & fwd1_partial};

    mdu_control_port u_control (
        .hclk                   (hclk),
        .hresetn                (hresetn),
        .hsel                   (hsel),
        .haddr                  (haddr),
        .htrans                 (htrans),
        .hwrite                 (hwrite),
        .hsize                  (hsize),
        .hwdata                 (hwdata),
        .hready                 (hready),
        .hrdata                 (hrdata),
        .hreadyout              (hreadyout),
        .hresp                  (hresp),
        .clk                    (clk),
        .core_rst_n             (core_rst_n),
        .scan_en                (scan_en),
        .cfg_predict_enable     (cfg_predict_enable),
        .cfg_train_enable       (cfg_train_enable),
        .cfg_clear_enable       (cfg_clear_enable),
        .cfg_clear_interval     (cfg_clear_interval),
        .table_read_request     (table_read_request),
        .table_read_index       (table_read_index),
        .table_read_done        (table_read_done),
        .table_read_data        (table_read_data),
        .event_load_results     (event_load_results),
        .event_forward_hits     (event_forward_hits),
        .event_forward_partials (event_forward_partials),
        .event_flush            (flush_valid),
        .event_drain            (drain_transfer),
        .event_predicted_waits  (event_predicted_waits),
        .event_bank_conflict    (event_bank_conflict),
        .event_training_drop    (event_training_drop)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
