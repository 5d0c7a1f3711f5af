.. ============================================================================
.. 013-route-eco-signoff.rst : detailed route, ECO attempt and sign-off
.. ============================================================================

====================================================
Run 013: detailed route, ECO attempt and sign-off
====================================================

1 Run
=====

``make route`` (14 threads) on the global route of run 012, then ``make
eco`` on the routed database, and ``make signoff ECO=0
SIGNOFF_FLAGS=--record``, which finished the routed database without the
ECO stage and ran the sign-off command and the project's own checks.

2 Detailed route
================

Detailed routing ended with no violation after 80 minutes, half the time of
run 010, and left 467.5 mm of wire and 656,363 vias. Its passes are listed
below (``logs/route.log``).

====== ============ ===============
Pass   Violations   Elapsed (min)
====== ============ ===============
0      18,119       15.6
1      3,118        24.8
2      2,268        21.5
3      45           11.0
4      5            0.6
5      5            0.4
6      0            6.5
====== ============ ===============

3 ECO stage
===========

The ECO stage ran for the first time. On its own extraction of the routed
database it read::

    eco.tcl: before repair, on extracted parasitics
    wns_setup_ss_ps                     -23.1
    tns_setup_ss_ps                    -281.1
    wns_hold_ff_ps                      -13.0
    tns_hold_ff_ps                      -28.1
    eco.tcl: 29 clock nets had pins over 50 ps at TT

It moved the clock pins over the limit onto 29 buffers, repaired 32 slew
misses with 45 buffers, took the worst setup endpoint to -4.1 ps by sizing
(three of the 36 failing endpoints, the stage's 10%), and left hold at -13.0
ps on an SI pin of the load queue with 5 hold buffers. 400 nets lost their
wires. The detailed route of those nets then diverged: it read no violation
up to 20% of its first pass and 1,359,742 at 70%, with the router's
``marker bloat`` warnings on nets that the repair had made. It was stopped
after 14 minutes, and no ECO database was written.

Two runs of the stage with every edit taken out, on a copy of the routed
database, separated the causes. With the extraction in the same process, the
route diverged as before (877,027 markers at 30%), so the edits are not the
cause. With the extraction in an OpenROAD process of its own, the route read
no violation up to 20% and then stopped with DRT-1231 (a pin without an
access point) on nets that nothing had touched. The stage's fallback then
routed every net again from the guides, which takes as long as a full
route, and the run was stopped there. The extraction now runs apart
(``flow/eco_extract.tcl``). The next step is to destroy the wires of only
the nets that DRT-1231 names and route again.

4 Sign-off
==========

The first pass of ``make signoff ECO=0`` stopped at the grid check::

    FAIL  grid         6 of 7 items passed, 72 s
      fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_skew15968/VDD, clkbuf_skew15968/VSS, clkbuf_skew15962/VDD, clkbuf_skew15962/VSS

The useful-skew clock buffers are held ``dont_touch``, and ``global_connect``
skips such cells. The finish stage now lifts the hold while it joins the
supplies, and the sign-off pass below ran on that final database.

The second pass ran every check in about 11 minutes and ended::

    SIGNOFF OPEN mdu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that did not pass are listed below, from the command's own
lines, shortened::

    OPEN  slack        31 of 36 items passed
      fail setup/func/SS: -0.023135 ns, st_addr[35] to u_load_queue.store_match[26]$_DFF_P_/D; 36 of 15821 endpoints miss, by 0.2943 ns in all
      fail hold/func/FF: -0.012956 ns, u_load_queue.store_distance[195]$_DFF_P_/QN to u_load_queue.entry_age[15]$_DFF_P_/SI; 7 of 15821 endpoints miss
      fail hold/func/TT: -0.004304 ns, the same path; 1 of 15821 endpoints misses
    OPEN  clocks       13 of 16 items passed
      fail port_skew/func/SS/clk: 0.063157 ns (at most 0.0625), squash_age[1]$_DFF_P_/CLK at 0.2226, mean 0.2858; 8 of 6493 port registers over
      fail slew/func/TT: 79.494 ps (at most 60), u_store_address_buffer.entry_addr[298]$_DFF_P_/CLK; 84 of 7708 pins over
    OPEN  electrical   8 of 13 items passed
      fail slew/func/SS: 8 pins over; worst _82541_/B 0.3407 ns (at most 0.32)
      fail slew/func/FF: 2 pins over; worst u_store_data_buffer.g_entry[17].u_clock_gate.u_icg/SE 0.3212 ns (at most 0.32)
      fail port_buffers: 13 ports meet logic with no buffer or pad between: flush_age[0], flush_age[1], flush_age[2], flush_age[3], flush_age[4] and 8 more

Every other check passed, as in run 011. The project's own checks on the
final database passed too (scan shift through 7,708 flops in 8 chains, the
reset X-check, the floorplan check with the load queue's position on the
pending list, and no SLVT cell after synthesis, the tree, routing and
finish). The sign-off figures against run 011 are below.

==================================== ==================== ====================
Figure                               Run 011              Run 013
==================================== ==================== ====================
Setup WNS, SS                        -49.3 ps             -23.1 ps
Failing setup endpoints, TNS         132, -2.14 ns        36, -0.29 ns
Hold WNS, FF                         -18.0 ps             -13.0 ps
Failing hold endpoints at FF         9                    7
Clock-pin slew at TT                 93.2 ps, 61 pins     79.5 ps, 84 pins
Port-register skew at SS             met                  63.2 ps, 8 registers
Pins over the slew limit, SS         121 (416 ps)         8 (341 ps)
Ports without a buffer               157 inputs           13 outputs
Power at the workload                37.72 mW             37.96 mW
Cell area                            7,864 um2            7,862 um2
Wire length                          472.4 mm             467.5 mm
==================================== ==================== ====================

5 Diagnosis
===========

Port buffers and the slew margin cleared the input ports and most slew
misses. The useful skew on the commit and squash age registers removed the
allocation paths from the worst list, but clocks the squash age registers
0.7 ps beyond the port-skew limit; they need one level less than the commit
age registers. The setup misses left are the store check's cycle-1 compare
from ``st_addr`` and the oldest-younger select. The hold misses are a scan
path whose driver net the hold guard keeps, so the scan branch that the
clock tree stage gives the useful-skew registers is needed there too. The
output ports need ``buffer_ports -outputs``, and the clock pins the ECO
stage, once its detailed route is mended.

6 Hand-off views
================

``make views ECO=0`` wrote the abstract LEF, the netlist, the SS and FF
timing models and SPEF, each corner in an OpenROAD process of its own, the
SDC of both modes and the pin order file, in four minutes. The views carry
the misses above; the FF view's own report reads -10.4 ps of hold.
