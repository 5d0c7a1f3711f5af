-- =====================================================================
-- mdu_pipeline.m
-- MDU pipelines and tables, cycle by cycle
-- =====================================================================

const
  ENTRIES         : 2;
  PORTS           : 1;
  AGES            : 8;
  WINDOW          : 2;

  -- 2 is the corrected squash rule, 0 the rule as first written
  NEW_PATH_GAP    : 2;
  -- 1 frees the queue entry of a load that returns partial
  PARTIAL_RELEASE : 1;
  SQUASHES        : 1;
  MAIN_LOADS      : 0;
  WHOLE_WORDS     : 0;
  -- 1 keeps the last queue credit for the oldest load without a result
  RESERVE_OLDEST  : 1;
  -- 1 keeps a queue entry written at the end of cycle 1 out of the select
  FRESH_MASK      : 1;
  BROKEN_RULE     : 0;

type
  age_t    : 0..AGES-1;
  lane_t   : 0..1;
  mask_t   : 1..3;
  bit_t    : 0..1;
  entry_t  : 0..ENTRIES-1;
  count_t  : 0..ENTRIES;
  port_t   : 0..PORTS-1;
  kind_t   : enum { Load, Store };
  state_t  : enum { Waiting, Sent, Done };
  source_t : enum { Memory, Forward, NoData, Masked };
  expect_t : enum { Want, Optional, Forbid };
  phase_t  : enum { P_commit, P_dispatch, P_store, P_load };

  -- core side
  op_t : record
    present : boolean;
    kind    : kind_t;
    mask    : mask_t;
    bypass  : boolean;
    value   : bit_t;
    state   : state_t;
    since   : 0..3;
    held    : count_t;
    result  : array [lane_t] of bit_t;
  end;

  expect_slot_t : record
    valid  : boolean;
    age    : age_t;
    status : expect_t;
  end;

  -- MDU side
  sab_t : record
    age       : age_t;
    mask      : mask_t;
    committed : boolean;
    hasdata   : boolean;
    value     : bit_t;
    fresh     : boolean;
  end;

  lq_t : record
    valid  : boolean;
    age    : age_t;
    mask   : mask_t;
    bypass : boolean;
    fresh  : boolean;
  end;

  load_a_t : record
    valid  : boolean;
    age    : age_t;
    mask   : mask_t;
    bypass : boolean;
    linked : boolean;
    entry  : entry_t;
    source : array [lane_t] of source_t;
    value  : array [lane_t] of bit_t;
  end;

  load_b_t : record
    valid   : boolean;
    age     : age_t;
    mask    : mask_t;
    bypass  : boolean;
    linked  : boolean;
    entry   : entry_t;
    hit     : boolean;
    partial : boolean;
    value   : array [lane_t] of bit_t;
  end;

  check_t : record
    valid : boolean;
    age   : age_t;
    match : array [entry_t] of boolean;
  end;

  flush_t : record
    valid : boolean;
    age   : age_t;
  end;

  command_t : record
    valid  : boolean;
    age    : age_t;
  end;

  violation_t : array [age_t] of boolean;

var
  phase      : phase_t;

  -- core program window
  ops        : array [age_t] of op_t;
  head       : age_t;
  tail       : age_t;
  base       : age_t;
  gap        : 0..2;
  squashes   : 0..SQUASHES;
  marked     : boolean;
  release_now  : 0..AGES*ENTRIES;
  release_last : 0..AGES*ENTRIES;
  head_last  : age_t;
  refmem     : array [lane_t] of bit_t;
  drainq     : array [entry_t] of record mask : mask_t; value : bit_t; end;
  drain_count: count_t;
  expect     : array [port_t] of array [1..2] of expect_slot_t;
  violation  : array [1..2] of violation_t;
  squash_last: command_t;

  -- inputs of the current cycle
  in_cmt     : command_t;
  in_squash  : command_t;
  in_load    : array [port_t] of command_t;
  in_store   : command_t;
  in_data    : command_t;
  in_ready   : boolean;

  -- MDU state
  sab        : array [entry_t] of sab_t;
  sab_count  : count_t;
  lq         : array [entry_t] of lq_t;
  load_a     : array [port_t] of load_a_t;
  load_b     : array [port_t] of load_b_t;
  check      : check_t;
  flush      : flush_t;
  cmt_reg    : command_t;
  squash_reg : command_t;
  st_ready   : boolean;
  ready_last : boolean;

  -- memory behind the drain port
  mem        : array [lane_t] of bit_t;

