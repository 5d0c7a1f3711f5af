# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/config.tcl
source $::tech_vars
source flow/hold_guard.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

# One round of the stage (scripts/eco_rounds.sh runs them, each in a
# process of its own): it repairs the database ECO_FROM on the parasitics
# ECO_FROM.spef, routes, and writes ECO_TO.odb and ECO_TO.spef. Its reports
# carry the round's tag (eco_r1.txt and so on).
set eco_round [setting_from_env ECO_ROUND 1]
set eco_from  [setting_from_env ECO_FROM 5_route]
set eco_to    [setting_from_env ECO_TO 5_3_eco_r$eco_round]
set eco_tag   _r$eco_round
set eco_span_um [lindex $::eco_size_span_um [expr {min($eco_round, [llength $::eco_size_span_um]) - 1}]]
puts "eco.tcl: round $eco_round, from $eco_from, to $eco_to, size guard over $eco_span_um um"

# ----------------------------------------------------------------------------
# Database and extracted parasitics
# ----------------------------------------------------------------------------

# The typical corner joins the slow and fast ones, because sign-off holds
# clock-pin slew to its limit at typical
define_corners $::corner_slow $::corner_fast $::corner_typical
foreach {corner libs} [list $::corner_slow $::libs_slow $::corner_fast $::libs_fast \
                           $::corner_typical $::libs_typical] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::build_dir/$eco_from.odb
foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
source $::rc_tcl
set_wire_rc -clock -layer $::clock_wire_layer

# Extracted in a process apart (eco_extract.tcl, or the last round), and
# read before the constraints: their port budgets take as reference the
# register nearest the mean clock arrival at the time they are read. On run
# 020's clock tree database, read with no parasitics they chose another
# register than with the placement estimate, and setup at SS moved by
# 1.6 ps (SS and FF loaded) and 0.4 ps (SS alone).
foreach corner [list $::corner_slow $::corner_fast $::corner_typical] {
    read_spef -corner $corner $::build_dir/$eco_from.spef
}

# scan_en stays free, so that repair_design sees the slew of the scan-enable
# nets: with the mode's constant it skips them, and sign-off found 828 SE
# pins over the slew limit on the routed database of run 014, most at clock
# gate clones
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc $::sdc_func

set block [ord::get_db_block]

set_routing_layers \
    -signal $::min_route_layer-$::max_route_layer \
    -clock  $::min_clock_layer-$::max_clock_layer

proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach corner [list $::corner_slow $::corner_fast $::corner_typical] {
        read_spef -corner $corner $spef
    }
}

proc write_eco_summary {path} {
    set_case_analysis 0 [get_ports scan_en]
    set summary [open $path w]
    puts $summary [format "%-28s %12.1f" wns_setup_ss_ps [sta::worst_slack -scene $::corner_slow -max]]
    puts $summary [format "%-28s %12.1f" tns_setup_ss_ps [sta::total_negative_slack -scene $::corner_slow -max]]
    puts $summary [format "%-28s %12.1f" wns_hold_ff_ps  [sta::worst_slack -scene $::corner_fast -min]]
    puts $summary [format "%-28s %12.1f" tns_hold_ff_ps  [sta::total_negative_slack -scene $::corner_fast -min]]
    puts $summary [format "%-28s %12.1f" wns_hold_ss_ps  [sta::worst_slack -scene $::corner_slow -min]]
    close $summary
    unset_case_analysis [get_ports scan_en]
    set summary [open $path r]
    puts [read $summary]
    close $summary
}

puts "eco.tcl: before repair, on extracted parasitics"
write_eco_summary $reports_dir/eco_before$eco_tag.txt

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------

# A net whose pins change, move or are resized loses its wires and is
# routed again, since a resized cell's pins have other shapes. Every other
# net keeps its detailed route.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set signatures_before [net_signatures $block]

# The pins of each net by name alone. A net whose pins stay the same keeps
# its extracted parasitics through a resize; a new net, or one that a
# buffer split, has none, and the timer would read it as an ideal wire.
proc net_connections {block} {
    set connections [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}
set connections_before [net_connections $block]

# Nets whose pins changed get the placement estimate, net by net, so that
# the repairs after them are not timed on ideal wires
proc estimate_reconnected_nets {block connections_before step} {
    set estimated 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq [lsort $pins]} {
            continue
        }
        set sta_net [sta::find_net $name]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "eco.tcl: no timing net $name"
        }
        est::estimate_parasitic_net $sta_net
        incr estimated
    }
    puts "eco.tcl: $estimated nets with new pins estimated after $step"
    return $estimated
}

