// ============================================================================
// mdu_handshake_core.sv : core side of the configuration handshake
// ============================================================================

module mdu_handshake_core (
    input  logic        clk,
    input  logic        rst_n,

    // Request bus from the hclk domain, held while request is high
    input  logic        request,
    input  logic        request_tag,
    input  logic        request_read_table,
    input  logic [8:0]  request_index,
    input  logic [27:0] request_config,

    // Answer to the hclk domain
    output logic        acknowledge,
    output logic        acknowledge_tag,
    output logic        core_armed,
    output logic        core_configured,
    output logic [63:0] response_data,

    // Configuration
    output logic        cfg_predict_enable,
    output logic        cfg_train_enable,
    output logic        cfg_clear_enable,
    output logic [23:0] cfg_clear_interval,
    output logic        count_enable,

    // Violation table reads
    output logic        table_read_request,
    output logic [8:0]  table_read_index,
    input  logic        table_read_done,
    input  logic [63:0] table_read_data,

    // Counter snapshot
    output logic [2:0]  counter_select,
    input  logic [31:0] counter_value
);

    localparam logic [23:0] INTERVAL_RESET = 24'h100000;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------

    logic request_seen;

    // Reset high, so that the reset value cannot arm the core
    mdu_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic executing;
    logic table_waiting;
    logic read_table;
    logic start;
    logic finish;
    logic withdrawn;

    assign start  = request_seen & core_armed & ~acknowledge & ~executing & ~table_waiting;
    assign finish = (executing & ~read_table) | (table_waiting & table_read_done);

    // Every request carries the whole configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_predict_enable <= 1'b1;
            cfg_train_enable   <= 1'b1;
            cfg_clear_enable   <= 1'b1;
            count_enable       <= 1'b1;
            cfg_clear_interval <= INTERVAL_RESET;
        end else if (start) begin
            cfg_predict_enable <= request_config[0];
            cfg_train_enable   <= request_config[1];
            cfg_clear_enable   <= request_config[2];
            count_enable       <= request_config[3];
            cfg_clear_interval <= request_config[27:4];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_table       <= 1'b0;
            table_read_index <= '0;
        end else if (start) begin
            read_table       <= request_read_table;
            table_read_index <= request_index;
        end
    end

    assign counter_select = table_read_index[2:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_configured <= 1'b0;
        end else if (start) begin
            core_configured <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Execution
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            executing <= 1'b0;
        end else begin
            executing <= start;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_waiting <= 1'b0;
        end else if (executing && read_table) begin
            table_waiting <= 1'b1;
        end else if (table_read_done) begin
            table_waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_read_request <= 1'b0;
        end else begin
            table_read_request <= executing & read_table;
        end
    end

    // Counter snapshot
    always_ff @(posedge clk) begin
        if (table_waiting && table_read_done) begin
            response_data <= table_read_data;
        end else if (executing) begin
            response_data[31:0] <= counter_value;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------

    // A request held over a reset is never restarted, because the fabric
    // side may still take the answer given before the reset. The fabric side
    // withdraws it when it sees the core unarmed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_armed <= 1'b0;
        end else if (!request_seen) begin
            core_armed <= 1'b1;
        end
    end

    // The tag names the request being answered. It changes only at a start,
    // while acknowledge is low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge_tag <= 1'b0;
        end else if (start) begin
            acknowledge_tag <= request_tag;
        end
    end

    // A request withdrawn during a table read is not acknowledged, because a
    // later request could otherwise take the stale answer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            withdrawn <= 1'b0;
        end else if (start) begin
            withdrawn <= 1'b0;
        end else if (!request_seen) begin
            withdrawn <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end else if (finish && !withdrawn) begin
            acknowledge <= 1'b1;
        end
    end

endmodule
