# ============================================================================
# grt.tcl : global route and repair on global-route parasitics
# ============================================================================

source flow/config.tcl
source $::tech_vars
source flow/cts_load.tcl
source flow/hold_guard.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

load_stage_database $::build_dir/4_cts.odb

# scan_en stays free, so that repair_design sees the scan-enable nets, which
# the clock gate clones joined after placement: held at 0 they went
# unrepaired to 828 SE pins over the slew limit in run 014
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::sdc_func

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers \
    -signal $::min_route_layer-$::max_route_layer \
    -clock  $::min_clock_layer-$::max_clock_layer
foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access

# Without -allow_congestion the router stops on any overflow that its
# congestion passes leave, and the report shows where
set congestion_report $reports_dir/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db $::build_dir/5_1_grt_failed.odb
    error "grt.tcl: global routing left overflow, see $congestion_report and 5_1_grt_failed.odb ($message)"
}
puts "grt.tcl: global routing has no overflow"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Moved and new cells are routed again after each legalization
proc reroute_changed {step} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::build_dir/reports/route_congestion_$step.rpt
}

set_placement_padding -global -left $::place_pad_sites -right $::place_pad_sites
estimate_parasitics -global_routing
puts "grt.tcl: before repair"
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $::repair_slew_margin_pct -cap_margin $::repair_cap_margin_pct
reroute_changed design

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin $::grt_setup_margin_ps \
    -repair_tns   $::cts_repair_tns_pct \
    -verbose

# Port captures on nets that setup needs get a branch of their own, as in
# the clock tree stage: in run 015's trial the st_addr[35] captures into
# the store address entries kept -14.8 ps of hold at FF behind the guard
split_port_captures $::hold_guard_ps $reports_dir/grt_port_branches.txt
reroute_changed ports
estimate_parasitics -global_routing
set guarded [set_hold_guard $::hold_guard_ps $reports_dir/grt_hold_guard.txt]
unset_case_analysis [get_ports scan_en]
repair_timing -hold \
    -hold_margin $::grt_hold_margin_ps \
    -verbose
release_hold_guard $guarded

# What hold repair left is mended path by path, off the pins setup needs
mend_hold_paths $::hold_buffer_cell $::grt_mend_margin_ps $::hold_guard_ps $::hold_mend_rounds \
    $reports_dir/grt_hold_mend.txt
reroute_changed timing

# Setup and hold repair leave slew misses of their own: in run 016's trial
# 72 D pins were over the limit after them, up to 357 ps on the estimate
estimate_parasitics -global_routing
repair_design -slew_margin $::repair_slew_margin_pct -cap_margin $::repair_cap_margin_pct
reroute_changed slew

# Setup again, for what hold repair did to nets that it judged on unrouted
# buffers: in run 018's trials two BUFx2 hold buffers on the st_addr[36]
# trunk, routed, took its captures in the load queue from -23 to -93 ps.
# The repair is asked not to remove buffers, but in run 018 it still
# removed 16 in its first pass (-92.5 to -25.2 ps in ten moves); the hold
# that it takes back is mended again off the setup paths, which in run 018
# found nothing under the margin.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin $::grt_setup_margin_ps \
    -repair_tns   $::cts_repair_tns_pct \
    -skip_buffer_removal \
    -verbose
unset_case_analysis [get_ports scan_en]
reroute_changed setup
estimate_parasitics -global_routing
mend_hold_paths $::hold_buffer_cell $::grt_mend_margin_ps $::hold_guard_ps $::hold_mend_rounds \
    $reports_dir/grt_hold_mend_after_setup.txt
reroute_changed mend

# No slew repair follows. Run 018 signed off with drn_addr[10]/D at 322.3
# ps at SS, a NAND2x1 over 103 um of wire, where this stage's estimate had
# no pin over the limit (grt_electrical.txt empty), so a repair here cannot
# see it; the ECO stage repairs slew on extracted parasitics. Run 019 had a
# last repair_design here (16 buffers) and signed off with no slew miss.

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports_dir/grt_electrical.txt

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]

set summary [open $reports_dir/route_grt.txt w]
set wns [sta::worst_slack -scene $::corner_slow -max]
puts $summary [format "%-28s %12.1f" wns_setup_ss_ps $wns]
puts $summary [format "%-28s %12.1f" tns_setup_ss_ps [sta::total_negative_slack -scene $::corner_slow -max]]
puts $summary [format "%-28s %12.1f" wns_hold_ff_ps  [sta::worst_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" tns_hold_ff_ps  [sta::total_negative_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" wns_hold_ss_ps  [sta::worst_slack -scene $::corner_slow -min]]
puts $summary [format "%-28s %12.1f" wns_limit_ps    $::route_wns_limit_ps]
close $summary
set summary [open $reports_dir/route_grt.txt r]
puts [read $summary]
close $summary

report_checks -path_delay max -scenes $::corner_slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/route_grt_setup.txt
report_checks -path_delay min -scenes $::corner_fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports_dir/route_grt_hold.txt
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# The database is kept either way, so that a failed gate can be read
if {$wns < $::route_wns_limit_ps} {
    write_db $::build_dir/5_1_grt_failed.odb
    error "grt.tcl: setup slack at $::corner_slow is $wns ps at global route, below the limit of $::route_wns_limit_ps ps"
}
write_guides $::build_dir/5_1_grt.guide
write_db $::build_dir/5_1_grt.odb
