// ============================================================================
// mdu_control_port.sv : AHB-Lite control port and event counters
// ============================================================================

module mdu_control_port (
    // AHB-Lite, hclk domain
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // Core clock domain
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // Configuration
    output logic        cfg_predict_enable,
    output logic        cfg_train_enable,
    output logic        cfg_clear_enable,
    output logic [23:0] cfg_clear_interval,

    // Violation table reads
    output logic        table_read_request,
    output logic [8:0]  table_read_index,
    input  logic        table_read_done,
    input  logic [63:0] table_read_data,

    // Event increments
    input  logic [1:0]  event_load_results,
    input  logic [1:0]  event_forward_hits,
    input  logic [1:0]  event_forward_partials,
    input  logic        event_flush,
    input  logic        event_drain,
    input  logic [1:0]  event_predicted_waits,
    input  logic        event_bank_conflict,
    input  logic        event_training_drop
);

    // ------------------------------------------------------------------------
    // Fabric reset
    // ------------------------------------------------------------------------

    logic fabric_rst_n;

    always_ff @(posedge hclk) begin
        fabric_rst_n <= hresetn;
    end

    // ------------------------------------------------------------------------
    // AHB-Lite slave and fabric registers
    // ------------------------------------------------------------------------

    logic        transfer_request;
    logic        transfer_read_table;
    logic [8:0]  transfer_index;
    logic [27:0] transfer_config;
    logic [27:0] register_config;
    logic        transfer_done;
    logic        transfer_error;
    logic        core_in_reset;
    logic        resend_active;

    logic        request;
    logic        request_tag;
    logic        request_read_table;
    logic [8:0]  request_index;
    logic [27:0] request_config;
    logic        acknowledge;
    logic        acknowledge_tag;
    logic        core_armed;
    logic        core_configured;
    logic [63:0] response_data;

    mdu_ahb_slave u_ahb_slave (
        .hclk                (hclk),
        .rst_n               (fabric_rst_n),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hready),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .transfer_request    (transfer_request),
        .transfer_read_table (transfer_read_table),
        .transfer_index      (transfer_index),
        .transfer_config     (transfer_config),
        .register_config     (register_config),
        .transfer_done       (transfer_done),
        .transfer_error      (transfer_error),
        .sent_config         (request_config),
        .transfer_response   (response_data),
        .core_in_reset       (core_in_reset),
        .resend_active       (resend_active)
    );

    // ------------------------------------------------------------------------
    // Handshake, fabric side
    // ------------------------------------------------------------------------

    mdu_handshake_fabric u_handshake_fabric (
        .hclk                (hclk),
        .rst_n               (fabric_rst_n),
        .transfer_request    (transfer_request),
        .transfer_read_table (transfer_read_table),
        .transfer_index      (transfer_index),
        .transfer_config     (transfer_config),
        .register_config     (register_config),
        .transfer_done       (transfer_done),
        .transfer_error      (transfer_error),
        .core_in_reset       (core_in_reset),
        .resend_active       (resend_active),
        .request             (request),
        .request_tag         (request_tag),
        .request_read_table  (request_read_table),
        .request_index       (request_index),
        .request_config      (request_config),
        .acknowledge         (acknowledge),
        .acknowledge_tag     (acknowledge_tag),
        .core_armed          (core_armed),
        .core_configured     (core_configured),
        .core_rst_n          (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Handshake, core side
    // ------------------------------------------------------------------------

    logic        count_enable;
    logic [2:0]  counter_select;
    logic [31:0] counter_value;

    mdu_handshake_core u_handshake_core (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .request             (request),
        .request_tag         (request_tag),
        .request_read_table  (request_read_table),
        .request_index       (request_index),
        .request_config      (request_config),
        .acknowledge         (acknowledge),
        .acknowledge_tag     (acknowledge_tag),
        .core_armed          (core_armed),
        .core_configured     (core_configured),
        .response_data       (response_data),
        .cfg_predict_enable  (cfg_predict_enable),
        .cfg_train_enable    (cfg_train_enable),
        .cfg_clear_enable    (cfg_clear_enable),
        .cfg_clear_interval  (cfg_clear_interval),
        .count_enable        (count_enable),
        .table_read_request  (table_read_request),
        .table_read_index    (table_read_index),
        .table_read_done     (table_read_done),
        .table_read_data     (table_read_data),
        .counter_select      (counter_select),
        .counter_value       (counter_value)
    );

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    mdu_event_counters u_event_counters (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .count_enable           (count_enable),
        .event_load_results     (event_load_results),
        .event_forward_hits     (event_forward_hits),
        .event_forward_partials (event_forward_partials),
        .event_flush            (event_flush),
        .event_drain            (event_drain),
        .event_predicted_waits  (event_predicted_waits),
        .event_bank_conflict    (event_bank_conflict),
        .event_training_drop    (event_training_drop),
        .counter_select         (counter_select),
        .counter_value          (counter_value)
    );

endmodule
