.. ============================================================================
.. 002-first-placement.rst : first placement, before the RTL timing fix
.. ============================================================================

==============================================
Run 002: first placement of the full design
==============================================

1 Run
=====

The netlist of run 001, before its timing fix, was taken through the
floorplan, scan swap, power grid, timing-driven global placement, scan stitch,
``repair_design`` and detailed placement with 8 threads. Setup repair was not
yet part of the placement stage. Floorplan took about 1.5 minutes and placement
about 7 minutes.

2 Result
========

The placed design gave the figures below (``build/mdu/reports/place.txt``).

======================= ===================
Figure                  Value
======================= ===================
Die                     191.808 x 119.880 um, aspect 1.6000
Core                    187.488 x 115.560 um
Utilization, floorplan  46.11%
Placed cells            45,055 (7,326.5 um2)
Utilization, placed     47.35%
Setup WNS, SS           -1532.3 ps
Setup TNS, SS           -520.6 ns
Hold WNS                -6.8 ps
Scan chains             8, 7,924 flip-flops
======================= ===================

The worst path ran from the registered squash age through the squash mask, the
oldest-younger select and the flush suppression to ``fwd0_valid``, with 2.4 to
2.7 ns of gate delay in one 1.25 ns cycle::

    squash_age[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       81.1
    ...
    _50104_/Y (AND5x2_ASAP7_75t_L)  fanout 63   182.7 1665.2
    fwd0_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)        2646.2
    slack (VIOLATED)                                   -1468.8

3 Diagnosis
===========

The miss is logic depth in the RTL, the same paths as in run 001, made worse by
wire and by high-fanout nets that synthesis had buffered for ideal wires. The
floorplan check also found that the load queue sits in the middle band of the
core (register centroid at 0.52 of the core height) rather than against the
south edge, because the store address buffer and the store data buffer take
the south band.

4 Fix
=====

The RTL change recorded in run 001 removed these paths. Placement now repairs
setup on legal positions before the final detailed placement. Placement regions
for the load queue and the flush register were tried and made the placer
diverge (GPL-0305), so the flush registers are moved under the flush pins after
global placement instead.

5 Not checked
=============

No clock tree, routing or sign-off run was made on this placement.
