# ============================================================================
# clock_balance.tcl : clock cells sized so that each branch meets the mean
# ============================================================================

# The tree builder balances its trunks against the leaf drivers' input pins
# only, and the drivers below differ: a clock gate clone or a leaf buffer
# with 3 sinks is about 20 ps faster at SS than one with 16, and the trunk
# buffers' fanout differs from 3 to 14. In run 017 this put the launch of
# u_load_queue.store_match[22] at 298 ps and the capture of oldest_entry[12]
# at 264 ps, after that register's useful-skew buffer, and 16 of the 23
# setup misses had 50 to 70 ps of clock skew against them.
#
# Each clock cell of the net is sized, from the root down, so that the mean
# late arrival at the sinks below it comes nearest the mean over all
# sinks. A size is kept only if it improves that by at least min_gain_ps
# and the slew at the cell's output stays under slew_limit_ps at the slow
# corner. A sweep from the leaves up then sizes up every cell whose load
# pins are over sweep_limit_ps (clock_slew_sweep). Sizing keeps the cell's
# function and pins, so the netlist and the clock gating are unchanged;
# only the masters differ.

# The size list that a master belongs to, or {} for a cell that is no
# clock buffer or gate
proc clock_size_family {master_name families} {
    foreach family $families {
        if {[lsearch -exact $family $master_name] >= 0} {
            return $family
        }
    }
    return {}
}

# The clock cells below a net, top down, with each cell's clock sinks.
# Returns a list of {instance sink_pins} in breadth-first order.
proc clock_tree_cells {root_net families} {
    set order {}
    set children [dict create]
    set direct [dict create]
    set queue [list [list $root_net ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parent
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set family [clock_size_family [$master getName] $families]
            set output ""
            if {[llength $family]} {
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        set output [$candidate getNet]
                    }
                }
            }
            if {$output eq ""} {
                if {$parent ne ""} {
                    dict lappend direct $parent [$inst getName]/[[$iterm getMTerm] getName]
                }
                continue
            }
            lappend order $inst
            if {$parent ne ""} {
                dict lappend children $parent $inst
            }
            lappend queue [list $output $inst]
        }
    }

    # Sinks below each cell, children before parents
    set below [dict create]
    foreach inst [lreverse $order] {
        set sinks {}
        if {[dict exists $direct $inst]} {
            set sinks [dict get $direct $inst]
        }
        if {[dict exists $children $inst]} {
            foreach child [dict get $children $inst] {
                set sinks [concat $sinks [dict get $below $child]]
            }
        }
        dict set below $inst $sinks
    }
    return [lmap inst $order {list $inst [dict get $below $inst]}]
}

# Late arrival of the clock's rising edge at a pin, in ps: the worst over
# the corners loaded, so the slow one. The timer finds arrivals only up to
# the pin's level, so the data paths are not timed again.
proc clock_late_arrival {pin} {
    set arrival [sta::pin_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock_balance.tcl: no arrival at [get_full_name $pin]: '$arrival'"
    }
    return $arrival
}

# A new master changes the pins' shapes, and the estimate drops the nets'
# parasitics: they are estimated again, net by net
proc clock_swap_master {inst master} {
    if {![$inst swapMaster $master]} {
        error "clock_balance.tcl: [$inst getName] cannot take [$master getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

proc clock_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Worst slew at the slow corner at the cell's output, and with with_loads
# at every load pin of its output net as well. The output pin alone does
# not hold the clock pins: in run 018 an ICGx1 clone read 50.7 ps there
# while its two sinks, over the wire, read 77 ps at SS on the estimate and
# 60.5 ps at TT after routing, over the TT limit.
proc clock_pin_worst_slew {pin corner inst_name} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set text [$vertex slew_scenes_string $transition [sta::find_scene $corner] max 0 3]
            if {![string is double -strict $text]} {
                error "clock_balance.tcl: no slew read at $inst_name: $text"
            }
            set worst [expr {max($worst, $text)}]
        }
    }
    return $worst
}

proc clock_output_slew {inst corner {with_loads 1}} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [clock_pin_worst_slew $pin $corner [$inst getName]])}]
        set net [$iterm getNet]
        if {$net eq "NULL" || !$with_loads} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set name [[$load getInst] getName]/[[$load getMTerm] getName]
            set load_pin [sta::find_pin $name]
            if {$load_pin eq "NULL" || $load_pin eq ""} {
                error "clock_balance.tcl: no timing pin $name"
            }
            # The arrival brings the timer's slews up to the pin
            clock_late_arrival $load_pin
            set worst [expr {max($worst, [clock_pin_worst_slew $load_pin $corner [$inst getName]])}]
        }
    }
    return $worst
}

# Up to count pins spread evenly over a list
proc clock_sample {pins count} {
    set total [llength $pins]
    if {$total <= $count} {
        return $pins
    }
    set step [expr {double($total) / $count}]
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $pins [expr {int($i * $step)}]]
    }
    return $picked
}

