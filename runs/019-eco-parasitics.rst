.. ============================================================================
.. 019-eco-parasitics.rst : clock-pin slew, the ECO stage's parasitics
.. ============================================================================

========================================================================
Run 019: clock-pin slew at the sinks and an ECO stage timed on its wires
========================================================================

Run 018 left three misses at sign-off: setup at SS (-5.1 ps, 3 endpoints),
clock-pin slew at TT (60.5 ps on 2 pins) and slew at SS (322.3 ps at one
pin). Commit 8f8b9e6 took on the last two, and its release-style build is
run 019 (section 1). The ECO stage was then taken apart on copies of run
018's and run 019's routed databases (sections 2 and 3), which led to
commits d0eccd2, f413673, c33d133 and 886c2c8 (section 4), built as run
020.

1 Release-style run of commit 8f8b9e6
=====================================

Changes against run 018 (commit 36999f9):

- The branch balance bounded slew at every load pin of a resized cell's
  net, 70 ps at SS on the estimate, instead of at the cell's output pin
  (60 ps). The flow configuration derives the bound from run 018's ratios.
- Global route ended with one more ``repair_design`` after the second setup
  repair and its hold mend.

``RELEASE_STAGES="tech synth floorplan place cts grt route finish views
signoff views-compare power-split" scripts/release_run.sh 8f8b9e6`` built
it from a clean checkout with an empty build folder, on 8 threads (14 for
detailed routing), without the ECO stage, in 2 h 21 min. Placement was
identical to run 018's (same DEF bytes).

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           08:14:47         5         0
synth          08:14:52         56        0
floorplan      08:15:48         51        0
place          08:16:39         349       0
cts            08:22:28         1,597     0
grt            08:49:05         2,749     0
route          09:34:54         1,961     0
finish         10:07:35         471       0
views          10:15:26         240       0
signoff        10:19:26         876       2
views-compare  10:34:02         2         0
power-split    10:34:04         115       0
============== ================ ========= =======

Other trials shared the cores during this run, so its stage times are
longer than run 018's; the results do not depend on that at a fixed thread
count.

=================================== ============== ============== ==============
Figure                              Clock tree     Global route   Finish
=================================== ============== ============== ==============
Setup at SS, ps (TNS, ns)           -18.8 (-0.16)  -7.8 (-0.05)   -17.6 (-0.26)
Hold at FF, ps                      -17.6          +9.0           +4.1
``clk`` balanced skew SS / FF, ps   39.8 / 24.1    40.2 / 25.9    47.9 / 29.8
``clk`` mean insertion SS / FF, ps  292.5 / 174.9  305.2 / 183.7  266.6 / 162.0
Worst clock pin at TT, ps (own)     55.1           57.0           55.6
Hold buffers (repair, port, scan)   1,780/54/164   3,972/94/181   3,972/94/181
Clock buffers on ``clk``            580            580            580
=================================== ============== ============== ==============

The project's clock report counts the clock gates' CLK pins among the
clock pins; its worst pin at TT was a clone's CLK pin under a BUFx3 leaf
buffer. Sign-off, which reads the registers' clock pins, gave 48.0 ps.

Sign-off at commit 8f8b9e6::

    SIGNOFF FAIL mdu (not signed off): 24 passed; failed: clocks, electrical;
    open: slack; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

- clocks and electrical failed only on their pending rows, under which
  nothing failed any more: clock-pin slew at TT 48.0 ps against 60 (0 of
  7,708 pins over), port-register skew 52.1 ps against 62.5, and no pin over
  the slew or capacitance limit.
- slack: setup at SS -17.6 ps on 29 of 16,588 endpoints, TNS -0.258 ns,
  worst ``ld1_valid`` to ``u_load_queue.entry_mask[69]``. The 29 are load
  queue entry writes (``entry_addr``, ``entry_mask``, ``entry_pc``), four
  forwarding results, ``fwd0_partial`` and one ``search_match``. On the
  worst, the input budget counts from the mean clock arrival (286.0 ps
  there) and the capture register's clock arrives at 243.4 ps, 43 ps
  early, under ``clkbuf_leaf_24_clk`` and an ICGx2 clone. Hold passes at
  +4.1 ps (FF), power is 39.15 mW at the workload (TT).

Setup moved from -5.1 to -17.6 ps between runs 018 and 019 on another set
of paths, while global route read -8.9 and -7.8 ps. Which of the two
changes caused it was not measured.

2 The ECO stage on run 018's routed database
============================================

The ECO stage of commit 7034d8c, and versions of it, ran on a copy of run
018's routed database with its own extraction, at 6 threads (1 to 3 for the
repair-only trials). "Before" is the stage's first report, on its
extraction; sign-off's STA, repeated in OpenROAD on the same database and
parasitics at SS alone, read the same -5.09 ps.

- Pin swaps drop parasitics. ``repair_timing -setup`` with sizing and pin
  swaps, on the routed database and its SPEF, read +7.3 ps after 25 resizes
  and 24 pin swaps. The timer's ``report_parasitic_annotation`` then found
  36 drivers partially unannotated, from none before: a swapped pin moves a
  net onto another pin of its cell, and the net's extracted network no
  longer fits. Setting the estimator's source to placement changed nothing
  (the same +7.3 ps). With ``-skip_pin_swap`` the same repair read +4.8 ps
  after 42 resizes, with no driver unannotated. Run 016's record put its
  loss down to the changed nets' lost parasitics; this is the mechanism.
