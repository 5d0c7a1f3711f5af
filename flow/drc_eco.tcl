# ============================================================================
# drc_eco.tcl : reroute the nets named by sign-off's routing markers
# ============================================================================
#
# A metal-only ECO on a routed database, outside the flow's stages and CI.
# Sign-off's routing check lists each marker as a line "RULE: NET at X Y um"
# in build/signoff/mdu/routing/violations.txt. This script takes such a list
# (DRC_ECO_MARKERS), destroys the wires of every net it names, routes them
# again with every other net's detailed route kept, and writes the result as
# a database that `make finish` and `make signoff` take through FINISH_FROM:
#
#   cp build/signoff/mdu/routing/violations.txt build/mdu/reports/routing_markers.txt
#   BUILD_DIR=build/mdu THREADS=8 DRC_ECO_MARKERS=build/mdu/reports/routing_markers.txt \
#       openroad -exit -no_init -threads 8 flow/drc_eco.tcl > build/mdu/logs/drc_eco.log 2>&1
#   make signoff FINISH_FROM=5_4_drc_eco
#
# While the nets are routed again, the layer that a marker's rule names is
# kept clear around its point (DRC_ECO_KEEPOUT_UM, default 0.03 um each
# side), so that the net reaches its pins another way there.
#
# DRC_ECO_FROM (default 5_3_eco) and DRC_ECO_TO (default 5_4_drc_eco) name
# the databases. A marker line of another form, a net that is not in the
# database, a list that names no net, or a net left unrouted stops the
# script with an error. reports/drc_eco.txt gives the nets and the router's
# violation count; a count other than zero stops it before the database is
# written.

source flow/config.tcl
source $::tech_vars
source flow/cts_load.tcl
set_thread_count $::threads

set reports_dir $::build_dir/reports
file mkdir $reports_dir

set drc_from    [setting_from_env DRC_ECO_FROM 5_3_eco]
set drc_to      [setting_from_env DRC_ECO_TO 5_4_drc_eco]
set markers     [setting_from_env DRC_ECO_MARKERS ""]
if {$markers eq "" || ![file readable $markers]} {
    error "drc_eco.tcl: DRC_ECO_MARKERS names no readable marker list ($markers)"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

load_stage_database $::build_dir/$drc_from.odb
set ::clock_tree_built 1
read_sdc $::sdc_func
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set_routing_layers \
    -signal $::min_route_layer-$::max_route_layer \
    -clock  $::min_clock_layer-$::max_clock_layer

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

# One marker a line, as sign-off's routing check writes them, for example
# "Corner Spacing/M2: net18458 at 121.383 52.857 um". A line of another
# form, or a net that is not in the database, stops the stage.
set named {}
set keepouts {}
set stream [open $markers]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(.+): (.+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule nets x y]} {
        error "drc_eco.tcl: marker line not read: $line"
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "drc_eco.tcl: marker '$rule' at ($x, $y) names $name, which is not in the database"
        }
        puts "drc_eco.tcl: $rule at ($x, $y) um on [$net getName]"
        lappend named $net
    }
    # A rule that names a routing layer ("Corner Spacing/M2") keeps that
    # layer clear around the marker while the nets are routed again
    set layer [$tech findLayer [lindex [split $rule /] end]]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend keepouts [list $layer $x $y]
    }
}
close $stream
set named [lsort -unique $named]
if {![llength $named]} {
    error "drc_eco.tcl: $markers names no net"
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Each named net loses its wires and is routed again; every other net keeps
# its detailed route. Routed again from its guides alone, a net came back
# with nearly the same shapes and the same marker (run 024b, try 1), so each
# marker of a routing layer gets a square
# obstruction on that layer, DRC_ECO_KEEPOUT_UM (default 0.03 um) from its
# point on each side, for the reroute only: the net must reach its pins
# another way there. The obstructions are removed before the database is
# written.
set keepout_um [setting_from_env DRC_ECO_KEEPOUT_UM 0.03]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($keepout_um * $dbu)}]
set obstructions {}
foreach keepout $keepouts {
    lassign $keepout layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    puts "drc_eco.tcl: [$layer getName] kept clear within $keepout_um um of ($x, $y) during the reroute"
}

global_route -start_incremental
foreach net $named {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental \
    -congestion_report_file $reports_dir/drc_eco_congestion.rpt

detailed_route -output_drc $reports_dir/drc_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
    error "drc_eco.tcl: some nets are left unrouted"
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

set summary [open $reports_dir/drc_eco.txt w]
puts $summary [format "%-28s %12d" nets_rerouted [llength $named]]
puts $summary [format "%-28s %12d" router_violations $violations]
puts $summary [format "%-28s %12d" keepouts [llength $obstructions]]
foreach net $named {
    puts $summary [format "%-28s %12s" rerouted_net [$net getName]]
}
close $summary
puts "drc_eco.tcl: [llength $named] nets rerouted, $violations router violations"
if {$violations != 0} {
    error "drc_eco.tcl: the router left $violations violations; no database written"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $::build_dir/$drc_to.odb