# Drivers without extracted or estimated parasitics, from the timer's own
# annotation report
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "eco.tcl: no parasitic annotation read: $text"
    }
    return [list $whole $partial]
}
set annotation_before [unannotated_drivers]
puts "eco.tcl: unannotated drivers before repair, whole and partial: $annotation_before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells are sized and buffered first. Those left as they were are then
# locked for legalization, so that only new and resized cells move.
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Clock pins over the typical-corner limit are moved onto a buffer of their
# own beside them. In run 011 they were leaf pins of the store address
# buffer's gated entries, far from their leaf buffer.
proc pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -scenes $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "eco.tcl: no slew read for [get_full_name $pin]: $text"
    }
    return [expr {max($rise, $fall)}]
}

set over [dict create]
set clock_nets [dict create]
set clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
    incr clock_pins
    set slew [pin_slew $pin $::corner_typical]
    if {$slew > $::eco_clock_slew_ps} {
        set net [get_nets -of_objects $pin]
        dict set clock_nets [get_full_name $net] [sta::sta_to_db_net $net]
        dict lappend over [get_full_name $net] [list [get_full_name $pin] $slew]
    }
}
set report [open $reports_dir/eco_clock_slew$eco_tag.txt w]
puts $report "clock pins over $::eco_clock_slew_ps ps at $::corner_typical: [dict size $over] nets of $clock_pins pins"
set dbu [$block getDbUnitsPerMicron]
dict for {net_name entries} $over {
    set names {}
    set x 0.0
    set y 0.0
    foreach entry $entries {
        lassign $entry name slew
        lappend names $name
        set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        puts $report [format "  %-60s %6.1f" $name $slew]
    }
    set driver [[dict get $clock_nets $net_name] getFirstOutput]
    set buffer_cell [[[$driver getInst] getMaster] getName]
    # A clock gate clone is sized one step up in its list instead, since a
    # gate is no buffer to copy (RSZ-0211 on run 018's ICGx1 clone)
    set gates [lindex $::clock_balance_families 1]
    set step [lsearch -exact $gates $buffer_cell]
    if {$step >= 0} {
        if {$step + 1 >= [llength $gates]} {
            error "eco.tcl: clock gate [[$driver getInst] getName] is $buffer_cell, the largest, and its pins are over $::eco_clock_slew_ps ps"
        }
        set larger [lindex $gates [expr {$step + 1}]]
        if {![[$driver getInst] swapMaster [[ord::get_db] findMaster $larger]]} {
            error "eco.tcl: [[$driver getInst] getName] cannot take $larger"
        }
        puts $report "$net_name: [llength $names] pins, gate $buffer_cell sized to $larger"
        continue
    }
    set count [llength $names]
    insert_buffer \
        -buffer_cell $buffer_cell \
        -load_pins   [get_pins $names] \
        -location    [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
        -buffer_name clkbuf_slew \
        -net_name    clknet_slew
    puts $report "$net_name: $count pins onto a $buffer_cell"
}
close $report
puts "eco.tcl: [dict size $over] clock nets had pins over $::eco_clock_slew_ps ps at $::corner_typical"

# Scan-enable nets over the slew limit are split by location, each group of
# SE loads onto a buffer of its own, as the clock leaves are. repair_design
# leaves them (RSZ-0075): on run 014's routed database one net reached 114
# SE pins across the store data entries, 847 ps at SS, since the clock gate
# clones joined it.
source flow/clock_leaves.tcl
set scan_nets [dict create]
foreach pin [get_pins -hierarchical */SE] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    dict lappend scan_nets [get_full_name $net] $pin
}
set dbu [$block getDbUnitsPerMicron]
set split_nets 0
set scan_buffers 0
set report [open $reports_dir/eco_scan_enable$eco_tag.txt w]
puts $report "scan-enable nets with SE pins over $::eco_scan_enable_slew_ps ps at $::corner_slow"
dict for {net_name pins} $scan_nets {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [pin_slew $pin $::corner_slow])}]
    }
    if {$worst <= $::eco_scan_enable_slew_ps} {
        continue
    }
    set points [lmap pin $pins {concat [list $pin] [sink_point [sta::sta_to_db_pin $pin]]}]
    set groups [split_sinks $points $::clock_leaf_sinks [expr {round($::clock_leaf_span_um * $dbu)}]]
    foreach group $groups {
        lassign [centre_of $group] x y
        insert_buffer \
            -buffer_cell $::eco_scan_enable_buffer \
            -load_pins   [lmap point $group {lindex $point 0}] \
            -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_enable_split \
            -net_name    scan_enable_net
        incr scan_buffers
    }
    puts $report [format "  %-24s %4d pins %7.1f ps  %3d buffers" $net_name [llength $pins] $worst [llength $groups]]
    incr split_nets
}
close $report
puts "eco.tcl: $split_nets scan-enable nets split onto $scan_buffers buffers"

