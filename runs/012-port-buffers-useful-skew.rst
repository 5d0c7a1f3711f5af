.. ============================================================================
.. 012-port-buffers-useful-skew.rst : port buffers and useful skew, rebuilt
.. ============================================================================

==================================================
Run 012: port buffers and useful skew, rebuilt
==================================================

1 Run
=====

A rebuild from synthesis on the frozen RTL, 8 threads, with the flow changes
that sign-off of run 011 called for. The placement stage puts a ``BUFx4``
(LVT) at each input port after the scan stitch and holds the port's net
``dont_touch``, and the hold guard leaves such nets alone. ``repair_design``
works to margins of 20% on slew and 10% on capacitance at placement and
global route. Port branch nets get names apart from their buffers.

Synthesis reported 9,058.4 um2 of cell area with the macros and no SLVT
cell. Placement took five minutes::

    port_buffers.tcl: 408 input port nets held dont_touch behind their buffers
    [INFO RSZ-0027] Inserted 388 BUFx4_ASAP7_75t_L input buffers.
    port_buffers.tcl: 20 of 408 input ports reach logic other than one buffer

The 20 ports that ``buffer_ports`` skipped are read by nothing
(``haddr[1:0]``, ``htrans[0]``, ``hwdata[31:24]`` and ``addr[2:0]`` of the
three address ports), so their nets carry no load at all.

2 Clock tree, first attempt
===========================

Setup at SS after the tree fell to -81.1 ps (TNS -11.9 ns), against -37.8 ps
in run 009. Of the 451 failing endpoints, 413 started at ``commit_age``, on
the load queue's allocation path. The tree hangs the ungated registers
behind two delay buffers, so the launch is 70 ps after the gated capture::

     41.8   97.2 ^ delaybuf_21_clk/Y (BUFx16f_ASAP7_75t_L)
     32.6  129.8 ^ delaybuf_22_clk/Y (BUFx16f_ASAP7_75t_L)
     ...
     62.0  352.8 ^ clkbuf_leaf_163_clk_regs/Y (BUFx8_ASAP7_75t_L)
      0.3  353.1 ^ commit_age[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
      2.6 1533.7 ^ u_load_queue.entry_mask[235]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -81.1   slack (VIOLATED)

The commit and squash age registers (the registered ``cmt_age`` and
``cmt_squash_age``) launch every allocation path, so their clock pins were
moved up the tree onto a clock buffer of their own (``flow/useful_skew.tcl``,
run in the clock tree stage before timing repair). The trials on that tree
are listed below.

======================================= ============ ============ ==========
Useful-skew trial                        Setup WNS    Setup TNS    Hold WNS
======================================= ============ ============ ==========
none (first attempt, after repair)       -81.1 ps     -11.90 ns    -19.4 ps
pins on the net two levels up            -26.2 ps     -0.80 ns     -29.7 ps
two levels up, own BUFx8                 -59.0 ps     -5.17 ns     -19.4 ps
three levels up, own BUFx16f             -11.7 ps     -0.07 ns     -6.5 ps
======================================= ============ ============ ==========

The second row was meant to be the third: its buffer insertion was given
pin names with escaped brackets, found no pin, and only warned (RSZ-3015).
The stage log check now fails on that warning. In that row the next scan
flop after ``squash_age`` missed hold by 29.7 ps, because hold repair could
not delay the held output net, so each SI pin that these registers feed now
gets a branch buffer of its own. A BUFx8 two levels up is slow, because the
eight commit age registers lie far apart (50.6 ps of slew at SS). With three
levels and a BUFx16f, ``commit_age[0]`` is clocked at 284.3 ps at SS against
a mean of 306.5 ps, and the worst path after the tree is a flush-age output.

3 Result
========

The stage summaries (``reports/cts.txt`` and ``reports/route_grt.txt``) are
compared with run 010 below. Cell counts were taken from the databases,
without taps and macros.

================================== ============ ============
Figure                             Run 010      Run 012
================================== ============ ============
Setup WNS, SS, clock tree          -37.8 ps     -11.7 ps
Setup TNS, SS, clock tree          --           -0.07 ns
Hold WNS, FF, clock tree           -18.7 ps     -6.5 ps
Hold buffers after the tree        4,660        4,623
Placed cells after the tree        50,198       51,014
Setup WNS, SS, before repair       -63.0 ps     -47.8 ps
Setup WNS, SS, global route        -57.9 ps     -39.5 ps
Setup TNS, SS, global route        -4.89 ns     -1.15 ns
Hold WNS, FF, global route         -17.7 ps     -7.4 ps
Hold TNS, FF, global route         -0.07 ns     -0.02 ns
Placed cells after global route    50,954       51,585
================================== ============ ============

The run 010 figures at the tree are those of run 009, whose tree it reused.
Global routing left no overflow, with 31.3% of the capacity used and most of
the wire on M2 to M4 as before. The worst path at global route is now the
store check's oldest-younger select, from a ``store_distance`` register
clocked at 369.1 ps to an ``oldest_entry`` register clocked at 296.1 ps, so
the tree's skew stands against this path too::

      0.9  369.1 ^ u_load_queue.store_distance[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
      9.0 1532.1 ^ u_load_queue.oldest_entry[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.8 1546.1 ^ u_load_queue.oldest_entry[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -39.5   slack (VIOLATED)

4 Next
======

Detailed routing on this database, then the ECO stage on the routed one,
which repairs slew, setup and hold on extracted parasitics and moves clock
pins that exceed the slew limit at typical onto buffers of their own
(run 013).
