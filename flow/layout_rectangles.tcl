# ============================================================================
# layout_rectangles.tcl : shape list for the block picture
# ============================================================================

# Writes kind, unit and box (um) of every instance, pin, keep-out shape
# and M8/M9 strap, for flow/layout_image.py

proc write_layout_rectangles {path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set out   [open $path w]

    set line {apply {{out dbu kind group box} {
        puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $group \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }}}

    {*}$line $out $dbu outline - [$block getDieArea]
    {*}$line $out $dbu core    - [$block getCoreArea]

    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } else {
            set kind cell
        }
        set group top
        regexp {^\\?([^./\\]+)(\\?\[[0-9]+\\?\])?[./]} [$inst getName] -> group
        {*}$line $out $dbu $kind $group [$inst getBBox]
    }

    foreach blockage [$block getBlockages] {
        {*}$line $out $dbu keepout - [$blockage getBBox]
    }

    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} {
            continue
        }
        {*}$line $out $dbu pin - [$bterm getBBox]
    }

    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                if {[[$wire getTechLayer] getName] in {M8 M9}} {
                    {*}$line $out $dbu mesh - $wire
                }
            }
        }
    }
    close $out
}
