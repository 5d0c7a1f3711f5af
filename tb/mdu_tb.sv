// ============================================================================
// mdu_tb.sv : self-checking top-level testbench of the MDU
// ============================================================================

`timescale 1ns/1ps

import mdu_tb_pkg::*;

module mdu_tb;

    // ========================================================================
    // Clocks
    // ========================================================================

    real  clk_period;
    real  hclk_period;
    logic clk  = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 1.25;
        end
        hclk_period = 5.0;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // hclk starts off phase to keep the two domains apart
    initial begin
        #(0.37);
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    // Last rising hclk edge
    real hclk_rise_time = 0.0;

    always @(posedge hclk) begin
        hclk_rise_time = $realtime;
    end

    // ========================================================================
    // Core-side ports
    // ========================================================================

    core_inputs_t  stage;
    core_inputs_t  drive;
    core_outputs_t seen;
    logic          rst_n_level;
    logic          drn_ready_level;

    logic          st_ready;
    logic          fwd0_valid;
    logic [7:0]    fwd0_age;
    logic [63:0]   fwd0_data;
    logic          fwd0_hit;
    logic          fwd0_partial;
    logic          fwd1_valid;
    logic [7:0]    fwd1_age;
    logic [63:0]   fwd1_data;
    logic          fwd1_hit;
    logic          fwd1_partial;
    logic [1:0]    pred_valid;
    logic [1:0]    pred_wait;
    logic [7:0]    pred_store_age0;
    logic [7:0]    pred_store_age1;
    logic          flush_valid;
    logic [7:0]    flush_age;
    logic          drn_valid;
    logic [39:0]   drn_addr;
    logic [7:0]    drn_mask;
    logic [63:0]   drn_data;

    // ========================================================================
    // AHB-Lite ports
    // ========================================================================

    logic          hresetn_level;
    logic          hsel;
    logic [11:0]   haddr;
    logic [1:0]    htrans;
    logic          hwrite;
    logic [2:0]    hsize;
    logic [31:0]   hwdata;
    logic          hready;
    logic [31:0]   hrdata;
    logic          hreadyout;
    logic          hresp;
    logic [7:0]    scan_out;
    bit            ahb_armed;

    // Single slave on the bus, so the bus hready is this slave's own
    assign hready = ahb_armed ? hreadyout : 1'b1;

    // ========================================================================
    // Design under test
    // ========================================================================

    mdu dut (
        .clk             (clk),
        .rst_n           (drive.rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn_level),
        .ld0_valid       (drive.ld[0].valid),
        .ld0_addr        (drive.ld[0].addr),
        .ld0_mask        (drive.ld[0].mask),
        .ld0_age         (drive.ld[0].age),
        .ld0_pc          (drive.ld[0].pc),
        .ld0_bypass      (drive.ld[0].bypass),
        .ld1_valid       (drive.ld[1].valid),
        .ld1_addr        (drive.ld[1].addr),
        .ld1_mask        (drive.ld[1].mask),
        .ld1_age         (drive.ld[1].age),
        .ld1_pc          (drive.ld[1].pc),
        .ld1_bypass      (drive.ld[1].bypass),
        .st_valid        (drive.st.valid),
        .st_addr         (drive.st.addr),
        .st_mask         (drive.st.mask),
        .st_age          (drive.st.age),
        .st_pc           (drive.st.pc),
        .st_ready        (st_ready),
        .sd_valid        (drive.sd.valid),
        .sd_age          (drive.sd.age),
        .sd_data         (drive.sd.data),
        .fwd0_valid      (fwd0_valid),
        .fwd0_age        (fwd0_age),
        .fwd0_data       (fwd0_data),
        .fwd0_hit        (fwd0_hit),
        .fwd0_partial    (fwd0_partial),
        .fwd1_valid      (fwd1_valid),
        .fwd1_age        (fwd1_age),
        .fwd1_data       (fwd1_data),
        .fwd1_hit        (fwd1_hit),
        .fwd1_partial    (fwd1_partial),
        .disp_valid      (drive.disp.valid),
        .disp_store      (drive.disp.store),
        .disp_pc0        (drive.disp.pc[0]),
        .disp_pc1        (drive.disp.pc[1]),
        .disp_age0       (drive.disp.age[0]),
        .disp_age1       (drive.disp.age[1]),
        .pred_valid      (pred_valid),
        .pred_wait       (pred_wait),
        .pred_store_age0 (pred_store_age0),
        .pred_store_age1 (pred_store_age1),
        .flush_valid     (flush_valid),
        .flush_age       (flush_age),
        .cmt_valid       (drive.cmt.valid),
        .cmt_age         (drive.cmt.age),
        .cmt_squash      (drive.cmt.squash),
        .cmt_squash_age  (drive.cmt.squash_age),
        .drn_valid       (drn_valid),
        .drn_addr        (drn_addr),
        .drn_mask        (drn_mask),
        .drn_data        (drn_data),
        .drn_ready       (drive.drn_ready),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Checker of every core cycle
    // ========================================================================

    mdu_reference_model model;
    event               core_checked;
    int                 bench_errors;

    function automatic core_outputs_t collect_outputs();
        core_outputs_t out;
        out.st_ready          = st_ready;
        out.fwd[0].valid      = fwd0_valid;
        out.fwd[0].age        = fwd0_age;
        out.fwd[0].data       = fwd0_data;
        out.fwd[0].hit        = fwd0_hit;
        out.fwd[0].partial    = fwd0_partial;
        out.fwd[1].valid      = fwd1_valid;
        out.fwd[1].age        = fwd1_age;
        out.fwd[1].data       = fwd1_data;
        out.fwd[1].hit        = fwd1_hit;
        out.fwd[1].partial    = fwd1_partial;
        out.pred_valid        = pred_valid;
        out.pred_wait         = pred_wait;
        out.pred_store_age[0] = pred_store_age0;
        out.pred_store_age[1] = pred_store_age1;
        out.flush_valid       = flush_valid;
        out.flush_age         = flush_age;
        out.drn_valid         = drn_valid;
        out.drn_addr          = drn_addr;
        out.drn_mask          = drn_mask;
        out.drn_data          = drn_data;
        return out;
    endfunction

    // Inputs change on the falling edge and are judged a quarter period later
    always @(negedge clk) begin
        stage.rst_n     = rst_n_level;
        stage.drn_ready = drn_ready_level;
        drive           = stage;
        stage           = '0;
        #(clk_period / 4.0);
        seen = collect_outputs();
        model.step(drive, seen);
        -> core_checked;
    end

    task automatic tick(int cycles = 1);
        repeat (cycles) begin
            @(core_checked);
        end
    endtask

    // Cycle whose outputs are in seen; staged inputs go to the next one
    function automatic int now();
        return model.cycle - 1;
    endfunction

    function automatic void bench_fail(string what);
        bench_errors++;
        if (bench_errors <= 40) begin
            $display("BENCH FAIL cycle %0d %s", now(), what);
        end
    endfunction

    // ========================================================================
    // Staging tasks
    // ========================================================================

    // Byte address, with the access's offset left in addr[2:0]
    function automatic void put_load_at(int port, logic [39:0] addr, logic [7:0] mask, logic [7:0] age,
                                        logic [11:0] pc, bit bypass);
        stage.ld[port].valid  = 1'b1;
        stage.ld[port].addr   = addr;
        stage.ld[port].mask   = mask;
        stage.ld[port].age    = age;
        stage.ld[port].pc     = pc;
        stage.ld[port].bypass = bypass;
    endfunction

    function automatic void put_load(int port, logic [39:3] line, logic [7:0] mask, logic [7:0] age,
                                     logic [11:0] pc, bit bypass);
        put_load_at(port, {line, 3'b000}, mask, age, pc, bypass);
    endfunction

    function automatic void put_store_at(logic [39:0] addr, logic [7:0] mask, logic [7:0] age, logic [11:0] pc);
        stage.st.valid = 1'b1;
        stage.st.addr  = addr;
        stage.st.mask  = mask;
        stage.st.age   = age;
        stage.st.pc    = pc;
    endfunction

    function automatic void put_store(logic [39:3] line, logic [7:0] mask, logic [7:0] age, logic [11:0] pc);
        put_store_at({line, 3'b000}, mask, age, pc);
    endfunction

    function automatic void put_data(logic [7:0] age, logic [63:0] data);
        stage.sd.valid = 1'b1;
        stage.sd.age   = age;
        stage.sd.data  = data;
    endfunction

    function automatic void put_dispatch(int slot, bit store, logic [11:0] pc, logic [7:0] age);
        stage.disp.valid[slot] = 1'b1;
        stage.disp.store[slot] = store;
        stage.disp.pc[slot]    = pc;
        stage.disp.age[slot]   = age;
    endfunction

    function automatic void put_commit(logic [7:0] age);
        stage.cmt.valid = 1'b1;
        stage.cmt.age   = age;
    endfunction

    function automatic void put_squash(logic [7:0] age);
        stage.cmt.squash     = 1'b1;
        stage.cmt.squash_age = age;
    endfunction

    // Dispatch stores alone, two a cycle, so that they may reach st_ later
    task automatic dispatch_stores(logic [7:0] first_age, int count, logic [11:0] pc);
        for (int i = 0; i < count; i += 2) begin
            put_dispatch(0, 1'b1, pc, first_age + 8'(i));
            if (i + 1 < count) begin
                put_dispatch(1, 1'b1, pc, first_age + 8'(i + 1));
            end
            tick();
        end
        tick(3);
    endtask

    task automatic wait_store_ready();
        int guard;
        guard = 0;
        while (!seen.st_ready) begin
            tick();
            guard++;
            if (guard == 200) begin
                bench_fail("st_ready stays low");
                return;
            end
        end
    endtask

    function automatic void expect_result(int port, bit valid, bit hit, bit partial, logic [63:0] data,
                                          string what);
        forward_port_t result;
        result = seen.fwd[port];
        if ((result.valid !== valid) || (valid && ((result.hit !== hit) || (result.partial !== partial) ||
                                                   (result.data !== data)))) begin
            bench_fail($sformatf("%s: fwd%0d expected valid %0b hit %0b partial %0b data %h, actual %0b %0b %0b %h",
                                 what, port, valid, hit, partial, data, result.valid, result.hit,
                                 result.partial, result.data));
        end
    endfunction

    function automatic void expect_flush(bit valid, logic [7:0] age, string what);
        if ((seen.flush_valid !== valid) || (valid && (seen.flush_age !== age))) begin
            bench_fail($sformatf("%s: flush expected %0b age %0d, actual %0b age %0d",
                                 what, valid, age, seen.flush_valid, seen.flush_age));
        end
    endfunction

    function automatic logic [63:0] byte_lanes(logic [63:0] data, logic [7:0] mask);
        logic [63:0] result;
        for (int b = 0; b < 8; b++) begin
            result[8*b +: 8] = mask[b] ? data[8*b +: 8] : 8'h00;
        end
        return result;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    logic [31:0] shadow_ctrl;
    logic [23:0] shadow_interval;
    int          reset_release_cycle;

    // Returns in the first cycle with rst_n high; inputs may be staged for the next
    task automatic core_reset(int cycles = 4);
        rst_n_level = 1'b0;
        tick(cycles);
        rst_n_level = 1'b1;
        tick();
        reset_release_cycle = now();
        model.set_prediction(shadow_ctrl[0] ? PREDICT_ON : PREDICT_OFF, now() + 330);
    endtask

    task automatic sweep_wait();
        tick(340);
    endtask

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    typedef struct {
        int          id;
        bit          write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        logic [1:0]  trans;
    } ahb_request_t;

    ahb_request_t ahb_queue [$];
    bit           ahb_done [int];
    bit           ahb_error [int];
    logic [31:0]  ahb_rdata [int];
    int           ahb_waits [int];
    int           last_transfer_waits;
    int           ahb_next_id;
    int           ahb_epoch;
    bit           address_active;
    bit           data_active;
    ahb_request_t address_request;
    ahb_request_t data_request;
    bit           bus_ready_prev;
    bit           bus_resp_prev;
    logic [31:0]  bus_rdata_prev;
    bit           error_first_prev;
    int           wait_cycles;
    int           hreset_low_cycles;

    always @(negedge hclk) begin
        #(0.01);
        if (!hresetn_level) begin
            if (address_active || data_active || (ahb_queue.size() != 0)) begin
                ahb_epoch++;
            end
            ahb_queue.delete();
            address_active   = 0;
            data_active      = 0;
            error_first_prev = 0;
            wait_cycles      = 0;
            bus_ready_prev   = 1;
            hreset_low_cycles++;
            if (hreset_low_cycles >= 2) begin
                ahb_armed = 1;
            end
        end else begin
            hreset_low_cycles = 0;
            if (bus_ready_prev) begin
                if (data_active) begin
                    ahb_error[data_request.id] = bus_resp_prev;
                    ahb_rdata[data_request.id] = bus_rdata_prev;
                    ahb_done[data_request.id]  = 1;
                end
                data_active  = address_active;
                data_request = address_request;
                if (ahb_queue.size() != 0) begin
                    address_request = ahb_queue.pop_front();
                    address_active  = 1;
                end else begin
                    address_active = 0;
                end
            end
        end

        hsel   = address_active;
        htrans = address_active ? address_request.trans : 2'b00;
        haddr  = address_active ? address_request.addr : 12'h000;
        hwrite = address_active && address_request.write;
        hsize  = address_active ? address_request.size : 3'b010;
        if (data_active && data_request.write) begin
            hwdata = data_request.wdata;
        end

        #(hclk_period / 4.0);
        if (ahb_armed) begin
            check_ahb_response();
        end
        bus_ready_prev = ahb_armed ? hreadyout : 1'b1;
        bus_resp_prev  = hresp;
        bus_rdata_prev = hrdata;
    end

    function automatic void check_ahb_response();
        if (!hresetn_level) begin
            return;
        end
        if (!data_active) begin
            if (!hreadyout || hresp) begin
                bench_fail($sformatf("hreadyout %0b hresp %0b with no transfer (expected 1 0)", hreadyout, hresp));
            end
            error_first_prev = 0;
            wait_cycles      = 0;
            return;
        end
        if (error_first_prev && !(hresp && hreadyout)) begin
            bench_fail($sformatf("ERROR response second cycle: hreadyout %0b hresp %0b (expected 1 1)",
                                 hreadyout, hresp));
        end
        if (!error_first_prev && hresp && hreadyout) begin
            bench_fail("ERROR response without its first cycle");
        end
        error_first_prev = hresp && !hreadyout;
        if (!hreadyout) begin
            ahb_waits[data_request.id] = ahb_waits.exists(data_request.id) ? ahb_waits[data_request.id] + 1 : 1;
            wait_cycles++;
            if (wait_cycles == 400) begin
                bench_fail($sformatf("transfer at 0x%03h waits 400 hclk cycles", data_request.addr));
            end
        end else begin
            wait_cycles = 0;
        end
    endfunction

    task automatic ahb_transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata,
                                output bit error, output logic [31:0] rdata, output bit aborted,
                                input logic [1:0] trans = 2'b10);
        ahb_request_t request;
        int           epoch;
        request.id    = ahb_next_id++;
        request.write = write;
        request.addr  = addr;
        request.size  = size;
        request.wdata = wdata;
        request.trans = trans;
        epoch         = ahb_epoch;
        ahb_queue.push_back(request);
        aborted = 0;
        while (!ahb_done.exists(request.id)) begin
            @(negedge hclk);
            if (ahb_epoch != epoch) begin
                aborted = 1;
                error   = 1;
                rdata   = '0;
                return;
            end
        end
        error = ahb_error[request.id];
        rdata = ahb_rdata[request.id];
        last_transfer_waits = ahb_waits.exists(request.id) ? ahb_waits[request.id] : 0;
        ahb_waits.delete(request.id);
        ahb_done.delete(request.id);
        ahb_error.delete(request.id);
        ahb_rdata.delete(request.id);
    endtask

    // Shadow of the hclk-side registers after a write that ended
    function automatic void note_write(logic [11:0] addr, logic [31:0] data);
        case ({addr[11:2], 2'b00})
            12'h000: begin
                shadow_ctrl = {28'h0, data[3:0]};
                model.set_prediction(data[0] ? PREDICT_ON : PREDICT_OFF, now() + 4);
            end
            12'h004: shadow_interval = data[23:0];
            default: ;
        endcase
    endfunction

    task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0,
                             logic [2:0] size = 3'b010);
        bit          error;
        bit          aborted;
        logic [31:0] rdata;
        if ((addr[11:2] == 10'h000) && (size == 3'b010)) begin
            model.set_prediction(PREDICT_UNKNOWN, 0);
        end
        ahb_transfer(1'b1, addr, size, data, error, rdata, aborted);
        if (aborted) begin
            bench_fail($sformatf("write of 0x%03h aborted", addr));
        end else if (error != expect_error) begin
            bench_fail($sformatf("write of 0x%03h size %0d: response %s, expected %s", addr, size,
                                 error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
        end
        if (!error && (size == 3'b010)) begin
            note_write(addr, data);
        end else if (addr[11:2] == 10'h000) begin
            model.set_prediction(shadow_ctrl[0] ? PREDICT_ON : PREDICT_OFF, now() + 4);
        end
    endtask

    task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error,
                            input logic [2:0] size = 3'b010);
        bit aborted;
        ahb_transfer(1'b0, addr, size, 32'h0, error, data, aborted);
        if (aborted) begin
            bench_fail($sformatf("read of 0x%03h aborted", addr));
        end
    endtask

    task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        bit          error;
        ahb_read(addr, data, error);
        if (error) begin
            bench_fail($sformatf("read of 0x%03h: ERROR response, expected OKAY", addr));
        end else if ((data & mask) !== (expected & mask)) begin
            bench_fail($sformatf("hrdata at 0x%03h: expected %h, actual %h", addr, expected & mask, data & mask));
        end
    endtask

    task automatic ahb_expect_error(logic [11:0] addr, logic [2:0] size = 3'b010);
        logic [31:0] data;
        bit          error;
        ahb_read(addr, data, error, size);
        if (!error) begin
            bench_fail($sformatf("read of 0x%03h size %0d: OKAY response, expected ERROR", addr, size));
        end
    endtask

    task automatic hclk_wait(int cycles);
        repeat (cycles) begin
            @(negedge hclk);
        end
    endtask

    // Waits until the resend after a reset has ended
    task automatic wait_resend();
        logic [31:0] status;
        bit          error;
        for (int i = 0; i < 200; i++) begin
            ahb_read(12'h008, status, error);
            if (!error && (status[1:0] == 2'b00)) begin
                return;
            end
        end
        bench_fail("STATUS shows reset or resend for 200 reads");
    endtask

    task automatic fabric_reset(int cycles = 3);
        hresetn_level = 1'b0;
        model.set_prediction(PREDICT_UNKNOWN, 0);
        hclk_wait(cycles);
        hresetn_level   = 1'b1;
        shadow_ctrl     = 32'h0000_000F;
        shadow_interval = 24'h10_0000;
        hclk_wait(1);
    endtask

    // ========================================================================
    // Counters
    // ========================================================================

    int unsigned count_offset [8];
    int unsigned count_disabled_at [8];
    bit          count_paused;

    function automatic void counters_cleared();
        for (int n = 0; n < 8; n++) begin
            count_offset[n]      = 0;
            count_disabled_at[n] = 0;
        end
        count_paused = 0;
    endfunction

    function automatic void counters_paused();
        for (int n = 0; n < 8; n++) begin
            count_disabled_at[n] = model.events[n];
        end
        count_paused = 1;
    endfunction

    function automatic void counters_resumed();
        for (int n = 0; n < 8; n++) begin
            count_offset[n] += model.events[n] - count_disabled_at[n];
        end
        count_paused = 0;
    endfunction

    // Exact check at a quiet point; counter 7 has no port-side model
    task automatic check_counters(int last);
        for (int n = 0; n <= last; n++) begin
            logic [31:0] expected;
            expected = (count_paused ? count_disabled_at[n] : model.events[n]) - count_offset[n];
            ahb_expect(12'h040 + 12'(4 * n), expected);
        end
    endtask

    // ========================================================================
    // Prediction probe
    // ========================================================================

    // First age after everything committed so far
    function automatic logic [7:0] fresh_age();
        return model.have_commit ? model.last_commit_age + 8'd1 : 8'd10;
    endfunction

    // Slot 0 store and slot 1 load in one bank at other words: with
    // predictions on, the load waits for slot 0.
    task automatic prediction_probe(bit expect_wait);
        logic [7:0] store_age;
        store_age = fresh_age();
        put_dispatch(0, 1'b1, 12'h3A2, store_age);
        put_dispatch(1, 1'b0, 12'h7C2, store_age + 8'd1);
        tick(3);
        if ((seen.pred_valid !== 2'b11) || (seen.pred_wait[1] !== expect_wait) ||
            (expect_wait && (seen.pred_store_age[1] !== store_age))) begin
            bench_fail($sformatf("prediction probe: pred_valid %b pred_wait %b age1 %0d, expected wait %0b on %0d",
                                 seen.pred_valid, seen.pred_wait, seen.pred_store_age[1], expect_wait, store_age));
        end
        put_squash(store_age);
        tick(4);
    endtask

    // ========================================================================
    // Workload
    // ========================================================================

    task automatic run_workload();
        logic [39:3] pool [48];
        logic [39:3] recent_line [8];
        logic [7:0]  recent_mask [8];
        logic [7:0]  base;
        int          measured;
        int          warmup;
        int          results;
        int          drains;
        int          total;
        int          reads_done;
        real         start_ns;
        real         end_ns;

        foreach (pool[i]) begin
            pool[i] = {$urandom(), $urandom()};
        end
        foreach (recent_line[i]) begin
            recent_line[i] = pool[i];
            recent_mask[i] = 8'hFF;
        end
        drn_ready_level = 1'b1;
        core_reset();
        base     = 8'h10;
        warmup   = 40;
        measured = 2400;
        total    = warmup + measured + 3;
        results  = 0;
        drains   = 0;

        fork
            begin
                for (int k = 0; k < total + 8; k++) begin
                    logic [7:0] store_age;
                    store_age = base + 8'(3 * k);

                    // one store group ahead: the store and one load of cycle k + 3
                    if (k + 3 < total) begin
                        put_dispatch(0, 1'b1, 12'h100 + 12'(4 * (k % 16)), store_age + 8'd9);
                        put_dispatch(1, 1'b0, 12'h202 + 12'(4 * (k % 16)), store_age + 8'd10);
                    end

                    if ((k >= 3) && (k < total)) begin
                        logic [39:3] line;
                        logic [7:0]  mask;
                        line = pool[$urandom() % 48];
                        mask = ($urandom() % 4 == 0) ? 8'h0F << (4 * ($urandom() % 2)) : 8'hFF;
                        put_store(line, mask, store_age, 12'h100 + 12'(4 * (k % 16)));
                        put_data(store_age, {$urandom(), $urandom()});
                        for (int p = 0; p < 2; p++) begin
                            logic [39:3] load_line;
                            logic [7:0]  load_mask;
                            int          pick;
                            pick = $urandom() % 100;
                            if (pick < 20) begin
                                load_line = line;
                                load_mask = (p == 0) ? mask : 8'h03;
                            end else if (pick < 40) begin
                                int back;
                                back      = $urandom() % 8;
                                load_line = recent_line[back];
                                load_mask = recent_mask[back] & 8'h3C;
                                if (load_mask == 8'h00) begin
                                    load_mask = 8'h01;
                                end
                            end else begin
                                load_line = pool[$urandom() % 48];
                                load_mask = 8'hFF >> ($urandom() % 8);
                            end
                            put_load(p, load_line, load_mask, store_age + 8'(1 + p),
                                     12'h202 + 12'(4 * ((k + p) % 16)), ($urandom() % 2) == 1);
                        end
                        for (int i = 7; i > 0; i--) begin
                            recent_line[i] = recent_line[i - 1];
                            recent_mask[i] = recent_mask[i - 1];
                        end
                        recent_line[0] = line;
                        recent_mask[0] = mask;
                    end

                    // commit what was issued three cycles ago
                    if ((k >= 6) && (k < total + 3)) begin
                        put_commit(base + 8'(3 * (k - 3) + 2));
                    end

                    tick();

                    if (k == 3 + warmup) begin
                        start_ns = $realtime;
                        $display("FIGURE workload_start_ns %0.1f", start_ns);
                    end
                    if ((k > 3 + warmup) && (k <= 3 + warmup + measured)) begin
                        results += int'(seen.fwd[0].valid) + int'(seen.fwd[1].valid);
                        drains  += int'(seen.drn_valid && drive.drn_ready);
                    end
                    if (k == 3 + warmup + measured) begin
                        end_ns = $realtime;
                        $display("FIGURE workload_end_ns %0.1f", end_ns);
                    end
                end
            end
            begin
                // counter reads in the fabric domain, bounded by the port-side events
                reads_done = 0;
                hclk_wait(20);
                while (now() < reset_release_cycle + total) begin
                    logic [31:0] value;
                    bit          error;
                    int unsigned low;
                    int unsigned high;
                    low = model.events[0];
                    ahb_read(12'h040, value, error);
                    high = model.events[0];
                    if (error) begin
                        bench_fail("COUNT0 read during the workload: ERROR response");
                    end else if ((value + 32'd12 < low) || (value > high + 32'd4)) begin
                        bench_fail($sformatf("COUNT0 snapshot %0d outside %0d..%0d", value, low, high));
                    end
                    reads_done++;
                    hclk_wait(30);
                    ahb_expect(12'h008, 32'h0);
                    hclk_wait(30);
                end
            end
        join

        tick(20);
        $display("FIGURE cycles %0d", measured);
        $display("FIGURE load_results_per_cycle %0.6f", real'(results) / real'(measured));
        $display("FIGURE drains_per_cycle %0.6f", real'(drains) / real'(measured));
        if (results != 2 * measured) begin
            bench_fail($sformatf("workload gave %0d load results in %0d cycles", results, measured));
        end
        if (drains < measured - 2) begin
            bench_fail($sformatf("workload drained %0d stores in %0d cycles", drains, measured));
        end
    endtask

    // ========================================================================
    // Random traffic against the model
    // ========================================================================

    task automatic run_core_model(mdu_core_model core, int cycles, bit dispatch);
        for (int i = 0; i < cycles; i++) begin
            stage = core.plan(now() + 1, dispatch);
            tick();
            core.observe(now(), seen);
        end
    endtask

    // Stops dispatch and lets every operation commit and drain
    task automatic settle_core_model(mdu_core_model core);
        int guard;
        guard = 0;
        core.squash_permille = 0;
        while ((core.ops.size() != 0) && (guard < 3000)) begin
            stage = core.plan(now() + 1, 0);
            tick();
            core.observe(now(), seen);
            guard++;
        end
        if (core.ops.size() != 0) begin
            bench_fail($sformatf("%0d operations never committed, oldest %s", core.ops.size(),
                                 core.describe_oldest()));
        end
        drn_ready_level = 1'b1;
        tick(30);
        if (model.sab_count() != 0) begin
            bench_fail($sformatf("%0d committed stores never drained", model.sab_count()));
        end
    endtask

    task automatic random_counter_reads(int reads, int last_cycle);
        for (int i = 0; (i < reads) && (now() < last_cycle); i++) begin
            logic [31:0] value;
            bit          error;
            int unsigned low;
            int unsigned high;
            int          n;
            n    = (i % 2 == 0) ? 0 : 4;
            low  = model.events[n];
            ahb_read(12'h040 + 12'(4 * n), value, error);
            high = model.events[n];
            if (error) begin
                bench_fail($sformatf("COUNT%0d read: ERROR response", n));
            end else if ((value + 32'd12 < low) || (value > high + 32'd4)) begin
                bench_fail($sformatf("COUNT%0d snapshot %0d outside %0d..%0d", n, value, low, high));
            end
            for (int gap = 10 + ($urandom() % 40); (gap > 0) && (now() < last_cycle); gap--) begin
                hclk_wait(1);
            end
        end
    endtask

    task automatic run_random(int seed);
        mdu_core_model core;
        int            cycles;

        core   = new(model);
        cycles = 4000;
        if (seed == 2) begin
            core.squash_permille     = 15;
            core.drain_ready_percent = 50;
            core.bypass_percent      = 80;
        end
        if (seed == 3) begin
            core.store_percent       = 50;
            core.drain_ready_percent = 95;
        end

        drn_ready_level = 1'b1;
        core_reset();
        core.restart(now() + 1);
        sweep_wait();
        if (seed == 3) begin
            ahb_write(12'h000, 32'h0000_000C);
        end

        fork
            run_core_model(core, cycles, 1);
            random_counter_reads(40, now() + cycles - 100);
        join
        settle_core_model(core);
        $display("random seed %0d: %0d loads, %0d stores, %0d flushes, %0d squashes, %0d commits",
                 seed, core.loads_issued, core.stores_resolved, core.flushes_taken, core.squashes_sent,
                 core.commits_sent);
        if ((core.loads_issued < 1000) || (core.stores_resolved < 300) || (core.flushes_taken == 0)) begin
            bench_fail("random traffic too thin to judge");
        end
    endtask

    // ========================================================================
    // Forwarding cases: R2, R5, R1, D1, D3
    // ========================================================================

    task automatic run_forward();
        logic [39:3] line_a;
        logic [39:3] line_b;
        logic [63:0] data_a;
        logic [63:0] data_b;
        int          drains;

        line_a = 37'h01_2345_6780;
        line_b = 37'h01_2345_6781;
        data_a = 64'h8877_6655_4433_2211;
        data_b = 64'hF0E0_D0C0_B0A0_9080;
        drn_ready_level = 1'b1;

        // R2: store, its data and a younger overlapping bypass load in one cycle
        core_reset();
        dispatch_stores(8'd10, 2, 12'h111);
        put_store(line_a, 8'h0F, 8'd10, 12'h111);
        put_data(8'd10, data_a);
        put_load(0, line_a, 8'h06, 8'd12, 12'h222, 1'b1);
        put_load(1, line_a, 8'h30, 8'd13, 12'h223, 1'b1);
        tick();
        put_store(line_b, 8'hF0, 8'd11, 12'h111);
        put_load(0, line_b, 8'hFF, 8'd14, 12'h224, 1'b1);
        put_load(1, line_a, 8'h0C, 8'd15, 12'h225, 1'b0);
        tick();
        put_data(8'd11, data_b);
        put_load(0, line_b, 8'hF0, 8'd16, 12'h226, 1'b1);
        put_load(1, line_a, 8'h00, 8'd16, 12'h227, 1'b1);
        tick();
        expect_result(0, 1, 1, 0, byte_lanes(data_a, 8'h06), "R2 same-cycle store and load");
        expect_result(1, 1, 0, 0, 64'h0, "R2 load beside the store bytes");
        expect_flush(0, 0, "R2");
        tick();
        expect_result(0, 1, 0, 1, 64'h0, "store data one cycle after the load");
        expect_result(1, 1, 1, 0, byte_lanes(data_a, 8'h0C), "main queue load behind the store");
        expect_flush(0, 0, "R2");
        tick();
        expect_result(0, 1, 1, 0, byte_lanes(data_b, 8'hF0), "store data in the same cycle as the load");
        expect_result(1, 1, 0, 0, 64'h0, "load with a zero mask");
        expect_flush(0, 0, "R2");
        put_commit(8'd16);
        tick(12);

        // R5: commit at the earliest legal cycle after a violating check
        core_reset();
        dispatch_stores(8'd20, 1, 12'h131);
        put_load(0, line_a, 8'hF0, 8'd21, 12'h232, 1'b1);
        tick();
        drn_ready_level = 1'b0;
        put_store(line_a, 8'hF0, 8'd20, 12'h131);
        put_data(8'd20, data_a);
        tick(3);
        expect_flush(1, 8'd21, "R5 violating store check");
        put_commit(8'd20);
        put_load(0, line_a, 8'hF0, 8'd21, 12'h232, 1'b1);
        tick(3);
        expect_result(0, 1, 1, 0, byte_lanes(data_a, 8'hF0), "R5 re-issued load after the commit");
        expect_flush(0, 0, "R5");
        put_commit(8'd21);
        drn_ready_level = 1'b1;
        drains = 0;
        for (int i = 0; i < 12; i++) begin
            tick();
            if (seen.drn_valid && drive.drn_ready) begin
                drains++;
            end
        end
        if (drains != 1) begin
            bench_fail($sformatf("R5: %0d drains of one committed store", drains));
        end

        // R1: a committed store held by drn_ready low while 140 loads commit
        core_reset();
        dispatch_stores(8'd10, 1, 12'h141);
        drn_ready_level = 1'b0;
        put_store(line_a, 8'hFF, 8'd10, 12'h141);
        put_data(8'd10, data_a);
        tick(3);
        put_commit(8'd10);
        tick();
        for (int j = 0; j < 73; j++) begin
            if (j < 70) begin
                put_load(0, line_b + 37'(2 + j % 5), 8'hFF, 8'(11 + 2 * j), 12'h300, 1'b0);
                put_load(1, line_b + 37'(9 + j % 3), 8'h0F, 8'(12 + 2 * j), 12'h304, 1'b1);
            end
            if (j >= 3) begin
                put_commit(8'(12 + 2 * (j - 3)));
            end
            tick();
        end
        tick(2);
        put_load(0, line_a, 8'hFF, 8'd151, 12'h308, 1'b1);
        put_load(1, line_a, 8'h3C, 8'd152, 12'h30C, 1'b0);
        tick(3);
        expect_result(0, 1, 1, 0, data_a, "R1 load after 140 commits");
        expect_result(1, 1, 1, 0, byte_lanes(data_a, 8'h3C), "R1 partial-width load after 140 commits");
        put_commit(8'd152);
        tick(2);

        // a squash whose age range wraps onto the held store must not remove it
        put_squash(8'd153);
        tick(4);
        drn_ready_level = 1'b1;
        drains = 0;
        for (int i = 0; i < 12; i++) begin
            tick();
            if (seen.drn_valid && drive.drn_ready) begin
                drains++;
                if (seen.drn_data !== data_a) begin
                    bench_fail("R1: drained data");
                end
            end
        end
        if (drains != 1) begin
            bench_fail($sformatf("R1: %0d drains of the held store, expected 1", drains));
        end

        address_low_bits();
        late_store_data();
    endtask

    // Drains of the next cycles, as address, mask and data
    task automatic collect_drains(int cycles, ref logic [111:0] drained [$]);
        for (int i = 0; i < cycles; i++) begin
            tick();
            if (seen.drn_valid && drive.drn_ready) begin
                drained.push_back({seen.drn_addr, seen.drn_mask, seen.drn_data});
            end
        end
    endtask

    function automatic void expect_drains(logic [111:0] drained [$], logic [111:0] expected [$], string what);
        if (drained.size() != expected.size()) begin
            bench_fail($sformatf("%s: %0d drains, expected %0d", what, drained.size(), expected.size()));
        end
        for (int i = 0; (i < drained.size()) && (i < expected.size()); i++) begin
            if (drained[i] !== expected[i]) begin
                bench_fail($sformatf("%s: drain %0d addr %h mask %h data %h, expected %h %h %h", what, i,
                                     drained[i][111:72], drained[i][71:64], drained[i][63:0],
                                     expected[i][111:72], expected[i][71:64], expected[i][63:0]));
            end
        end
    endfunction

    // D1: byte offsets in addr[2:0]. The MDU compares addr[39:3] only, and
    // mask bit i is byte i of the doubleword whatever the offset.
    task automatic address_low_bits();
        logic [63:0]  data [5];
        logic [111:0] drained [$];
        logic [111:0] expected [$];

        data = '{64'h1817_1615_1413_1211, 64'h2827_2625_2423_2221, 64'h3837_3635_3433_3231,
                 64'h4847_4645_4443_4241, 64'h5857_5655_5453_5251};
        drn_ready_level = 1'b1;
        core_reset();
        dispatch_stores(8'd10, 5, 12'h161);

        // store at 0x1000, then younger loads at 0x1003 and 0x1005
        put_store_at(40'h00_0000_1000, 8'hFF, 8'd10, 12'h161);
        put_data(8'd10, data[0]);
        tick();
        put_load_at(0, 40'h00_0000_1003, 8'h08, 8'd20, 12'h261, 1'b1);
        put_load_at(1, 40'h00_0000_1005, 8'h20, 8'd21, 12'h262, 1'b0);
        tick(3);
        expect_result(0, 1, 1, 0, byte_lanes(data[0], 8'h08), "D1 load at 0x1003 behind the store at 0x1000");
        expect_result(1, 1, 1, 0, byte_lanes(data[0], 8'h20), "D1 load at 0x1005 behind the store at 0x1000");

        // store at st_ and a younger load at 0x3006 in one cycle
        put_store_at(40'h00_0000_3000, 8'hFF, 8'd11, 12'h161);
        put_data(8'd11, data[1]);
        put_load_at(0, 40'h00_0000_3006, 8'h40, 8'd22, 12'h263, 1'b1);
        tick(3);
        expect_result(0, 1, 1, 0, byte_lanes(data[1], 8'h40), "D1 load at 0x3006 beside its store at st_");
        expect_flush(0, 0, "D1 load at 0x3006 beside its store at st_");

        // load at 0x2003 in the queue, then the older store at 0x2000
        put_load_at(0, 40'h00_0000_2003, 8'h08, 8'd30, 12'h264, 1'b1);
        tick();
        put_store_at(40'h00_0000_2000, 8'hFF, 8'd12, 12'h161);
        put_data(8'd12, data[2]);
        tick(3);
        expect_flush(1, 8'd30, "D1 store at 0x2000 over the queued load at 0x2003");
        put_load_at(0, 40'h00_0000_2003, 8'h08, 8'd30, 12'h264, 1'b1);
        tick(3);
        expect_result(0, 1, 1, 0, byte_lanes(data[2], 8'h08), "D1 load at 0x2003 issued again");

        // load at 0x2800 in the queue, then the older store of bytes 4 to 7 at 0x2804
        put_load_at(1, 40'h00_0000_2800, 8'hFF, 8'd40, 12'h265, 1'b1);
        tick();
        put_store_at(40'h00_0000_2804, 8'hF0, 8'd13, 12'h161);
        put_data(8'd13, data[3]);
        tick(3);
        expect_flush(1, 8'd40, "D1 store at 0x2804 over the queued load at 0x2800");
        put_load_at(1, 40'h00_0000_2800, 8'hFF, 8'd40, 12'h265, 1'b1);
        tick(3);
        expect_result(1, 1, 0, 1, byte_lanes(data[3], 8'hF0), "D1 load at 0x2800 over the store at 0x2804");

        // store of bytes 0 to 3 at 0x4000 beside loads of bytes 4 to 7 at 0x4004
        put_load_at(0, 40'h00_0000_4004, 8'hF0, 8'd50, 12'h266, 1'b1);
        tick();
        put_store_at(40'h00_0000_4000, 8'h0F, 8'd14, 12'h161);
        put_data(8'd14, data[4]);
        tick();
        put_load_at(0, 40'h00_0000_4004, 8'hF0, 8'd51, 12'h267, 1'b1);
        put_load_at(1, 40'h00_0000_4002, 8'h04, 8'd52, 12'h268, 1'b0);
        tick(2);
        expect_flush(0, 0, "D1 store at 0x4000 beside the queued load at 0x4004");
        tick();
        expect_result(0, 1, 0, 0, 64'h0, "D1 load at 0x4004 beside the store at 0x4000");
        expect_result(1, 1, 1, 0, byte_lanes(data[4], 8'h04), "D1 load at 0x4002 behind the store at 0x4000");

        // drains name doublewords; the partial load then takes cache data
        put_commit(8'd14);
        collect_drains(16, drained);
        expected = '{{40'h00_0000_1000, 8'hFF, data[0]}, {40'h00_0000_3000, 8'hFF, data[1]},
                     {40'h00_0000_2000, 8'hFF, data[2]}, {40'h00_0000_2800, 8'hF0, data[3]},
                     {40'h00_0000_4000, 8'h0F, data[4]}};
        expect_drains(drained, expected, "D1 drains");
        put_load_at(1, 40'h00_0000_2800, 8'hFF, 8'd40, 12'h265, 1'b1);
        tick(3);
        expect_result(1, 1, 0, 0, 64'h0, "D1 load at 0x2800 after the store at 0x2804 drained");
        put_commit(8'd52);
        tick(8);
    endtask

    // D3: store data ten cycles after the address, and the commit in the next
    // cycle. Every entry first holds the data of a drained store, so stale
    // data at drn_ would show.
    task automatic late_store_data();
        logic [39:3]  line;
        logic [7:0]   base;
        logic [63:0]  late;
        logic [63:0]  held;
        logic [111:0] drained [$];
        logic [111:0] expected [$];

        line = 37'h01_0000_0200;
        late = 64'h3D3D_0000_5A5A_0001;
        held = 64'h3D3D_0000_5A5A_0002;
        drn_ready_level = 1'b1;
        core_reset();

        // every entry used once
        dispatch_stores(8'd10, ENTRIES, 12'h171);
        for (int i = 0; i < ENTRIES; i++) begin
            wait_store_ready();
            put_store(line + 37'(i), 8'hFF, 8'(10 + i), 12'h171);
            put_data(8'(10 + i), {8'hEE, 56'(i)});
            if (i >= 3) begin
                put_commit(8'(10 + i - 3));
            end
            tick();
        end
        tick(3);
        put_commit(8'(10 + ENTRIES - 1));
        tick(12);
        if (model.sab_count() != 0) begin
            bench_fail($sformatf("D3 setup: %0d stores left", model.sab_count()));
        end

        // address in cycle 0, data in cycle 10, commit in cycle 11
        base = 8'(10 + ENTRIES);
        dispatch_stores(base, 1, 12'h175);
        put_store(line + 37'd64, 8'hFF, base, 12'h175);
        tick();
        for (int c = 1; c <= 24; c++) begin
            if (c == 5) begin
                put_load(0, line + 37'd64, 8'h0F, base + 8'd5, 12'h276, 1'b1);
            end
            if (c == 10) begin
                put_data(base, late);
                put_load(1, line + 37'd64, 8'hFF, base + 8'd6, 12'h277, 1'b0);
            end
            if (c == 11) begin
                put_commit(base);
            end
            tick();
            if (c == 7) begin
                expect_result(0, 1, 0, 1, 64'h0, "D3 load before the store data");
            end
            if (c == 12) begin
                expect_result(1, 1, 1, 0, late, "D3 load in the cycle of the store data");
            end
            if (seen.drn_valid && drive.drn_ready) begin
                drained.push_back({seen.drn_addr, seen.drn_mask, seen.drn_data});
            end
        end
        expected = '{{line + 37'd64, 3'b000, 8'hFF, late}};
        expect_drains(drained, expected, "D3 store with late data");
        put_commit(base + 8'd6);
        tick();

        // the same behind an older committed store held at drn_
        dispatch_stores(base + 8'd7, 2, 12'h179);
        drn_ready_level = 1'b0;
        put_store(line + 37'd65, 8'hFF, base + 8'd7, 12'h179);
        put_data(base + 8'd7, held);
        tick();
        put_store(line + 37'd66, 8'h3C, base + 8'd8, 12'h179);
        tick();
        drained.delete();
        for (int c = 1; c <= 30; c++) begin
            if (c == 3) begin
                put_commit(base + 8'd7);
            end
            if (c == 10) begin
                put_data(base + 8'd8, ~late);
            end
            if (c == 11) begin
                put_commit(base + 8'd8);
            end
            if (c == 14) begin
                drn_ready_level = 1'b1;
            end
            tick();
            if (seen.drn_valid && drive.drn_ready) begin
                drained.push_back({seen.drn_addr, seen.drn_mask, seen.drn_data});
            end
        end
        expected = '{{line + 37'd65, 3'b000, 8'hFF, held}, {line + 37'd66, 3'b000, 8'h3C, ~late}};
        expect_drains(drained, expected, "D3 store with late data behind a held store");
    endtask

    // ========================================================================
    // Flush cases: R4, R3, D2, D4
    // ========================================================================

    task automatic r4_case(int squash_cycle, logic [7:0] squash_age, bit second_load, bit expect_valid,
                           logic [7:0] expect_age);
        logic [39:3] line;
        line = 37'h00_0000_4440;
        core_reset();
        dispatch_stores(8'd10, 1, 12'h151);
        put_load(0, line, 8'hFF, 8'd20, 12'h251, 1'b1);
        if (second_load) begin
            put_load(1, line, 8'h01, 8'd25, 12'h252, 1'b1);
        end
        tick();
        put_store(line, 8'h01, 8'd10, 12'h151);
        put_data(8'd10, 64'h55);
        for (int c = 1; c <= 3; c++) begin
            if (c == squash_cycle) begin
                put_squash(squash_age);
            end
            tick();
            if ((c < 3) && seen.flush_valid) begin
                bench_fail($sformatf("R4: flush in cycle %0d of the store check", c));
            end
        end
        expect_flush(expect_valid, expect_age, $sformatf("R4 squash in cycle %0d", squash_cycle));
        tick();
        expect_flush(0, 0, "R4 one flush only");
        put_commit(8'd10);
        tick(8);
    endtask

    // Violating loads at the given distances from one store; the oldest is flushed
    task automatic select_round(int distances [$]);
        logic [39:3] line;
        logic [7:0]  store_age;
        int          nearest;
        line      = 37'h1E_0000_0500;
        store_age = fresh_age() + 8'd8;
        nearest   = 128;
        dispatch_stores(store_age, 1, 12'h181);
        put_load(0, line, 8'hFF, store_age - 8'd5, 12'h281, 1'b1);
        put_load(1, line, 8'hFF, store_age + 8'd2, 12'h282, 1'b0);
        tick();
        put_load(0, line + 37'd1, 8'hFF, store_age + 8'd1, 12'h283, 1'b1);
        put_load(1, line, 8'h0F, store_age + 8'd3, 12'h284, 1'b1);
        tick();
        for (int i = 0; i < distances.size(); i += 2) begin
            for (int p = 0; (p < 2) && (i + p < distances.size()); p++) begin
                put_load(p, line, 8'h10 << p, store_age + 8'(distances[i + p]), 12'h285, 1'b1);
                if (distances[i + p] < nearest) begin
                    nearest = distances[i + p];
                end
            end
            tick();
        end
        put_store(line, 8'hF0, store_age, 12'h181);
        put_data(store_age, 64'h0);
        tick(3);
        expect_flush(nearest < 128, store_age + 8'(nearest),
                     $sformatf("oldest of %0d violating loads", distances.size()));
        put_commit(store_age);
        tick();
        put_squash(store_age + 8'd1);
        tick(4);
    endtask

    task automatic run_flush();
        logic [39:3] line_a;
        logic [39:3] line_b;
        logic [39:3] line_c;
        logic [39:3] lines [ENTRIES];
        int          credits;
        int          flushes;
        int          store_cycle [ENTRIES];

        drn_ready_level = 1'b1;
        line_a = 37'h1F_0000_0100;
        line_b = 37'h1F_0000_0200;
        line_c = 37'h1F_0000_0300;

        // R4: squash in each cycle of a violating store check
        r4_case(1, 8'd20, 0, 0, 8'd0);
        r4_case(2, 8'd20, 0, 1, 8'd20);
        r4_case(3, 8'd20, 0, 1, 8'd20);
        r4_case(1, 8'd22, 1, 1, 8'd20);
        r4_case(1, 8'd20, 1, 0, 8'd0);

        // oldest-load select across distances
        core_reset();
        select_round('{126});
        select_round('{127});
        select_round('{1, 127});
        select_round('{126, 5});
        select_round('{100, 17, 16});
        select_round('{127, 96, 31, 32});
        select_round('{3, 127, 65, 64});
        select_round('{112, 80, 48, 15});
        select_round('{120, 104, 88, 72, 56, 40, 24, 8});
        select_round('{22, 33, 44, 66, 77, 99, 119, 121});
        select_round('{63, 127, 95, 111, 79, 47});
        for (int round = 0; round < 24; round++) begin
            int distances [$];
            for (int i = 0; i < 1 + ($urandom() % 10); i++) begin
                distances.push_back(4 + ($urandom() % 124));
            end
            select_round(distances);
        end
        select_round('{});

        // R3: flushed-range loads in cycles 1 to 3, then every credit
        core_reset();
        credits = 0;
        dispatch_stores(8'd10, 1, 12'h161);
        put_load(0, line_a, 8'h0F, 8'd20, 12'h261, 1'b1);
        credits++;
        tick();
        put_store(line_a, 8'h01, 8'd10, 12'h161);
        put_data(8'd10, 64'h1234);
        put_load(1, line_b, 8'hF0, 8'd21, 12'h265, 1'b1);
        credits++;
        tick();
        put_load(0, line_b, 8'hFF, 8'd22, 12'h262, 1'b1);
        credits++;
        tick();
        put_load(0, line_c, 8'hFF, 8'd23, 12'h263, 1'b1);
        put_load(1, line_c, 8'hFF, 8'd24, 12'h264, 1'b0);
        credits += 2;
        tick();
        expect_flush(1, 8'd20, "R3 store check");
        expect_result(1, 0, 0, 0, 64'h0, "R3 load of cycle 1 suppressed");
        credits -= 4;
        put_commit(8'd10);
        put_squash(8'd20);
        tick();
        expect_result(0, 0, 0, 0, 64'h0, "R3 load of cycle 2 suppressed");
        tick();
        expect_result(0, 0, 0, 0, 64'h0, "R3 load of cycle 3 dropped");
        expect_result(1, 1, 0, 0, 64'h0, "R3 main queue load in the flush cycle");
        credits--;
        tick(2);
        if (model.lq_count() != credits) begin
            bench_fail($sformatf("R3: load queue holds %0d loads after the flush, %0d credits in use",
                                 model.lq_count(), credits));
        end

        // new path: a store and a bypass load for every entry, one line each
        for (int i = 0; i < ENTRIES; i++) begin
            lines[i] = 37'h0A_0000_0000 + 37'(i * 16);
        end
        dispatch_stores(8'd20, ENTRIES, 12'h171);
        for (int i = 0; i < ENTRIES; i += 2) begin
            put_load(0, lines[i], 8'hFF, 8'(52 + i), 12'h271, 1'b1);
            put_load(1, lines[i + 1], 8'hFF, 8'(53 + i), 12'h275, 1'b1);
            credits += 2;
            tick();
        end
        tick();
        if ((credits != ENTRIES) || (model.lq_count() != credits)) begin
            bench_fail($sformatf("R3: load queue holds %0d loads, %0d credits in use", model.lq_count(), credits));
        end

        // each store flushes the youngest remaining load, so every load must be present
        flushes = int'(model.events[3]);
        for (int k = 0; k < ENTRIES; k++) begin
            wait_store_ready();
            put_store(lines[ENTRIES - 1 - k], 8'h10, 8'(20 + k), 12'h171);
            put_data(8'(20 + k), 64'(k));
            if ((k >= 3) && (now() + 1 >= store_cycle[k - 3] + 3)) begin
                put_commit(8'(20 + k - 3));
            end
            tick();
            store_cycle[k] = now();
        end
        tick(4);
        flushes = int'(model.events[3]) - flushes;
        credits -= flushes;
        if ((flushes != ENTRIES) || (credits != 0) || (model.lq_count() != 0)) begin
            bench_fail($sformatf("R3: %0d flushes of %0d loads, %0d credits in use, %0d loads in the model",
                                 flushes, ENTRIES, credits, model.lq_count()));
        end
        put_commit(8'd51);
        tick();
        put_squash(8'd52);
        tick(40);
        if (model.sab_count() != 0) begin
            bench_fail($sformatf("R3: %0d stores left after commit", model.sab_count()));
        end

        // squashes in two successive cycles over the same stores, then a full buffer
        dispatch_stores(8'd60, ENTRIES + 1, 12'h191);
        for (int i = 0; i < 6; i++) begin
            put_store(line_a + 37'(i), 8'hFF, 8'(60 + i), 12'h191);
            put_data(8'(60 + i), 64'(i));
            tick();
        end
        tick(3);
        put_commit(8'd61);
        put_squash(8'd62);
        tick();
        put_squash(8'd62);
        tick(4);
        // the new path dispatches the squashed ages again
        dispatch_stores(8'd62, ENTRIES - 1, 12'h191);
        drn_ready_level = 1'b0;
        for (int i = 0; i < ENTRIES - 1; i++) begin
            wait_store_ready();
            put_store(line_b + 37'(i), 8'hFF, 8'(62 + i), 12'h191);
            put_data(8'(62 + i), 64'(i));
            tick();
        end
        tick(3);
        if (model.sab_count() != ENTRIES - 1) begin
            bench_fail($sformatf("double squash: %0d stores buffered, expected %0d", model.sab_count(), ENTRIES - 1));
        end
        put_commit(8'(60 + ENTRIES));
        drn_ready_level = 1'b1;
        tick(45);

        // a younger squash in the next cycle over stores already removed
        younger_second_squash();

        // credits reused in the cycle after a partial result and a commit
        credit_edges();
        partial_replays();
        squash_reuse();

        // every pair of lower distance digits under one upper digit
        for (int low = 0; low < 15; low++) begin
            for (int high = low + 1; high < 16; high++) begin
                select_round('{16 + high, 16 + low});
            end
        end

        // ignored flush after a squash, with new-path loads in its range
        ignored_flush(1);
        ignored_flush(0);

        // bypass loads at both ports in the flush cycle, on each side of flush_age
        flush_cycle_loads(2, -1, 1);
        flush_cycle_loads(2, 1, -1);
        flush_cycle_loads(1, 126, 1);
        flush_cycle_loads(1, 1, 126);
        flush_cycle_loads(1, -127, -126);
        flush_cycle_loads(1, -126, -127);
        flush_cycle_loads(1, -64, 63);
        flush_cycle_loads(1, 63, -64);
        for (int round = 0; round < 16; round++) begin
            int older;
            int younger;
            older   = -(2 + int'($urandom() % 125));
            younger = 1 + int'($urandom() % (127 + older));
            if ($urandom() % 2) begin
                flush_cycle_loads(1, older, younger);
            end else begin
                flush_cycle_loads(1, younger, older);
            end
        end

        // every load queue entry hands its load PC to training, in both polarities
        core_reset();
        sweep_wait();
        flushed_pcs(1'b0);
        flushed_pcs(1'b1);
    endtask

    // Commit up to the given age in steps of at most 100, so that cmt_age
    // never appears to move back
    task automatic commit_through(logic [7:0] target);
        logic [7:0] committed;
        committed = fresh_age() - 8'd1;
        while (committed != target) begin
            committed = ((target - committed) > 8'd100) ? committed + 8'd100 : target;
            put_commit(committed);
            tick();
        end
    endtask

    // Store s flushes bypass load f = s + gap. In the flush cycle, bypass
    // loads at f + distance sit at ld0_ and ld1_: a younger one is dropped
    // and an older one gives its result. The oldest operation follows the
    // last commit, and all of them stay within 127 ages.
    task automatic flush_cycle_loads(int gap, int distance0, int distance1);
        logic [39:3] line;
        logic [7:0]  store_age;
        logic [7:0]  flushed;
        int          distances [2];
        int          oldest;
        int          youngest;

        line      = 37'h1F_0000_0A00;
        distances = '{distance0, distance1};
        oldest    = -gap;
        youngest  = 0;
        foreach (distances[p]) begin
            if ((distances[p] == 0) || (distances[p] == -gap)) begin
                bench_fail($sformatf("flush cycle case: distance %0d shares an age", distances[p]));
                return;
            end
            oldest   = (distances[p] < oldest) ? distances[p] : oldest;
            youngest = (distances[p] > youngest) ? distances[p] : youngest;
        end
        if ((distance0 == distance1) || (youngest - oldest > 127)) begin
            bench_fail($sformatf("flush cycle case %0d, %0d: ages out of the window", distance0, distance1));
            return;
        end
        flushed   = fresh_age() + 8'(-oldest);
        store_age = flushed - 8'(gap);

        dispatch_stores(store_age, 1, 12'h1D1);
        put_load(0, line, 8'hFF, flushed, 12'h2D1, 1'b1);
        tick();
        put_store(line, 8'h01, store_age, 12'h1D1);
        put_data(store_age, 64'h0D0D);
        tick(2);
        for (int p = 0; p < 2; p++) begin
            put_load(p, line + 37'(1 + p), 8'hFF, flushed + 8'(distances[p]), 12'h2D2 + 12'(p), 1'b1);
        end
        tick();
        expect_flush(1, flushed, $sformatf("flush cycle case %0d, %0d", distance0, distance1));
        tick(2);
        for (int p = 0; p < 2; p++) begin
            expect_result(p, distances[p] < 0, 1'b0, 1'b0, 64'h0,
                          $sformatf("bypass load at %0d from flush age %0d in the flush cycle",
                                    distances[p], flushed));
        end
        commit_through(flushed + 8'(youngest));
        tick(4);
    endtask

    function automatic logic [11:0] queue_load_pc(int k, bit invert);
        return {3'b101, 1'b0, 8'(17 * k + 3)} ^ {12{invert}};
    endfunction

    // The queue is filled with bypass loads of distinct PCs, and each store
    // then flushes the youngest load left. The stores are spaced so that the
    // training queue never fills, and every load PC must reach its word.
    task automatic flushed_pcs(bit invert);
        logic [39:3] line;
        logic [7:0]  base;
        logic [11:0] store_pc;
        int          load;

        line     = 37'h1D_0000_0000;
        base     = fresh_age();
        store_pc = invert ? 12'h1E6 : 12'h1E2;
        dispatch_stores(base, ENTRIES, store_pc);
        for (int i = 0; i < ENTRIES; i += 2) begin
            put_load(0, line + 37'(i), 8'hFF, base + 8'(ENTRIES + i), queue_load_pc(i, invert), 1'b1);
            put_load(1, line + 37'(i + 1), 8'hFF, base + 8'(ENTRIES + i + 1), queue_load_pc(i + 1, invert), 1'b1);
            tick();
        end

        for (int k = 0; k < ENTRIES; k++) begin
            load = ENTRIES - 1 - k;
            wait_store_ready();
            put_store(line + 37'(load), 8'h01, base + 8'(k), store_pc);
            put_data(base + 8'(k), 64'(k));
            tick(3);
            expect_flush(1, base + 8'(ENTRIES + load), $sformatf("flush of queued load %0d", load));
            put_commit(base + 8'(k));
            tick(8);
        end
        tick(16);

        for (int k = 0; k < ENTRIES; k++) begin
            expect_pair_word(queue_load_pc(k, invert), pair_word(store_pc, queue_load_pc(k, invert), 2'd0));
        end
    endtask

    // The squash of cycle c removes stores 101 to 105, the squash of c + 1
    // names 104 and removes nothing more. The committed store 100 is held at
    // drn_ so that the buffer is filled with no drain in between.
    task automatic younger_second_squash();
        logic [39:3] line;
        line = 37'h1F_0000_0400;
        dispatch_stores(8'd100, 6, 12'h1A1);
        drn_ready_level = 1'b0;
        for (int i = 0; i < 6; i++) begin
            put_store(line + 37'(i), 8'hFF, 8'(100 + i), 12'h1A1);
            put_data(8'(100 + i), 64'(100 + i));
            tick();
        end
        tick(3);
        put_commit(8'd100);
        put_squash(8'd101);
        tick();
        put_squash(8'd104);
        tick();
        dispatch_stores(8'd101, ENTRIES - 2, 12'h1A5);
        for (int i = 0; i < ENTRIES - 2; i++) begin
            wait_store_ready();
            put_store(line + 37'(16 + i), 8'hFF, 8'(101 + i), 12'h1A5);
            put_data(8'(101 + i), 64'(i));
            tick();
        end
        tick(3);
        if ((model.sab_count() != ENTRIES - 1) || !seen.drn_valid || (seen.drn_data !== 64'd100)) begin
            bench_fail($sformatf("younger second squash: %0d stores buffered, drn_valid %0b data %0h, expected %0d and store 100",
                                 model.sab_count(), seen.drn_valid, seen.drn_data, ENTRIES - 1));
        end
        put_commit(8'(100 + ENTRIES - 2));
        drn_ready_level = 1'b1;
        tick(40);
        if (model.sab_count() != 0) begin
            bench_fail($sformatf("younger second squash: %0d stores left after commit", model.sab_count()));
        end
    endtask

    // A full load queue takes a new load in the cycle after a partial result
    // and in the cycle after a commit. Store b + 4 then flushes the load of
    // the partial's credit, which shows that it was written.
    task automatic credit_edges();
        logic [39:3] line;
        logic [7:0]  base;
        logic [7:0]  ages [$];
        line = 37'h1F_0000_0800;
        base = fresh_age();
        ages = '{base + 8'd2, base + 8'd3};
        for (int k = 5; k <= ENTRIES + 1; k++) begin
            ages.push_back(base + 8'(k));
        end
        put_dispatch(0, 1'b1, 12'h1C1, base);
        put_dispatch(1, 1'b1, 12'h1C5, base + 8'd4);
        tick(4);
        put_store(line, 8'hFF, base, 12'h1C1);
        tick();
        for (int k = 0; k < ages.size(); k += 2) begin
            put_load(0, line + 37'(8 + k), 8'hFF, ages[k], 12'h2C1, 1'b0);
            if (k + 1 < ages.size()) begin
                put_load(1, line + 37'(9 + k), 8'hFF, ages[k + 1], 12'h2C2, 1'b0);
            end
            tick();
        end
        put_load(0, line, 8'h0F, base + 8'd34, 12'h2C3, 1'b1);
        tick(3);
        expect_result(0, 1, 0, 1, 64'h0, "load behind a store without data");
        put_load(1, line + 37'd1, 8'hFF, base + 8'd35, 12'h2C4, 1'b1);
        tick();
        if (model.lq_count() != ENTRIES) begin
            bench_fail($sformatf("credit after a partial: load queue holds %0d loads", model.lq_count()));
        end
        put_data(base, 64'h0C0C);
        tick();
        put_commit(base + 8'd3);
        tick();
        put_load(0, line + 37'd2, 8'hFF, base + 8'd36, 12'h2C5, 1'b1);
        put_load(1, line + 37'd3, 8'hFF, base + 8'd37, 12'h2C6, 1'b1);
        tick();
        if (model.lq_count() != ENTRIES) begin
            bench_fail($sformatf("credit after a commit: load queue holds %0d loads", model.lq_count()));
        end
        put_store(line + 37'd1, 8'h01, base + 8'd4, 12'h1C5);
        put_data(base + 8'd4, 64'h0D0D);
        tick(3);
        expect_flush(1, base + 8'd35, "load written with the credit of a partial");
        put_commit(base + 8'd37);
        tick(12);
    endtask

    // D2: a byte store held back from commit by an older load, and a
    // doubleword load of its line replayed on partial every 8 cycles, more
    // often than the queue has entries. Each replay takes a credit and gives
    // it back with its result.
    task automatic partial_replays();
        logic [39:3] line;
        logic [7:0]  base;
        logic [7:0]  youngest;
        logic [63:0] data;
        int          credits;
        int          most;
        int          fills;
        int          guard;

        line  = 37'h1F_0000_0900;
        base  = fresh_age();
        data  = 64'hD2D2_D2D2_D2D2_D2A5;
        fills = ENTRIES - 2;
        put_dispatch(0, 1'b1, 12'h1E1, base + 8'd1);
        put_dispatch(1, 1'b1, 12'h1E5, base + 8'd5);
        tick();
        put_dispatch(0, 1'b1, 12'h1E9, base + 8'd6);
        tick(3);

        // the oldest load, which holds commit back
        put_load(0, line + 37'd1, 8'hFF, base, 12'h2E1, 1'b0);
        credits = 1;
        tick();
        put_store(line, 8'h01, base + 8'd1, 12'h1E1);
        put_data(base + 8'd1, data);
        tick();

        most = 0;
        for (int r = 1; r <= 40; r++) begin
            put_load(0, line, 8'hFF, base + 8'd10, 12'h2E5, 1'b1);
            credits++;
            tick();
            most = (model.lq_count() > most) ? model.lq_count() : most;
            tick(2);
            expect_result(0, 1, 0, 1, byte_lanes(data, 8'h01), $sformatf("D2 replay %0d", r));
            credits--;
            tick(5);
            if (model.lq_count() != credits) begin
                bench_fail($sformatf("D2 replay %0d: load queue holds %0d loads, %0d credits in use", r,
                                     model.lq_count(), credits));
            end
        end
        if ((most != 2) || (model.sab_count() != 1)) begin
            bench_fail($sformatf("D2: up to %0d loads queued over 40 replays, %0d stores buffered, expected 2 and 1",
                                 most, model.sab_count()));
        end

        // an older store of the line finds no entry of the replayed load
        put_store(line, 8'h02, base + 8'd5, 12'h1E5);
        put_data(base + 8'd5, 64'h0);
        tick(3);
        expect_flush(0, 0, "D2 store over the line of the replayed load");

        // every credit but the one kept for the replayed load
        for (int i = 0; i < fills; i += 2) begin
            put_load(0, line + 37'(16 + i), 8'hFF, base + 8'(11 + i), 12'h2E9, 1'b1);
            credits++;
            if (i + 1 < fills) begin
                put_load(1, line + 37'(17 + i), 8'hFF, base + 8'(12 + i), 12'h2ED, 1'b1);
                credits++;
            end
            tick();
        end
        youngest = base + 8'(10 + fills);
        tick();
        if ((credits != ENTRIES - 1) || (model.lq_count() != credits)) begin
            bench_fail($sformatf("D2: load queue holds %0d loads, %0d credits in use, expected %0d",
                                 model.lq_count(), credits, ENTRIES - 1));
        end
        put_store(line + 37'(15 + fills), 8'hFF, base + 8'd6, 12'h1E9);
        put_data(base + 8'd6, 64'hF1F1_F1F1_F1F1_F1F1);
        tick(3);
        expect_flush(1, youngest, "D2 store over the youngest load of the filled queue");
        put_load(1, line + 37'(15 + fills), 8'hFF, youngest, 12'h2ED, 1'b1);
        tick(3);
        expect_result(1, 1, 1, 0, 64'hF1F1_F1F1_F1F1_F1F1, "D2 flushed load issued again");

        // the load and the three stores commit and drain; the replay then
        // takes cache data
        put_commit(base + 8'd9);
        tick();
        guard = 0;
        while ((model.sab_count() != 0) && (guard < 40)) begin
            tick();
            guard++;
        end
        if (model.sab_count() != 0) begin
            bench_fail($sformatf("D2: %0d stores left after commit", model.sab_count()));
        end
        put_load(0, line, 8'hFF, base + 8'd10, 12'h2E5, 1'b1);
        tick(3);
        expect_result(0, 1, 0, 0, 64'h0, "D2 replay after the store drained");
        put_commit(youngest);
        tick(4);
        if (model.lq_count() != 0) begin
            bench_fail($sformatf("D2: load queue holds %0d loads after the last commit", model.lq_count()));
        end
    endtask

    // D4: a squash of b + 1 in cycle c, then the new path with the squashed
    // ages from c + 2. The old-path store b + 1 must never drain.
    task automatic squash_reuse();
        logic [39:3]  line;
        logic [7:0]   base;
        logic [111:0] drained [$];
        logic [111:0] expected [$];

        line = 37'h1F_0000_0C00;
        base = fresh_age();
        dispatch_stores(base, 3, 12'h1F1);
        put_store(line, 8'hFF, base, 12'h1F1);
        put_data(base, 64'hA0A0_A0A0_A0A0_A0A0);
        tick();
        put_store(line + 37'd1, 8'hFF, base + 8'd1, 12'h1F1);
        put_data(base + 8'd1, 64'hB1B1_B1B1_B1B1_B1B1);
        tick();
        put_store(line + 37'd2, 8'h0F, base + 8'd2, 12'h1F1);
        tick();

        // cycles c and c + 1 carry nothing at or younger than b + 1
        put_squash(base + 8'd1);
        tick(2);

        // c + 2: the new path dispatches store b + 1, and loads of the
        // squashed stores' lines reuse b + 2 and b + 3
        put_dispatch(0, 1'b1, 12'h1F5, base + 8'd1);
        put_load(0, line + 37'd1, 8'hFF, base + 8'd2, 12'h2F5, 1'b0);
        put_load(1, line + 37'd2, 8'h0F, base + 8'd3, 12'h2F6, 1'b1);
        tick(3);
        expect_result(0, 1, 0, 0, 64'h0, "D4 new-path load of the squashed store's line");
        expect_result(1, 1, 0, 0, 64'h0, "D4 new-path load of the squashed store without data");

        // c + 5: the new store b + 1 with its data
        put_store(line + 37'd3, 8'hFF, base + 8'd1, 12'h1F5);
        put_data(base + 8'd1, 64'hC2C2_C2C2_C2C2_C2C2);
        tick();
        put_load(0, line + 37'd3, 8'hFF, base + 8'd4, 12'h2F7, 1'b0);
        put_load(1, line + 37'd1, 8'hFF, base + 8'd5, 12'h2F8, 1'b0);
        tick(3);
        expect_result(0, 1, 1, 0, 64'hC2C2_C2C2_C2C2_C2C2, "D4 load behind the new-path store");
        expect_result(1, 1, 0, 0, 64'h0, "D4 load of the squashed store's line after the new store");
        put_commit(base + 8'd5);
        collect_drains(16, drained);
        expected = '{{line, 3'b000, 8'hFF, 64'hA0A0_A0A0_A0A0_A0A0},
                     {line + 37'd3, 3'b000, 8'hFF, 64'hC2C2_C2C2_C2C2_C2C2}};
        expect_drains(drained, expected, "D4 drains after the new path commits");
    endtask

    // Store b flushes bypass load b + 10 at F. A squash of b + 5 in F - 1 (or
    // F) comes too late to cancel it, so the flush goes out and the core
    // ignores it. Only older loads are sent in the squash cycle and the next,
    // and the new path starts two cycles after the squash with reused ages.
    task automatic ignored_flush(bit squash_before);
        logic [39:3] line;
        logic [7:0]  base;
        line = 37'h1F_0000_0600;
        base = fresh_age();
        dispatch_stores(base, 1, 12'h1B1);
        put_load(0, line, 8'hFF, base + 8'd10, 12'h2B1, 1'b1);
        put_load(1, line + 37'd1, 8'hFF, base + 8'd11, 12'h2B2, 1'b0);
        tick();
        put_store(line, 8'h0F, base, 12'h1B1);
        put_data(base, 64'h0B0B);
        tick();
        if (squash_before) begin
            put_squash(base + 8'd5);
        end
        put_load(0, line + 37'd2, 8'hFF, base + 8'd2, 12'h2B3, 1'b1);
        put_load(1, line, 8'h0F, base + 8'd3, 12'h2B4, 1'b0);
        tick();
        if (!squash_before) begin
            put_squash(base + 8'd5);
        end
        put_load(0, line + 37'd3, 8'hFF, base + 8'd4, 12'h2B5, 1'b1);
        tick();
        expect_flush(1, base + 8'd10, "flush that the core ignores");
        if (squash_before) begin
            put_load(0, line, 8'h0F, base + 8'd12, 12'h2B6, 1'b1);
        end
        tick();
        expect_result(0, 1, 0, 0, 64'h0, "older bypass load in the squash shadow");
        expect_result(1, 1, 1, 0, 64'h0B0B, "older main-queue load in the squash shadow");
        if (!squash_before) begin
            put_load(0, line, 8'h0F, base + 8'd12, 12'h2B6, 1'b1);
        end
        tick();
        expect_result(0, 1, 0, 0, 64'h0, "older bypass load in the flush cycle");
        tick(squash_before ? 1 : 2);
        expect_result(0, 1, 1, 0, 64'h0B0B, "new-path load with a reused age after the flush");

        // the squash removed the loads of b + 10 and b + 11
        if (model.lq_count() != 4) begin
            bench_fail($sformatf("ignored flush: load queue holds %0d loads, 4 credits in use", model.lq_count()));
        end
        put_commit(base + 8'd12);
        tick(8);
    endtask

    // ========================================================================
    // Prediction cases: training, R6, R11
    // ========================================================================

    // One iteration of a store and its dependent load; returns the flushes seen
    task automatic loop_iteration(logic [7:0] age, logic [11:0] store_pc, logic [11:0] load_pc,
                                  logic [39:3] line, output int flushes);
        bit         wait_given;
        bit         load_sent;
        logic [7:0] named;
        flushes = 0;
        put_dispatch(0, 1'b1, store_pc, age);
        put_dispatch(1, 1'b0, load_pc, age + 8'd1);
        tick(3);
        wait_given = seen.pred_valid[1] && seen.pred_wait[1];
        named      = seen.pred_store_age[1];
        if (wait_given && (named != age)) begin
            bench_fail($sformatf("loop: load waits for age %0d, expected %0d", named, age));
        end
        load_sent = 0;
        if (!wait_given) begin
            put_load(1, line, 8'hFF, age + 8'd1, load_pc, 1'b1);
            load_sent = 1;
        end
        tick(2);
        wait_store_ready();
        put_store(line, 8'hFF, age, store_pc);
        put_data(age, {age, 56'h0});
        if (!load_sent) begin
            put_load(1, line, 8'hFF, age + 8'd1, load_pc, 1'b1);
        end
        tick(3);
        if (seen.flush_valid) begin
            flushes++;
            put_load(1, line, 8'hFF, age + 8'd1, load_pc, 1'b1);
        end
        put_commit(age);
        tick(3);
        put_commit(age + 8'd1);
        tick();
    endtask

    // A violation of the pair trains it; both operations then commit
    task automatic train_pair(logic [11:0] store_pc, logic [11:0] load_pc, logic [39:3] line);
        logic [7:0] age;
        age = fresh_age();
        put_dispatch(0, 1'b1, store_pc, age);
        tick(3);
        put_load(0, line, 8'hFF, age + 8'd1, load_pc, 1'b1);
        tick();
        put_store(line, 8'h01, age, store_pc);
        put_data(age, 64'h0);
        tick(3);
        expect_flush(1, age + 8'd1, "training violation");
        put_commit(age);
        put_load(0, line, 8'hFF, age + 8'd1, load_pc, 1'b1);
        tick(3);
        put_commit(age + 8'd1);
        tick(24);
    endtask

    // Store, then a load one cycle later; the store is in slot 0 or slot 1
    task automatic pair_probe(logic [11:0] store_pc, logic [11:0] load_pc, bit store_slot, bit expect_wait,
                              string what, int offset = 0);
        logic [7:0] age;
        age = fresh_age() + 8'(offset);
        if (store_slot) begin
            put_dispatch(0, 1'b0, {store_pc[11:4] ^ 8'h77, 2'b01, store_pc[1:0] + 2'd2}, age);
            put_dispatch(1, 1'b1, store_pc, age + 8'd1);
        end else begin
            put_dispatch(0, 1'b1, store_pc, age + 8'd1);
        end
        tick();
        put_dispatch(0, 1'b0, load_pc, age + 8'd2);
        tick(3);
        if ((seen.pred_wait[0] !== expect_wait) || (expect_wait && (seen.pred_store_age[0] !== age + 8'd1))) begin
            bench_fail($sformatf("%s: pred_wait %0b on %0d, expected %0b on %0d", what, seen.pred_wait[0],
                                 seen.pred_store_age[0], expect_wait, age + 8'd1));
        end
        put_squash(age);
        tick(4);
    endtask

    // Two stores of one set in a group: the last-store entry takes slot 1
    task automatic double_store_probe(logic [11:0] store_pc, logic [11:0] load_pc, string what);
        logic [7:0] age;
        age = fresh_age() + 8'd7;
        put_dispatch(0, 1'b1, store_pc, age);
        put_dispatch(1, 1'b1, store_pc, age + 8'd1);
        tick();
        put_dispatch(0, 1'b0, load_pc, age + 8'd2);
        tick(3);
        if ((seen.pred_wait[0] !== 1'b1) || (seen.pred_store_age[0] !== age + 8'd1)) begin
            bench_fail($sformatf("%s: pred_wait %0b on %0d, expected 1 on %0d", what, seen.pred_wait[0],
                                 seen.pred_store_age[0], age + 8'd1));
        end
        put_squash(age);
        tick(4);
    endtask

    task automatic check_pair_tables();
        logic [11:0] store_pcs [8];
        logic [11:0] load_pcs [8];

        for (int i = 0; i < 8; i++) begin
            store_pcs[i] = {8'h5A, 2'(i / 4), 2'(i % 4)};
            load_pcs[i]  = {8'h3C, 2'(i / 4), 2'((i + 1) % 4)};
        end
        for (int i = 0; i < 8; i++) begin
            train_pair(store_pcs[i], load_pcs[i], 37'h06_0000_0100 + 37'(i));
        end
        for (int i = 0; i < 8; i++) begin
            pair_probe(store_pcs[i], load_pcs[i], 1'b0, 1'b1, $sformatf("trained pair %0d", i));
            pair_probe(store_pcs[i], load_pcs[i], 1'b1, 1'b1, $sformatf("trained pair %0d, store in slot 1", i));
            pair_probe(store_pcs[i], load_pcs[(i + 3) % 8], 1'b0, 1'b0, $sformatf("pair %0d against pair %0d", i, (i + 3) % 8));
        end

        // one word per load PC: valid, confidence zero, store PC, load PC
        for (int i = 0; i < 8; i++) begin
            ahb_write(12'h00C, {23'h0, load_pcs[i][8:0]});
            ahb_expect(12'h010, {1'b1, 3'b000, store_pcs[i], 4'h0, load_pcs[i]});
            ahb_expect(12'h014, 32'h0);
        end
        for (int bank = 0; bank < 4; bank++) begin
            ahb_write(12'h00C, {23'h0, 7'h72, 2'(bank)});
            ahb_expect(12'h010, 32'h0);
            ahb_expect(12'h014, 32'h0);
        end
    endtask

    task automatic run_predict();
        logic [11:0] store_pc;
        logic [11:0] load_pc;
        logic [39:3] line;
        int          flushes;
        int          late_flushes;

        store_pc = 12'h5A1;
        load_pc  = 12'h3C6;
        line     = 37'h02_0000_0040;
        drn_ready_level = 1'b1;
        core_reset();
        sweep_wait();

        // the violation table reads zero after the reset sweep
        ahb_write(12'h00C, {23'h0, load_pc[8:0]});
        ahb_expect(12'h010, 32'h0);
        ahb_expect(12'h014, 32'h0);

        // a violation trains the pair
        put_dispatch(0, 1'b1, store_pc, 8'd10);
        put_dispatch(1, 1'b0, load_pc, 8'd11);
        tick(3);
        if (seen.pred_wait[1]) begin
            bench_fail("load waits before any training");
        end
        put_load(0, line, 8'h0F, 8'd11, load_pc, 1'b1);
        tick(2);
        put_store(line, 8'h03, 8'd10, store_pc);
        put_data(8'd10, 64'hABCD);
        tick(3);
        expect_flush(1, 8'd11, "training violation");
        put_commit(8'd10);
        put_load(0, line, 8'h0F, 8'd11, load_pc, 1'b1);
        tick(3);
        put_commit(8'd11);
        tick(100);

        // the violation table word of the load PC is written
        ahb_write(12'h00C, {23'h0, load_pc[8:0]});
        ahb_expect(12'h010, {1'b1, 3'b000, store_pc, 4'h0, load_pc});
        ahb_expect(12'h014, 32'h0);

        // trained pair: the load waits for the store dispatched before it
        put_dispatch(0, 1'b1, store_pc, 8'd20);
        tick();
        put_dispatch(0, 1'b0, load_pc, 8'd21);
        tick(3);
        if (!seen.pred_valid[0] || !seen.pred_wait[0] || (seen.pred_store_age[0] != 8'd20)) begin
            bench_fail($sformatf("trained load: pred_wait %b age %0d, expected wait on 20",
                                 seen.pred_wait, seen.pred_store_age[0]));
        end
        put_store(line, 8'h03, 8'd20, store_pc);
        put_data(8'd20, 64'h1111);
        put_load(1, line, 8'h0F, 8'd21, load_pc, 1'b1);
        tick(3);
        expect_flush(0, 0, "trained load issued with its store");
        put_commit(8'd21);
        tick(3);

        // R6: dispatched store, squash, then a load of the same set
        put_dispatch(0, 1'b1, store_pc, 8'd30);
        tick(3);
        put_squash(8'd30);
        tick(3);
        put_dispatch(0, 1'b0, load_pc, 8'd30);
        tick(3);
        if (seen.pred_wait[0]) begin
            bench_fail($sformatf("R6: load waits for squashed store age %0d", seen.pred_store_age[0]));
        end
        put_squash(8'd30);
        tick(4);

        // R6: store resolves one, two, zero cycles and one cycle before the lookup
        for (int offset = -1; offset <= 2; offset++) begin
            logic [7:0] store_age;
            store_age = 8'(40 + 4 * (offset + 1));
            put_dispatch(0, 1'b1, store_pc, store_age);
            tick(3);
            if (offset < 0) begin
                put_store(line, 8'h03, store_age, store_pc);
                put_data(store_age, 64'h2222);
                tick();
            end
            put_dispatch(0, 1'b0, load_pc, store_age + 8'd1);
            if (offset == 0) begin
                put_store(line, 8'h03, store_age, store_pc);
                put_data(store_age, 64'h2222);
            end
            tick();
            if (offset == 1) begin
                put_store(line, 8'h03, store_age, store_pc);
                put_data(store_age, 64'h2222);
            end
            tick();
            if (offset == 2) begin
                put_store(line, 8'h03, store_age, store_pc);
                put_data(store_age, 64'h2222);
            end
            tick();
            if ((offset <= 0) && seen.pred_wait[0]) begin
                bench_fail($sformatf("R6: load waits for a store that resolved %0d cycles before the lookup",
                                     -offset));
            end
            put_load(0, line, 8'h0F, store_age + 8'd1, load_pc, 1'b1);
            tick(3);
            expect_flush(0, 0, "R6 load behind its store");
            put_commit(store_age + 8'd1);
            tick(3);
        end

        // pairs in every bank, two to a table word
        check_pair_tables();

        // R11: store in slot 0 and dependent load in slot 1 of one bank
        late_flushes = 0;
        for (int k = 0; k < 30; k++) begin
            loop_iteration(fresh_age(), 12'h105, 12'h2A5, line + 37'(k % 4), flushes);
            if (k >= 5) begin
                late_flushes += flushes;
            end
        end
        $display("FIGURE r11_flushes_per_iteration %0.6f", real'(late_flushes) / 25.0);
        if (late_flushes != 0) begin
            bench_fail($sformatf("R11: %0d flushes in 25 trained iterations", late_flushes));
        end

        // the same loop across two banks relies on training alone
        late_flushes = 0;
        for (int k = 0; k < 30; k++) begin
            loop_iteration(fresh_age(), 12'h109, 12'h2AE, line + 37'(k % 4), flushes);
            if (k >= 5) begin
                late_flushes += flushes;
            end
        end
        $display("FIGURE trained_loop_flushes_per_iteration %0.6f", real'(late_flushes) / 25.0);
        if (late_flushes != 0) begin
            bench_fail($sformatf("trained loop: %0d flushes in 25 iterations", late_flushes));
        end
    endtask

    // ========================================================================
    // Resets: R8, each reset alone in traffic, first access after each
    // ========================================================================

    task automatic first_core_access();
        logic [39:3] line;
        line = 37'h03_0000_0010;
        put_load(0, line, 8'hFF, 8'd1, 12'h401, 1'b1);
        put_dispatch(0, 1'b1, 12'h402, 8'd2);
        tick();
        if (reset_release_cycle + 1 != now()) begin
            bench_fail("first access not in the first cycle after reset");
        end
        tick(2);
        expect_result(0, 1, 0, 0, 64'h0, "load in the first cycle after reset");
        if (seen.pred_valid !== 2'b01) begin
            bench_fail("no prediction for the dispatch in the first cycle after reset");
        end
        wait_store_ready();
        put_store(line, 8'h0F, 8'd2, 12'h402);
        put_data(8'd2, 64'h77);
        tick(3);
        put_commit(8'd2);
        tick(10);
    endtask

    task automatic run_reset();
        mdu_core_model core;
        logic [39:3]   line;
        logic [31:0]   value;
        bit            error;

        line = 37'h04_0000_0020;
        drn_ready_level = 1'b1;

        // first access after the core reset
        core_reset();
        first_core_access();

        // R8: core reset alone with the buffers half full
        dispatch_stores(8'd10, 16, 12'h411);
        drn_ready_level = 1'b0;
        for (int i = 0; i < 16; i++) begin
            wait_store_ready();
            put_store(line + 37'(i), 8'hFF, 8'(10 + i), 12'h411);
            if (i < 12) begin
                put_data(8'(10 + i), 64'(i + 1));
            end
            if (i < 8) begin
                put_load(0, line + 37'(i + 16), 8'hFF, 8'(40 + 2 * i), 12'h412, 1'b1);
                put_load(1, line + 37'(i + 32), 8'hFF, 8'(41 + 2 * i), 12'h413, 1'b1);
            end
            tick();
        end
        put_commit(8'd17);
        put_load(0, line + 37'd16, 8'hFF, 8'd60, 12'h412, 1'b1);
        tick();
        put_load(0, line + 37'd17, 8'hFF, 8'd61, 12'h412, 1'b1);
        put_dispatch(0, 1'b0, 12'h414, 8'd62);
        tick(3);
        if (model.sab_count() != 16) begin
            bench_fail($sformatf("R8 setup: %0d stores buffered", model.sab_count()));
        end
        core_reset(3);
        drn_ready_level = 1'b1;

        // nothing of the old buffers survives
        dispatch_stores(8'd100, 2, 12'h421);
        put_load(0, line, 8'hFF, 8'd104, 12'h422, 1'b1);
        put_store(line + 37'd16, 8'hFF, 8'd100, 12'h421);
        put_data(8'd100, 64'h99);
        tick(3);
        expect_result(0, 1, 0, 0, 64'h0, "R8 load to a store line from before the reset");
        expect_flush(0, 0, "R8 store over loads from before the reset");
        put_commit(8'd104);
        tick(12);
        if (model.sab_count() != 0) begin
            bench_fail("R8: store buffer not empty");
        end

        // core reset alone in mid-traffic, with fabric transfers going on
        core = new(model);
        core.restart(now() + 1);
        sweep_wait();
        fork
            run_core_model(core, 600, 1);
            random_counter_reads(8, now() + 400);
        join
        fork
            begin
                rst_n_level = 1'b0;
                tick(120);
                rst_n_level = 1'b1;
                tick();
                reset_release_cycle = now();
                model.set_prediction(shadow_ctrl[0] ? PREDICT_ON : PREDICT_OFF, now() + 330);
                core.restart(now() + 1);
                first_core_access();
            end
            begin
                hclk_wait(6);
                ahb_read(12'h040, value, error);
                if (!error) begin
                    bench_fail("COUNT0 read during core reset: OKAY response, expected ERROR");
                end
                ahb_write(12'h004, 32'h0012_3456, 1'b1);
                ahb_expect(12'h004, {8'h0, shadow_interval});
                ahb_expect(12'h008, 32'h1, 32'h1);
            end
        join

        // fabric transfer as soon as the core has left reset
        ahb_read(12'h040, value, error);
        if (!error && (value > 32'd4)) begin
            bench_fail($sformatf("COUNT0 after core reset reads %0d", value));
        end
        wait_resend();
        ahb_expect(12'h004, {8'h0, shadow_interval});

        // fabric reset alone while the core keeps running
        ahb_write(12'h000, 32'h0000_000E);
        core.restart(now() + 1);
        sweep_wait();
        fork
            run_core_model(core, 700, 1);
            begin
                hclk_wait(20);
                fork
                    begin
                        bit          aborted;
                        logic [31:0] data;
                        ahb_transfer(1'b0, 12'h040, 3'b010, 32'h0, error, data, aborted);
                    end
                    begin
                        hclk_wait(1);
                        fabric_reset(3);
                    end
                join
                // first cycle after the fabric reset
                ahb_expect(12'h008, 32'h0, 32'h1);
                ahb_read(12'h044, value, error);
                if (error) begin
                    bench_fail("COUNT1 read after fabric reset: ERROR response");
                end
                ahb_expect(12'h000, 32'h0000_000F);
                ahb_expect(12'h004, 32'h0010_0000);
                ahb_expect(12'h00C, 32'h0);
                ahb_expect(12'h014, 32'h0);
                ahb_read(12'h040, value, error);
                if (error) begin
                    bench_fail("COUNT0 read after fabric reset: ERROR response");
                end
                wait_resend();
                model.set_prediction(PREDICT_ON, now() + 8);
            end
        join
        settle_core_model(core);
        prediction_probe(1'b1);
    endtask

    // ========================================================================
    // Control port: registers, errors, counters, R7, D5
    // ========================================================================

    // Five results (two hits, one partial), one flush, two drains and a probe
    task automatic counter_traffic();
        logic [39:3] line;
        logic [7:0]  base;
        line = 37'h05_0000_0040;
        base = fresh_age();
        dispatch_stores(base, 2, 12'h511);
        put_load(0, line, 8'h0F, base + 8'd6, 12'h512, 1'b1);
        tick();
        put_store(line, 8'hFF, base, 12'h511);
        put_data(base, 64'h1);
        put_load(1, line, 8'h0F, base + 8'd3, 12'h513, 1'b1);
        tick();
        put_store(line + 37'd1, 8'hFF, base + 8'd1, 12'h511);
        put_load(0, line + 37'd1, 8'hFF, base + 8'd4, 12'h514, 1'b1);
        tick();
        put_data(base + 8'd1, 64'h2);
        put_load(0, line + 37'd2, 8'hFF, base + 8'd5, 12'h515, 1'b0);
        tick();
        expect_flush(1, base + 8'd6, "counter traffic");
        put_load(0, line, 8'h0F, base + 8'd6, 12'h512, 1'b1);
        tick();
        put_commit(base + 8'd5);
        tick(2);
        put_commit(base + 8'd6);
        tick(2);
        prediction_probe(shadow_ctrl[0]);
        tick(20);
    endtask

    task automatic run_control();
        logic [31:0] value;
        bit          error;
        logic [11:0] unmapped [7];

        unmapped = '{12'h018, 12'h020, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
        drn_ready_level = 1'b1;
        core_reset();
        wait_resend();

        // reset values
        ahb_expect(12'h000, 32'h0000_000F);
        ahb_expect(12'h004, 32'h0010_0000);
        ahb_expect(12'h008, 32'h0);
        ahb_expect(12'h00C, 32'h0);
        ahb_expect(12'h014, 32'h0);
        for (int n = 0; n < 8; n++) begin
            ahb_expect(12'h040 + 12'(4 * n), 32'h0);
        end

        // read and write every register
        ahb_write(12'h000, 32'hFFFF_FFF5);
        ahb_expect(12'h000, 32'h0000_0005);
        ahb_write(12'h000, 32'h0000_000A);
        ahb_expect(12'h000, 32'h0000_000A);
        ahb_write(12'h000, 32'h0000_000F);
        ahb_expect(12'h000, 32'h0000_000F);
        ahb_write(12'h004, 32'hFFAB_CDEF);
        ahb_expect(12'h004, 32'h00AB_CDEF);
        ahb_write(12'h004, 32'h005A_5A5A);
        ahb_expect(12'h004, 32'h005A_5A5A);
        ahb_write(12'h004, 32'h0010_0000);
        ahb_write(12'h00C, 32'hFFFF_FFFF);
        ahb_expect(12'h00C, 32'h0000_01FF);
        ahb_write(12'h00C, 32'h0000_00AA);
        ahb_expect(12'h00C, 32'h0000_00AA);
        ahb_write(12'h008, 32'hFFFF_FFFF);
        ahb_expect(12'h008, 32'h0);
        ahb_write(12'h014, 32'hFFFF_FFFF);
        ahb_expect(12'h014, 32'h0);
        ahb_write(12'h040, 32'hFFFF_FFFF);
        ahb_expect(12'h040, 32'h0);
        ahb_write(12'h00F, 32'h0000_0031);
        ahb_expect(12'h00C, 32'h0000_0031);
        ahb_expect(12'h00D, 32'h0000_0031);
        ahb_write(12'h00C, 32'h0000_00AA);
        ahb_write(12'h002, 32'h0000_000E);
        ahb_expect(12'h001, 32'h0000_000E);
        ahb_write(12'h003, 32'h0000_000F);
        ahb_expect(12'h000, 32'h0000_000F);

        // unmapped addresses read zero and ignore writes
        foreach (unmapped[i]) begin
            ahb_write(unmapped[i], 32'hDEAD_BEEF);
            ahb_expect(unmapped[i], 32'h0);
        end

        // only word transfers
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                ahb_write(12'h000, 32'h0, 1'b1, 3'(size));
                ahb_write(12'h00C, 32'h1, 1'b1, 3'(size));
                ahb_write(12'h100, 32'h1, 1'b1, 3'(size));
                ahb_expect_error(12'h000, 3'(size));
                ahb_expect_error(12'h040, 3'(size));
            end
        end
        ahb_expect(12'h000, 32'h0000_000F);
        ahb_expect(12'h00C, 32'h0000_00AA);

        // back-to-back transfers
        fork
            ahb_write(12'h00C, 32'h0000_0123);
            ahb_expect(12'h00C, 32'h0000_0123);
            ahb_write(12'h000, 32'h0000_0007);
            ahb_expect(12'h000, 32'h0000_0007);
            ahb_expect(12'h040, 32'h0);
            ahb_write(12'h000, 32'h0000_000F);
        join

        // counters against the port-side events
        counters_cleared();
        counter_traffic();
        check_counters(6);
        ahb_expect(12'h05C, 32'h0);
        ahb_write(12'h000, 32'h0000_0007);
        counters_paused();
        counter_traffic();
        check_counters(6);
        ahb_write(12'h000, 32'h0000_000F);
        counters_resumed();
        counter_traffic();
        check_counters(6);

        // violation table read through the index and data pair
        ahb_write(12'h00C, 32'h0000_0112);
        ahb_read(12'h010, value, error);
        if (error) begin
            bench_fail("TABLE_DATA_LO read: ERROR response");
        end

        // core-side transfers during a core reset
        fork
            begin
                rst_n_level = 1'b0;
                tick(200);
                rst_n_level = 1'b1;
                tick();
                reset_release_cycle = now();
                model.set_prediction(shadow_ctrl[0] ? PREDICT_ON : PREDICT_OFF, now() + 330);
            end
            begin
                hclk_wait(6);
                ahb_expect(12'h008, 32'h1, 32'h1);
                ahb_write(12'h000, 32'h0000_0003, 1'b1);
                ahb_write(12'h004, 32'h0000_1000, 1'b1);
                ahb_expect_error(12'h010);
                ahb_expect_error(12'h040);
                ahb_expect_error(12'h05C);
                ahb_expect(12'h000, 32'h0000_000F);
                ahb_expect(12'h004, 32'h0010_0000);
                ahb_write(12'h00C, 32'h0000_0055);
                ahb_expect(12'h00C, 32'h0000_0055);
                ahb_expect(12'h014, 32'h0, 32'h0);
            end
        join
        counters_cleared();
        wait_resend();
        ahb_expect(12'h008, 32'h0);
        ahb_expect(12'h040, 32'h0);

        // R7: core reset after one write, with a counter read just before it
        sweep_wait();
        ahb_write(12'h000, 32'h0000_000E);
        prediction_probe(1'b0);
        fork
            begin
                bit          aborted_read;
                logic [31:0] data;
                ahb_transfer(1'b0, 12'h040, 3'b010, 32'h0, error, data, aborted_read);
            end
            begin
                hclk_wait(1);
                core_reset(16);
            end
        join
        counters_cleared();
        sweep_wait();
        wait_resend();
        ahb_expect(12'h000, 32'h0000_000E);
        prediction_probe(1'b0);
        ahb_write(12'h000, 32'h0000_000F);
        prediction_probe(1'b1);

        // R7: core reset after two writes
        ahb_write(12'h000, 32'h0000_0006);
        ahb_write(12'h004, 32'h000C_0000);
        fork
            begin
                bit          aborted_read;
                logic [31:0] data;
                ahb_transfer(1'b0, 12'h044, 3'b010, 32'h0, error, data, aborted_read);
            end
            begin
                hclk_wait(1);
                core_reset(16);
            end
        join
        counters_cleared();
        sweep_wait();
        wait_resend();
        ahb_expect(12'h000, 32'h0000_0006);
        ahb_expect(12'h004, 32'h000C_0000);
        prediction_probe(1'b0);
        counter_traffic();
        ahb_expect(12'h040, 32'h0);

        // R7: fabric reset alone, with a counter read just before it
        fork
            begin
                bit          aborted_read;
                logic [31:0] data;
                ahb_transfer(1'b0, 12'h040, 3'b010, 32'h0, error, data, aborted_read);
            end
            begin
                hclk_wait(1);
                fabric_reset(3);
            end
        join
        ahb_expect(12'h000, 32'h0000_000F);
        ahb_expect(12'h004, 32'h0010_0000);
        wait_resend();
        model.set_prediction(PREDICT_ON, now() + 8);
        for (int n = 0; n < 8; n++) begin
            count_offset[n] = model.events[n];
        end
        prediction_probe(1'b1);
        counter_traffic();
        check_counters(5);

        // STATUS in each of the first fabric cycles after a fabric reset
        fabric_reset_status();
        fabric_reset_status();
        bus_transfer_types();
        short_resets();
    endtask

    real reset_fall_time;

    // rst_n low for the given clk cycles, the low time placed between two
    // rising hclk edges, in the first place that fits after skipping the
    // given number. With registered set, the placement is that of the
    // core's reset register, half a clk period after the port.
    task automatic short_core_reset(int cycles, bit registered, int skip = 0);
        real start;
        real since_rise;
        for (int tries = 0; tries < 64; tries++) begin
            start      = $realtime + 0.75 * clk_period + (registered ? clk_period / 2.0 : 0.0);
            since_rise = start - hclk_rise_time;
            since_rise = since_rise - hclk_period * $floor(since_rise / hclk_period);
            if ((since_rise > 0.1) && (since_rise + cycles * clk_period < hclk_period - 0.1)) begin
                if (skip == 0) begin
                    rst_n_level = 1'b0;
                    tick();
                    reset_fall_time = $realtime - clk_period / 4.0;
                    tick(cycles - 1);
                    rst_n_level = 1'b1;
                    tick();
                    reset_release_cycle = now();
                    model.set_prediction(shadow_ctrl[0] ? PREDICT_ON : PREDICT_OFF, now() + 330);
                    counters_cleared();
                    return;
                end
                skip--;
            end
            tick();
        end
        bench_fail($sformatf("no room for %0d clk cycles of reset between two hclk edges", cycles));
    endtask

    function automatic string response_name(bit error);
        if (error) begin
            return "ERROR";
        end
        return "OKAY";
    endfunction

    // A counter read in flight when a short core reset comes, in the given
    // reset place after the read's address phase. In place 0 the core is in
    // reset before the request can pass its synchronizer, so the read must
    // end with ERROR. An OKAY read must return the count from before the
    // reset, never the cleared one.
    //
    // Whether the core had answered cannot be seen at the ports, so it is
    // bounded from an undisturbed read just before. Its acknowledge passes
    // two synchronizer stages and the hreadyout register before the transfer
    // ends, so the core answered at least three hclk cycles before that end.
    // A reset that falls after this bound must give OKAY and the count.
    int answered_places;

    task automatic read_at_short_reset(int slot, bit registered);
        logic [31:0] value;
        logic [31:0] count;
        bit          error;
        int          id;
        int          reference_waits;
        real         address_edge;
        real         answered_by;
        real         end_time;
        string       place;

        place = $sformatf("reset place %0d after the address phase, placed by the port pin", slot);
        if (registered) begin
            place = $sformatf("reset place %0d after the address phase, placed by the reset register", slot);
        end

        // load results to count, and the undisturbed reference read
        counter_traffic();
        count = model.events[0] - count_offset[0];
        ahb_expect(12'h040, count);
        reference_waits = last_transfer_waits;

        // A read queued on an hclk edge would pass its address phase unseen
        tick(4);

        id = ahb_next_id;
        fork
            begin
                bit aborted;
                ahb_transfer(1'b0, 12'h040, 3'b010, 32'h0, error, value, aborted);
                end_time = $realtime;
            end
            begin
                do begin
                    @(negedge hclk);
                    #(hclk_period / 4.0);
                end while (!(address_active && (address_request.id == id)));
                address_edge = $realtime + hclk_period / 4.0;
                tick();
                short_core_reset(3, registered, slot);
            end
        join
        answered_by = address_edge + (reference_waits - 2) * hclk_period;
        $display("D5 counter read at a short core reset, %s: %s with %0d at %0.3f ns, rst_n low from %0.3f ns, answered by %0.3f ns in the reference read",
                 place, response_name(error), value, end_time, reset_fall_time, answered_by);
        if ((slot == 0) && !error) begin
            bench_fail($sformatf("D5 counter read at a short core reset, %s: OKAY with %0d, expected ERROR", place,
                                 value));
        end
        if (reset_fall_time >= answered_by) begin
            answered_places++;
            if (error) begin
                bench_fail($sformatf("D5 counter read answered before a short core reset, %s: ERROR, expected OKAY",
                                     place));
            end
        end
        if (!error && (value !== count)) begin
            bench_fail($sformatf("D5 counter read at a short core reset, %s: OKAY with %0d, expected the count %0d from before the reset",
                                 place, value, count));
        end

        // the next transfer at once, then after the resend
        ahb_read(12'h040, value, error);
        $display("D5 next counter read, %s: %s", place, response_name(error));
        if (registered && error) begin
            bench_fail($sformatf("D5 next counter read, %s: ERROR, expected OKAY", place));
        end
        hclk_wait(4);
        wait_resend();
        ahb_read(12'h040, value, error);
        if (error) begin
            bench_fail($sformatf("D5 counter read after the resend, %s: ERROR", place));
        end
        ahb_write(12'h000, 32'h0000_000E);
        ahb_expect(12'h000, 32'h0000_000E);
        sweep_wait();
        prediction_probe(1'b0);
        ahb_write(12'h000, 32'h0000_000F);
        prediction_probe(1'b1);
    endtask

    // D5: core resets of 3 clk cycles that the fabric side cannot see. The
    // core side must still end up with the programmed configuration.
    task automatic short_resets();
        // PRED_EN and COUNT_EN clear, port reset between hclk edges
        ahb_write(12'h000, 32'h0000_0006);
        ahb_write(12'h004, 32'h0000_2000);
        hclk_wait(4);
        short_core_reset(3, 1'b0);
        sweep_wait();
        wait_resend();
        ahb_expect(12'h000, 32'h0000_0006);
        ahb_expect(12'h004, 32'h0000_2000);
        prediction_probe(1'b0);
        counter_traffic();
        for (int n = 0; n < 8; n++) begin
            ahb_expect(12'h040 + 12'(4 * n), 32'h0);
        end

        // sweeps every 40 + 256 cycles, reset register between hclk edges
        ahb_write(12'h000, 32'h0000_000F);
        ahb_write(12'h004, 32'd40);
        hclk_wait(4);
        short_core_reset(3, 1'b1);
        model.set_prediction(PREDICT_UNKNOWN, 0);
        sweep_wait();
        wait_resend();
        ahb_expect(12'h000, 32'h0000_000F);
        ahb_expect(12'h004, 32'd40);
        check_sweep_period(40, 40, 900, 1'b0);
        ahb_write(12'h004, 32'h0010_0000);
        tick(300);
        model.set_prediction(PREDICT_ON, now());

        // a counter read in flight
        answered_places = 0;
        for (int slot = 0; slot < 3; slot++) begin
            read_at_short_reset(slot, 1'b0);
            read_at_short_reset(slot, 1'b1);
        end
        if (answered_places == 0) begin
            bench_fail("D5: no reset place came after the core's answer");
        end
    endtask

    // One transfer of the given type; returns its response and wait states
    task automatic typed_transfer(logic [1:0] trans, bit write, logic [11:0] addr, logic [31:0] wdata,
                                  output bit error, output logic [31:0] rdata, output int waits);
        bit aborted;
        ahb_transfer(write, addr, 3'b010, wdata, error, rdata, aborted, trans);
        waits = last_transfer_waits;
        if (aborted) begin
            bench_fail($sformatf("transfer type %0d at 0x%03h aborted", trans, addr));
        end
    endtask

    // SEQ is taken as NONSEQ, IDLE and BUSY with hsel are ignored
    task automatic bus_transfer_types();
        logic [31:0] value;
        bit          error;
        int          waits;

        typed_transfer(2'b11, 1'b1, 12'h00C, 32'h0000_00A5, error, value, waits);
        ahb_expect(12'h00C, 32'h0000_00A5);
        typed_transfer(2'b01, 1'b1, 12'h00C, 32'h0000_01FF, error, value, waits);
        if (error || (waits != 0)) begin
            bench_fail($sformatf("BUSY write: error %0b after %0d wait states, expected OKAY with none", error, waits));
        end
        ahb_expect(12'h00C, 32'h0000_00A5);
        typed_transfer(2'b00, 1'b1, 12'h00C, 32'h0000_0111, error, value, waits);
        if (error || (waits != 0)) begin
            bench_fail($sformatf("IDLE write: error %0b after %0d wait states, expected OKAY with none", error, waits));
        end
        ahb_expect(12'h00C, 32'h0000_00A5);
        typed_transfer(2'b11, 1'b0, 12'h00C, 32'h0, error, value, waits);
        if (error || (waits != 0) || (value !== 32'h0000_00A5)) begin
            bench_fail($sformatf("SEQ read of TABLE_INDEX: error %0b, %0d wait states, data %h", error, waits, value));
        end

        // core-side registers
        typed_transfer(2'b01, 1'b1, 12'h000, 32'h0000_0000, error, value, waits);
        typed_transfer(2'b00, 1'b1, 12'h004, 32'h0000_0010, error, value, waits);
        if (error || (waits != 0)) begin
            bench_fail($sformatf("IDLE write of CLEAR_INTERVAL: error %0b after %0d wait states", error, waits));
        end
        ahb_expect(12'h000, 32'h0000_000F);
        ahb_expect(12'h004, 32'h0010_0000);
        prediction_probe(1'b1);
        model.set_prediction(PREDICT_UNKNOWN, 0);
        typed_transfer(2'b11, 1'b1, 12'h000, 32'h0000_000E, error, value, waits);
        if (error || (waits == 0)) begin
            bench_fail($sformatf("SEQ write of CTRL: error %0b after %0d wait states, expected a core-side OKAY", error, waits));
        end
        if (!error) begin
            note_write(12'h000, 32'h0000_000E);
        end
        ahb_expect(12'h000, 32'h0000_000E);
        prediction_probe(1'b0);
        typed_transfer(2'b01, 1'b0, 12'h040, 32'h0, error, value, waits);
        if (error || (waits != 0)) begin
            bench_fail($sformatf("BUSY read of COUNT0: error %0b after %0d wait states", error, waits));
        end
        typed_transfer(2'b11, 1'b0, 12'h040, 32'h0, error, value, waits);
        if (error || (waits == 0)) begin
            bench_fail($sformatf("SEQ read of COUNT0: error %0b after %0d wait states", error, waits));
        end
        ahb_write(12'h000, 32'h0000_000F);
        prediction_probe(1'b1);
    endtask

    // The core keeps running through a fabric reset, so STATUS bit 0 reads
    // zero from the first transfer on and a core-side read gets OKAY.
    task automatic fabric_reset_status();
        logic [31:0] value;
        bit          error;
        fabric_reset(3);
        fork
            ahb_expect(12'h008, 32'h0, 32'h1);
            ahb_expect(12'h008, 32'h0, 32'h1);
            ahb_expect(12'h008, 32'h0, 32'h1);
            ahb_expect(12'h008, 32'h0, 32'h1);
            ahb_expect(12'h008, 32'h0, 32'h1);
            ahb_read(12'h04C, value, error);
        join
        if (error) begin
            bench_fail("COUNT3 read just after a fabric reset: ERROR response");
        end
        wait_resend();
        model.set_prediction(PREDICT_ON, now() + 8);
    endtask

    // ========================================================================
    // Training: sets, merging, confidence, queue drops, sweeps
    // ========================================================================

    // Store and load PCs of pair i never share a store-set word
    function automatic logic [11:0] pair_store_pc(int i);
        return {8'h10 + 8'(i), 2'(i % 4), 2'(i / 8)};
    endfunction

    function automatic logic [11:0] pair_load_pc(int i);
        return {8'h80 + 8'(i), 2'((i + 1) % 4), 2'(i % 4)};
    endfunction

    function automatic logic [31:0] pair_word(logic [11:0] store_pc, logic [11:0] load_pc, logic [1:0] confidence);
        return {1'b1, 1'b0, confidence, store_pc, 4'h0, load_pc};
    endfunction

    task automatic expect_pair_word(logic [11:0] load_pc, logic [31:0] expected);
        ahb_write(12'h00C, {23'h0, load_pc[8:0]});
        ahb_expect(12'h010, expected);
        ahb_expect(12'h014, 32'h0);
    endtask

    // Violations in successive cycles, each store flushing its own older load.
    // The load PCs share bank 3 with the dispatch that hold_bank drives.
    bit         hold_bank;
    logic [7:0] hold_age;

    always @(core_checked) begin
        if (hold_bank) begin
            put_dispatch(0, 1'b0, 12'hF03, hold_age);
        end
    end

    task automatic violation_burst(int count, logic [7:0] load_word, logic [7:0] store_word);
        logic [39:3] line;
        logic [7:0]  base;
        line = 37'h08_0000_0000 + 37'(load_word) * 37'd64;
        base = fresh_age();
        for (int k = 0; k < count; k++) begin
            put_dispatch(1, 1'b1, {store_word + 8'(k), 2'b00, 2'b01}, base + 8'(k));
            tick();
        end
        for (int k = 0; k < count; k += 2) begin
            put_load(0, line + 37'(k), 8'hFF, base + 8'(20 - k), {load_word + 8'(k), 2'b10, 2'b11}, 1'b1);
            put_load(1, line + 37'(k + 1), 8'hFF, base + 8'(19 - k), {load_word + 8'(k + 1), 2'b10, 2'b11}, 1'b1);
            tick();
        end
        tick(2);
        for (int k = 0; k < count + 2; k++) begin
            if (k < count) begin
                put_store(line + 37'(k), 8'h0F, base + 8'(k), {store_word + 8'(k), 2'b00, 2'b01});
                put_data(base + 8'(k), 64'(k));
            end
            tick();
            if (k >= 2) begin
                expect_flush(1, base + 8'(20 - (k - 2)), "violation burst");
            end
        end
        tick();
        put_commit(base + 8'd20);
        tick(4);
    endtask

    function automatic logic [11:0] burst_load_pc(logic [7:0] load_word, int k);
        return {load_word + 8'(k), 2'b10, 2'b11};
    endfunction

    function automatic logic [11:0] burst_store_pc(logic [7:0] store_word, int k);
        return {store_word + 8'(k), 2'b00, 2'b01};
    endfunction

    // Lookups with slot 1 losing to a slot-0 store, one group a cycle: a
    // lookup is made exactly when no sweep runs in its cycle 1
    task automatic sweep_lookups(int cycles, ref bit made [$]);
        logic [7:0] age;
        age = fresh_age();
        made.delete();
        for (int t = 0; t < cycles + 2; t++) begin
            if (t < cycles) begin
                put_dispatch(0, 1'b1, 12'h442, age);
                put_dispatch(1, 1'b0, 12'h452, age + 8'd1);
            end
            tick();
            if (t >= 2) begin
                made.push_back(seen.pred_wait[1]);
            end
        end
        put_squash(age);
        tick(4);
    endtask

    // Runs of lookups and of sweeps with their first cycles; the first and
    // last runs may be cut short
    function automatic void lookup_runs(bit made [$], int first_cycle, ref int lookups [$], ref int sweeps [$],
                                        ref int lookup_starts [$]);
        int length;
        lookups.delete();
        sweeps.delete();
        lookup_starts.delete();
        length = 1;
        for (int t = 1; t <= made.size(); t++) begin
            if ((t < made.size()) && (made[t] == made[t - 1])) begin
                length++;
            end else begin
                if (made[t - 1]) begin
                    lookups.push_back(length);
                    lookup_starts.push_back(first_cycle + t - length);
                end else begin
                    sweeps.push_back(length);
                end
                length = 1;
            end
        end
    endfunction

    task automatic check_sweep_period(int interval, int expect_gap, int cycles, bit write_interval = 1'b1);
        bit    made [$];
        int    lookups [$];
        int    sweeps [$];
        int    lookup_starts [$];
        int    first_cycle;
        string lengths;
        if (write_interval) begin
            ahb_write(12'h004, 32'(interval));
        end
        first_cycle = now() + 1;
        sweep_lookups(cycles, made);
        // back-to-back sweeps leave no lookup once the first has started
        if (expect_gap == 0) begin
            bit swept;
            int made_count;
            int first_made;
            swept      = 0;
            made_count = 0;
            first_made = -1;
            foreach (made[t]) begin
                swept = swept || !made[t];
                if (swept && made[t]) begin
                    made_count++;
                    if (first_made < 0) begin
                        first_made = first_cycle + t;
                    end
                end
            end
            if (!swept || (made_count != 0)) begin
                bench_fail($sformatf("CLEAR_INTERVAL %0d: lookups made in %0d cycles between sweeps, first in cycle %0d, expected none",
                                     interval, made_count, first_made));
            end
            return;
        end
        lookup_runs(made, first_cycle, lookups, sweeps, lookup_starts);
        if (made[0]) begin
            void'(lookups.pop_front());
            void'(lookup_starts.pop_front());
        end else begin
            void'(sweeps.pop_front());
        end
        if (made[$]) begin
            void'(lookups.pop_back());
            void'(lookup_starts.pop_back());
        end else begin
            void'(sweeps.pop_back());
        end
        if (sweeps.size() < 2) begin
            bench_fail($sformatf("CLEAR_INTERVAL %0d: %0d whole sweeps in %0d cycles", interval, sweeps.size(), cycles));
        end
        foreach (sweeps[i]) begin
            if (sweeps[i] != 256) begin
                bench_fail($sformatf("CLEAR_INTERVAL %0d: sweep of %0d cycles, expected 256", interval, sweeps[i]));
            end
        end
        foreach (lookups[i]) begin
            if (lookups[i] != expect_gap) begin
                bench_fail($sformatf("CLEAR_INTERVAL %0d: lookups made in %0d cycles from cycle %0d between sweeps, expected %0d",
                                     interval, lookups[i], lookup_starts[i], expect_gap));
            end
        end
        lengths = "";
        foreach (lookups[i]) begin
            lengths = {lengths, $sformatf(" %0d", lookups[i])};
        end
        $display("CLEAR_INTERVAL %0d: %0d sweeps of 256 cycles, lookup runs between them:%s", interval, sweeps.size(),
                 lengths);
    endtask

    task automatic run_train();
        logic [11:0] merge_load_pc;
        logic [11:0] merge_store_pc;
        logic [11:0] wrap_store_pc;
        logic [11:0] wrap_load_pc;
        logic [11:0] word_store_pc;
        logic [11:0] word_load_pc;
        bit          made [$];
        int          first_gap;
        int          write_start;
        int          write_end;
        int          lookup_start;

        drn_ready_level = 1'b1;
        core_reset();
        sweep_wait();

        // one new set for each of 32 pairs, numbered 0 to 31 from the reset
        for (int i = 0; i < 32; i++) begin
            train_pair(pair_store_pc(i), pair_load_pc(i), 37'h07_0000_0000 + 37'(i));
        end
        for (int i = 0; i < 32; i++) begin
            pair_probe(pair_store_pc(i), pair_load_pc(i), 1'b0, 1'b1, $sformatf("set %0d, store in slot 0", i));
            pair_probe(pair_store_pc(i), pair_load_pc(i), 1'b1, 1'b1, $sformatf("set %0d, store in slot 1", i));
            pair_probe(pair_store_pc(i), pair_load_pc(i), 1'b1, 1'b1, $sformatf("set %0d, store in slot 1", i), 42);
            pair_probe(pair_store_pc(i), pair_load_pc(i), 1'b1, 1'b1, $sformatf("set %0d, store in slot 1", i), 85);
            double_store_probe(pair_store_pc(i), pair_load_pc(i), $sformatf("set %0d, stores in both slots", i));
            pair_probe(pair_store_pc(i), pair_load_pc((i + 1) % 32), 1'b0, 1'b0,
                       $sformatf("set %0d against set %0d", i, (i + 1) % 32));
        end
        for (int i = 0; i < 32; i += 3) begin
            expect_pair_word(pair_load_pc(i), pair_word(pair_store_pc(i), pair_load_pc(i), 2'd0));
        end

        // both PCs have sets: both take the smaller one
        train_pair(pair_store_pc(3), pair_load_pc(9), 37'h07_0000_0100);
        pair_probe(pair_store_pc(3), pair_load_pc(9), 1'b0, 1'b1, "load 9 merged into set 3");
        pair_probe(pair_store_pc(9), pair_load_pc(9), 1'b0, 1'b0, "load 9 left set 9");
        pair_probe(pair_store_pc(3), pair_load_pc(3), 1'b0, 1'b1, "set 3 after the merge");
        expect_pair_word(pair_load_pc(9), pair_word(pair_store_pc(3), pair_load_pc(9), 2'd0));
        train_pair(pair_store_pc(20), pair_load_pc(5), 37'h07_0000_0101);
        pair_probe(pair_store_pc(20), pair_load_pc(5), 1'b0, 1'b1, "store 20 merged into set 5");
        pair_probe(pair_store_pc(20), pair_load_pc(20), 1'b0, 1'b0, "store 20 left set 20");
        pair_probe(pair_store_pc(5), pair_load_pc(5), 1'b0, 1'b1, "set 5 after the merge");

        // one PC has a set: the other joins it, and no set is opened
        merge_load_pc  = {8'hA0, 2'b00, 2'b11};
        merge_store_pc = {8'h30, 2'b01, 2'b10};
        train_pair(pair_store_pc(7), merge_load_pc, 37'h07_0000_0102);
        pair_probe(pair_store_pc(7), merge_load_pc, 1'b0, 1'b1, "new load joins set 7");
        train_pair(merge_store_pc, pair_load_pc(11), 37'h07_0000_0103);
        pair_probe(merge_store_pc, pair_load_pc(11), 1'b0, 1'b1, "new store joins set 11");

        // the set counter wrapped after 32 sets, so the next new set is 0
        wrap_store_pc = {8'h31, 2'b10, 2'b00};
        wrap_load_pc  = {8'hA1, 2'b01, 2'b01};
        train_pair(wrap_store_pc, wrap_load_pc, 37'h07_0000_0104);
        pair_probe(wrap_store_pc, wrap_load_pc, 1'b0, 1'b1, "pair after the wrap");
        pair_probe(pair_store_pc(0), wrap_load_pc, 1'b0, 1'b1, "set 0 again after the wrap");

        // both PCs in one store-set word, then set 1
        word_store_pc = {8'hC0, 2'b00, 2'b10};
        word_load_pc  = {8'hC0, 2'b11, 2'b10};
        train_pair(word_store_pc, word_load_pc, 37'h07_0000_0105);
        pair_probe(word_store_pc, word_load_pc, 1'b0, 1'b1, "pair in one store-set word");
        pair_probe(pair_store_pc(1), word_load_pc, 1'b0, 1'b1, "set 1 shared with the one-word pair");
        expect_pair_word(word_load_pc, pair_word(word_store_pc, word_load_pc, 2'd0));

        // confidence: the same pair raises it to 3, another pair lowers it
        // and takes the word once it is zero
        for (int n = 1; n <= 4; n++) begin
            train_pair(pair_store_pc(0), pair_load_pc(0), 37'h07_0000_0000);
            expect_pair_word(pair_load_pc(0), pair_word(pair_store_pc(0), pair_load_pc(0), 2'(n > 3 ? 3 : n)));
        end
        for (int n = 2; n >= -1; n--) begin
            train_pair(pair_store_pc(2), pair_load_pc(0), 37'h07_0000_0000);
            if (n >= 0) begin
                expect_pair_word(pair_load_pc(0), pair_word(pair_store_pc(0), pair_load_pc(0), 2'(n)));
            end else begin
                expect_pair_word(pair_load_pc(0), pair_word(pair_store_pc(2), pair_load_pc(0), 2'd0));
            end
        end

        // the queue holds four violations while dispatch keeps their bank busy
        counters_cleared();
        ahb_expect(12'h05C, 32'h0);
        hold_age  = fresh_age() + 8'd100;
        hold_bank = 1;
        tick(2);
        violation_burst(8, 8'hD0, 8'hE0);
        ahb_expect(12'h05C, 32'd4);
        hold_bank = 0;
        tick(60);
        for (int k = 0; k < 8; k++) begin
            expect_pair_word(burst_load_pc(8'hD0, k),
                             (k < 4) ? pair_word(burst_store_pc(8'hE0, k), burst_load_pc(8'hD0, k), 2'd0) : 32'h0);
        end
        pair_probe(burst_store_pc(8'hE0, 1), burst_load_pc(8'hD0, 1), 1'b0, 1'b1, "queued violation trained");
        pair_probe(burst_store_pc(8'hE0, 5), burst_load_pc(8'hD0, 5), 1'b0, 1'b0, "dropped violation");

        // TRAIN_EN clear: queued violations are still trained, new ones are
        // neither queued nor counted
        hold_bank = 1;
        tick(2);
        violation_burst(4, 8'hD8, 8'hE8);
        ahb_write(12'h000, 32'h0000_000D);
        violation_burst(6, 8'hDC, 8'hEC);
        ahb_expect(12'h05C, 32'd4);
        hold_bank = 0;
        tick(60);
        for (int k = 0; k < 4; k++) begin
            expect_pair_word(burst_load_pc(8'hD8, k),
                             pair_word(burst_store_pc(8'hE8, k), burst_load_pc(8'hD8, k), 2'd0));
        end
        for (int k = 0; k < 6; k++) begin
            expect_pair_word(burst_load_pc(8'hDC, k), 32'h0);
        end
        put_squash(hold_age);
        tick(4);
        ahb_write(12'h000, 32'h0000_000F);

        // periodic sweeps clear the store-set table and leave the violation table
        model.set_prediction(PREDICT_UNKNOWN, 0);
        pair_probe(pair_store_pc(4), pair_load_pc(4), 1'b0, 1'b1, "set 4 before a periodic sweep");
        check_sweep_period(40, 40, 900);
        pair_probe(pair_store_pc(4), pair_load_pc(4), 1'b0, 1'b0, "set 4 after a periodic sweep");
        expect_pair_word(pair_load_pc(4), pair_word(pair_store_pc(4), pair_load_pc(4), 2'd0));
        check_sweep_period(1, 1, 800);

        // CLEAR_EN clear: the running sweep ends, and no other starts
        ahb_write(12'h000, 32'h0000_000B);
        model.set_prediction(PREDICT_UNKNOWN, 0);
        tick(300);
        sweep_lookups(400, made);
        foreach (made[t]) begin
            if (!made[t]) begin
                bench_fail($sformatf("sweep with CLEAR_EN clear, lookup %0d of 400", t));
                break;
            end
        end

        // a smaller interval written during a count takes effect at once
        ahb_write(12'h004, 32'd3000);
        ahb_write(12'h000, 32'h0000_000F);
        model.set_prediction(PREDICT_UNKNOWN, 0);
        tick(400);
        lookup_start = now() + 1;
        fork
            sweep_lookups(300, made);
            begin
                hclk_wait(10);
                write_start = now();
                ahb_write(12'h004, 32'd100);
                write_end = now();
            end
        join
        first_gap = -1;
        foreach (made[t]) begin
            if (!made[t] && (first_gap < 0)) begin
                first_gap = lookup_start + t;
            end
        end
        if ((first_gap < write_start) || (first_gap > write_end + 3)) begin
            bench_fail($sformatf("interval cut to 100 after 400 cycles: write from cycle %0d to %0d, first sweep cycle %0d",
                                 write_start, write_end, first_gap));
        end
    endtask

    // An interval of zero gives sweeps back to back, every 256 cycles
    task automatic run_sweep();
        drn_ready_level = 1'b1;
        core_reset();
        sweep_wait();
        model.set_prediction(PREDICT_UNKNOWN, 0);
        check_sweep_period(0, 0, 800);
    endtask

    // ========================================================================
    // Bad inputs: D3, D4
    // ========================================================================

    function automatic bit has_text(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // Each case breaks one core rule, which the reference model must report.
    // None of these runs is a sign-off run: each must end in BENCH FAIL.
    task automatic run_bad_input(string name);
        logic [39:3] line;
        string       expected;
        logic [7:0]  lap_commits [$] = '{8'd110, 8'd210, 8'd254};

        line = 37'h1F_0000_0D00;
        drn_ready_level = 1'b0;
        core_reset();
        dispatch_stores(8'd10, 2, 12'h1F9);
        put_store(line, 8'hFF, 8'd10, 12'h1F9);
        put_data(8'd10, 64'h1);
        tick();

        case (name)
            "D3": begin
                // store 11 commits after its check, two cycles before its data
                expected = "store age 11 committed before its data";
                put_store(line + 37'd1, 8'hFF, 8'd11, 12'h1F9);
                tick(3);
                put_commit(8'd11);
                tick(2);
                put_data(8'd11, 64'h2);
                tick();
            end
            "D4_store": begin
                // wrong-path store 11 at st_ in the cycle after the squash of 11
                expected = "store age 11 in the shadow of squash 11";
                put_squash(8'd11);
                tick();
                put_store(line + 37'd1, 8'hFF, 8'd11, 12'h1F9);
                tick();
            end
            "D4_dispatch": begin
                // store 11 dispatched again in the squash cycle
                expected = "dispatch age 11 in the shadow of squash 11";
                put_squash(8'd11);
                put_dispatch(0, 1'b1, 12'h1FD, 8'd11);
                tick();
            end
            "D4_old_dispatch": begin
                // store 11 at st_ after the squash of 11, with only its old-path dispatch
                expected = "store age 11 at st_ with no dispatch since the squash of its age";
                put_squash(8'd11);
                tick(2);
                put_store(line + 37'd1, 8'hFF, 8'd11, 12'h1F9);
                tick();
            end
            "D4_resolved_dispatch": begin
                // store 10 resolved, squashed, then at st_ again with only its old-path dispatch
                expected = "store age 10 at st_ with no dispatch since the squash of its age";
                put_squash(8'd10);
                tick(2);
                put_store(line, 8'hFF, 8'd10, 12'h1F9);
                tick();
            end
            "D4_stale_dispatch": begin
                // store 10 commits and the ages wrap. Age 10 of the next lap
                // is squashed, never dispatched, and comes to st_.
                expected = "store age 10 at st_ with no dispatch of its age in flight";
                put_squash(8'd11);
                tick(2);
                put_commit(8'd10);
                tick();
                foreach (lap_commits[i]) begin
                    put_commit(lap_commits[i]);
                    tick();
                end
                put_squash(8'd5);
                tick(2);
                put_store(line + 37'd1, 8'hFF, 8'd10, 12'h1F9);
                tick();
            end
            default: begin
                bench_fail({"unknown bad input ", name});
                return;
            end
        endcase
        tick(8);

        if ((model.rules_broken.size() != 0) && has_text(model.rules_broken[0], expected)) begin
            $display("bad input %s: the reference model reports \"%s\", as it must", name, model.rules_broken[0]);
        end else begin
            bench_fail($sformatf("bad input %s: expected the rule \"%s\", %0d rules reported", name, expected,
                                 model.rules_broken.size()));
        end
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    string test_name;
    string case_name;
    int    seed;
    real   watchdog_ns;

    initial begin
        stage               = '0;
        drive               = '0;
        rst_n_level         = 1'b0;
        drn_ready_level     = 1'b1;
        hresetn_level       = 1'b0;
        hold_bank           = 0;
        hsel                = 1'b0;
        haddr               = '0;
        htrans              = 2'b00;
        hwrite              = 1'b0;
        hsize               = 3'b010;
        hwdata              = '0;
        ahb_armed           = 0;
        ahb_next_id         = 0;
        ahb_epoch           = 0;
        address_active      = 0;
        data_active         = 0;
        bus_ready_prev      = 1;
        bus_resp_prev       = 0;
        bus_rdata_prev      = '0;
        error_first_prev    = 0;
        wait_cycles         = 0;
        hreset_low_cycles   = 0;
        bench_errors        = 0;
        shadow_ctrl         = 32'h0000_000F;
        shadow_interval     = 24'h10_0000;
        reset_release_cycle = 0;
        counters_cleared();
        model = new();
        void'($value$plusargs("trace_from=%d", model.trace_from));
        void'($value$plusargs("trace_to=%d", model.trace_to));

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // both resets together, then the fabric side settles
        hclk_wait(4);
        hresetn_level = 1'b1;
        hclk_wait(2);

        case (test_name)
            "workload": run_workload();
            "random":   run_random(seed);
            "forward":  run_forward();
            "flush":    run_flush();
            "predict":  run_predict();
            "reset":    run_reset();
            "control":  run_control();
            "train":    run_train();
            "sweep":    run_sweep();
            "bad_input": run_bad_input(case_name);
            default:    bench_fail({"unknown test ", test_name});
        endcase

        tick(10);
        if ((model.errors == 0) && (bench_errors == 0)) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d model mismatches, %0d bench checks failed", model.errors, bench_errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        watchdog_ns = 30_000.0;
        #(watchdog_ns);
        $display("BENCH FAIL watchdog after %0.0f ns in test %s", watchdog_ns, test_name);
        $finish;
    end

endmodule
