// ============================================================================
// mdu_predictor_training.sv : violation queue and table updates
// ============================================================================

module mdu_predictor_training (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        train_enable,
    input  logic        sweep_active,
    input  logic        violation_valid,
    input  logic [11:0] violation_load_pc,
    input  logic [11:0] violation_store_pc,
    output logic        training_drop,
    output logic        set_request,
    output logic        set_write,
    output logic [1:0]  set_bank,
    output logic [7:0]  set_word,
    output logic [31:0] set_write_data,
    input  logic        set_grant,
    input  logic [31:0] set_read_data,
    output logic        pair_read,
    output logic        pair_write,
    output logic [1:0]  pair_bank,
    output logic [6:0]  pair_word,
    output logic [31:0] pair_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] pair_read_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    // ------------------------------------------------------------------------
    // Violation queue
    // ------------------------------------------------------------------------

    logic [11:0] queue_load_pc  [4];
    logic [11:0] queue_store_pc [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic        queue_empty;
    logic        queue_full;
    logic        push;
    logic        pop;
    logic [11:0] load_pc;
    logic [11:0] store_pc;

    assign queue_empty = (count == 3'd0);
    assign queue_full  = (count == 3'd4);
    assign push        = violation_valid & train_enable & ~queue_full;

    always_ff @(posedge clk) begin
        if (push) begin
            queue_load_pc[tail]  <= violation_load_pc;
            queue_store_pc[tail] <= violation_store_pc;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head          <= 2'd0;
            tail          <= 2'd0;
            count         <= 3'd0;
            training_drop <= 1'b0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count         <= count + 3'(push) - 3'(pop);
            training_drop <= violation_valid & train_enable & queue_full;
        end
    end

    assign load_pc  = queue_load_pc[head];
    assign store_pc = queue_store_pc[head];

    // ------------------------------------------------------------------------
    // Update sequence
    // ------------------------------------------------------------------------

    // READ_LOAD doubles as the idle step while the queue is empty
    typedef enum logic [2:0] {
        READ_LOAD,
        READ_STORE,
        CAPTURE,
        WRITE_LOAD,
        WRITE_STORE,
        WRITE_PAIR
    } step_t;

    step_t step;
    logic  same_word;
    logic  capture_load;
    logic  capture_store;
    logic  capture_pair;

    // Both PCs in one store-set word take one read and one write
    assign same_word = (load_pc[1:0] == store_pc[1:0]) & (load_pc[11:4] == store_pc[11:4]);

    // A sweep rewrites the store-set words under a pending update, so the
    // update starts again from its first read when the sweep ends. The pair
    // word is written last and only once.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= READ_LOAD;
        end else if (sweep_active) begin
            step <= READ_LOAD;
        end else begin
            case (step)
                READ_LOAD: begin
                    if (set_grant & same_word) begin
                        step <= CAPTURE;
                    end else if (set_grant) begin
                        step <= READ_STORE;
                    end
                end
                READ_STORE: begin
                    if (set_grant) begin
                        step <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    step <= WRITE_LOAD;
                end
                WRITE_LOAD: begin
                    if (set_grant & same_word) begin
                        step <= WRITE_PAIR;
                    end else if (set_grant) begin
                        step <= WRITE_STORE;
                    end
                end
                WRITE_STORE: begin
                    if (set_grant) begin
                        step <= WRITE_PAIR;
                    end
                end
                default: begin
                    step <= READ_LOAD;
                end
            endcase
        end
    end

    assign pop = (step == WRITE_PAIR) & ~sweep_active;

    // ------------------------------------------------------------------------
    // Store-set table port
    // ------------------------------------------------------------------------

    logic use_store_pc;

    always_comb begin
        case (step)
            READ_LOAD:   set_request = ~queue_empty & ~sweep_active;
            READ_STORE:  set_request = ~sweep_active;
            WRITE_LOAD:  set_request = ~sweep_active;
            WRITE_STORE: set_request = ~sweep_active;
            default:     set_request = 1'b0;
        endcase
    end

    assign set_write    = (step == WRITE_LOAD) | (step == WRITE_STORE);
    assign use_store_pc = (step == READ_STORE) | (step == WRITE_STORE);
    assign set_bank     = use_store_pc ? store_pc[1:0] : load_pc[1:0];
    assign set_word     = use_store_pc ? store_pc[11:4] : load_pc[11:4];

    // Words read back
    logic [31:0] load_word;
    logic [31:0] store_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_load  <= 1'b0;
            capture_store <= 1'b0;
            capture_pair  <= 1'b0;
        end else begin
            capture_load  <= set_grant & (step == READ_LOAD);
            capture_store <= set_grant & (step == READ_STORE);
            capture_pair  <= pair_read;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_load) begin
            load_word <= set_read_data;
        end
        if (capture_store) begin
            store_word <= set_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Set assignment
    // ------------------------------------------------------------------------

    logic [31:0] store_source;
    logic        load_has_set;
    logic        store_has_set;
    logic [4:0]  load_set;
    logic [4:0]  store_set;
    logic [4:0]  next_set;
    logic [4:0]  assigned_set;
    logic [7:0]  assigned_entry;
    logic [31:0] load_write_word;
    logic [31:0] store_write_word;

    assign store_source  = same_word ? load_word : store_word;
    assign load_has_set  = load_word[{load_pc[3:2], 3'd7}];
    assign load_set      = load_word[{load_pc[3:2], 3'd0} +: 5];
    assign store_has_set = store_source[{store_pc[3:2], 3'd7}];
    assign store_set     = store_source[{store_pc[3:2], 3'd0} +: 5];

    always_comb begin
        if (load_has_set & store_has_set) begin
            assigned_set = (load_set < store_set) ? load_set : store_set;
        end else if (load_has_set) begin
            assigned_set = load_set;
        end else if (store_has_set) begin
            assigned_set = store_set;
        end else begin
            assigned_set = next_set;
        end
    end

    assign assigned_entry = {1'b1, 2'b00, assigned_set};

    for (genvar e = 0; e < 4; e++) begin : gen_entry
        logic load_entry;
        logic store_entry;

        assign load_entry  = (load_pc[3:2] == 2'(e));
        assign store_entry = (store_pc[3:2] == 2'(e));

        assign load_write_word[8*e +: 8]  = (load_entry | (same_word & store_entry)) ? assigned_entry : load_word[8*e +: 8];
        assign store_write_word[8*e +: 8] = store_entry ? assigned_entry : store_word[8*e +: 8];
    end

    assign set_write_data = (step == WRITE_STORE) ? store_write_word : load_write_word;

    // Rolling set number, advanced when an update opens a new set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_set <= 5'd0;
        end else if (pop & ~load_has_set & ~store_has_set) begin
            next_set <= next_set + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Violation table port
    // ------------------------------------------------------------------------

    // Pair word: [31] valid, [29:28] confidence, [27:16] store PC,
    // [11:0] load PC, other bits zero
    logic        pair_valid;
    logic [1:0]  pair_confidence;
    logic [11:0] pair_store_pc;
    logic [11:0] pair_load_pc;
    logic        pair_match;
    logic        pair_replace;
    logic [1:0]  confidence_next;

    assign pair_read  = (step == CAPTURE) & ~sweep_active;
    assign pair_write = (step == WRITE_PAIR) & ~sweep_active;
    assign pair_bank  = load_pc[1:0];
    assign pair_word  = load_pc[8:2];

    always_ff @(posedge clk) begin
        if (capture_pair) begin
            pair_valid      <= pair_read_data[31];
            pair_confidence <= pair_read_data[29:28];
            pair_store_pc   <= pair_read_data[27:16];
            pair_load_pc    <= pair_read_data[11:0];
        end
    end

    // The same pair raises its confidence. A different pair lowers it and
    // takes the word only once it has reached zero.
    assign pair_match   = pair_valid & (pair_load_pc == load_pc) & (pair_store_pc == store_pc);
    assign pair_replace = ~pair_valid | (pair_confidence == 2'd0);

    always_comb begin
        if (pair_match) begin
            confidence_next = (pair_confidence == 2'd3) ? 2'd3 : pair_confidence + 2'd1;
        end else if (pair_replace) begin
            confidence_next = 2'd0;
        end else begin
            confidence_next = pair_confidence - 2'd1;
        end
    end

    always_comb begin
        pair_write_data        = 32'd0;
        pair_write_data[31]    = 1'b1;
        pair_write_data[29:28] = confidence_next;
        if (pair_match | pair_replace) begin
            pair_write_data[27:16] = store_pc;
            pair_write_data[11:0]  = load_pc;
        end else begin
            pair_write_data[27:16] = pair_store_pc;
            pair_write_data[11:0]  = pair_load_pc;
        end
    end

endmodule
