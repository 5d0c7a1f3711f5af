# ============================================================================
# hold_guard.tcl : keep hold repair off nets that setup needs
# ============================================================================

# Hold repair puts its delay where it serves the most failing endpoints,
# which on a shared input trunk is the trunk itself, and does not stop on
# paths that already miss setup. In run 006 two hold buffers on the st_age
# trunk took setup from -40.7 to -161.4 ps. Nets whose worst setup slack at
# the slow corner is below the guard are held dont_touch during hold
# repair, so that hold delay lands on branches with setup to spare.

proc net_setup_slack {driver} {
    set slack [get_property $driver slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

# A net that is already dont_touch, such as a port buffer's input net, stays
# so: the guard neither marks nor releases it.
proc net_held {net} {
    return [[sta::sta_to_db_net $net] isDoNotTouch]
}

# Returns the nets it marked, for release_hold_guard
proc set_hold_guard {guard_ps report} {
    set marked {}
    # Nets driven by cell pins
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            continue
        }
        if {[net_held $net]} {
            continue
        }
        if {[net_setup_slack $drivers] < $guard_ps} {
            lappend marked $net
        }
    }
    # Nets driven by input ports
    foreach port [get_ports -quiet -filter "direction == input"] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq "" || [net_held $net]} {
            continue
        }
        if {[net_setup_slack $port] < $guard_ps} {
            lappend marked $net
        }
    }
    # Clock nets carry no data slack and are never marked
    set guarded [lsort -unique $marked]
    set branches [split_scan_loads $guarded]
    if {[llength $guarded]} {
        set_dont_touch $guarded
    }
    set out [open $report w]
    puts $out "hold guard: [llength $guarded] nets with setup slack below $guard_ps ps held during hold repair"
    puts $out "scan branches: [llength $branches] held nets had their SI loads moved onto a buffer of their own"
    foreach branch $branches {
        puts $out "  $branch"
    }
    foreach net $guarded {
        puts $out [get_full_name $net]
    }
    close $out
    puts "hold_guard.tcl: [llength $guarded] nets with setup slack below $guard_ps ps held during hold repair"
    return $guarded
}

# A held net that also feeds scan inputs would leave the hold misses of its
# shift paths unrepaired. Its SI loads move onto a branch buffer, which is
# not held: the shift path is never setup-critical in either mode, so hold
# repair can delay it while the functional net stays fast.
proc split_scan_loads {nets} {
    set branches {}
    foreach net $nets {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set scan_loads [get_pins -quiet -of_objects $net -filter "direction == input && lib_pin_name == SI"]
        if {![llength $scan_loads] || [llength $scan_loads] == [llength $loads]} {
            continue
        }
        insert_buffer \
            -buffer_cell $::scan_branch_buffer \
            -load_pins   $scan_loads \
            -buffer_name scan_branch \
            -net_name    scan_branch_net
        set branch [[[sta::sta_to_db_pin [lindex $scan_loads 0]] getNet] getFirstOutput]
        if {$branch eq "NULL" || [[[$branch getInst] getMaster] getName] ne $::scan_branch_buffer} {
            error "hold_guard.tcl: no scan branch was inserted on [get_full_name $net]"
        }
        lappend branches "[get_full_name $net] [[$branch getInst] getName] [llength $scan_loads]"
    }
    return $branches
}

proc release_hold_guard {guarded} {
    if {[llength $guarded]} {
        unset_dont_touch $guarded
    }
}

# Registers that take an input port with no logic between need about 40 ps
# of hold delay at FF, because the port's minimum delay is zero against the
# mean clock arrival. Where the port's net also feeds setup-critical logic,
# the guard would leave hold repair only a buffer chain at every register.
# Those register loads are moved onto a branch of their own instead, which
# hold repair can then delay once for all of them.
proc split_port_captures {guard_ps report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out [open $report w]
    set branches 0
    set moved 0
    foreach port [get_ports -filter "direction == input"] {
        if {[llength [get_clocks -quiet [get_full_name $port]]]} {
            continue
        }
        set queue [list [get_nets -quiet [get_full_name $port]]]
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq ""} {
                continue
            }
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            set net_slack [net_setup_slack [expr {[llength $drivers] ? [lindex $drivers 0] : $port}]]
            set captures {}
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                if {[string match BUF* $master]} {
                    lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } elseif {[get_property $load lib_pin_name] eq "D" && [string match {*DF*} $master]
                          && [net_setup_slack $load] >= $guard_ps} {
                    lappend captures $load
                }
            }
            if {$net_slack >= $guard_ps || ![llength $captures]} {
                continue
            }
            # Branch buffer at the middle of its registers
            set x 0.0
            set y 0.0
            foreach load $captures {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
                set box [$inst getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            set count [llength $captures]
            insert_buffer \
                -buffer_cell $::port_branch_buffer \
                -load_pins   $captures \
                -location    [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
                -buffer_name port_branch \
                -net_name    port_branch_net
            puts $out [format "%-40s %4d registers" [get_full_name $net] $count]
            incr branches
            incr moved $count
        }
    }
    close $out
    puts "hold_guard.tcl: $moved port-capture registers moved onto $branches branches"
}
