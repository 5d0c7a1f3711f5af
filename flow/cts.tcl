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
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, which
# clocks them well before the registers. Their pins are taken off the net
# here and hung on the register tree once it is built.
set sram_pins {}
set free_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $::sram_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts.tcl: [$inst getName] has no connected $::sram_clock_pin pin"
    }
    set clock_net [$iterm getNet]
    foreach sink [$clock_net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ![$master isBlock] && [$master getName] ne $::clock_gate_cell} {
            lappend free_registers $sink
        }
    }
    lappend sram_pins $iterm
    $iterm disconnect
}
set free_registers [lsort -unique $free_registers]
if {![llength $sram_pins] || ![llength $free_registers]} {
    error "cts.tcl: found [llength $sram_pins] SRAM clock pins and [llength $free_registers] ungated registers beside them"
}
puts "cts.tcl: [llength $sram_pins] SRAM clock pins off the tree, [llength $free_registers] ungated registers on their net"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list $::cts_buffer_cells \
    -root_buf $::cts_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# net that feeds the leaf buffer of the nearest ungated register. The
# SRAM pin is 25 fF, which would slow a shared leaf by tens of ps.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

set sram_report [open $reports_dir/cts_sram_clocks.txt w]
puts $sram_report [format "%-52s %11s  %-26s %s" sram distance_um leaf_buffer register]
foreach iterm $sram_pins {
    lassign [pin_location $iterm] sram_x sram_y
    set nearest ""
    set best_distance 0
    foreach register $free_registers {
        lassign [pin_location $register] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $register
            set best_distance $distance
        }
    }

    set leaf_net    [$nearest getNet]
    set leaf_driver [$leaf_net getFirstOutput]
    if {$leaf_driver eq "NULL"} {
        error "cts.tcl: the clock net [$leaf_net getName] has no driver"
    }
    set leaf_buffer [$leaf_driver getInst]
    set feed_net    ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed_net [$input getNet]
        }
    }
    if {$feed_net eq ""} {
        error "cts.tcl: the leaf buffer [$leaf_buffer getName] has no input net"
    }

    set sram_name [[$iterm getInst] getName]
    $iterm connect $feed_net
    insert_buffer \
        -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins   [get_pins $sram_name/$::sram_clock_pin] \
        -location    [list [expr {double($sram_x) / $dbu}] [expr {double($sram_y) / $dbu}]] \
        -buffer_name clkbuf_sram \
        -net_name    clknet_sram
    puts $sram_report [format "%-52s %11.2f  %-26s %s" $sram_name [expr {double($best_distance) / $dbu}] \
        [$leaf_buffer getName] [[$nearest getInst] getName]]
}
close $sram_report

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

source flow/useful_skew.tcl
foreach pattern $::skew_advance_registers {
    advance_clock_sinks $pattern $::skew_advance_levels $reports_dir/cts_skew_[string trim $pattern *].txt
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
