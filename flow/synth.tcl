# ============================================================================
# synth.tcl : synthesis to the RVT and LVT libraries
# ============================================================================

yosys -import
source flow/config.tcl
source $::tech_vars

set reports_dir $::build_dir/reports
file mkdir $reports_dir

set dont_use_args {}
foreach pattern $::dont_use {
    lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $::libs_slow {
    lappend liberty_args -liberty $lib
}

set lvt_liberty_args {}
foreach lib $::libs_slow_lvt {
    lappend lvt_liberty_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Cells and RTL
# ----------------------------------------------------------------------------

# Cells and macros are black boxes, so the RTL's clock gate and SRAM
# instances resolve to them
foreach lib $::libs_slow {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set rtl_files [lsort [glob -nocomplain $::rtl_dir/*.sv $::rtl_dir/*.v]]
if {![llength $rtl_files]} {
    error "synth.tcl: no RTL in $::rtl_dir"
}
read_slang -D SYNTHESIS --top $::design_name -G ENTRIES=$::entries \
    --keep-hierarchy --ignore-assertions -j $::threads {*}$rtl_files
hierarchy -check -top $::design_name

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

# No state machine recoding and no register merged into a memory read
# port, so every register keeps the RTL's name and encoding
synth -top $::design_name -flatten -nofsm -nordff -run :fine

# Every register has a synchronous reset, and no latch is intended
select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre \
    t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr

# Loops and conflicting drivers stop synthesis, other findings are listed.
# The check runs before mapping, as it cannot trace through library cells.
tee -o $reports_dir/synth_check.txt check
set check_file [open $reports_dir/synth_check.txt r]
set check_text [read $check_file]
close $check_file
if {[regexp -nocase {logic loop|conflicting drivers|multiple drivers} $check_text]} {
    error "synth.tcl: loops or conflicting drivers, see $reports_dir/synth_check.txt"
}

# ----------------------------------------------------------------------------
# Fine synthesis
# ----------------------------------------------------------------------------

# No generic ABC pass and no full-adder map here, so that the one timing
# driven ABC run below sees the whole logic between registers
synth -top $::design_name -flatten -nofsm -nordff -noabc -run fine:check
opt -purge

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Each register takes the name of the bit it holds, which keeps the
# equivalence proof and the scan swap readable
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $::seq_lib_lvt_slow {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraint_file $::build_dir/abc.constr
set constraints [open $constraint_file w]
puts $constraints "set_driving_cell $::synth_input_driver"
puts $constraints "set_load $::synth_output_load_ff"
close $constraints

# Logic maps to LVT alone. Given both flavours, ABC chose between RVT and
# LVT cells of equal area without regard to slack, so the swap to RVT is
# left to slack after routing.
setundef -zero
abc -D $::synth_period_ps -constr $constraint_file {*}$lvt_liberty_args {*}$dont_use_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties, buffers and checks
# ----------------------------------------------------------------------------

splitnets
hilomap -hicell $::tie_hi_cell $::tie_hi_port -locell $::tie_lo_cell $::tie_lo_port
opt_clean -purge
insbuf -buf $::min_buffer_cell A Y

tee -a $reports_dir/synth_check.txt check -mapped
select -assert-none t:\$*

tee -o $reports_dir/synth_stat.txt stat {*}$liberty_args

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $::build_dir/1_synth.v.partial
file rename -force $::build_dir/1_synth.v.partial $::build_dir/1_synth.v
