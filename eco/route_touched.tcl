# ----------------------------------------------------------------------------
# route_touched.tcl  Routes only an ECO's touched nets, other wires held
# ----------------------------------------------------------------------------

# Run in OpenROAD with, in the environment:
#   ODB      the patched chip database
#   TOUCHED  its touched nets, one database name a line
#   SDC      the chip's constraints, so that clock nets get the clock layers
#   LIBS     slow-corner Liberty files
#   OUT      folder for route_touched.odb, .rpt, _regions.json, _drc.rpt,
#            _antennas.rpt and routed_nets.txt, every net that the step routed
#
#   openroad -no_init -no_splash -threads 4 -exit eco/route_touched.tcl
#
# The router reads once a session which nets are special and which layers it
# may use, so some rounds run in a further session of this script on an
# intermediate database in OUT. BEFORE, ANTENNA_LOG, REVISION_ROUTED and
# DIODE_ROUND pass their state on.

foreach name {ODB TOUCHED SDC LIBS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route_touched: $name is not set"
    }
}
set start_time [clock seconds]
set script [file normalize [info script]]
set flow_dir [file normalize [file join [file dirname $script] .. flow]]
set out $::env(OUT)
file mkdir $out
file delete [file join $out routed_nets.txt]
set_thread_count 4

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wiring as text and shapes
# ----------------------------------------------------------------------------

