.. ============================================================================
.. specification.rst : block specification, floorplan and clocking of the MDU
.. ============================================================================

==================================
Norite-MDU block specification
==================================

1 Design
========

The memory disambiguation unit (MDU) of the slice-out-of-order mobile core
checks every load against older stores, forwards store data to the load,
flushes the bypass stream when one of its loads ran ahead of an older
overlapping store, predicts such dependences at dispatch, and drains committed
stores to the L1D write buffer. One MDU serves one core. The SoC has eight
cores, so the block is hardened once and placed eight times.

The block is built on ASAP7 with RVT and LVT cells only. It closes at 800 MHz
at the slow corner (SS, 0.63 V, 100 C), with hold also met at the fast corner
(FF, 0.77 V, 0 C). It holds about 46,000 placed cells (estimate) and 8 SRAM
macros. The ports, registers and cycle behaviour are given in the Norite-MDU
interface specification, and this document does not repeat them.

The block is one flat level with the top module ``mdu``. The load check, the
store check and the drain all pass through the store address buffer, the store
data buffer and the load queue, and any partition would cut them at a port
budget. The one design parameter is ``ENTRIES``, the entry count of those three
buffers, planned at 32 and accepted from 24 to 40. The estimates below are
given for 32. The block is built with 30 entries, the count that comes nearest
50,000 placed cells: at 32 the clock tree, setup repair and hold repair took
45,220 placed cells to 54,095 (runs 003 and 005 of the run records), and each
entry costs about 1,150 synthesized cells.

2 Units
=======

The block contains the units below, one module per file. SRAM macros, clock
gates and synchronizers are instantiated only through their wrapper modules
(``mdu_sram_256x32``, ``mdu_sram_128x64``, ``mdu_clock_gate`` and
``mdu_sync``). Cell counts are estimates before clock tree, repair and hold
buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 44 22 12

   * - Unit
     - Function
     - Storage
     - Cells
   * - Store address buffer
     - program-order queue of resolved stores, two load searches a cycle,
       committed flag per entry
     - 32 x (address, mask, age, state) flops
     - 7,000
   * - Store data buffer and merge
     - one write, two forwarding reads with byte merge, one drain read
     - 32 x 64 flops
     - 10,500
   * - Load queue
     - issued loads, searched by each resolving store, oldest-younger select
     - 32 x (address, mask, age, PC hash, state) flops
     - 7,000
   * - Dependence predictor
     - store-set table, last-store table, two lookups a dispatch cycle
     - 4 SRAM banks of 256 x 32, 32-entry last-store table in flops
     - 3,000
   * - Violation table and training
     - load and store PC pairs with confidence counts, store-set writes,
       clear sweep
     - 4 SRAM banks of 128 x 64
     - 1,800
   * - Commit and drain
     - commit pointer, squash, drain head with skid register
     - flops
     - 1,800
   * - Control port
     - AHB-Lite slave, registers, event counters, clock-domain crossings
     - flops
     - 3,200
   * - Port and pipeline registers
     - result registers and stage registers of the three pipelines
     - flops
     - 1,200

The units add up to about 35,500 cells. Clock tree, repair and hold buffers
add about 30%, which gives about 46,000 placed cells (estimate). The
requirements give about 50,000, and the sign-off ceiling is 100,000. The
entry count moves the total most, since the three buffers hold about 70% of
the cells.

3 Memories
==========

The block has 8 SRAM macros from the ASAP7 platform, listed below. Each is
instantiated behind a wrapper and has a behavioural model written by the
project, because the platform ships only a stub for ``fakeram7_128x64``.

========= =================== ============ ========== ==========================
Instances Macro               Size (um)    Area (um2) Use
========= =================== ============ ========== ==========================
4         ``fakeram7_256x32`` 8.36 x 42.0  1,404.5    store-set table banks
4         ``fakeram7_128x64`` 16.72 x 21.6 1,444.6    violation table banks
========= =================== ============ ========== ==========================

The eight macros cover 2,849 um2. Every signal pin is on the macro's left edge
on M4, and the macro obstructs M1 to M4. The SRAM clocks run freely, and
``ce_in`` selects an access.

The macro timing comes from a typical-only Liberty view, which sign-off
derates by 10% at every corner. Every figure on a macro path is therefore an
estimate. The figures used in this document are given below.

