# ============================================================================
# eco_skew.tcl : a later capture clock for setup misses after routing
# ============================================================================

# A register whose D pin is under the stage's setup bound at the slow
# corner, whose own outputs have setup slack to spare and whose data inputs
# have hold slack to spare, takes its clock from a buffer of its own below
# its leaf net, as delay_clock_sinks (useful_skew.tcl) gives the chosen
# registers of the clock tree stage. Left as they are:
# - clock gates and macro pins, which a later register clock does not serve;
# - registers on a port path (from an input port other than the clocks and
#   scan_en, or to an output port), since sign-off holds those within 5% of
#   the period of the mean clock arrival;
# - registers whose outputs have less than LAUNCH_PS of setup slack, or
#   whose D or SI pin has less than HOLD_PS of hold slack at any corner:
#   the buffer delays their launch and their capture by its own delay,
#   about 30 ps at SS for a BUFx4 (the clock tree stage's skew_delay_cell).
# Hold is read with scan_en free, so that shift paths into SI count, and
# setup with scan_en at 0, as the functional mode has it. Returns the
# buffers that it inserted.

proc eco_skew_port_inputs {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name ni $sources && $name ne "scan_en"} {
            lappend inputs $port
        }
    }
    return $inputs
}

# The worst slack of the pins, or 1e30 where none is timed
proc eco_skew_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc eco_skew_captures {below_ps launch_ps hold_ps buffer_cell report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out [open $report w]
    puts $out "capture skew: register D pins under $below_ps ps of setup slack at $::corner_slow,\
        outputs with $launch_ps ps of setup slack, D and SI with $hold_ps ps of hold slack, onto a $buffer_cell"

    set_case_analysis 0 [get_ports scan_en]
    set paths [find_timing_paths -path_delay max -scenes $::corner_slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {$below_ps - 0.001}] -sort_by_slack]
    # Each path is read before any other query, which frees the paths
    set found {}
    foreach path $paths {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }

    # Setup of each candidate's outputs, with scan_en at 0
    set candidates {}
    foreach entry $found {
        lassign $entry name slack
        set pin [get_pins -quiet $name]
        if {$pin eq "" } {
            puts $out [format "  %-60s %7.1f  left: a port" $name $slack]
            continue
        }
        set cell   [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin lib_pin_name] ne "D" || ![string match {*DF*} $master]} {
            puts $out [format "  %-60s %7.1f  left: not the D pin of a register (%s)" $name $slack $master]
            continue
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set launch  [eco_skew_slack $outputs slack_max]
        lappend candidates [list $name $slack $cell $launch]
    }
    unset_case_analysis [get_ports scan_en]

    # Hold and port paths, with scan_en free. The registers on port paths
    # are found once, by the fan-out of the inputs and the fan-in of the
    # outputs, which traverse the netlist without timing it.
    set port_registers [dict create]
    foreach cell [get_fanout -from [eco_skew_port_inputs] -flat -endpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [get_ports -filter "direction == output"] -flat -startpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }
    set groups [dict create]
    set chosen 0
    foreach candidate $candidates {
        lassign $candidate name slack cell launch
        set data  [get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == D || lib_pin_name == SI)"]
        set hold  [eco_skew_slack $data slack_min]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} {
            error "eco_skew.tcl: [get_full_name $cell] has no single CLK pin"
        }
        set line [format "  %-60s %7.1f  launch %7.1f  hold %7.1f" $name $slack $launch $hold]
        if {[dict exists $port_registers [get_full_name $cell]]} {
            puts $out "$line  left: on a port path"
            continue
        }
        if {$launch < $launch_ps} {
            puts $out "$line  left: launch slack"
            continue
        }
        if {$hold < $hold_ps} {
            puts $out "$line  left: hold slack"
            continue
        }
        puts $out "$line  chosen"
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        incr chosen
    }

    # One buffer for the chosen registers of each leaf net, at their centre,
    # held dont_touch so that no repair takes it away
    set buffers {}
    foreach net_name [lsort [dict keys $groups]] {
        set clock_pins [dict get $groups $net_name]
        set x 0.0
        set y 0.0
        foreach clock_pin $clock_pins {
            set box [[[sta::sta_to_db_pin $clock_pin] getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $clock_pins]
        insert_buffer \
            -buffer_cell $buffer_cell \
            -load_pins   $clock_pins \
            -location    [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name clkbuf_eco_skew \
            -net_name    clknet_eco_skew
        set driver [[[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $buffer_cell} {
            error "eco_skew.tcl: no clock buffer was inserted below $net_name"
        }
        [$driver getInst] setDoNotTouch 1
        lappend buffers [$driver getInst]
        puts $out [format "%-40s %4d registers onto %s" $net_name $count [[$driver getInst] getName]]
    }
    puts $out "capture skew: [llength $found] endpoints under $below_ps ps, $chosen registers chosen, [llength $buffers] buffers"
    close $out
    puts "eco_skew.tcl: $chosen registers of [llength $found] endpoints under $below_ps ps take a later clock from [llength $buffers] buffers"
    return $buffers
}
