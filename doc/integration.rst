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

The measured figures below come from run 017, the release run, which built
the design from a clean checkout into an empty build folder. The few that
are compared with run 014 name it. Like run 014, run 017 drives every
``clk`` sink from one leaf driver below a balanced trunk and puts a buffer at
every signal port. Hold buffers are now mended path by path, on the pin
nearest the endpoint that has setup slack to spare, and the port captures
get a branch buffer at global route as well as in the clock tree stage. The
final database and the views come from the routed database, finished without
the ECO stage, which ran for its record only (section 11). For the SoC, run
017 moves the mean clock insertion delay by less than 1 ps (section 7) and
changes the timing models (section 10). The pins, the supply pins, the
keep-out and the LEF abstract's obstructions are the same as in run 014.
Figures that rest on the typical-only SRAM timing view or on the macro power
assumptions are marked as estimates.

Sign-off of run 017 reads OPEN on setup slack, so the block is not signed off
and every view below carries that miss. Hold and slew, which were open in run
014, now pass. Every other group that applies passes as well, among them
clocks, port buffers, DRC, LVS, IR drop, power, equivalence and gate
simulation. The first sign-off of run 017 printed FAIL only because the
pending list of the built commit still held an electrical row under which
nothing failed. A second sign-off of the same design, with that row removed,
reads OPEN. The checks that were open in either run are compared below.

============ ============== ============================== ================================
Group        Check          Run 017                        Run 014
============ ============== ============================== ================================
slack        setup, SS      -25.4 ps on 23 of 16,588       -15.3 ps on 15 endpoints (TNS
                            endpoints (TNS -0.18 ns)       -0.11 ns)
slack        hold, FF and   passes, +6.2 ps at FF and      -7.4 ps and -1.4 ps on one
             TT             +14.1 ps at TT                 endpoint, the port capture
                                                           ``ld0_addr[10]`` to
                                                           ``u_load_queue.entry_addr[118]``
electrical   slew, SS       passes, no pin over 320 ps,    828 pins over 320 ps, all on
                            worst 302 ps                   scan-enable nets, worst 847 ps
                                                           at a clock gate's ``SE`` pin
============ ============== ============================== ================================

The worst setup path of run 017 runs from ``u_load_queue.store_match[22]`` to
``u_load_queue.oldest_entry[12]``. That of run 014 ran from
``u_load_check1.search_match[25]`` to ``fwd1_hit``.

2 Hand-off views
================

The views were built in the views step of ``make signoff`` from the final
database of run 017, which is its routed database finished without the ECO
stage. They are listed below with their sizes in run 017.

=============== ============================ ============= ====================================
View            File                         Size (bytes)  Contents
=============== ============================ ============= ====================================
LEF abstract    ``mdu.lef``                  112,583       outline, signal pins on M4 to M6,
                                                           ``VDD`` and ``VSS`` on M9,
                                                           obstruction of M5 to M9 over the
                                                           whole outline and of M1 to M4
                                                           outside the keep-out (section 6)
netlist         ``mdu.v``                    6,363,025     final Verilog netlist, chains
                                                           stitched
timing models   ``mdu_SS.lib``,              595,129       one corner per process, functional
                ``mdu_FF.lib``               593,238       mode, from the undriven clock ports
parasitics      ``mdu_SS.spef``,             106,855,639   extracted from the routed block
                ``mdu_FF.spef``              106,855,639
constraints     ``mdu_func.sdc``,            6,055         the block's SDC of each mode, copied
                ``mdu_shift.sdc``            4,655         from the repository
pin order file  ``mdu.pins``                 1,380         every pin group by edge, in order
layout          ``build/mdu/6_final.gds``    86,385,410    routed GDS, the SRAM cells left empty
                                                           because the kit has no SRAM layout
=============== ============================ ============= ====================================

The SRAM macros have only a typical timing view, so every arc of the SS and
FF models through a macro is an estimate. Sections 10 and 11 list what the
views of run 017 lack.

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
run 017, unchanged from run 014, are listed below. A pin in front of a macro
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

