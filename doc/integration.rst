.. ============================================================================
.. integration.rst : what chip integration needs from the MDU block
.. ============================================================================

===============================
Norite-MDU integration notes
===============================

1 Design
========

The MDU is hardened once as the flat block ``mdu`` and placed eight times in
the SoC, once in each core. Its outline is a rectangle of 1.6:1 with the wide
side horizontal, 189.648 x 118.530 um, fixed at RTL freeze. The block's functions, ports and cycle behaviour are given in the
Norite-MDU interface specification. Its floorplan, clocking and power plan are
given in the Norite-MDU block specification.

2 Hand-off views
================

The views below go to the top level. Each is built by a make target from a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - routed GDS
     - the full layout, with the keep-out left empty on M1 to M4
   * - LEF abstract
     - outline, signal pins on M4 to M7, ``VDD`` and ``VSS`` pins on M9,
       and obstructions on every layer the block uses, with the keep-out open
       on M1 to M4
   * - timing models (Liberty)
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with the block's clock
       insertion delay and the port timing of both modes
   * - netlist
     - the final Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - pin order file
     - every pin by edge, in order, with its layer, in the team's format

Note that none of these views exists yet. The make targets produce them once
the flow reaches routing and sign-off, and each is handed over with the run
that made it. The block is not signed off until one run gives SIGNOFF PASS.
The SRAM macros have only a typical timing view, so every timing arc through
a macro in the block's SS and FF models is an estimate.

3 Placement
===========

Each instance is placed in the block's own orientation (R0) or mirrored about
one or both axes, as listed below. The edges and the keep-out move with the
mirror, so the core that holds the instance mirrors its own ports and its
sensor with it.

=========== ======================== ========================================
Orientation Keep-out corner          Edges
=========== ======================== ========================================
R0          north-east               as in the block specification (section 7.2)
MY          north-west               east and west exchanged
MX          south-east               north and south exchanged
R180        south-west               both exchanged
=========== ======================== ========================================

The timing models hold for every orientation. A mirror about the vertical
axis keeps the pitch of the M9 supply pins but changes where they fall, so the
SoC places each instance where its M9 pins land on the SoC's own ``VDD`` and
``VSS`` tracks. No SoC signal can cross the block, because the block uses M1
to M7 for signals and M8 and M9 for its supply.

4 Power
=======

The block's supply pins are ``VDD`` and ``VSS`` on M9. The SoC grid must
connect to every M9 pin. The pitch of the pins is given in the LEF abstract.

The static drop is limited to 3% of the supply on each rail, from the bumps to
every cell. The two levels are in series, so the limit is shared. The block
takes 1.5%, measured from its M9 pins, and the SoC grid must keep its own
drop from the bumps to those pins within 1.5%. The block's power at the
sustained workload comes from the sign-off power run. Its macro power is about
22 mW at full load (estimate).

5 Keep-out
==========

A rectangle of 20 x 15 um (width x height) at the north-east corner of the
block's core is reserved for the core's process monitor and thermal sensor.
The block places no cell there and uses none of M1 to M4 inside it, not even
for rails. The routing blockage runs on to the block's north and east edges,
so M1 to M4 are free over 22.16 x 17.16 um at the corner of the outline. The
SoC's placement must allow the sensor instance to overlap the block's outline
in that rectangle. The sensor's wiring must leave the rectangle on M1 to M4
through its north or east side, which lie on the block's edge, because the
block routes on M1 to M4 beyond its west and south sides. Above M4 the block
may route over the rectangle.

6 Clocks and resets
===================

The clocks and resets enter on the west edge, as listed below.

=========== =========================================================================
Port        At the boundary
=========== =========================================================================
``clk``     core clock, 800 MHz, the same clock as the core's memory pipeline
``hclk``    fabric clock, 200 MHz, asynchronous to ``clk``, the same clock as the
            AHB-Lite master's
``rst_n``   core reset, active low, synchronous to ``clk``
``hresetn`` fabric reset, active low, synchronous to ``hclk``
=========== =========================================================================

The AHB-Lite port is timed on the fabric clock. Where the fabric clock is
divided from a faster source, the block gets the divided clock itself at its
boundary, in the same phase as the clock of the AHB-Lite master, and never the
source clock with an enable. The port budgets count from the mean clock
arrival at the block's registers, so the SoC's clock tree balances to the
block's clock pins with the insertion delay given in the timing models.

Both resets must reach the block already synchronized to their own clock. The
core and the fabric keep every valid input low until the second cycle in
which the reset reads high, as the interface specification states
(section 10.2).

7 Scan
======

The scan ports are ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
west edge. The two modes are listed below.

========= =========== ================== =====================================
Mode      ``scan_en`` Clocks             Port budgets
========= =========== ================== =====================================
``func``  0           800 and 200 MHz    625 ps for ``scan_*``
``shift`` 1           both 100 MHz       4 ns for every port
========= =========== ================== =====================================

No chain mixes clock domains. Seven chains hold ``clk`` flip-flops and one
holds the ``hclk`` flip-flops. Chain lengths are given with the netlist.

8 Port budgets
==============

Every port budget is given in the interface specification (section 3). The
budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output, and they count from the mean clock arrival at the block's registers.
The SoC must meet the other side of each budget at the same corners, SS for
setup and FF for hold.

9 Not yet available
===================

The following are not available yet:

- Every hand-off view of section 2. The make targets produce them once the
  flow reaches them.
- The block's measured power, static drop, clock insertion delay and chain
  lengths. Each comes with the run that measures it.
- The pitch of the M9 supply pins, which the power grid script sets.
- The SoC's bump pitch. The requirements do not give it, so the block's M9
  pins are not yet checked against it.
