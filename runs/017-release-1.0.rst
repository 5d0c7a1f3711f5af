.. ============================================================================
.. 017-release-1.0.rst : release run from a clean checkout
.. ============================================================================

=====================================
Run 017: release 1.0 (clean checkout)
=====================================

1 Method
========

``scripts/release_run.sh 8639cc2`` cloned the repository at commit 8639cc2
into an empty folder, linked its ``build/`` to an empty folder, and ran
each stage with ``make``: the flow to routing, the ECO stage, finish, the
views, ``make signoff SIGNOFF_FLAGS=--record``, ``make views-compare`` and
``make power-split``. Stages before detailed routing ran on 8 threads, and
detailed routing and the ECO stage on 14. The final database is the routed
one (``ECO=0``), since the ECO stage's repairs cost setup (run 016). The
ECO stage ran for its record only.

The sign-off of commit 8639cc2 failed on one item only, a row of that
commit's pending list (``mdu:electrical``) under which nothing failed any
more. The pending list was brought up to date in commit 2687917, whose
other changes since 8639cc2 touch only the ECO stage, the Makefile's
comments and the run records. In the same checkout, moved to 2687917,
``make signoff SIGNOFF_FLAGS=--record`` finished the same routed database
again (its stamp counts the whole flow configuration, which the ECO
changes had touched), rebuilt the views and signed off. Section 4 gives
both verdicts. The lock check reads "not applicable" in both, since the
locked limits are not reachable from a checkout outside the project's
work area.

2 Stage wall times
==================

The wall time of each stage of the release run is listed below, from the
script's own record.

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           23:49:38         6         0
synth          23:49:44         52        0
floorplan      23:50:36         50        0
place          23:51:26         369       0
cts            23:57:35         1,014     0
grt            00:14:29         1,802     0
route          00:44:31         1,433     0
eco            01:08:24         1,968     0
finish         01:41:12         382       0
views          01:47:34         225       0
signoff        01:51:19         707       2
views-compare  02:03:06         2         0
power-split    02:03:08         96        0
============== ================ ========= =======

The whole run took 2 h 15 min. Detailed routing needed 22 min 46 s and
peaked at 23.0 GB, with no violation left. Placement and the clock tree
gave exactly the figures of run 014 (44,752 placed cells, 1,678 hold
buffers at the clock tree), as they should at the same thread count.

3 Flow figures
==============

Global route now splits the port captures, mends hold by path and repairs
slew after hold repair (run 016). Its figures against run 014 are listed
below.

=============================== ==================== ====================
Figure, global route            Run 014              Run 017
=============================== ==================== ====================
setup WNS at SS                 -24.8 ps             -24.5 ps
setup TNS at SS                 -0.23 ns             -0.36 ns
hold WNS at FF                  -7.5 ps              +5.3 ps
hold WNS at SS                  +9.1 ps              +16.2 ps
port-capture branches           none at this stage   29, 244 registers
hold buffers inserted           2,105                2,093 + 2 mended
pins over 320 ps (estimate)     not reported         0
=============================== ==================== ====================

The ECO stage of commit 8639cc2 (sizing only, every net routed again, a
swap of threshold voltage) read setup -25.4 ps and hold +2.1 ps on its own
extraction of the routed database, exactly as sign-off did. After its
route it read -40.9 ps (TNS -0.29 ns) and +1.0 ps, with 470 nets changed,
59 hold buffers mended and 21 cells swapped to LVT for no gain. Its
database was written after extraction, so its GDS lacks the router's
patch shapes (run 016), and it was not used.

4 Sign-off
==========

