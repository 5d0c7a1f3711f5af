.. ============================================================================
.. 014-clock-leaves.rst : leaf-driver clock structure, full flow
.. ============================================================================

=====================================================
Run 014: leaf-driver clock structure, full flow
=====================================================

1 Cause
=======

Run 013's tree was the stock builder's. Each entry's clock gate sat high in
the tree with a sub-tree below it, and the builder balanced the ungated
registers against those sub-trees with delay buffers and 615 dummy loads.
The clock report of the project (``scripts/clock_report.tcl``) gave these
figures on run 013 after the tree::

    latency_clk_SS_ungated_mean_ps                  320.1
    latency_clk_SS_ungated_skew_ps                   95.9
    latency_clk_SS_gated_mean_ps                    302.8
    latency_clk_SS_gated_skew_ps                     44.2
    clock_pin_slew_clk_TT_max_ps                     89.4
    clock_pins_clk_TT_over_60ps                        80
    clock_buffers_clk                                1402
    clock_inverters_clk                               405

The gate of a store address entry drives 53 registers spread over up to
137 um, because each bit sits beside the compare that reads it. The leaf
nets under those gates broke the 60 ps clock-pin slew at TT, and the spread
between branches cost 4,625 hold buffers.

2 Fix
=====

The clock tree stage now gives every ``clk`` sink one leaf driver below a
trunk that the builder balances (``flow/clock_leaves.tcl``, derived in the
specification's clocking section):

- each clock gate is cloned by location into groups of at most 16 sinks
  within a 40 um half-perimeter, each clone at its group's centre and sized
  to ICGx4;
- the ungated registers get BUFx4 leaves by the same grouping, and each SRAM
  a BUFx8 of its own;
- the builder builds only the trunks (``-clk_nets``), with
  ``-no_insertion_delay`` and ``-dont_use_dummy_load``.

Useful skew is listed by register with its reason in the flow
configuration: ``commit_age`` two buffer levels early, ``squash_age`` one,
and the load queue's ``oldest_entry`` one buffer late. The run also takes
the other changes of the closure work: a buffer at every output port, scan
branches at held nets, repair margins from run 013's correlation, and the
outline taken from the configuration.

3 Trials
========

Two trials of the clock tree stage ran on run 013's placement in scratch
folders before the full run, to choose the leaf cell. Their figures after
the stage are compared below with run 013 and with the full run. Skew is
that of each sink's mean of early and late arrival, useful-skew registers
apart where the run had them.

=============================== ============ ============ ============ ============
Figure, after the clock tree    Run 013      Trial A      Trial B      Run 014
=============================== ============ ============ ============ ============
leaf cell at the gates          (sub-trees)  ICGx2        ICGx4        ICGx4
useful skew                     yes          none         none         yes
setup WNS at SS                 -11.7 ps     -30.0 ps     -27.2 ps     -4.4 ps
setup TNS at SS                 -0.07 ns     -0.65 ns     -0.42 ns     -0.02 ns
hold WNS at FF                  -6.5 ps      -0.7 ps      -1.0 ps      -17.7 ps
clk skew at SS, balanced sinks  95.9 ps      --           48.9 ps      49.1 ps
clk mean insertion at SS        306.5 ps     297.5 ps     292.6 ps     292.8 ps
clock-pin slew at TT, worst     89.4 ps      --           40.9 ps      40.9 ps
clock buffers and inverters     1,807        --           537          549
clock gates                     93           860          860          860
hold buffers (repair)           4,625        102          1,635        1,676
=============================== ============ ============ ============ ============

Trial A ran with the hold guard of run 013, which kept hold repair off the
scan paths, so its hold buffer count is not comparable. Its ICGx2 leaves
were too weak for the 20 fF groups by the Liberty tables, so trial B took
ICGx4. Without useful skew both trials missed setup on the cycle-2
oldest-younger select (``store_match`` to ``oldest_entry``, -27.2 ps),
whose 1,160 ps of logic fills the cycle, and on the allocation paths from
``commit_age`` and ``squash_age`` into the load queue entries (-13.6 ps).
Paths from ``oldest_entry`` had 725 ps to spare and paths into
``commit_age`` 400 ps, which the useful skew of run 014 uses.

4 Full run
==========

``make cts grt`` and then ``make signoff`` ran from an empty build folder,
stages before detailed routing on 8 threads. The figures up to global route
are listed below.

=============================== ==================== ====================
Figure                          Run 012 and 013      Run 014
=============================== ==================== ====================
setup WNS at SS, placement      -17.0 ps             -17.0 ps
placed cells, placement         44,426               44,752
setup WNS at SS, clock tree     -11.7 ps             -4.4 ps
hold WNS at FF, clock tree      -6.5 ps              -17.7 ps
setup WNS at SS, global route   -39.5 ps             -24.8 ps
setup TNS at SS, global route   -1.15 ns             -0.23 ns
hold WNS at FF, global route    -7.4 ps              -7.5 ps, 1 endpoint
overflow at global route        none                 none
cells after the clock tree      51,014               48,047
=============================== ==================== ====================

The hold misses after the tree were port captures of ``st_addr[5]`` into
store address entries. Setup repair after hold repair had sized the port
buffer up to BUFx6f, and the net's setup slack (57 ps) was above the hold
guard, so the port-capture split had left it alone. Hold repair at global
route fixed all but one endpoint.

5 Detailed route
================

Detailed routing (14 threads) ended with no violation in 35 minutes, against
80 in run 013, with 467.9 mm of wire and 656,753 vias. Its passes are listed
below (``logs/route.log``).

====== ============
Pass   Violations
====== ============
0      16,430
1      2,741
2      2,216
3      28
4      2
5      2
6      0
====== ============

On the flow's own extraction the routed database read -15.3 ps of setup at SS
(TNS -0.09 ns) and -10.9 ps of hold at FF on one endpoint, and no clock pin
over 50 ps at TT (``reports/eco_before.txt``).

6 ECO stage
===========

The ECO stage ran three times on the routed database. Its detailed route
converged each time, in one round, with no DRT-1231 and no violation, once
the scan-enable nets were routed again whole. Its repairs did not serve,
and its GDS cannot be signed off.

- The first run, with ``repair_timing -hold``, strung eleven BUFx2 on the
  ``sd_data[16]`` port captures and read -137.9 ps of setup afterwards.
  Its end was also lost, because ``eco.tcl`` was edited while the stage ran
  and OpenROAD reads a script as it goes (``invalid command name
  "digits"``).
- Sign-off on the routed database found 828 pins over the slew limit, all
  on scan-enable nets, worst 847 ps at the SE pins of clock gate clones.
  The stages after the clock tree repair slew with ``scan_en`` held at 0,
  which hides these nets, and leaving ``scan_en`` free in the ECO stage was
  not enough, because ``repair_design`` did not buffer them (RSZ-0075).
- The third run split 17 scan-enable nets onto 268 buffers by location and
  mended hold with one buffer in front of each failing endpoint (89 in three
  rounds). One endpoint was left, ``u_load_queue.entry_addr[118]``, whose
  setup slack of 33 ps is under the 40 ps guard. Setup read -42.2 ps
  (TNS -0.21 ns) after the route, worst ``u_load_check1.search_match[25]``
  to ``fwd1_hit``, whose nets the setup repair had sized and cloned on
  estimated wires. Sign-off of that database gave 7 pins over the slew limit
  (386 ps at split buffers, whose driver still spans 144 um), and failed DRC
  and LVS.

The DRC and LVS failures come from the via stacks that the ECO router
writes (``( x y ) VIA23 VIA12``, 46,659 of them, none in run 013's DEF).
KLayout streams them with 13,989 V1 enclosure markers (V1.M2.EN.2), 979 M3
corner-spacing markers, and 13 M2 shapes of the database missing from the
GDS. Joined paths in the stream changed nothing. The finish stage's own GDS
check had also counted only the first via of a stack, and now counts each
(709,850 in both the DEF and the GDS of the ECO database).

Because of this the final database of run 014 is the routed one again
(``ECO=0``). Two changes to the stage were written but not run and are not
in the flow: a second level of buffers above each scan-enable split, and
setup repair by sizing only.

7 Sign-off
==========

``make signoff ECO=0 SIGNOFF_FLAGS=--record`` finished the routed database,
built the views and ran the command and the project's own checks. The
verdict line::

    SIGNOFF OPEN mdu (not signed off): 26 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC, LVS, equivalence (with the cloned gates), gate simulation, clocks,
power, IR and the goals pass. The scan shift simulation, the reset X-check,
the floorplan check (the load queue's position open on the pending list) and
the SLVT report (0 after synthesis, the clock tree, routing and finish) pass.
A later ``make finish ECO=0`` found every stage's stamp unchanged, so the
committed flow rebuilds this database. The figures against run 013 are
listed below.

=============================== ==================== ====================
Figure, sign-off                Run 013              Run 014
=============================== ==================== ====================
setup WNS at SS                 -23.1 ps, 36 ends    -15.3 ps, 15 ends
setup TNS at SS                 -0.29 ns             -0.11 ns
hold WNS at FF                  -13.0 ps, 7 ends     -7.4 ps, 1 end
clocks group                    open                 pass
clock-pin slew at TT, worst     79.5 ps              43.0 ps
port-register skew, worst       63.2 ps              51.4 ps
slew, pins over 320 ps at SS    8                    828 (scan enable)
ports without a buffer          13 outputs           none
clk skew, SS and FF             95.4 and 65.4 ps     54.3 and 35.9 ps
clk mean insertion, SS and FF   285.8 and 172.8 ps   267.3 and 162.8 ps
clock buffers and inverters     1,807                566
clock gates                     93                   860
hold buffers, all kinds         5,051                4,022
cells, routed                   51,593               50,438
cell area                       7,862 um2            7,772 um2
power (TT, workload)            37.96 mW             38.68 mW
=============================== ==================== ====================

Run 013's skew is over every register, and run 014's over the balanced
sinks, the useful-skew registers apart. The balanced skew misses the
specification's targets of 50 and 35 ps by 4.3
and 0.9 ps. The hold buffers came down from 4,625 to 1,678 at the clock tree,
but global route added 2,105 more at its new hold margin of 16 ps (RSZ-0064,
the one port capture it could not mend), so the total fell by a fifth only.

8 Power split
=============

``make power-split`` gave the workload's power at TT by group, from the
same activity as sign-off, without the SRAM top-up of the limits (3.76 mW).

====================== =========== ===========
Group                  Run 013     Run 014
====================== =========== ===========
macros                 18.247 mW   18.247 mW
clock network          3.409 mW    4.056 mW
registers              4.194 mW    4.214 mW
combinational          8.355 mW    8.405 mW
of which hold buffers  0.406 mW    0.397 mW
total                  34.205 mW   34.922 mW
====================== =========== ===========

With the top-up the macros take 22.0 mW, as row R10 of the design review
expected. The Liberty views charge each SRAM 1.345 pJ on every clock edge
whatever its enable, so all eight read 2.28 mW although the violation banks
are enabled 3.5% of the time. The clock network rose by 0.65 mW, because
860 gate clones now switch where 93 gates and their sub-trees did.

9 Views
=======

``make signoff`` built the hand-off views from the routed database. They are
listed below with their sizes, and are not committed.

================= ============= =============================================
File              Size (bytes)  Contents
================= ============= =============================================
``mdu.lef``       112,583       abstract, keep-out open on M1 to M4
``mdu.v``         6,358,973     final netlist
``mdu_SS.lib``    595,136       timing model at SS
``mdu_FF.lib``    593,250       timing model at FF
``mdu_SS.spef``   106,724,472   parasitics
``mdu_FF.spef``   106,724,472   parasitics
``mdu_func.sdc``  6,055         functional constraints
``mdu_shift.sdc`` 4,655         scan shift constraints
``mdu.pins``      1,380         pin order file
``6_final.gds``   86,328,982    routed GDS, SRAMs as empty cells
================= ============= =============================================

``scripts/compare_views.py`` found no port over its budget in either model,
and 673 of 719 ports more than 5 ps from sign-off, because the models carry
no derate, count from an undriven clock port, and hold the longest
clock-to-output at FF. The integration notes give the figures and what the
SoC must do about them (sections 8 and 10).

10 Next
=======

- Repair slew on the scan-enable nets where they are built: in the clock tree
  stage after the gates are cloned, with ``scan_en`` free, and at global route.
- Make the ECO stage's GDS clean: find why the stacked vias of its route
  stream with V1 enclosure faults, then run it with the second level of
  scan-enable buffers and setup repair by sizing only.
- Hold at the ``ld0_addr[10]`` capture into ``entry_addr[118]``, whose 33 ps
  of setup slack is under the hold guard.
- A hold margin at global route that does not add 2,105 buffers.
- The release run from a clean checkout.
