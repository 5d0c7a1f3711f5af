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

The measured figures below come from run 021, which built commit d1bb180
from a clean checkout into an empty build folder, with every stage of the
flow, the ECO stage's two rounds among them. Its database signs off with
SIGNOFF PASS at commits 0f7e504 and aa2b4ed, which change only the pending
list and the records, and the hand-off views below are those of that
database. A figure that is compared with run 017, release 1.0, names it.
Like run 017, run 021 drives every ``clk`` sink from one leaf driver below
a balanced trunk and puts a buffer at every signal port. Against run 017
it balances the leaf drivers' branches, clocks the forwarding result
registers late as well (section 7), and repairs setup after routing in the
ECO stage. The pins, the supply pins, the keep-out and the LEF abstract are
the same as in run 017. Figures that rest on the typical-only SRAM timing
view or on the macro power assumptions are marked as estimates.

Sign-off of run 021 passes every group that applies, among them slack,
clocks, electrical, port buffers, DRC, LVS, IR drop, power, equivalence and
gate simulation. The run's own sign-off, at d1bb180, printed FAIL only
because that commit's pending list still held a row for setup slack under
which nothing failed; 0f7e504 removed the row. The checks that were open in
release 1.0 are compared below.

============ ============== ============================== ================================
Group        Check          Run 021                        Run 017
============ ============== ============================== ================================
slack        setup, SS      +7.6 ps, TNS 0                 -25.4 ps on 23 of 16,588
                                                           endpoints (TNS -0.18 ns)
slack        hold, FF, TT   +5.6 ps at FF, +8.4 ps at TT,  +6.2 ps at FF, +14.1 ps at TT
             and SS         +6.4 ps at SS
electrical   slew, SS       no pin over 320 ps, worst      no pin over 320 ps, worst
                            289 ps                         302 ps
clocks       clock-pin      45.6 ps at TT (limit 60)       passes
             slew
clocks       port-register  53.0 ps at SS (limit 62.5),    51.1 ps at SS, ``commit_age[3]``
             skew           ``commit_age[2]``
============ ============== ============================== ================================

The worst setup path of run 021 runs from ``ld1_addr[38]`` to
``u_load_check1.search_match[13]``. That of run 017 ran from
``u_load_queue.store_match[22]`` to ``u_load_queue.oldest_entry[12]``.

2 Hand-off views
================

The views were built in the views step of ``make signoff`` from the final
database of run 021, which is its routed database after the ECO stage's
second round, finished. They are listed below with their sizes in run 021.

=============== ============================ ============= ====================================
View            File                         Size (bytes)  Contents
=============== ============================ ============= ====================================
LEF abstract    ``mdu.lef``                  112,583       outline, signal pins on M4 to M6,
                                                           ``VDD`` and ``VSS`` on M9,
                                                           obstruction of M5 to M9 over the
                                                           whole outline and of M1 to M4
                                                           outside the keep-out (section 6)
netlist         ``mdu.v``                    6,394,984     final Verilog netlist, chains
                                                           stitched
timing models   ``mdu_SS.lib``,              595,228       one corner per process, each in a
                ``mdu_FF.lib``               593,463       session of its own, functional
                                                           mode, from the undriven clock ports
parasitics      ``mdu_SS.spef``,             107,415,350   extracted from the routed block
                ``mdu_FF.spef``              107,415,350
constraints     ``mdu_func.sdc``,            6,055         the block's SDC of each mode, copied
                ``mdu_shift.sdc``            4,655         from the repository
pin order file  ``mdu.pins``                 1,380         every pin group by edge, in order
layout          ``build/mdu/6_final.gds``    86,989,286    routed GDS, the SRAM cells left empty
                                                           because the kit has no SRAM layout
=============== ============================ ============= ====================================

The SRAM macros have only a typical timing view, so every arc of the SS and
FF models through a macro is an estimate. Sections 10 and 11 list what the
views of run 021 lack.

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
run 021, unchanged since run 014, are listed below. A pin in front of a macro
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

In run 021 every signal port, outputs included, meets a single buffer at its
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
116.379 um. Their positions in run 021, unchanged since run 014, are listed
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
1.5%. The block's drop at sign-off of run 021, the same as in runs 014 and
017, is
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
about 22 mW in every instance. The sign-off power of run 021 is listed below
(TT, activity of the sustained workload over 3,000 ns, no glitch power).

======================== ==================== ====================
Figure                   Run 021              Run 017
======================== ==================== ====================
total                    39.13 mW (estimate)  38.71 mW (estimate)
macros                   22.01 mW (estimate)  22.01 mW (estimate)
clock network            4.49 mW              4.06 mW
registers                4.19 mW              --
combinational logic      8.44 mW              --
leakage                  1.10 mW              1.10 mW
======================== ==================== ====================

