# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/config.tcl

proc input_path {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

set placed_db    [input_path CHECK_PLACED    $::build_dir/3_place.odb]
set floorplan_db [input_path CHECK_FLOORPLAN $::build_dir/2_floorplan.odb]
set chain_file   [input_path CHECK_CHAINS    $::build_dir/reports/scan_chains.txt]

# Pending rows
# A miss listed as floorplan.ITEM in the pending list is printed as open and
# does not fail the check. A listed item that passes fails, so that the row
# is removed. CHECK_PENDING=none judges every item, as the fault cases need.
set pending_file [input_path CHECK_PENDING signoff/pending]
set pending [dict create]
if {$pending_file ne "none" && [file exists $pending_file]} {
    set stream [open $pending_file r]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $stream
}

set failures 0
set open_items 0
proc result {item passed detail} {
    if {$passed && [dict exists $::pending $item]} {
        puts [format "FAIL  %-22s %s (listed as pending, but it passes: remove the row)" $item $detail]
        incr ::failures
    } elseif {$passed} {
        puts [format "PASS  %-22s %s" $item $detail]
    } elseif {[dict exists $::pending $item]} {
        puts [format "OPEN  %-22s %s (pending: %s)" $item $detail [dict get $::pending $item]]
        incr ::open_items
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr ::failures
    }
}

foreach path [list $placed_db $floorplan_db $chain_file $::pin_order_file] {
    if {![file readable $path]} {
        puts "FAIL  inputs                 $path cannot be read"
        exit 1
    }
}

read_db $placed_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc covers {box x0 y0 x1 y1} {
    return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
result utilization [expr {abs($utilization - $::core_utilization) <= $::utilization_tolerance}] \
    [format "%.2f%% of the core at floorplan, target %s +- %s" $utilization \
        $::core_utilization $::utilization_tolerance]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $::aspect_limits aspect_min aspect_max
result die_aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
    [format "%s x %s um, width over height %.4f, limits %s to %s" \
        [microns [$die dx]] [microns [$die dy]] $aspect $aspect_min $aspect_max]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_x0 [expr {[$core xMax] - round($::keepout_width_um * $dbu)}]
set keepout_y0 [expr {[$core yMax] - round($::keepout_height_um * $dbu)}]
set keepout_x1 [$core xMax]
set keepout_y1 [$core yMax]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend intruders [$inst getName]
    }
}
result keepout_cells [expr {![llength $intruders]}] \
    "[llength $intruders] instances inside the $::keepout_width_um x $::keepout_height_um um corner [lrange $intruders 0 2]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
        set placement_blocked 1
    }
}
result keepout_placement $placement_blocked "hard placement blockage over the keep-out"

set unblocked {}
foreach layer_name $::keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [covers $box {*}$keepout]} {
            set found 1
        }
    }
    if {!$found} {
        lappend unblocked $layer_name
    }
}
result keepout_routing [expr {![llength $unblocked]}] \
    "obstructions on $::keepout_layers, missing on {$unblocked}"

set wired {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layer_names [list [[$wire getTechLayer] getName]]
            }
            foreach layer_name $layer_names {
                if {$layer_name in $::keepout_layers && [overlaps $wire {*}$keepout]} {
                    lappend wired "[$net getName] $layer_name"
                }
            }
        }
    }
}
set wired [lsort -unique $wired]
result keepout_wires [expr {![llength $wired]}] \
    "[llength $wired] supply shapes on $::keepout_layers inside the keep-out [lrange $wired 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_named {base} {
    set bterm [$::block findBTerm $base]
    if {$bterm ne "NULL"} {
        return [list $base]
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set planned [dict create]
set order_file [open $::pin_order_file r]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    foreach base [lrange $line 2 end] {
        set ports [ports_named $base]
        if {![llength $ports]} {
            result pin_order 0 "$::pin_order_file names $base, which matches no port"
        }
        foreach port $ports {
            dict lappend planned [lindex $line 0] $port
        }
    }
}
close $order_file