# A net's wire is read into its path operations, which two identical wires
# share exactly, and into its segments, vias and patches. The decoder keeps
# a patch's offsets to itself, so they are read from the wire's raw data,
# where patches stand in the decoder's order.
proc wire_record {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {{} {} {{} {}}}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    set segments {}
    set vias {}
    set patches {}
    set points {}
    set offsets {}
    set patch_index -1
    set count 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set half  [expr {[$layer getWidth] / 2}]
                set count 0
                lappend operations [list path $opcode [$layer getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set half  [expr {[$layer getWidth] / 2}]
                set junction [$decoder getJunctionValue]
                lassign [dict get $points $junction] last_x last_y
                set last_extension {}
                set count 1
                lappend operations [list junction [$layer getName] $junction [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
                lappend operations [list rule [[$decoder getRule] getWidth]]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set extension {}
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                dict set points [$decoder getJunctionId] [list $x $y]
                lappend operations [list point $x $y $extension]
                if {$count > 0} {
                    lappend segments [list [$layer getName] $last_x $last_y $last_extension $x $y $extension $half]
                }
                set last_x $x
                set last_y $y
                set last_extension $extension
                incr count
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $::odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lappend operations [list via [$via getName]]
                lappend vias [list [$via getName] $last_x $last_y]
                dict set points [$decoder getJunctionId] [list $last_x $last_y]
                if {[$via getTopLayer] eq $layer} {
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$via getTopLayer]
                }
                set half [expr {[$layer getWidth] / 2}]
                set last_extension {}
            } \
            $::odb::dbWireDecoder_RECT {
                if {$patch_index < 0} {
                    set length [$wire length]
                    for {set index 0} {$index < $length} {incr index} {
                        if {([$wire getOpcode $index] & 0x1f) == 14} {
                            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
                            incr index 3
                        }
                    }
                    set patch_index 0
                }
                lassign [lindex $offsets $patch_index] x0 y0 x1 y1
                incr patch_index
                lappend operations [list rect $x0 $y0 $x1 $y1]
                lappend patches [list [$layer getName] [expr {$last_x + $x0}] [expr {$last_y + $y0}] \
                    [expr {$last_x + $x1}] [expr {$last_y + $y1}]]
            } \
            default {
                lappend operations [list opcode $opcode]
            }
    }
    return [list $operations $segments [list $vias $patches]]
}

proc via_object {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    return $via
}

# Rectangles of a record: a segment reaches past each end by its extension,
# or by half its width where it has none
proc record_rectangles {record} {
    lassign $record operations segments other
    lassign $other vias patches
    set rectangles $patches
    foreach segment $segments {
        lassign $segment layer x0 y0 e0 x1 y1 e1 half
        if {$e0 eq ""} {
            set e0 $half
        }
        if {$e1 eq ""} {
            set e1 $half
        }
        if {$x0 > $x1 || $y0 > $y1} {
            lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
        }
        if {$x0 == $x1} {
            lappend rectangles [list $layer [expr {$x0 - $half}] [expr {$y0 - $e0}] [expr {$x1 + $half}] [expr {$y1 + $e1}]]
        } else {
            lappend rectangles [list $layer [expr {$x0 - $e0}] [expr {$y0 - $half}] [expr {$x1 + $e1}] [expr {$y1 + $half}]]
        }
    }
    foreach placed $vias {
        lassign $placed name x y
        foreach box [[via_object $name] getBoxes] {
            lappend rectangles [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $rectangles
}

# Special wiring as text, box by box
proc special_record {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend boxes [list [$swire getWireType] [$via getName] {*}[$box getViaXY] [$box getWireShapeType]]
            } else {
                lappend boxes [list [$swire getWireType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
        }
    }
    return $boxes
}

proc cell_record {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc guide_record {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

# Tcl 8.6 has no dict getdef
proc dict_value {dictionary key fallback} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $fallback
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

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach line [split [read_file $::env(TOUCHED)] \n] {
    set name [string trim $line]
    if {$name eq "" || [lsearch -exact $touched $name] >= 0} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_touched: touched net $name is not in $::env(ODB)"
    }
    if {[$net isSpecial]} {
        error "route_touched: touched net $name is a special net"
    }
    lappend touched $name
}
if {![llength $touched]} {
    error "route_touched: $::env(TOUCHED) names no net"
}

# A revision bit's net keeps to Metal1 and Metal2, so that a change of those
# masks alone switches it. After a switch its new driver stands a tie's width
# beside the load pin's track, and the router, left to the flow's Metal2 to
# Metal5, jogs on Metal3 whatever its guides say. The touched bit nets are
# therefore routed first, in a session of their own on Metal1 and Metal2.
set revision_pattern {(^|/)u_revision_id/g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$}
set revision_nets {}
foreach inst [$block getInsts] {
    if {![regexp $revision_pattern [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] >= 2
            && [lsearch -exact $touched [$net getName]] >= 0} {
            lappend revision_nets [$net getName]
        }
    }
}
set revision_stage [expr {[llength $revision_nets] && ![info exists ::env(REVISION_ROUTED)]}]
if {$revision_stage} {
    set routing $revision_nets
} elseif {[info exists ::env(REVISION_ROUTED)]} {
    set routing {}
    foreach name $touched {
        if {[lsearch -exact $revision_nets $name] < 0} {
            lappend routing $name
        }
    }
} else {
    set routing $touched
}
puts "route_touched: [llength $touched] touched nets, [llength $routing] routed in this session"

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

# Every signal net's wiring, every special net's wiring, and every cell. The
# touched nets' wiring before the first session of this step comes with
# BEFORE from that session.
set records {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set records [$net getName] [wire_record $net]
    }
}
set specials_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        dict set specials_before [$net getName] [special_record $net]
    }
}
set cells_before [cell_record $block]
set originals {}
if {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""} {
    set originals [read_file $::env(BEFORE)]
}
foreach name $touched {
    if {![dict exists $originals $name]} {
        dict set originals $name [dict get $records $name]
    }
}

set antenna_log {}
if {[info exists ::env(ANTENNA_LOG)] && $::env(ANTENNA_LOG) ne ""} {
    set antenna_log [read_file $::env(ANTENNA_LOG)]
}

# A further session of this step on the database as it is now
proc run_again {stage settings} {
    global out touched originals antenna_log script
    set database [file join $out route_touched_$stage.odb]
    write_db $database
    write_file [file join $out route_touched_$stage.txt] [join $touched \n]
    write_file [file join $out route_touched_before.tcl] $originals
    write_file [file join $out route_touched_$stage.log] $antenna_log
    set ::env(ODB)         $database
    set ::env(TOUCHED)     [file join $out route_touched_$stage.txt]
    set ::env(BEFORE)      [file join $out route_touched_before.tcl]
    set ::env(ANTENNA_LOG) [file join $out route_touched_$stage.log]
    foreach {name value} $settings {
        set ::env($name) $value
    }
    puts "route_touched: $stage, a new session on $database"
    exec openroad -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr
    exit
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router rewrites the wires of every net that it reads as a signal net,
# and it also moves neighbours of the nets it routes. Every net that this
# session does not route is therefore made special for the length of the
# routing, with its wiring copied as special wires that the router treats as
# fixed. The net's own wire is detached and kept, because the router deletes
# the wires of special nets too, and its guides are kept aside, because the
# router stops on a special net with guides (DRT-0218).
set held {}
set held_wires {}
set held_guides {}
set held_rectangles {}
proc hold_net {net record} {
    global held held_wires held_guides held_rectangles
    set name [$net getName]
    dict set held_guides $name [guide_record $net]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set tech [ord::get_db_tech]
        set swire [odb::dbSWire_create $net ROUTED]
        set rectangles [record_rectangles $record]
        foreach rectangle $rectangles {
            lassign $rectangle layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
        dict set held_rectangles $name $rectangles
        $wire detach
        dict set held_wires $name $wire
    }
    $net setSpecial
    lappend held $name
}

# The net's own wire and guides come back exactly as they were.
proc release_net {net} {
    global held_wires held_guides
    set name [$net getName]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        error "route_touched: the router wired held net $name"
    }
    if {[dict exists $held_wires $name]} {
        [dict get $held_wires $name] attach $net
    }
    # A net lists its guides newest first, and the router reads them in order.
    foreach guide [lreverse [dict get $held_guides $name]] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
        set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $to_term
    }
}

# A routed net is routed afresh from its pins, so that an old wire that a
# pin left does not stay behind. Its old wire is kept aside until the end.
set routed_wires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {[lsearch -exact $routing $name] < 0} {
        hold_net $net [dict get $records $name]
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set routed_wires $name $wire
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}
puts "route_touched: [llength $held] nets held, [expr {[clock seconds] - $start_time}] s"

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------

# The floorplan made the tracks of flow/lib/tracks.tcl, and the database
# keeps them: Metal1 to Metal5 on the cells' 0.48 by 0.42 um grid.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$grid eq "NULL"} {
        error "route_touched: $layer_name has no tracks"
    }
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set pitch_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]
    set pitch_y [expr {[lindex $lines_y 1] - [lindex $lines_y 0]}]
    if {$pitch_x != round(0.48 * $dbu) || $pitch_y != round(0.42 * $dbu)} {
        error "route_touched: $layer_name tracks at $pitch_x by $pitch_y, not the flow's 0.48 by 0.42 um"
    }
}

