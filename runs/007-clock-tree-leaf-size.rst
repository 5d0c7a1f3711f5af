.. ============================================================================
.. 007-clock-tree-leaf-size.rst : clock tree with larger leaves, a trial
.. ============================================================================

================================================
Run 007: clock tree with 40-sink leaves (trial)
================================================

1 Run
=====

A copy of the clock tree stage of run 006 on the same placement (run 005), in
a scratch folder with 6 threads, with two changes: the tree builder's leaf
size raised from its default of 15 sinks to 40, and hold repair given
``-setup_margin 50``. The leaf size has no Tcl option in this OpenROAD build,
so it was set through the Python interface
(``getTritonCts().getParms().setNumMaxLeafSinks(40)``) before the stage script
was sourced. The log confirms it on all 96 clock nets::

    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 40.

2 Result
========

The figures of the two runs are compared below. Cell counts were taken from
the databases.

====================================== ==================== ====================
Figure                                 Run 006              Run 007
====================================== ==================== ====================
Setup WNS, SS, after setup repair      -40.7 ps             -52.0 ps
Setup WNS, SS, final                   -161.4 ps            -134.6 ps
Setup TNS, SS, final                   -8.48 ns             -8.56 ns
Hold WNS, FF                           +12.0 ps             -20.0 ps
Clock buffers                          1,183                587
Dummy loads                            623                  322
Hold buffers                           6,693                6,847
Placed cells                           52,128               51,395
clk insertion, SS, mean                305.2 ps             310.4 ps
clk insertion, SS, min to max          262.5 to 356.5 ps    251.9 to 372.0 ps
Runtime                                about 30 min         44 min
====================================== ==================== ====================

The worst path after hold repair is again a hold buffer on an input trunk::

    1   3.1   21.2    6.7  842.3 v st_addr[12] (in)
    15  31.8 179.9  107.2  982.7 v hold15584/Y (BUFx2_ASAP7_75t_R)
                            -134.6   slack (VIOLATED)

3 Diagnosis
===========

Larger leaves halve the clock buffers and dummy loads (91 of the 96 gate nets
get exactly 3 buffers) at the cost of about 15 ps more spread. The setup
margin of hold repair does not keep hold buffers off a path that already
misses setup, and it leaves hold unmet elsewhere, so it is not a fix. The
worst setup path before hold repair is a skew path from a free register
(``commit_age``) to a gated load queue register through a 20-level OR chain.

4 Next
======

The leaf size of 40 is to be taken into the clock tree stage through a Python
driver, because it has no Tcl option. Hold repair is to be kept off the input
trunks, for example by holding the buffered port nets as ``dont_touch`` during
hold repair, so that hold delay lands on the per-entry branches. Neither
change is in the committed flow yet, and no global route was run on this
tree.
