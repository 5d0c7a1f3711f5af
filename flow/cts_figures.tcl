# ============================================================================
# cts_figures.tcl : clock latency figures for the stage summaries
# ============================================================================

# Latencies are the timer's, early and late derates included, so the
# spread is wider than the tree's own by about a tenth of the latency
proc write_clock_figures {summary corners} {
    foreach corner $corners {
        sta::redirect_string_begin
        report_clock_latency -scenes $corner -digits 1
        set text [sta::redirect_string_end]
        set clock ""
        set found 0
        foreach line [split $text "\n"] {
            if {[regexp {^Clock (\S+)} $line -> name]} {
                set clock $name
                set done 0
            } elseif {$clock ne "" && !$done && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
                puts $summary [format "%-28s %12.1f" "latency_${clock}_${corner}_min_ps" $early]
                puts $summary [format "%-28s %12.1f" "latency_${clock}_${corner}_max_ps" $late]
            } elseif {$clock ne "" && !$done && [regexp {^\s*([-0-9.]+) skew$} $line -> spread]} {
                puts $summary [format "%-28s %12.1f" "latency_${clock}_${corner}_spread_ps" $spread]
                set done 1
                incr found
            }
        }
        if {!$found} {
            error "write_clock_figures: no clock latency found at $corner"
        }
    }
}