=========================== ============== =================
Figure                      Liberty view   With 10% derate
=========================== ============== =================
clock to ``rd_out``         218 ps         240 ps
setup of address and data   50 ps          55 ps
hold                        50 ps          55 ps
=========================== ============== =================

4 Pipelines and fixed latencies
===============================

Latency is counted in ``clk`` cycles, with cycle 1 the cycle in which the
request is at its input port, as in the interface specification (section 2.1).
Every pipeline below accepts a new request in every cycle. The budget of each
cycle is derived in section 5.

4.1 Load check
--------------

Each load port has its own copy of the load check. Its cycles are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Budget
   * - 1
     - ``ld*_addr[39:3]`` is broadcast to every store address buffer entry.
       Address compare, mask overlap and age mask (older, or committed) give
       one byte-match vector per entry. Only the address of the store at
       ``st_`` is compared. The load is written to the load queue at the end
       of the cycle.
     - 610 ps from the port, LVT
   * - 2
     - Per-byte youngest-older select, 32:1 byte merge from the store data
       buffer, ``hit`` and ``partial``. The store that was at ``st_`` in
       cycle 1 is the youngest store in program order, so when it is older
       than the load its age order and bytes are applied from registers as a
       per-byte override at the end of the merge. The result is registered
       at the south edge.
     - 1,040 ps of logic
   * - 3
     - Result register to ``fwd*_``. ``fwd*_valid`` is gated by an 8-bit age
       compare against a copy of the flush register that sits beside the
       result registers.
     - 560 ps to the port

The store address buffer holds stores in program order, so the youngest-older
select is a priority pick by position, and a committed entry ranks as older
than every load. Store data written at the end of cycle 1 is seen by the merge
in cycle 2.

4.2 Store check
---------------

The store check runs once for each store at ``st_``. Its cycles are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Budget
   * - 1
     - ``st_addr[39:3]`` is compared with every load queue entry, with mask
       overlap, younger and bypass, which gives one violation bit per entry.
       Loads at ``ld*_`` in the same cycle are not compared. The store is
       written to the store address buffer at the end of the cycle.
     - 610 ps from the port, LVT
   * - 2
     - Oldest-younger select over the registered violation bits. A
       registered squash that removes the selected load removes every younger
       one too, so it only cancels the found bit. The result is carried from
       the south edge to the flush register near the north edge, and to its
       copy at the south edge. In cycle 3 a flush whose load lies in the range
       of the previous flush is dropped.
     - 1,040 ps of logic
   * - 3
     - Flush register to ``flush_``. The load queue drops the flushed range
       at the end of the cycle, and loads of that range at ``ld*_`` are not
       written.
     - 440 ps to the port

The oldest-younger select compares ages modulo 256 relative to the store's
age, so one 7-bit minimum tree over the 32 entries serves. The select result
crosses the block in cycle 2, because cycle 3 leaves no time for a long wire.

4.3 Dispatch lookup
-------------------

The dispatch lookup serves both slots of a dispatch group. Its cycles are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Budget
   * - 1
     - Bank from ``pc[1:0]``, word from ``pc[11:4]``, bank conflict check
       (slot 1 loses), address and ``ce_in`` setup at the four store-set
       banks.
     - 520 ps from the port to the SRAM pins
   * - 2
     - SRAM read, entry select by ``pc[3:2]``, last-store table read by set
       number, same-group bypass from slot 0, clear against the store that
       was at ``st_`` in the previous cycle, from a register at the south
       edge. A dispatched store writes its last-store entry at the end of the
       cycle.
     - 900 ps of logic after the SRAM output
   * - 3
     - Prediction register to ``pred_``.
     - 440 ps to the port

4.4 Commit, squash and drain
----------------------------

The ``cmt_`` inputs are registered on entry, so a commit or squash takes
effect at the end of the cycle after it is at the port. The store address
buffer forms its squash kill vector from the ports in the port cycle. The load
queue forms its own from the registered squash in the next cycle, because the
commit pins are on the east edge and the load queue lies in the south-west. The drain head reads
the oldest committed entry of the store address buffer and the store data
buffer into the ``drn_`` output registers. A skid register holds the next
store, so ``drn_ready`` only selects between two registers and never reaches
the 112-bit read path. The cycle behaviour is given in the interface
specification (sections 7.1 and 7.3).