# A cell is sized while its parent's children are still to come, so a
# parent's load can grow after its own slew was judged: in run 019's clock
# tree stage a BUFx3 leaf buffer kept three clock gate clones that the
# balance had sized up to ICGx8DC, ICGx6p67DC and ICGx2p67DC, and their
# CLK pins read 80.9 ps at SS and 57.0 ps at TT at global route. The sweep
# goes from the leaves up, twice, and sizes each cell whose worst load pin
# is over the bound up to the smallest size in its list that meets it.
proc clock_slew_sweep {net families slew_limit_ps corner out} {
    set db [ord::get_db]
    set swept 0
    for {set round 1} {$round <= 2} {incr round} {
        foreach entry [lreverse [clock_tree_cells $net $families]] {
            set inst [lindex $entry 0]
            if {[$inst isDoNotTouch]} {
                continue
            }
            set slew [clock_output_slew $inst $corner]
            if {$slew <= $slew_limit_ps} {
                continue
            }
            set original [$inst getMaster]
            set family [clock_size_family [$original getName] $families]
            set best $original
            set best_slew $slew
            foreach name [lrange $family [expr {[lsearch -exact $family [$original getName]] + 1}] end] {
                set master [$db findMaster $name]
                if {$master eq "NULL"} {
                    error "clock_balance.tcl: no master $name"
                }
                clock_swap_master $inst $master
                set trial [clock_output_slew $inst $corner]
                if {$trial < $best_slew} {
                    set best $master
                    set best_slew $trial
                }
                if {$trial <= $slew_limit_ps} {
                    break
                }
            }
            clock_swap_master $inst $best
            if {$best ne $original} {
                incr swept
                puts $out [format "slew sweep %d: %-40s %-24s %-24s %7.1f %7.1f" $round [$inst getName] \
                    [$original getName] [$best getName] $slew $best_slew]
            }
            if {$best_slew > $slew_limit_ps} {
                puts $out [format "slew sweep %d: %-40s stays at %.1f ps, over the bound at its largest size" \
                    $round [$inst getName] $best_slew]
            }
        }
    }
    return $swept
}

proc balance_clock_tree {net_name families skip_cells passes sample tolerance_ps min_gain_ps slew_limit_ps sweep_limit_ps corner report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock_balance.tcl: no net $net_name"
    }
    set out [open $report w]
    puts $out "Clock balance of $net_name at $corner: late arrival at the sinks, ps"
    puts $out [format "%-48s %6s %-24s %-24s %8s %8s %7s" cell sinks from to before after slew]

    set resized 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set cells [clock_tree_cells $net $families]
        if {![llength $cells]} {
            error "clock_balance.tcl: no clock cell below $net_name"
        }
        set pins [dict create]
        set all {}
        foreach entry $cells {
            foreach name [lindex $entry 1] {
                if {![dict exists $pins $name]} {
                    set pin [sta::find_pin $name]
                    if {$pin eq "NULL" || $pin eq ""} {
                        error "clock_balance.tcl: no timing pin $name"
                    }
                    dict set pins $name $pin
                    lappend all $pin
                }
            }
        }
        set arrivals [lmap pin $all {clock_late_arrival $pin}]
        set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts $out [format "pass %d: %d sinks, mean %.1f, spread %.1f" $pass [llength $all] $target $spread]
        puts "clock_balance.tcl: pass $pass, [llength $all] sinks, mean [format %.1f $target], spread [format %.1f $spread]"

        foreach entry $cells {
            lassign $entry inst names
            if {[llength $names] == [llength $all] || [$inst isDoNotTouch]} {
                continue
            }
            set skip 0
            foreach pattern $skip_cells {
                if {[string match $pattern [$inst getName]]} {
                    set skip 1
                }
            }
            if {$skip} {
                continue
            }
            set probe [lmap name [clock_sample $names $sample] {dict get $pins $name}]
            set before [expr {[clock_mean_arrival $probe] - $target}]
            if {abs($before) < $tolerance_ps} {
                continue
            }
            set original [$inst getMaster]
            set family [clock_size_family [$original getName] $families]
            set best $original
            set best_error [expr {abs($before)}]
            set best_slew [clock_output_slew $inst $corner 0]
            foreach name $family {
                if {$name eq [$original getName]} {
                    continue
                }
                set master [$db findMaster $name]
                if {$master eq "NULL"} {
                    error "clock_balance.tcl: no master $name"
                }
                clock_swap_master $inst $master
                set error [expr {abs([clock_mean_arrival $probe] - $target)}]
                set slew [clock_output_slew $inst $corner 0]
                if {$slew <= $slew_limit_ps && $error < $best_error - $min_gain_ps} {
                    set best $master
                    set best_error $error
                    set best_slew $slew
                }
            }
            clock_swap_master $inst $best
            if {$best ne $original} {
                incr resized
                set after [expr {[clock_mean_arrival $probe] - $target}]
                puts $out [format "%-48s %6d %-24s %-24s %8.1f %8.1f %7.1f" [$inst getName] [llength $names] \
                    [$original getName] [$best getName] $before $after $best_slew]
            }
        }
    }
    set swept [clock_slew_sweep $net $families $sweep_limit_ps $corner $out]
    set arrivals [lmap pin $all {clock_late_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    # Nets estimated one by one leave the estimator in a state that
    # insert_buffer refuses (EST-0104); a whole estimate clears it
    estimate_parasitics -placement
    puts $out [format "after %d passes and the slew sweep: %d cells resized, %d sized up for slew, mean %.1f, spread %.1f" \
        $passes $resized $swept $mean $spread]
    close $out
    puts "clock_balance.tcl: $resized clock cells resized, $swept sized up for slew, mean [format %.1f $mean], spread [format %.1f $spread]"
}
