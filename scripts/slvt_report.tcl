# ============================================================================
# slvt_report.tcl : count SLVT instances in a netlist or database
# ============================================================================

# Input from SLVT_INPUT (.v or .odb). A netlist is linked against SLVT_TOP,
# by default the design's top module.
source flow/config.tcl

proc fail {message} {
    puts "SLVT report: $message"
    exit 2
}

if {![info exists ::env(SLVT_INPUT)] || $::env(SLVT_INPUT) eq ""} {
    fail "SLVT_INPUT names no netlist or database"
}
set input $::env(SLVT_INPUT)
if {![file isfile $input] || ![file readable $input]} {
    fail "cannot read $input"
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

if {[file extension $input] eq ".odb"} {
    if {[catch {read_db $input} message]} {
        fail "cannot read $input: $message"
    }
} else {
    if {[catch {source $::tech_vars} message]} {
        fail "no library view, run the tech stage first: $message"
    }

    # The flow's view leaves SLVT out, so the kit's SLVT cell LEF is read
    # here to let a netlist that holds such cells link at all
    set slvt_lefs [glob -nocomplain $::kit_dir/lef/asap7sc7p5t_28_SL_*.lef]
    if {![llength $slvt_lefs]} {
        fail "no SLVT cell LEF in $::kit_dir/lef"
    }

    set top [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : $::design_name}]
    if {[catch {
        read_lef $::tech_lef
        foreach lef [concat $::cell_lefs $slvt_lefs $::macro_lefs] {
            read_lef $lef
        }
        read_verilog $input
        link_design $top
    } message]} {
        fail "cannot read $input: $message"
    }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$input holds no design"
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

set count(R)     0
set count(L)     0
set count(SL)    0
set count(other) 0
set slvt_instances {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set lib_name [[$master getLib] getName]
    if {[string match *_ASAP7_75t_SL $master_name] || [regexp {_SL_|SLVT} $lib_name]} {
        incr count(SL)
        lappend slvt_instances "[$inst getName] $master_name"
    } elseif {[string match *_ASAP7_75t_L $master_name]} {
        incr count(L)
    } elseif {[string match *_ASAP7_75t_R $master_name]} {
        incr count(R)
    } else {
        incr count(other)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "SLVT report on $input"
puts [format "  %-18s %8d" "instances" [llength [$block getInsts]]]
puts [format "  %-18s %8d" "RVT" $count(R)]
puts [format "  %-18s %8d" "LVT" $count(L)]
puts [format "  %-18s %8d" "macros and other" $count(other)]
puts [format "  %-18s %8d" "SLVT" $count(SL)]
foreach line [lrange $slvt_instances 0 19] {
    puts "    $line"
}
if {[llength $slvt_instances] > 20} {
    puts "    and [expr {[llength $slvt_instances] - 20}] more"
}

if {$count(SL) != 0} {
    puts "SLVT instances: $count(SL), FAIL"
    exit 1
}
puts "SLVT instances: 0, PASS"
