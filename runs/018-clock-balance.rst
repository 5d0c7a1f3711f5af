.. ============================================================================
.. 018-clock-balance.rst : branch balance, forwarding skew and setup after hold
.. ============================================================================

==================================================================
Run 018: branch balance of the clock tree and setup after hold repair
==================================================================

Run 017 missed setup at SS by -25.4 ps on 23 endpoints. Five trials on
run 017's placement (identical inputs, 8 threads) decided the changes of
commit 36999f9, and the release run of that commit is section 4.

1 Causes
========

Sign-off's own STA was repeated on run 017's final database (signoff's
layout, SS parasitics and the functional SDC, in OpenROAD) and each of the
23 failing paths split into launch latency, capture latency and data:

- 16 of the 23 (every ``oldest_entry`` and ``fwd*`` endpoint) had 50 to 70
  ps of clock skew against them. The ``store_match`` registers that launch
  the oldest-younger select hang on an ungated leaf buffer with 13 sinks
  (``clkbuf_free_36``, BUFx4, 45.9 ps) behind a trunk buffer with 14
  (``clkbuf_5_24_0_clk``, 43.6 ps), and arrive at 298 ps; the
  ``oldest_entry[12]`` capture arrives at 264 ps even after its useful-skew
  buffer, since its leaf has 3 sinks. The tree builder balances only the
  leaf drivers' input pins, so the drivers' own load differences (1 to 16
  sinks) and the trunk buffers' fanout (2 to 14) stay in the skew.
- The capture registers have plenty to give: the worst setup slack from
  ``oldest_entry`` is +687.9 ps, from ``fwd0_data`` +458.3, from
  ``fwd1_data`` +362.5, ``fwd1_hit`` +413.0 and ``fwd0_partial`` +396.1.
  Into the launches there is little: ``store_match`` -7.2 ps (from
  ``st_addr[35]``), ``u_load_check0.search_match`` +2.3 and
  ``u_load_check1.search_match`` +5.1.
- The remaining 7 are input paths: ``st_addr[35]`` to ``store_match[26]``
  (-7.2 ps) and ``sd_age[0]`` to four clock gate clones' ENA in the store
  data buffer (-5.6 to -0.2 ps).

2 Changes (commit 36999f9)
==========================

- Branch balance (``flow/clock_balance.tcl``), in the clock tree stage
  after the trunks and before any useful skew. Every clock cell of ``clk``
  below the root is sized within its kind (BUFx2 to BUFx24, ICGx1 to
  ICGx8DC), from the root down, to the size whose branch mean late arrival
  at SS (on up to 24 sinks) comes nearest the mean of all sinks, if it
  gains at least 1 ps and keeps the cell's output slew at SS under 60 ps;
  two passes. Each candidate is judged with the changed nets estimated
  again one by one and arrivals found only up to the sinks' level, 40 ms a
  trial; the whole balance takes about 10 minutes. The specification's
  clocking section gives the rule.
- The forwarding result registers ``fwd0_*`` and ``fwd1_*`` are clocked one
  BUFx4 late (useful skew), for the reasons in the flow configuration.
- Global route repairs setup once more after hold repair, mending and the
  slew repair, without removing buffers, and then mends hold again off the
  setup paths (trial 018d below shows why).
- ``advance_clock_sinks`` takes the placement estimate again before it
  inserts its buffer, since pins moved by hand under an estimate stop
  ``insert_buffer`` with EST-0104 (seen in the first runs of trials 018b and
  018c, which stopped there and were run again).
- ``scripts/release_run.sh`` takes the stage list from ``RELEASE_STAGES``.

3 Trials
========

Each trial ran in a scratch folder with a copy of the flow and run 017's
placement, at 8 threads, pinned to five cores each.

===== ============================================ ========== ========== ========== ==========
Trial Change                                       Stage      Setup, ps  TNS, ns    Hold, ps
===== ============================================ ========== ========== ========== ==========
017   (reference, release 1.0)                     clock tree -4.4       -0.02      -17.7
017                                                global rt. -24.5      -0.36      +5.3
018a  useful skew only: oldest_entry two BUFx4,    clock tree -11.9      -0.04      -18.0
      fwd0_*/fwd1_* one BUFx4
018a                                               global rt. -30.3      -5.14      +6.8
018b  branch balance                               clock tree -11.8      -0.13      -19.4
018b                                               g.r. setup -22.9      -0.21      --
018b                                               global rt. -77.7      -0.55      +14.2
018c  branch balance, fwd0_*/fwd1_* one BUFx4      clock tree -17.1      -0.10      -17.8
018c                                               g.r. setup -15.7      -0.16      --
018c                                               global rt. -92.5      -0.59      +8.9
018d  run 017's clock tree, setup again after hold global rt. -22.6      -0.29      +7.5
===== ============================================ ========== ========== ========== ==========