-- =====================================================================
-- Age arithmetic
-- =====================================================================

function distance(young : age_t; old : age_t) : age_t;
begin
  return (young + AGES - old) % AGES;
end;

function older(a : age_t; b : age_t) : boolean;
begin
  return distance(b, a) >= 1 & distance(b, a) <= WINDOW;
end;

function at_or_younger(x : age_t; y : age_t) : boolean;
begin
  return distance(x, y) <= WINDOW;
end;

function in_mask(m : mask_t; l : lane_t) : boolean;
begin
  if l = 0 then return m % 2 = 1; end;
  return m >= 2;
end;

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  return exists l : lane_t do in_mask(a, l) & in_mask(b, l) end;
end;

function in_window(a : age_t) : boolean;
begin
  return distance(a, head) < distance(tail, head);
end;

-- =====================================================================
-- Core procedures
-- =====================================================================

function credits_used() : 0..AGES*ENTRIES;
var n : 0..AGES*ENTRIES;
begin
  n := release_now + release_last;
  for a : age_t do
    if ops[a].present & ops[a].kind = Load then
      n := n + ops[a].held;
    end;
  end;
  return n;
end;

function issued_this_cycle() : count_t;
var n : count_t;
begin
  n := 0;
  for p : port_t do
    if in_load[p].valid then n := n + 1; end;
  end;
  return n;
end;

function issued_now(a : age_t) : boolean;
begin
  return exists p : port_t do in_load[p].valid & in_load[p].age = a end;
end;

-- every op from head to a (inclusive) may commit now
function committable(a : age_t) : boolean;
var x : age_t;
begin
  if !in_window(a) then return false; end;
  x := head;
  while true do
    if ops[x].kind = Load & ops[x].state != Done then return false; end;
    if ops[x].kind = Store & (ops[x].state != Done | ops[x].since < 3) then
      return false;
    end;
    if x = a then return true; end;
    x := (x + 1) % AGES;
  end;
end;

function oldest_unsent_store() : age_t;
var x : age_t;
begin
  x := head;
  while x != tail do
    if ops[x].kind = Store & ops[x].state = Waiting then return x; end;
    x := (x + 1) % AGES;
  end;
  return tail;
end;

function oldest_dataless_store() : age_t;
var x : age_t;
begin
  x := head;
  while x != tail do
    if ops[x].kind = Store & ops[x].state != Done then return x; end;
    x := (x + 1) % AGES;
  end;
  return tail;
end;

function oldest_open_load(a : age_t) : boolean;
var x : age_t;
begin
  x := head;
  while x != a do
    if ops[x].kind = Load & ops[x].state != Done then return false; end;
    x := (x + 1) % AGES;
  end;
  return true;
end;

-- main-queue loads wait until every older store has been at st_
function main_load_may_issue(a : age_t) : boolean;
var x : age_t;
begin
  x := head;
  while x != a do
    if ops[x].kind = Store & ops[x].state = Waiting then return false; end;
    x := (x + 1) % AGES;
  end;
  return true;
end;

