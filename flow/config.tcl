# ============================================================================
# config.tcl : flow settings by stage
# ============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------

set ::design_name            mdu
set ::build_dir              [setting_from_env BUILD_DIR build/mdu]
set ::threads                [setting_from_env THREADS 8]
# The block is frozen and laid out with 30 entries (block specification,
# sections 1 and 7.1); the outline below was derived from that netlist. This
# is the one place the value is set: the Makefile reads it from here, and an
# ENTRIES in the environment that differs stops the flow.
set ::entries                30
if {[info exists ::env(ENTRIES)] && $::env(ENTRIES) ne ""
    && $::env(ENTRIES) ne $::entries} {
    error "ENTRIES=$::env(ENTRIES) in the environment, but the block is frozen\
        and laid out with ENTRIES=$::entries (flow/config.tcl)"
}
set ::sdc_func               constraints/mdu_func.sdc
set ::sdc_shift              constraints/mdu_shift.sdc
set ::tech_vars              $::build_dir/tech/tech_vars.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set ::rtl_dir                rtl
set ::synth_period_ps        1250
set ::synth_output_load_ff   5

# ABC sees every register output as an input, so its driver stands for a
# flop's output. It must be a cell of the LVT library that ABC maps to, or
# ABC drops it and buffers no register fanout.
set ::synth_input_driver     BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze: 6,868 um2 of cells with scan flops and
# 2,849 um2 of macros at 46% and an aspect of 1.6 (width over height) gave
# a 185.328 x 114.210 um core, 423 rows of 3,432 sites
set ::core_utilization       46
set ::core_rows              423
set ::core_sites             3432
set ::core_margin_um         2.0
set ::keepout_width_um       20.0
set ::keepout_height_um      15.0
set ::keepout_layers         {M1 M2 M3 M4}
set ::pin_layers_north_south {M5 M7}
set ::pin_layers_east_west   {M4 M6}

# Rows are 0.27 um and sites 0.054 um, and M5 tracks run at 0.048 um, so
# the core margin is rounded up to 2.16 um, which all three divide.
set ::floorplan_grid_um      2.16
set ::utilization_tolerance  1.0
set ::aspect_limits          {1.59 1.61}

# Macros are found by master and taken in order of instance name
set ::store_set_master       fakeram7_256x32
set ::violation_master       fakeram7_128x64
set ::store_set_orients      {MY R0 MY R0}
set ::violation_orient       MY
set ::macro_halo_um          1.08
set ::macro_channel_um       16.2

set ::pin_order_file         constraints/mdu.pins
set ::pin_edge_clearance_um  2.0
set ::pin_group_gap_um       1.0
set ::keepout_pin_clearance  1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ::power_net              VDD
set ::ground_net             VSS
set ::followpin_layers       {M1 M2}
set ::strap_layers           {M5 M6 M7}
set ::mesh_layers            {M8 M9}

# Width, pitch and offset in um
set ::grid_followpin_width   0.018
set ::grid_m5_strap          {0.12  5.4   0.3}
set ::grid_m6_strap          {0.288 5.4   0.513}
set ::grid_m7_strap          {0.544 10.8  2.7}
set ::grid_m8_strap          {1.6   21.6  5.4}
set ::grid_m9_strap          {1.6   21.6  5.4}
set ::grid_macro_m5_strap    {0.12  1.08  0.54}
set ::grid_cut_pitch_m6_m7   {0.078 0.078}
set ::grid_cut_pitch_m8_m9   {0.114 0.114}

# M8 and M9 have no resistance in the kit's technology LEF, which stops
# power analysis. Values follow the extraction rules, in the units of the
# kit's own set_layer_rc lines.
set ::grid_m8_resistance     8.4e-3
set ::grid_m9_resistance     8.9e-3

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set ::place_density          0.60
set ::place_pad_sites        1

# Flush registers go this far below the north core edge, under their pins
set ::place_flush_depth_um   10.0

# Chains are numbered in this order, so hclk takes chain 7 as the SDC has it
set ::scan_chains_by_clock   {clk 7 hclk 1}
set ::scan_sync_first_stage  *stage1*
set ::wns_target_ps          -62

# Setup repair aims a little past zero to leave room for the clock tree
set ::place_setup_margin_ps  20

# Every signal port but the clocks meets one buffer beside its pin, as the
# electrical check of sign-off asks. The net between pin and buffer is then
# held dont_touch, so that no later repair hangs logic on it or takes the
# buffer away. LVT, because the input ports feed the 610 ps cycle-1 compares.
set ::port_buffer_cell       BUFx4_ASAP7_75t_L

