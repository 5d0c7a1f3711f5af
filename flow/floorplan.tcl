# ============================================================================
# floorplan.tcl : outline, macros, pins, keep-out, taps and grid
# ============================================================================

source flow/config.tcl
source $::tech_vars
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::tech_lef
foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
}
foreach lib $::libs_slow {
    read_liberty $lib
}
read_verilog $::build_dir/1_synth.v
link_design $::design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round(double($value) * $::dbu)}]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc snap_down {value grid} {
    return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes first, so that the outline is sized on the cells that
# will be placed
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $::site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width  [$row_site getWidth]
set row_height  [$row_site getHeight]
set margin      [snap_up [um $::core_margin_um] [um $::floorplan_grid_um]]

# The outline was fixed at RTL freeze, from the cell and macro area at the
# target utilization and the aspect ratio
set rows        $::core_rows
set sites       $::core_sites
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {$core_width + 2 * $margin}]
puts [format "floorplan.tcl: %.3f x %.3f um die, %.2f%% of the core in cells and macros" \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]]

initialize_floorplan \
    -site       $::site \
    -die_area   [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area  [list [microns $margin] [microns $margin] \
                     [microns [expr {$margin + $core_width}]] \
                     [microns [expr {$margin + $core_height}]]]
source $::make_tracks_tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name count} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "floorplan.tcl: expected $count instances of $master_name, found [llength $names]"
    }
    return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

# Pins of both macros sit on M4 tracks when the origin is on the M4 pitch.
# Columns are kept on the site and M5 grid.
set macro_y_grid [um 0.048]
set macro_x_grid [um 0.432]
set halo         [um $::macro_halo_um]
set channel      [um $::macro_channel_um]

# Violation table banks, one column down the west edge from the north
# corner, pins facing east
set violation_banks [macros_of $::violation_master 4]
set top $core_y1
foreach inst $violation_banks {
    set master [$inst getMaster]
    set y [snap_down [expr {$top - [$master getHeight]}] $macro_y_grid]
    place_macro -macro_name [$inst getName] \
        -location [list [microns $core_x0] [microns $y]] \
        -orientation $::violation_orient
    set top [expr {$y - 2 * $halo}]
}
set column_x1 [expr {$core_x0 + [[[lindex $violation_banks 0] getMaster] getWidth]}]

# Store-set banks along the north edge in mirrored pairs. Each pair's pins
# face the channel between its two banks, and the pairs sit back to back.
set store_set_banks [macros_of $::store_set_master 4]
set x [expr {$column_x1 + $channel}]
foreach inst $store_set_banks orient $::store_set_orients {
    set master [$inst getMaster]
    set x [snap_up $x $macro_x_grid]
    set y [snap_down [expr {$core_y1 - [$master getHeight]}] $macro_y_grid]
    place_macro -macro_name [$inst getName] \
        -location [list [microns $x] [microns $y]] \
        -orientation $orient
    if {$orient eq "MY"} {
        set x [expr {$x + [$master getWidth] + $channel}]
    } else {
        set x [expr {$x + [$master getWidth] + 2 * $halo}]
    }
}

foreach inst [concat $violation_banks $store_set_banks] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The process monitor and thermal sensor sit in the north-east corner. The
# routing obstruction runs on to the die edge, so that no wire passes
# between the sensor and the block boundary.
set keepout_x0 [expr {$core_x1 - [snap_up [um $::keepout_width_um] $site_width]}]
set keepout_y0 [expr {$core_y1 - [snap_up [um $::keepout_height_um] $row_height]}]

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $core_x1 $core_y1
foreach layer_name $::keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $die_width $die_height
}

