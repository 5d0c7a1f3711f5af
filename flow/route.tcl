# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

source flow/config.tcl
source $::tech_vars
source flow/cts_load.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

load_stage_database $::build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::sdc_func

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers \
    -signal $::min_route_layer-$::max_route_layer \
    -clock  $::min_clock_layer-$::max_clock_layer
set_global_routing_layer_adjustment $::min_route_layer-$::max_route_layer $::route_layer_adjustment

pin_access

# Without -allow_congestion the router stops on any overflow that its
# congestion passes leave, and the report shows where
set congestion_report $reports_dir/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db $::build_dir/5_1_grt_failed.odb
    error "route.tcl: global routing left overflow, see $congestion_report and 5_1_grt_failed.odb ($message)"
}
puts "route.tcl: global routing has no overflow"

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set summary [open $reports_dir/route_grt.txt w]
set wns [sta::worst_slack -scene $::corner_slow -max]
puts $summary [format "%-28s %12.1f" wns_setup_ss_ps $wns]
puts $summary [format "%-28s %12.1f" tns_setup_ss_ps [sta::total_negative_slack -scene $::corner_slow -max]]
puts $summary [format "%-28s %12.1f" wns_hold_ff_ps  [sta::worst_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" tns_hold_ff_ps  [sta::total_negative_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" wns_limit_ps    $::route_wns_limit_ps]
close $summary
set summary [open $reports_dir/route_grt.txt r]
puts [read $summary]
close $summary

report_checks -path_delay max -scenes $::corner_slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/route_grt_setup.txt
report_checks -path_delay min -scenes $::corner_fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports_dir/route_grt_hold.txt

if {$wns < $::route_wns_limit_ps} {
    write_db $::build_dir/5_1_grt_failed.odb
    error "route.tcl: setup slack at $::corner_slow is $wns ps at global route, below the limit of $::route_wns_limit_ps ps"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $reports_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "route.tcl: some nets are left unrouted"
}

# ASAP7 has no antenna rules, so the check only reports
check_antennas -report_file $reports_dir/route_antennas.txt

set summary [open $reports_dir/route.txt w]
puts $summary [format "%-28s %12d" router_violations $violations]
close $summary
puts "route.tcl: $violations violations after detailed routing"
report_design_area

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $::build_dir/5_route.odb
