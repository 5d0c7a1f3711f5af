# ============================================================================
# clock_report.tcl : insertion delay, clock slew and tree cell counts
# ============================================================================

source flow/config.tcl
source $::tech_vars
source scripts/report_load.tcl
set_thread_count [expr {min($::threads, 4)}]

set database    [input_file CLOCK_DB]
set parasitics  [input_setting CLOCK_PARASITICS]
set report_path [input_setting CLOCK_REPORT]

set clocks      {clk hclk}
set corners     [list $::corner_slow $::corner_fast $::corner_typical]
set slew_limit  60.0
set worst_gates 5

load_report_database $database $corners $parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

set networks [dict create]
foreach clock $clocks {
    dict set networks $clock [clock_network $clock]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrival of the clock's rising edge as a rise at the pin, in ps, for each
# corner and side. Tags read "index corner ^side clock ^ (clock prop) ...".
proc pin_arrivals {pin clock corners} {
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\d+ (\S+) \^(min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> corner tag_side name edge mode]} {
                $paths finish
                error "unparsed path tag at [get_full_name $pin]: $tag"
            }
            if {$name ne $clock || $edge ne "^"} {
                continue
            }
            if {$mode ne "prop"} {
                $paths finish
                error "the clock $clock reaches [get_full_name $pin] ideal"
            }
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $corner $side]
            if {![dict exists $found $key]} {
                dict set found $key $time
            } elseif {$side eq "min"} {
                dict set found $key [expr {min($time, [dict get $found $key])}]
            } else {
                dict set found $key [expr {max($time, [dict get $found $key])}]
            }
        }
        $paths finish
    }
    foreach corner $corners {
        foreach side {min max} {
            if {![dict exists $found [list $corner $side]]} {
                error "no $side arrival of $clock at [get_full_name $pin] at $corner"
            }
        }
    }
    return $found
}

# Returns {clock {pin arrivals}} for the sinks of every clock
proc sink_arrivals {networks corners} {
    set arrivals [dict create]
    dict for {clock network} $networks {
        dict for {pin entry} [dict get $network sinks] {
            dict set arrivals $clock $pin [pin_arrivals $pin $clock $corners]
        }
    }
    return $arrivals
}

# Early and late latency of each clock as report_clock_latency gives it
proc timer_latency {corner} {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 3
    set text [sta::redirect_string_end]
    set found [dict create]
    set clock ""
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set section ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set section $from$to
        } elseif {$clock ne "" && $section eq "riserise"
                  && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            dict set found $clock [list $early $late]
        }
    }
    return $found
}

# report_clock_latency also brings the clock arrivals up to date, which
# the path iterators only read
set slow_fast [list $::corner_slow $::corner_fast]
set timer [dict create]
foreach corner $slow_fast {
    dict set timer $corner [timer_latency $corner]
}
set arrivals [sink_arrivals $networks $slow_fast]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Written aside and renamed at the end, so that a failed run leaves no
# report that could be read as complete
set report [open $report_path.partial w]

proc spread {values} {
    set count [llength $values]
    set total [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {double($total) / $count}] \
        [tcl::mathfunc::max {*}$values]]
}

proc pin_slew {pin corner} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set text [$vertex slew_scenes_string $transition [sta::find_scene $corner] max 0 3]
            if {![string is double -strict $text]} {
                error "no $corner slew read at [get_full_name $pin]: $text"
            }
            if {$worst eq "" || $text > $worst} {
                set worst $text
            }
        }
    }
    return $worst
}

puts $report "Clock report on $database"
puts $report "Parasitics: $parasitics"
puts $report "Latencies in ps from the clock port to each sink's clock pin, rising edge,"
puts $report "with the SDC's timing derates. A sink's latency is the midpoint of its"
puts $report "early and late arrival, as in the flow's mean figures. Early and late"
puts $report "extremes are the derated arrivals that report_clock_latency gives."
puts $report ""

# ----------------------------------------------------------------------------
# Insertion delay by group
# ----------------------------------------------------------------------------