# Slew and capacitance first, on the extracted parasitics. Run 011 had 121
# pins over the slew limit after routing, which the estimates had hidden.
# The margins are the stage's own: on extracted parasitics the placement
# stages' 20% put 31 buffers into run 018's routed database, which had one
# pin over the limit, and two of them, BUFx2 on a clock gate's enable net,
# took that path from +52.6 to -11.9 ps after the route.
repair_design -slew_margin $::eco_slew_margin_pct -cap_margin $::eco_cap_margin_pct

estimate_reconnected_nets $block $connections_before "the slew repair"

# Registers that miss setup and can take a later clock get one before the
# sizing (eco_skew.tcl): sizing alone ended run 024's rounds at +1.2 ps on
# the stage's extraction, short of its score, while the registers of the
# worst paths had tens of ps of setup slack on their own outputs
source flow/eco_skew.tcl
set skew_buffers [eco_skew_captures $::eco_setup_margin_ps $::eco_skew_launch_ps $::eco_skew_hold_ps \
    $::eco_skew_cell $reports_dir/eco_skew$eco_tag.txt]
estimate_reconnected_nets $block $connections_before "the capture skew"

# Setup is repaired by sizing alone. With buffering and gate cloning as
# well, run 014's stage read -42.2 ps after its route, from -15.3 ps before
# it, since every new cell moved its neighbours. A pin swap moves a net onto
# another pin of its cell, and the timer then drops the net's extracted
# parasitics: on run 018's routed database, 24 swaps left 36 drivers
# partially unannotated and read +7.3 ps, which the route would not keep.
# Sizing keeps every net's pins, and with it the extracted wire.
set annotation_mid [unannotated_drivers]

# A resized cell's nets are routed again from nothing, and a long net comes
# back on another route: on run 018's routed database the stage's first
# version sized the BUFx6f driver of a 22-load net to BUFx10, and the net,
# routed again, grew from 4.8 to 7.1 kohm in its segments, its far-end slew
# from 178 to 241 ps and its wire delay from 56 to 80 ps, which took an
# ld1_valid capture from +3.6 to -11.6 ps. Cells on a net whose pins span more than
# eco_size_span_um keep their size, so that only short nets are rerouted.
proc net_span_um {net dbu} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                   + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}
set dbu [$block getDbUnitsPerMicron]
set size_held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[net_span_um $net $dbu] <= $eco_span_um} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend size_held $inst
        }
    }
}
puts "eco.tcl: [llength $size_held] cells on nets over $eco_span_um um keep their size"

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup \
    -setup_margin $::eco_setup_margin_ps \
    -repair_tns   $::eco_repair_tns_pct \
    -skip_buffering \
    -skip_gate_cloning \
    -skip_buffer_removal \
    -skip_pin_swap \
    -verbose
unset_case_analysis [get_ports scan_en]
foreach inst $size_held {
    $inst setDoNotTouch 0
}
set annotation_after [unannotated_drivers]
if {[lindex $annotation_after 1] > [lindex $annotation_mid 1] || [lindex $annotation_after 0] > [lindex $annotation_mid 0]} {
    error "eco.tcl: the setup repair left drivers without parasitics ($annotation_mid before, $annotation_after after)"
}
puts "eco.tcl: setup repaired with $annotation_after unannotated drivers, whole and partial"
write_eco_summary $reports_dir/eco_repaired$eco_tag.txt

