// ============================================================================
// mdu_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module mdu_clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The gate is held open during reset so that the gated registers
    // take their synchronous reset value.
    logic open_gate;

    assign open_gate = enable | ~rst_n;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
