# ============================================================================
# cts_load.tcl : database with slow and fast corners
# ============================================================================

proc load_stage_database {path} {
    define_corners $::corner_slow $::corner_fast
    foreach lib $::libs_slow {
        read_liberty -corner $::corner_slow $lib
    }
    foreach lib $::libs_fast {
        read_liberty -corner $::corner_fast $lib
    }
    read_db $path

    # SLVT views are never loaded, and the list bars the rest
    foreach pattern $::dont_use {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }

    source $::rc_tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}
