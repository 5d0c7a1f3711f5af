# ============================================================================
# mdu_shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every core clock port
set core_in  [get_ports -filter "direction == input" {ld0_* ld1_* st_* sd_* disp_* cmt_* drn_* rst_n}]
set core_out [get_ports -filter "direction == output" {st_* fwd0_* fwd1_* pred_* flush_* drn_*}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# AHB-Lite, by name as in functional mode
set ahb_in  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay  {*}$fabric -max 4000 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 4000 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# Scan chains. Chain 7 holds the hclk registers and chains 0 to 6 the clk
# registers.
set core_scan   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan [get_ports {scan_in[7]}]
set_input_delay  {*}$core   -max 4000 $core_scan
set_input_delay  {*}$core   -min 0    $core_scan
set_input_delay  {*}$fabric -max 4000 $fabric_scan
set_input_delay  {*}$fabric -min 0    $fabric_scan

set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_out [get_ports {scan_out[7]}]
set_output_delay {*}$core   -max 4000 $core_scan_out
set_output_delay {*}$core   -min 0    $core_scan_out
set_output_delay {*}$fabric -max 4000 $fabric_scan_out
set_output_delay {*}$fabric -min 0    $fabric_scan_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The clocks stay unrelated in shift mode, and no chain crosses between
# them. Core to fabric keeps the functional bound of one core period, well
# inside two hclk cycles of synchronizer latency (20 ns here).
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are unrelated, so the crossing has no hold check. The bound
# above stands in for it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Fabric to core keeps the same bound, inside two clk cycles (20 ns here)
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are unrelated, so the crossing has no hold check. The bound
# above stands in for it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
