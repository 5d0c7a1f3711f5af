// ============================================================================
// mdu_violation_table.sv : violation table banks and table reads
// ============================================================================

module mdu_violation_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_active,
    input  logic [6:0]  clear_word,
    input  logic        train_read,
    input  logic        train_write,
    input  logic [1:0]  train_bank,
    input  logic [6:0]  train_word,
    input  logic [31:0] train_write_data,
    output logic [31:0] train_read_data,
    input  logic        table_read_request,
    input  logic [8:0]  table_read_index,
    output logic        table_read_done,
    output logic [63:0] table_read_data
);

    logic        train_access;
    logic        table_pending;
    logic [8:0]  table_index;
    logic        table_issue;
    logic        table_capture;
    logic [1:0]  capture_bank;
    logic [63:0] write_data;
    logic [63:0] read_data [4];
    logic [63:0] read_word;

    // ------------------------------------------------------------------------
    // Control port reads
    // ------------------------------------------------------------------------

    // A table read waits for a cycle with no training access to any bank,
    // so that both share one read-data select. A new request replaces a
    // waiting one.
    assign train_access = train_read | train_write;
    assign table_issue  = table_pending & ~clear_active & ~train_access;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
        end else if (table_read_request) begin
            table_pending <= 1'b1;
        end else if (table_issue) begin
            table_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (table_read_request) begin
            table_index <= table_read_index;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Words sit in the low half, the high half is written as zero
    assign write_data = clear_active ? 64'd0 : {32'd0, train_write_data};

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic       train_hit;
        logic       table_hit;
        logic       enable;
        logic       write;
        logic [6:0] address;

        assign train_hit = train_access & (train_bank == 2'(b));
        assign table_hit = table_issue & (table_index[1:0] == 2'(b));
        assign enable    = clear_active | train_hit | table_hit;
        assign write     = clear_active | (train_hit & train_write);

        always_comb begin
            if (clear_active) begin
                address = clear_word;
            end else if (train_hit) begin
                address = train_word;
            end else begin
                address = table_index[8:2];
            end
        end

        mdu_sram_128x64 u_sram (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (write_data),
            .read_data  (read_data[b])
        );
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_capture   <= 1'b0;
            table_read_done <= 1'b0;
        end else begin
            table_capture   <= table_issue;
            table_read_done <= table_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (table_issue) begin
            capture_bank <= table_index[1:0];
        end else begin
            capture_bank <= train_bank;
        end
    end

    assign read_word       = read_data[capture_bank];
    assign train_read_data = read_word[31:0];

    always_ff @(posedge clk) begin
        if (table_capture) begin
            table_read_data <= read_word;
        end
    end

endmodule