5 Timing budgets
================

5.1 Derivation
--------------

Each cycle budget starts from the 1,250 ps period and subtracts the port
delay, 40 ps of setup uncertainty, and the register or SRAM figures below.
Every figure already holds its derate.

================================== ============ =========
Figure                             Derate       Value
================================== ============ =========
LVT scan flip-flop setup at SS     5%           25 ps
LVT scan flip-flop clock to output 5%           84 ps
SRAM setup                         10%          55 ps
SRAM clock to output               10%          240 ps
port driver and net at an input    estimate     45 ps
================================== ============ =========

For an input, what is left is the derated time from the port to the register
or SRAM pin. Dividing by 1.05 for the 5% derate on cells and nets gives the
logic time at SS. For an output, what is left is the derated time from the
register's output to the pin. That time holds the block's own output buffer
and the wire to the pin (about 45 ps), so the logic after the register has
(budget - 45) / 1.05.

The budgets are listed below. Input figures are rounded to the nearest 10 ps,
which puts cycle 1 at 610 ps, 0.5 ps above the exact figure. Output and
register-to-register figures, and the logic column, are rounded down.

.. list-table::
   :header-rows: 1
   :widths: 30 44 12 14

   * - Path
     - Arithmetic
     - Budget
     - Logic at SS
   * - ``ld*_``, ``st_`` to cycle-1 registers
     - (1,250 - 500 - 40 - 45 - 25) / 1.05 = 640 / 1.05 = 609
     - 610 ps
     - 610 ps
   * - ``disp_pc*`` to SRAM pins
     - (1,250 - 560 - 40 - 45 - 55) / 1.05 = 550 / 1.05 = 524
     - 520 ps
     - 520 ps
   * - result registers to ``fwd*_``
     - 1,250 - 560 - 40 - 84 = 566
     - 560 ps
     - 490 ps
   * - flush and prediction registers to ``flush_``, ``pred_``
     - 1,250 - 680 - 40 - 84 = 446
     - 440 ps
     - 370 ps
   * - register to register (cycle 2)
     - (1,250 - 40 - 84 - 25) / 1.05 = 1,101 / 1.05 = 1,049
     - 1,100 ps
     - 1,040 ps
   * - SRAM output to register (dispatch cycle 2)
     - (1,250 - 40 - 240 - 25) / 1.05 = 945 / 1.05 = 900
     - 940 ps
     - 900 ps
   * - ``cmt_``, ``drn_ready``, ``rst_n`` to their registers
     - (1,250 - 625 - 40 - 45 - 25) / 1.05 = 515 / 1.05 = 490
     - 490 ps
     - 490 ps
   * - drain registers to ``drn_``, and ``st_ready``
     - 1,250 - 625 - 40 - 84 = 501, and 566 for ``st_ready``
     - 500 ps, 560 ps
     - 430 ps, 490 ps
   * - AHB-Lite inputs to registers (``hclk``, 5 ns, 150 ps uncertainty)
     - (5,000 - 2,500 - 150 - 45 - 25) / 1.05 = 2,280 / 1.05 = 2,171
     - 2,170 ps
     - 2,170 ps
   * - registers to AHB-Lite outputs
     - 5,000 - 2,500 - 150 - 84 = 2,266
     - 2,260 ps
     - 2,100 ps

5.2 Conditions
--------------

The budgets assume that every port register is clocked at the mean clock
arrival, from which the port delays count. A port register that the clock tree
places early or late moves its path by that offset, and sign-off bounds it.
Cycle 1 of the load and store checks is the tightest logic of the block. It
carries a 37-bit compare, mask overlap and age mask against 33 entries, and
each address bit drives 33 comparators, so it is planned in LVT from the
start. The SRAM figures rest on the typical-only view, so the dispatch budgets
are estimates.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. They are
listed below.

======== ====== ================ ========================= ============
Clock    Port   Functional       Setup / hold uncertainty  Shift period
======== ====== ================ ========================= ============
``clk``  west   1.25 ns, 800 MHz 40 / 8 ps                 10 ns
``hclk`` west   5.0 ns, 200 MHz  150 / 8 ps                10 ns
======== ====== ================ ========================= ============

Every crossing between the two passes a two-stage synchronizer behind the
``mdu_sync`` wrapper, or is data held stable under a synchronized request.
Each crossing path is bounded by ``set_max_delay`` of one ``clk`` period with
``set_false_path -hold``, so that the held data settles before the request is
seen on the other side.

