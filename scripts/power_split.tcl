# ============================================================================
# power_split.tcl : typical-corner power by cell group under a workload
# ============================================================================

source flow/config.tcl
source $::tech_vars
source scripts/report_load.tcl
set_thread_count [expr {min($::threads, 4)}]

set database    [input_file POWER_DB]
set parasitics  [input_setting POWER_PARASITICS]
set activity    [input_file POWER_ACTIVITY]
set report_path [input_setting POWER_REPORT]

load_report_database $database [list $::corner_typical] $parasitics

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The workload's activity comes as Tcl lines of the form
#   set "::so::activity(NAME)" {DENSITY DUTY}
# with toggles per second. NAME is a port, or an instance and its pin
# joined by a dot. The file's own loop that applies them is not run.
set toggles [dict create]
set skipped_lines 0
set stream [open $activity r]
while {[gets $stream line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        incr skipped_lines
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
        close $stream
        error "unparsed activity line: $line"
    }
    dict set toggles [subst -nocommands -novariables $name] [list $density $duty]
}
close $stream
if {![dict size $toggles]} {
    error "$activity holds no activity"
}

set seconds [sta::time_ui_sta 1.0]
set used [dict create]
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $toggles $name]} {
        lassign [dict get $toggles $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $seconds}] -duty $duty
        dict set used $name 1
    }
}

# A clock port keeps the activity of its clock, which must agree with the
# workload's
set clock_periods [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_periods [get_full_name $source] [get_property $clock period]
    }
}
set output_ports 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $toggles $name]} {
        continue
    }
    dict set used $name 1
    lassign [dict get $toggles $name] density duty
    if {[dict exists $clock_periods $name]} {
        set expected [expr {2.0 / ([dict get $clock_periods $name] * $seconds)}]
        if {abs($density - $expected) > 0.01 * $expected} {
            error "the workload toggles $name at $density per second, and its clock at $expected"
        }
    } elseif {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density [expr {$density * $seconds}] -duty $duty
    } else {
        incr output_ports
    }
}
set unknown {}
foreach name [dict keys $toggles] {
    if {![dict exists $used $name]} {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] activity names are not in $database, such as [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each instance goes to the first group that takes it. Clock nets are
# charged to the cells that drive them. Hold buffers stay in the
# combinational group and are summed apart as well.
set group_of [dict create]
foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        dict set group_of $inst macros
    }
}
foreach clock [all_clocks] {
    dict for {inst entry} [dict get [clock_network [get_name $clock]] cells] {
        if {![dict exists $group_of $inst]} {
            dict set group_of $inst clock_network
        }
    }
}
foreach inst [all_registers -cells] {
    if {![dict exists $group_of $inst]} {
        dict set group_of $inst registers
    }
}

set members [dict create]
foreach name {macros clock_network registers combinational hold_repair port_branch scan_branch} {
    dict set members $name {}
}
foreach inst [get_cells *] {
    set group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : "combinational"}]
    dict lappend members $group $inst
    if {$group eq "combinational"} {
        dict for {kind pattern} $::hold_buffer_names {
            if {[regexp $pattern [get_name $inst]]} {
                dict lappend members $kind $inst
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Design totals and the timer's own groups
sta::redirect_string_begin
report_power -scene $::corner_typical -digits 6
set text [sta::redirect_string_end]
set timer_groups [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name internal switching leakage total]} {
        dict set timer_groups $name [list $internal $switching $leakage $total]
    }
}
foreach name {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $timer_groups $name]} {
        error "report_power gave no $name line:\n$text"
    }
}

# Internal, switching, leakage and total in W, summed over the instance
# lines of report_power
proc group_power {instances corner} {
    set sums {0.0 0.0 0.0 0.0}
    if {![llength $instances]} {
        return $sums
    }
    sta::redirect_string_begin
    report_power -instances $instances -scene $corner -digits 6
    set text [sta::redirect_string_end]
    set lines 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+\S} $line -> internal switching leakage total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr lines
        }
    }
    if {$lines != [llength $instances]} {
        error "report_power gave $lines instance lines for [llength $instances] instances"
    }
    return $sums
}

set powers [dict create]
dict for {name instances} $members {
    dict set powers $name [group_power $instances $::corner_typical]
}

