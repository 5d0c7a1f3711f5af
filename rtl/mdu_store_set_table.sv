// ============================================================================
// mdu_store_set_table.sv : store-set table banks and their arbitration
// ============================================================================

module mdu_store_set_table (
    input  logic        clk,
    input  logic        lookup_enable,
    input  logic [1:0]  disp_valid,
    input  logic [11:0] disp_pc0,
    input  logic [11:0] disp_pc1,
    output logic        slot1_conflict,
    output logic        entry_valid0,
    output logic [4:0]  entry_set0,
    output logic        entry_valid1,
    output logic [4:0]  entry_set1,
    input  logic        sweep_active,
    input  logic [7:0]  sweep_word,
    input  logic        train_request,
    input  logic        train_write,
    input  logic [1:0]  train_bank,
    input  logic [7:0]  train_word,
    input  logic [31:0] train_write_data,
    output logic        train_grant,
    output logic [31:0] train_read_data
);

    logic [3:0]  slot0_hit;
    logic [3:0]  slot1_hit;
    logic [3:0]  dispatch_use;
    logic [3:0]  train_hit;
    logic [31:0] write_data;
    logic [31:0] read_data [4];

    logic [1:0]  bank0_q;
    logic [1:0]  bank1_q;
    logic [1:0]  entry0_q;
    logic [1:0]  entry1_q;
    logic [1:0]  train_bank_q;
    logic [31:0] word0;
    logic [31:0] word1;

    // ------------------------------------------------------------------------
    // Cycle 1: bank claims and SRAM pins
    // ------------------------------------------------------------------------

    // Slot 0 wins a shared bank. Slot 1 reads the same word for free when
    // both slots name it, and loses its lookup when they name different words.
    assign slot1_conflict = lookup_enable
                          & disp_valid[0]
                          & disp_valid[1]
                          & (disp_pc0[1:0] == disp_pc1[1:0])
                          & (disp_pc0[11:4] != disp_pc1[11:4]);

    assign write_data = sweep_active ? 32'd0 : train_write_data;

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic       enable;
        logic       write;
        logic [7:0] address;

        assign slot0_hit[b]    = lookup_enable & disp_valid[0] & (disp_pc0[1:0] == 2'(b));
        assign slot1_hit[b]    = lookup_enable & disp_valid[1] & (disp_pc1[1:0] == 2'(b));
        assign dispatch_use[b] = slot0_hit[b] | slot1_hit[b];
        assign train_hit[b]    = train_request & (train_bank == 2'(b));

        assign enable = dispatch_use[b] | sweep_active | train_hit[b];
        assign write  = ~dispatch_use[b] & (sweep_active | (train_hit[b] & train_write));

        always_comb begin
            if (slot0_hit[b]) begin
                address = disp_pc0[11:4];
            end else if (slot1_hit[b]) begin
                address = disp_pc1[11:4];
            end else if (sweep_active) begin
                address = sweep_word;
            end else begin
                address = train_word;
            end
        end

        mdu_sram_256x32 u_sram (
            .clk        (clk),
            .enable     (enable),
            .write      (write),
            .address    (address),
            .write_data (write_data),
            .read_data  (read_data[b])
        );
    end

    // Training takes a bank only in a cycle that dispatch leaves idle
    assign train_grant = train_request & ~sweep_active & ~dispatch_use[train_bank];

    // ------------------------------------------------------------------------
    // Cycle 2: word and entry select
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        bank0_q      <= disp_pc0[1:0];
        bank1_q      <= disp_pc1[1:0];
        entry0_q     <= disp_pc0[3:2];
        entry1_q     <= disp_pc1[3:2];
        train_bank_q <= train_bank;
    end

    assign word0 = read_data[bank0_q];
    assign word1 = read_data[bank1_q];

    assign entry_valid0 = word0[{entry0_q, 3'd7}];
    assign entry_set0   = word0[{entry0_q, 3'd0} +: 5];
    assign entry_valid1 = word1[{entry1_q, 3'd7}];
    assign entry_set1   = word1[{entry1_q, 3'd0} +: 5];

    assign train_read_data = read_data[train_bank_q];

endmodule
