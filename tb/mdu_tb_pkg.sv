// ============================================================================
// mdu_tb_pkg.sv : testbench port records and age arithmetic
// ============================================================================

package mdu_tb_pkg;

    localparam int ENTRIES = 30;

    // ------------------------------------------------------------------------
    // Port records
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        valid;
        logic [39:0] addr;
        logic [7:0]  mask;
        logic [7:0]  age;
        logic [11:0] pc;
        logic        bypass;
    } load_port_t;

    typedef struct packed {
        logic        valid;
        logic [39:0] addr;
        logic [7:0]  mask;
        logic [7:0]  age;
        logic [11:0] pc;
    } store_port_t;

    typedef struct packed {
        logic        valid;
        logic [7:0]  age;
        logic [63:0] data;
    } data_port_t;

    typedef struct packed {
        logic [1:0]       valid;
        logic [1:0]       store;
        logic [1:0][11:0] pc;
        logic [1:0][7:0]  age;
    } dispatch_port_t;

    typedef struct packed {
        logic       valid;
        logic [7:0] age;
        logic       squash;
        logic [7:0] squash_age;
    } commit_port_t;

    typedef struct packed {
        load_port_t [1:0] ld;
        store_port_t      st;
        data_port_t       sd;
        dispatch_port_t   disp;
        commit_port_t     cmt;
        logic             drn_ready;
        logic             rst_n;
    } core_inputs_t;

    typedef struct packed {
        logic        valid;
        logic [7:0]  age;
        logic [63:0] data;
        logic        hit;
        logic        partial;
    } forward_port_t;

    typedef struct packed {
        logic                st_ready;
        forward_port_t [1:0] fwd;
        logic [1:0]          pred_valid;
        logic [1:0]          pred_wait;
        logic [1:0][7:0]     pred_store_age;
        logic                flush_valid;
        logic [7:0]          flush_age;
        logic                drn_valid;
        logic [39:0]         drn_addr;
        logic [7:0]          drn_mask;
        logic [63:0]         drn_data;
    } core_outputs_t;

    // ------------------------------------------------------------------------
    // Model records
    // ------------------------------------------------------------------------

    typedef struct {
        logic [39:0] addr;
        logic [7:0]  mask;
        logic [7:0]  age;
        logic [11:0] pc;
        int          port_cycle;
        bit          has_data;
        int          data_cycle;
        logic [63:0] data;
        bit          committed;
        int          commit_end;
        bit          squashed;
        int          squash_end;
    } store_record_t;

    typedef struct {
        logic [39:0] addr;
        logic [7:0]  mask;
        logic [7:0]  age;
        logic [11:0] pc;
        bit          bypass;
        int          port;
        int          port_cycle;
    } load_record_t;

    typedef struct {
        int dispatch_cycle;
        int resolve_cycle;
        int squash_end;
    } dispatch_record_t;

    // Prediction enable as the bench knows it
    typedef enum int {
        PREDICT_UNKNOWN = 0,
        PREDICT_ON      = 1,
        PREDICT_OFF     = 2
    } predict_mode_t;

    // ------------------------------------------------------------------------
    // Ages
    // ------------------------------------------------------------------------

    function automatic bit age_older(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] distance;
        distance = b - a;
        return (distance >= 8'd1) && (distance <= 8'd127);
    endfunction

    function automatic bit age_at_or_younger(input logic [7:0] x, input logic [7:0] y);
        logic [7:0] distance;
        distance = x - y;
        return distance <= 8'd127;
    endfunction

    function automatic bit overlaps(input logic [39:0] addr_a, input logic [7:0] mask_a,
                                    input logic [39:0] addr_b, input logic [7:0] mask_b);
        return (addr_a[39:3] == addr_b[39:3]) && ((mask_a & mask_b) != 8'h00);
    endfunction

    function automatic logic [1:0] pc_bank(input logic [11:0] pc);
        return pc[1:0];
    endfunction

    function automatic logic [7:0] pc_word(input logic [11:0] pc);
        return pc[11:4];
    endfunction

endpackage
