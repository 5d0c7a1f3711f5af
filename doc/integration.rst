.. ============================================================================
.. integration.rst : placing the MDU block in the SoC
.. ============================================================================

===============================
Norite-MDU integration notes
===============================

1 Design
========

The MDU is hardened once as the flat block ``mdu`` and placed eight times in
the SoC, once in each core. Its outline is 189.648 x 118.530 um, fixed at RTL
freeze. Its functions, ports and cycle behaviour are given in the Norite-MDU
interface specification, and its floorplan, clocking and power plan in the
Norite-MDU block specification.

The measured figures below come from run 014, and the few compared with run
013 name it. Run 014 drives every ``clk`` sink from one leaf driver below a
balanced trunk and puts a buffer at every signal port. Its ECO stage after
detailed routing wrote a GDS that failed DRC (13,989 V1 enclosure markers) and
LVS (13 M2 shapes missing), so the final database and the views come from the
routed database, finished without the ECO stage. For the SoC, run 014 changes
the clock insertion delay (section 7), the timing models (section 10) and the
LEF abstract, which now leaves the keep-out open on M1 to M4 (section 6).
Figures that rest on the typical-only SRAM timing view or on the macro power
assumptions are marked as estimates.

Sign-off of run 014 reads OPEN, so the block is not signed off and every view
below carries its misses. The open checks are listed below. Every other group
passes, and so do the clock-pin slew, the port-register skew and the output
port buffers, which were open in run 013.

============ ============== ===============================================
Group        Check          Run 014
============ ============== ===============================================
slack        setup, SS      -15.3 ps on 15 endpoints (TNS -0.11 ns), worst
                            ``u_load_check1.search_match[25]`` to
                            ``fwd1_hit``
slack        hold, FF and   -7.4 ps and -1.4 ps on one endpoint, the port
             TT             capture ``ld0_addr[10]`` to
                            ``u_load_queue.entry_addr[118]``
electrical   slew, SS       828 pins over 320 ps, all on scan-enable nets,
                            worst 847 ps at a clock gate's ``SE`` pin
============ ============== ===============================================

2 Hand-off views
================

The views were built in the views step of ``make signoff`` from the final
database of run 014, which is its routed database finished without the ECO
stage. They are listed below.

=============== ============================ ====================================
View            File                         Contents
=============== ============================ ====================================
LEF abstract    ``mdu.lef``                  outline, signal pins on M4 to M6,
                                             ``VDD`` and ``VSS`` on M9,
                                             obstruction of M5 to M9 over the
                                             whole outline and of M1 to M4
                                             outside the keep-out (section 6)
netlist         ``mdu.v``                    final Verilog netlist, chains
                                             stitched
timing models   ``mdu_SS.lib``,              one corner per process, functional
                ``mdu_FF.lib``               mode, from the undriven clock ports
parasitics      ``mdu_SS.spef``,             extracted from the routed block
                ``mdu_FF.spef``
constraints     ``mdu_func.sdc``,            the block's SDC of each mode, copied
                ``mdu_shift.sdc``            from the repository
pin order file  ``mdu.pins``                 every pin group by edge, in order
layout          ``build/mdu/6_final.gds``    routed GDS, the SRAM cells left empty
                                             because the kit has no SRAM layout
=============== ============================ ====================================

The SRAM macros have only a typical timing view, so every arc of the SS and
FF models through a macro is an estimate. Sections 10 and 11 list what the
views of run 014 lack.

3 Placement
===========

3.1 Orientation
---------------

Each instance is placed in R0 or mirrored, as listed below. Rotations by 90
degrees are not allowed, because the block's rows and its routing directions
(M9 vertical) would then run against those of the SoC.

=========== ================ ===========================================
Orientation Keep-out corner  Edges
=========== ================ ===========================================
R0          north-east       as in the block specification (section 7.2)
MY          north-west       east and west exchanged
MX          south-east       north and south exchanged
R180        south-west       both exchanged
=========== ================ ===========================================

The timing models hold for every orientation. A mirror reverses the pin order
along the mirrored axis, and the core that holds the instance mirrors its own
ports and its sensor with it.

3.2 Halo and spacing
--------------------

