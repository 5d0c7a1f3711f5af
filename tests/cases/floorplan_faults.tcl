# ============================================================================
# floorplan_faults.tcl : placed design copies with one planted fault
# ============================================================================

# FAULT names the fault, OUTPUT the database to write. Each copy must make
# scripts/check_floorplan.tcl fail on the item in brackets:
#   pin_moved       disp_valid[0] moved to the east edge         (pins)
#   macro_rotated   the first store-set bank turned R0           (macros)
#   cell_in_keepout one cell moved into the keep-out corner      (keepout_cells)
#   unit_moved      store data buffer registers moved north      (unit_placement)
#   chain_mixed     an hclk flop spliced into chain 0            (scan_chains)
#   chain_on_sync   chain 7 cut short after a first stage        (scan_chains)
#   wire_on_m8      a signal wire drawn on M8                    (routing_layers)

source flow/config.tcl

set fault  $::env(FAULT)
set output $::env(OUTPUT)

read_db $::build_dir/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    error "floorplan_faults.tcl: [$net getName] feeds no scan input"
}

switch $fault {
    pin_moved {
        set bterm [$block findBTerm {disp_valid[0]}]
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        set y [expr {[$core yMin] + [$core dy] / 4}]
        set half [expr {[$layer getWidth] / 2}]
        odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] [expr {$y - $half}] \
            [$die xMax] [expr {$y + $half}]
    }
    macro_rotated {
        set names {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $::store_set_master} {
                lappend names [$inst getName]
            }
        }
        set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
    cell_in_keepout {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
                break
            }
        }
        $inst setLocation [expr {[$core xMax] - 5 * $dbu}] [expr {[$core yMax] - 5 * $dbu}]
    }
    unit_moved {
        set x [expr {[$core xMin] + [$core dx] / 2}]
        set y [expr {[$core yMin] + 4 * [$core dy] / 5}]
        foreach inst [$block getInsts] {
            if {[string match u_store_data_buffer.* [$inst getName]] \
                    && [[$inst getMaster] findMTerm SI] ne "NULL"} {
                $inst setLocation $x $y
            }
        }
    }
    chain_mixed {
        set first_hclk  [scan_load [[$block findBTerm {scan_in[7]}] getNet]]
        set second_hclk [scan_load [[$first_hclk findITerm QN] getNet]]
        set first_clk   [scan_load [[$block findBTerm {scan_in[0]}] getNet]]
        set second_clk  [scan_load [[$first_clk findITerm QN] getNet]]

        [$first_hclk findITerm SI] disconnect
        [$second_hclk findITerm SI] disconnect
        [$second_hclk findITerm SI] connect [[$block findBTerm {scan_in[7]}] getNet]

        [$second_clk findITerm SI] disconnect
        [$first_hclk findITerm SI] connect [[$first_clk findITerm QN] getNet]
        [$second_clk findITerm SI] connect [[$first_hclk findITerm QN] getNet]
    }
    chain_on_sync {
        set flop [scan_load [[$block findBTerm {scan_in[7]}] getNet]]
        while {![string match $::scan_sync_first_stage [$flop getName]]} {
            set flop [scan_load [[$flop findITerm QN] getNet]]
        }
        set first_stage [[$flop findITerm QN] getNet]
        [[scan_load $first_stage] findITerm SI] disconnect
        set scan_out [$block findBTerm {scan_out[7]}]
        $scan_out disconnect
        $scan_out connect $first_stage
    }
    wire_on_m8 {
        set net [[$block findBTerm {flush_valid}] getNet]
        set layer [[ord::get_db_tech] findLayer M8]
        set x [expr {[$core xMin] + [$core dx] / 2}]
        set y [expr {[$core yMin] + [$core dy] / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + 5 * $dbu}] $y
        $encoder end
    }
    default {
        error "floorplan_faults.tcl: unknown fault $fault"
    }
}

write_db $output
puts "floorplan_faults.tcl: wrote $output with fault $fault"
