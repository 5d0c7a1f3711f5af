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
