# ----------------------------------------------------------------------------
# revision_route.tcl  Revision bit nets guided on Metal1 and Metal2
# ----------------------------------------------------------------------------

# Sourced before every detailed route that may route a revision bit's net.
# The global router has no layer range for one net, and a net whose pins
# fall in two gcells side by side gets a Metal3 guide. Each bit's guides are
# replaced by one Metal1 and one Metal2 guide over the same gcells. The
# detailed router can still leave its guides: what keeps the net on Metal2 is
# the straight wire that revision_place.tcl sets up, and check_revision.py
# reads the routed wires.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set pattern {(^|/)u_revision_id/g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$}
set output_pin {high L_HI low L_LO}
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]

set guided 0
set relocked 0
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> prefix bit side]} {
        continue
    }
    set net [[$inst findITerm [dict get $output_pin $side]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }

    # Gcells of the global route
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        error "revision: [$net getName] has no global route"
    }
    set box [[lindex $guides 0] getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach guide $guides {
        set box [$guide getBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        odb::dbGuide_destroy $guide
    }

    # Metal1 for pin access, Metal2 for the wire
    set pins [odb::dbGuide_create $net $metal1 $metal2 [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $pins setIsConnectedToTerm 1
    odb::dbGuide_create $net $metal2 $metal2 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr guided

    # After the ECO's repairs one load was PLACED again (bit 3's, beside a
    # diode that antenna repair put on another of its inputs), so the loads
    # that revision_place.tcl locked are locked again before each route.
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [$load getPlacementStatus] eq "PLACED"} {
            $load setPlacementStatus LOCKED
            incr relocked
        }
    }
}
if {$guided != 8} {
    error "revision: $guided bit nets guided, 8 expected"
}
puts "revision: $guided bit nets guided on Metal1 and Metal2, $relocked loads locked again"
