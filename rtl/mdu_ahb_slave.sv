// ============================================================================
// mdu_ahb_slave.sv : AHB-Lite slave and fabric-side registers
// ============================================================================

module mdu_ahb_slave (
    input  logic        hclk,
    input  logic        rst_n,

    // AHB-Lite
    input  logic        hsel,
    // Word transfers leave haddr[1:0], htrans[0] and hwdata[31:24] unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // Core-side transfer
    output logic        transfer_request,
    output logic        transfer_read_table,
    output logic [8:0]  transfer_index,
    output logic [27:0] transfer_config,
    output logic [27:0] register_config,
    input  logic        transfer_done,
    input  logic        transfer_error,
    input  logic [27:0] sent_config,
    input  logic [63:0] transfer_response,

    // Status
    input  logic        core_in_reset,
    input  logic        resend_active
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  WORD_CTRL           = 10'h000;
    localparam logic [9:0]  WORD_CLEAR_INTERVAL = 10'h001;
    localparam logic [9:0]  WORD_STATUS         = 10'h002;
    localparam logic [9:0]  WORD_TABLE_INDEX    = 10'h003;
    localparam logic [9:0]  WORD_TABLE_DATA_LO  = 10'h004;
    localparam logic [9:0]  WORD_TABLE_DATA_HI  = 10'h005;
    localparam logic [6:0]  WORD_COUNT_BLOCK    = 7'h02;

    localparam logic [2:0]  SIZE_WORD           = 3'b010;
    localparam logic [3:0]  CTRL_RESET          = 4'hf;
    localparam logic [23:0] INTERVAL_RESET      = 24'h100000;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    logic [9:0] word;
    logic       select_ctrl;
    logic       select_interval;
    logic       select_index;
    logic       select_data_low;
    logic       select_count;
    logic       address_valid;
    logic       size_error;
    logic       core_side;
    logic       reject;
    logic       accept_core;
    logic       accept_read;
    logic       accept_index_write;

    assign word            = haddr[11:2];
    assign select_ctrl     = word == WORD_CTRL;
    assign select_interval = word == WORD_CLEAR_INTERVAL;
    assign select_index    = word == WORD_TABLE_INDEX;
    assign select_data_low = word == WORD_TABLE_DATA_LO;
    assign select_count    = word[9:3] == WORD_COUNT_BLOCK;

    assign address_valid = hsel & htrans[1] & hready;
    assign size_error    = hsize != SIZE_WORD;
    assign core_side     = hwrite ? (select_ctrl | select_interval) : (select_data_low | select_count);

    assign reject             = address_valid & (size_error | (core_side & core_in_reset));
    assign accept_core        = address_valid & ~size_error & core_side & ~core_in_reset;
    assign accept_read        = address_valid & ~size_error & ~core_side & ~hwrite;
    assign accept_index_write = address_valid & ~size_error & hwrite & select_index;

    // ------------------------------------------------------------------------
    // Fabric-side registers
    // ------------------------------------------------------------------------

    logic [3:0]  ctrl;
    logic [23:0] clear_interval;
    logic [8:0]  table_index;
    logic [31:0] table_data_high;
    logic        index_write;

    assign register_config = {clear_interval, ctrl};

    // Configuration takes what the finished transfer sent
    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            ctrl           <= CTRL_RESET;
            clear_interval <= INTERVAL_RESET;
        end else if (transfer_done) begin
            ctrl           <= sent_config[3:0];
            clear_interval <= sent_config[27:4];
        end
    end

    // Table index write, data phase
    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            index_write <= 1'b0;
        end else begin
            index_write <= accept_index_write;
        end
    end

    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            table_index <= '0;
        end else if (index_write) begin
            table_index <= hwdata[8:0];
        end
    end

    // Upper table word
    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            table_data_high <= '0;
        end else if (transfer_done && transfer_read_table) begin
            table_data_high <= transfer_response[63:32];
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [8:0]  index_next;
    logic [31:0] read_value;

    // A TABLE_INDEX read right after a TABLE_INDEX write takes the new value
    // from hwdata, because the register is written at the same edge.
    assign index_next = index_write ? hwdata[8:0] : table_index;

    always_comb begin
        read_value = '0;
        case (word)
            WORD_CTRL:           read_value[3:0]  = ctrl;
            WORD_CLEAR_INTERVAL: read_value[23:0] = clear_interval;
            WORD_STATUS:         read_value[1:0]  = {resend_active, core_in_reset};
            WORD_TABLE_INDEX:    read_value[8:0]  = index_next;
            WORD_TABLE_DATA_HI:  read_value       = table_data_high;
            default:             read_value       = '0;
        endcase
    end

    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            hrdata <= '0;
        end else if (accept_read) begin
            hrdata <= read_value;
        end else if (transfer_done) begin
            hrdata <= transfer_response[31:0];
        end
    end

    // ------------------------------------------------------------------------
    // Core-side transfer
    // ------------------------------------------------------------------------

    logic       write_ctrl;
    logic       write_interval;
    logic [2:0] counter_number;

    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            transfer_request <= 1'b0;
        end else if (accept_core) begin
            transfer_request <= 1'b1;
        end else if (transfer_done || transfer_error) begin
            transfer_request <= 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            write_ctrl          <= 1'b0;
            write_interval      <= 1'b0;
            transfer_read_table <= 1'b0;
            counter_number      <= '0;
        end else if (accept_core) begin
            write_ctrl          <= hwrite & select_ctrl;
            write_interval      <= hwrite & select_interval;
            transfer_read_table <= ~hwrite & select_data_low;
            counter_number      <= word[2:0];
        end
    end

    assign transfer_index = transfer_read_table ? table_index : {6'b0, counter_number};

    // Write data is taken when the request is launched, which can be any
    // cycle of the data phase; AHB-Lite holds hwdata through wait states.
    assign transfer_config[3:0]  = write_ctrl ? hwdata[3:0] : ctrl;
    assign transfer_config[27:4] = write_interval ? hwdata[23:0] : clear_interval;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // ERROR takes two cycles: hresp with hreadyout low, then both high.
    always_ff @(posedge hclk) begin
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else if (reject || transfer_error) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
        end else if (accept_core) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
        end else if (transfer_done || hresp) begin
            hreadyout <= 1'b1;
            hresp     <= hresp & ~hreadyout;
        end
    end

endmodule