procedure core_commit(a : age_t);
var x : age_t; stop : boolean;
begin
  stop := false;
  x := head;
  while !stop do
    if ops[x].kind = Load then
      for l : lane_t do
        if in_mask(ops[x].mask, l) then
          assert ops[x].result[l] = refmem[l] "load commits with stale data";
        end;
      end;
      release_now := release_now + ops[x].held;
    else
      for l : lane_t do
        if in_mask(ops[x].mask, l) then refmem[l] := ops[x].value; end;
      end;
      assert drain_count < ENTRIES "drain queue overflow";
      drainq[drain_count].mask := ops[x].mask;
      drainq[drain_count].value := ops[x].value;
      drain_count := drain_count + 1;
    end;
    undefine ops[x];
    ops[x].present := false;
    stop := x = a;
    x := (x + 1) % AGES;
  end;
  head := x;
end;

procedure core_squash(s : age_t);
var x : age_t;
begin
  x := s;
  while x != tail do
    if ops[x].kind = Load then
      release_now := release_now + ops[x].held;
    end;
    undefine ops[x];
    ops[x].present := false;
    for k : 1..2 do violation[k][x] := false; end;
    x := (x + 1) % AGES;
  end;
  for p : port_t do
    for k : 1..2 do
      if expect[p][k].valid & at_or_younger(expect[p][k].age, s)
         & expect[p][k].status = Want then
        expect[p][k].status := Optional;
      end;
    end;
  end;
  tail := s;
end;

-- =====================================================================
-- MDU procedures
-- =====================================================================

-- entry removed at the end of the next cycle by the squash now at cmt_
function squashed_sab(i : entry_t) : boolean;
begin
  if !in_squash.valid | sab[i].committed then return false; end;
  if cmt_reg.valid & !at_or_younger(sab[i].age, (cmt_reg.age + 1) % AGES) then
    return false;
  end;
  if in_cmt.valid & !at_or_younger(sab[i].age, (in_cmt.age + 1) % AGES) then
    return false;
  end;
  return at_or_younger(sab[i].age, in_squash.age);
end;

function squashed_lq(e : entry_t; s : command_t) : boolean;
begin
  return s.valid & lq[e].valid & !lq[e].fresh & at_or_younger(lq[e].age, s.age);
end;

function flushed(bypass : boolean; a : age_t) : boolean;
begin
  return flush.valid & bypass & at_or_younger(a, flush.age);
end;

function sd_target() : count_t;
begin
  for i : entry_t do
    if i < sab_count & !sab[i].hasdata then return i; end;
  end;
  return sab_count;
end;

procedure unlink(e : entry_t);
begin
  for p : port_t do
    if load_a[p].valid & load_a[p].linked & load_a[p].entry = e then
      load_a[p].linked := false;
    end;
    if load_b[p].valid & load_b[p].linked & load_b[p].entry = e then
      load_b[p].linked := false;
    end;
  end;
end;

procedure remove_lq(e : entry_t);
begin
  unlink(e);
  undefine lq[e];
  lq[e].valid := false;
end;

procedure remove_sab(i : entry_t);
begin
  for j : entry_t do
    if j >= i & j + 1 < sab_count then sab[j] := sab[j + 1]; end;
  end;
  undefine sab[sab_count - 1];
  sab_count := sab_count - 1;
end;

-- =====================================================================
-- Age rotation
-- =====================================================================

-- Every rule depends on age differences only, so the state is turned
-- until the window base is age 0. This folds eight copies of each state.
function turn(a : age_t; r : age_t) : age_t;
begin
  return (a + AGES - r) % AGES;
end;

procedure rotate(r : age_t);
var
  new_ops : array [age_t] of op_t;
  new_vio : array [1..2] of violation_t;