The block places no cell within 2.16 um of its outline, and it has no shape
outside the outline. SoC cells may therefore be placed up to the outline, and
no halo is needed for the block's own sake. Every edge carries pins at the
outline, so two instances never abut. The gap in front of an edge is set by
the SoC's router for the pins of that edge (section 4), and a gap between two
instances carries the routes of both facing edges.

4 Pins
======

Signal pins sit on the outline and are 0.2 um deep. Their layers and counts in
run 014, unchanged from run 013, are listed below. A pin in front of a macro
that lies against the edge takes the edge's second layer.

====== ===== ================ ============================================
Edge   Pins  Layers           Groups, in order
====== ===== ================ ============================================
south  433   M5               ``ld0_``, ``ld1_``, ``st_``, ``sd_``,
                              ``fwd0_``, ``fwd1_``
north  73    M5               ``disp_``, ``pred_``, ``flush_``
east   132   M4               ``cmt_``, ``drn_``
west   107   M4 (17), M6 (90) ``scan_`` on M4, then ``clk``, ``rst_n``,
                              ``hclk``, ``hresetn`` and AHB-Lite on M6
====== ===== ================ ============================================

The pin order file (``constraints/mdu.pins``, handed over as ``mdu.pins``)
gives one interface group a line, as edge, group name and ports. Groups
follow each other from west to east on the north and south edges and from
south to north on the east and west edges, and the bits of a bus run from bit
0 upwards. The clock pins are ``clk`` at y = 22.672 um and ``hclk`` at y =
24.720 um on the west edge (R0).

In run 014 every signal port, outputs included, meets a single buffer at its
pin, so each pin shows the SoC one buffer's input or output. The exceptions
are the 20 inputs that the logic does not read (``haddr[1:0]``,
``htrans[0]``, ``hwdata[31:24]``, ``ld0_addr[2:0]``, ``ld1_addr[2:0]``,
``st_addr[2:0]``), which meet nothing, and ``drn_addr[2:0]``, which are tied
low.

5 Power
=======

5.1 Supply pins
---------------

The supply pins are vertical M9 stripes, 1.6 um wide, from y = 2.151 to
116.379 um. Their positions in run 014, unchanged from run 013, are listed
below, as the x of each stripe's centre from the instance's west edge.

======= ===== ================================ ================================
Net     Pins  R0 and MX                        MY and R180
======= ===== ================================ ================================
``VSS`` 9     7.560 + 21.6 k, k = 0 to 8       9.288 + 21.6 k, k = 0 to 8
``VDD`` 8     18.360 + 21.6 k, k = 0 to 7      20.088 + 21.6 k, k = 0 to 7
======= ===== ================================ ================================

The SoC grid lands on every M9 pin, with its own M9 stripes on the pins or
with vias from the layer above. The abstract obstructs M9 over the whole
outline, so no other SoC wire crosses the block on M9.

5.2 Static drop
---------------

The static drop is limited to 3% of the supply on each rail, from the SoC's
bumps to every cell. The block's share is 1.5%, measured from its M9 pins, and
the SoC keeps its own drop from the bumps to those pins within the other
1.5%. The block's drop at sign-off of run 014 is listed below (TT, 0.7 V,
sustained workload, the supplies held ideal at the M9 pins).

====== ================ ================= ================= ================
Rail   Block's drop     Worst point       Share of 3%       Share of 1.5%
====== ================ ================= ================= ================
VDD    7.82 mV, 1.12%   an SRAM of the    37% (estimate)    74% (estimate)
                        violation table
VSS    5.05 mV, 0.72%   the same SRAM     24% (estimate)    48% (estimate)
====== ================ ================= ================= ================

Both figures rest on the macro power assumptions and are estimates.

5.3 Macro power and block power
-------------------------------

The macro power assumes 2.5 mW for each 256x32 SRAM and 3 mW for each 128x64
SRAM at full load, and the SRAM clocks run freely, so the eight macros draw
about 22 mW in every instance. The sign-off power of run 014 is listed below
(TT, activity of the sustained workload over 3,000 ns, no glitch power).

======================== ==================== ====================
Figure                   Run 014              Run 013
======================== ==================== ====================
total                    38.68 mW (estimate)  37.96 mW (estimate)
macros                   22.01 mW (estimate)  22.01 mW (estimate)
clock network            4.06 mW              3.41 mW
leakage                  1.10 mW              1.10 mW
======================== ==================== ====================