# Registers that the flow clocks early or late on purpose are counted
# apart, so that the balanced group shows the tree's own skew
set skewed [dict create]
foreach pattern [concat [dict keys $::skew_advance] $::skew_delay] {
    foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
            dict set skewed [get_full_name $pin] 1
        }
    }
}
# and those below a buffer of the ECO stage's capture skew (eco_skew.tcl)
foreach pin [get_pins -quiet -hierarchical */CLK] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_eco_skew* [[$driver getInst] getName]]} {
        dict set skewed [get_full_name $pin] 1
    }
}

foreach clock $clocks {
    set sinks [dict get $networks $clock sinks]
    foreach corner $slow_fast {
        foreach {group members} {ungated ungated gated gated registers {ungated gated} sram sram all {ungated gated sram}
                                 balanced {ungated gated sram} useful_skew {ungated gated}} {
            set values {}
            dict for {pin entry} $sinks {
                set chosen [dict exists $skewed [get_full_name $pin]]
                if {($group eq "balanced" && $chosen) || ($group eq "useful_skew" && !$chosen)} {
                    continue
                }
                if {[lindex $entry 0] in $members} {
                    set times [dict get $arrivals $clock $pin]
                    lappend values [expr {([dict get $times [list $corner min]] + \
                                           [dict get $times [list $corner max]]) / 2.0}]
                }
            }
            set prefix latency_${clock}_${corner}_$group
            write_figure $report ${prefix}_count [llength $values] %12d
            if {![llength $values]} {
                continue
            }
            lassign [spread $values] low mean high
            write_figure $report ${prefix}_min_ps  $low
            write_figure $report ${prefix}_mean_ps $mean
            write_figure $report ${prefix}_max_ps  $high
            write_figure $report ${prefix}_skew_ps [expr {$high - $low}]
        }

        # Extremes over every sink, against report_clock_latency
        set early {}
        set late {}
        dict for {pin entry} $sinks {
            set times [dict get $arrivals $clock $pin]
            lappend early [dict get $times [list $corner min]]
            lappend late  [dict get $times [list $corner max]]
        }
        if {![dict exists $timer $corner $clock]} {
            error "report_clock_latency gave no latency for $clock at $corner"
        }
        lassign [dict get $timer $corner $clock] timer_early timer_late
        write_figure $report latency_${clock}_${corner}_early_min_ps [tcl::mathfunc::min {*}$early]
        write_figure $report latency_${clock}_${corner}_late_max_ps  [tcl::mathfunc::max {*}$late]
        write_figure $report latency_${clock}_${corner}_timer_min_ps $timer_early
        write_figure $report latency_${clock}_${corner}_timer_max_ps $timer_late
    }
    puts $report ""
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Sinks and the clock pins of the clock gates
set slews [dict create]
foreach clock $clocks {
    set pins [dict keys [dict get $networks $clock sinks]]
    dict for {inst entry} [dict get $networks $clock cells] {
        lassign $entry kind pin
        if {$kind eq "gate"} {
            lappend pins $pin
        }
    }
    write_figure $report clock_pins_${clock} [llength $pins] %12d
    foreach corner [list $::corner_typical $::corner_slow] {
        set worst ""
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew [pin_slew $pin $corner]
            dict set slews $corner $pin $slew
            if {$slew > $slew_limit} {
                incr over
            }
            if {$worst eq "" || $slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
        write_figure $report clock_pin_slew_${clock}_${corner}_max_ps $worst
        write_figure $report clock_pins_${clock}_${corner}_over_[expr {int($slew_limit)}]ps $over %12d
        puts $report "  worst at $corner: [get_full_name $worst_pin]"
    }
    puts $report ""
}

# ----------------------------------------------------------------------------
# Sinks per clock gate
# ----------------------------------------------------------------------------

foreach clock $clocks {
    set network [dict get $networks $clock]
    set gates [dict create]
    dict for {inst entry} [dict get $network cells] {
        if {[lindex $entry 0] eq "gate"} {
            dict set gates $inst [list 0 ""]
        }
    }
    dict for {pin entry} [dict get $network sinks] {
        set gate [lindex $entry 1]
        if {$gate eq ""} {
            continue
        }
        lassign [dict get $gates $gate] count worst
        set slew [dict get $slews $::corner_typical $pin]
        if {$worst eq "" || $slew > $worst} {
            set worst $slew
        }
        dict set gates $gate [list [incr count] $worst]
    }
    write_figure $report clock_gates_${clock} [dict size $gates] %12d
    if {![dict size $gates]} {
        puts $report ""
        continue
    }
    set counts {}
    set ranked {}
    dict for {gate entry} $gates {
        lassign $entry count worst
        lappend counts $count
        lappend ranked [list $count [get_full_name $gate] $worst $gate]
    }
    lassign [spread $counts] low mean high
    write_figure $report gate_sinks_${clock}_min  $low %12d
    write_figure $report gate_sinks_${clock}_mean $mean
    write_figure $report gate_sinks_${clock}_max  $high %12d
    write_figure $report gates_without_sinks_${clock} [llength [lsearch -all -index 0 $ranked 0]] %12d

    foreach {order index} {"the most sinks" 0 "the worst sink slew" 2} {
        puts $report ""
        puts $report "The clock gates of $clock with $order are listed below, each with the"
        puts $report "worst $::corner_typical clock-pin slew among its sinks and its location."
        puts $report [format "  %-56s %5s %9s %9s %9s" gate sinks slew_ps x_um y_um]
        # A gate without sinks has no sink slew and is left out here
        set driving [lsearch -all -inline -not -index 2 $ranked ""]
        set sorted [lsort -real -decreasing -index $index [lsort -index 1 $driving]]
        foreach entry [lrange $sorted 0 [expr {$worst_gates - 1}]] {
            lassign $entry count name worst gate
            lassign [[sta::sta_to_db_inst $gate] getLocation] x y
            puts $report [format "  %-56s %5d %9.1f %9.2f %9.2f" $name $count $worst \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts $report ""
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

puts $report "Buffers and inverters on the clock networks are counted below by master."
puts $report [format "  %-28s %8s %8s" master {*}$clocks]
set masters [dict create]
foreach clock $clocks {
    dict for {inst entry} [dict get $networks $clock cells] {
        if {[lindex $entry 0] ne "gate"} {
            dict incr masters [list [get_property $inst ref_name] $clock]
        }
    }
}
foreach master [lsort -unique [lmap key [dict keys $masters] {lindex $key 0}]] {
    set row {}
    foreach clock $clocks {
        set key [list $master $clock]
        lappend row [expr {[dict exists $masters $key] ? [dict get $masters $key] : 0}]
    }
    puts $report [format "  %-28s %8d %8d" $master {*}$row]
}
puts $report ""

foreach clock $clocks {
    set network [dict get $networks $clock]
    foreach kind {buffer inverter} {
        set count 0
        dict for {inst entry} [dict get $network cells] {
            if {[lindex $entry 0] eq $kind} {
                incr count
            }
        }
        write_figure $report clock_${kind}s_${clock} $count %12d
    }
    write_figure $report clock_dummy_loads_${clock} [llength [dict get $network loads]] %12d
    write_figure $report clock_other_loads_${clock} [llength [dict get $network other]] %12d
    foreach pin [dict get $network other] {
        puts $report "  other load: [get_full_name $pin] ([get_property [$pin instance] ref_name])"
    }
}

set gate_masters [dict create]
foreach inst [get_cells -quiet -filter "is_clock_gate == 1"] {
    dict incr gate_masters [get_property $inst ref_name]
}
dict for {master count} $gate_masters {
    write_figure $report "clock_gates_$master" $count %12d
}

dict for {kind pattern} $::hold_buffer_names {
    set hold_count($kind) 0
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {$signal} {
        incr cells
    }
    dict for {kind pattern} $::hold_buffer_names {
        if {[regexp $pattern [$inst getName]]} {
            incr hold_count($kind)
        }
    }
}
dict for {kind pattern} $::hold_buffer_names {
    write_figure $report hold_buffers_$kind $hold_count($kind) %12d
}
write_figure $report cells $cells %12d
write_figure $report instances [llength [$block getInsts]] %12d
close $report
file rename -force $report_path.partial $report_path

set report [open $report_path r]
puts [read $report]
close $report
