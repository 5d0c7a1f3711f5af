// ============================================================================
// fakeram7_128x64.sv : behavioural model of the 128x64 SRAM macro
// ============================================================================

// The platform ships no usable model of this macro. Read data appears
// after the rising edge of a read and holds until the next read, so the
// design must take it only in the cycle after the read.
module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [128];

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
