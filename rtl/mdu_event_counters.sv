// ============================================================================
// mdu_event_counters.sv : eight 32-bit event counters
// ============================================================================

module mdu_event_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        count_enable,

    // Increments of 0 to 2 per cycle
    input  logic [1:0]  event_load_results,
    input  logic [1:0]  event_forward_hits,
    input  logic [1:0]  event_forward_partials,
    input  logic        event_flush,
    input  logic        event_drain,
    input  logic [1:0]  event_predicted_waits,
    input  logic        event_bank_conflict,
    input  logic        event_training_drop,

    // Snapshot
    input  logic [2:0]  counter_select,
    output logic [31:0] counter_value
);

    localparam int COUNTERS = 8;

    // ------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------

    // The events come from across the block, so they are registered before
    // the adders and counted one cycle late.
    logic [1:0] increment [COUNTERS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int n = 0; n < COUNTERS; n++) begin
                increment[n] <= '0;
            end
        end else begin
            increment[0] <= event_load_results;
            increment[1] <= event_forward_hits;
            increment[2] <= event_forward_partials;
            increment[3] <= {1'b0, event_flush};
            increment[4] <= {1'b0, event_drain};
            increment[5] <= event_predicted_waits;
            increment[6] <= {1'b0, event_bank_conflict};
            increment[7] <= {1'b0, event_training_drop};
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic        any_event;
    logic        counter_clk;
    logic [31:0] count [COUNTERS];

    always_comb begin
        any_event = 1'b0;
        for (int n = 0; n < COUNTERS; n++) begin
            any_event = any_event | (|increment[n]);
        end
    end

    // The gate is the count enable: counters hold while COUNT_EN is clear
    mdu_clock_gate u_clock_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (count_enable & any_event),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
            for (int n = 0; n < COUNTERS; n++) begin
                count[n] <= '0;
            end
        end else begin
            for (int n = 0; n < COUNTERS; n++) begin
                count[n] <= count[n] + 32'(increment[n]);
            end
        end
    end

    assign counter_value = count[counter_select];

endmodule