"g.r. setup" is the end of global route's first setup repair, from the
stage log (its TNS column is the endpoint TNS that the repair prints);
"global rt." is the stage's final report, after hold repair. Hold is at FF.

- 018a: the extra useful skew alone made the global-route result worse.
  Its worst paths moved to ``commit_age[0]`` into the load queue's
  ``entry_mask``, through a slew buffer of 99 ps that repair left, and TNS
  grew from -0.36 to -5.14 ns. Balanced skew at global route was 53.2 ps at
  SS and 34.8 at FF, as in run 017.
- Synthesis with ABC's delay target at 1,000 ps instead of the period gave
  the same netlist size (47,062 cells, 9,058.37 um2 against 9,058.39), so it
  was stopped after synthesis.
- 018b: the branch balance resized 872 of the clock cells and took the
  balanced skew after the tree from 49.1 to 39.5 ps at SS and from 30.5 to
  24.1 ps at FF (gated registers 48.3 to 34.0 ps at SS). Global route's first
  setup repair ended at -22.9 ps (run 017: -23.8). Hold repair then put two
  BUFx2 (RVT) hold buffers in a row on the ``st_addr[36]`` input buffer's
  net, ahead of its compare loads in the load queue: 51.6 and 94.9 ps,
  121.8 ps of slew, and ``store_match[26]`` fell to -77.7 ps. A likely
  cause, not measured: the balance made the ``store_match`` leaf slower
  (``clkbuf_free_36`` became a BUFx3), which asks more hold of that input.
  The guard of 40 ps did not hold the net, whose setup slack was above it
  before the buffers were routed, and no setup repair followed hold repair
  at global route.
- 018c: the same tree with the forwarding skew reached -15.7 ps after the
  first setup repair, the best of the trials, and lost the same input path
  to hold repair (-92.5 ps).
- 018d: global route with the new setup repair after hold, on run 017's
  own clock tree database. The stage first reproduced run 017's figures
  exactly (-23.775 ps after setup repair, 2,093 hold buffers); the new
  repair took the result from about -24.5 to -22.6 ps (TNS -0.36 to -0.29
  ns), and the second mend added 8 hold buffers with hold at +7.5 ps.

Trials 018b and 018c were run again with the new global route steps, and
were stopped before the end of global route to free the cores for the
release run, which builds 018c's configuration with them.

4 Release run of commit 36999f9
===============================

``RELEASE_STAGES="tech synth floorplan place cts grt route finish views
signoff views-compare power-split" scripts/release_run.sh 36999f9`` built
the commit from a clean checkout with an empty build folder, on 8 threads
(14 for detailed routing). The ECO stage was left out, since ``ECO=0`` is
the default and its record costs half an hour. Placement gave a database
identical to run 017's (same bytes), and the clock tree stage exactly the
figures of trial 018c.

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           05:51:25         5         0
synth          05:51:30         43        0
floorplan      05:52:13         43        0
place          05:52:56         292       0
cts            05:57:48         1,340     0
grt            06:20:08         2,278     0
route          06:58:06         1,477     0
finish         07:22:43         369       0
views          07:28:52         187       0
signoff        07:31:59         598       2
views-compare  07:41:57         3         0
power-split    07:42:00         84        0
============== ================ ========= =======

The run took 1 h 52 min. Detailed routing took 21 min and peaked at 23.0
GB, with no violation and no antenna violation left.

=================================== ============== ============== ==============
Figure                              Clock tree     Global route   Finish
=================================== ============== ============== ==============
Setup at SS, ps (TNS, ns)           -17.1 (-0.10)  -8.9 (-0.04)   -5.1 (-0.01)
Hold at FF, ps                      -17.8          +8.9           +3.7
``clk`` balanced skew SS / FF, ps   39.5 / 24.1    42.4 / 26.0    50.9 / 29.4
``clk`` mean insertion SS / FF, ps  293.1 / 175.2  305.7 / 184.1  267.1 / 162.4
Hold buffers (repair, port, scan)   1,779/60/158   3,997/94/180   3,997/94/180
Clock buffers on ``clk``            580            580            580
=================================== ============== ============== ==============