proc pin_edge {box} {
    set die $::die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set misplaced {}
set pin_count 0
set placed_ports {}
dict for {edge ports} $planned {
    if {$edge in {north south}} {
        set layers $::pin_layers_north_south
    } else {
        set layers $::pin_layers_east_west
    }
    set previous -1
    foreach port $ports {
        incr pin_count
        lappend placed_ports $port
        set bterm [$block findBTerm $port]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend misplaced "$port unplaced"
            continue
        }
        set boxes [[lindex $pins 0] getBoxes]
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set actual [pin_edge $box]
        if {$actual ne $edge} {
            lappend misplaced "$port on $actual, planned $edge"
        }
        if {$layer ni $layers} {
            lappend misplaced "$port on $layer, allowed $layers"
        }
        if {$edge eq "north" && [$box xMax] > $keepout_x0} {
            lappend misplaced "$port over the keep-out"
        }
        if {$edge eq "east" && [$box yMax] > $keepout_y0} {
            lappend misplaced "$port beside the keep-out"
        }
        if {$edge in {north south}} {
            set position [$box xMin]
        } else {
            set position [$box yMin]
        }
        if {$position <= $previous} {
            lappend misplaced "$port out of order"
        }
        set previous $position
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed_ports} {
        lappend misplaced "[$bterm getName] not in $::pin_order_file"
    }
}
result pins [expr {![llength $misplaced]}] \
    "$pin_count signal pins checked, [llength $misplaced] misses [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

set store_set [macros_of $::store_set_master]
set violation [macros_of $::violation_master]
set wrong {}
if {[llength $store_set] != [llength $::store_set_orients] || [llength $violation] != 4} {
    lappend wrong "found [llength $store_set] $::store_set_master and [llength $violation] $::violation_master"
}
set edge_reach [expr {round($::macro_halo_um * $dbu)}]
foreach inst $store_set orient $::store_set_orients {
    if {$inst eq ""} {
        continue
    }
    if {[$inst getOrient] ne $orient} {
        lappend wrong "[$inst getName] is [$inst getOrient], planned $orient"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > $edge_reach} {
        lappend wrong "[$inst getName] is off the north edge"
    }
}
foreach inst $violation {
    if {[$inst getOrient] ne $::violation_orient} {
        lappend wrong "[$inst getName] is [$inst getOrient], planned $::violation_orient"
    }
    if {[[$inst getBBox] xMin] - [$core xMin] > $edge_reach} {
        lappend wrong "[$inst getName] is off the west edge"
    }
}
result macros [expr {![llength $wrong]}] \
    "[llength $store_set] store-set banks north [join $::store_set_orients /], [llength $violation] violation banks west $::violation_orient [lrange $wrong 0 2]"

# ----------------------------------------------------------------------------
# Unit placement
# ----------------------------------------------------------------------------

# The plan puts the three search units against the south edge, the drain
# toward the east and the flush register at the north edge. Each is held
# by the centre of its registers, as a fraction of the core: south below
# 0.45, north above 0.75, east beyond 0.70. The flush register is found
# as the registers that reach a flush pin through logic alone.
proc registers_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc registers_behind {port_pattern} {
    set found {}
    set nets {}
    foreach bterm [$::block getBTerms] {
        if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set visited [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SI] ne "NULL"} {
                lappend found $inst
            } elseif {[$master findMTerm CLK] eq "NULL" && ![$master isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

set unit_intent [list \
    u_load_queue           south [registers_named u_load_queue.*] \
    u_store_address_buffer south [registers_named u_store_address_buffer.*] \
    u_store_data_buffer    south [registers_named u_store_data_buffer.*] \
    drain_registers        east  [registers_behind drn_*] \
    flush_registers        north [registers_behind flush_*]]
set unit_misses {}
set unit_figures {}
foreach {unit side members} $unit_intent {
    if {![llength $members]} {
        lappend unit_misses "$unit has no register"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + (([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / [$core dx]}]
        set sum_y [expr {$sum_y + (([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / [$core dy]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend unit_figures [format "%s %.2f,%.2f" $unit $x $y]
    switch $side {
        south { set met [expr {$y <= 0.45}] }
        north { set met [expr {$y >= 0.75}] }
        east  { set met [expr {$x >= 0.70}] }
    }
    if {!$met} {
        lappend unit_misses [format "%s at %.2f,%.2f is not %s" $unit $x $y $side]
    }
}
result unit_placement [expr {![llength $unit_misses]}] \
    "[join $unit_figures {; }] [lrange $unit_misses 0 2]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unclocked"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$cell findITerm A]
        } else {
            return "logic:$master"
        }
    }
    return "loop"
}

# Scan inputs and scan outputs fed by a net, through buffers and inverters
proc next_scan_input {net} {
    set found {}
    set queue [list [list $net 0]]
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $inversions]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return [list "" 0]
    }
    return [lindex $found 0]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend scan_flops [$inst getName]
    }
}

set planned_domains {}
foreach {clock count} $::scan_chains_by_clock {
    lappend planned_domains {*}[lrepeat $count $clock]
}

set chain_problems {}
set traced [dict create]
set chains_found 0
set stitched 0
for {set index 0} {$index < [llength $planned_domains]} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$index\] missing or open"
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set domains {}
    set parity 0
    set end ""
    while {1} {
        lassign [next_scan_input $net] next inversions
        incr parity $inversions
        if {$next eq ""} {
            lappend chain_problems "chain $index breaks after [llength $flops] flops"
            break
        }
        if {[string match scan_out* $next]} {
            set end $next
            break
        }
        if {[dict exists $traced [$next getName]]} {
            lappend chain_problems "chain $index meets [$next getName] twice"
            break
        }
        dict set traced [$next getName] $index
        lappend flops [$next getName]
        lappend domains [clock_root $next]
        incr parity
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_problems "chain $index: [$next getName] has an open QN"
            break
        }
    }
    if {$end eq ""} {
        continue
    }
    incr chains_found
    incr stitched [llength $flops]
    set planned_clock [lindex $planned_domains $index]
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_problems "chain $index ends on $end"
    }
    if {[lsort -unique $domains] ne [list $planned_clock]} {
        lappend chain_problems "chain $index mixes or misses domains: [lsort -unique $domains], planned $planned_clock"
    }
    if {[string match $::scan_sync_first_stage [lindex $flops end]]} {
        lappend chain_problems "chain $index ends on synchronizer stage [lindex $flops end]"
    }
    dict set traced_chains $index [list $flops [expr {$parity % 2}]]
}
if {$stitched != [llength $scan_flops]} {
    lappend chain_problems "[llength $scan_flops] scan flops, [expr {[llength $scan_flops] - $stitched}] outside every chain"
}

