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
    # Clock nets carry no data slack and are never marked. The nets are
    # ordered by name: the text of a timer handle is a memory address, and
    # sorting by it changed the order of the scan branches, their names and
    # every later stage from one run to the next (run 022's record).
    set by_name [dict create]
    foreach net $marked {
        dict set by_name [get_full_name $net] $net
    }
    set guarded [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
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

# Hold misses that repair leaves are mended one path at a time. The delay
# buffer goes on the load pin of the path nearest its endpoint whose setup
# slack at the slow corner is at least the guard, so that it never lands on
# a pin that setup needs: in run 014 the ld0_addr[10] capture into
# u_load_queue.entry_addr[118] kept -7.4 ps of hold at FF because its D pin
# had only 33 ps of setup slack, while the port side of its input mux had
# hundreds. Paths with no such pin are left and listed.
proc hold_mend_pin {pin_names setup_guard_ps} {
    # The startpoint is a clock pin or a port, never a place for the buffer
    for {set i [expr {[llength $pin_names] - 1}]} {$i > 0} {incr i -1} {
        set pin [get_pins -quiet [lindex $pin_names $i]]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [net_held $net]} {
            continue
        }
        set setup [net_setup_slack $pin]
        if {$setup >= $setup_guard_ps} {
            return [list [get_full_name $pin] $setup]
        }
    }
    return {}
}

proc mend_hold_paths {buffer_cell margin_ps setup_guard_ps rounds report} {
    set out [open $report w]
    puts $out "hold mend: paths under $margin_ps ps of hold slack, buffer $buffer_cell on the pin nearest the endpoint with $setup_guard_ps ps of setup slack"
    set inserted 0
    set left 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$margin_ps - 0.001}] -sort_by_slack]
        if {![llength $paths]} {
            break
        }
        # Each path is read before any buffer goes in, since a change to the
        # netlist frees the paths that were found. One buffer a pin a round:
        # paths through a pin that this round already delayed are timed
        # again in the next.
        set found {}
        foreach path $paths {
            lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                               [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
        }
        # Slack queries search again and free the paths, so they come after
        set plans {}
        foreach path $found {
            lassign $path endpoint slack pin_names
            lappend plans [list $endpoint $slack [hold_mend_pin $pin_names $setup_guard_ps]]
        }
        set used [dict create]
        set left 0
        foreach plan $plans {
            lassign $plan endpoint slack choice
            if {![llength $choice]} {
                puts $out [format "round %d  %-60s hold %7.1f ps, left: no pin with setup slack" $round $endpoint $slack]
                incr left
                continue
            }
            lassign $choice name setup
            if {[dict exists $used $name]} {
                continue
            }
            dict set used $name 1
            insert_buffer \
                -buffer_cell $buffer_cell \
                -load_pins   [get_pins $name] \
                -buffer_name hold_mend \
                -net_name    hold_mend_net
            incr inserted
            puts $out [format "round %d  %-60s hold %7.1f ps, buffer at %s (setup %.1f ps)" \
                $round $endpoint $slack $name $setup]
        }
    }
    puts $out "hold mend: $inserted buffers, $left paths left"
    close $out
    puts "hold_guard.tcl: $inserted hold buffers mended single paths, $left left"
    return $inserted
}