# Signal and clock layers as placement set them, then the chip's own layer
# adjustments for global routing. The chip's global-route script does more
# than set them (antenna diodes at the partition among it), so only its
# adjustment lines are taken.
source [file join $flow_dir lib routing.tcl]
set adjustments 0
foreach line [split [read_file [file join $flow_dir pilot_scanner global_route.tcl]] \n] {
    if {[regexp {^set_global_routing_layer_adjustment Metal[1-5] [0-9.]+$} $line]} {
        eval $line
        incr adjustments
    }
}
if {$adjustments != 4} {
    error "route_touched: $adjustments layer adjustments in the chip's global-route script, 4 expected"
}
if {$revision_stage} {
    set_routing_layers -signal Metal1-Metal2 -clock Metal1-Metal2
}

# The flow's detailed route, with the seed of make signoff
set drc_report [file join $out route_touched_drc.rpt]
set route_args [list -output_drc $drc_report -or_seed 7 -droute_end_iter 64 -verbose 1]

# The router reuses the pin access points stored in the database. Those of
# the flow's router crash its write-back once nets are special (signal 11 in
# dbITerm::setAccessPoint), so they are cleared first.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -verbose -congestion_report_file [file join $out route_touched_congestion.rpt]
detailed_route {*}$route_args
puts "route_touched: routed, [expr {[clock seconds] - $start_time}] s"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Held nets are special and carry no wire now, so the checker sees only the
# routed nets.
proc antenna_nets {names} {
    set violating {}
    foreach name $names {
        if {[check_antennas -net $name] > 0} {
            lappend violating $name
        }
    }
    return $violating
}

set stage_name [expr {$revision_stage ? "revision nets routed" : "routed"}]
set violating [antenna_nets $routing]
lappend antenna_log [list $stage_name [llength $violating] $violating]

# First remedy: the router's antenna repair by layer change alone (jumpers
# to a higher layer), within this session since the nets stay as they are
if {[llength $violating]} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    set violating [antenna_nets $routing]
    lappend antenna_log [list "layer change" [llength $violating] $violating]
}