# repair_design works to these margins below the Liberty and SDC limits,
# since slews grow from placement estimates to routed parasitics: run 011
# had 121 pins over the 320 ps limit after routing, up to 416 ps.
set ::repair_slew_margin_pct 20
set ::repair_cap_margin_pct  10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair and reports load both corners, named as sign-off names them
set ::corner_slow            SS
set ::corner_fast            FF

# The kit's clock wire estimate is about 51 ohm/um, while M5 has 19
set ::clock_wire_layer       M5

# Leaf drivers: each clock gate is cloned, and the ungated registers get
# buffers, for groups of at most 16 sinks within a 40 um half-perimeter.
# An ICGx4 then drives about 8 fF of pins and 12 fF of wire, which keeps the
# clock-pin slew well under 60 ps at TT (derived in the block specification's
# clocking section). Each SRAM pin, 25 fF, has a BUFx8 of its own.
set ::clock_leaf_net         clk
set ::clock_trunk_nets       {clk hclk}
set ::clock_gate_leaf_cell   ICGx4_ASAP7_75t_L
set ::clock_leaf_buffer      BUFx4_ASAP7_75t_L
set ::clock_sram_buffer      BUFx8_ASAP7_75t_L
set ::clock_leaf_sinks       16
set ::clock_leaf_span_um     40

# Margins from run 013's correlation with sign-off. Setup read -11.7 ps
# after the tree and -23.1 ps at sign-off, so the tree's estimate is 11 ps
# optimistic. Hold margin covers about 6 ps of flat timing at the top
# against the block alone, and the 6 ps by which global route read hold
# better than sign-off.
set ::cts_setup_margin_ps    15
set ::cts_hold_margin_ps     10

# Nets with less setup slack than this at the slow corner are kept out of
# hold repair. A BUFx2 hold buffer costs about 40 ps at SS.
set ::hold_guard_ps          40
set ::port_branch_buffer     BUFx2_ASAP7_75t_R

# Branch balance (clock_balance.tcl): the tree's buffers, leaf buffers and
# clock gate clones are sized within their lists, from the root down, until
# the mean arrival below each comes within the tolerance of the mean of all
# sinks. A size must gain at least 1 ps and keep the cell's output slew at
# SS under 60 ps. Each cell's mean is read on up to 24 sinks spread over its
# branch; two passes take up what a parent's new input load moved.
#
# A sweep from the leaves up then sizes up each cell whose load pins are
# over the sweep bound at SS on the estimate. The output bound alone let an
# ICGx1 clone put two clock pins at 60.5 ps TT in run 018. There the worst
# clock pin read 91.6 ps at SS and 60.5 ps at TT after routing (TT/SS =
# 0.66), and the worst TT clock-pin slew grew from 54.4 ps on the clock tree
# stage's estimate to 60.5 ps routed (x 1.11). A sink bound of 70 ps at SS
# on the estimate so gives about 70 x 0.66 x 1.11 = 51 ps at TT routed.
# Run 019 put the 70 ps sink bound into the balance passes themselves: its
# clock pins passed (55.6 ps at TT), but setup at sign-off fell from -5.1
# to -17.6 ps on another set of paths. Whether the bound caused that is not
# known; the passes keep run 018's output bound, with which setup was best,
# and the sweep alone holds the sinks.
set ::clock_balance_families [list \
    [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx $size _ASAP7_75t_L}] \
    [lmap size {1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} {string cat ICGx $size _ASAP7_75t_L}]]
set ::clock_balance_passes      2
set ::clock_balance_sample      24
set ::clock_balance_tolerance_ps 3.0
set ::clock_balance_gain_ps     1.0
set ::clock_balance_slew_ps     60.0
set ::clock_sweep_slew_ps       70.0

# Useful skew, each use with its reason:
# - commit_age launches the allocation paths into the load queue entries,
#   which missed by 13.6 ps after the tree with no skew, and has 400 ps to
#   spare on its own inputs; its clock moves two buffer levels up.
# - squash_age launches the squash mask into the same entries (-11.9 ps).
#   It is a port register, so it moves one level only, to stay within the
#   62.5 ps port-register skew.
# - The load queue's oldest_entry captures the cycle-2 oldest-younger select
#   (-27.2 ps) and launches paths with 725 ps to spare, so its clock comes
#   one buffer later.
# - The forwarding result registers fwd0_* and fwd1_* capture the load
#   checks' cycle-2 forward select, which missed by up to 17.1 ps in run 017
#   with 60 to 70 ps of clock skew against it, and their outputs have over
#   360 ps to their port budgets. They are port registers: one BUFx4 (about
#   30 ps at SS) keeps them inside the 62.5 ps port-register skew.
set ::skew_advance           [setting_from_env SKEW_ADVANCE {commit_age* 2 squash_age* 1}]
set ::skew_buffer_cell       BUFx16f_ASAP7_75t_L
set ::skew_delay             [setting_from_env SKEW_DELAY {u_load_queue.oldest_entry* fwd0_* fwd1_*}]
set ::skew_delay_cell        BUFx4_ASAP7_75t_L
set ::scan_branch_buffer     BUFx2_ASAP7_75t_R

