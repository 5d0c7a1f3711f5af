// ============================================================================
// mdu_core_model.sv : random core traffic that keeps the interface rules
// ============================================================================

import mdu_tb_pkg::*;

class mdu_core_model;

    typedef struct {
        int          uid;
        logic [7:0]  age;
        bit          is_store;
        bit          bypass;
        logic [39:0] addr;
        logic [7:0]  mask;
        logic [11:0] pc;
        logic [63:0] data;
        int          dispatch_cycle;
        bit          predicted;
        bit          wait_store;
        logic [7:0]  wait_age;
        bit          needs_issue;
        int          issue_after;
        int          entries;
        bit          result_pending;
        int          issue_cycle;
        bit          done;
        bit          resolved;
        int          resolve_cycle;
        bit          data_sent;
        int          data_cycle;
    } operation_t;

    mdu_reference_model model;

    // ------------------------------------------------------------------------
    // Program and credits
    // ------------------------------------------------------------------------

    operation_t  ops [$];
    int          next_uid;
    logic [7:0]  next_age;
    int          lq_used;
    int          credit_return [int];
    int          queue_leave [int];
    int          issue_log [int];
    int          last_squash_cycle;
    logic [7:0]  last_squash_age;
    int          prev_squash_cycle;
    logic [7:0]  prev_squash_age;
    bit          st_ready_prev;

    // ------------------------------------------------------------------------
    // Traffic shape
    // ------------------------------------------------------------------------

    logic [39:3] lines [12];
    logic [11:0] load_pcs [10];
    logic [11:0] store_pcs [6];
    int          squash_permille;
    int          drain_ready_percent;
    int          store_percent;
    int          bypass_percent;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int loads_issued;
    int stores_resolved;
    int flushes_taken;
    int squashes_sent;
    int commits_sent;

    function new(mdu_reference_model reference);
        logic [39:3] base;
        model = reference;
        base  = {$urandom(), $urandom()};
        for (int i = 0; i < 12; i++) begin
            lines[i] = (i < 8) ? base + 37'(i) : {$urandom(), $urandom()};
        end
        for (int i = 0; i < 10; i++) begin
            load_pcs[i] = 12'($urandom());
        end
        for (int i = 0; i < 6; i++) begin
            store_pcs[i] = 12'($urandom());
        end
        // a store and a load PC in one bank at another word
        load_pcs[0]         = {store_pcs[0][11:4] + 8'd1, store_pcs[0][3:0]};
        squash_permille     = 6;
        drain_ready_percent = 85;
        store_percent       = 35;
        bypass_percent      = 60;
        loads_issued        = 0;
        stores_resolved     = 0;
        flushes_taken       = 0;
        squashes_sent       = 0;
        commits_sent        = 0;
        restart(0);
    endfunction

    // Called when the core leaves reset
    function void restart(int cycle);
        ops.delete();
        credit_return.delete();
        queue_leave.delete();
        issue_log.delete();
        next_uid          = 0;
        next_age          = model.have_commit ? model.last_commit_age + 8'd1 : 8'($urandom());
        lq_used           = 0;
        last_squash_cycle = -100;
        last_squash_age   = '0;
        prev_squash_cycle = -100;
        prev_squash_age   = '0;
        st_ready_prev     = 0;
    endfunction

    function logic [7:0] random_mask();
        int size;
        int offset;
        size   = 1 << ($urandom() % 4);
        offset = ($urandom() % (8 / size)) * size;
        return 8'(((1 << size) - 1) << offset);
    endfunction

    // The core leaves the access's byte offset in addr[2:0]
    function logic [2:0] first_byte(logic [7:0] mask);
        for (int b = 0; b < 8; b++) begin
            if (mask[b]) begin
                return 3'(b);
            end
        end
        return 3'd0;
    endfunction

    function int find_uid(int uid);
        foreach (ops[i]) begin
            if (ops[i].uid == uid) begin
                return i;
            end
        end
        return -1;
    endfunction

    function int find_store_age(logic [7:0] age);
        foreach (ops[i]) begin
            if (ops[i].is_store && (ops[i].age == age)) begin
                return i;
            end
        end
        return -1;
    endfunction

    function void give_back(int count, int cycle);
        if (credit_return.exists(cycle)) begin
            credit_return[cycle] += count;
        end else begin
            credit_return[cycle] = count;
        end
    endfunction

    // A commit or squash returns its credits in the cycle in which the loads
    // are still in the queue, so the queue check counts them apart.
    function void give_back_at_commit(int count, int cycle);
        give_back(count, cycle);
        if (queue_leave.exists(cycle)) begin
            queue_leave[cycle] += count;
        end else begin
            queue_leave[cycle] = count;
        end
    endfunction

    // Oldest load that has no result yet
    function int oldest_open_load();
        foreach (ops[i]) begin
            if (!ops[i].is_store && !ops[i].done) begin
                return ops[i].uid;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Inputs of one cycle
    // ------------------------------------------------------------------------

    function core_inputs_t plan(int cycle, bit allow_dispatch);
        core_inputs_t in;
        int           group;
        int           loads_this_cycle;
        int           leaving;

        in = '0;

        // credits back
        if (credit_return.exists(cycle)) begin
            lq_used -= credit_return[cycle];
            credit_return.delete(cycle);
        end
        leaving = 0;
        if (queue_leave.exists(cycle)) begin
            leaving = queue_leave[cycle];
            queue_leave.delete(cycle);
        end
        if ((cycle - last_squash_cycle > 4) && (lq_used + leaving != model.lq_count())) begin
            model.rule($sformatf("load queue holds %0d loads, core counts %0d credits in use and %0d leaving",
                                 model.lq_count(), lq_used, leaving));
        end

        // squash; older operations go on in the same cycle
        if ((ops.size() > 2) && (($urandom() % 1000) < squash_permille)) begin
            int first;
            first = 1 + ($urandom() % (ops.size() - 1));
            in.cmt.squash     = 1;
            in.cmt.squash_age = ops[first].age;
            for (int i = first; i < ops.size(); i++) begin
                if (ops[i].entries > 0) begin
                    give_back_at_commit(ops[i].entries, cycle + 1);
                end
            end
            next_age          = ops[first].age;
            while (ops.size() > first) begin
                void'(ops.pop_back());
            end
            prev_squash_cycle = last_squash_cycle;
            prev_squash_age   = last_squash_age;
            last_squash_cycle = cycle;
            last_squash_age   = in.cmt.squash_age;
            squashes_sent++;
        end

        // commit the finished prefix
        begin
            int finished;
            finished = 0;
            while (finished < ops.size()) begin
                operation_t op;
                bit         ready;
                op = ops[finished];
                if (op.is_store) begin
                    ready = op.resolved && (op.resolve_cycle + 3 <= cycle) && op.data_sent && (op.data_cycle < cycle);
                end else begin
                    ready = op.done && !op.needs_issue && !op.result_pending;
                end
                if (!ready) begin
                    break;
                end
                finished++;
            end
            if ((finished > 0) && (($urandom() % 100) < 70)) begin
                in.cmt.valid = 1;
                in.cmt.age   = ops[finished - 1].age;
                for (int i = 0; i < finished; i++) begin
                    if (ops[i].entries > 0) begin
                        give_back_at_commit(ops[i].entries, cycle + 1);
                    end
                end
                repeat (finished) begin
                    void'(ops.pop_front());
                end
                commits_sent++;
            end
        end

        // store address, in program order
        foreach (ops[i]) begin
            if (ops[i].is_store && !ops[i].resolved) begin
                if (st_ready_prev && (ops[i].dispatch_cycle >= 0) && (ops[i].dispatch_cycle + 3 <= cycle) &&
                    (($urandom() % 100) < 75)) begin
                    in.st.valid           = 1;
                    in.st.addr            = ops[i].addr;
                    in.st.mask            = ops[i].mask;
                    in.st.age             = ops[i].age;
                    in.st.pc              = ops[i].pc;
                    ops[i].resolved       = 1;
                    ops[i].resolve_cycle  = cycle;
                    stores_resolved++;
                end
                break;
            end
        end

        // store data, in program order and never ahead of the address
        foreach (ops[i]) begin
            if (ops[i].is_store && !ops[i].data_sent) begin
                if (ops[i].resolved && (($urandom() % 100) < 70)) begin
                    in.sd.valid       = 1;
                    in.sd.age         = ops[i].age;
                    in.sd.data        = ops[i].data;
                    ops[i].data_sent  = 1;
                    ops[i].data_cycle = cycle;
                end
                break;
            end
        end

        // loads
        loads_this_cycle = 0;
        begin
            bit older_store_open;
            older_store_open = 0;
            foreach (ops[i]) begin
                operation_t op;
                bit         allowed;
                op = ops[i];
                if (op.is_store) begin
                    if (!op.resolved) begin
                        older_store_open = 1;
                    end
                    continue;
                end
                if (loads_this_cycle == 2) begin
                    break;
                end
                if (!op.needs_issue || !op.predicted || (op.dispatch_cycle + 3 > cycle) || (op.issue_after > cycle)) begin
                    continue;
                end
                allowed = op.bypass ? 1 : !older_store_open;
                if (op.bypass && op.wait_store) begin
                    int named;
                    named = find_store_age(op.wait_age);
                    if ((named >= 0) && !ops[named].resolved) begin
                        allowed = 0;
                    end
                end
                if ((lq_used == ENTRIES - 1) && (op.uid != oldest_open_load())) begin
                    allowed = 0;
                end
                if (!allowed || (lq_used >= ENTRIES) || (($urandom() % 100) >= 60)) begin
                    continue;
                end
                in.ld[loads_this_cycle].valid  = 1;
                in.ld[loads_this_cycle].addr   = op.addr;
                in.ld[loads_this_cycle].mask   = op.mask;
                in.ld[loads_this_cycle].age    = op.age;
                in.ld[loads_this_cycle].pc     = op.pc;
                in.ld[loads_this_cycle].bypass = op.bypass;
                ops[i].needs_issue    = 0;
                ops[i].result_pending = 1;
                ops[i].issue_cycle    = cycle;
                ops[i].entries++;
                issue_log[cycle * 2 + loads_this_cycle] = op.uid;
                lq_used++;
                loads_issued++;
                loads_this_cycle++;
            end
        end

        // Dispatch waits out the squash cycle and the next, because new ages
        // restart at the squash age.
        group = $urandom() % 3;
        if (!allow_dispatch || (ops.size() > 40) || (cycle - last_squash_cycle <= 1)) begin
            group = 0;
        end
        for (int slot = 0; slot < group; slot++) begin
            operation_t op;
            op                = '{default: 0};
            op.uid            = next_uid++;
            op.age            = next_age;
            next_age          = next_age + 8'd1;
            op.is_store       = ($urandom() % 100) < store_percent;
            op.bypass         = !op.is_store && (($urandom() % 100) < bypass_percent);
            op.addr           = {lines[$urandom() % 12], 3'b000};
            op.mask           = random_mask();
            op.addr[2:0]      = first_byte(op.mask);
            op.pc             = op.is_store ? store_pcs[$urandom() % 6] : load_pcs[$urandom() % 10];
            op.data           = {$urandom(), $urandom()};
            op.dispatch_cycle = cycle;
            op.needs_issue    = !op.is_store;
            op.resolve_cycle  = -1;
            op.data_cycle     = -1;
            ops.push_back(op);
            in.disp.valid[slot] = 1;
            in.disp.store[slot] = op.is_store;
            in.disp.pc[slot]    = op.pc;
            in.disp.age[slot]   = op.age;
        end

        in.drn_ready = ($urandom() % 100) < drain_ready_percent;
        return in;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of one cycle
    // ------------------------------------------------------------------------

    function void observe(int cycle, core_outputs_t out);
        st_ready_prev = out.st_ready;

        // load results of cycle - 2
        for (int p = 0; p < 2; p++) begin
            int key;
            key = (cycle - 2) * 2 + p;
            if (issue_log.exists(key)) begin
                int index;
                index = find_uid(issue_log[key]);
                issue_log.delete(key);
                // a result of an issue that a flush dropped is not the replay's
                if ((index >= 0) && ops[index].result_pending && (ops[index].issue_cycle == cycle - 2)) begin
                    ops[index].result_pending = 0;
                    if (out.fwd[p].valid && !out.fwd[p].partial) begin
                        ops[index].done = 1;
                    end else begin
                        ops[index].needs_issue = 1;
                        ops[index].issue_after = cycle + 1 + ($urandom() % 4);
                    end
                    // a partial load leaves the queue with its result
                    if (out.fwd[p].partial && (ops[index].entries > 0)) begin
                        ops[index].entries--;
                        give_back(1, cycle + 1);
                    end
                end
            end
        end

        // flush
        if (out.flush_valid) begin
            bit ignored;
            ignored = ((cycle - last_squash_cycle <= 1) && age_at_or_younger(out.flush_age, last_squash_age)) ||
                      ((cycle - prev_squash_cycle <= 1) && age_at_or_younger(out.flush_age, prev_squash_age));
            if (!ignored) begin
                flushes_taken++;
                foreach (ops[i]) begin
                    if (!ops[i].is_store && ops[i].bypass && age_at_or_younger(ops[i].age, out.flush_age) &&
                        (ops[i].entries > 0 || ops[i].result_pending)) begin
                        if (ops[i].entries > 0) begin
                            give_back(ops[i].entries, cycle + 1);
                        end
                        ops[i].entries        = 0;
                        ops[i].done           = 0;
                        ops[i].result_pending = 0;
                        ops[i].needs_issue    = 1;
                        ops[i].issue_after    = cycle + 1;
                    end
                end
            end
        end

        // predictions of cycle - 2
        foreach (ops[i]) begin
            if ((ops[i].dispatch_cycle == cycle - 2) && !ops[i].predicted) begin
                ops[i].predicted = 1;
            end
        end
        for (int slot = 0; slot < 2; slot++) begin
            if (out.pred_valid[slot] && out.pred_wait[slot]) begin
                foreach (ops[i]) begin
                    if ((ops[i].dispatch_cycle == cycle - 2) && !ops[i].is_store &&
                        slot_of(i, cycle - 2) == slot) begin
                        ops[i].wait_store = 1;
                        ops[i].wait_age   = out.pred_store_age[slot];
                    end
                end
            end
        end
    endfunction

    function string describe_oldest();
        if (ops.size() == 0) begin
            return "none";
        end
        return $sformatf("age %0d store %0b bypass %0b dispatched %0d predicted %0b wait %0b on %0d needs issue %0b entries %0d pending %0b done %0b resolved %0b data %0b",
                         ops[0].age, ops[0].is_store, ops[0].bypass, ops[0].dispatch_cycle, ops[0].predicted,
                         ops[0].wait_store, ops[0].wait_age, ops[0].needs_issue, ops[0].entries,
                         ops[0].result_pending, ops[0].done, ops[0].resolved, ops[0].data_sent);
    endfunction

    // Slot of an operation within its dispatch group
    function int slot_of(int index, int cycle);
        int slot;
        slot = 0;
        for (int i = 0; i < index; i++) begin
            if (ops[i].dispatch_cycle == cycle) begin
                slot++;
            end
        end
        return slot;
    endfunction

endclass