begin
  for a : age_t do
    new_ops[turn(a, r)] := ops[a];
    for k : 1..2 do new_vio[k][turn(a, r)] := violation[k][a]; end;
  end;
  ops := new_ops;
  violation := new_vio;
  head := turn(head, r);
  tail := turn(tail, r);
  base := turn(base, r);
  head_last := turn(head_last, r);
  for i : entry_t do
    if i < sab_count then sab[i].age := turn(sab[i].age, r); end;
  end;
  for e : entry_t do
    if lq[e].valid then lq[e].age := turn(lq[e].age, r); end;
  end;
  for p : port_t do
    if load_a[p].valid then load_a[p].age := turn(load_a[p].age, r); end;
    if load_b[p].valid then load_b[p].age := turn(load_b[p].age, r); end;
    for k : 1..2 do
      if expect[p][k].valid then
        expect[p][k].age := turn(expect[p][k].age, r);
      end;
    end;
  end;
  if check.valid then check.age := turn(check.age, r); end;
  if flush.valid then flush.age := turn(flush.age, r); end;
  if cmt_reg.valid then cmt_reg.age := turn(cmt_reg.age, r); end;
  if squash_reg.valid then squash_reg.age := turn(squash_reg.age, r); end;
  if squash_last.valid then squash_last.age := turn(squash_last.age, r); end;
end;

-- =====================================================================
-- One clock cycle
-- =====================================================================

procedure tick();
var
  next_a      : array [port_t] of load_a_t;
  next_b      : array [port_t] of load_b_t;
  next_check  : check_t;
  next_flush  : flush_t;
  honoured    : boolean;
  drained     : boolean;
  drop        : array [port_t] of boolean;
  found       : boolean;
  best        : age_t;
  target      : count_t;
  new_entry   : entry_t;
  i           : 0..ENTRIES;
  supplied    : boolean;
  any_overlap : boolean;
  all_hit     : boolean;
  v           : violation_t;
  data_target : count_t;
