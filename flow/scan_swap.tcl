# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# The kit's scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive under the same name. SE goes to scan_en at once.
# SI and scan_out stay open until the chains are stitched after global
# placement.

set block [ord::get_db_block]
set db    [ord::get_db]

array set scan_twin $::scan_flop_swap

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no net on port scan_en"
}

# ----------------------------------------------------------------------------
# Flops without a twin
# ----------------------------------------------------------------------------

# A flop that the table does not know would stay out of every chain
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[info exists scan_twin($master_name)]} {
        continue
    }
    if {[string match {DFF*} $master_name] || [string match {DHL*} $master_name] \
            || [string match {DLL*} $master_name]} {
        lappend unknown "[$inst getName] ($master_name)"
    }
}
if {[llength $unknown]} {
    error "scan_swap.tcl: [llength $unknown] flops or latches have no scan twin, first [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

array set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
        continue
    }
    set twin [$db findMaster $scan_twin($master_name)]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: $scan_twin($master_name) is not in the cell LEFs"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped($master_name)
}

set swap_total 0
foreach master_name [lsort [array names swapped]] {
    puts [format "scan_swap.tcl: %6d %s -> %s" $swapped($master_name) $master_name $scan_twin($master_name)]
    incr swap_total $swapped($master_name)
}
if {$swap_total == 0} {
    puts "scan_swap.tcl: the netlist holds no flop"
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The RTL ties scan_out low until the chains exist. The tie and the
# buffers that synthesis put after it go now, before any timing is built,
# because removing cells under a live timing graph crashed repair_design.
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers $iterm
    }
    foreach driver $drivers {
        if {![regexp {^(TIELO|TIEHI|BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return
        }
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_logic $input
        }
    }
    odb::dbNet_destroy $net
}

foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![regexp {^(TIELO|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            error "scan_swap.tcl: [$bterm getName] is driven by [[$iterm getInst] getName], not by a tie"
        }
    }
    $bterm disconnect
    remove_dead_logic $net
}
