# ============================================================================
# finish.tcl : fill, final database, GDS and final reports
# ============================================================================

source flow/config.tcl
source $::tech_vars
source flow/cts_load.tcl
source flow/cts_figures.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

# The ECO stage's database, or the routed one where the ECO is left out
load_stage_database $::build_dir/[setting_from_env FINISH_FROM 5_3_eco].odb
set ::clock_tree_built 1
read_sdc $::sdc_func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Verilog keeps instances and nets in one name space, so a net that shares
# an instance's name is renamed. The flow's own insert_buffer calls give
# their nets names apart from their buffers', so the count should be zero;
# an earlier flow named port branch nets like their buffers (run 011).
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL"} {
        incr suffix
    }
    $net rename "${name}_net$suffix"
    incr renamed
}
puts "finish.tcl: $renamed nets renamed away from an instance's name"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Drawn before fill, so that the units stay apart in it
source flow/layout_rectangles.tcl
if {![info exists ::env(PYTHON_EXE)]} {
    error "finish.tcl: PYTHON_EXE is not set, so the layout picture cannot be drawn"
}
write_layout_rectangles $reports_dir/final_layout.txt
if {[catch {exec $::env(PYTHON_EXE) flow/layout_image.py $reports_dir/final_layout.txt \
                 $reports_dir/final.png} message]} {
    error "finish.tcl: the layout picture failed: $message"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every free site of every row is filled, and the taps stay where they are.
# Fill must match the implant of the cells beside it, so each RVT fill
# cell brings its LVT twin (DPL-0050 otherwise).
set fill_masters {}
foreach cell $::fill_cells {
    lappend fill_masters $cell [regsub {_R$} $cell _L]
}
filler_placement $fill_masters
check_placement -verbose

# global_connect skips cells held dont_touch, such as the useful-skew clock
# buffers of the clock tree stage, so the hold is lifted while it runs
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "finish.tcl: supply pins joined on [llength $held] cells held dont_touch"

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything is written first
write_db  $::build_dir/6_final.odb
write_def $::build_dir/6_final.def

# Taps, fill and decap have no signal pin and stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::build_dir/6_final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The fakerams have no layout in the kit and stay empty cells
if {![info exists ::env(PYTHON_EXE)]} {
    error "finish.tcl: PYTHON_EXE is not set, so the GDS cannot be streamed"
}
set stream_log $reports_dir/final_gds.txt
if {[catch {exec $::env(PYTHON_EXE) flow/finish_gds.py \
        --def         $::build_dir/6_final.def \
        --top         $::design_name \
        --tech        $::klayout_tech \
        --lef         $::tech_lef {*}$::cell_lefs {*}$::macro_lefs \
        --gds         {*}$::cell_gds \
        --allow-empty $::gds_allow_empty \
        --out         $::build_dir/6_final.gds >& $stream_log} message]} {
    error "finish.tcl: streaming the GDS failed, see $stream_log ($message)"
}
puts [exec tail -n 1 $stream_log]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one rule set, so both corners read the same parasitics, each
# for itself
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $::build_dir/6_final.spef
foreach corner [list $::corner_slow $::corner_fast] {
    read_spef -corner $corner $::build_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

report_clock_skew -setup -scenes $::corner_slow -digits 1 >  $reports_dir/final_skew.txt
report_clock_skew -hold  -scenes $::corner_fast -digits 1 >> $reports_dir/final_skew.txt
report_clock_latency -scenes $::corner_slow -digits 1 >  $reports_dir/final_latency.txt
report_clock_latency -scenes $::corner_fast -digits 1 >> $reports_dir/final_latency.txt

report_checks -path_delay max -scenes $::corner_slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/final_setup.txt
report_checks -path_delay min -scenes $::corner_fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/final_electrical.txt
source flow/port_buffers.tcl
report_port_buffers $reports_dir/final_port_buffers.txt

set summary [open $reports_dir/final.txt w]
puts $summary [format "%-28s %12.1f" wns_setup_ss_ps [sta::worst_slack -scene $::corner_slow -max]]
puts $summary [format "%-28s %12.1f" tns_setup_ss_ps [sta::total_negative_slack -scene $::corner_slow -max]]
puts $summary [format "%-28s %12.1f" wns_hold_ff_ps  [sta::worst_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" tns_hold_ff_ps  [sta::total_negative_slack -scene $::corner_fast -min]]
puts $summary [format "%-28s %12.1f" wns_hold_ss_ps  [sta::worst_slack -scene $::corner_slow -min]]
foreach clock {clk hclk} {
    foreach corner [list $::corner_slow $::corner_fast] {
        puts $summary [format "%-28s %12.1f" "latency_${clock}_${corner}_mean_ps" \
            [mean_clock_arrival $clock $corner]]
    }
}
write_clock_figures $summary [list $::corner_slow $::corner_fast]
close $summary

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the technology LEF, which stops the drop
# analysis (PSM-0021)
set_layer_rc -layer M8 -resistance $::grid_m8_resistance
set_layer_rc -layer M9 -resistance $::grid_m9_resistance

set summary [open $reports_dir/final.txt a]
foreach net [list $::power_net $::ground_net] {
    set supply [expr {$net eq $::power_net ? $::supply_voltage : 0.0}]
    set voltage_file $::build_dir/final_voltage_$net.csv
    set_pdnsim_net_voltage -net $net -voltage $supply
    analyze_power_grid -net $net -corner $::corner_slow \
        -error_file   $reports_dir/final_grid_$net.txt \
        -voltage_file $voltage_file

    # Worst drop over every supply pin, from the voltage file
    set worst 0.0
    set nodes [open $voltage_file r]
    gets $nodes
    while {[gets $nodes line] >= 0} {
        set drop [expr {abs($supply - [lindex [split $line ,] end])}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $nodes
    puts $summary [format "%-28s %12.2f" "ir_drop_${net}_pct" [expr {100.0 * $worst / $::supply_voltage}]]
}
close $summary

set summary [open $reports_dir/final.txt r]
puts [read $summary]
close $summary