The verdict line at commit 8639cc2, in the release run itself::

    SIGNOFF FAIL mdu (not signed off): 25 passed; failed: electrical;
    open: slack; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The one electrical failure was ``fail pending/*: nothing fails under the
pending row mdu:electrical: remove the row``. The verdict line at commit
2687917, on the same routed database::

    SIGNOFF OPEN mdu (not signed off): 26 passed; open: slack;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The second ``make signoff`` took 1,291 s and gave the same figures as the
first (setup -25.372 ps, hold +6.224 ps, 38.709 mW, 7,784.8 um2 of cells)
and a GDS of the same size, and its project checks and SLVT reports passed
as in section 5. ``runs/signoff.csv`` holds its figures.

Setup at SS misses by 25.4 ps on 23 of 16,588 endpoints (TNS -0.18 ns),
worst ``u_load_queue.store_match[22]`` to ``u_load_queue.oldest_entry[12]``.
That path ends on an AOI22x1 that drives a 13 fF wire to the register, at
169 ps of slew and 40.7 ps of setup time. The other misses are the load
checks' cycle-2 forward selects, 22 cells deep after the register with six
AND5x1 in a row, every cell LVT. Hold passes (+6.2 ps), and so do the
slew, capacitance, clock and port-buffer checks, DRC, LVS, equivalence,
gate simulation, IR drop and power. The figures against run 014 are listed
below.

=============================== ==================== ====================
Figure, sign-off                Run 014              Run 017
=============================== ==================== ====================
setup WNS at SS                 -15.3 ps, 15 ends    -25.4 ps, 23 ends
setup TNS at SS                 -0.11 ns             -0.18 ns
hold WNS                        -7.4 ps, 1 end       +6.2 ps
slew, pins over 320 ps at SS    828 (scan enable)    0
clock-pin slew at TT, worst     43.0 ps              42.2 ps
port-register skew, worst       51.4 ps              51.1 ps
clk skew, balanced, SS and FF   54.3 and 35.9 ps     55.3 and 36.2 ps
clk mean insertion, SS and FF   267.3 and 162.8 ps   266.6 and 162.2 ps
hclk mean insertion, SS and FF  not recorded         97.2 and 58.5 ps
hold buffers, all kinds         4,022                3,769
placed cells                    50,438               50,437
cell area                       7,772 um2            7,785 um2
power (TT, workload)            38.68 mW             38.71 mW
IR drop, worst rail             1.12%                1.12%
=============================== ==================== ====================

The oldest-younger select read -9.9 ps in run 014 through the same cells,
with the same AOI22x1 driving 12.5 fF. Here it reaches that gate 12.6 ps
later, spread over the whole path. Global route's new repairs moved cells
near it and the router took other tracks, and the path was not traced
further than that.

5 Project checks and SLVT
=========================

``make signoff`` ran the project's own checks after the command, with the
results below (commit 8639cc2).

- Floorplan and scan check: no item failed, one open on the pending list
  (the load queue's position, 0.38 and 0.48 of the core), 8 scan chains
  traced through 7,708 flip-flops.
- Scan shift simulation: PASS, 7,708 flip-flops in 8 chains shifted 0 and
  1, 3,247 shift cycles.
- Reset X-check: PASS, every control output known from cycle 8 after each
  of the three resets, on the RTL as Yosys elaborates it.
- SLVT instances: 0 after synthesis, the clock tree, routing, the ECO stage
  and finish.

6 Views
=======

The views of the release run were built from the final database, the
routed one. They are listed below with their sizes, and are not committed.

================== ============ ==========================================
File               Bytes        Contents
================== ============ ==========================================
``6_final.gds``    86,385,410   routed GDS, SRAMs as empty cells
``mdu.lef``        112,583      LEF abstract
``mdu_SS.lib``     595,129      timing model, SS
``mdu_FF.lib``     593,238      timing model, FF
``mdu_SS.spef``    106,855,639  parasitics
``mdu_FF.spef``    106,855,639  parasitics
``mdu.v``          6,363,025    netlist
``mdu_func.sdc``   6,055        functional mode constraints
``mdu_shift.sdc``  4,655         scan shift constraints
``mdu.pins``       1,380        pin order file
================== ============ ==========================================

``make views-compare`` found no port over its budget in either model. It
read 675 figures more than a few ps apart from sign-off and left 274
checks undecided, which stand as not compared. Most of the differences are
the FF model's input hold slack, about 35 ps better than sign-off's (for
example ``st_pc[7]``, +56.1 against +21.1 ps), so the integration notes
keep the rule that the SoC meets the hold budgets rather than the FF
model.

7 Not done
==========

The 23 failing endpoints start from four places only: the load queue's
``store_match[22]`` (9 endpoints, to ``oldest_entry``), the load checks'
``search_match[21]`` and ``search_match[28]`` (10, to the ``fwd0_*`` and
``fwd1_*`` registers, one through ``below_tail[28]``), and the inputs
``sd_age[0]`` and ``st_addr[35]`` (4). On the worst path the capture clock
arrives 33.7 ps before the launch clock (264.4 against 298.1 ps after its
edge, the register behind its one-buffer useful skew), because the two
share only the root buffer and the SDC's 5% derates act on about 270 ps of
insertion on either side. A clock tree with more common path between the
load queue's launch and capture registers, or less insertion, is the next
step, and was not tried in this run.


- Setup at SS is not closed (section 4), so the design is not signed off,
  and the release carries the miss. ``signoff run --release`` was not run,
  since the pending list is not empty.
- The load queue's position stays on the pending list.