The clock network of run 014 draws 0.65 mW more than that of run 013. Eight
instances draw about 309 mW (estimate).

6 Keep-out
==========

A rectangle at the north-east corner is reserved for the core's process
monitor and thermal sensor. Its figures in run 014 (R0, from the block's
origin), unchanged from run 013, are listed below.

==================== ================================= ================
Blockage             Corners (um)                      Size (um)
==================== ================================= ================
placement            (167.454, 101.250) to             20.034 x 15.120
                     (187.488, 116.370)
routing, M1 to M4    (167.454, 101.250) to             22.194 x 17.280
                     (189.648, 118.530)
==================== ================================= ================

The block places no cell in the placement blockage, and its rows there are
cut, so no tap or followpin enters it. The block uses none of M1 to M4 in the
routing blockage, which runs to the north and east edges. The sensor is placed
inside the placement blockage, overlapping the block's outline, and its
wiring leaves the rectangle on M1 to M4 through its north or east side, on
the block's edge. The block may route signals and its grid over the rectangle
on M5 and above, and its M9 pins cross it (the ``VDD`` stripe at x = 169.56 um
and the ``VSS`` stripe at x = 180.36 um). The north pins stop 1 um west of
the rectangle and the east pins 1 um south of it.

The LEF abstract of run 014 matches this. On M1 to M4 it obstructs the
outline with two rectangles, (0, 0) to (189.648, 101.250) and (0, 101.250) to
(167.454, 118.530), which leave the routing blockage open, so the SoC's
router may wire the sensor there. On M5 to M9 and on the threshold-voltage
layers (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``) it obstructs the whole
outline, the keep-out included. The abstract is a block of the full outline,
so for the SoC's placer the keep-out still lies inside the block. The sensor
is therefore placed as a fixed instance over the block, and the SoC's checks
have to accept its overlap with the block's outline and with the
threshold-voltage obstruction (section 11).

7 Clocks
========

The block has two asynchronous clocks, ``clk`` (800 MHz) and ``hclk`` (200
MHz), on the west edge. The SoC gives the block the clock of the AHB-Lite
master itself, in phase, and never a faster source with an enable. The SoC's
clock tree is balanced so that the mean clock arrival at the block's registers
equals the arrival at the SoC registers that exchange data with the block,
because the port budgets count from that mean.

Inside the block, every ``clk`` sink hangs on one leaf driver below a
balanced trunk, as the block specification describes (section 6.4). The leaf
drivers are 860 clock gates (``ICGx4_ASAP7_75t_L``), which are the entries'
gates and their clones by location, ``BUFx4_ASAP7_75t_L`` leaves for the
ungated registers and a ``BUFx8_ASAP7_75t_L`` for each SRAM. ``hclk``
reaches its 164 registers through a tree of 17 buffers. The ``clk`` pin loads
the SoC's tree with 18.4 fF at SS and 18.8 fF at FF, and the ``hclk`` pin with
9.6 fF and 10.0 fF (run 014 models).

The insertion delay of run 014 is listed below, from the project's clock
report on the final database and its parasitics. Each sink's figure is the
midpoint of its early and late arrival, both with the SDC's 5% derate. Min,
mean and max are taken over the registers of the clock, and the mean equals
the mean register arrival of sign-off, from which the port budgets count.
The figures count the ``BUFx4_ASAP7_75t_R`` that the SDC sets on every
input, clock ports included. That cell takes 45 to 51 ps of ``clk``'s
insertion and 22 to 26 ps of ``hclk``'s at SS, and 30 to 34 ps and 13 to
15 ps at FF (finish stage path reports of run 014, early to late).

======== ====== ========= ========= ========= =========== ================
Clock    Corner Min (ps)  Mean (ps) Max (ps)  Balanced    Model tree (ps)
                                              skew (ps)
======== ====== ========= ========= ========= =========== ================
``clk``  SS     215.9     267.2     310.1     54.3        178.9 to 282.2
``clk``  FF     132.4     162.8     187.2     35.9        118.5 to 178.6
``hclk`` SS     92.8      97.2      101.1     8.3         66.5 to 80.4
``hclk`` FF     54.3      58.4      61.8      7.5         44.8 to 55.5
======== ====== ========= ========= ========= =========== ================