# Hold misses are mended path by path (hold_guard.tcl), with a delay buffer
# on the pin nearest the endpoint that has setup slack to spare. On run
# 014's routed database repair_timing -hold strung eleven BUFx2 on the
# sd_data[16] port captures and took setup from -15.3 to -137.9 ps.
mend_hold_paths $::hold_buffer_cell $::eco_hold_margin_ps $::hold_guard_ps $::eco_hold_rounds \
    $reports_dir/eco_hold_mend$eco_tag.txt
estimate_reconnected_nets $block $connections_before "the hold mend"
write_eco_summary $reports_dir/eco_mended$eco_tag.txt

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set origins [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set origins [$inst getName] [$inst getLocation]
    }
}
set_placement_padding -global -left $::place_pad_sites -right $::place_pad_sites
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# How far legalization moved the resized cells, since a cell moved far
# lengthens every wire that it drives and loads
set moved 0
set farthest 0.0
set farthest_name ""
set dbu [$block getDbUnitsPerMicron]
dict for {name origin} $origins {
    set inst [$block findInst $name]
    lassign $origin x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > 0} {
        incr moved
    }
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name $name
    }
}
puts [format "eco.tcl: legalization moved %d cells, the farthest %.2f um (%s)" $moved $farthest $farthest_name]
check_placement -verbose
global_connect

set signatures_after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne [dict get $signatures_after $name]} {
        incr changed
    }
}
puts "eco.tcl: $changed nets changed"

# A changed net loses its wires and is routed again, and every other net
# keeps its detailed route
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne [dict get $signatures_after $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco.tcl: $rerouted changed nets lose their detailed route"

# Scan-enable nets are routed again whole. Their SE pins on the store
# address entries lost access in every detailed route on a reloaded
# database (DRT-1231), one net a round.
set scan_rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $::eco_reroute_pins} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr scan_rerouted
            }
            break
        }
    }
}
puts "eco.tcl: $scan_rerouted more nets with $::eco_reroute_pins pins lose their detailed route"
incr rerouted $scan_rerouted

global_route -end_incremental \
    -congestion_report_file $reports_dir/eco_congestion$eco_tag.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the repair never touched, although pin access reports every pin
# served. The wires of each net that it names are destroyed, and the route
# runs again, a few times at most.
proc named_pin_nets {text} {
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set split [string last / $pin]
        set inst_name [string range $pin 0 [expr {$split - 1}]]
        set term_name [string range $pin [expr {$split + 1}] end]
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco.tcl: DRT-1231 names $pin, which is not in the database"
        }
        set net [[$inst findITerm $term_name] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

set route_rounds 0
set retried 0
while 1 {
    incr route_rounds
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports_dir/eco_drc$eco_tag.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set nets [named_pin_nets $route_log]
    if {![llength $nets] || $route_rounds >= $::eco_route_rounds} {
        error "eco.tcl: detailed route stopped in round $route_rounds ($message)"
    }
    foreach net $nets {
        puts "eco.tcl: DRT-1231 on [$net getName], its wires destroyed"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr retried [llength $nets]
}

set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "eco.tcl: some nets are left unrouted"
}

# The database is written before extraction, which rewrites the wires that
# it reads: it drops the router's patch shapes and joins vias into stacks.
# In run 014 the ECO stage extracted first, and its GDS failed DRC on
# 13,989 V1 enclosures in M2 where the patches had been (run 016: 111,192
# patch rectangles in the routed DEF's nets before extraction, none after).
write_db $::build_dir/$eco_to.odb

extract_corners $::build_dir/$eco_to.spef
puts "eco.tcl: after repair, on extracted parasitics"
write_eco_summary $reports_dir/eco$eco_tag.txt
set summary [open $reports_dir/eco$eco_tag.txt a]
puts $summary [format "%-28s %12d" nets_changed $changed]
puts $summary [format "%-28s %12d" nets_rerouted $rerouted]
puts $summary [format "%-28s %12d" nets_retried $retried]
puts $summary [format "%-28s %12d" router_violations $violations]
puts $summary [format "%-28s %12d" route_rounds $route_rounds]
puts $summary [format "%-28s %12d" cells_moved $moved]
puts $summary [format "%-28s %12.2f" farthest_move_um $farthest]
close $summary

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $::corner_slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports_dir/eco_setup$eco_tag.txt
report_checks -path_delay min -scenes $::corner_fast -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports_dir/eco_hold$eco_tag.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_electrical$eco_tag.txt
report_design_area
