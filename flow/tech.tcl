# ============================================================================
# tech.tcl : RVT and LVT view of the ASAP7 kit
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

if {![info exists ::env(FLOW_HOME)]} {
    error "tech.tcl: FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set kit_dir  [file normalize [file join $::env(FLOW_HOME) platforms asap7]]
set lib_dir  [file join $kit_dir lib NLDM]
set lef_dir  [file join $kit_dir lef]
set tech_dir [file join $::build_dir tech]
file mkdir $tech_dir

proc resolve_link {path} {
    while {[file type $path] eq "link"} {
        set path [file join [file dirname $path] [file readlink $path]]
    }
    return [file normalize $path]
}

proc only_file {pattern} {
    set found [lsort -unique [lmap path [glob -nocomplain $pattern] {resolve_link $path}]]
    if {[llength $found] != 1} {
        error "tech.tcl: expected one file for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# The kit carries some views twice under two dates, one a link to the
# other, so the newest non-empty file is taken.
proc kit_liberty {group vt corner} {
    set found {}
    foreach path [glob -nocomplain -directory $::lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        set path [resolve_link $path]
        if {[file size $path] > 0} { lappend found $path }
    }
    if {![llength $found]} {
        error "tech.tcl: no $group $vt $corner Liberty in $::lib_dir"
    }
    set path [lindex [lsort -unique $found] end]
    if {[file extension $path] ne ".gz"} { return $path }

    set unpacked [file join $::tech_dir [file rootname [file tail $path]]]
    set packed_in [open $path rb]
    zlib push gunzip $packed_in
    set unpacked_out [open $unpacked wb]
    fcopy $packed_in $unpacked_out
    close $packed_in
    close $unpacked_out
    return $unpacked
}

# Every cell of a flavour carries its suffix (_R, _L). A cell of any other
# flavour, SLVT above all, stops the set-up.
proc cells_of_flavour {path pattern suffix} {
    set in [open $path r]
    set text [read $in]
    close $in
    set names {}
    foreach {match name} [regexp -all -line -inline $pattern $text] {
        if {![string match *_ASAP7_75t_$suffix $name]} {
            error "tech.tcl: $name in [file tail $path] is not a _$suffix cell"
        }
        lappend names $name
    }
    if {![llength $names]} {
        error "tech.tcl: no cells found in [file tail $path]"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Liberty, RVT and LVT only
# ----------------------------------------------------------------------------

set flavours     {LVT L RVT R}
set groups       {AO OA SIMPLE INVBUF SEQ}
set corners      {SS slow TT typical FF fast}
set liberty_cell {^\s*cell\s*\(\s*"?([^\s")]+)}

foreach {corner role} $corners {
    set libs_$role {}
    foreach {vt suffix} $flavours {
        foreach group $groups {
            set path [kit_liberty $group $vt $corner]
            cells_of_flavour $path $liberty_cell $suffix
            lappend libs_$role $path
        }
    }
}
set libs_slow_lvt    [lsearch -all -inline -glob $libs_slow *_LVT_SS_*]
set seq_lib_lvt_slow [lsearch -inline -glob $libs_slow *SEQ_LVT_SS*]

# Macros have one typical view. They are read after the cells, so that the
# cells' ps and fF stay the session's units.
set macro_names {fakeram7_256x32 fakeram7_128x64}
set macro_libs  [lmap name $macro_names {only_file [file join $lib_dir $name.lib]}]
set macro_lefs  [lmap name $macro_names {only_file [file join $lef_dir $name.lef]}]

# ----------------------------------------------------------------------------
# LEF and GDS, R and L cells only
# ----------------------------------------------------------------------------

set tech_lef  [only_file [file join $lef_dir asap7_tech_*.lef]]
set cell_lefs {}
set cell_gds  {}
set masters   {}
foreach {vt suffix} $flavours {
    set lef [only_file [file join $lef_dir asap7sc7p5t_28_${suffix}_*.lef]]
    lappend masters {*}[cells_of_flavour $lef {^MACRO\s+(\S+)} $suffix]
    lappend cell_lefs $lef
    lappend cell_gds [only_file [file join $kit_dir gds asap7sc7p5t_28_${suffix}_*.gds]]
}

# ----------------------------------------------------------------------------
# Cells the flow must not use
# ----------------------------------------------------------------------------

# The fractional sizes are barred as in the platform, to ease pin access.
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from
# the RTL and the scan step. Asynchronous set and reset flops are barred,
# so that an asynchronous reset fails mapping.
set dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFASRHQN*_ASAP7*
    SDF*_ASAP7*
    ICG*_ASAP7*
    *_ASAP7_75t_SL
    *_ASAP7_75t_SRAM
}

# ----------------------------------------------------------------------------
# Cells named to the stages
# ----------------------------------------------------------------------------

set cells {
    flop_cell          DFFHQNx1_ASAP7_75t_L
    scan_flop_swap     {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                        DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
                        DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                        DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                        DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
    clock_gate_cell    ICGx1_ASAP7_75t_L
    lockup_latch_cell  DLLx1_ASAP7_75t_L
    tie_hi_cell        TIEHIx1_ASAP7_75t_R
    tie_lo_cell        TIELOx1_ASAP7_75t_R
    min_buffer_cell    BUFx2_ASAP7_75t_R
    hold_buffer_cell   BUFx2_ASAP7_75t_R
    cts_buffer_cells   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    cts_root_buffer    BUFx16f_ASAP7_75t_L
    port_driver_cell   BUFx4_ASAP7_75t_R
    tap_cell           TAPCELL_ASAP7_75t_R
    endcap_cell        TAPCELL_ASAP7_75t_R
    fill_cells         {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                        DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                        DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
}

foreach {name value} $cells {
    foreach cell $value {
        if {$cell ni $masters} {
            error "tech.tcl: $name names $cell, which is not in the cell LEFs"
        }
    }
}

# ----------------------------------------------------------------------------
# Variables for every stage
# ----------------------------------------------------------------------------

proc write_variable {out name value} {
    puts $out [format "set %-22s %s" ::$name [list $value]]
}

proc write_list {out name values} {
    puts $out "set ::$name \[list \\"
    foreach value $values {
        puts $out "    [list $value] \\"
    }
    puts $out "\]"
}

set out [open [file join $tech_dir tech_vars.tcl] w]
puts $out "# ============================================================================"
puts $out "# tech_vars.tcl : library view, written by flow/tech.tcl"
puts $out "# ============================================================================"
puts $out ""

write_variable $out kit_dir          $kit_dir
write_variable $out site             asap7sc7p5t
write_variable $out tech_lef         $tech_lef
write_list     $out cell_lefs        $cell_lefs
write_list     $out macro_lefs       $macro_lefs
write_list     $out cell_gds         $cell_gds
puts $out ""

write_list     $out libs_slow        [concat $libs_slow $macro_libs]
write_list     $out libs_typical     [concat $libs_typical $macro_libs]
write_list     $out libs_fast        [concat $libs_fast $macro_libs]
write_list     $out macro_libs       $macro_libs
write_list     $out libs_slow_lvt    $libs_slow_lvt
write_variable $out seq_lib_lvt_slow $seq_lib_lvt_slow
puts $out ""

write_variable $out rc_tcl           [file join $kit_dir setRC.tcl]
write_variable $out rcx_rules        [file join $kit_dir rcx_patterns.rules]
write_variable $out make_tracks_tcl  [file join $kit_dir openRoad make_tracks.tcl]
write_variable $out klayout_tech     [file join $kit_dir KLayout asap7.lyt]
write_variable $out klayout_layers   [file join $kit_dir KLayout asap7.lyp]
write_variable $out drc_deck         [file join $kit_dir drc asap7.lydrc]
puts $out ""

write_list     $out dont_use         $dont_use
puts $out ""

foreach {name value} $cells {
    write_variable $out $name [join $value]
}
write_variable $out tie_hi_port      H
write_variable $out tie_lo_port      L
write_variable $out tap_distance_um  25
close $out

puts "tech.tcl: [llength $libs_slow] Liberty files a corner, [llength $cell_lefs] cell LEFs, no SLVT file or cell"
