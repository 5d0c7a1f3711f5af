.. ============================================================================
.. 003-placement-after-rtl-fix.rst : placement after the first RTL timing fix
.. ============================================================================

================================================
Run 003: placement after the RTL timing fix
================================================

1 Run
=====

``make place`` from a clean synthesis of the RTL at commit ``c44012b``
(ENTRIES = 32), with setup repair now part of the placement stage, 8 threads.
Synthesis, floorplan and placement took about 35 minutes together.

2 Result
========

The placement stage reported the figures below (``build/mdu/reports/place.txt``
and the ``repair_timing`` log).

======================= ============ ============
Figure                  Before       After
                        repair       repair
======================= ============ ============
Setup WNS, SS           -536.9 ps    -127.7 ps
Setup TNS, SS           -270.6 ns    -7.1 ns
Failing endpoints       2,058        279
Hold WNS                             -6.8 ps
Placed cells                         45,220
Cell area                            7,382.5 um2
Utilization                          47.39%
======================= ============ ============

The repair log ends::

    final |  16 | 1043 | 561 | 76 | 205 | +0.7% | -129.334 | -34233.2 | -7360.1 | 279 | u_load_check0.search_match\[31\]$_DFF_P_/D

The load queue now lies against
the south-west edge, the store address buffer in the south middle and the
store data buffer in the east.

3 Diagnosis
===========

Every failing path now starts at an input port in cycle 1: ``st_age`` (79
paths), ``cmt_squash_age`` (35), ``ld0_age`` (29) and ``ld0_valid`` (14). The
endpoints are the load-check match registers, the load queue's store match,
valid and kill registers, and ``pred_store_age*``. Three causes were found in
the paths:

- ``st_age`` and ``st_valid`` fan out to the load checks, the load queue and
  the last-store table of the predictor near the north edge, so the port net
  is buffered in six to nine stages (about 250 ps) before the first gate.
- ABC sees every input at time zero, so it maps the 8-bit modulo age compares
  behind the ports as MAJ and OA21 ripple chains of about eight levels, which
  it takes to be off the critical path.
- The squash kill vector of the load queue is formed from ``cmt_squash_age``
  in the port cycle, and the commit pins are on the east edge while the load
  queue lies in the south-west.

4 Next
======

The store resolve is to reach the predictor through a register, the
same-cycle store is to be matched in cycle 2 as an override of the merge, the
squash vector of the load queue is to be formed from the registered squash,
and the port-side age compares are to be written as a balanced comparator.
