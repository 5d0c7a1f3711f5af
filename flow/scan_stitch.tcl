# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to
# the clock port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_stitch.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            error "scan_stitch.tcl: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            error "scan_stitch.tcl: clock net [$net getName] is driven by $master ([$inst getName])"
        }
    }
    error "scan_stitch.tcl: clock trace from [[$iterm getInst] getName] does not end"
}

set domains [dict create]
foreach {port count} $::scan_chains_by_clock {
    dict set domains $port {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from $root, which is no scan clock"
    }
    dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

set chain_counts [dict create {*}$::scan_chains_by_clock]
dict for {root flops} $domains {
    if {![llength $flops]} {
        error "scan_stitch.tcl: the $root domain has no scan flop for its chains"
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A domain is cut into horizontal bands of equal count. Each chain runs
# east through the lower half of its band and back west through the
# upper half, so that both ends lie near the scan ports on the west edge.
set chains {}
dict for {root flops} $domains {
    set count [dict get $chain_counts $root]
    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[location $inst] $inst]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $size / $count}]
        set last  [expr {($band + 1) * $size / $count - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set lower [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 0 [lrange $members $half end]]
        lappend chains [list $root [lmap entry [concat $lower $upper] {lindex $entry 2}]]
    }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The second stage is the one flop whose D the first stage drives,
# directly or through its reset gate. Synthesis names it after the net it
# drives, so it is found by connection, not by name.
proc second_stage {first} {
    set found {}
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[[$iterm getMTerm] getName] eq "D" && [$master findMTerm SI] ne "NULL"} {
                    lappend found $inst
                } elseif {[$master findMTerm CLK] eq "NULL" && ![$master isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return NULL
}

# A first stage moves next in front of its own second stage, so that its
# output feeds nothing else and no chain ends on it
set partner [dict create]
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        set name [$inst getName]
        if {[string match $::scan_sync_first_stage $name]} {
            set second [second_stage $inst]
            if {$second ne "NULL"} {
                dict set partner $name [$second getName]
            } else {
                puts "scan_stitch.tcl: no single second stage found for $name"
            }
        }
    }
}

set moved {}
foreach chain $chains {
    lassign $chain root flops
    set kept {}
    foreach inst $flops {
        if {![dict exists $partner [$inst getName]]} {
            lappend kept $inst
        }
    }
    lappend moved [list $root $kept]
}
set second_of [dict create]
dict for {first second} $partner {
    dict set second_of $second $first
}
set chains {}
foreach chain $moved {
    lassign $chain root flops
    set ordered {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $second_of $name]} {
            lappend ordered [$block findInst [dict get $second_of $name]]
        }
        lappend ordered $inst
    }
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match $::scan_sync_first_stage [[lindex $ordered $last] getName]]} {
            break
        }
    }
    if {$last < 0} {
        error "scan_stitch.tcl: a $root chain holds only synchronizer first stages"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    lappend chains [list $root $ordered]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::build_dir/reports/scan_chains.txt w]
puts $report "# ============================================================================"
puts $report "# scan_chains.txt : scan chain order, written by flow/scan_stitch.tcl"
puts $report "# ============================================================================"
puts $report ""
puts $report "# SDFH flops have only QN, so every flop inverts. The flop at position p"
puts $report "# (from 1) holds scan_in inverted p-1 times, and scan_out gives scan_in"
puts $report "# inverted 'length' times. Buffers added later on chain nets keep parity."
puts $report "# Names are as in the database, where a backslash escapes each bracket."
puts $report "# The Verilog netlist holds them as escaped identifiers without it."
puts $report ""
puts $report [format "# %-5s %-12s %-13s %-6s %7s %7s" chain scan_in scan_out domain length parity]

set index 0
set flop_lines {}
foreach chain $chains {
    lassign $chain root flops
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch.tcl: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }

    set position 0
    foreach inst $flops {
        incr position
        set scan_data [$inst findITerm SI]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
            $output connect $previous
        }
        lappend flop_lines [format "flop %d %5d %d %s" $index $position \
            [expr {($position - 1) % 2}] [$inst getName]]
    }

    if {[$scan_out getNet] ne "NULL"} {
        error "scan_stitch.tcl: [$scan_out getName] is still driven, the scan swap removes its tie"
    }
    $scan_out connect $previous

    set length [llength $flops]
    puts $report [format "chain %-5d %-12s %-13s %-6s %7d %7s" $index [$scan_in getName] \
        [$scan_out getName] $root $length [expr {$length % 2 ? "odd" : "even"}]]
    puts [format "scan_stitch.tcl: chain %d, %s domain, %d flops" $index $root $length]
    incr index
}

puts $report ""
puts $report "# flop chain position inversions instance"
foreach line $flop_lines {
    puts $report $line
}
close $report