# Rows under the keep-out are cut, so that neither taps nor followpins
# enter it. The row just below is cut too, since its upper rail lies on
# the keep-out's edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y0 - $row_height && [$box xMax] > $keepout_x0} {
        set name   [$row getName]
        set origin [$row getOrigin]
        set count  [expr {($keepout_x0 - [lindex $origin 0]) / $site_width}]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $count $site_width
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports come from the pin order file as bus or scalar names and are found
# by pattern, bits in ascending order
proc ports_named {base} {
    set scalar [$::block findBTerm $base]
    if {$scalar ne "NULL"} {
        return [list $base]
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "floorplan.tcl: $::pin_order_file names $base, which matches no port"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set pin_groups [dict create north {} south {} east {} west {}]
set ordered_ports {}
set order_file [open $::pin_order_file r]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set edge  [lindex $line 0]
    set group [lindex $line 1]
    if {![dict exists $pin_groups $edge]} {
        error "floorplan.tcl: unknown edge $edge in $::pin_order_file"
    }
    set ports {}
    foreach base [lrange $line 2 end] {
        lappend ports {*}[ports_named $base]
    }
    dict lappend pin_groups $edge [list $group $ports]
    lappend ordered_ports {*}$ports
}
close $order_file

set all_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {[lsort $ordered_ports] ne $all_ports} {
    set unplaced {}
    foreach port $all_ports {
        if {$port ni $ordered_ports} {
            lappend unplaced $port
        }
    }
    error "floorplan.tcl: $::pin_order_file does not place every port exactly once (unplaced: $unplaced)"
}

# Edge spans. North pins stay west of the keep-out and east pins south of
# it. North pins start at the first store-set bank, since dispatch feeds it.
set edge_clearance    [um $::pin_edge_clearance_um]
set keepout_clearance [um $::keepout_pin_clearance]
set north_start       [[[lindex $store_set_banks 0] getBBox] xMin]
set edge_spans [dict create \
    south [list [expr {$core_x0 + $edge_clearance}] [expr {$core_x1 - $edge_clearance}]] \
    north [list $north_start [expr {$keepout_x0 - $keepout_clearance}]] \
    east  [list [expr {$core_y0 + $edge_clearance}] [expr {$keepout_y0 - $keepout_clearance}]] \
    west  [list [expr {$core_y0 + $edge_clearance}] [expr {$core_y1 - $edge_clearance}]]]

# A pin in front of a macro that is flush with the edge cannot use a layer
# that the macro obstructs, so it takes the edge's second layer
set macro_obstructions {}
foreach inst [concat $violation_banks $store_set_banks] {
    set layers {}
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lappend macro_obstructions [list [$inst getBBox] [lsort -unique $layers]]
}

proc facing_macro {edge position layer_name} {
    set reach [um [expr {2.0 * $::macro_halo_um}]]
    foreach macro $::macro_obstructions {
        lassign $macro box layers
        if {$layer_name ni $layers} {
            continue
        }
        switch $edge {
            west  { set near [expr {[$box xMin] - $::core_x0 <= $reach}] ; set lo [$box yMin] ; set hi [$box yMax] }
            east  { set near [expr {$::core_x1 - [$box xMax] <= $reach}] ; set lo [$box yMin] ; set hi [$box yMax] }
            south { set near [expr {[$box yMin] - $::core_y0 <= $reach}] ; set lo [$box xMin] ; set hi [$box xMax] }
            north { set near [expr {$::core_y1 - [$box yMax] <= $reach}] ; set lo [$box xMin] ; set hi [$box xMax] }
        }
        if {$near && $position >= $lo - $reach && $position <= $hi + $reach} {
            return 1
        }
    }
    return 0
}

proc on_track {layer_name edge position} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [expr {$origin + round(double($position - $origin) / $step) * $step}]
}

