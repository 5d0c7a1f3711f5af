.. ============================================================================
.. 011-signoff.rst : full sign-off of the routed database of run 010
.. ============================================================================

====================================================
Run 011: full sign-off of run 010's routed database
====================================================

1 Run
=====

``make signoff ECO=0 SIGNOFF_FLAGS=--record`` on the routed database of run
010, finished without the ECO stage: fill, the final database and netlist,
the GDS and the finish reports, then ``signoff run signoff/mdu.toml --record``
and the project's own checks. The finish stage renamed 82 nets that shared a
port branch buffer's name, streamed the GDS with no error, and reported its
own extraction: setup -49.3 ps at SS, hold -19.1 ps at FF, and a static drop
of 1.08% on VDD and 1.42% on VSS at SS.

2 Result
========

The sign-off command ran every check in 16 minutes. Its verdict was SIGNOFF
FAIL only because the pending list still held rows for drc, lvs and goals,
which passed. With those rows removed, ``signoff run signoff/mdu.toml
--record`` was run again on the same database and ended::

    SIGNOFF OPEN mdu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that did not pass are listed below, from the command's own lines::

    OPEN  slack        29 of 36 items passed
      fail setup/func/SS: -0.049254 ns (at least 0), below_tail[22]$_SDFF_PN0_/QN to fwd0_partial$_DFF_P_/D; 132 of 15821 endpoints miss, by 2.143 ns in all
      fail hold/func/FF: -0.018045 ns (at least 0), st_addr[4] to u_store_address_buffer.entry_addr[408]$_DFF_P_/D; 9 of 15821 endpoints miss, by 0.06791 ns in all
    OPEN  electrical   10 of 13 items passed
      fail slew/func/SS: 121 pins over; worst drn_addr[13]$_DFF_P_/D 0.4163 ns (at most 0.32)
      fail port_buffers: 157 ports meet logic with no buffer or pad between
    OPEN  clocks       14 of 16 items passed
      fail slew/func/TT: 93.185 ps (at most 60), u_store_address_buffer.entry_addr[111]$_DFF_P_/CLK; 61 of 7708 pins over

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, macros, placement, grid, routing,
power (37.72 mW at the workload), ir, drc (with the 16 rule classes that stock
blocks break set aside), lvs (metal and vias traced to the cells' pins, as the
kit has no LVS deck), corners, parasitics, sdc, constrained, exceptions and
goals. Antenna, frozen, rebuilt, levels and faults were not applicable. The
command wrote 21 figures to ``runs/signoff.csv``.

The project's own checks, run by ``make signoff`` on the final database, all
passed, the floorplan item of the load queue's position aside, which is on
the pending list::

    scan_shift_sim: PASS, 7708 flops in 8 chains passed 0 and 1, every scan_out matched after its chain length, 3247 shift cycles
    reset_xcheck: PASS, every control output known from cycle 8 after each of both, core, fabric resets, on the RTL as elaborated by Yosys
    SLVT after synth: SLVT instances: 0, PASS
    SLVT after cts: SLVT instances: 0, PASS
    SLVT after route: SLVT instances: 0, PASS
    SLVT after final: SLVT instances: 0, PASS
    check_floorplan: no item failed

``make signoff`` itself ended with an error, because the command's verdict in
that first pass was FAIL on the three stale rows.

3 Diagnosis
===========

Setup and hold are the ECO stage's work, which has not run. The slew misses
come from two sources: unbuffered input ports that drive many entry
registers, and leaf clock nets behind the store address buffer's clock gates.
Both need repair on the routed database, together with the setup paths.
