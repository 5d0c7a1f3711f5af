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
