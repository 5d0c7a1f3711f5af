.. ============================================================================
.. 004-placement-partial-free.rst : placement with the partial-result change
.. ============================================================================

===============================================
Run 004: placement meets the placement target
===============================================

1 Run
=====

``make place`` after the load queue began to free the entry of a load whose
result is partial (commit ``9d909c5``, ENTRIES = 32), 8 threads. The only
RTL change against run 003 is that one, so the run also shows how much
placement varies from one netlist to the next.

2 Result
========

The placement stage and the floorplan check reported the figures below.

======================= ============ ============
Figure                  Run 003      Run 004
======================= ============ ============
Setup WNS, SS           -127.7 ps    -41.3 ps
Setup TNS, SS           -7.1 ns      -0.41 ns
Hold WNS, SS            -6.8 ps      -5.8 ps
Placed cells            45,220       45,418
Cell area               7,382.5 um2  7,414.0 um2
Utilization, placed     47.39%       47.54%
Die                     191.808 x    192.240 x
                        119.880 um   120.150 um
======================= ============ ============

Every item of the floorplan check passed (``scripts/check_floorplan.tcl``)::

    PASS  utilization     46.09% of the core at floorplan, target 46 +- 1.0
    PASS  die_aspect      192.240 x 120.150 um, width over height 1.6000, limits 1.59 to 1.61
    PASS  unit_placement  u_load_queue 0.31,0.42; u_store_address_buffer 0.44,0.18; u_store_data_buffer 0.84,0.28; drain_registers 0.98,0.47; flush_registers 0.85,0.91
    PASS  scan_chains     8 of 8 chains traced through 8065 flops

3 Diagnosis
===========

The worst paths still start at ``cmt_squash_age`` and end at the load queue's
kill and valid registers (-41.3 ps). The miss is within the placement target
of -62 ps. The difference from run 003 is larger than the RTL change explains,
so the port-side age compares of run 003 sit close to the edge and move with
the mapping.

4 Next
======

The port-side paths of run 003 are being taken out of the RTL, so that the
clock tree and routing start with margin. The outline still follows the
synthesized area, so it moved by 0.4 um between the two runs; it is fixed at
RTL freeze.
