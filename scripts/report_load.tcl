# ============================================================================
# report_load.tcl : database, corners and clock networks for reports
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc input_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input_setting $name]
    if {![file isfile $path] || ![file readable $path]} {
        error "$name names $path, which cannot be read"
    }
    return $path
}

# Hold repair names its buffers hold<n>. The hold guard's port branches
# and the useful-skew stage's scan branches are named apart.
set ::hold_buffer_names {
    hold_repair {^hold[0-9]+$}
    port_branch {^port_branch[0-9]*$}
    scan_branch {^scan_branch[0-9]*$}
}

proc write_figure {report name value {format %12.1f}} {
    puts $report [format "%-40s $format" $name $value]
}

# ----------------------------------------------------------------------------
# Database, corners, parasitics and constraints
# ----------------------------------------------------------------------------

# Parasitics are placement or global_route estimates, or a SPEF file that
# each corner reads for itself. The constraints come after them, since the
# port budgets of the SDC take the mean clock arrival of this timing.
proc load_report_database {database corners parasitics} {
    if {$parasitics ni {placement global_route}
        && (![file isfile $parasitics] || ![file readable $parasitics])} {
        error "the parasitics $parasitics are neither placement, global_route nor a readable SPEF file"
    }
    set libraries [dict create \
        $::corner_slow    $::libs_slow \
        $::corner_fast    $::libs_fast \
        $::corner_typical $::libs_typical]
    define_corners {*}$corners
    foreach corner $corners {
        if {![dict exists $libraries $corner]} {
            error "no library view for the corner $corner"
        }
        foreach lib [dict get $libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database

    source $::rc_tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    switch -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        default {
            foreach corner $corners {
                read_spef -corner $corner $parasitics
            }
        }
    }

    # Functional mode as sign-off times it, with scan shift off
    set ::clock_tree_built 1
    set ::scan_en_free     0
    read_sdc $::sdc_func
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks the clock from its port through buffers, inverters and clock gates.
# Returns a dict with:
#   sinks  {pin {group gate}}, group ungated, gated or sram, gate "" or the
#          nearest clock gate above the pin
#   cells  {instance {kind pin}}, kind buffer, inverter or gate, and the
#          input pin that takes the clock
#   loads  buffers and inverters whose output drives nothing (tree dummy
#          loads), also listed in cells
#   other  pins that take the clock but are no sink of it
proc clock_network {clock_name} {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        error "no clock $clock_name in the constraints"
    }
    if {![get_property $clock is_propagated]} {
        error "the clock $clock_name is ideal, so its arrivals are no tree figures"
    }
    set register_pins [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set register_pins $pin 1
    }

    set sinks [dict create]
    set cells [dict create]
    set loads {}
    set other {}
    set queue {}
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {![llength $net]} {
            error "the source [get_full_name $source] of $clock_name drives no net"
        }
        lappend queue [list $net ""]
    }
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock]} {
                dict set sinks $pin [list sram $gate]
                continue
            }
            if {[dict exists $register_pins $pin]} {
                dict set sinks $pin [list [expr {$gate eq "" ? "ungated" : "gated"}] $gate]
                continue
            }
            if {[get_property $inst is_clock_gate]} {
                set kind gate
            } elseif {[get_property $inst is_buffer]} {
                set kind buffer
            } elseif {[get_property $inst is_inverter]} {
                set kind inverter
            } else {
                lappend other $pin
                continue
            }
            if {[dict exists $cells $inst]} {
                error "[get_full_name $inst] is reached twice from $clock_name"
            }
            dict set cells $inst [list $kind $pin]
            set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
            set driven 0
            foreach output $outputs {
                set output_net [$output net]
                if {$output_net ne "NULL"} {
                    lappend queue [list $output_net [expr {$kind eq "gate" ? $inst : $gate}]]
                    incr driven
                }
            }
            if {!$driven} {
                lappend loads $inst
            }
        }
    }
    if {![dict size $sinks]} {
        error "the clock $clock_name reaches no register or SRAM clock pin"
    }
    return [dict create sinks $sinks cells $cells loads $loads other $other]
}
