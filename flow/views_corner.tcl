# ============================================================================
# views_corner.tcl : parasitics and timing model at one corner
# ============================================================================

source flow/config.tcl
source $::tech_vars
set_thread_count $::threads

set views_dir $::build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner [setting_from_env VIEWS_CORNER ""]
switch -- $corner \
    $::corner_slow { set libs $::libs_slow } \
    $::corner_fast { set libs $::libs_fast } \
    default { error "views_corner.tcl: VIEWS_CORNER must be $::corner_slow or $::corner_fast, not '$corner'" }

foreach lib $libs {
    read_liberty $lib
}
read_db $::build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
set spef $views_dir/${::design_name}_$corner.spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts a clock port's driving cell into every arc, so
# the clock ports are left undriven here and keep their ideal edge
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
read_sdc $::sdc_func

# The model holds the tree's own latency, with no source latency on top
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model \
    -library_name ${::design_name}_$corner \
    -cell_name    $::design_name \
    $views_dir/${::design_name}_$corner.lib

report_checks -path_delay min_max -digits 1 > $::build_dir/reports/views_$corner.txt