At global route the first setup repair ended at -15.7 ps, hold repair
(2,218 buffers) and the slew repair left -92.5 ps on ``st_addr[36]`` to
``store_match[26]`` as in the trials, and the new setup repair took it to
-7.9 ps. That repair removed 16 buffers in its first pass although it was
given ``-skip_buffer_removal``; which buffers they were was not read. The
hold mend after it found no path under its 8 ps margin.

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` at commit 36999f9 gave::

    SIGNOFF FAIL mdu (not signed off): 24 passed; failed: clocks, electrical;
    open: slack; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

- slack: setup at SS -5.1 ps on 3 of 16,588 endpoints, TNS -0.011 ns (run
  017: -25.4 ps on 23, -0.18 ns): ``u_load_check1.search_match[22]`` to
  ``fwd1_data[37]`` (-5.1), ``u_load_check1.search_mask[0]`` to
  ``fwd1_hit`` (-3.7), ``u_load_check0.search_match[28]`` to
  ``fwd0_data[24]`` (-2.0). The worst is 21 cells deep, all LVT, launched at
  290.7 ps and captured at 278.8 ps, after the capture's late buffer. Hold
  passes at +3.7 ps.
- clocks (new): clock-pin slew at TT 60.5 ps against 60 on 2 pins,
  ``u_store_data_buffer.entry_data[642]`` and its neighbour on
  ``g_entry[10].entry_clk_leaf4``, whose clock gate clone the branch balance
  sized down to ICGx1 to slow its two sinks. The balance bounds slew at 60
  ps at SS on estimated wires, which the routed wires exceeded. Port-register
  skew passes (52.1 ps against 62.5).
- electrical (new): slew at SS 322.3 ps against 320 at ``drn_addr[10]/D``,
  where a NAND2x1 drives the 103 um wire to the drain output register at
  the east edge. No slew repair follows global route's new setup repair;
  that is the likely cause and was not tried.
- Everything else passed: DRC, LVS, routing, grid, placement, equivalence,
  gate simulation, crossings, IR drop (static), power (39.13 mW at the
  workload), goals. Placed cells 50,720, cell area 7,886.6 um2 (run 017:
  50,437 and 7,784.8).

The pending list was then brought up to date (commit 3930d10: slack with
its fourth attempt, and rows for clocks and electrical with their causes)
and ``make signoff SIGNOFF_FLAGS=--record`` ran again on the same routed
database in the same checkout; section 7 gives its verdict.

The project's own checks on the final database: the floorplan check passes
with the load queue's position open on the pending list, the scan shift
simulation passes (7,708 flops in 8 chains), the reset X-check passes, and
the SLVT report reads 0 after synthesis, the clock tree, routing and
finish. ``make views-compare``: 0 ports over budget, 670 figures apart from
sign-off, 275 checks undecided (the FF model's input hold slack is about 35
ps better than sign-off's, as in run 017). ``make power-split`` at TT:
35.37 mW, of which macros 18.25, clock network 4.48, registers 4.20,
combinational logic 8.43 (hold repair buffers 0.27).

6 What limits, and what comes next
==================================

- The three misses are the forward select, 21 cells deep, with 11.9 ps of
  clock skew still against it; their launches (``search_match``,
  ``search_mask``) have +2 to +5 ps on their own inputs, so no more skew is
  free there.
- The branch balance cannot slow leaves of one or two sinks enough, and its
  slew bound of 60 ps at SS let an ICGx1 through that routing took over the
  TT limit: a bound nearer 45 ps at SS, or ICGx1 out of the list, is the
  next change, with a slew repair after global route's new setup repair.
- Balanced skew grew from 42.4 ps at global route to 50.9 ps after routing
  (target 50 ps): routing the clock is not yet in the balance's view.

7 Sign-off at commit 3930d10
============================

Moved to commit 3930d10, whose changes since 36999f9 are the pending list
and the specification's text, the same checkout ran ``make signoff
SIGNOFF_FLAGS=--record`` again on the same routed database (no stage
reran)::

    SIGNOFF OPEN mdu (not signed off): 24 passed; open: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The 21 recorded figures were the same as at 36999f9 (``runs/signoff.csv``):
setup -5.086 ps, hold +3.673 ps, power 39.127 mW, cell area 7,886.6 um2.
IR drop 1.12% on VDD and 0.72% on VSS, coverage 100% of lines and branches,
29 of 30 mutants and 20 of 20 control mutants caught. The project's own
checks passed again: floorplan (load queue's position open), scan shift
simulation, reset X-check, SLVT 0 after synthesis, the clock tree, routing
and finish. The lock check reads "not applicable" in a checkout outside the
project's work area, as in run 017.

8 Not done
==========

- The ECO stage was not run on this database.
- ``signoff run --release`` was not run: the pending list is not empty.
- Trials 018b and 018c with the final global-route steps were stopped
  before their end (018c by mistake, when freeing cores for the release
  run); the release run stands for 018c.
- The two fixes named in section 6 (a tighter slew bound in the balance,
  a slew repair after global route's second setup repair) are written down
  only and have not run.
