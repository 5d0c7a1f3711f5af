// ============================================================================
// mdu_reference_model.sv : cycle model of the MDU core-side ports
// ============================================================================

import mdu_tb_pkg::*;

class mdu_reference_model;

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    int cycle;
    int errors;
    int message_limit;
    int trace_from;
    int trace_to;
    bit armed;
    bit rst_n_prev;
    bit rst_n_prev2;
    bit rst_n_prev3;

    // Core rules broken so far, for the bad-input runs
    string rules_broken [$];

    // ------------------------------------------------------------------------
    // Buffers as seen from the ports
    // ------------------------------------------------------------------------

    store_record_t stores [int];
    load_record_t  loads [int];
    int            sab [$];
    int            lq [$];
    int            next_store_id;
    int            next_load_id;

    // ------------------------------------------------------------------------
    // Pipelines
    // ------------------------------------------------------------------------

    commit_port_t   cmt_prev;
    int             snapshot_prev [$];
    int             loads_prev [$];
    bit             store_prev_valid;
    int             store_prev_id;
    int             candidates_prev [$];
    bit             flush_prev_valid;
    logic [7:0]     flush_prev_age;
    bit             expect_flush_valid;
    logic [7:0]     expect_flush_age;
    forward_port_t  expect_fwd [2];
    int             expect_load [2];
    int             shadow_end [2];
    logic [7:0]     shadow_age [2];
    logic [7:0]     load_age_prev [2];
    logic [7:0]     load_age_prev2 [2];
    bit             pipe1_valid;
    dispatch_port_t pipe1_disp;
    int             pipe1_cycle;
    bit             pipe2_valid;
    dispatch_port_t pipe2_disp;
    int             pipe2_cycle;

    // ------------------------------------------------------------------------
    // Drain tracking
    // ------------------------------------------------------------------------

    bit          drn_valid_prev;
    bit          drn_ready_prev;
    logic [39:0] drn_addr_prev;
    logic [7:0]  drn_mask_prev;
    logic [63:0] drn_data_prev;
    int          last_transfer_cycle;
    int          stalled_head;

    // ------------------------------------------------------------------------
    // Core rules
    // ------------------------------------------------------------------------

    bit         st_ready_prev;
    bit         have_commit;
    logic [7:0] last_commit_age;
    bit         load_wait_valid [256];
    int         squashed_cycle;
    logic [7:0] squashed_age;
    logic [7:0] load_wait_store [256];

    // ------------------------------------------------------------------------
    // Prediction
    // ------------------------------------------------------------------------

    dispatch_record_t store_dispatch [int];
    dispatch_record_t store_dispatch_before [int];
    predict_mode_t    predict_mode;
    int               predict_certain_after;
    int               no_prediction_until;
    int               exact_after;

    // ------------------------------------------------------------------------
    // Event counts, as counters 0 to 6 see them
    // ------------------------------------------------------------------------

    int unsigned events [8];

    function new();
        cycle                 = 0;
        errors                = 0;
        message_limit         = 40;
        trace_from            = -1;
        trace_to              = -1;
        armed                 = 0;
        rst_n_prev            = 1'b1;
        rst_n_prev2           = 1'b1;
        rst_n_prev3           = 1'b1;
        next_store_id         = 0;
        next_load_id          = 0;
        predict_mode          = PREDICT_ON;
        predict_certain_after = 0;
        no_prediction_until   = 0;
        exact_after           = 0;
        clear_state();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string port, string what, logic [63:0] expected, logic [63:0] actual);
        errors++;
        if (errors <= message_limit) begin
            $display("BENCH FAIL cycle %0d %s: %s (expected %h, actual %h)",
                     cycle, port, what, expected, actual);
        end
    endfunction

    function void rule(string what);
        errors++;
        rules_broken.push_back($sformatf("cycle %0d: %s", cycle, what));
        if (errors <= message_limit) begin
            $display("BENCH FAIL cycle %0d bench rule: %s", cycle, what);
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    function void clear_state();
        sab.delete();
        lq.delete();
        stores.delete();
        loads.delete();
        cmt_prev            = '0;
        snapshot_prev.delete();
        loads_prev.delete();
        store_prev_valid    = 0;
        candidates_prev.delete();
        flush_prev_valid    = 0;
        expect_flush_valid  = 0;
        expect_fwd[0]       = '0;
        expect_fwd[1]       = '0;
        expect_load[0]      = -1;
        expect_load[1]      = -1;
        shadow_end[0]       = -1;
        shadow_end[1]       = -1;
        pipe1_valid         = 0;
        pipe2_valid         = 0;
        drn_valid_prev      = 0;
        drn_ready_prev      = 0;
        last_transfer_cycle = cycle;
        stalled_head        = -1;
        st_ready_prev       = 0;
        have_commit         = 0;
        squashed_cycle      = -1;
        store_dispatch.delete();
        store_dispatch_before.delete();
        for (int i = 0; i < 256; i++) begin
            load_wait_valid[i] = 0;
        end
        for (int i = 0; i < 8; i++) begin
            events[i] = 0;
        end
    endfunction

    function int sab_count();
        return sab.size();
    endfunction

    function int lq_count();
        return lq.size();
    endfunction

    function bit in_lq(int id);
        foreach (lq[i]) begin
            if (lq[i] == id) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // Core-side configuration known to the bench
    function void set_prediction(predict_mode_t mode, int certain_after);
        predict_mode          = mode;
        predict_certain_after = certain_after;
    endfunction

    // Port trace of one cycle, for +trace_from and +trace_to
    function void trace(core_inputs_t in, core_outputs_t out);
        $display("TRACE %0d rst %0b ld0 %0b a%0d %h m%h b%0b | ld1 %0b a%0d %h m%h b%0b | st %0b a%0d %h m%h | sd %0b a%0d | cmt %0b %0d sq %0b %0d | drdy %0b || fwd0 %0b a%0d h%0b p%0b fwd1 %0b a%0d h%0b p%0b | fl %0b %0d | drn %0b | rdy %0b | lq %0d sab %0d | disp %b st%b %h %h a%0d %0d pred %b %b %0d %0d",
                 cycle, in.rst_n, in.ld[0].valid, in.ld[0].age, in.ld[0].addr, in.ld[0].mask, in.ld[0].bypass,
                 in.ld[1].valid, in.ld[1].age, in.ld[1].addr, in.ld[1].mask, in.ld[1].bypass,
                 in.st.valid, in.st.age, in.st.addr, in.st.mask, in.sd.valid, in.sd.age,
                 in.cmt.valid, in.cmt.age, in.cmt.squash, in.cmt.squash_age, in.drn_ready,
                 out.fwd[0].valid, out.fwd[0].age, out.fwd[0].hit, out.fwd[0].partial,
                 out.fwd[1].valid, out.fwd[1].age, out.fwd[1].hit, out.fwd[1].partial,
                 out.flush_valid, out.flush_age, out.drn_valid, out.st_ready, lq.size(), sab.size(),
                 in.disp.valid, in.disp.store, in.disp.pc[0], in.disp.pc[1], in.disp.age[0], in.disp.age[1],
                 out.pred_valid, out.pred_wait, out.pred_store_age[0], out.pred_store_age[1]);
    endfunction

    // ------------------------------------------------------------------------
    // One core cycle: check outputs, then advance to the end of the cycle
    // ------------------------------------------------------------------------

    function void step(core_inputs_t in, core_outputs_t out);
        if ((cycle >= trace_from) && (cycle <= trace_to)) begin
            trace(in, out);
        end
        if (armed) begin
            check_outputs(in, out);
            check_core_rules(in);
        end

        if (!rst_n_prev) begin
            clear_state();
            armed               = 1;
            no_prediction_until = cycle + 256;
            exact_after         = cycle + 256;
        end else begin
            update(in, out);
        end

        st_ready_prev     = out.st_ready && armed;
        load_age_prev2[0] = load_age_prev[0];
        load_age_prev2[1] = load_age_prev[1];
        load_age_prev[0]  = in.ld[0].age;
        load_age_prev[1]  = in.ld[1].age;
        rst_n_prev3   = rst_n_prev2;
        rst_n_prev2   = rst_n_prev;
        rst_n_prev    = in.rst_n;
        cycle++;
    endfunction

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    function void check_outputs(core_inputs_t in, core_outputs_t out);
        bit in_reset;
        in_reset = !rst_n_prev2;

        // forwarding results
        for (int p = 0; p < 2; p++) begin
            string port;
            port = (p == 0) ? "fwd0" : "fwd1";
            if (out.fwd[p].valid !== expect_fwd[p].valid) begin
                fail({port, "_valid"}, "load result", expect_fwd[p].valid, out.fwd[p].valid);
            end
            if (out.fwd[p].hit !== expect_fwd[p].hit) begin
                fail({port, "_hit"}, "hit flag", expect_fwd[p].hit, out.fwd[p].hit);
            end
            if (out.fwd[p].partial !== expect_fwd[p].partial) begin
                fail({port, "_partial"}, "partial flag", expect_fwd[p].partial, out.fwd[p].partial);
            end
            if (out.fwd[p].data !== expect_fwd[p].data) begin
                fail({port, "_data"}, "forwarded bytes", expect_fwd[p].data, out.fwd[p].data);
            end

            // the age register follows ld*_age whether or not a load was there
            if (rst_n_prev2 && rst_n_prev3 && (out.fwd[p].age !== load_age_prev2[p])) begin
                fail({port, "_age"}, "ld_age two cycles before", load_age_prev2[p], out.fwd[p].age);
            end
        end

        // flush
        if (out.flush_valid !== expect_flush_valid) begin
            fail("flush_valid", "store check", expect_flush_valid, out.flush_valid);
        end else if (out.flush_age !== expect_flush_age) begin
            fail("flush_age", expect_flush_valid ? "oldest violating load" : "zero with no flush",
                 expect_flush_age, out.flush_age);
        end

        // prediction
        check_prediction(out);

        // store address buffer space
        if (in_reset && out.st_ready) begin
            fail("st_ready", "low during core reset", 0, 1);
        end
        if (rst_n_prev && rst_n_prev2 && (sab.size() <= ENTRIES - 2) && !out.st_ready) begin
            fail("st_ready", $sformatf("two or more entries free (%0d used)", sab.size()), 1, 0);
        end

        check_drain(out, in_reset);
    endfunction

    function void check_drain(core_outputs_t out, bit in_reset);
        if (in_reset) begin
            if (out.drn_valid) begin
                fail("drn_valid", "low during core reset", 0, 1);
            end
            return;
        end

        if (drn_valid_prev && !drn_ready_prev) begin
            if (!out.drn_valid) begin
                fail("drn_valid", "held until drn_ready", 1, 0);
            end else if ((out.drn_addr !== drn_addr_prev) || (out.drn_mask !== drn_mask_prev) ||
                         (out.drn_data !== drn_data_prev)) begin
                fail("drn_data", "stable while held", drn_data_prev, out.drn_data);
            end
        end

        if (out.drn_valid) begin
            if (sab.size() == 0) begin
                fail("drn_valid", "no store in the buffer", 0, 1);
            end else begin
                store_record_t head;
                head = stores[sab[0]];
                if (!head.committed || (head.commit_end > cycle - 1)) begin
                    fail("drn_valid", $sformatf("head store (age %0d) not committed", head.age), 0, 1);
                end else begin
                    if (out.drn_addr !== {head.addr[39:3], 3'b000}) begin
                        fail("drn_addr", "head store doubleword", {head.addr[39:3], 3'b000}, out.drn_addr);
                    end
                    if (out.drn_mask !== head.mask) begin
                        fail("drn_mask", "head store mask", head.mask, out.drn_mask);
                    end
                    if (out.drn_data !== head.data) begin
                        fail("drn_data", "head store data", head.data, out.drn_data);
                    end
                end
            end
        end else if (sab.size() != 0) begin
            store_record_t head;
            int since;
            head = stores[sab[0]];
            if (head.committed) begin
                since = (head.commit_end + 1 > last_transfer_cycle + 1) ? head.commit_end + 1
                                                                           : last_transfer_cycle + 1;
                if ((cycle - since >= 8) && (stalled_head != sab[0])) begin
                    stalled_head = sab[0];
                    fail("drn_valid", $sformatf("committed store (age %0d) not offered", head.age), 1, 0);
                end
            end
        end
    endfunction

    function void check_prediction(core_outputs_t out);
        logic [1:0]     expect_valid;
        dispatch_port_t disp;
        int             lookup;

        for (int i = 0; i < 2; i++) begin
            if (!out.pred_wait[i] && (out.pred_store_age[i] !== 8'h00)) begin
                fail(i == 0 ? "pred_store_age0" : "pred_store_age1", "zero without a wait", 0, out.pred_store_age[i]);
            end
        end

        expect_valid = pipe2_valid ? pipe2_disp.valid : 2'b00;
        if (out.pred_valid !== expect_valid) begin
            fail("pred_valid", "dispatch two cycles before", expect_valid, out.pred_valid);
            return;
        end
        if (!pipe2_valid) begin
            return;
        end
        disp   = pipe2_disp;
        lookup = pipe2_cycle;

        for (int i = 0; i < 2; i++) begin
            if (expect_valid[i] && out.pred_wait[i]) begin
                check_named_store(i, disp, lookup, out.pred_store_age[i]);
            end
        end

        // slot 1 loses a lookup in a shared bank at another word
        if ((disp.valid == 2'b11) && (pc_bank(disp.pc[0]) == pc_bank(disp.pc[1])) &&
            (pc_word(disp.pc[0]) != pc_word(disp.pc[1])) && !disp.store[1] &&
            (predict_mode == PREDICT_ON) && (lookup > predict_certain_after) && (lookup > exact_after)) begin
            if (out.pred_wait[1] !== disp.store[0]) begin
                fail("pred_wait[1]", "slot 1 lost its lookup", disp.store[0], out.pred_wait[1]);
            end else if (disp.store[0] && (out.pred_store_age[1] !== disp.age[0])) begin
                fail("pred_store_age1", "slot 0 store after a lost lookup", disp.age[0], out.pred_store_age[1]);
            end
        end
    endfunction

    function void check_named_store(int slot, dispatch_port_t disp, int lookup, logic [7:0] named);
        string port;
        port = (slot == 0) ? "pred_wait[0]" : "pred_wait[1]";

        if (disp.store[slot]) begin
            fail(port, "wait given to a store", 0, 1);
            return;
        end
        if (lookup <= no_prediction_until) begin
            fail(port, "prediction during the sweep after reset", 0, 1);
            return;
        end
        if ((predict_mode == PREDICT_OFF) && (lookup > predict_certain_after)) begin
            fail(port, "prediction while PRED_EN is clear", 0, 1);
            return;
        end
        if (!age_older(named, disp.age[slot])) begin
            fail(port, $sformatf("named store age %0d not older than load %0d", named, disp.age[slot]),
                 disp.age[slot], named);
            return;
        end
        if ((slot == 1) && disp.valid[0] && disp.store[0] && (named == disp.age[0])) begin
            return;
        end
        if (!store_dispatch.exists(int'(named))) begin
            fail(port, $sformatf("names store age %0d that was never dispatched", named), 0, named);
            return;
        end
        begin
            string problem;
            problem = named_store_problem(store_dispatch[int'(named)], named, lookup);
            // a new path may have dispatched the age again since the lookup
            if ((problem != "") && store_dispatch_before.exists(int'(named)) &&
                (named_store_problem(store_dispatch_before[int'(named)], named, lookup) == "")) begin
                problem = "";
            end
            if (problem != "") begin
                fail(port, problem, 0, named);
            end
        end
    endfunction

    function string named_store_problem(dispatch_record_t record, logic [7:0] named, int lookup);
        if (record.dispatch_cycle >= lookup) begin
            return $sformatf("names store age %0d dispatched later", named);
        end else if ((record.resolve_cycle >= 0) && (record.resolve_cycle <= lookup)) begin
            return $sformatf("names store age %0d resolved in cycle %0d, lookup %0d", named, record.resolve_cycle, lookup);
        end else if ((record.squash_end >= 0) && (record.squash_end <= lookup)) begin
            return $sformatf("names store age %0d removed by a squash", named);
        end
        return "";
    endfunction

    // ------------------------------------------------------------------------
    // Rules the core keeps (guards on the bench itself)
    // ------------------------------------------------------------------------

    function void check_core_rules(core_inputs_t in);
        bit any_valid;
        any_valid = in.ld[0].valid || in.ld[1].valid || in.st.valid || in.sd.valid ||
                    (in.disp.valid != 2'b00) || in.cmt.valid || in.cmt.squash;

        if (any_valid && (!in.rst_n || !rst_n_prev)) begin
            rule("valid input before the second cycle out of reset");
            return;
        end
        if (!in.rst_n || !rst_n_prev) begin
            return;
        end

        // store address port
        if (in.st.valid) begin
            if (!st_ready_prev) begin
                rule($sformatf("store age %0d offered without st_ready", in.st.age));
            end
            if ((sab.size() != 0) && !stores[sab[$]].committed &&
                !age_older(stores[sab[$]].age, in.st.age)) begin
                rule($sformatf("store age %0d after store age %0d", in.st.age, stores[sab[$]].age));
            end
            // only the store's own dispatch counts, never one of a squashed path
            if (!store_dispatch.exists(int'(in.st.age))) begin
                rule($sformatf("store age %0d at st_ with no dispatch of its age in flight", in.st.age));
            end else if (store_dispatch[int'(in.st.age)].dispatch_cycle > cycle - 3) begin
                rule($sformatf("store age %0d at st_ before its prediction left pred_", in.st.age));
            end else if (store_dispatch[int'(in.st.age)].squash_end >= 0) begin
                rule($sformatf("store age %0d at st_ with no dispatch since the squash of its age", in.st.age));
            end
        end

        // predicted waits are honoured
        for (int p = 0; p < 2; p++) begin
            if (in.ld[p].valid && load_wait_valid[in.ld[p].age]) begin
                logic [7:0] named;
                named = load_wait_store[in.ld[p].age];
                if (store_dispatch.exists(int'(named)) && !(in.st.valid && (in.st.age == named))) begin
                    dispatch_record_t record;
                    record = store_dispatch[int'(named)];
                    if ((record.resolve_cycle < 0) && (record.squash_end < 0)) begin
                        rule($sformatf("load age %0d issued before its predicted store %0d",
                                       in.ld[p].age, named));
                    end
                end
            end
        end

        // commit and squash
        if (in.cmt.valid) begin
            if (have_commit && !age_at_or_younger(in.cmt.age, last_commit_age)) begin
                rule($sformatf("cmt_age %0d moved back from %0d", in.cmt.age, last_commit_age));
            end
            foreach (sab[i]) begin
                store_record_t s;
                s = stores[sab[i]];
                if (!s.committed && age_at_or_younger(in.cmt.age, s.age)) begin
                    if (s.port_cycle > cycle - 3) begin
                        rule($sformatf("store age %0d committed before its check ended", s.age));
                    end
                    if (!s.has_data || (s.data_cycle >= cycle)) begin
                        rule($sformatf("store age %0d committed before its data", s.age));
                    end
                end
            end
            if (in.st.valid && age_at_or_younger(in.cmt.age, in.st.age)) begin
                rule($sformatf("store age %0d committed as it resolves", in.st.age));
            end
        end
        // no operation of the squashed ages in cycles c and c + 1 of a squash
        if (in.cmt.squash) begin
            shadow_end[1] = shadow_end[0];
            shadow_age[1] = shadow_age[0];
            shadow_end[0] = cycle + 1;
            shadow_age[0] = in.cmt.squash_age;
        end
        for (int k = 0; k < 2; k++) begin
            if (cycle <= shadow_end[k]) begin
                for (int p = 0; p < 2; p++) begin
                    if (in.ld[p].valid && age_at_or_younger(in.ld[p].age, shadow_age[k])) begin
                        rule($sformatf("load age %0d in the shadow of squash %0d", in.ld[p].age, shadow_age[k]));
                    end
                end
                if (in.st.valid && age_at_or_younger(in.st.age, shadow_age[k])) begin
                    rule($sformatf("store age %0d in the shadow of squash %0d", in.st.age, shadow_age[k]));
                end
                if (in.sd.valid && age_at_or_younger(in.sd.age, shadow_age[k])) begin
                    rule($sformatf("store data age %0d in the shadow of squash %0d", in.sd.age, shadow_age[k]));
                end
                for (int i = 0; i < 2; i++) begin
                    if (in.disp.valid[i] && age_at_or_younger(in.disp.age[i], shadow_age[k])) begin
                        rule($sformatf("dispatch age %0d in the shadow of squash %0d", in.disp.age[i], shadow_age[k]));
                    end
                end
            end
        end
        if (in.cmt.squash) begin
            logic [7:0] committed_age;
            bit         committed_known;
            committed_known = have_commit || in.cmt.valid;
            committed_age   = in.cmt.valid ? in.cmt.age : last_commit_age;
            if (committed_known && !age_older(committed_age, in.cmt.squash_age)) begin
                rule($sformatf("squash age %0d removes committed age %0d", in.cmt.squash_age, committed_age));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // State update at the end of the cycle
    // ------------------------------------------------------------------------

    function void update(core_inputs_t in, core_outputs_t out);
        int            snapshot [$];
        int            candidates [$];
        int            loads_now [$];
        int            store_id;
        bit            flush_now_valid;
        logic [7:0]    flush_now_age;
        bit            new_flush_valid;
        logic [7:0]    new_flush_age;
        forward_port_t next_fwd [2];
        int            next_load [2];

        // what cycle 1 compares against
        snapshot = sab;
        if (in.st.valid) begin
            foreach (lq[i]) begin
                load_record_t l;
                l = loads[lq[i]];
                if (l.bypass && age_older(in.st.age, l.age) && overlaps(in.st.addr, in.st.mask, l.addr, l.mask)) begin
                    candidates.push_back(lq[i]);
                end
            end
        end

        // registered commit, then squash
        if (cmt_prev.valid) begin
            apply_commit(cmt_prev.age);
        end
        if (cmt_prev.squash) begin
            apply_squash(cmt_prev.squash_age, cycle - 1);
        end

        // flush of this cycle
        flush_now_valid = expect_flush_valid;
        flush_now_age   = expect_flush_age;
        if (flush_now_valid) begin
            int kept [$];
            foreach (lq[i]) begin
                load_record_t l;
                l = loads[lq[i]];
                if (!(l.bypass && age_at_or_younger(l.age, flush_now_age))) begin
                    kept.push_back(lq[i]);
                end
            end
            lq = kept;
        end

        // drain transfer
        if (out.drn_valid && in.drn_ready && (sab.size() != 0) && stores[sab[0]].committed) begin
            void'(sab.pop_front());
            last_transfer_cycle = cycle;
            events[4]++;
        end

        // store check select (cycle 2 of the store of the previous cycle)
        new_flush_valid = 0;
        new_flush_age   = '0;
        if (store_prev_valid) begin
            int         best;
            logic [7:0] best_distance;
            best = -1;
            foreach (candidates_prev[i]) begin
                if (in_lq(candidates_prev[i])) begin
                    logic [7:0] distance;
                    distance = loads[candidates_prev[i]].age - stores[store_prev_id].age;
                    if ((best < 0) || (distance < best_distance)) begin
                        best          = candidates_prev[i];
                        best_distance = distance;
                    end
                end
            end
            if (best >= 0) begin
                new_flush_valid = 1;
                new_flush_age   = loads[best].age;
            end
        end

        // A partial result takes its load out of the queue at the end of the
        // cycle, after the store check select of this cycle has seen it.
        for (int p = 0; p < 2; p++) begin
            if ((expect_load[p] >= 0) && expect_fwd[p].partial) begin
                int kept [$];
                foreach (lq[i]) begin
                    if (lq[i] != expect_load[p]) begin
                        kept.push_back(lq[i]);
                    end
                end
                lq = kept;
            end
        end

        // load results (cycle 2 of the loads of the previous cycle)
        next_fwd[0] = '0;
        next_fwd[1] = '0;
        next_load[0] = -1;
        next_load[1] = -1;
        foreach (loads_prev[i]) begin
            load_record_t  l;
            forward_port_t result;
            bit            suppressed;
            l          = loads[loads_prev[i]];
            suppressed = l.bypass &&
                         ((flush_prev_valid && age_at_or_younger(l.age, flush_prev_age)) ||
                          (flush_now_valid && age_at_or_younger(l.age, flush_now_age)) ||
                          (new_flush_valid && age_at_or_younger(l.age, new_flush_age)));
            result = compute_result(l);
            result.valid = !suppressed;
            next_fwd[l.port]  = result;
            next_load[l.port] = loads_prev[i];
        end

        // new store, data and loads
        store_id = -1;
        if (in.st.valid) begin
            store_record_t s;
            s.addr       = in.st.addr;
            s.mask       = in.st.mask;
            s.age        = in.st.age;
            s.pc         = in.st.pc;
            s.port_cycle = cycle;
            s.has_data   = 0;
            s.data_cycle = -1;
            s.data       = '0;
            s.committed  = 0;
            s.commit_end = -1;
            s.squashed   = 0;
            s.squash_end = -1;
            store_id     = next_store_id++;
            stores[store_id] = s;
            sab.push_back(store_id);
            if (store_dispatch.exists(int'(in.st.age)) && (store_dispatch[int'(in.st.age)].resolve_cycle < 0)) begin
                store_dispatch[int'(in.st.age)].resolve_cycle = cycle;
            end
        end
        if (in.sd.valid) begin
            int target;
            target = -1;
            foreach (sab[i]) begin
                if ((target < 0) && !stores[sab[i]].has_data) begin
                    target = sab[i];
                end
            end
            if (target < 0) begin
                rule($sformatf("store data age %0d with no store waiting for data", in.sd.age));
            end else if (stores[target].age != in.sd.age) begin
                rule($sformatf("store data age %0d, oldest store without data is %0d", in.sd.age, stores[target].age));
            end else begin
                stores[target].has_data   = 1;
                stores[target].data_cycle = cycle;
                stores[target].data       = in.sd.data;
            end
        end
        for (int p = 0; p < 2; p++) begin
            if (in.ld[p].valid) begin
                load_record_t l;
                int           id;
                l.addr       = in.ld[p].addr;
                l.mask       = in.ld[p].mask;
                l.age        = in.ld[p].age;
                l.pc         = in.ld[p].pc;
                l.bypass     = in.ld[p].bypass;
                l.port       = p;
                l.port_cycle = cycle;
                id           = next_load_id++;
                loads[id]    = l;
                loads_now.push_back(id);
                if (!(l.bypass && flush_now_valid && age_at_or_younger(l.age, flush_now_age))) begin
                    lq.push_back(id);
                end
            end
        end
        if (lq.size() > ENTRIES) begin
            rule($sformatf("load issued into a full load queue (%0d loads)", lq.size()));
        end
        if (sab.size() > ENTRIES) begin
            rule($sformatf("store written into a full buffer (%0d stores)", sab.size()));
        end
        if (out.st_ready && rst_n_prev && (sab.size() > ENTRIES - 1)) begin
            fail("st_ready", $sformatf("high with %0d entries used after this cycle", sab.size()), 0, 1);
        end

        // events seen at the ports
        for (int p = 0; p < 2; p++) begin
            if (out.fwd[p].valid) begin
                events[0]++;
                if (out.fwd[p].hit) begin
                    events[1]++;
                end
                if (out.fwd[p].partial) begin
                    events[2]++;
                end
            end
            if (out.pred_valid[p] && out.pred_wait[p]) begin
                events[5]++;
            end
        end
        if (out.flush_valid) begin
            events[3]++;
        end
        // a lookup is made only with predictions on and no sweep
        if ((in.disp.valid == 2'b11) && (pc_bank(in.disp.pc[0]) == pc_bank(in.disp.pc[1])) &&
            (pc_word(in.disp.pc[0]) != pc_word(in.disp.pc[1])) && (cycle > no_prediction_until) &&
            (predict_mode != PREDICT_OFF)) begin
            events[6]++;
        end

        // dispatch records and predicted waits
        for (int i = 0; i < 2; i++) begin
            if (in.disp.valid[i] && in.disp.store[i]) begin
                dispatch_record_t record;
                record.dispatch_cycle = cycle;
                record.resolve_cycle  = -1;
                record.squash_end     = -1;
                if (store_dispatch.exists(int'(in.disp.age[i]))) begin
                    store_dispatch_before[int'(in.disp.age[i])] = store_dispatch[int'(in.disp.age[i])];
                end
                store_dispatch[int'(in.disp.age[i])] = record;
            end
            if (in.disp.valid[i] && !in.disp.store[i]) begin
                load_wait_valid[in.disp.age[i]] = 0;
            end
            // a load that a squash removed waits for nothing
            if (pipe2_valid && pipe2_disp.valid[i] && !pipe2_disp.store[i] && out.pred_valid[i] && out.pred_wait[i] &&
                !((pipe2_cycle < squashed_cycle) && age_at_or_younger(pipe2_disp.age[i], squashed_age))) begin
                load_wait_valid[pipe2_disp.age[i]] = 1;
                load_wait_store[pipe2_disp.age[i]] = out.pred_store_age[i];
            end
        end
        if (in.cmt.valid) begin
            have_commit     = 1;
            last_commit_age = in.cmt.age;
        end

        // drain history
        drn_valid_prev = out.drn_valid;
        drn_ready_prev = in.drn_ready;
        drn_addr_prev  = out.drn_addr;
        drn_mask_prev  = out.drn_mask;
        drn_data_prev  = out.drn_data;

        // shift the pipelines
        snapshot_prev = snapshot;
        if (store_id >= 0) begin
            snapshot_prev.push_back(store_id);
        end
        loads_prev         = loads_now;
        store_prev_valid   = in.st.valid;
        store_prev_id      = store_id;
        candidates_prev       = candidates;
        flush_prev_valid   = flush_now_valid;
        flush_prev_age     = flush_now_age;
        expect_flush_valid = new_flush_valid;
        expect_flush_age   = new_flush_age;
        expect_fwd[0]      = next_fwd[0];
        expect_fwd[1]      = next_fwd[1];
        expect_load[0]     = next_load[0];
        expect_load[1]     = next_load[1];
        pipe2_valid        = pipe1_valid;
        pipe2_disp         = pipe1_disp;
        pipe2_cycle        = pipe1_cycle;
        pipe1_valid        = 1;
        pipe1_disp         = in.disp;
        pipe1_cycle        = cycle;
        cmt_prev           = in.cmt;
    endfunction

    // ------------------------------------------------------------------------
    // Commit and squash, taking effect at the end of this cycle
    // ------------------------------------------------------------------------

    function void apply_commit(logic [7:0] age);
        int kept [$];
        int retired [$];
        foreach (lq[i]) begin
            if (!age_at_or_younger(age, loads[lq[i]].age)) begin
                kept.push_back(lq[i]);
            end
        end
        lq = kept;
        foreach (sab[i]) begin
            if (!stores[sab[i]].committed && age_at_or_younger(age, stores[sab[i]].age)) begin
                stores[sab[i]].committed  = 1;
                stores[sab[i]].commit_end = cycle;
            end
        end

        // Dispatch records of committed ages are retired. Ages wrap every 256,
        // so a record kept past its commit would stand for a later store of
        // the same age that was never dispatched.
        foreach (store_dispatch[key]) begin
            if (age_at_or_younger(age, 8'(key))) begin
                retired.push_back(key);
            end
        end
        foreach (retired[i]) begin
            store_dispatch.delete(retired[i]);
            store_dispatch_before.delete(retired[i]);
        end
        for (int back = 0; back < 128; back++) begin
            load_wait_valid[age - 8'(back)] = 0;
        end
    endfunction

    function void apply_squash(logic [7:0] age, int squash_cycle);
        int kept_loads [$];
        int kept_stores [$];
        squashed_cycle = squash_cycle;
        squashed_age   = age;
        for (int a = 0; a < 256; a++) begin
            if (age_at_or_younger(8'(a), age)) begin
                load_wait_valid[a] = 0;
            end
        end
        foreach (lq[i]) begin
            load_record_t l;
            l = loads[lq[i]];
            if (!((l.port_cycle < squash_cycle) && age_at_or_younger(l.age, age))) begin
                kept_loads.push_back(lq[i]);
            end
        end
        lq = kept_loads;
        foreach (sab[i]) begin
            store_record_t s;
            s = stores[sab[i]];
            if (!s.committed && (s.port_cycle < squash_cycle) && age_at_or_younger(s.age, age)) begin
                stores[sab[i]].squashed   = 1;
                stores[sab[i]].squash_end = cycle;
            end else begin
                kept_stores.push_back(sab[i]);
            end
        end
        sab = kept_stores;

        // Every dispatch of a squashed age before the squash is retired,
        // whether its store resolved or not. A store that resolved at st_ in
        // the squash cycle or later survives, and so does its dispatch.
        foreach (store_dispatch[key]) begin
            if ((store_dispatch[key].dispatch_cycle < squash_cycle) && (store_dispatch[key].squash_end < 0) &&
                age_at_or_younger(8'(key), age) && (store_dispatch[key].resolve_cycle < squash_cycle)) begin
                store_dispatch[key].squash_end = cycle;
            end
        end
        foreach (store_dispatch_before[key]) begin
            if ((store_dispatch_before[key].dispatch_cycle < squash_cycle) && (store_dispatch_before[key].squash_end < 0) &&
                age_at_or_younger(8'(key), age) && (store_dispatch_before[key].resolve_cycle < squash_cycle)) begin
                store_dispatch_before[key].squash_end = cycle;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Per-byte forwarding result of one load
    // ------------------------------------------------------------------------

    function forward_port_t compute_result(load_record_t l);
        forward_port_t result;
        bit            every_byte;
        bit            any_byte;
        bit            every_data;
        int            load_cycle;

        load_cycle = l.port_cycle;
        result     = '0;
        result.age = l.age;
        every_byte = 1;
        any_byte   = 0;
        every_data = 1;

        for (int b = 0; b < 8; b++) begin
            if (l.mask[b]) begin
                int supplier;
                supplier = -1;
                foreach (snapshot_prev[i]) begin
                    store_record_t s;
                    bit            older;
                    s = stores[snapshot_prev[i]];
                    if (s.squashed && (s.squash_end <= load_cycle + 1)) begin
                        continue;
                    end
                    if ((s.addr[39:3] != l.addr[39:3]) || !s.mask[b]) begin
                        continue;
                    end
                    older = (s.committed && (s.commit_end < load_cycle)) || age_older(s.age, l.age);
                    if (older) begin
                        supplier = snapshot_prev[i];
                    end
                end
                if (supplier < 0) begin
                    every_byte = 0;
                end else begin
                    any_byte = 1;
                    if (stores[supplier].has_data && (stores[supplier].data_cycle <= load_cycle)) begin
                        result.data[8*b +: 8] = stores[supplier].data[8*b +: 8];
                    end else begin
                        every_data = 0;
                    end
                end
            end
        end

        result.hit     = (l.mask != 8'h00) && every_byte && every_data;
        result.partial = any_byte && !result.hit;
        return result;
    endfunction

endclass
