# ----------------------------------------------------------------------------
# hold_fix.tcl  Hold misses of a change mended by spare delay cells
# ----------------------------------------------------------------------------

# Run in openroad with, in the environment:
#   ODB        the routed chip of the change
#   ROUTED     every net that its routing step routed
#   SPARES     the spares that the change took so far
#   SDC        the chip's constraints, for the router
#   SLOW_LIBS, FAST_LIBS  Liberty files of the two corners
#   RCX_RULES  the platform's extraction rules
#   OUT        folder for hold_fix.odb, hold_fix.rpt, routed_nets.txt,
#              spares_used.txt and a folder for each round
# and optionally HOLD_REACH (um, 150), HOLD_ROUNDS (2), and HOLD_MARGIN and
# SETUP_MARGIN, extra uncertainty in ns for bad cases.
#
#   openroad -no_init -no_splash -exit eco/hold_fix.tcl
#
# Each round and each timing session is a session of its own, since a
# session reads one database and one mode's constraints. The delay cells are
# joined in a session of this script with HOLD_STEP set to join.

proc fail {text} {
    puts "FAIL hold_fix: $text"
    exit 1
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts $channel $text
    close $channel
}

proc read_lines {path} {
    set lines {}
    foreach line [split [read_file $path] \n] {
        if {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    return $lines
}

set script    [file normalize [info script]]
set eco_dir   [file dirname $script]
set root      [file dirname $eco_dir]
set delay_cell sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Join step
# ----------------------------------------------------------------------------

# Each miss takes the nearest unused spare delay cell within reach. Its input
# leaves the tie net for the endpoint's net, and a new net joins its output
# to the endpoint pin. A spare is unused while a tie cell of its group alone
# drives its input and its output is open.
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "join"} {
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach $::env(HOLD_REACH)
    set round $::env(HOLD_ROUND)

    proc centre {box} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }

    set free {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group] || [[$inst getMaster] getName] ne $delay_cell} {
            continue
        }
        set tie_net [[$inst findITerm A] getNet]
        set output  [[$inst findITerm X] getNet]
        if {$tie_net eq "NULL" || ($output ne "NULL" && [llength [$output getITerms]] > 1)} {
            continue
        }
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1 || [llength [$tie_net getBTerms]]} {
            continue
        }
        set tie [[lindex $drivers 0] getInst]
        if {![string match spare_${group}_* [$tie getName]]
            || [[$tie getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        lappend free [list $inst $group]
    }
    puts "hold_fix: [llength $free] unused spare delay cells"

    set nets {}
    set spares {}
    set joins {}
    set count 0
    foreach line [read_lines $::env(MISSES)] {
        lassign [split $line " "] inst_name pin_name hold
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
            fail "no pin $inst_name/$pin_name in $::env(DATABASE)"
        }
        set pin "[$inst getName]/$pin_name"
        lassign [centre [$iterm getBBox]] pin_x pin_y

        set best {}
        foreach entry $free {
            lassign $entry spare group
            lassign [centre [$spare getBBox]] x y
            set span [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
            if {$best eq "" || $span < [lindex $best 0]} {
                set best [list $span $spare $group $x $y]
            }
        }
        if {$best eq "" || [lindex $best 0] > $reach} {
            set nearest [expr {$best eq "" ? "none is left" : [format "the nearest is %s at %.1f um" \
                                   [[lindex $best 1] getName] [lindex $best 0]]}]
            fail "no unused spare delay cell within $reach um of $pin ($nearest); mending its hold\
                  would need a new cell"
        }
        lassign $best span spare group x y
        set free [lsearch -all -inline -not -index 0 $free $spare]

        # odb changes no connection of a dont_touch cell or net.
        set old_net [$iterm getNet]
        set tie_net [[$spare findITerm A] getNet]
        set locked {}
        foreach object [list $spare $inst $old_net $tie_net] {
            lappend locked [$object isDoNotTouch]
            $object setDoNotTouch 0
        }
        incr count
        set name eco_hold_${round}_$count
        while {[$block findNet $name] ne "NULL"} {
            incr count
            set name eco_hold_${round}_$count
        }
        set new_net [odb::dbNet_create $block $name]
        [$spare findITerm A] disconnect
        [$spare findITerm A] connect $old_net
        $iterm disconnect
        [$spare findITerm X] connect $new_net
        $iterm connect $new_net
        foreach object [list $spare $inst $old_net $tie_net] value $locked {
            $object setDoNotTouch $value
        }

        lappend nets [$old_net getName] $name [$tie_net getName]
        lappend spares [format "%-24s %-22s group %3d  at %8.2f %8.2f  for hold at %s  (%.1f um from the pin)" \
                            [$spare getName] $delay_cell $group [expr {$x / $dbu}] [expr {$y / $dbu}] $pin $span]
        lappend joins [list [$inst getName] $pin_name [$spare getName] $group [expr {$x / $dbu}] [expr {$y / $dbu}] $span \
                           [$old_net getName] $name [$tie_net getName]]
        puts [format "hold_fix: %s (group %d, %.1f um away) now drives %s from %s, its input taken from %s" \
                  [$spare getName] $group $span $pin [$old_net getName] [$tie_net getName]]
    }

    write_db $::env(OUT_DB)
    write_file $::env(NETS) [join [lsort -unique $nets] \n]
    write_file $::env(SPARES_OUT) [join $spares \n]
    write_file $::env(JOINS) [join $joins \n]
    exit 0
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach name {ODB ROUTED SPARES SDC SLOW_LIBS FAST_LIBS RCX_RULES OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(ODB) $::env(ROUTED) $::env(SPARES) $::env(SDC) $::env(SLOW_LIBS) \
                  $::env(FAST_LIBS) $::env(RCX_RULES)] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}

# The spare grid puts a group within 150 um of every register, so a
# register's nearest delay cell is in reach while its group's is unused.
set settings {HOLD_REACH 150 HOLD_ROUNDS 2 HOLD_MARGIN 0 SETUP_MARGIN 0}
foreach {name value} $settings {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    set kind [expr {$name eq "HOLD_ROUNDS" ? "integer" : "double"}]
    if {![string is $kind -strict $value] || $value < 0} {
        fail "$name $value is not [expr {$kind eq "integer" ? "a whole number" : "a number"}] of zero or more"
    }
    set setting($name) $value
}
set out $::env(OUT)
file delete -force $out
file mkdir $out

# ----------------------------------------------------------------------------
# Delay of the spare delay cell
# ----------------------------------------------------------------------------

# The cell's Liberty tables at each corner, taken at the table point at or
# above the endpoint's slew and the new net's load, so the figure is a bound.
proc liberty_tables {libs cell} {
    foreach lib $libs {
        set text [read_file $lib]
        set start [string first "cell ($cell)" $text]
        if {$start < 0} {
            set start [string first "cell (\"$cell\")" $text]
        }
        if {$start < 0} {
            continue
        }
        set body [string range $text $start [expr {$start + 20000}]]
        set tables {}
        foreach kind {cell_rise cell_fall} {
            set pattern [string map [list KIND $kind] {KIND \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
            if {![regexp $pattern $body -> slews loads values]} {
                fail "no $kind table of $cell in $lib"
            }
            set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row {"}] {, }}]
            set rows [lmap row $rows {lsearch -all -inline -not -exact $row {}}]
            lappend tables [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $rows]
        }
        return $tables
    }
    fail "no Liberty of $libs holds $cell"
}

proc index_above {values value} {
    for {set index 0} {$index < [llength $values] - 1} {incr index} {
        if {[lindex $values $index] >= $value} {
            break
        }
    }
    return $index
}

proc table_bound {tables slew load} {
    set worst 0.0
    foreach table $tables {
        lassign $table slews loads rows
        set value [lindex $rows [index_above $slews $slew] [index_above $loads $load]]
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

set tables(slow) [liberty_tables $::env(SLOW_LIBS) $delay_cell]
set tables(fast) [liberty_tables $::env(FAST_LIBS) $delay_cell]

# The new net runs at most the Manhattan length of the reach, at the
# platform's signal wire capacitance of 0.173 fF/um, with 5 fF for the pin.
set load_bound [expr {$setting(HOLD_REACH) * sqrt(2) * 0.173e-3 + 0.005}]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Every mode at both corners, the three modes of a corner at once, each
# session extracting the database's parasitics itself
proc time_database {database routed folder} {
    global root setting
    file mkdir $folder
    foreach corner {slow fast} {
        set channels {}
        foreach mode {func shift capture} {
            array set ::env [list DATABASE $database TOUCHED $routed LIBS $::env([string toupper $corner]_LIBS) \
                                SDC [file join $root constraints pilot_scanner_$mode.sdc] MODE $mode CORNER $corner \
                                RESULT [file join $folder ${mode}_$corner.txt] \
                                ENDPOINTS [file join $folder ${mode}_${corner}_endpoints.txt] \
                                HOLD_MARGIN $setting(HOLD_MARGIN) SETUP_MARGIN $setting(SETUP_MARGIN)]
            set log [file join $folder ${mode}_$corner.log]
            lappend channels [list $mode [open "|openroad -no_init -no_splash -threads 1 -exit\
                [file join $root eco eco_timing.tcl] >& $log" w] $log]
        }
        foreach entry $channels {
            lassign $entry mode channel log
            if {[catch {close $channel}] || ![file exists [file join $folder ${mode}_${corner}_endpoints.txt]]} {
                puts [exec tail -5 $log]
                fail "timing session $mode $corner stopped, see $log"
            }
        }
    }
    return [read_endpoints $folder]
}

# Worst hold over the sessions, and worst setup and slew by corner
proc read_endpoints {folder} {
    set endpoints {}
    foreach corner {slow fast} {
        foreach mode {func shift capture} {
            foreach line [read_lines [file join $folder ${mode}_${corner}_endpoints.txt]] {
                lassign [split $line " "] inst pin hold setup slew net
                set key "$inst $pin"
                if {![dict exists $endpoints $key]} {
                    dict set endpoints $key [dict create hold $hold where "$mode $corner" net $net \
                                               setup_slow INF setup_fast INF slew_slow 0 slew_fast 0]
                }
                set entry [dict get $endpoints $key]
                if {$hold < [dict get $entry hold]} {
                    dict set entry hold $hold
                    dict set entry where "$mode $corner"
                    dict set entry net $net
                }
                if {$setup ne "INF" && ([dict get $entry setup_$corner] eq "INF" || $setup < [dict get $entry setup_$corner])} {
                    dict set entry setup_$corner $setup
                }
                dict set entry slew_$corner [expr {max([dict get $entry slew_$corner], $slew)}]
                dict set endpoints $key $entry
            }
        }
    }
    return $endpoints
}
proc signed {value} {
    if {$value eq ""} {
        return none
    }
    return [format %+.3f $value]
}

proc least_hold {endpoints} {
    set least {}
    dict for {key entry} $endpoints {
        if {$least eq "" || [dict get $entry hold] < [lindex $least 1]} {
            set least [list $key [dict get $entry hold] [dict get $entry where]]
        }
    }
    return $least
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

unset -nocomplain ::env(SPEF)
set input    $::env(ODB)
set database $input
set routed   [read_lines $::env(ROUTED)]
set spares   [read_lines $::env(SPARES)]
set report   {}
set joined   {}
set first    {}
set round    1
while {1} {
    set folder [file join $out round_$round]
    file mkdir $folder
    write_file [file join $folder routed_nets.txt] [join $routed \n]
    set endpoints [time_database $database [file join $folder routed_nets.txt] [file join $folder timing]]
    if {$round == 1} {
        set first $endpoints
    }
    set misses [dict filter $endpoints script {key entry} {expr {[dict get $entry hold] < 0}}]
    lassign [least_hold $endpoints] least_key least_hold least_where
    puts [format "hold_fix: round %d, %d endpoints of hold paths through %d routed nets, %d with negative hold, least %s ns at %s (%s)" \
              $round [dict size $endpoints] [llength $routed] [dict size $misses] [signed $least_hold] \
              [string map {" " /} $least_key] $least_where]
    lappend report [format "Round %d: %d endpoints of hold paths through %d routed nets, %d with negative hold" \
                        $round [dict size $endpoints] [llength $routed] [dict size $misses]]
    if {![dict size $misses]} {
        break
    }
    if {$round > $setting(HOLD_ROUNDS)} {
        set names [lmap {key entry} $misses {format "%s %+.3f ns" [string map {" " /} $key] [dict get $entry hold]}]
        fail "hold misses remain after the rounds allowed ($setting(HOLD_ROUNDS)): [join $names {, }]"
    }

    # A delay cell goes ahead of a cell pin. The chip's outputs leave
    # through pad cells, whose delay keeps their hold far from a miss.
    dict for {key entry} $misses {
        if {[lindex [split $key " "] 0] eq "port"} {
            fail [format "port %s misses hold by %.3f ns, and the stage joins delay cells ahead of cell pins only" \
                      [lindex [split $key " "] 1] [expr {-[dict get $entry hold]}]]
        }
    }

    # The delay cell delays every path to the pin, so the pin's worst setup
    # slack at each corner must take the cell's delay, with the late derate.
    # The worst miss is joined first, since two misses beside one group
    # compete for its only delay cell.
    set lines {}
    foreach item [lsort -real -index 1 [lmap {key entry} $misses {list $key [dict get $entry hold]}]] {
        set key [lindex $item 0]
        set entry [dict get $misses $key]
        foreach corner {slow fast} {
            set delay [expr {1.05 * [table_bound $tables($corner) [dict get $entry slew_$corner] $load_bound]}]
            set setup [dict get $entry setup_$corner]
            if {$setup ne "INF" && $setup < $delay} {
                fail [format "%s misses hold by %.3f ns, and its setup slack of %.3f ns at the %s corner cannot take\
                              the %.3f ns of a spare delay cell" [string map {" " /} $key] [expr {-[dict get $entry hold]}] \
                          $setup $corner $delay]
            }
        }
        lappend lines "$key [dict get $entry hold]"
        puts [format "hold_fix: %s misses hold by %.3f ns (%s, through %s), setup slack %s ns slow and %s ns fast" \
                  [string map {" " /} $key] [expr {-[dict get $entry hold]}] [dict get $entry where] [dict get $entry net] \
                  [dict get $entry setup_slow] [dict get $entry setup_fast]]
    }
    write_file [file join $folder misses.txt] [join $lines \n]

    # Delay cells joined, then only their nets routed
    array set ::env [list HOLD_STEP join DATABASE $database MISSES [file join $folder misses.txt] \
                        HOLD_REACH $setting(HOLD_REACH) HOLD_ROUND $round OUT_DB [file join $folder joined.odb] \
                        NETS [file join $folder nets.txt] SPARES_OUT [file join $folder spares.txt] \
                        JOINS [file join $folder joins.txt]]
    set log [file join $folder join.log]
    set status [catch {exec openroad -no_init -no_splash -threads 1 -exit $script >& $log}]
    catch {puts [exec grep "^FAIL\\|^hold_fix" $log]}
    if {$status} {
        fail "the join session of round $round stopped, see $log"
    }
    unset ::env(HOLD_STEP)

    array set ::env [list ODB [file join $folder joined.odb] TOUCHED [file join $folder nets.txt] \
                        LIBS $::env(SLOW_LIBS) OUT [file join $folder route]]
    set log [file join $folder route.log]
    if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [file join $eco_dir route_touched.tcl] >& $log}]} {
        puts [exec tail -5 $log]
        fail "routing of round $round stopped, see $log"
    }
    catch {puts [exec grep "violations in the last pass\\|^route_touched: written" $log]}

    set database [file join $folder route route_touched.odb]
    foreach name [read_lines [file join $folder route routed_nets.txt]] {
        if {$name ni $routed} {
            lappend routed $name
        }
    }
    lappend spares {*}[read_lines [file join $folder spares.txt]]
    lappend joined {*}[lmap line [read_lines [file join $folder joins.txt]] {list $round {*}$line}]
    incr round
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# With no miss the routed database is passed on as it is, byte for byte.
set result [file join $out hold_fix.odb]
file copy -force $database $result
if {$database eq $input} {
    puts "hold_fix: no hold miss through the routed nets, database unchanged, copied to $result\
          (sha256 [string range [exec sha256sum $result] 0 15])"
}
write_file [file join $out routed_nets.txt] [join $routed \n]
write_file [file join $out spares_used.txt] [join $spares \n]

if {[llength $joined]} {
    lappend report "" "Spare delay cells joined and nets rerouted:" ""
    lappend report [format "%-5s %-48s %-20s %5s %17s %7s  %s" Round Endpoint Spare Group "Place um" "Away um" \
                        "Nets rerouted"]
    foreach entry $joined {
        lassign $entry number inst pin spare group x y span old_net new_net tie_net
        lappend report [format "%-5d %-48s %-20s %5d %8.2f %8.2f %7.1f  %s" $number $inst/$pin $spare $group $x $y \
                            $span [join [list $old_net $new_net $tie_net] {, }]]
    }
    lappend report "" "Hold slack of the endpoints that missed, worst over modes and corners, ns:" ""
    lappend report [format "%-60s %10s %10s" Endpoint Before After]
    foreach entry $joined {
        set key [join [lrange $entry 1 2] " "]
        set after untimed
        if {[dict exists $endpoints $key]} {
            set after [signed [dict get $endpoints $key hold]]
        }
        lappend report [format "%-60s %10s %10s" [string map {" " /} $key] [signed [dict get $first $key hold]] $after]
    }
} else {
    lappend report "No spare delay cell was joined and no net was routed again."
}
lassign [least_hold $endpoints] least_key least_hold least_where
lappend report "" [format "Least hold slack through the routed nets: %s ns at %s (%s)" [signed $least_hold] \
                       [string map {" " /} $least_key] $least_where]
write_file [file join $out hold_fix.rpt] [join $report \n]
puts [join $report \n]
puts "hold_fix: written $result, [llength $joined] spare delay cells used"