# ----------------------------------------------------------------------------
# Held nets back
# ----------------------------------------------------------------------------

foreach name $held {
    release_net [$block findNet $name]
}

# Held wiring, special wiring and cells exactly as this session found them
set differing {}
foreach name $held {
    set net [$block findNet $name]
    if {[lindex [wire_record $net] 0] ne [lindex [dict get $records $name] 0]} {
        lappend differing $name
    } elseif {[guide_record $net] ne [dict get $held_guides $name]} {
        lappend differing "$name (guides)"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $records [$net getName]]} {
        lappend differing "[$net getName] (a new net)"
    }
}
if {[llength $differing]} {
    error "route_touched: wiring of [llength $differing] held nets changed: [join [lrange $differing 0 9] {, }]"
}
set specials 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        if {![dict exists $specials_before [$net getName]]
            || [special_record $net] ne [dict get $specials_before [$net getName]]} {
            error "route_touched: special wiring of [$net getName] changed"
        }
        incr specials
    }
}
if {$specials != [dict size $specials_before]} {
    error "route_touched: [expr {[dict size $specials_before] - $specials}] special nets lost"
}
if {[cell_record $block] ne $cells_before} {
    error "route_touched: a cell was added, removed, resized or moved"
}

# An untouched net's wiring reaches each of its pins, so that a net that
# gained a pin but is missing from the touched list stops the step. Nets
# without wiring (a pad and its bond pad, joined by abutment) are passed over.
set missed {}
dict for {name rectangles} $held_rectangles {
    if {[lsearch -exact $touched $name] >= 0} {
        continue
    }
    set by_layer {}
    foreach rectangle $rectangles {
        dict lappend by_layer [lindex $rectangle 0] [lrange $rectangle 1 end]
    }
    foreach iterm [[$block findNet $name] getITerms] {
        set reached 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            foreach rectangle [dict_value $by_layer [$layer getName] {}] {
                lassign $rectangle x0 y0 x1 y1
                if {$x0 <= [$box xMax] && [$box xMin] <= $x1 && $y0 <= [$box yMax] && [$box yMin] <= $y1} {
                    set reached 1
                    break
                }
            }
            if {$reached} {
                break
            }
        }
        if {!$reached} {
            lappend missed "$name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $missed]} {
    error "route_touched: [llength $missed] pins of held nets not reached, nets missing from the touched\
        list: [join [lrange $missed 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Held nets in the way
# ----------------------------------------------------------------------------

# A violation that the router cannot clear within its passes lies between a
# routed net and a held one, whose wire it may not move. The held nets that
# its last pass names in a marker are then touched too, and routed afresh
# with the others in a new session, at most twice. A marker that names no
# held net stops the step here.
proc marker_nets {report} {
    set names {}
    foreach line [split [read_file $report] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names $name
            } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst term]} {
                set found [[ord::get_db_block] findInst $inst]
                if {$found ne "NULL" && [set iterm [$found findITerm $term]] ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

set markers [regexp -all -line {^\s*violation type} [read_file $drc_report]]
if {$markers > 0} {
    set round [expr {[info exists ::env(WIDEN_ROUND)] ? $::env(WIDEN_ROUND) + 1 : 1}]
    set widened {}
    foreach name [marker_nets $drc_report] {
        if {[lsearch -exact $held $name] >= 0 && [lsearch -exact $touched $name] < 0} {
            lappend widened $name
        }
    }
    puts "route_touched: $markers routing violations, held nets named in them: [join $widened {, }]"
    if {![llength $widened]} {
        error "route_touched: $markers routing violations that name no held net, see $drc_report"
    }
    if {$round > 2} {
        error "route_touched: $markers routing violations left after two rounds of held nets touched, see $drc_report"
    }
    foreach name $widened {
        lappend touched $name
        dict set originals $name [dict get $records $name]
    }
    lappend antenna_log [list "held nets in the way touched: [join $widened {, }]" 0 {}]
    run_again widen_$round [list WIDEN_ROUND $round]
}

# ----------------------------------------------------------------------------
# Spare diodes
# ----------------------------------------------------------------------------

# Second remedy: the nearest unused spare diode joins each violating net at
# the input pin nearest to it, which also takes the diode from its tie net.
# The routed nets get their old wires back, the diodes are joined, and the
# step runs again in a new session with the tie nets touched too. A spare
# diode is unused while a spare tie cell drives it.
proc pin_distance {iterm x y} {
    set box [$iterm getBBox]
    return [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
}

if {[llength $violating]} {
    set round [expr {[info exists ::env(DIODE_ROUND)] ? $::env(DIODE_ROUND) + 1 : 1}]
    if {$round > 2} {
        error "route_touched: antenna violations left on [join $violating {, }] after two rounds of spare diodes"
    }
    foreach name $routing {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $routed_wires $name]} {
            [dict get $routed_wires $name] attach $net
        }
        if {[lindex [wire_record $net] 0] ne [lindex [dict get $records $name] 0]} {
            error "route_touched: $name did not get its wire back"
        }
    }

    set joined {}
    foreach name $violating {
        set net [$block findNet $name]
        set best {}
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"
                || [lsearch -exact $joined [$inst getName]] >= 0} {
                continue
            }
            set tie_net [[$inst findITerm A] getNet]
            set tie_driven 0
            if {$tie_net ne "NULL"} {
                foreach iterm [$tie_net getITerms] {
                    if {[string match spare_* [[$iterm getInst] getName]]
                        && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                        set tie_driven 1
                    }
                }
            }
            if {!$tie_driven} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set span [pin_distance $iterm $x $y]
                    if {$best eq "" || $span < [lindex $best 0]} {
                        set best [list $span $inst $tie_net]
                    }
                }
            }
        }
        if {$best eq ""} {
            error "route_touched: no unused spare diode for $name"
        }
        lassign $best span diode tie_net

        # odb changes no connection of a dont_touch cell or net.
        set kept {}
        foreach object [list $diode $net $tie_net] {
            lappend kept [$object isDoNotTouch]
            $object setDoNotTouch 0
        }
        [$diode findITerm A] disconnect
        [$diode findITerm A] connect $net
        foreach object [list $diode $net $tie_net] value $kept {
            $object setDoNotTouch $value
        }
        if {[lsearch -exact $touched [$tie_net getName]] < 0} {
            lappend touched [$tie_net getName]
            dict set originals [$tie_net getName] [dict get $records [$tie_net getName]]
        }
        lappend joined [$diode getName]
        puts [format "route_touched: %s joins %s, %.1f um from its input" [$diode getName] $name [expr {$span / $dbu}]]
    }
    lappend antenna_log [list "joined [join $joined {, }]" [llength $violating] $violating]
    run_again diodes_$round [list DIODE_ROUND $round]
}
foreach wire [dict values $routed_wires] {
    odb::dbWire_destroy $wire
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every routed net with two pins or more is one connected piece that reaches
# each pin, and a net left with one pin has no wire. Shapes join where they
# overlap or abut on one layer, and a via's shapes join each other.
proc find_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

proc open_pins {net record} {
    set shapes {}
    set groups {}
    set pieces [list {} [lindex $record 1] [list {} [lindex $record 2 1]]]
    foreach rectangle [record_rectangles $pieces] {
        lappend shapes $rectangle
        lappend groups [llength $groups]
    }
    set group [llength $shapes]
    foreach placed [lindex $record 2 0] {
        lassign $placed name x y
        foreach box [[via_object $name] getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            lappend groups $group
        }
        incr group
    }
    set wiring [llength $shapes]
    set pins {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend groups $pin
        }
        lappend pins $pin
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend groups [$bterm getName]
            }
        }
        lappend pins [$bterm getName]
    }

    set count [llength $shapes]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    set first {}
    for {set index 0} {$index < $count} {incr index} {
        set tag [lindex $groups $index]
        if {[dict exists $first $tag]} {
            set parent([find_root parent $index]) [find_root parent [dict get $first $tag]]
        } else {
            dict set first $tag $index
        }
    }
    for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $shapes $a] layer ax0 ay0 ax1 ay1
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            lassign [lindex $shapes $b] other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                set parent([find_root parent $a]) [find_root parent $b]
            }
        }
    }
    if {$wiring == 0} {
        return $pins
    }
    set root [find_root parent 0]
    set open {}
    for {set index 1} {$index < $wiring} {incr index} {
        if {[find_root parent $index] != $root} {
            lappend open "a piece of wire"
            break
        }
    }
    foreach pin $pins {
        set reached 0
        for {set index $wiring} {$index < $count} {incr index} {
            if {[lindex $groups $index] eq $pin && [find_root parent $index] == $root} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend open $pin
        }
    }
    return $open
}

