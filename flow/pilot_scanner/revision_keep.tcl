# ----------------------------------------------------------------------------
# revision_keep.tcl  Revision tie pairs held through the flow
# ----------------------------------------------------------------------------

# Each bit of revision_id has a tiehi and a tielo, and the bit's net joins one
# of them to the IDENT byte logic. The floorplan step would remove the open
# tie as dead logic and replace the other by a new tie at each load
# (repair_tie_fanout), so both cells and their nets are marked dont_touch
# here, ahead of both. Sourced as PRE_FLOORPLAN_TCL.
set block [ord::get_db_block]
set pattern {(^|/)u_revision_id/g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$}
set masters {high sg13g2_tiehi low sg13g2_tielo}

# ----------------------------------------------------------------------------
# Pairs by bit
# ----------------------------------------------------------------------------

set ties {}
foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> prefix bit side]} {
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $masters $side]} {
        error "revision: [$inst getName] is a [[$inst getMaster] getName]"
    }
    dict set ties $bit $side $inst
}
if {[dict size $ties] != 8} {
    error "revision: [dict size $ties] bits found in the netlist, 8 expected"
}

# ----------------------------------------------------------------------------
# Pass-through buffers
# ----------------------------------------------------------------------------

# Synthesis puts a buf_1 between each tie and the revision port of the
# wrapper. The flow removes such buffers after tie repair, but not on a
# dont_touch net, so they go first and the bit's net runs from the tie to its
# logic. remove_buffers strips every buffer of the design when no name
# matches, so the names are looked up first.
set buffers {}
dict for {bit pair} $ties {
    dict for {side inst} $pair {
        set net [[$inst findITerm [expr {$side eq "high" ? "L_HI" : "L_LO"}]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [[$cell getMaster] isCore]
                && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend buffers [$cell getName]
            }
        }
    }
}
if {[llength $buffers] > 0} {
    if {[llength [get_cells $buffers]] != [llength $buffers]} {
        error "revision: pass-through buffers not found by name"
    }
    remove_buffers {*}$buffers
}

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

set driven 0
dict for {bit pair} $ties {
    set drivers 0
    dict for {side inst} $pair {
        set_dont_touch [get_cells [$inst getName]]
        set net [[$inst findITerm [expr {$side eq "high" ? "L_HI" : "L_LO"}]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr drivers
                break
            }
        }
        if {![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
            error "revision: [$inst getName] or [$net getName] not marked"
        }
    }
    if {$drivers != 1} {
        error "revision: bit $bit has $drivers ties with loads, 1 expected"
    }
    incr driven
}
puts "revision: $driven tie pairs and their nets held dont_touch"