Clock gates are the ASAP7 ICG cell (``ICGx1_ASAP7_75t_L``) behind
``mdu_clock_gate``. There is one gate for each entry of the store address
buffer, the store data buffer and the load queue (96 gates) and one for the
event counters. The SRAM clocks are not gated.

6.2 Resets
----------

Both resets are active low and synchronous to their own clock, and each is
registered once on entry. Every flip-flop uses a synchronous reset, because
the ASAP7 scan flip-flops have no reset pin. The clock-gate wrapper opens its
gate while its domain's reset is asserted, so that gated flip-flops take their
reset value. The registered ``rst_n`` fans out to about 8,500 flip-flops
(estimate) through a buffer tree and is timed as an ordinary one-cycle path.
What a reset of one domain alone does is given in the interface specification
(section 10.2).

6.3 Modes and scan
------------------

The block has two modes, listed below.

========= =========== ======================= =================================
Mode      ``scan_en`` Clocks                  Port budgets
========= =========== ======================= =================================
``func``  0           ``clk`` 1.25 ns,        as in the interface
                      ``hclk`` 5.0 ns         specification (section 3), and
                                              625 ps for ``rst_n`` and scan
                                              ports
``shift`` 1           both 10 ns              4 ns for every port
========= =========== ======================= =================================

The block has eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). Seven
hold ``clk`` flip-flops and one holds the ``hclk`` flip-flops, because no
chain mixes clock domains. Scan flip-flops are swapped in and the chains
stitched after placement. Every clock gate takes ``scan_en`` on its test
enable.

6.4 Clock distribution
----------------------

Every ``clk`` sink hangs exactly one leaf driver below a balanced trunk. A
leaf driver is a clock gate, an ungated leaf buffer, or the buffer of one
SRAM. The trunk is built to the leaf drivers' inputs only, so no branch needs
delay buffers or dummy loads to match another, and the gated and ungated
registers reach the same depth. ``hclk`` has 164 ungated registers and no
gates, and its tree is built as usual.

The gate that the RTL gives each entry drives registers spread over up to
137 um, since the entry's bits sit beside the logic that reads them. Before
the tree is built, each gate's registers are split into groups by location,
and the gate is cloned once for each group and placed at the group's centre.
The leaf rules below bound the load of one leaf driver.

===================================== =========================== ===========
Rule                                  Basis                       Value
===================================== =========================== ===========
sinks per leaf driver                 0.49 fF each                16 at most
span of a leaf group (half-perimeter) about 12 fF of wire           40 um
load of a leaf driver                 8 fF of pins and 12 of wire 20 fF
clock gate                            41 ps slew, 32 ps at TT     ICGx4
ungated leaf buffer                   44 ps slew, 38 ps at TT     BUFx4
SRAM clock buffer, one 25 fF pin      29 ps slew at TT            BUFx8
===================================== =========================== ===========

The leaf slews leave 15 ps to the 60 ps clock-pin slew limit at TT for the
step from estimated to extracted wires. The ICGx4 and the BUFx4 differ by
about 6 ps at the same load.

The leaf groups still differ in load, from one sink to sixteen, and the tree
builder's buffers in fanout, from 2 to 14, so equal cells put leaves up to
45 ps apart at SS (run 017). After the trunk is built, a branch balance
sizes every clock cell of ``clk`` from the root down: each trunk buffer, leaf
buffer and clock gate clone takes the size of its kind (BUFx2 to BUFx24,
ICGx1 to ICGx8DC) that brings the mean late arrival of the sinks below it
nearest the mean of all sinks, provided that its output slew at SS stays
under 60 ps. Two passes take up the change in a parent's load. On run 017's
placement this took the balanced skew after the tree from 49.1 to 39.5 ps
at SS and from 30.5 to 24.1 ps at FF (run 018). Gate clones with one or two
sinks stay up to 25 ps early, since the slowest gate is still too fast for
them; the balance adds no delay cells.

