.. ============================================================================
.. 015-grt-scan-enable.rst : scan-enable slew repair at global route, a trial
.. ============================================================================

==========================================================
Run 015: scan-enable slew repair at global route (trial)
==========================================================

1 Cause
=======

Sign-off of run 014 found 828 pins over the 320 ps slew limit, all on
scan-enable nets, worst 847 ps at the SE pins of clock gate clones. The gate
clones join the scan-enable nets that placement built for 93 gates, and the
global route stage read the SDC with ``scan_en`` held at 0, so its
``repair_design`` never saw those nets.

2 Fix
=====

The global route stage now reads the SDC with ``scan_en`` free, as the clock
tree stage does, and writes the slew and capacitance violators to
``reports/grt_electrical.txt``. Setup repair still holds ``scan_en`` at 0.

3 Trial
=======

The stage ran alone on run 014's clock tree database, in a scratch folder on
8 threads. ``repair_design`` found 83 slew violations (67 in run 014) and
inserted 152 buffers in 81 nets. The figures at global route are compared
below.

=============================== ==================== ====================
Figure, global route            Run 014              Run 015 (trial)
=============================== ==================== ====================
setup WNS at SS                 -24.8 ps             -24.5 ps
setup TNS at SS                 -0.23 ns             -0.34 ns
hold WNS at FF                  -7.5 ps, 1 endpoint  -14.8 ps
hold TNS at FF                  -0.01 ns             -0.06 ns
hold WNS at SS                  +9.1 ps              -9.7 ps
SE pins over 320 ps             not reported         0
pins over 320 ps, all           not reported         43
hold buffers inserted           2,105                2,093
=============================== ==================== ====================

No SE pin is over the limit any more. The 43 pins over it are D pins of
store data entries, up to 330 ps on the estimate, which sign-off of run 014
did not find on the routed wires. Hold at FF is worse, on the port captures
of ``st_addr[35]`` into store address entries (-14.8 ps), which hold repair
left (RSZ-0064).

4 Not done
==========

The trial was not routed or signed off, so run 014 stays the final
database. The change is in the flow for the next full run, whose hold at the
``st_addr`` and ``ld0_addr`` port captures needs a fix first.