begin
  undefine next_a; undefine next_b; undefine next_check; undefine next_flush;
  undefine v;

  -- flush out, seen by the core
  honoured := false;
  if flush.valid then
    honoured := true;
    if in_squash.valid & at_or_younger(flush.age, in_squash.age) then
      honoured := false;
    end;
    if squash_last.valid & at_or_younger(flush.age, squash_last.age) then
      honoured := false;
    end;
  end;
  if honoured then
    found := false;
    for a : age_t do
      if violation[2][a] then
        if !found then
          found := true; best := a;
        elsif older(a, best) then
          best := a;
        end;
      end;
    end;
    assert found & best = flush.age "flush does not name the oldest violating load";
    for a : age_t do
      if ops[a].present & ops[a].kind = Load & ops[a].bypass
         & at_or_younger(a, flush.age) & in_window(a) then
        ops[a].state := Waiting;
        ops[a].held := 0;
        undefine ops[a].result;
        violation[1][a] := false;
      end;
    end;
    for p : port_t do
      for k : 1..2 do
        if expect[p][k].valid & at_or_younger(expect[p][k].age, flush.age)
           & ops[expect[p][k].age].present
           & ops[expect[p][k].age].bypass then
          expect[p][k].status := Forbid;
        end;
      end;
    end;
  elsif !flush.valid then
    for a : age_t do
      assert !violation[2][a] "violating load not flushed";
    end;
  end;

  -- forwarding results, seen by the core
  for p : port_t do
    if load_b[p].valid & !flushed(load_b[p].bypass, load_b[p].age) then
      assert expect[p][2].valid & expect[p][2].age = load_b[p].age
             & expect[p][2].status != Forbid "unexpected forwarding result";
      if expect[p][2].status = Want then
        alias op : ops[load_b[p].age] do
          assert op.present & op.kind = Load & op.state = Sent
                 "result for a load not in flight";
          if load_b[p].partial then
            op.state := Waiting;
            if PARTIAL_RELEASE = 1 then op.held := op.held - 1; end;
          else
            op.state := Done;
            for l : lane_t do
              if in_mask(op.mask, l) then
                op.result[l] := load_b[p].value[l];
              end;
            end;
          end;
        end;
      end;
    else
      assert !(expect[p][2].valid & expect[p][2].status = Want)
             "load result lost";
    end;
  end;

  -- drain transfer, seen by the core
  drained := sab_count > 0 & sab[0].committed & in_ready;
  if drained then
    assert sab[0].hasdata "store drains without data";
    assert drain_count > 0 "drain of a store that was not committed";
    assert drainq[0].mask = sab[0].mask & drainq[0].value = sab[0].value
           "drain out of program order";
    for l : lane_t do
      if in_mask(sab[0].mask, l) then mem[l] := sab[0].value; end;
    end;
    for j : entry_t do
      if j + 1 < drain_count then drainq[j] := drainq[j + 1]; end;
    end;
    undefine drainq[drain_count - 1];
    drain_count := drain_count - 1;
  end;

  -- load check, cycle 1
  data_target := sd_target();
  for p : port_t do
    drop[p] := false;
    next_a[p].valid := false;
    if in_load[p].valid then
      alias op : ops[in_load[p].age] do
        drop[p] := flushed(op.bypass, in_load[p].age);
        if BROKEN_RULE = 3 then drop[p] := false; end;
        if !drop[p] then
          next_a[p].valid := true;
          next_a[p].age := in_load[p].age;
          next_a[p].mask := op.mask;
          next_a[p].bypass := op.bypass;
          next_a[p].linked := true;
          for l : lane_t do
            next_a[p].source[l] := Memory;
            next_a[p].value[l] := mem[l];
            if in_mask(op.mask, l) then
              supplied := false;
              if in_store.valid & BROKEN_RULE != 2
                 & in_mask(ops[in_store.age].mask, l)
                 & older(in_store.age, in_load[p].age) then
                supplied := true;
                if in_data.valid & data_target = sab_count then
                  next_a[p].source[l] := Forward;
                  next_a[p].value[l] := ops[in_store.age].value;
                else
                  next_a[p].source[l] := NoData;
                end;
              end;
              i := sab_count;
              while !supplied & i > 0 do
                i := i - 1;
                if in_mask(sab[i].mask, l)
                   & ((sab[i].committed & BROKEN_RULE != 4)
                      | older(sab[i].age, in_load[p].age)) then
                  supplied := true;
                  if squashed_sab(i) then
                    next_a[p].source[l] := Masked;
                  elsif sab[i].hasdata then
                    next_a[p].source[l] := Forward;
                    next_a[p].value[l] := sab[i].value;
                  elsif in_data.valid & data_target = i then
                    next_a[p].source[l] := Forward;
                    next_a[p].value[l] := ops[in_data.age].value;
                  else
                    next_a[p].source[l] := NoData;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    else
      next_a[p].valid := false;
    end;
  end;

  -- load check, cycle 2
  for p : port_t do
    if load_a[p].valid & !flushed(load_a[p].bypass, load_a[p].age) then
      next_b[p].valid := true;
      next_b[p].age := load_a[p].age;
      next_b[p].mask := load_a[p].mask;
      next_b[p].bypass := load_a[p].bypass;
      next_b[p].linked := load_a[p].linked;
      if load_a[p].linked then next_b[p].entry := load_a[p].entry; end;
      any_overlap := false;
      all_hit := true;
      for l : lane_t do
        next_b[p].value[l] := 0;
        if in_mask(load_a[p].mask, l) then
          if load_a[p].source[l] = Memory then
            all_hit := false;
          else
            any_overlap := true;
          end;
          if load_a[p].source[l] = NoData | load_a[p].source[l] = Masked then
            all_hit := false;
          end;
          if load_a[p].source[l] = Memory | load_a[p].source[l] = Forward then
            next_b[p].value[l] := load_a[p].value[l];
          end;
        end;
      end;
      next_b[p].hit := all_hit;
      next_b[p].partial := any_overlap & !all_hit;
    else
      next_b[p].valid := false;
    end;
  end;

  -- store check, cycle 1
  if in_store.valid then
    next_check.valid := true;
    next_check.age := in_store.age;
    for e : entry_t do
      next_check.match[e] := lq[e].valid & lq[e].bypass
                             & older(in_store.age, lq[e].age)
                             & overlap(lq[e].mask, ops[in_store.age].mask);
    end;
  else
    next_check.valid := false;
  end;

  -- store check, cycle 2
  next_flush.valid := false;
  if check.valid then
    for e : entry_t do
      if check.match[e] & lq[e].valid
         & (FRESH_MASK = 0 | BROKEN_RULE = 1 | !lq[e].fresh)
         & !flushed(lq[e].bypass, lq[e].age)
         & !squashed_lq(e, squash_reg) then
        if !next_flush.valid then
          next_flush.valid := true;
          next_flush.age := lq[e].age;
        elsif older(lq[e].age, next_flush.age) then
          next_flush.age := lq[e].age;
        end;
      end;
    end;
  end;

  -- core records violations for the store now at st_
  for a : age_t do
    v[a] := false;
    if in_store.valid & ops[a].present & ops[a].kind = Load & ops[a].bypass
       & ops[a].held > 0 & in_window(a) & !issued_now(a)
       & older(in_store.age, a) & overlap(ops[a].mask, ops[in_store.age].mask) then
      v[a] := true;
    end;
  end;
  violation[2] := violation[1];
  violation[1] := v;

  -- end of cycle: flush removal
  if flush.valid then
    for e : entry_t do
      if lq[e].valid & flushed(lq[e].bypass, lq[e].age) then remove_lq(e); end;
    end;
  end;

  -- end of cycle: commit, then squash, from the registered cmt_
  if cmt_reg.valid then
    for i2 : entry_t do
      if i2 < sab_count & !sab[i2].committed
         & !at_or_younger(sab[i2].age, (cmt_reg.age + 1) % AGES) then
        sab[i2].committed := true;
      end;
    end;
    for e : entry_t do
      if lq[e].valid
         & !at_or_younger(lq[e].age, (cmt_reg.age + 1) % AGES) then
        remove_lq(e);
      end;
    end;
  end;
  if squash_reg.valid then
    for e : entry_t do
      if squashed_lq(e, squash_reg) then remove_lq(e); end;
    end;
    i := sab_count;
    while i > 0 do
      i := i - 1;
      if !sab[i].committed & !sab[i].fresh & at_or_younger(sab[i].age, squash_reg.age) then
        remove_sab(i);
      end;
    end;
  end;

  -- end of cycle: partial loads leave the queue
  if PARTIAL_RELEASE = 1 then
    for p : port_t do
      if load_b[p].valid & load_b[p].partial & load_b[p].linked
         & !flushed(load_b[p].bypass, load_b[p].age) then
        remove_lq(load_b[p].entry);
      end;
    end;
  end;

  -- end of cycle: drain
  if drained then
    remove_sab(0);
  end;

  -- end of cycle: age out the new-path marks
  for e : entry_t do
    if lq[e].valid then lq[e].fresh := false; end;
    if e < sab_count then sab[e].fresh := false; end;
  end;

  -- end of cycle: store address and data writes
  if in_data.valid then
    target := sd_target();
    if in_store.valid & target = sab_count then
      -- data for the store written in this same cycle
      assert in_data.age = in_store.age "store data does not match its store";
    else
      assert target < sab_count "store data with no store waiting for it";
      assert sab[target].age = in_data.age "store data written to another store";
      sab[target].hasdata := true;
      sab[target].value := ops[in_data.age].value;
    end;
  end;
  if in_store.valid then
    assert sab_count < ENTRIES "store address buffer overflow";
    sab[sab_count].age := in_store.age;
    sab[sab_count].mask := ops[in_store.age].mask;
    sab[sab_count].committed := false;
    sab[sab_count].hasdata := in_data.valid & in_data.age = in_store.age;
    if sab[sab_count].hasdata then
      sab[sab_count].value := ops[in_store.age].value;
    end;
    sab[sab_count].fresh := true;
    sab_count := sab_count + 1;
  end;

  -- end of cycle: load queue writes
  for p : port_t do
    if in_load[p].valid & !drop[p] then
      found := false;
      for e : entry_t do
        if !found & !lq[e].valid then
          found := true;
          new_entry := e;
        end;
      end;
      assert found "load queue overflow";
      lq[new_entry].valid := true;
      lq[new_entry].age := in_load[p].age;
      lq[new_entry].mask := ops[in_load[p].age].mask;
      lq[new_entry].bypass := ops[in_load[p].age].bypass;
      lq[new_entry].fresh := true;
      next_a[p].entry := new_entry;
      if BROKEN_RULE = 1 & in_store.valid then
        next_check.match[new_entry] := lq[new_entry].bypass
          & older(in_store.age, in_load[p].age)
          & overlap(lq[new_entry].mask, ops[in_store.age].mask);
      end;
    end;
  end;

  -- pipeline registers
  load_a := next_a;
  load_b := next_b;
  check := next_check;
  flush := next_flush;
  cmt_reg := in_cmt;
  squash_reg := in_squash;
  ready_last := st_ready;
  st_ready := ENTRIES - sab_count >= 2;

  -- core bookkeeping for the next cycle
  for p : port_t do
    expect[p][2] := expect[p][1];
    if in_load[p].valid & !(honoured & drop[p]) then
      expect[p][1].valid := true;
      expect[p][1].age := in_load[p].age;
      expect[p][1].status := Want;
    else
      undefine expect[p][1];
      expect[p][1].valid := false;
    end;
    if !expect[p][2].valid then
      undefine expect[p][2];
      expect[p][2].valid := false;
    end;
  end;
  for a : age_t do
    if ops[a].present & ops[a].kind = Store & ops[a].state != Waiting
       & ops[a].since < 3 then
      ops[a].since := ops[a].since + 1;
    end;
  end;
  if in_squash.valid then
    squash_last := in_squash;
  else
    undefine squash_last;
    squash_last.valid := false;
  end;
  if gap > 0 then gap := gap - 1; end;
  base := head_last;
  head_last := head;
  release_last := release_now;
  release_now := 0;
  rotate(base);