The output bound does not hold the clock pins: in run 018 an ICGx1 clone
that the balance chose read 50.7 ps at its output and 77 ps at its two
sinks at SS on the estimate, and 60.5 ps at TT after routing. A sweep from
the leaves up therefore follows the balance and sizes up every clock cell
whose load pins are over 70 ps at SS on the estimate, to the smallest size
of its kind that meets it. Run 018's ratios (TT/SS of 0.66 at the worst
clock pin, and 1.11 from the estimate to the routed wires) put 70 ps at SS
on the estimate at about 51 ps at TT after routing.

The targets below follow. Skew is taken over the balanced sinks, which are
every register and SRAM but the useful-skew registers listed at the end of
this section, and over each sink's mean of early and late arrival. The port budgets of section 5 count from the mean
register arrival, and sign-off bounds each port register's offset from it at
62.5 ps, 5% of the period. The skew of the leaf level and the trunk together
is held well inside that, so that the offset is left for chosen useful skew.
The insertion delay follows from the trunk's depth across the core (five
levels of about 37 ps at SS) and one leaf level. Every ps of it costs 0.1 ps
of cycle on paths whose clocks share only the root, through the 5% derate on
each side.

================================================ ========== ==========
Target                                           SS         FF
================================================ ========== ==========
``clk`` skew, balanced sinks                     50 ps      35 ps
``clk`` insertion delay, mean                    300 ps     180 ps
clock-pin slew (TT)                              60 ps
================================================ ========== ==========

Useful skew is allowed within the port-register skew, and is added after the
branch balance. Each use is listed in the flow configuration with its
reason: the commit and squash age registers are clocked two and one buffer
levels early, because they launch the allocation paths into the load queue
entries; the load queue's ``oldest_entry`` registers are clocked one buffer
late, because they capture the cycle-2 oldest-younger select and launch
paths with over 700 ps to spare; and the forwarding result registers
``fwd0_*`` and ``fwd1_*`` are clocked one buffer (about 30 ps) late, because
they capture the load checks' cycle-2 forward select and their outputs have
over 360 ps to their budgets, which keeps them well inside the 62.5 ps
port-register skew.

The ECO stage adds capture skew on the routed database, in each of its
rounds, ahead of its setup sizing. A register whose D pin is under the
stage's 10 ps setup margin at SS takes its clock from a buffer of its own
(BUFx4, about 30 ps at SS) below its leaf, where its outputs have at least
50 ps of setup slack at SS, its D and SI pins at least 30 ps of hold slack
at every corner, and no port path reaches it, so that the port-register
skew is untouched. Clock gates and SRAM pins are left, since a later
register clock does not serve them. Each round lists every register that it
considered, with its slacks and why it was chosen or left, in
``reports/eco_skew_r1.txt`` and so on. The sinks below these buffers are
counted with the useful-skew registers, not with the balanced sinks.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.6:1 with the wide side horizontal, sized so
that the synthesized cells and the macros fill 46% of the core. The core is
inset by 2.16 um on every side, which is a whole number of rows (0.27 um),
sites (0.054 um) and M5 tracks (0.048 um). The arithmetic is given below.
Every area in it is an estimate.

====================================================== ==============================
Step                                                   Value
====================================================== ==============================
synthesized cells, 35,500 cells                        6,700 um2 (estimate)
macros, 4 x 351.1 + 4 x 361.2                          2,849 um2
total                                                  9,549 um2
core area at 46%, 9,549 / 0.46                         20,759 um2
die height H from (1.6 H - 4.32) (H - 4.32) = 20,759   117.42 um
core height, (117.42 - 4.32) / 0.27 = 418.9 rows       419 rows, 113.13 um
die height, 113.13 + 4.32                              117.45 um
core width, (1.6 x 117.45 - 4.32) / 0.054 sites        3,400 sites, 183.60 um
die                                                    187.92 x 117.45 um
core                                                   183.60 x 113.13 um, 20,771 um2
utilization, 9,549 / 20,771                            46.0%
====================================================== ==============================

Clock tree, repair and hold buffers and the scan flip-flops raise the
utilization after synthesis. The outline is fixed at RTL freeze, so the
floorplan script takes the rows and sites from the flow configuration and
only reports the utilization of the netlist on them.

The RTL was frozen at ``ENTRIES`` = 30. The table below gives the figures of
the frozen netlist and the outline that the floorplan script derived from it
(run 005, rebuilt exactly in run 008).