- The whole stage of commit 7034d8c with pin swaps off (its slew repair at
  the placement stages' 20% margin, 31 buffers; 42 resizes; 16 scan-enable
  buffers; 91 nets mended; 271 nets routed again, in one round, no router
  violation): -5.1 ps before, -11.9 ps after its route (TNS -0.12 ns). On
  sign-off-like STA of both databases:

  ========================================== ========= ========
  Endpoint                                   Before    After
  ========================================== ========= ========
  ``fwd1_data[37]``                          -5.1      -0.7
  ``u_load_queue.entry_mask[100]``           +3.6      -11.6
  ``u_load_queue.g_entry[4]`` clock gate ENA +52.6     -11.9
  ========================================== ========= ========

  The clock gate's enable lost 64 ps to two BUFx2 that the slew repair put
  on its net (123 ps of slew each). ``entry_mask[100]`` lost 15 ps on one
  net: the setup repair sized its 22-load driver from BUFx6f to BUFx10,
  and the net, destroyed and routed again, came back with 7.1 kohm in 182
  segments instead of 4.8 kohm in 113, 241 ps of far-end slew instead of
  178 and 80 ps of wire delay instead of 56. Only 453 nets changed their
  extracted capacitance by more than 0.2 fF, so the rest of the route held.
- Guard on long nets. Cells on a net whose pins span more than a bound keep
  their size, and the slew repair works at 5% margins. Repair only, no
  route: at 20 um (33,939 cells held) setup reached -0.4 ps; at 40 um
  (18,559 held), +4.8 ps with 40 resizes, as with no guard.

3 The ECO stage on run 019's routed database
============================================

The stage as committed in d0eccd2 (no pin swaps, nets with new pins
estimated, 40 um guard, 5% slew margin) ran on a copy of run 019's routed
database, 6 threads:

- before: -22.4 ps, TNS -0.41 ns on the stage's own view, which loads SS,
  FF and TT together; sign-off-like STA at SS alone read -17.5 ps, TNS
  -0.26 ns, and sign-off -17.6 ps. The stage's view is 5 ps more
  pessimistic here (it was equal on run 018), so it repairs more than it
  must. Why the two views differ was not found.
- clock pins: 3 leaf nets had clock gate CLK pins over the stage's 50 ps at
  TT (52.7 to 55.6 ps), each under a BUFx3, and got a buffer each; 3
  scan-enable nets were split onto 21 buffers; the slew repair inserted 1
  buffer.
- setup repair: 51 resizes (36 up, 15 to LVT), -2.8 ps on the estimate,
  with no driver left unannotated; hold mended, +6.3 ps.
- legalization moved 49 cells, the farthest 4.82 um; 142 nets changed, 280
  were routed again in one round, with no router violation.
- after the route, on its own extraction: -5.2 ps, TNS -0.008 ns, hold
  +2.2 ps at FF. Sign-off-like STA at SS alone: -5.25 ps on
  ``u_load_check1.search_match[21]`` to ``fwd1_data[37]`` and -0.32 ps on
  ``u_load_queue.oldest_entry[1]``, TNS -0.006 ns, from -17.5 ps and -0.26
  ns.

The route cost the repair 2.4 ps. The worst path left starts at an SDFHx1
whose output drives 9.9 fF at 131 ps of slew and ends at an AOI221x1
driving 6.5 fF to ``fwd1_data[37]`` at 128 ps; both sit on nets over the
guard's 40 um.

A clock tree stage with the sweep of section 4 on run 019's placement (3
threads) sized those three BUFx3 leaf buffers up to BUFx4, their worst load
pins going from 77.5 to 62.2 ps at SS on the estimate, and left the other
figures of the stage as in run 019 (-18.8 ps, hold -17.6 ps).

4 Changes for run 020
=====================

- Commit d0eccd2: the ECO stage sizes without pin swaps, estimates each net
  whose pins changed (new or split nets) before the setup repair and after
  the hold mend, stops if the setup repair leaves a driver without
  parasitics, holds the size of cells on nets spanning over 40 um, repairs
  slew at 5% margins, and reports how far legalization moved cells. A
  clock gate whose CLK loads are over the stage's clock-pin bound is sized
  one step up, since a gate is no buffer to copy (the first version
  stopped with RSZ-0211 on run 018's ICGx1 clone). ``ECO=1`` is the
  default of ``make finish``, ``make signoff`` and ``make views``.
- Commit f413673: the balance passes keep run 018's 60 ps output-pin bound;
  a sweep from the leaves up then sizes up each clock cell whose load pins
  are over 70 ps at SS. Global route drops the last ``repair_design`` of
  commit 8f8b9e6: run 018's one slew miss was invisible to global route's
  estimate, and the ECO stage repairs slew on extracted parasitics.
- Commit c33d133: the pending rows for clock-pin slew and slew removed.
- Commit 886c2c8: commit f413673 had dropped the balance's size lists and
  settings from the flow configuration, and the first start of run 020
  stopped in its clock tree stage after 55 s; they are back.
