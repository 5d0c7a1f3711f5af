// ============================================================================
// mdu_predictor.sv : store-set dependence predictor
// ============================================================================

module mdu_predictor (
    input  logic        clk,
    input  logic        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]  disp_valid,
    input  logic [1:0]  disp_store,
    input  logic [11:0] disp_pc0,
    input  logic [11:0] disp_pc1,
    input  logic [7:0]  disp_age0,
    input  logic [7:0]  disp_age1,
    output logic [1:0]  pred_valid,
    output logic [1:0]  pred_wait,
    output logic [7:0]  pred_store_age0,
    output logic [7:0]  pred_store_age1,
    input  logic        store_resolve_valid,
    input  logic [7:0]  store_resolve_age,
    input  logic        squash_valid,
    input  logic [7:0]  squash_age,
    input  logic        violation_valid,
    input  logic [11:0] violation_load_pc,
    input  logic [11:0] violation_store_pc,
    input  logic        cfg_predict_enable,
    input  logic        cfg_train_enable,
    input  logic        cfg_clear_enable,
    input  logic [23:0] cfg_clear_interval,
    input  logic        table_read_request,
    input  logic [8:0]  table_read_index,
    output logic        table_read_done,
    output logic [63:0] table_read_data,
    output logic        event_bank_conflict,
    output logic [1:0]  event_predicted_waits,
    output logic        event_training_drop,
    output logic        sweep_active
);

    // ------------------------------------------------------------------------
    // Clear sweep
    // ------------------------------------------------------------------------

    logic [7:0] sweep_word;
    logic       clear_violations;

    mdu_clear_sweep u_sweep (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear_enable     (cfg_clear_enable),
        .clear_interval   (cfg_clear_interval),
        .sweep_active     (sweep_active),
        .sweep_word       (sweep_word),
        .clear_violations (clear_violations)
    );

    // ------------------------------------------------------------------------
    // Training
    // ------------------------------------------------------------------------

    logic        set_request;
    logic        set_write;
    logic [1:0]  set_bank;
    logic [7:0]  set_word;
    logic [31:0] set_write_data;
    logic        set_grant;
    logic [31:0] set_read_data;
    logic        pair_read;
    logic        pair_write;
    logic [1:0]  pair_bank;
    logic [6:0]  pair_word;
    logic [31:0] pair_write_data;
    logic [31:0] pair_read_data;

    mdu_predictor_training u_training (
        .clk                (clk),
        .rst_n              (rst_n),
        .train_enable       (cfg_train_enable),
        .sweep_active       (sweep_active),
        .violation_valid    (violation_valid),
        .violation_load_pc  (violation_load_pc),
        .violation_store_pc (violation_store_pc),
        .training_drop      (event_training_drop),
        .set_request        (set_request),
        .set_write          (set_write),
        .set_bank           (set_bank),
        .set_word           (set_word),
        .set_write_data     (set_write_data),
        .set_grant          (set_grant),
        .set_read_data      (set_read_data),
        .pair_read          (pair_read),
        .pair_write         (pair_write),
        .pair_bank          (pair_bank),
        .pair_word          (pair_word),
        .pair_write_data    (pair_write_data),
        .pair_read_data     (pair_read_data)
    );

    mdu_violation_table u_violation (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear_active       (clear_violations),
        .clear_word         (sweep_word[6:0]),
        .train_read         (pair_read),
        .train_write        (pair_write),
        .train_bank         (pair_bank),
        .train_word         (pair_word),
        .train_write_data   (pair_write_data),
        .train_read_data    (pair_read_data),
        .table_read_request (table_read_request),
        .table_read_index   (table_read_index),
        .table_read_done    (table_read_done),
        .table_read_data    (table_read_data)
    );

    // ------------------------------------------------------------------------
    // Lookup cycle 1
    // ------------------------------------------------------------------------

    logic       lookup_enable;
    logic       slot1_conflict;
    logic       entry_valid0;
    logic [4:0] entry_set0;
    logic       entry_valid1;
    logic [4:0] entry_set1;

    assign lookup_enable = cfg_predict_enable & ~sweep_active;

    mdu_store_set_table u_store_set (
        .clk              (clk),
        .lookup_enable    (lookup_enable),
        .disp_valid       (disp_valid),
        .disp_pc0         (disp_pc0),
        .disp_pc1         (disp_pc1),
        .slot1_conflict   (slot1_conflict),
        .entry_valid0     (entry_valid0),
        .entry_set0       (entry_set0),
        .entry_valid1     (entry_valid1),
        .entry_set1       (entry_set1),
        .sweep_active     (sweep_active),
        .sweep_word       (sweep_word),
        .train_request    (set_request),
        .train_write      (set_write),
        .train_bank       (set_bank),
        .train_word       (set_word),
        .train_write_data (set_write_data),
        .train_grant      (set_grant),
        .train_read_data  (set_read_data)
    );

    logic [1:0] lookup_valid;
    logic       lookup_lost;
    logic [1:0] lookup_store;
    logic [7:0] lookup_age0;
    logic [7:0] lookup_age1;
    logic [1:0] resolved_early;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 2'b00;
            lookup_lost  <= 1'b0;
        end else begin
            lookup_valid <= disp_valid & {2{lookup_enable}};
            lookup_lost  <= slot1_conflict;
        end
    end

    // A store that reaches st_ before its own last-store entry is written
    // must leave the entry invalid, or a later load would wait on an age
    // that the core has already retired and may reuse.
    always_ff @(posedge clk) begin
        lookup_store      <= disp_store;
        lookup_age0       <= disp_age0;
        lookup_age1       <= disp_age1;
        resolved_early[0] <= store_resolve_valid & (store_resolve_age == disp_age0);
        resolved_early[1] <= store_resolve_valid & (store_resolve_age == disp_age1);
    end

    // ------------------------------------------------------------------------
    // Lookup cycle 2
    // ------------------------------------------------------------------------

    logic       has_set0;
    logic       has_set1;
    logic       store_live0;
    logic       store_live1;
    logic       last_valid0;
    logic [7:0] last_age0;
    logic       last_valid1;
    logic [7:0] last_age1;
    logic       follow_slot0;
    logic       wait0;
    logic       wait1;
    logic [7:0] wait_age1;

    assign has_set0 = lookup_valid[0] & entry_valid0;
    assign has_set1 = lookup_valid[1] & ~lookup_lost & entry_valid1;

    assign store_live0 = ~resolved_early[0] & ~(store_resolve_valid & (store_resolve_age == lookup_age0));
    assign store_live1 = ~resolved_early[1] & ~(store_resolve_valid & (store_resolve_age == lookup_age1));

    mdu_last_store_table u_last_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear_all     (sweep_active),
        .resolve_valid (store_resolve_valid),
        .resolve_age   (store_resolve_age),
        .squash_valid  (squash_valid),
        .squash_age    (squash_age),
        .write_enable0 (has_set0 & lookup_store[0]),
        .write_set0    (entry_set0),
        .write_age0    (lookup_age0),
        .write_live0   (store_live0),
        .write_enable1 (has_set1 & lookup_store[1]),
        .write_set1    (entry_set1),
        .write_age1    (lookup_age1),
        .write_live1   (store_live1),
        .read_set0     (entry_set0),
        .read_valid0   (last_valid0),
        .read_age0     (last_age0),
        .read_set1     (entry_set1),
        .read_valid1   (last_valid1),
        .read_age1     (last_age1)
    );

    // Slot 1 load after a slot 0 store: same set, or slot 1 lost its lookup
    assign follow_slot0 = lookup_valid[0]
                        & lookup_store[0]
                        & ~resolved_early[0]
                        & (lookup_lost | (has_set0 & has_set1 & (entry_set0 == entry_set1)));

    assign wait0     = has_set0 & ~lookup_store[0] & last_valid0;
    assign wait1     = lookup_valid[1] & ~lookup_store[1] & (follow_slot0 | (has_set1 & last_valid1));
    assign wait_age1 = follow_slot0 ? lookup_age0 : last_age1;

    // ------------------------------------------------------------------------
    // Lookup cycle 3
    // ------------------------------------------------------------------------

    logic [1:0] dispatch_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dispatch_valid  <= 2'b00;
            pred_valid      <= 2'b00;
            pred_wait       <= 2'b00;
            pred_store_age0 <= 8'd0;
            pred_store_age1 <= 8'd0;
        end else begin
            dispatch_valid  <= disp_valid;
            pred_valid      <= dispatch_valid;
            pred_wait       <= {wait1, wait0};
            pred_store_age0 <= wait0 ? last_age0 : 8'd0;
            pred_store_age1 <= wait1 ? wait_age1 : 8'd0;
        end
    end

    // Events
    assign event_bank_conflict   = lookup_lost;
    assign event_predicted_waits = {pred_wait[1] & pred_wait[0], pred_wait[1] ^ pred_wait[0]};

endmodule
