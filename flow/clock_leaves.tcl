# ============================================================================
# clock_leaves.tcl : one leaf driver below the trunk for every sink
# ============================================================================

# Every register and SRAM clock pin of clk hangs one driver below the
# trunk that the tree builder makes: a clock gate, a clone of one, or a
# leaf buffer for the ungated registers and each SRAM. The trunk then
# balances driver inputs only, and no branch needs delay buffers.

proc sink_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

# Halves a group of {iterm x y} across its longer side until each part
# has at most max_sinks sinks within a half-perimeter of max_span
proc split_sinks {points max_sinks max_span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $max_sinks && $width + $height <= $max_span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_at {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [concat [list $iterm] [sink_point $iterm]]
        }
    }
    return $points
}

# Each clock gate is split into clones, one for each group of its sinks,
# placed at the group's centre and sized to the leaf cell
proc clone_clock_gates {gate_master leaf_master max_sinks max_span report} {
    set block [ord::get_db_block]
    set leaf [[ord::get_db] findMaster $leaf_master]
    if {$leaf eq "NULL"} {
        error "clock_leaves.tcl: no master $leaf_master"
    }
    set gates [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_master} {continue}
        set inst
    }]
    if {![llength $gates]} {
        error "clock_leaves.tcl: no clock gate $gate_master in the design"
    }

    set out [open $report w]
    puts $out [format "%-60s %6s %6s %9s" clock_gate sinks clones max_span_um]
    set clones 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set points [sink_points $gated_net]
        set groups [split_sinks $points $max_sinks [expr {round($max_span * [$block getDbUnitsPerMicron])}]]
        $gate swapMaster $leaf
        place_at $gate [centre_of [lindex $groups 0]]

        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set clone [odb::dbInst_create $block $leaf "[$gate getName]_leaf$index"]
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                set name [[$iterm getMTerm] getName]
                if {$net ne "NULL" && $name ne "GCLK"} {
                    [$clone findITerm $name] connect $net
                }
            }
            set clone_net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            place_at $clone [centre_of $group]
            incr clones
        }
        set spans [lmap group $groups {
            set xs [lmap point $group {lindex $point 1}]
            set ys [lmap point $group {lindex $point 2}]
            expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}
        }]
        puts $out [format "%-60s %6d %6d %9.1f" [$gate getName] [llength $points] [llength $groups] \
            [tcl::mathfunc::max {*}$spans]]
    }
    close $out
    puts "clock_leaves.tcl: [llength $gates] clock gates, $clones clones added"
}

# Ungated register sinks of a clock net take leaf buffers by group, and
# each SRAM clock pin a buffer of its own
proc drive_free_sinks {clock_net buffer_cell sram_buffer_cell max_sinks max_span report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    set srams {}
    foreach point [sink_points $clock_net] {
        set iterm [lindex $point 0]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend srams $point
        } elseif {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
            if {![string match ICG* [$master getName]]} {
                lappend registers $point
            }
        }
    }
    if {![llength $registers]} {
        error "clock_leaves.tcl: no ungated register on [$clock_net getName]"
    }

    set ::clock_leaf_count 0
    set out [open $report w]
    puts $out [format "%-28s %6s %10s" leaf_buffer sinks span_um]
    set groups [split_sinks $registers $max_sinks [expr {round($max_span * $dbu)}]]
    foreach group $groups {
        insert_leaf $group $buffer_cell clkbuf_free clknet_free $out
    }
    foreach point $srams {
        insert_leaf [list $point] $sram_buffer_cell clkbuf_sram clknet_sram $out
    }
    close $out
    puts "clock_leaves.tcl: [llength $registers] ungated registers on [llength $groups] leaf buffers, [llength $srams] SRAMs on their own"
}

proc insert_leaf {group buffer_cell buffer_name net_name out} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "clock_leaves.tcl: no master $buffer_cell"
    }
    set clock_net [[lindex $group 0 0] getNet]
    set index [incr ::clock_leaf_count]
    set buffer [odb::dbInst_create $block $master "${buffer_name}_$index"]
    set leaf_net [odb::dbNet_create $block "${net_name}_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $leaf_net
    foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    place_at $buffer [centre_of $group]

    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $out [format "%-28s %6d %10.1f" [$buffer getName] [llength $group] $span]
}
