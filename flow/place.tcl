# ============================================================================
# place.tcl : timing-driven placement, scan stitch and repair
# ============================================================================

source flow/config.tcl
source $::tech_vars
source flow/layout_rectangles.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

foreach lib $::libs_slow {
    read_liberty $lib
}
read_db $::build_dir/2_floorplan.odb

# Shift paths stay timed in the flow, so that they get hold repair later
set ::scan_en_free 1
read_sdc $::sdc_func
source $::rc_tcl

# The list also bars views that the flow never loads (SLVT, SRAM cells)
foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers go first, so that repair sizes the nets on placed
# lengths. The placer's own timing repairs are dropped again after each
# reweighting, which keeps one run within minutes.
remove_buffers
global_placement -timing_driven -density $::place_density \
    -pad_left $::place_pad_sites -pad_right $::place_pad_sites \
    -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Flush register
# ----------------------------------------------------------------------------

# The flush registers move under the flush pins, because the last cycle
# of the store check leaves 440 ps from them to the pins. A placement
# region does not serve here: the placer diverged on a region holding
# only these few registers (GPL-0305).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pin_x {}
foreach bterm [$block getBTerms] {
    if {[string match flush_* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set pin_x [lsort -integer $pin_x]

# The flush registers are the registers that reach a flush pin through
# logic alone, found by connection, as the RTL may name them freely
set flush_registers {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match flush_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
set visited [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL"} {
            lappend flush_registers [$inst getName]
        } elseif {[$master findMTerm CLK] eq "NULL" && ![$master isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
}
set flush_registers [lsort -unique $flush_registers]
if {![llength $pin_x] || ![llength $flush_registers]} {
    error "place.tcl: no flush pin or no register behind one"
}

set flush_y [expr {[$core yMax] - round($::place_flush_depth_um * $dbu)}]
set span    [expr {[lindex $pin_x end] - [lindex $pin_x 0]}]
set index   0
foreach name [lsort -dictionary $flush_registers] {
    set x [expr {[lindex $pin_x 0] + $span * $index / max(1, [llength $flush_registers] - 1)}]
    [$block findInst $name] setLocation $x $flush_y
    incr index
}
puts "place.tcl: [llength $flush_registers] flush registers moved under the flush pins"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# After the stitch, so that the scan ports get theirs too
source flow/port_buffers.tcl
buffer_signal_ports $::port_buffer_cell

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $::repair_slew_margin_pct -cap_margin $::repair_cap_margin_pct

set_placement_padding -global -left $::place_pad_sites -right $::place_pad_sites
detailed_placement

# Setup repair on legal positions, judged in the functional view
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::place_setup_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets by the floorplan's rules
global_connect

# ----------------------------------------------------------------------------
# Landing gates
# ----------------------------------------------------------------------------

# Every supply pin must sit on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "place.tcl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "place.tcl: $open_supplies supply pins are unconnected"
}

# Unconstrained endpoints are listed in the log, which the Makefile reads
check_setup -verbose -unconstrained_endpoints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Reports take the functional view that sign-off times, with scan shift off
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/place_hold.txt

set summary [open $reports_dir/place.txt w]
puts $summary [format "%-24s %12.1f" wns_setup_ps  [sta::worst_slack -max]]
puts $summary [format "%-24s %12.1f" tns_setup_ps  [sta::total_negative_slack -max]]
puts $summary [format "%-24s %12.1f" wns_hold_ps   [sta::worst_slack -min]]
puts $summary [format "%-24s %12.1f" wns_target_ps $::wns_target_ps]
set cell_count 0
set cell_area  0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
}
puts $summary [format "%-24s %12d"   placed_cells  $cell_count]
puts $summary [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %12.2f" utilization_pct \
    [expr {100.0 * ($cell_area + $fixed_area) / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]]
close $summary
report_design_area
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/place_electrical.txt
report_port_buffers $reports_dir/place_port_buffers.txt
set summary [open $reports_dir/place.txt r]
puts [read $summary]
close $summary

# ----------------------------------------------------------------------------
# Checkpoint and picture
# ----------------------------------------------------------------------------

write_db  $::build_dir/3_place.odb
write_def $::build_dir/3_place.def
write_verilog $::build_dir/3_place.v

# The picture needs the Python that carries the klayout module
if {![info exists ::env(PYTHON_EXE)]} {
    error "place.tcl: PYTHON_EXE is not set, so the layout picture cannot be drawn"
}
write_layout_rectangles $reports_dir/place_layout.txt
if {[catch {exec $::env(PYTHON_EXE) flow/layout_image.py $reports_dir/place_layout.txt \
                 $reports_dir/place.png} message]} {
    error "place.tcl: the layout picture failed: $message"
}
puts $message