# Setup repair takes the worst tenth of the failing endpoints. On all of
# them it ran for 25 minutes on paths that logic depth holds, and won 4%
# of the negative slack.
set ::cts_repair_tns_pct     [setting_from_env CTS_REPAIR_TNS_PCT 10]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set ::min_route_layer        M2
set ::max_route_layer        M7
set ::min_clock_layer        M4
set ::max_clock_layer        M7
set ::top_supply_layer       M9

# Global-route capacity kept back by layer. With the platform's 0.25 on
# every layer, M5 to M7 carried 14% of the wire, and detailed routing left
# 26,915 violations after its first pass, most of them on M2 (run 009).
# More is kept back low, so that long nets climb.
set ::route_layer_adjustments {M2 0.60 M3 0.45 M4 0.30 M5 0.15 M6 0.15 M7 0.15}

# Global route read setup 16 ps worse and hold 6 ps better than sign-off
# (-39.5 against -23.1 ps, and -7.4 against -13.0 ps at FF, run 013), so
# its setup repair takes no margin and its hold repair 6 ps more than the
# tree's
set ::grt_setup_margin_ps    0
set ::grt_hold_margin_ps     16

# Hold misses that repair leaves at global route are mended path by path
# (hold_guard.tcl) up to this slack, which covers the 6 ps by which global
# route read hold better than sign-off in run 013
set ::grt_mend_margin_ps     8
set ::hold_mend_rounds       3

# Detailed routing starts only on a global route without overflow and with
# setup slack at the slow corner no worse than this
set ::route_wns_limit_ps     [setting_from_env ROUTE_WNS_LIMIT_PS -100]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on extracted parasitics. The stage routes every net again after
# its repair, which moves slack by some ps either way, so setup takes a
# margin of 10 ps; sizing alone took run 014's routed database from -15.3
# to -0.8 ps on its own parasitics at a margin of 0 (run 016's trial).
set ::eco_setup_margin_ps    10
set ::eco_hold_margin_ps     5

# Cells on nets whose pins span more than this keep their size, since a
# resized cell's nets are routed again and a long net can come back slower
# (eco.tcl). The span is the half-perimeter of the pins' locations. On run
# 018's routed database the sizing reached +4.8 ps at a 40 um bound, as
# with none, and -0.4 ps at 20 um, which held 33,939 cells. One bound a
# round of the stage, the last for any later round. On run 019's routed
# database the paths left after the first round ran through cells on nets
# over 40 um; a later round has only those few endpoints to repair, so few
# long nets are routed again, and scripts/eco_rounds.sh drops a round that
# does not better the last.
set ::eco_size_span_um       {40 80}

# Slew and capacitance margins on extracted parasitics: only pins near
# their limit are repaired
set ::eco_slew_margin_pct    5
set ::eco_cap_margin_pct     5

# Every failing endpoint, since only a few tens are left after routing
set ::eco_repair_tns_pct     100

# Sign-off holds clock-pin slew to 60 ps at typical. The stage aims below
# it, since its extraction is the flow's own.
set ::corner_typical         TT
set ::eco_clock_slew_ps      50

# Detailed route rounds, each after the wires of the nets that DRT-1231
# named in the last one are destroyed
set ::eco_route_rounds       6

# Pins whose nets are routed again in every round
set ::eco_reroute_pins       {SE}

# Scan-enable nets with an SE pin over this slew at SS are split, onto
# buffers that scan shift alone times (4 ns port budget)
set ::eco_scan_enable_slew_ps 250
set ::eco_scan_enable_buffer BUFx4_ASAP7_75t_R

# Rounds of hold mending, each over every failing endpoint
set ::eco_hold_rounds        3

# Capture skew (eco_skew.tcl): a register under the setup margin above
# takes its clock from a buffer of its own when its outputs have this much
# setup slack at SS and its D and SI pins this much hold slack. The buffer
# is the clock tree stage's skew_delay_cell, about 30 ps at SS, so the
# launch bound keeps 20 ps past its delay and the hold bound about twice
# its delay at FF.
set ::eco_skew_cell          $::skew_delay_cell
set ::eco_skew_launch_ps     [setting_from_env ECO_SKEW_LAUNCH_PS 50]
set ::eco_skew_hold_ps       [setting_from_env ECO_SKEW_HOLD_PS 30]

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The SRAMs have no layout in the kit and stay empty cells in the GDS
set ::gds_allow_empty        {^fakeram7_}

# Supply of the slow corner, for the flow's own drop report
set ::supply_voltage         0.63
