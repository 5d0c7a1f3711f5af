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
    input  logic [11:0] violation_pc,

    // Cycle 3
    output logic        flush_valid,
    output logic [7:0]  flush_age,
    output logic [11:0] violation_load_pc,
    output logic [11:0] violation_store_pc
);

    logic [11:0] store_pc;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_valid <= 1'b0;
        end else begin
            flush_valid <= violation_found;
        end
    end

    always_ff @(posedge clk) begin
        store_pc           <= st_pc;
        flush_age          <= violation_age;
        violation_load_pc  <= violation_pc;
        violation_store_pc <= store_pc;
    end

endmodule