set design_total [lindex [dict get $timer_groups Total] 3]
set group_total 0.0
foreach name {macros clock_network registers combinational} {
    set group_total [expr {$group_total + [lindex [dict get $powers $name] 3]}]
}
if {abs($group_total - $design_total) > 1e-3 * $design_total} {
    error "the groups add up to $group_total W, and report_power gives $design_total W"
}

# ----------------------------------------------------------------------------
# SRAM use
# ----------------------------------------------------------------------------

proc pin_activity {inst pin_name} {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $pin_name"]
    if {![llength $pin]} {
        error "[get_full_name $inst] has no pin $pin_name"
    }
    return [get_property $pin activity]
}

set sram_rows {}
set read_pins 0
set read_toggling 0
foreach inst [dict get $members macros] {
    lassign [pin_activity $inst ce_in] ce_density ce_duty
    lassign [pin_activity $inst we_in] we_density we_duty
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[$pin net] eq "NULL"} {
            continue
        }
        incr read_pins
        if {[lindex [get_property $pin activity] 0] > 0} {
            incr read_toggling
        }
    }
    lappend sram_rows [list [get_full_name $inst] [get_property $inst ref_name] $ce_duty $we_duty \
        {*}[group_power [list $inst] $::corner_typical]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc milliwatts {watts} {
    return [expr {1e3 * $watts}]
}

# Written aside and renamed at the end, so that a failed run leaves no
# report that could be read as complete
set report [open $report_path.partial w]
puts $report "Power report on $database"
puts $report "Parasitics: $parasitics"
puts $report "Activity: $activity"
puts $report "Corner $::corner_typical, functional mode with scan shift off, power in mW"
puts $report ""
write_figure $report activity_names        [dict size $toggles] %12d
write_figure $report activity_output_ports $output_ports %12d
write_figure $report activity_other_lines  $skipped_lines %12d
puts $report ""

puts $report "Power by group is listed below. Hold buffers are part of the combinational group."
puts $report [format "  %-24s %8s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
foreach name {macros clock_network registers combinational hold_repair port_branch scan_branch} {
    lassign [dict get $powers $name] internal switching leakage total
    puts $report [format "  %-24s %8d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $name \
        [llength [dict get $members $name]] [milliwatts $internal] [milliwatts $switching] \
        [milliwatts $leakage] [milliwatts $total] [expr {100.0 * $total / $design_total}]]
}
lassign [dict get $timer_groups Total] internal switching leakage total
puts $report [format "  %-24s %8d %10.3f %10.3f %10.3f %10.3f %6.1f%%" design [llength [get_cells *]] \
    [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] 100.0]
puts $report ""

set hold_total 0.0
foreach kind [dict keys $::hold_buffer_names] {
    set hold_total [expr {$hold_total + [lindex [dict get $powers $kind] 3]}]
}
write_figure $report power_total_mw         [milliwatts $design_total] %12.3f
write_figure $report power_internal_mw      [milliwatts $internal] %12.3f
write_figure $report power_switching_mw     [milliwatts $switching] %12.3f
write_figure $report power_leakage_mw       [milliwatts $leakage] %12.3f
foreach name {macros clock_network registers combinational} {
    write_figure $report power_${name}_mw [milliwatts [lindex [dict get $powers $name] 3]] %12.3f
}
write_figure $report power_hold_buffers_mw  [milliwatts $hold_total] %12.3f
puts $report ""

puts $report "The timer's own groups of report_power are listed below for reference."
foreach name {Sequential Combinational Clock Macro Pad} {
    write_figure $report "timer_[string tolower $name]_mw" [milliwatts [lindex [dict get $timer_groups $name] 3]] %12.3f
}
puts $report ""

puts $report "The SRAMs' use in the workload and their power are listed below. Duty is"
puts $report "the fraction of time the pin is high."
puts $report [format "  %-52s %-16s %7s %7s %9s %9s %9s" instance master ce_duty we_duty internal leakage total]
foreach row $sram_rows {
    lassign $row name master ce_duty we_duty internal switching leakage total
    puts $report [format "  %-52s %-16s %7.3f %7.3f %9.3f %9.3f %9.3f" $name $master $ce_duty $we_duty \
        [milliwatts $internal] [milliwatts $leakage] [milliwatts $total]]
}
write_figure $report sram_read_pins_connected $read_pins %12d
write_figure $report sram_read_pins_toggling  $read_toggling %12d
close $report
file rename -force $report_path.partial $report_path

set report [open $report_path r]
puts [read $report]
close $report
