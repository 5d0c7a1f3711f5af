// ============================================================================
// mdu_flush_register.sv : flush register and covered-flush filter
// ============================================================================

module mdu_flush_register (
    input  logic       clk,
    input  logic       rst_n,

    // Oldest-younger select, store check cycle 2
    input  logic       select_found,
    input  logic [7:0] select_age,

    // Register as loaded, and the flush in effect
    output logic       selected_valid,
    output logic [7:0] selected_age,
    output logic       flush_valid,
    output logic [7:0] flush_age
);

    function automatic logic at_or_younger(input logic [7:0] age, input logic [7:0] reference);
        logic [7:0] difference;
        difference = age - reference;
        return difference < 8'h80;
    endfunction

    logic       previous_valid;
    logic [7:0] previous_age;
    logic       covered;

    // Kept, so that synthesis does not merge the north register with its
    // south copy
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            selected_valid <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            selected_valid <= select_found;
            previous_valid <= selected_valid;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        selected_age <= select_age;
        previous_age <= selected_age;
    end

    // The select does not mask the loads that the flush of its own cycle
    // removes. When the selected load lies in that flush's range, so does
    // every younger candidate, so the flush is dropped here instead. Two
    // dropped flushes never follow each other, because a flush in effect
    // has removed its range from the queue before the next select.
    assign covered     = previous_valid & at_or_younger(selected_age, previous_age);
    assign flush_valid = selected_valid & ~covered;
    assign flush_age   = selected_age & {8{flush_valid}};

endmodule
