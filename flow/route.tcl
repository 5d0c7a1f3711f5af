# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source flow/config.tcl
source $::tech_vars
source flow/cts_load.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The database holds the global route of grt.tcl
load_stage_database $::build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::sdc_func

set_routing_layers \
    -signal $::min_route_layer-$::max_route_layer \
    -clock  $::min_clock_layer-$::max_clock_layer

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
