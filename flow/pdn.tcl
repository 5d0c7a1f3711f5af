# ============================================================================
# pdn.tcl : followpins, straps, M8 and M9 mesh, macro grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $::power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $::power_net -ground $::ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $::grid_followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $::grid_followpin_width -followpins

foreach {layer strap} [list M5 $::grid_m5_strap M6 $::grid_m6_strap M7 $::grid_m7_strap \
                            M8 $::grid_m8_strap M9 $::grid_m9_strap] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::grid_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::grid_cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs carry their supply as M4 bars. M5 straps over each macro reach
# them and take the core grid's M6 above.
lassign $::grid_macro_m5_strap width pitch offset
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} \
    -halo [lrepeat 4 $::macro_halo_um]
add_pdn_stripe  -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the technology LEF, which stops the
# power analysis
set_layer_rc -layer M8 -resistance $::grid_m8_resistance
set_layer_rc -layer M9 -resistance $::grid_m9_resistance

check_power_grid -net $::power_net
check_power_grid -net $::ground_net
