# ============================================================================
# mdu_func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1250 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]

set_clock_uncertainty -setup 40  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow sets scan_en_free to time shift paths in this mode too, so that
# they get hold repair. Sign-off holds scan_en at 0 here.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Scan shift off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before it
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Load and store ports, south
set execution_in [get_ports -filter "direction == input" {ld0_* ld1_* st_* sd_*}]
set_input_delay  {*}$core -max 500 $execution_in
set_input_delay  {*}$core -min 0   $execution_in

# Forwarding results and store ready, south
set execution_out [get_ports {fwd0_* fwd1_* st_ready}]
set_output_delay {*}$core -max 560 $execution_out
set_output_delay {*}$core -min 0   $execution_out

# Dispatch lookups, north
set_input_delay  {*}$core -max 560 [get_ports disp_*]
set_input_delay  {*}$core -min 0   [get_ports disp_*]

# Predictions and flush, north
set_output_delay {*}$core -max 680 [get_ports {pred_* flush_*}]
set_output_delay {*}$core -min 0   [get_ports {pred_* flush_*}]

# Commit and drain, east
set commit_in [get_ports {cmt_* drn_ready}]
set_input_delay  {*}$core -max 625 $commit_in
set_input_delay  {*}$core -min 0   $commit_in

set drain_out [get_ports -filter "direction == output" drn_*]
set_output_delay {*}$core -max 625 $drain_out
set_output_delay {*}$core -min 0   $drain_out

# Core reset, west
set_input_delay  {*}$core -max 625 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# AHB-Lite, west. Ports are named one by one, because a pattern h* would
# also take hclk.
set ahb_in  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay  {*}$fabric -max 2500 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 2500 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# Scan ports, west, idle in this mode. Chain 7 holds the hclk registers
# and chains 0 to 6 the clk registers, so each port is timed against the
# clock of its own chain.
set core_scan   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$core   -max 625 $core_scan
set_input_delay  {*}$core   -min 0   $core_scan
set_input_delay  {*}$fabric -max 625 $fabric_scan
set_input_delay  {*}$fabric -min 0   $fabric_scan

set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_out [get_ports {scan_out[7]}]
set_output_delay {*}$core   -max 625 $core_scan_out
set_output_delay {*}$core   -min 0   $core_scan_out
set_output_delay {*}$fabric -max 625 $fabric_scan_out
set_output_delay {*}$fabric -min 0   $fabric_scan_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Core to fabric. Every crossing ends in a two-stage hclk synchronizer or
# is handshake data held until its synchronized request is seen, at least
# two hclk cycles (10 ns) after the request leaves. One core period keeps
# each crossing net short and the data far ahead of its request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are unrelated, so the crossing has no hold check. The bound
# above stands in for it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Fabric to core. As above, with two clk cycles (2500 ps) from request to
# capture. One core period leaves the data a full cycle ahead of its
# request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are unrelated, so the crossing has no hold check. The bound
# above stands in for it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