set after {}
foreach name $touched {
    dict set after $name [wire_record [$block findNet $name]]
}
foreach name $routing {
    set net [$block findNet $name]
    set record [dict get $after $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[llength [lindex $record 0]]} {
            error "route_touched: $name has one pin and keeps a wire"
        }
        continue
    }
    set open [open_pins $net $record]
    if {[llength $open]} {
        error "route_touched: $name is open at [join $open {, }]"
    }
    foreach segment [lindex $record 1] {
        if {[lindex $segment 0] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            error "route_touched: $name has wire on [lindex $segment 0]"
        }
    }
    if {[lsearch -exact $revision_nets $name] >= 0} {
        foreach rectangle [record_rectangles $record] {
            if {[lindex $rectangle 0] ni {Metal1 Via1 Metal2}} {
                error "route_touched: revision net $name has wiring on [lindex $rectangle 0], not Metal1 or Metal2 alone"
            }
        }
    }
}

# The router's own count of violations in its last pass
set markers [regexp -all -line {^\s*violation type} [read_file $drc_report]]
if {$markers > 0} {
    error "route_touched: $markers routing violations, see $drc_report"
}

# Every routed net again with no net special, and the whole chip for the
# record
set violating [antenna_nets $routing]
lappend antenna_log [list "$stage_name, checked with no net held" [llength $violating] $violating]
if {[llength $violating]} {
    error "route_touched: antenna violations on [join $violating {, }]"
}
set chip_antennas [check_antennas -report_file [file join $out route_touched_antennas.rpt]]

