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

Every measured figure below comes from run 013, which routed the block with
no violation and finished the routed database without the ECO stage. Sign-off
of run 013 reads OPEN (setup -23.1 ps at SS, hold -13.0 ps at FF, clock-pin
slew, port-register skew, signal slew and 13 unbuffered output ports), so the
block is not signed off and every view below carries those misses. Figures
that rest on the typical-only SRAM timing view or on the macro power
assumptions are marked as estimates.

2 Hand-off views
================

The views were built by ``make views ECO=0`` from the routed database of run
013. They are listed below.

=============== ============================ ====================================
View            File                         Contents
=============== ============================ ====================================
LEF abstract    ``mdu.lef``                  outline, signal pins on M4 to M6,
                                             ``VDD`` and ``VSS`` on M9,
                                             obstruction of M1 to M9 over the
                                             whole outline
netlist         ``mdu.v``                    final Verilog netlist, chains
                                             stitched
timing models   ``mdu_SS.lib``,              one corner per session, functional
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
views of run 013 lack.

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
run 013 are listed below. A pin in front of a macro that lies against the edge
takes the edge's second layer.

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

5 Power
=======

5.1 Supply pins
---------------

The supply pins are vertical M9 stripes, 1.6 um wide, from y = 2.151 to
116.379 um. Their positions are listed below, as the x of each stripe's centre
from the instance's west edge.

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
1.5%. The block's drop at sign-off of run 013 is listed below (TT, 0.7 V,
sustained workload, the supplies held ideal at the M9 pins).

====== ================ ====================== ================
Rail   Block's drop     Worst point            Share of 3%
====== ================ ====================== ================
VDD    7.85 mV, 1.12%   an SRAM of the         37% (estimate)
                        violation table
VSS    5.31 mV, 0.76%   a clock tree buffer    25% (estimate)
====== ================ ====================== ================

Both figures rest on the macro power assumptions and are estimates.

5.3 Macro power and block power
-------------------------------

The macro power assumes 2.5 mW for each 256x32 SRAM and 3 mW for each 128x64
SRAM at full load, and the SRAM clocks run freely, so the eight macros draw
about 22 mW in every instance. The sign-off power of run 013 is listed below
(TT, activity of the sustained workload over 3,000 ns, no glitch power).

======================== ====================
Figure                   Run 013
======================== ====================
total                    37.96 mW (estimate)
macros                   22.01 mW (estimate)
clock network            3.41 mW
leakage                  1.10 mW
======================== ====================

Eight instances draw about 304 mW (estimate).

6 Keep-out
==========

A rectangle at the north-east corner is reserved for the core's process
monitor and thermal sensor. Its figures in run 013 (R0, from the block's
origin) are listed below.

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

7 Clocks
========

The block has two asynchronous clocks, ``clk`` (800 MHz) and ``hclk`` (200
MHz), on the west edge. The SoC gives the block the clock of the AHB-Lite
master itself, in phase, and never a faster source with an enable. The SoC's
clock tree is balanced so that the mean clock arrival at the block's registers
equals the arrival at the SoC registers that exchange data with the block,
because the port budgets count from that mean.

The insertion delay of run 013 at each corner is listed below (finish stage
report, OCV derate included). It counts a ``BUFx4_ASAP7_75t_R`` driving the
clock port, as the SDC sets on every input, which takes 35 to 53 ps of it on
``clk`` and 24 to 28 ps on ``hclk`` at SS, and 18 to 33 ps and 14 to 17 ps at
FF (sign-off path reports of run 013).

======== ====== ========= ========= ========= ==================
Clock    Corner Min (ps)  Mean (ps) Max (ps)  Model tree (ps)
======== ====== ========= ========= ========= ==================
``clk``  SS     207.4     285.8     341.1     178.3 to 283.4
``clk``  FF     123.5     172.8     211.9     117.2 to 188.6
``hclk`` SS     90.2      101.4     111.7     69.6 to 80.4
``hclk`` FF     52.9      60.7      67.6      47.0 to 55.5
======== ====== ========= ========= ========= ==================

The model tree column is the min and max clock tree path of the run 013
timing models, from an undriven clock port and without derate. A clock report
script is being written, and its figures will replace these.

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

9 Resets and scan
=================

Both resets are active low and reach the block already synchronized to their
own clock: ``rst_n`` to ``clk`` and ``hresetn`` to ``hclk``. Each is registered
once inside the block and timed as an ordinary port (section 8). The core and
the fabric keep every valid input low until the second cycle in which the
reset reads high, as the interface specification states (section 10.2).

The block has eight scan chains, stitched after placement. Every scan
flip-flop has only an inverting output, so a chain inverts its scan data once
per flip-flop. The chains of run 013 are listed below.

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
open, so the resets need no value during shift.

10 Timing models
================

The run 013 models were compared with the port budgets and with sign-off of
run 013 by ``scripts/compare_views.py``. By their own figures no port exceeds
its budget, but they give the block more slack than sign-off does, as listed
below.

============== ====================================== ==========================
Check          Model                                  Sign-off
============== ====================================== ==========================
input setup    +6.9 ps at ``st_addr[35]`` (SS)        -23.1 ps at ``st_addr[35]``
input hold     +34.4 ps at ``st_addr[36]`` (FF)       -5.0 ps at ``st_addr[36]``
output setup   +59.7 ps at ``flush_age[7]`` (SS)      +26.9 ps at ``flush_age[7]``
output hold    +35.5 ps at ``scan_out[4]`` (FF)       +30.6 ps at ``drn_addr[8]``
============== ====================================== ==========================

The models carry no on-chip-variation derate, and the FF model's
clock-to-output arcs hold the longest path of each output rather than the
shortest, which makes hold at the SoC's inputs optimistic by up to 183 ps
(``flush_age[7]``). Sign-off's mean clock arrival counts the driving cell of
the clock port, which the models leave out. Until the views are rebuilt, the
SoC meets the budgets of section 8 and does not sign off its side against
these models.

11 Open items
=============

The following are open for the hand-off:

- Sign-off of the block, which reads OPEN in run 013.
- The LEF abstract obstructs M1 to M9 over the whole outline, the keep-out
  included, so the SoC's tools see no room for the sensor. Until the abstract
  opens M1 to M4 over the keep-out, the sensor's placement and wiring need an
  exception at the SoC.
- The timing models list ``VDD`` and ``VSS`` as signal inputs with no
  ``pg_pin``, lack the derate, and give the FF clock-to-output as the longest
  path (section 10).
- The SoC's bump pitch is not given in the requirements, so the M9 pins are
  not yet checked against it.