end;

-- =====================================================================
-- Core choices, one group of ports at a time
-- =====================================================================

function can_squash(c : 0..AGES; a : age_t) : boolean;
begin
  if !ops[a].present | !in_window(a) | squashes >= SQUASHES then return false; end;
  return c = AGES | distance(a, head) > distance(c, head);
end;

-- one operation commits per cycle at most
ruleset c : 0..AGES; s : 0..AGES do
  rule "commit and squash"
    phase = P_commit
    & (c = AGES | (c = head & committable(c)))
    & (s = AGES | can_squash(c, s))
  ==>
    in_cmt.valid := c != AGES;
    if c != AGES then
      in_cmt.age := c;
      core_commit(c);
    end;
    in_squash.valid := s != AGES;
    if s != AGES then
      in_squash.age := s;
      core_squash(s);
      squashes := squashes + 1;
      gap := NEW_PATH_GAP;
    end;
    phase := P_dispatch;
  end;
end;

ruleset k : kind_t; m : mask_t; b : boolean; v : bit_t do
  rule "dispatch"
    phase = P_dispatch & gap = 0 & distance(tail, base) <= WINDOW
    & !ops[tail].present
    & (k = Store | v = 0) & (k = Load | !b)
    & (k = Store | b | MAIN_LOADS = 1)
    & (WHOLE_WORDS = 1 ? m = 3 : (k = Load | m != 3)) & (v = 0 | !marked)
  ==>
    if v = 1 then marked := true; end;
    undefine ops[tail];
    ops[tail].present := true;
    ops[tail].kind := k;
    ops[tail].mask := m;
    ops[tail].bypass := b;
    ops[tail].state := Waiting;
    if k = Store then
      ops[tail].value := v;
      ops[tail].since := 0;
    else
      ops[tail].held := 0;
    end;
    tail := (tail + 1) % AGES;
    phase := P_store;
  end;