The balanced skew is taken over every sink but the useful-skew registers,
7,506 of the 7,552 ``clk`` sinks (registers and SRAMs) and all 164 ``hclk``
registers. On ``clk`` it exceeds the targets of the block specification
(section 6.4), 50 ps at SS and 35 ps at FF, by 4.3 ps and 0.9 ps.

The 46 useful-skew registers set ``clk``'s min and max. ``commit_age[7:0]``
are clocked two buffer levels early and ``squash_age[7:0]`` one level early,
and the load queue's 30 ``oldest_entry`` registers one buffer late. They span
215.9 to 310.1 ps at SS and 132.4 to 187.2 ps at FF. Sign-off bounds each
port register's offset from the mean at 62.5 ps, and run 014 keeps within it
(51.4 ps at SS, at ``commit_age[3]``).

The model tree column is the min and max clock tree path of the run 014
timing models, from an undriven clock port and without derate.

8 Port budgets
==============

The port budgets are the block's side of each port path, measured from the
mean clock arrival at the block's registers. The SoC meets the other side at
SS for setup and FF for hold, with a ``BUFx4_ASAP7_75t_R`` driving each input
and 5 fF on each output. The functional budgets are listed below, with a
minimum delay of 0 on every port.

========================================== === ======== ======== =====
Ports                                      Dir Clock    Max (ps) Edge
========================================== === ======== ======== =====
``ld0_*``, ``ld1_*``, ``st_*``, ``sd_*``   in  ``clk``  500      south
``fwd0_*``, ``fwd1_*``, ``st_ready``       out ``clk``  560      south
``disp_*``                                 in  ``clk``  560      north
``pred_*``, ``flush_*``                    out ``clk``  680      north
``cmt_*``, ``drn_ready``                   in  ``clk``  625      east
``drn_*``                                  out ``clk``  625      east
``rst_n``                                  in  ``clk``  625      west
``scan_en``, ``scan_in[6:0]``              in  ``clk``  625      west
``scan_out[6:0]``                          out ``clk``  625      west
``scan_in[7]``                             in  ``hclk`` 625      west
``scan_out[7]``                            out ``hclk`` 625      west
``hsel``, ``haddr``, ``htrans``,           in  ``hclk`` 2,500    west
``hwrite``, ``hsize``, ``hwdata``,
``hready``, ``hresetn``
``hrdata``, ``hreadyout``, ``hresp``       out ``hclk`` 2,500    west
========================================== === ======== ======== =====

The paths from ``disp_*`` to the store-set SRAMs rest on the typical-only SRAM
view, so the block's side of that budget is an estimate. In functional mode
``scan_en`` is held at 0. In shift mode both clocks run at 10 ns with 40 ps of
setup and 8 ps of hold uncertainty, and every port has a budget of 4,000 ps
(minimum 0) against the clock of its own ports: ``hclk`` for the AHB-Lite
ports, ``scan_in[7]`` and ``scan_out[7]``, and ``clk`` for every other port.

In run 014 the block misses the hold side of one port budget, that of
``ld0_addr[10]``, by 7.4 ps at FF (section 1). Until the block is repaired,
the SoC delivers that input at least 7.4 ps after the mean clock arrival at FF.

9 Resets and scan
=================

Both resets are active low and reach the block already synchronized to their
own clock: ``rst_n`` to ``clk`` and ``hresetn`` to ``hclk``. Each is registered
once inside the block and timed as an ordinary port (section 8). The core and
the fabric keep every valid input low until the second cycle in which the
reset reads high, as the interface specification states (section 10.2).

The block has eight scan chains, stitched after placement. Every scan
flip-flop has only an inverting output, so a chain inverts its scan data once
per flip-flop. The chains of run 014, unchanged from run 013, are listed
below.

