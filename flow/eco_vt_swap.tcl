# ============================================================================
# eco_vt_swap.tcl : setup repair by threshold-voltage swap on routed wires
# ============================================================================

# The kit's RVT and LVT cells of one function share their outline and pin
# shapes, so a swap between them leaves every wire and via as it is and
# needs no new route. After the ECO stage's route the last setup misses are
# repaired by such swaps alone, on the extracted parasitics, with sizing,
# pin swaps and buffering all off. Every cell's box, every net's pins and
# every new master are checked afterwards: a cell that moved, a pin that
# changed net or a master that is not the same cell in the other threshold
# voltage stops the stage.

proc cell_boxes {block} {
    set boxes [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
    return $boxes
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
}

# ASAP7_75t_R and ASAP7_75t_L name one layout in two threshold voltages
proc vt_sibling {before after} {
    return [expr {[regsub {_ASAP7_75t_[RL]$} $before ""] eq [regsub {_ASAP7_75t_[RL]$} $after ""]}]
}

# The state that check_vt_swap compares against
proc vt_swap_state {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return [list $masters [cell_boxes $block] [net_pins $block]]
}

# Returns the list of swapped cells, each with its old and new master, or
# stops with an error at the first change that is not a swap of voltage
proc check_vt_swap {block state} {
    lassign $state masters_before boxes_before pins_before
    set boxes_after [cell_boxes $block]
    if {[dict size $boxes_before] != [dict size $boxes_after]} {
        error "eco_vt_swap.tcl: the swap added or removed cells"
    }
    if {[net_pins $block] ne $pins_before} {
        error "eco_vt_swap.tcl: the swap changed the pins of a net"
    }
    set swapped {}
    dict for {name box} $boxes_before {
        if {[dict get $boxes_after $name] ne $box} {
            error "eco_vt_swap.tcl: $name moved or changed its outline in the swap"
        }
        set before [dict get $masters_before $name]
        set after  [[[$block findInst $name] getMaster] getName]
        if {$after ne $before} {
            if {![vt_sibling $before $after]} {
                error "eco_vt_swap.tcl: $name became $after, not the other voltage of $before"
            }
            lappend swapped [list $name $before $after]
        }
    }
    return $swapped
}

proc vt_swap_setup {block margin_ps report} {
    set state [vt_swap_state $block]

    set_case_analysis 0 [get_ports scan_en]
    set wns_before [sta::worst_slack -scene $::corner_slow -max]
    repair_timing -setup \
        -setup_margin $margin_ps \
        -repair_tns   100 \
        -sequence     vt_swap \
        -skip_pin_swap \
        -skip_gate_cloning \
        -skip_buffering \
        -skip_buffer_removal \
        -skip_size_down \
        -skip_last_gasp \
        -verbose
    set wns_after [sta::worst_slack -scene $::corner_slow -max]
    unset_case_analysis [get_ports scan_en]

    set swapped [check_vt_swap $block $state]
    set out [open $report w]
    puts $out [format "vt swap on routed wires: setup at %s %.1f ps before, %.1f ps after" \
        $::corner_slow $wns_before $wns_after]
    foreach swap $swapped {
        puts $out [format "  %-60s %s -> %s" {*}$swap]
    }
    puts $out "cells swapped: [llength $swapped]"
    close $out
    puts "eco_vt_swap.tcl: [llength $swapped] cells swapped, setup at $::corner_slow [format %.1f $wns_before] -> [format %.1f $wns_after] ps"
    return [llength $swapped]
}