In run 017 every signal port, outputs included, meets a single buffer at its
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
116.379 um. Their positions in run 017, unchanged from run 014, are listed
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
1.5%. The block's drop at sign-off of run 017, the same as in run 014, is
listed below (TT, 0.7 V, sustained workload, the supplies held ideal at the
M9 pins).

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
about 22 mW in every instance. The sign-off power of run 017 is listed below
(TT, activity of the sustained workload over 3,000 ns, no glitch power).

======================== ==================== ====================
Figure                   Run 017              Run 014
======================== ==================== ====================
total                    38.71 mW (estimate)  38.68 mW (estimate)
macros                   22.01 mW (estimate)  22.01 mW (estimate)
clock network            4.06 mW              4.06 mW
leakage                  1.10 mW              1.10 mW
======================== ==================== ====================

The clock network of run 017 draws the same power as that of run 014. The
4,038 hold and branch buffers of run 017 draw 0.43 mW in the flow's power
split, at the same corner and activity. Eight instances draw about 310 mW
(estimate).

6 Keep-out
==========

A rectangle at the north-east corner is reserved for the core's process
monitor and thermal sensor. Its figures in run 017 (R0, from the block's
origin), unchanged from run 014, are listed below.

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

The LEF abstract of run 017 matches this. On M1 to M4 it obstructs the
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
the SoC's tree with 18.3 fF at SS and 18.8 fF at FF, and the ``hclk`` pin with
9.6 fF and 10.0 fF (run 017 models).

The insertion delay of run 017 is listed below, from the project's clock
report on the final database and its parasitics. Each sink's figure is the
midpoint of its early and late arrival, both with the SDC's 5% derate. Min,
mean and max are taken over the registers of the clock, and the mean equals
the mean register arrival of sign-off, from which the port budgets count.
The figures count the ``BUFx4_ASAP7_75t_R`` that the SDC sets on every
input, clock ports included. That cell takes 44 to 51 ps of ``clk``'s
insertion and 22 to 26 ps of ``hclk``'s at SS, and 29 to 34 ps and 13 to
15 ps at FF (finish stage path reports of run 017, early to late).

======== ====== ========= ========= ========= =========== ================
Clock    Corner Min (ps)  Mean (ps) Max (ps)  Balanced    Model tree (ps)
                                              skew (ps)
======== ====== ========= ========= ========= =========== ================
``clk``  SS     215.5     266.6     309.7     55.3        178.5 to 281.7
``clk``  FF     132.1     162.2     186.8     36.2        118.2 to 178.1
``hclk`` SS     93.3      97.2      100.7     7.4         66.9 to 79.9
``hclk`` FF     54.8      58.5      61.3      6.5         45.3 to 55.0
======== ====== ========= ========= ========= =========== ================

In run 014 the ``clk`` means were 267.2 ps at SS and 162.8 ps at FF, and the
``hclk`` means 97.2 ps and 58.4 ps.

The balanced skew is taken over every sink but the useful-skew registers,
7,506 of the 7,552 ``clk`` sinks (registers and SRAMs) and all 164 ``hclk``
registers. On ``clk`` it exceeds the targets of the block specification
(section 6.4), 50 ps at SS and 35 ps at FF, by 5.3 ps and 1.2 ps.

The 46 useful-skew registers set ``clk``'s min and max. ``commit_age[7:0]``
are clocked two buffer levels early and ``squash_age[7:0]`` one level early,
and the load queue's 30 ``oldest_entry`` registers one buffer late. They span
215.5 to 309.7 ps at SS and 132.1 to 186.8 ps at FF. Sign-off bounds each
port register's offset from the mean at 62.5 ps, and run 017 keeps within it
(51.1 ps at SS, at ``commit_age[3]``).

The model tree column is the min and max clock tree path of the run 017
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

In run 017 the block meets the hold side of every port budget at sign-off,
with 6.2 ps to spare at FF on the closest (``sd_data[30]``), so no input needs
a hold margin beyond its budget. Run 014 missed that of ``ld0_addr[10]`` by
7.4 ps. At SS the block misses the setup side of two input budgets, within
the setup miss of section 1, by 7.2 ps at ``st_addr[35]`` and 5.6 ps at
``sd_age[0]``. An SoC that places this release must deliver these two
inputs 7.2 ps ahead of their budgets, or carry the miss.

9 Resets and scan
=================

