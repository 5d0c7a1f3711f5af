// ============================================================================
// mdu_handshake_fabric.sv : request side of the configuration handshake
// ============================================================================

module mdu_handshake_fabric (
    input  logic        hclk,
    input  logic        rst_n,

    // From the AHB-Lite slave
    input  logic        transfer_request,
    input  logic        transfer_read_table,
    input  logic [8:0]  transfer_index,
    input  logic [27:0] transfer_config,
    input  logic [27:0] register_config,
    output logic        transfer_done,
    output logic        transfer_error,
    output logic        core_in_reset,
    output logic        resend_active,

    // Request bus, held while request is high
    output logic        request,
    output logic        request_tag,
    output logic        request_read_table,
    output logic [8:0]  request_index,
    output logic [27:0] request_config,

    // From the core clock domain
    input  logic        acknowledge,
    input  logic        acknowledge_tag,
    input  logic        core_armed,
    input  logic        core_configured,
    input  logic        core_rst_n
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic core_running;
    logic acknowledge_seen;
    logic tag_seen;
    logic armed_seen;
    logic configured_seen;

    // Reset high so that a transfer in the first cycles after a fabric reset
    // waits for the real core reset state instead of taking an ERROR. No
    // request can start on the reset value, because the acknowledge
    // synchronizer is released on the same cycle.
    mdu_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clk      (hclk),
        .rst_n    (rst_n),
        .data_in  (core_rst_n),
        .data_out (core_running)
    );

    // Reset high so that no request starts until a low acknowledge is seen
    mdu_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    mdu_sync #(
        .RESET_VALUE (1'b0)
    ) u_tag_sync (
        .clk      (hclk),
        .rst_n    (rst_n),
        .data_in  (acknowledge_tag),
        .data_out (tag_seen)
    );

    // Reset high like the core reset
    mdu_sync #(
        .RESET_VALUE (1'b1)
    ) u_armed_sync (
        .clk      (hclk),
        .rst_n    (rst_n),
        .data_in  (core_armed),
        .data_out (armed_seen)
    );

    // A core reset too short for u_core_reset_sync still clears the core's
    // configured flag, so the resend cannot be missed.
    mdu_sync #(
        .RESET_VALUE (1'b0)
    ) u_configured_sync (
        .clk      (hclk),
        .rst_n    (rst_n),
        .data_in  (core_configured),
        .data_out (configured_seen)
    );

    // ------------------------------------------------------------------------
    // Request sequencing
    // ------------------------------------------------------------------------

    logic core_lost;
    logic tag_match;
    logic resend_pending;
    logic request_for_transfer;
    logic resend_needed;
    logic launch_ready;
    logic launch_resend;
    logic launch_transfer;
    logic request_complete;

    // An unarmed core was reset with a request pending, also when the reset
    // was too short to be seen, and waits for the request to be withdrawn.
    // An acknowledge given just before a withdrawal can arrive after the
    // acknowledge was read low. The tag keeps it from completing the next
    // request.
    assign core_lost        = ~core_running | ~armed_seen;
    assign tag_match        = tag_seen == request_tag;
    assign resend_needed    = resend_pending | ~configured_seen;
    assign launch_ready     = ~core_lost & ~request & ~acknowledge_seen;
    assign launch_resend    = launch_ready & resend_needed;
    assign launch_transfer  = launch_ready & ~resend_needed & transfer_request;
    assign request_complete = ~core_lost & request & acknowledge_seen & tag_match;

    assign transfer_done  = request_complete & request_for_transfer;
    assign transfer_error = transfer_request & core_lost;
    assign core_in_reset  = ~core_running;
    assign resend_active  = resend_needed | (request & ~request_for_transfer);

    // Withdraw the request as soon as a core reset is seen
    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (core_lost || request_complete) begin
            request <= 1'b0;
        end else if (launch_resend || launch_transfer) begin
            request <= 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            request_for_transfer <= 1'b0;
            request_tag          <= 1'b0;
        end else if (launch_resend || launch_transfer) begin
            request_for_transfer <= launch_transfer;
            request_tag          <= ~request_tag;
        end
    end

    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            resend_pending <= 1'b1;
        end else if (core_lost) begin
            resend_pending <= 1'b1;
        end else if (request_complete) begin
            resend_pending <= 1'b0;
        end
    end

    // Request bus
    always_ff @(posedge hclk) begin
        if (launch_resend || launch_transfer) begin
            request_read_table <= launch_transfer & transfer_read_table;
            request_index      <= transfer_index;
            request_config     <= launch_transfer ? transfer_config : register_config;
        end
    end

endmodule
