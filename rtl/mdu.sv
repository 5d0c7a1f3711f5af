// ============================================================================
// mdu.sv : memory disambiguation unit top level
// ============================================================================

module mdu #(
    parameter int ENTRIES = 32
) (
    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // Load ports
    input  logic         ld0_valid,
    input  logic [39:0]  ld0_addr,
    input  logic [7:0]   ld0_mask,
    input  logic [7:0]   ld0_age,
    input  logic [11:0]  ld0_pc,
    input  logic         ld0_bypass,
    input  logic         ld1_valid,
    input  logic [39:0]  ld1_addr,
    input  logic [7:0]   ld1_mask,
    input  logic [7:0]   ld1_age,
    input  logic [11:0]  ld1_pc,
    input  logic         ld1_bypass,

    // Store address port
    input  logic         st_valid,
    input  logic [39:0]  st_addr,
    input  logic [7:0]   st_mask,
    input  logic [7:0]   st_age,
    input  logic [11:0]  st_pc,
    output logic         st_ready,

    // Store data port
    input  logic         sd_valid,
    input  logic [7:0]   sd_age,
    input  logic [63:0]  sd_data,

    // Forwarding results
    output logic         fwd0_valid,
    output logic [7:0]   fwd0_age,
    output logic [63:0]  fwd0_data,
    output logic         fwd0_hit,
    output logic         fwd0_partial,
    output logic         fwd1_valid,
    output logic [7:0]   fwd1_age,
    output logic [63:0]  fwd1_data,
    output logic         fwd1_hit,
    output logic         fwd1_partial,

    // Dispatch lookups and predictions
    input  logic [1:0]   disp_valid,
    input  logic [1:0]   disp_store,
    input  logic [11:0]  disp_pc0,
    input  logic [11:0]  disp_pc1,
    input  logic [7:0]   disp_age0,
    input  logic [7:0]   disp_age1,
    output logic [1:0]   pred_valid,
    output logic [1:0]   pred_wait,
    output logic [7:0]   pred_store_age0,
    output logic [7:0]   pred_store_age1,

    // Flush
    output logic         flush_valid,
    output logic [7:0]   flush_age,

    // Commit and squash
    input  logic         cmt_valid,
    input  logic [7:0]   cmt_age,
    input  logic         cmt_squash,
    input  logic [7:0]   cmt_squash_age,

    // Drain to the L1D write buffer
    output logic         drn_valid,
    output logic [39:0]  drn_addr,
    output logic [7:0]   drn_mask,
    output logic [63:0]  drn_data,
    input  logic         drn_ready,

    // AHB-Lite control port
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    // Scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