end;

rule "no dispatch"
  phase = P_dispatch
==>
  phase := P_store;
end;

ruleset st : boolean; sd : boolean do
  rule "store address and data"
    phase = P_store
    & (!st | (ready_last & oldest_unsent_store() != tail))
    & (!sd | (oldest_dataless_store() != tail
              & (ops[oldest_dataless_store()].state = Sent
                 | (st & oldest_dataless_store() = oldest_unsent_store()))))
  ==>
    in_store.valid := st;
    if st then
      in_store.age := oldest_unsent_store();
      ops[in_store.age].state := Sent;
    end;
    in_data.valid := sd;
    if sd then
      in_data.age := oldest_dataless_store();
      ops[in_data.age].state := Done;
    end;
    phase := P_load;
  end;
end;

-- ld0_ only
ruleset a : 0..AGES; r : boolean do
  rule "load, drain ready and clock"
    phase = P_load
    & (a = AGES | (ops[a].present & ops[a].kind = Load & ops[a].state = Waiting
                   & credits_used() < ENTRIES
                   & (RESERVE_OLDEST = 0 | credits_used() + 1 < ENTRIES
                      | oldest_open_load(a))
                   & (ops[a].bypass | main_load_may_issue(a))))
  ==>
    if a != AGES then
      in_load[0].valid := true;
      in_load[0].age := a;
      ops[a].state := Sent;
      ops[a].held := ops[a].held + 1;
    end;
    in_ready := r;
    tick();
    undefine in_cmt;    in_cmt.valid := false;
    undefine in_squash; in_squash.valid := false;
    undefine in_store;  in_store.valid := false;
    undefine in_data;   in_data.valid := false;
    for p : port_t do
      undefine in_load[p]; in_load[p].valid := false;
    end;
    undefine in_ready;
    phase := P_commit;
  end;
