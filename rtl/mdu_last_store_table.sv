// ============================================================================
// mdu_last_store_table.sv : last dispatched store of each set
// ============================================================================

module mdu_last_store_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear_all,
    input  logic       resolve_valid,
    input  logic [7:0] resolve_age,
    input  logic       squash_valid,
    input  logic [7:0] squash_age,
    input  logic       write_enable0,
    input  logic [4:0] write_set0,
    input  logic [7:0] write_age0,
    input  logic       write_live0,
    input  logic       write_enable1,
    input  logic [4:0] write_set1,
    input  logic [7:0] write_age1,
    input  logic       write_live1,
    input  logic [4:0] read_set0,
    output logic       read_valid0,
    output logic [7:0] read_age0,
    input  logic [4:0] read_set1,
    output logic       read_valid1,
    output logic [7:0] read_age1
);

    logic [31:0] valid;
    logic [7:0]  age [32];
    logic [31:0] live;

    for (genvar k = 0; k < 32; k++) begin : gen_entry
        logic       resolved;
        logic       squashed;
        logic       write0;
        logic       write1;

        // Entry state after this cycle's resolve and squash
        // The same terms serve the read ports, which makes a store at st_
        // or a squash in cycle 2 of a lookup visible to that lookup.
        assign resolved = resolve_valid & (age[k] == resolve_age);
        assign squashed = squash_valid & ((age[k] - squash_age) < 8'd128);
        assign live[k]  = valid[k] & ~resolved & ~squashed;

        // A write comes from a store dispatched after the squash was
        // raised, so it takes priority over the squash.
        assign write0 = write_enable0 & (write_set0 == 5'(k));
        assign write1 = write_enable1 & (write_set1 == 5'(k));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid[k] <= 1'b0;
            end else if (clear_all) begin
                valid[k] <= 1'b0;
            end else if (write1) begin
                valid[k] <= write_live1;
            end else if (write0) begin
                valid[k] <= write_live0;
            end else begin
                valid[k] <= live[k];
            end
        end

        always_ff @(posedge clk) begin
            if (write1) begin
                age[k] <= write_age1;
            end else if (write0) begin
                age[k] <= write_age0;
            end
        end
    end

    // Read ports
    assign read_valid0 = live[read_set0];
    assign read_age0   = age[read_set0];
    assign read_valid1 = live[read_set1];
    assign read_age1   = age[read_set1];

endmodule
