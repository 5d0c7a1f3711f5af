// ============================================================================
// fakeram7_256x32.sv : behavioural model of the 256x32 SRAM macro
// ============================================================================

// The platform ships no usable model of this macro. Read data appears
// after the rising edge of a read and holds until the next read, so the
// design must take it only in the cycle after the read.
module fakeram7_256x32 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [31:0] wd_in,
    output logic [31:0] rd_out
);

    logic [31:0] memory [256];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
