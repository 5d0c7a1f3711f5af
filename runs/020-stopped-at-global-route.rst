.. ============================================================================
.. 020-stopped-at-global-route.rst : release-style run of commit df4f541
.. ============================================================================

=====================================================================
Run 020: release-style run of commit df4f541, stopped at global route
=====================================================================

Commit df4f541 carries the changes of run 019's record, section 4: the
guarded ECO stage as the default, the clock tree's sink-slew sweep after
the branch balance, and global route without its last ``repair_design``.
``scripts/release_run.sh df4f541`` built it from a clean checkout with an
empty build folder, on 8 threads. The machine it ran on was stopped while
global route ran, and its build folder was lost with it; nothing after the
clock tree stage was measured.

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech                            7         0
synth                           51        0
floorplan                       47        0
place                           350       0
cts            11:19:48         1,685     0
grt            11:47:53         --        stopped
============== ================ ========= =======

Clock tree stage, on placement parasitics for the data nets and the built
tree:

=================================== ===================
Figure                              Clock tree
=================================== ===================
Setup at SS, ps (TNS, ns)           -20.9 (-0.126)
Hold at FF, ps                      -19.2
``clk`` insertion at SS, ps         229.4 / 293.1 / 359.3 (min / mean / max)
``clk`` insertion at FF, ps         mean 175.2, spread 72.4
=================================== ===================

The balance passes are run 018's, with the sweep after them. Against run
018's clock tree stage (-17.1 ps, hold -17.8 ps, the same mean insertion of
293.1 and 175.2 ps) setup is 3.8 ps worse on the estimate; run 019's, with
the 70 ps bound inside the passes, read -18.8 ps.

Reference register of the port budgets
======================================

The input and output budgets count from the clock arrival at a reference
register, which the constraints choose when they are read. A probe on run
020's clock tree database timed it four ways (OpenROAD, setup at SS):

============================ ======================= =============== ============
Corners loaded               Parasitics when read    Setup (ps)      Reference
============================ ======================= =============== ============
SS and FF                    none                    -17.74          ``entry_addr[115]``
SS and FF                    placement estimate      -16.16          ``entry_mask[130]``
SS                           none                    -17.83          --
SS                           placement estimate      -17.46          --
============================ ======================= =============== ============

The choice moves setup by up to 1.6 ps. Commit 3a86c70 makes the ECO stage
read its extracted parasitics before the constraints; the clock tree and
global route stages still read the constraints first, and were left so, to
keep the stages before routing identical to run 020's.

Commit 3a86c70 also ran the ECO stage in rounds (``scripts/eco_rounds.sh``),
and commit d1bb180 raised the bound on rounds from 3 to 5; run 021 builds
that commit.
