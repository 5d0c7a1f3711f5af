# ============================================================================
# eco_extract.tcl : parasitics of the routed database, in a process apart
# ============================================================================

# Extraction changes the routed wires it reads (the router's patches go),
# and a detailed route run after it in the same process diverged in run 013.
# The ECO stage therefore reads the parasitics that this process writes.

source flow/config.tcl
source $::tech_vars
set_thread_count $::threads

foreach lib $::libs_slow {
    read_liberty $lib
}
read_db $::build_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules
write_spef $::build_dir/5_route.spef
