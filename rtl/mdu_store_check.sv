// ============================================================================
// mdu_store_check.sv : flush register and violation report
// ============================================================================

module mdu_store_check (
    input  logic        clk,
    input  logic        rst_n,

    // Cycle 1 and 2 of the store check
    input  logic [11:0] st_pc,
    input  logic        violation_found,
    input  logic [7:0]  violation_age,

    // Cycle 3
    output logic        flush_selected,
    output logic [7:0]  flush_selected_age,
    output logic        flush_valid,
    output logic [7:0]  flush_age,
    output logic [11:0] violation_store_pc
);

    logic [11:0] store_pc;

    mdu_flush_register u_flush_register (
        .clk            (clk),
        .rst_n          (rst_n),
        .select_found   (violation_found),
        .select_age     (violation_age),
        .selected_valid (flush_selected),
        .selected_age   (flush_selected_age),
        .flush_valid    (flush_valid),
        .flush_age      (flush_age)
    );

    always_ff @(posedge clk) begin
        store_pc           <= st_pc;
        violation_store_pc <= store_pc;
    end

endmodule