set pin_report [open $reports_dir/pins.txt w]
puts $pin_report [format "%-22s %-6s %-6s %10s %10s" port edge layer x_um y_um]
dict for {edge groups} $pin_groups {
    lassign [dict get $edge_spans $edge] span_start span_end
    if {$edge in {north south}} {
        set layers $::pin_layers_north_south
    } else {
        set layers $::pin_layers_east_west
    }
    set pin_count 0
    foreach group $groups {
        incr pin_count [llength [lindex $group 1]]
    }
    set gap   [um $::pin_group_gap_um]
    set usable [expr {$span_end - $span_start - ([llength $groups] - 1) * $gap}]
    set pitch  [expr {double($usable) / $pin_count}]
    set min_pitch [expr {2 * [[[ord::get_db_tech] findLayer [lindex $layers 1]] getPitch]}]
    if {$pitch < $min_pitch} {
        error "floorplan.tcl: $pin_count pins on the $edge edge need [microns $min_pitch] um each, [microns [expr {round($pitch)}]] um is left"
    }

    set position [expr {double($span_start)}]
    foreach group $groups {
        foreach port [lindex $group 1] {
            set center [expr {round($position + $pitch / 2.0)}]
            set layer_name [lindex $layers [facing_macro $edge $center [lindex $layers 0]]]
            set layer  [[ord::get_db_tech] findLayer $layer_name]
            set width  [$layer getWidth]
            set depth  [um 0.2]
            set center [on_track $layer_name $edge $center]
            switch $edge {
                south { set location [list $center [expr {$depth / 2}]]                 ; set size [list $width $depth] }
                north { set location [list $center [expr {$die_height - $depth / 2}]] ; set size [list $width $depth] }
                west  { set location [list [expr {$depth / 2}] $center]                 ; set size [list $depth $width] }
                east  { set location [list [expr {$die_width - $depth / 2}] $center]  ; set size [list $depth $width] }
            }
            place_pin -pin_name $port -layer $layer_name \
                -location [lmap value $location {microns $value}] \
                -pin_size [lmap value $size {microns $value}] \
                -force_to_die_boundary -placed_status
            set placed [[$block findBTerm $port] getBBox]
            puts $pin_report [format "%-22s %-6s %-6s %10s %10s" $port $edge $layer_name \
                [microns [expr {([$placed xMin] + [$placed xMax]) / 2}]] \
                [microns [expr {([$placed yMin] + [$placed yMax]) / 2}]]]
            set position [expr {$position + $pitch}]
        }
        set position [expr {$position + $gap}]
    }
}
close $pin_report

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Every row piece left beside a macro is either long enough to hold a tap
# at each end or removed
tapcell \
    -distance       $::tap_distance_um \
    -tapcell_master $::tap_cell \
    -endcap_master  $::endcap_cell \
    -halo_width_x   $::macro_halo_um \
    -halo_width_y   $::macro_halo_um

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $::tap_cell} {
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set core_area [expr {double($core_width) * $core_height / ($dbu * $dbu)}]

set summary [open $reports_dir/floorplan.txt w]
puts $summary [format "%-28s %12s" "die_width_um"        [microns $die_width]]
puts $summary [format "%-28s %12s" "die_height_um"       [microns $die_height]]
puts $summary [format "%-28s %12.4f" "die_aspect"        [expr {double($die_width) / $die_height}]]
puts $summary [format "%-28s %12s" "core_width_um"       [microns $core_width]]
puts $summary [format "%-28s %12s" "core_height_um"      [microns $core_height]]
puts $summary [format "%-28s %12.1f" "cell_area_um2"     $cell_area]
puts $summary [format "%-28s %12.1f" "macro_area_um2"    $macro_area]
puts $summary [format "%-28s %12.1f" "tap_area_um2"      $tap_area]
puts $summary [format "%-28s %12.2f" "utilization_pct"   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %12.2f" "utilization_taps_pct" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
foreach inst [concat $violation_banks $store_set_banks] {
    set box [$inst getBBox]
    puts $summary [format "%-28s %-4s %10s %10s" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $summary
set summary [open $reports_dir/floorplan.txt r]
puts [read $summary]
close $summary

write_db $::build_dir/2_floorplan.odb