The clock network of run 021 draws 0.43 mW more than that of run 017. Its
clock cells were sized up to hold the clock-pin slew, and the late
forwarding registers have leaf buffers of their own (section 7); how the
0.43 mW divides between the two was not measured.
The 4,239 hold, port and scan buffers of run 021
draw 0.39 mW in the flow's power split, at the same corner and activity.
That split reads the SRAMs' power from the kit's Liberty views of them and
puts the macros at 18.25 mW; sign-off's 22.01 mW comes from its own macro
models, which follow the assumption above. Eight instances draw about
313 mW (estimate).

6 Keep-out
==========

A rectangle at the north-east corner is reserved for the core's process
monitor and thermal sensor. Its figures in run 021 (R0, from the block's
origin), unchanged since run 014, are listed below.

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

The LEF abstract of run 021 matches this. On M1 to M4 it obstructs the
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
drivers are 860 clock gates (``ICGx1_ASAP7_75t_L`` to
``ICGx8DC_ASAP7_75t_L``, sized by the clock tree stage), which are the
entries' gates and their clones by location, 138 buffers (``BUFx2`` to
``BUFx24``, LVT) for the ungated registers and one buffer of ``BUFx8`` to
``BUFx24`` for each SRAM. ``hclk`` reaches its 164 registers through a tree
of 17 buffers. The ``clk`` pin loads the SoC's tree with 18.0 fF at SS and
18.4 fF at FF, and the ``hclk`` pin with 9.9 fF and 10.4 fF (run 021
models).

The insertion delay of run 021 is listed below, from the project's clock
report on the final database and its parasitics. Each sink's figure is the
midpoint of its early and late arrival, both with the SDC's 5% derate. Min,
mean and max are taken over the registers of the clock, and the mean equals
the mean register arrival of sign-off, from which the port budgets count.
The figures count the ``BUFx4_ASAP7_75t_R`` that the SDC sets on every
input, clock ports included. That cell takes 44 to 50 ps of ``clk``'s
insertion and 23 to 27 ps of ``hclk``'s at SS, and 29 to 34 ps and 13 to
16 ps at FF (finish stage path reports of run 021, early to late).

======== ====== ========= ========= ========= =========== ================
Clock    Corner Min (ps)  Mean (ps) Max (ps)  Balanced    Model tree (ps)
                                              skew (ps)
======== ====== ========= ========= ========= =========== ================
``clk``  SS     215.2     268.2     310.9     53.4        179.3 to 284.8
``clk``  FF     134.1     163.2     187.7     34.4        120.5 to 180.3
``hclk`` SS     93.5      98.3      102.7     9.2         66.4 to 81.1
``hclk`` FF     54.5      59.1      62.8      8.4         44.6 to 56.3
======== ====== ========= ========= ========= =========== ================

In run 017 the ``clk`` means were 266.6 ps at SS and 162.2 ps at FF, and the
``hclk`` means 97.2 ps and 58.5 ps, so the SoC's tree sees the ``clk``
mean move by 1.6 ps at SS and 1.0 ps at FF.

The balanced skew is taken over every sink but the useful-skew registers,
7,358 of the 7,552 ``clk`` sinks (registers and SRAMs) and all 164 ``hclk``
registers. On ``clk`` it exceeds the block specification's aim (section
6.4) of 50 ps at SS by 3.4 ps and meets that of 35 ps at FF. It was 42.6
ps at SS after the clock tree stage and 44.5 ps at global route, and grew
on the extracted wires.

The 194 useful-skew registers set ``clk``'s min and max. ``commit_age[7:0]``
are clocked two buffer levels early and ``squash_age[7:0]`` one level early;
the load queue's 30 ``oldest_entry`` registers and the forwarding result
registers ``fwd0_*`` and ``fwd1_*`` are clocked one buffer late, each for
the reason that the block specification gives (section 6.4). They span
215.2 to 310.9 ps at SS and 134.1 to 187.7 ps at FF. Sign-off bounds each
port register's offset from the mean at 62.5 ps, and run 021 keeps within it
(53.0 ps at SS, at ``commit_age[2]``).

The model tree column is the min and max clock tree path of the run 021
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

