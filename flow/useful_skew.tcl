# ============================================================================
# useful_skew.tcl : earlier clock for chosen launch registers
# ============================================================================

# The tree builder clocks the ungated registers about 70 ps after the gated
# load queue entries, and the commit age registers launch the allocation
# paths into those entries. Their clock pins are moved some buffer levels up
# the tree, onto a clock buffer of their own placed at their centre.
proc advance_clock_sinks {pattern levels report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set groups [dict create]
    set leaf_master ""
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "useful_skew.tcl: clock net [$net getName] has no driver"
            }
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                error "useful_skew.tcl: [$buffer getName] above [$inst getName] is no clock buffer"
            }
            if {$leaf_master eq ""} {
                set leaf_master [[$buffer getMaster] getName]
            }
            set input [$buffer findITerm A]
            set net [$input getNet]
        }
        dict lappend groups [$net getName] $clock_pin
    }
    if {![dict size $groups]} {
        error "useful_skew.tcl: no register matches $pattern"
    }

    set out [open $report w]
    puts $out [format "%-40s %9s  %s" tap_net registers buffer]
    dict for {tap_name clock_pins} $groups {
        set tap [$block findNet $tap_name]
        set x 0.0
        set y 0.0
        set names {}
        foreach clock_pin $clock_pins {
            $clock_pin disconnect
            $clock_pin connect $tap
            set box [[$clock_pin getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            lappend names [[$clock_pin getInst] getName]/CLK
        }
        set count [llength $clock_pins]
        insert_buffer \
            -buffer_cell $leaf_master \
            -load_pins   [get_pins $names] \
            -location    [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name clkbuf_skew \
            -net_name    clknet_skew
        puts $out [format "%-40s %9d  %s" $tap_name $count $leaf_master]
    }
    close $out
    puts "useful_skew.tcl: $pattern moved $levels levels up the tree in [dict size $groups] groups"
}