end;

-- =====================================================================
-- Reset
-- =====================================================================

startstate "reset"
  undefine ops;
  for a : age_t do ops[a].present := false; end;
  head := 0; tail := 0; base := 0; head_last := 0;
  gap := 0;
  squashes := 0;
  marked := false;
  release_now := 0; release_last := 0;
  for l : lane_t do refmem[l] := 0; mem[l] := 0; end;
  undefine drainq;
  drain_count := 0;
  undefine expect;
  for p : port_t do
    for k : 1..2 do expect[p][k].valid := false; end;
  end;
  for k : 1..2 do
    for a : age_t do violation[k][a] := false; end;
  end;
  undefine squash_last; squash_last.valid := false;
  undefine in_cmt;    in_cmt.valid := false;
  undefine in_squash; in_squash.valid := false;
  undefine in_store;  in_store.valid := false;
  undefine in_data;   in_data.valid := false;
  undefine in_load;
  for p : port_t do in_load[p].valid := false; end;
  undefine in_ready;
  undefine sab;
  sab_count := 0;
  undefine lq;
  for e : entry_t do lq[e].valid := false; end;
  undefine load_a; undefine load_b;
  for p : port_t do load_a[p].valid := false; load_b[p].valid := false; end;
  undefine check; check.valid := false;
  undefine flush; flush.valid := false;
  undefine cmt_reg; cmt_reg.valid := false;
  undefine squash_reg; squash_reg.valid := false;
  st_ready := true;
  ready_last := true;
  phase := P_commit;
end;

-- =====================================================================
-- Properties
-- =====================================================================

invariant "load queue holds what the core counts"
  phase != P_commit | (credits_used() <= ENTRIES);

liveness "every operation commits and drains"
  head = tail & drain_count = 0 & sab_count = 0;
