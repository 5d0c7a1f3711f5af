# ============================================================================
# port_buffers.tcl : one buffer at each signal port, and its report
# ============================================================================

# Sign-off's electrical check asks for a buffer or pad at each port that
# switches. buffer_ports puts one buffer beside each pin but the clocks'.
# The pin's net then carries only that buffer and is held dont_touch, so
# that hold repair, setup repair and their buffer removal leave it as it is
# in every later stage; the database keeps the flag.
proc buffer_signal_ports {buffer_cell} {
    buffer_ports -inputs -outputs -buffer_cell $buffer_cell
    set held 0
    foreach port [get_ports -filter "direction == input || direction == output"] {
        if {[llength [get_clocks -quiet [get_full_name $port]]]} {
            continue
        }
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} {
            continue
        }
        set_dont_touch $net
        incr held
    }
    puts "port_buffers.tcl: $held port nets held dont_touch beside their buffers"
}

# Lists the signal ports, clocks aside, whose net meets anything but one
# buffer. The stage logs carry the count; sign-off judges the ports.
proc report_port_buffers {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    set bare 0
    set total 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [get_clocks -quiet [$bterm getName]]]} {
            continue
        }
        incr total
        set net [$bterm getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lappend loads [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [lindex $loads 0]]} {
            puts $out [format "%-24s %-6s %s" [$bterm getName] [$bterm getIoType] [join $loads " "]]
            incr bare
        }
    }
    close $out
    puts "port_buffers.tcl: $bare of $total signal ports meet logic other than one buffer"
    return $bare
}
