# ============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ============================================================================

source flow/config.tcl
source $::tech_vars
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

source flow/cts_load.tcl
source flow/cts_figures.tcl
source flow/hold_guard.tcl
load_stage_database $::build_dir/3_place.odb

# Shift paths stay timed in the flow, so that they get hold repair
set ::scan_en_free 1
read_sdc $::sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------

source flow/clock_leaves.tcl
clone_clock_gates $::clock_gate_cell $::clock_gate_leaf_cell \
    $::clock_leaf_sinks $::clock_leaf_span_um $reports_dir/cts_clock_gates.txt
drive_free_sinks [$block findNet $::clock_leaf_net] $::clock_leaf_buffer $::clock_sram_buffer \
    $::clock_leaf_sinks $::clock_leaf_span_um $reports_dir/cts_clock_leaves.txt

set_placement_padding -global -left $::place_pad_sites -right $::place_pad_sites
detailed_placement

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# Only the trunks are built. Below them every sink already has its one
# leaf driver, so the builder neither balances sub-trees with delay
# buffers nor pads leaves with dummy loads.
clock_tree_synthesis \
    -buf_list $::cts_buffer_cells \
    -root_buf $::cts_root_buffer \
    -clk_nets $::clock_trunk_nets \
    -sink_clustering_enable \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The clock cells are sized until each branch reaches the mean arrival
# (clock_balance.tcl), before any useful skew is added
source flow/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::sdc_func
estimate_parasitics -placement
sta::find_timing_cmd 1
balance_clock_tree $::clock_leaf_net $::clock_balance_families {} \
    $::clock_balance_passes $::clock_balance_sample $::clock_balance_tolerance_ps \
    $::clock_balance_gain_ps $::clock_balance_slew_ps $::clock_sweep_slew_ps $::corner_slow \
    $reports_dir/cts_clock_balance.txt

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

source flow/useful_skew.tcl
foreach {pattern levels} $::skew_advance {
    advance_clock_sinks $pattern $levels $reports_dir/cts_skew_[string trim $pattern *].txt
}
foreach pattern $::skew_delay {
    delay_clock_sinks $pattern $::skew_delay_cell $reports_dir/cts_skew_[string trim $pattern *].txt
}

set_placement_padding -global -left $::place_pad_sites -right $::place_pad_sites
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets now follow the tree through the mean register arrival
set ::clock_tree_built 1
read_sdc $::sdc_func
estimate_parasitics -placement

puts "cts.tcl: before repair"
report_worst_slack -max
report_worst_slack -min

# Setup in the functional view that sign-off times
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin $::cts_setup_margin_ps \
    -repair_tns   $::cts_repair_tns_pct \
    -verbose
unset_case_analysis [get_ports scan_en]

# Hold with shift paths timed too, at both corners, and off the nets that
# setup needs. Registers that take a port directly get a branch of their
# own first (hold_guard.tcl).
set_case_analysis 0 [get_ports scan_en]
split_port_captures $::hold_guard_ps $reports_dir/cts_port_branches.txt
estimate_parasitics -placement
set guarded [set_hold_guard $::hold_guard_ps $reports_dir/cts_hold_guard.txt]
unset_case_analysis [get_ports scan_en]
repair_timing -hold \
    -hold_margin $::cts_hold_margin_ps \
    -verbose
release_hold_guard $guarded

# Setup again, for what hold repair and its legalization moved
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin $::cts_setup_margin_ps \
    -repair_tns   $::cts_repair_tns_pct \
    -verbose
unset_case_analysis [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_setup -verbose -unconstrained_endpoints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set shift_hold [sta::worst_slack -scene $::corner_fast -min]

# The other reports take the functional view, with scan shift off
set_case_analysis 0 [get_ports scan_en]

report_clock_skew -setup -scenes $::corner_slow -digits 1 >  $reports_dir/cts_skew.txt
report_clock_skew -hold  -scenes $::corner_fast -digits 1 >> $reports_dir/cts_skew.txt
report_clock_latency -scenes $::corner_slow -digits 1 >  $reports_dir/cts_latency.txt
report_clock_latency -scenes $::corner_fast -digits 1 >> $reports_dir/cts_latency.txt

report_checks -path_delay max -scenes $::corner_slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/cts_setup.txt
report_checks -path_delay min -scenes $::corner_fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/cts_electrical.txt
source flow/port_buffers.tcl
report_port_buffers $reports_dir/cts_port_buffers.txt

set summary [open $reports_dir/cts.txt w]
puts $summary [format "%-28s %12.1f" wns_setup_ss_ps [sta::worst_slack -scene $::corner_slow -max]]
puts $summary [format "%-28s %12.1f" tns_setup_ss_ps [sta::total_negative_slack -scene $::corner_slow -max]]
puts $summary [format "%-28s %12.1f" wns_hold_ff_ps  [sta::worst_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" tns_hold_ff_ps  [sta::total_negative_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" wns_hold_ss_ps  [sta::worst_slack -scene $::corner_slow -min]]
puts $summary [format "%-28s %12.1f" wns_hold_ff_shift_ps $shift_hold]
foreach clock {clk hclk} {
    foreach corner [list $::corner_slow $::corner_fast] {
        puts $summary [format "%-28s %12.1f" "latency_${clock}_${corner}_mean_ps" \
            [mean_clock_arrival $clock $corner]]
    }
}
write_clock_figures $summary [list $::corner_slow $::corner_fast]
close $summary

report_design_area
set summary [open $reports_dir/cts.txt r]
puts [read $summary]
close $summary

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $::build_dir/4_cts.odb