===== =============== ================ ======== =========== ================
Chain Input           Output           Clock    Flip-flops  Output is input
===== =============== ================ ======== =========== ================
0     ``scan_in[0]``  ``scan_out[0]``  ``clk``  1,077       inverted
1     ``scan_in[1]``  ``scan_out[1]``  ``clk``  1,078       true
2     ``scan_in[2]``  ``scan_out[2]``  ``clk``  1,078       true
3     ``scan_in[3]``  ``scan_out[3]``  ``clk``  1,077       inverted
4     ``scan_in[4]``  ``scan_out[4]``  ``clk``  1,078       true
5     ``scan_in[5]``  ``scan_out[5]``  ``clk``  1,078       true
6     ``scan_in[6]``  ``scan_out[6]``  ``clk``  1,078       true
7     ``scan_in[7]``  ``scan_out[7]``  ``hclk`` 164         true
===== =============== ================ ======== =========== ================

The chains hold all 7,708 flip-flops, and none mixes the two clocks. While
``scan_en`` is 1, every flip-flop takes its scan input and every clock gate is
open, so the resets need no value during shift. The block's scan-enable
nets exceed the slew limit (section 1), and shift mode at SS keeps 1,033 ps of
setup slack at sign-off of run 014.

10 Timing models
================

The run 014 models were compared with the port budgets and with sign-off of
run 014 by ``scripts/compare_views.py``. By their own figures no port exceeds
its budget, but they give the block more slack than sign-off does. The worst
port of each check is listed below.

============== ====================================== ==========================
Check          Model                                  Sign-off
============== ====================================== ==========================
input setup    +7.1 ps at ``sd_age[7]`` (SS)          -14.4 ps at ``sd_age[7]``
input hold     +26.3 ps at ``ld0_addr[10]`` (FF)      -7.4 ps at ``ld0_addr[10]``
output setup   +80.6 ps at ``flush_age[2]`` (SS)      +33.2 ps at ``flush_age[2]``
output hold    +38.4 ps at ``drn_data[30]`` (FF)      +38.5 ps at ``drn_data[30]``
============== ====================================== ==========================

Of the 719 ports with arcs, 673 differ from sign-off by more than 5 ps. In the
median the models' slack exceeds sign-off's by 35.0 ps at input hold and by
27.5 ps at output setup on ``clk``. For 274 input checks sign-off gives no
figure, or only a bound, so they are not compared.

The models carry no on-chip-variation derate. The flow reads the block's SDC
with its 5% derate before writing them, but the arcs come out nominal. The
setup arc of ``haddr[6]`` at SS, for one, is 615.1 ps in the model, where
the finish stage's path of run 014 gives 615 ps without derate and 651 ps with
it. An SoC derate set by ``set_timing_derate -cell_delay`` reaches the models'
clock-to-output arcs, as it reaches the delay arcs of any cell. The input
setup and hold arcs are timing checks, which only ``-cell_check`` scales, so
the block's input paths stay without derate in the SoC. Sign-off's mean clock
arrival also counts the driving cell of the clock port, which the models leave
out. At input hold this cell (30 to 34 ps at FF) makes up most of the gap.

The FF model's clock-to-output arcs hold the longest path of each output
rather than the shortest. Most outputs leave a register through their port
buffer, and for them model and sign-off agree within 8 ps. For ``flush_valid``,
``flush_age[7:0]``, ``fwd0_valid`` and ``fwd1_valid`` the model's hold slack
exceeds sign-off's by 144 to 177 ps (``flush_age[4]``). The SoC therefore
meets the hold budgets of section 8 at its inputs rather than rely on the FF
model for hold. Until the models carry the derate and the shortest paths, the
SoC does not sign off its side of any port against them.

11 Open items
=============

The following are open for the hand-off:

- Sign-off of the block, which reads OPEN in run 014 (section 1). In run 014
  the ECO stage split the scan-enable nets, but its database missed setup by
  42.2 ps at SS and its GDS failed DRC and LVS at the via stacks its router
  writes, so run 014 hands over the routed database.
- The abstract opens the keep-out on M1 to M4 only (section 6). Whether the
  SoC's placer and DRC accept the sensor over the block's outline and over the
  threshold-voltage obstruction has not been tried.
- The timing models list ``VDD`` and ``VSS`` as signal inputs with no
  ``pg_pin``, lack the derate, and give the FF clock-to-output as the longest
  path (section 10).
- The SoC's bump pitch is not given in the requirements, so the M9 pins are
  not yet checked against it.
