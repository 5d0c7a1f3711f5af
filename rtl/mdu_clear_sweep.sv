// ============================================================================
// mdu_clear_sweep.sv : clear interval timer and table sweep counter
// ============================================================================

module mdu_clear_sweep (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_enable,
    input  logic [23:0] clear_interval,
    output logic        sweep_active,
    output logic [7:0]  sweep_word,
    output logic        clear_violations
);

    logic [23:0] elapsed;
    logic [23:0] elapsed_next;
    logic        interval_done;
    logic        reset_sweep;

    // Interval timer
    // The count stops one short of the interval, so it never wraps and
    // a smaller interval written during a count takes effect at once.
    assign elapsed_next  = elapsed + 24'd1;
    assign interval_done = elapsed_next >= clear_interval;

    // An interval of zero starts the next sweep with no idle cycle
    logic back_to_back;

    assign back_to_back = clear_enable & (clear_interval == 24'd0);

    // Sweep sequence
    // Reset leaves a sweep running, so the tables are cleared in the
    // 256 cycles after every core reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            reset_sweep  <= 1'b1;
            sweep_word   <= 8'd0;
            elapsed      <= 24'd0;
        end else if (sweep_active) begin
            sweep_word <= sweep_word + 8'd1;
            if (sweep_word == 8'd255) begin
                sweep_active <= back_to_back;
                reset_sweep  <= 1'b0;
            end
        end else if (!clear_enable) begin
            elapsed <= 24'd0;
        end else if (interval_done) begin
            sweep_active <= 1'b1;
            elapsed      <= 24'd0;
        end else begin
            elapsed <= elapsed_next;
        end
    end

    // Violation table words 0 to 127
    assign clear_violations = reset_sweep & ~sweep_word[7];

endmodule