In run 021 the block meets both sides of every port budget at sign-off. On
the hold side the closest input is ``scan_in[3]``, with 5.6 ps to spare at
FF (``sd_data[18]`` keeps 8.4 ps at TT), so no input needs a hold margin
beyond its budget. On the setup side the closest is ``ld1_addr[38]``, with
7.6 ps to spare at SS, and the closest output ``fwd1_valid``, with 21.9 ps.
Release 1.0 (run 017) missed the setup side of ``st_addr[35]`` by 7.2 ps and
of ``sd_age[0]`` by 5.6 ps; run 021 meets both.

9 Resets and scan
=================

Both resets are active low and reach the block already synchronized to their
own clock: ``rst_n`` to ``clk`` and ``hresetn`` to ``hclk``. Each is registered
once inside the block and timed as an ordinary port (section 8). The core and
the fabric keep every valid input low until the second cycle in which the
reset reads high, as the interface specification states (section 10.2).

The block has eight scan chains, stitched after placement. Every scan
flip-flop has only an inverting output, so a chain inverts its scan data once
per flip-flop. The chains of run 021, unchanged since run 014, are listed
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
021 meet the slew limit (section 1), and shift mode at SS keeps 1,032 ps of
setup slack at sign-off of run 021.

10 Timing models
================

The run 021 models were compared with the port budgets and with sign-off of
run 021 by ``scripts/compare_views.py`` (``make views-compare``). By their
own figures no port exceeds its budget, but they give the block more slack
than sign-off does. The worst port of each check, in the models and at
sign-off, is listed below.

============== ====================================== ==============================
Check          Model                                  Sign-off
============== ====================================== ==============================
input setup    +39.2 ps at ``sd_age[1]`` (SS)         +7.6 ps at ``ld1_addr[38]``
input hold     +34.9 ps at ``hwdata[11]`` (FF)        +5.6 ps at ``scan_in[3]``
output setup   +69.0 ps at ``fwd1_valid`` (SS)        +21.9 ps at ``fwd1_valid``
output hold    +39.9 ps at ``drn_data[7]`` (FF)       +37.6 ps at ``drn_data[7]``
============== ====================================== ==============================

Of the 719 ports with arcs, 676 differ from sign-off by more than 5 ps. In
the median the models' slack exceeds sign-off's by 34.4 ps at input hold
and by 25.1 ps at output setup on ``clk``. For 269 input checks on 233
ports sign-off gives no figure, or only a bound, so they are not compared.

Each model was written in an OpenROAD session of its own, with only its
corner's Liberty loaded, so the FF model does not take the SS delays. The
models carry no on-chip-variation derate. The flow reads the block's SDC
with its 5% derate before writing them, but the arcs come out nominal. The
setup arc of ``haddr[6]`` at SS, for one, is 610.7 ps in the run 021 model
(616.2 ps in run 017's). An SoC derate set by ``set_timing_derate
-cell_delay`` reaches the models' clock-to-output arcs, as it reaches the
delay arcs of any cell. The input setup and hold arcs are timing checks,
which only ``-cell_check`` scales, so the block's input paths stay without
derate in the SoC. Sign-off's mean clock arrival also counts the driving
cell of the clock port, which the models leave out, since a model written
with it counts that cell into every arc. At input hold this cell (29 to 34
ps at FF) makes up most of the gap.

The FF model's clock-to-output arcs hold the longest path of each output
rather than the shortest. Most outputs leave a register through their port
buffer, and for them model and sign-off agree within 8 ps at output hold.
For ``flush_valid``, ``flush_age[7:0]``, ``fwd0_valid`` and ``fwd1_valid``
the model's hold slack exceeds sign-off's by 146 to 176 ps in run 021
(``fwd0_valid``). The SoC therefore meets the hold budgets of section 8 at
its inputs rather than rely on the FF model for hold. Until the models carry
the derate and the shortest paths, the SoC does not sign off its side of any
port against them.

11 Open items
=============

The following are open for the hand-off:

- The block specification's aim for ``clk`` balanced skew at SS, 50 ps, is
  missed by 3.4 ps (section 7). It is not a sign-off limit, and the port
  budgets and the port-register skew limit hold.
- The load queue's registers are centred at 0.48 of the core height, where
  the block specification's floorplan places them in the south band; the
  project's floorplan check lists this as its one open item. It costs the
  block no sign-off limit in run 021.
- The abstract opens the keep-out on M1 to M4 only (section 6). Whether the
  SoC's placer and DRC accept the sensor over the block's outline and over the
  threshold-voltage obstruction has not been tried.
- The timing models list ``VDD`` and ``VSS`` as signal inputs with no
  ``pg_pin``, lack the derate, and give the FF clock-to-output as the longest
  path (section 10).
- The SoC's bump pitch is not given in the requirements, so the M9 pins are
  not yet checked against it.
