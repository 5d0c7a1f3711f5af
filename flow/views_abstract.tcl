# ============================================================================
# views_abstract.tcl : LEF abstract of the final block
# ============================================================================

source flow/config.tcl
source $::tech_vars
set_thread_count $::threads

set views_dir $::build_dir/views
file mkdir $views_dir

read_db $::build_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $views_dir/$::design_name.lef

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The abstract obstructs every layer over the whole outline. The keep-out
# holds no cell and no wire on its layers, so those layers are opened there
# for what the SoC places in it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq [lindex $::keepout_layers 0]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "views_abstract.tcl: no keep-out obstruction on [lindex $::keepout_layers 0]"
}
lassign $keepout keep_x0 keep_y0
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
set whole   "RECT  0 0 [string trimright [string trimright [um [$die xMax]] 0] .] [string trimright [string trimright [um [$die yMax]] 0] .] ;"
set outside [list \
    "RECT  0 0 [um [$die xMax]] [um $keep_y0] ;" \
    "RECT  0 [um $keep_y0] [um $keep_x0] [um [$die yMax]] ;"]

set path $views_dir/$::design_name.lef
set file [open $path r]
set lines [split [read $file] "\n"]
close $file
set opened {}
set result {}
set layer ""
foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend result $line
        continue
    }
    if {$layer in $::keepout_layers && [string trim $line] eq $whole} {
        foreach rect $outside {
            lappend result "     $rect"
        }
        lappend opened $layer
        set layer ""
        continue
    }
    lappend result $line
}
if {[lsort $opened] ne [lsort $::keepout_layers]} {
    error "views_abstract.tcl: the keep-out was opened on '$opened' only, of $::keepout_layers"
}
set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file
puts "views_abstract.tcl: keep-out [um $keep_x0] [um $keep_y0] to the die corner opened on $opened"
