// ============================================================================
// mdu_commit_drain.sv : commit registers and drain output register
// ============================================================================

module mdu_commit_drain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Commit port
    input  logic        cmt_valid,
    input  logic [7:0]  cmt_age,
    input  logic        cmt_squash,
    input  logic [7:0]  cmt_squash_age,
    output logic        commit_valid,
    output logic [7:0]  commit_age,
    output logic        squash_valid,
    output logic [7:0]  squash_age,

    // Drain head of the store buffers
    input  logic        drain_candidate,
    input  logic [39:3] drain_addr,
    input  logic [7:0]  drain_mask,
    input  logic [63:0] drain_data,
    output logic        drain_load,
    output logic        drain_transfer,

    // Drain port
    output logic        drn_valid,
    output logic [39:0] drn_addr,
    output logic [7:0]  drn_mask,
    output logic [63:0] drn_data,
    input  logic        drn_ready
);

    // ------------------------------------------------------------------------
    // Commit and squash
    // ------------------------------------------------------------------------

    // cmt_ arrives late in the cycle and takes effect one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
            squash_valid <= 1'b0;
        end else begin
            commit_valid <= cmt_valid;
            squash_valid <= cmt_squash;
        end
    end

    always_ff @(posedge clk) begin
        commit_age <= cmt_age;
        squash_age <= cmt_squash_age;
    end

    // ------------------------------------------------------------------------
    // Drain register
    // ------------------------------------------------------------------------

    // drn_ready steers only the load enable, through the clock gate of the
    // payload, and the head pointer.
    logic        load_enable;
    logic        drain_clk;
    logic [39:3] address;

    assign load_enable    = ~drn_valid | drn_ready;
    assign drain_load     = load_enable & drain_candidate;
    assign drain_transfer = drn_valid & drn_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drn_valid <= 1'b0;
        end else begin
            drn_valid <= load_enable ? drain_candidate : drn_valid;
        end
    end

    mdu_clock_gate u_clock_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (drain_load),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
        address  <= drain_addr;
        drn_mask <= drain_mask;
        drn_data <= drain_data;
    end

    // Addresses name doublewords
    assign drn_addr = {address, 3'b000};

endmodule