Both resets are active low and reach the block already synchronized to their
own clock: ``rst_n`` to ``clk`` and ``hresetn`` to ``hclk``. Each is registered
once inside the block and timed as an ordinary port (section 8). The core and
the fabric keep every valid input low until the second cycle in which the
reset reads high, as the interface specification states (section 10.2).

The block has eight scan chains, stitched after placement. Every scan
flip-flop has only an inverting output, so a chain inverts its scan data once
per flip-flop. The chains of run 017, unchanged from run 014, are listed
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
open, so the resets need no value during shift. The scan-enable nets of run
017 meet the slew limit (section 1), and shift mode at SS keeps 1,029 ps of
setup slack at sign-off of run 017.

10 Timing models
================

The run 017 models were compared with the port budgets and with sign-off of
run 017 by ``scripts/compare_views.py``. By their own figures no port exceeds
its budget, but they give the block more slack than sign-off does. The worst
port of each check, in the models and at sign-off, is listed below.

============== ====================================== ==============================
Check          Model                                  Sign-off
============== ====================================== ==============================
input setup    +19.9 ps at ``sd_age[0]`` (SS)         -7.2 ps at ``st_addr[35]``
input hold     +35.1 ps at ``hwdata[11]`` (FF)        +6.2 ps at ``sd_data[30]``
output setup   +79.3 ps at ``flush_age[2]`` (SS)      +32.6 ps at ``flush_age[2]``
output hold    +38.7 ps at ``drn_data[30]`` (FF)      +39.0 ps at ``drn_data[30]``
============== ====================================== ==============================

Where the worst ports differ, sign-off gives -5.6 ps at ``sd_age[0]`` and the
models +24.4 ps at ``st_addr[35]`` and +41.5 ps at ``sd_data[30]``. Of the
719 ports with arcs, 675 differ from sign-off by more than 5 ps. In the
median the models' slack exceeds sign-off's by 35.1 ps at input hold and by
26.6 ps at output setup on ``clk``. For 274 input checks sign-off gives no
figure, or only a bound, so they are not compared.

The models carry no on-chip-variation derate. The flow reads the block's SDC
with its 5% derate before writing them, but the arcs come out nominal. The
setup arc of ``haddr[6]`` at SS, for one, was 615.1 ps in the run 014 model,
where the finish stage's path of run 014 gave 615 ps without derate and 651 ps
with it. The same arc is 616.2 ps in the run 017 model. An SoC derate set by
``set_timing_derate -cell_delay`` reaches the models' clock-to-output arcs, as
it reaches the delay arcs of any cell. The input setup and hold arcs are
timing checks, which only ``-cell_check`` scales, so the block's input paths
stay without derate in the SoC. Sign-off's mean clock arrival also counts the
driving cell of the clock port, which the models leave out. At input hold this
cell (29 to 34 ps at FF) makes up most of the gap.

The FF model's clock-to-output arcs hold the longest path of each output
rather than the shortest. Most outputs leave a register through their port
buffer, and for them model and sign-off agree within 8 ps. For
``flush_valid``, ``flush_age[7:0]``, ``fwd0_valid`` and ``fwd1_valid`` the
model's hold slack exceeds sign-off's by 144 to 177 ps in run 017
(``flush_age[6]``). The SoC therefore meets the hold budgets of section 8 at
its inputs rather than rely on the FF model for hold. Until the models carry
the derate and the shortest paths, the SoC does not sign off its side of any
port against them.

11 Open items
=============

The following are open for the hand-off:

- Sign-off of the block, which reads OPEN on setup slack in run 017
  (section 1). The ECO stage of run 017 ran for its record only. It routed
  every signal net again and took setup at SS from -25.4 to -40.9 ps on its
  own extraction, so run 017 hands over the routed database. The cause of
  the DRC failure of run 014's ECO GDS has been found. The stage extracted
  parasitics before it wrote its database, and the extraction dropped the
  router's patch shapes.
- The abstract opens the keep-out on M1 to M4 only (section 6). Whether the
  SoC's placer and DRC accept the sensor over the block's outline and over the
  threshold-voltage obstruction has not been tried.
- The timing models list ``VDD`` and ``VSS`` as signal inputs with no
  ``pg_pin``, lack the derate, and give the FF clock-to-output as the longest
  path (section 10).
- The SoC's bump pitch is not given in the requirements, so the M9 pins are
  not yet checked against it.
