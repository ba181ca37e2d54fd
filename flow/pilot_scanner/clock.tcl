# ----------------------------------------------------------------------------
# clock.tcl  Chip after the clock tree
# ----------------------------------------------------------------------------

# Memory clock pins join the leaf of the nearest register of their branch
# that has room under the fanout limit of 8, so that each memory is clocked
# with the registers at its pins.
set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
    lassign $entry memory pin neighbours
    set chosen ""
    set fewest 99
    foreach name $neighbours {
        set leaf [[[$block findInst $name] findITerm CLK] getNet]
        set sinks 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks < 8} {
            set chosen $leaf
            break
        }
        if {$sinks < $fewest} {
            set fewest $sinks
            set chosen $leaf
        }
    }
    [[$block findInst $memory] findITerm $pin] connect $chosen
    puts "clock: $memory/$pin on [$chosen getName]"
}

# Port budgets move to the built tree's mean arrival, then setup and hold are
# repaired against them.
constrain_after_tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_slack_summary cts slow
report_slack_summary cts fast
