# ============================================================================
# useful_skew.tcl : earlier clock for chosen launch registers
# ============================================================================

# The tree builder clocks the ungated registers about 70 ps after the gated
# load queue entries, and the commit and squash age registers launch the
# allocation paths into those entries. Their clock pins are moved some
# buffer levels up the tree, onto a clock buffer of their own placed at
# their centre. The buffer is held dont_touch, so that no repair removes it.
proc advance_clock_sinks {pattern levels report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set registers [get_cells -quiet $pattern]
    if {![llength $registers]} {
        error "useful_skew.tcl: no register matches $pattern"
    }

    set groups [dict create]
    foreach register $registers {
        set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
        if {![llength $clock_pin]} {
            error "useful_skew.tcl: [get_full_name $register] has no CLK pin"
        }
        set net [[sta::sta_to_db_pin $clock_pin] getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "useful_skew.tcl: clock net [$net getName] has no driver"
            }
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                error "useful_skew.tcl: [$buffer getName] above [get_full_name $register] is no clock buffer"
            }
            set net [[$buffer findITerm A] getNet]
        }
        dict lappend groups [$net getName] $clock_pin
    }

    set out [open $report w]
    puts $out [format "%-40s %9s  %s" tap_net registers buffer]
    dict for {tap_name clock_pins} $groups {
        set tap [$block findNet $tap_name]
        set x 0.0
        set y 0.0
        foreach clock_pin $clock_pins {
            set iterm [sta::sta_to_db_pin $clock_pin]
            $iterm disconnect
            $iterm connect $tap
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [llength $clock_pins]
        # Pins moved by hand leave an estimate stale, and insert_buffer then
        # stops with EST-0104: the estimate is taken again first
        if {[est::have_estimated_parasitics]} {
            estimate_parasitics -placement
        }
        insert_buffer \
            -buffer_cell $::skew_buffer_cell \
            -load_pins   $clock_pins \
            -location    [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name clkbuf_skew \
            -net_name    clknet_skew
        set clock_buffer [[[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet] getFirstOutput]
        if {$clock_buffer eq "NULL" || [[$clock_buffer getNet] getName] eq $tap_name} {
            error "useful_skew.tcl: no clock buffer was inserted on $tap_name"
        }
        [$clock_buffer getInst] setDoNotTouch 1
        puts $out [format "%-40s %9d  %s %s" $tap_name $count $::skew_buffer_cell [[$clock_buffer getInst] getName]]

        # The next scan flop now takes these registers' outputs earlier, and
        # their nets are often held from hold repair for setup. Each SI load
        # gets a branch buffer of its own, which hold repair can delay. The
        # branch is not held dont_touch: hold repair stops with RSZ-3009 when
        # every load of a net it buffers is held.
        foreach clock_pin $clock_pins {
            set register [get_cells -of_objects $clock_pin]
            foreach output [get_pins -quiet -of_objects $register -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net eq ""} {
                    continue
                }
                set scan_loads [get_pins -quiet -of_objects $output_net -filter "lib_pin_name == SI"]
                if {![llength $scan_loads]} {
                    continue
                }
                insert_buffer \
                    -buffer_cell $::scan_branch_buffer \
                    -load_pins   $scan_loads \
                    -buffer_name scan_branch \
                    -net_name    scan_branch_net
                set branch [[[sta::sta_to_db_pin [lindex $scan_loads 0]] getNet] getFirstOutput]
                if {$branch eq "NULL" || [[$branch getInst] getMaster] ne [[ord::get_db] findMaster $::scan_branch_buffer]} {
                    error "useful_skew.tcl: no scan branch was inserted for [get_full_name $output]"
                }
                puts $out [format "  scan branch %s for %s" [[$branch getInst] getName] \
                    [join [lmap pin $scan_loads {get_full_name $pin}] " "]]
            }
        }
    }
    close $out
    puts "useful_skew.tcl: $pattern moved $levels levels up the tree in [dict size $groups] groups"
}

# Registers whose capture may come later than their leaf gives: their clock
# pins move onto a buffer of their own below their leaf net, one group a
# net, and the buffer is held dont_touch
proc delay_clock_sinks {pattern buffer_cell report} {
    set registers [get_cells -quiet $pattern]
    if {![llength $registers]} {
        error "useful_skew.tcl: no register matches $pattern"
    }
    set groups [dict create]
    foreach register $registers {
        set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
        if {![llength $clock_pin]} {
            error "useful_skew.tcl: [get_full_name $register] has no CLK pin"
        }
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out [open $report w]
    puts $out [format "%-40s %9s  %s" leaf_net registers buffer]
    dict for {net_name clock_pins} $groups {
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
            -buffer_name clkbuf_late \
            -net_name    clknet_late
        set clock_buffer [[[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet] getFirstOutput]
        if {$clock_buffer eq "NULL" || [[[$clock_buffer getInst] getMaster] getName] ne $buffer_cell} {
            error "useful_skew.tcl: no clock buffer was inserted below $net_name"
        }
        [$clock_buffer getInst] setDoNotTouch 1
        puts $out [format "%-40s %9d  %s %s" $net_name $count $buffer_cell [[$clock_buffer getInst] getName]]
    }
    close $out
    puts "useful_skew.tcl: $pattern moved one buffer below its leaves in [dict size $groups] groups"
}