# The other touched nets in a new session, the bit nets now held
if {$revision_stage} {
    run_again revision [list REVISION_ROUTED 1]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Each removed and added segment, via and rectangle, matched exactly, so that
# a piece that the new route left in place counts in neither
proc difference {first second} {
    set counts {}
    foreach item $second {
        dict incr counts $item
    }
    set left {}
    foreach item $first {
        if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
            dict incr counts $item -1
        } else {
            lappend left $item
        }
    }
    return $left
}

proc segment_keys {record} {
    set keys {}
    foreach segment [lindex $record 1] {
        lassign $segment layer x0 y0 e0 x1 y1 e1 half
        if {$x0 > $x1 || $y0 > $y1} {
            lassign [list $x1 $y1 $e1 $x0 $y0 $e0] x0 y0 e0 x1 y1 e1
        }
        lappend keys [list $layer $x0 $y0 $e0 $x1 $y1 $e1 $half]
    }
    return $keys
}

proc cut_layer {via_name} {
    foreach box [[via_object $via_name] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            return [[$box getTechLayer] getName]
        }
    }
    error "route_touched: via $via_name has no cut"
}

proc wire_length {record} {
    set length 0
    foreach segment [lindex $record 1] {
        lassign $segment layer x0 y0 e0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

set length_added {}
set length_removed {}
set vias_added {}
set vias_removed {}
set rectangles_added {}
set rectangles_removed {}
set net_rows {}
foreach name $touched {
    set old [dict get $originals $name]
    set new [dict get $after $name]
    foreach {direction first second} [list removed $old $new added $new $old] {
        foreach segment [difference [segment_keys $first] [segment_keys $second]] {
            lassign $segment layer x0 y0 e0 x1 y1
            dict set length_$direction $layer [expr {[dict_value [set length_$direction] $layer 0] \
                + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        foreach via [difference [lindex $first 2 0] [lindex $second 2 0]] {
            dict incr vias_$direction [cut_layer [lindex $via 0]]
        }
        foreach rectangle [difference [record_rectangles $first] [record_rectangles $second]] {
            dict lappend rectangles_$direction [lindex $rectangle 0] [lrange $rectangle 1 end]
        }
    }
    set net [$block findNet $name]
    lappend net_rows [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
        [expr {[wire_length $old] / double($dbu)}] [expr {[wire_length $new] / double($dbu)}] \
        [llength [lindex $old 2 0]] [llength [lindex $new 2 0]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set width [tcl::mathfunc::max 32 {*}[lmap row $net_rows {string length [lindex $row 0]}]]
set lines {}
lappend lines "Touched nets routed by eco/route_touched.tcl"
lappend lines ""
lappend lines "The touched nets before and after routing:"
lappend lines ""
lappend lines [format "%-*s %5s %10s %10s %7s %7s" $width "Net" "Pins" "Wire um" "Wire um" "Vias" "Vias"]
lappend lines [format "%-*s %5s %10s %10s %7s %7s" $width "" "" "before" "after" "before" "after"]
foreach row $net_rows {
    lassign $row name pins old_length new_length old_vias new_vias
    lappend lines [format "%-*s %5d %10.2f %10.2f %7d %7d" $width $name $pins $old_length $new_length $old_vias $new_vias]
}
lappend lines ""
lappend lines "Wire and vias that the touched nets lost and gained (a segment or via left"
lappend lines "exactly in place counts in neither):"
lappend lines ""
lappend lines [format "%-8s %10s %10s" "Layer" "Added um" "Removed um"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend lines [format "%-8s %10.2f %10.2f" $layer [expr {[dict_value $length_added $layer 0] / double($dbu)}] \
        [expr {[dict_value $length_removed $layer 0] / double($dbu)}]]
}
lappend lines ""
lappend lines [format "%-8s %10s %10s" "Cut" "Added" "Removed"]
foreach layer {Via1 Via2 Via3 Via4} {
    lappend lines [format "%-8s %10d %10d" $layer [dict_value $vias_added $layer 0] [dict_value $vias_removed $layer 0]]
}
lappend lines ""
lappend lines "Antenna check of the routed nets, round by round:"
lappend lines ""
lappend lines [format "%-48s %9s  %s" "Round" "Violating" "Nets"]
foreach round $antenna_log {
    lassign $round stage count names
    lappend lines [format "%-48s %9d  %s" $stage $count [join $names {, }]]
}
lappend lines ""
lappend lines "Checks of this session:"
lappend lines ""
lappend lines [format "%-48s %9s" "Router violations in the last pass" $markers]
lappend lines [format "%-48s %9s" "Antenna violations on the whole chip" $chip_antennas]
lappend lines [format "%-48s %9s" "Held signal nets with identical wiring" [llength $held]]
lappend lines [format "%-48s %9s" "Special nets with identical wiring" $specials]
lappend lines [format "%-48s %9s" "Cells, every one unchanged" [llength $cells_before]]
lappend lines [format "%-48s %9s" "Run time of this session, s" [expr {[clock seconds] - $start_time}]]
write_file [file join $out route_touched.rpt] [join $lines \n]
puts [join $lines \n]

# Rectangles by layer in um, for the fill around the changes
proc json_rectangles {rectangles} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set items {}
    foreach rectangle [lsort -unique $rectangles] {
        lappend items "\[[join [lmap value $rectangle {format %.3f [expr {$value / double($dbu)}]}] {, }]\]"
    }
    return "\[[join $items {, }]\]"
}
set entries {}
foreach layer [lsort -unique [concat [dict keys $rectangles_added] [dict keys $rectangles_removed]]] {
    lappend entries [format "    \"%s\": \{\n      \"added\": %s,\n      \"removed\": %s\n    \}" $layer \
        [json_rectangles [dict_value $rectangles_added $layer {}]] \
        [json_rectangles [dict_value $rectangles_removed $layer {}]]]
}
set names [lmap name $touched {format {"%s"} [string map [list \\ \\\\] $name]}]
write_file [file join $out route_touched_regions.json] \
    "\{\n  \"units\": \"um\",\n  \"nets\": \[[join $names {, }]\],\n  \"layers\": \{\n[join $entries ",\n"]\n  \}\n\}"

# Every net that a session of the step routed, held nets in the way and the
# diodes' tie nets included, for the timing of the change
write_db [file join $out route_touched.odb]
write_file [file join $out routed_nets.txt] [join $touched \n]
puts "route_touched: [llength $touched] routed nets listed in [file join $out routed_nets.txt]"
puts "route_touched: written [file join $out route_touched.odb], [expr {[clock seconds] - $start_time}] s"