====================================================== ==============================
Figure                                                 Value
====================================================== ==============================
synthesized standard-cell area                         6,306.5 um2
standard-cell area with scan flip-flops                6,868.1 um2
macro area, from the macro LEF                         2,849.1 um2
core                                                   185.328 x 114.210 um, 423 rows
die                                                    189.648 x 118.530 um, 1.6000:1
utilization at floorplan, without and with taps        45.91%, 46.30%
====================================================== ==============================

7.2 Pins
--------

Pins sit on the edges that face the logic they serve. North and south pins
are on M5, and east and west pins on M4. A pin in front of a macro that lies
against the edge takes M7 or M6 instead, because the macro obstructs M1 to M4.
The pin groups are listed below in the order of the team's pin order file.
Pins are spread evenly over each span, with 1 um between groups. The spans
follow from the estimated outline.

====== =============================================== ===== ========= ==========
Edge   Groups, west to east or south to north          Pins  Span (um) Pitch (um)
====== =============================================== ===== ========= ==========
south  ``ld0_``, ``ld1_``, ``st_``, ``sd_``,            433   179.6     0.40
       ``fwd0_``, ``fwd1_``
north  ``disp_``, ``pred_``, ``flush_``                 73    129.3     1.74
east   ``drn_``, ``cmt_``                               132   95.1      0.71
west   ``scan_``, ``clk``, ``rst_n``, ``hclk``,         107   109.1     0.99
       ``hresetn``, AHB-Lite
====== =============================================== ===== ========= ==========

The south, east and west spans keep 2 um from the core corners. The north span
starts at the first store-set bank, which dispatch feeds, and stops 1 um west
of the keep-out. The east span stops 1 um south of it. The tightest pitch,
0.40 um on the south edge, is three times the 0.128 um of two M7 tracks. Pin
count does not limit the floorplan. The south edge does, because the merge
network brings 2,048 bits of store data onto the forwarding pins.

7.3 Macros
----------

The macro placement is listed below. Each macro has a halo of 1.08 um (four
rows).

================= ============ ========================================== ================
Macros            Orientation  Place                                      Pins face
================= ============ ========================================== ================
V0 to V3 (128x64) MY           one column against the west core edge,      east
                               from the north corner
S0, S2 (256x32)   MY           against the north core edge, below the      east
                               ``disp_`` pins
S1, S3 (256x32)   R0           against the north core edge, east of S0     west
                               and S2
================= ============ ========================================== ================

From west to east the north side holds the violation table column, a channel,
S0, a channel, S1 and S2 back to back, a channel, and S3. Each channel is
16.2 um wide. A channel between a pair gives about 590 vertical tracks on M5
and M7 for the 150 pin routes of its two banks. The channel west of S0 takes
the pins of the violation table column. The column is 4 x 21.6 + 3 x 2.16 =
92.9 um tall. Signals cross over every macro on M5 to M7.

7.4 Keep-out
------------

A keep-out of 20 x 15 um (width x height) at the north-east corner of the
core is reserved for the core's process monitor and thermal sensor. It is a
placement blockage, and the rows under it are cut, so that neither taps nor
followpins enter it. Its routing blockage on M1 to M4 runs on to the block's
north and east edges, so that no wire passes between the sensor and the
boundary. Block signals and the power mesh may cross it on M5 and above. The flush register sits west of it and the drain logic
south of it, so neither path has to go around it.

7.5 Unit placement
------------------

The units are placed as below and as the sketch shows.

================================= ==============================================
Unit                              Region
================================= ==============================================
load queue                        south edge, west part, east of the violation
                                  table column
store address buffer              south edge, middle
store data buffer and merge       south edge, east part, between the compare
                                  logic and the ``fwd*_`` pins
commit and drain                  east edge, south of the keep-out
dependence predictor              north, around the store-set banks
flush register                    north edge, just west of the keep-out
violation table and training      west column and its east side
control port                      west, south of the predictor, near the
                                  AHB-Lite pins
================================= ==============================================

The three buffers sit against the south edge, where loads and stores enter and
results leave, so that cycle 1 of both checks carries no long wire. Cycle 2 of
the store check carries the select result north to the flush register.