# The shift simulation reads the chain file, so it must match the netlist
set recorded_parity [dict create]
set recorded_flops  [dict create]
set chain_handle [open $chain_file r]
foreach line [split [read $chain_handle] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+\S+\s+\d+\s+(odd|even)$} $line -> index parity]} {
        dict set recorded_parity $index $parity
    } elseif {[regexp {^flop\s+(\d+)\s+\d+\s+\d\s+(\S+)$} $line -> index name]} {
        dict lappend recorded_flops $index $name
    }
}
close $chain_handle
if {[info exists traced_chains]} {
    dict for {index chain} $traced_chains {
        lassign $chain flops parity
        if {![dict exists $recorded_flops $index] || [dict get $recorded_flops $index] ne $flops} {
            lappend chain_problems "chain $index differs from $chain_file"
        } elseif {[dict get $recorded_parity $index] ne [expr {$parity ? "odd" : "even"}]} {
            lappend chain_problems "chain $index parity differs from $chain_file"
        }
    }
}
result scan_chains [expr {$chains_found == [llength $planned_domains] && ![llength $chain_problems]}] \
    "$chains_found of [llength $planned_domains] chains traced through $stitched flops [lrange $chain_problems 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7 and supply on M8 and M9, by the specification
set signal_limit M7
set supply_limit M9
set signal_top [[$tech findLayer $signal_limit] getRoutingLevel]
set layer_misses {}
if {[[$tech findLayer $::max_route_layer] getRoutingLevel] > $signal_top} {
    lappend layer_misses "max_route_layer $::max_route_layer is above $signal_limit"
}
if {[[$tech findLayer $::max_clock_layer] getRoutingLevel] > $signal_top} {
    lappend layer_misses "max_clock_layer $::max_clock_layer is above $signal_limit"
}
if {$::top_supply_layer ne $supply_limit} {
    lappend layer_misses "top_supply_layer is $::top_supply_layer, planned $supply_limit"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set net [$bterm getNet]
            set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
            if {$supply && [[$box getTechLayer] getName] ne $supply_limit} {
                lappend layer_misses "[$bterm getName] on [[$box getTechLayer] getName]"
            }
            if {!$supply && $level > $signal_top} {
                lappend layer_misses "[$bterm getName] above $signal_limit"
            }
        }
    }
}
set wired_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired_nets
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
            lappend layer_misses "[$net getName] wired on [$layer getName]"
            break
        }
    }
}
result routing_layers [expr {![llength $layer_misses]}] \
    "signals up to $signal_limit ($wired_nets nets wired), supply pins on $supply_limit [lrange $layer_misses 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$open_items} {
    puts "check_floorplan: $open_items items open on the pending list"
}
if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: no item failed"
} else {
    puts "check_floorplan: every item passed"
}
