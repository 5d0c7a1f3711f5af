.. ============================================================================
.. 006-clock-tree.rst : clock tree and repair on the placement of run 005
.. ============================================================================

===============================================================
Run 006: clock tree and global route on the run 005 placement
===============================================================

1 Run
=====

``make cts`` on the placement of run 005 (ENTRIES = 30), 8 threads, with SS
and FF loaded for repair. The SRAM clock pins were taken off the net before the
tree was built and hung on the register tree after it, the functional SDC was
read again with ``clock_tree_built`` set, setup was repaired on the worst 10%
of failing endpoints at SS, and hold was repaired with a 15 ps margin at both
corners with ``scan_en`` free. The stage took about 30 minutes on a machine
that was also running other jobs.

2 Result
========

The stage reported the figures below (``build/mdu/reports/cts.txt``), with
placement parasitics.

=============================== ============
Figure                          Value
=============================== ============
Setup WNS, SS                   -161.4 ps
Setup TNS, SS                   -8.48 ns
Hold WNS, FF (functional)       +12.0 ps
Hold WNS, FF (shift)            +12.0 ps
clk insertion, SS, mean         305.2 ps
clk insertion, SS, min to max   262.5 to 356.5 ps
clk insertion, FF, mean         183.8 ps
hclk insertion, SS, mean        119.6 ps
Clock buffers                   1,183
Hold buffers                    6,693
Placed cells                    52,128
SLVT instances                  0
=============================== ============

The repair logs end as below. Setup was at -40.7 ps after setup repair and
fell to -161.4 ps during hold repair::

    final |  4 | 229 | 24 | 3 | 68 | +0.1% | -40.667 | -37945.3 | -3733.1 | 295 | u_load_queue.entry_mask\[238\]$_DFF_P_/D
    final |  0 | 635 |  0 | +4.7% | 15.001 | 0.000 | u_load_queue.entry_addr[657]$_DFF_P_/SI

The worst path after the stage::

    500.0  829.8 v input external delay
            845.4 v st_age[2] (in)
            947.8 v hold15736/Y (BUFx2_ASAP7_75t_R)
           1047.4 v hold15710/Y (BUFx2_ASAP7_75t_R)
           1121.7 v load_slew13807/Y (BUFx16f_ASAP7_75t_R)
           1340.7 v _58092_/Y (MAJx2_ASAP7_75t_L)
           ... four more MAJx2 ...
           1635.6 ^ u_load_queue.store_match[7]$_DFF_P_/D
           -161.4   slack (VIOLATED)

``make route`` then ran global routing on the tree and stopped, as the stage
is written to, because setup at global route was below its limit of -100 ps::

    Total          2902471        797973           27.49%             0 /  0 /  0
    route.tcl: global routing has no overflow
    wns_setup_ss_ps                    -226.0
    tns_setup_ss_ps                  -38421.0
    wns_hold_ff_ps                        4.0
    Error: route.tcl, 67 route.tcl: setup slack at SS is -226.01 ps at global route, below the limit of -100 ps

The global route used 27.5% of the routing resources with no overflow on any
layer, and 570 mm of wire.

3 Diagnosis
===========

Three causes add up on the input paths of the store check:

- Hold repair put two BUFx2 cells on the trunk of the ``st_age`` net, shared by
  every load queue entry, and cost about 160 ps of setup. The input minimum
  delay is 0 against the mean clock arrival, so every port register clocked
  later than the mean needs hold delay, and the repair placed it where it
  served the most endpoints. It does not stop on paths that already miss
  setup.
- ABC still maps the store check's 8-bit age compare as a chain of five MAJ
  cells, because it sees every input at time zero.
- Hold repair added 6,693 hold buffers in all (the log's last pass reports
  only 635), and this, more than the tree, took the placed cell count from
  43,583 to 52,128.
- Each clock gate net was split as a plain tree until its branches held fewer
  than 15 sinks, which gave 9 to 13 buffers a gate. The database holds 1,183
  clock buffers and 623 dummy loads (the tree builder's log counts 2,348
  buffers created, because later steps remove some).

4 Next
======

Setup must be met before hold repair runs, so that hold buffers cannot land
on failing paths, and hold delay on input paths belongs at the register end.
The age compare behind ``st_age`` needs a structure that ABC keeps, or a
synthesis step that knows the input arrival. The gated branches need larger
leaves, and hold delay on the shared input paths needs to move to the
register end, which would also bring the cell count back toward 50,000. Detailed
routing was not started, because setup after the tree is far from met.