::

           disp_*        pred_*            flush_*  |<-- 20 um -->|
    +------------------------------------------------+-------------+
    |+----+  +--+   +--++--+   +--+                  |  keep-out   |
    || V0 |  |S0|   |S1||S2|   |S3|  flush register  |  M1-M4      |  15 um
    |+----+  |MY|   |R0||MY|   |R0|                  |             |
    || V1 |  |  |   |  ||  |   |  |  predictor       +-------------+
    |+----+  +--+   +--++--+   +--+  training                      |
    || V2 |   control port                                         | cmt_*
    |+----+   counters, synchronizers                commit        |
    || V3 |                                          drain         | drn_*
    |+----+                                                        |
    |     load queue    store address buffer    store data buffer  |
    +--------------------------------------------------------------+
     ld0_*  ld1_*  st_*        sd_*        fwd0_*  fwd1_*
    west: clk, rst_n, scan_*, hclk, hresetn, AHB-Lite

    189.648 x 118.530 um, not to scale

8 Power
=======

8.1 Grid
--------

The grid layers are listed below. Signals route on M1 to M7, and M8 and M9
carry only the supply.

====== ========== ================================================================
Layer  Direction  Use
====== ========== ================================================================
M1, M2 rows       followpins on every row
M5     vertical   straps over the rows, and over each macro to reach its M4
                  supply pins
M6     horizontal straps over the rows
M7     vertical   straps over the rows
M8     horizontal mesh
M9     vertical   mesh, and the block's ``VDD`` and ``VSS`` pins
====== ========== ================================================================

Every M9 stripe is a supply pin. The stripe widths and pitches are set in the
power grid settings and appear in the LEF abstract.

8.2 Static drop
---------------

The static drop is limited to 3% of the supply on each rail, from the SoC's
bumps to every cell. The SoC's grid and the block's grid are in series, so
their drops add and the 3% is shared between them. The block takes 1.5%,
measured from its M9 pins, and the SoC takes 1.5% from its bumps to those
pins. The sign-off limit of 3% is the total, and the block's own bar is 1.5%.

8.3 Macro power
---------------

The requirements assume 2.5 mW for each 256x32 macro and 3 mW for each 128x64
macro at full load. The macro Liberty already charges 1.345 pJ on each clock
edge and 0.129 mW of leakage, which is 2 x 1.345 pJ x 800 MHz + 0.129 mW =
2.28 mW for either macro. Because the SRAM clocks run freely, this is counted
in every cycle. The sign-off limits therefore add only the rest, as listed
below.

================= ========= ========= ========= =========
Macro             Full load Liberty   Added     Total (4)
================= ========= ========= ========= =========
256x32            2.50 mW   2.28 mW   0.22 mW   10.0 mW
128x64            3.00 mW   2.28 mW   0.72 mW   12.0 mW
================= ========= ========= ========= =========

The first power run must show about 22 mW of macro power. A figure near 40 mW
means that the full-load power was added on top of the Liberty's own.

9 Threshold voltage
===================

The block uses RVT and LVT cells only, with no cap on LVT. The product has
dropped the SLVT implant mask to cut wafer cost, so no SLVT cell may appear in
any netlist or in the GDS. The technology set-up script builds the library
view from the installed kit at build time and removes the SLVT Liberty, LEF
and cells from every stage, including clock tree, hold fixing and tie cells.
A project script counts SLVT instances after synthesis, clock tree synthesis,
routing and each ECO, and the count must be zero. Cycle 1 of the load and
store checks is planned in LVT, and the rest of the logic may use either
set.

10 Sign-off
===========

The block is signed off as one level. Its names are listed below.

========================= =====================================================
Item                      Name
========================= =====================================================
level                     ``mdu``
configuration             ``signoff/mdu.toml``, which includes the locked
                          limits ``signoff/mdu.limits.toml``
modes                     ``func``, ``shift``
clocks                    ``clk``, ``hclk``
throughput figures        ``load_results_per_cycle`` (at least 2.0) and
                          ``drains_per_cycle`` (at least 1.0), printed by the
                          testbench's sustained workload with six decimals
                          over at least 2,000 cycles
layout figures            ``die_aspect`` (1.59 to 1.61), ``macro_area_um2``
                          (at least 2,750)
power figures             ``macro_power_mw`` (about 22), static drop at most
                          3% per rail (block's share 1.5%)
routing                   signals up to M7, supply up to M9
port drive and load       ``BUFx4_ASAP7_75t_R``, 5 fF
SLVT count                the project's SLVT script, zero at every stage
========================= =====================================================

No measured figure is given in this document. Measured figures are recorded
with the run that made them.
