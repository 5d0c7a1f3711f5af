.. ============================================================================
.. 001-first-synthesis.rst : first full synthesis and its timing
.. ============================================================================

==============================================
Run 001: first synthesis of the full RTL
==============================================

1 Run
=====

The complete RTL (ENTRIES = 32) was synthesized with ``make synth`` and timed
in OpenSTA at the SS corner with the functional constraints, ideal clocks and
no wire load. This was the first synthesis of the design at full size.

2 Result
========

The netlist and its timing are summarized below.

==================== ==========================
Figure               Value
==================== ==========================
Cells                48,720 (8 macros)
Flip-flops           7,924
Clock gates          98
Cell area            9,315 um2 (macros 2,752)
SLVT instances       0
Setup WNS, SS        -363 ps
Setup TNS, SS        -22.9 ns
Failing endpoints    161
==================== ==========================

The failing endpoints were grouped as follows (OpenSTA ``report_checks
-format end``)::

    fwd0_valid$_SDFF_PN0_/D    1201.73 1564.99 -363.26 (VIOLATED)
    fwd0_partial$_DFF_P_/D     1202.75 1452.81 -250.06 (VIOLATED)
    u_store_address_buffer.count[5]$_SDFF_PN0_/D 1194.44 1443.83 -249.38 (VIOLATED)
    flush_age[7]$_DFF_P_/D     1193.65 1434.13 -240.48 (VIOLATED)
    u_predictor.u_training.violation_load_pc[6]$_DFF_P_/D 1193.42 1400.02 -206.60 (VIOLATED)

    64 fwd1_data, 64 fwd0_data, 12 violation_load_pc, 8 flush_age,
    6 store address buffer count, st_ready, fwd*_valid, fwd*_hit, fwd*_partial

3 Diagnosis
===========

Every failing path started at the registered squash age or at the flush
register. The squash compare against each entry's age ran in the same cycle as
the youngest-older and oldest-younger selects, the store check masked its
candidates with the flush that was going out in that cycle, and the result
suppression of the load check compared against the flush being selected. Each
of these put an 8-bit modulo compare and a 32-entry mask in series with a
select of about 20 gate levels. ABC also turned one OR of the wrapped
youngest-select into a ripple chain of 15 OA21 cells.

4 Fix
=====

The squash kill vectors of the store address buffer and the load queue are now
formed from the ``cmt_`` ports in the cycle in which the squash arrives and
registered, so the next cycle only reads them. The store check no longer masks
the current flush, and a flush whose load lies in the previous flush's range is
dropped one cycle later by a compare of two registered ages, which gives the
same outcome. Result suppression uses registered flush state only, with a copy
of the flush register next to the load checks. The wrapped OR is taken from the
Sklansky tree.

The figures before and after the change, from the same synthesis script, are
listed below.

===================== ========== ==========
Figure                Before     After
===================== ========== ==========
Setup WNS, SS         -363 ps    +87.7 ps
Setup TNS, SS         -22.9 ns   0
Failing endpoints     161        0
Cells                 48,720     48,486
===================== ========== ==========

5 Size and ENTRIES
==================

The same synthesis at three entry counts gave the figures below (before the
timing fix).

======== ======= ============ ==========
ENTRIES  Cells   Area (um2)   WNS (ps)
======== ======= ============ ==========
24       39,420  8,018        -251
28       43,959  8,655        -339
32       48,527  9,301        -342
======== ======= ============ ==========

Each entry costs about 1,140 cells. The choice of ``ENTRIES`` waits for the
first placed and clock-tree figures, because synthesis buffers are removed
before placement and the tree and hold repair add cells.

6 Not checked
=============

Timing with wires was not measured in this run. The figures after the fix
come from a synthesis outside the make flow with the same script.
