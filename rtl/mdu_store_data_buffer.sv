// ============================================================================
// mdu_store_data_buffer.sv : store data flops, byte merge and drain read
// ============================================================================

module mdu_store_data_buffer #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // Write from sd_
    input  logic                    sd_valid,
    input  logic [ENTRIES-1:0]      data_write,
    input  logic [63:0]             sd_data,
    output logic [63:0]             latest_data,

    // Forward reads, one-hot per byte lane
    input  logic [7:0][ENTRIES-1:0] load0_select,
    input  logic [7:0][ENTRIES-1:0] load1_select,
    output logic [63:0]             load0_data,
    output logic [63:0]             load1_data,

    // Drain read
    input  logic [ENTRIES-1:0]      drain_select,
    output logic [63:0]             drain_data
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0][63:0] entry_data;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clk;
        logic [63:0] data;

        mdu_clock_gate u_clock_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (data_write[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= sd_data;
        end

        assign entry_data[i] = data;
    end

    // ------------------------------------------------------------------------
    // Latest data for the newest store
    // ------------------------------------------------------------------------

    // The load checks take the data of the store at st_ in their cycle 1
    // from this copy rather than from its entry, so that its bytes do not
    // pass through the entry select.
    logic latest_clk;

    mdu_clock_gate u_latest_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sd_valid),
        .test_enable (scan_en),
        .gated_clk   (latest_clk)
    );

    always_ff @(posedge latest_clk) begin
        latest_data <= sd_data;
    end

    // ------------------------------------------------------------------------
    // Byte merge
    // ------------------------------------------------------------------------

    always_comb begin
        load0_data = '0;
        load1_data = '0;
        for (int lane = 0; lane < 8; lane++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                load0_data[8*lane +: 8] = load0_data[8*lane +: 8] | ({8{load0_select[lane][i]}} & entry_data[i][8*lane +: 8]);
                load1_data[8*lane +: 8] = load1_data[8*lane +: 8] | ({8{load1_select[lane][i]}} & entry_data[i][8*lane +: 8]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drain read
    // ------------------------------------------------------------------------

    always_comb begin
        drain_data = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            drain_data = drain_data | ({64{drain_select[i]}} & entry_data[i]);
        end
    end

endmodule
