# ----------------------------------------------------------------------------
# clock_roots.tcl  Root gates and gate enables at their clock roots
# ----------------------------------------------------------------------------

# The main clock's root gates stand together at the clock centre, just west
# of the partition's clock pin, and the host gate beside the host clock mux
# at the clk pad. A root gate's clock arrives ahead of the balance stages,
# so its enable has about 1 ns less than a register-to-register path. The
# enable registers of the control and host gates therefore stand beside
# their gates, and global placement puts their logic around them.
#
# Sourced before global placement, where the cells are held, and again by
# clock_prepare.tcl after placement. ORFS sources this file inside a
# procedure, so the spots that clock_prepare.tcl reads are global.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

lassign [[[$block findInst u_pad_clk] findITerm p2c] getAvgXY] found ::clock_pad_x ::clock_pad_y
lassign [[[$block findInst u_matched_filter] findITerm clk] getAvgXY] found ::clock_centre_x ::clock_centre_y
set ::clock_centre_x [expr {$::clock_centre_x - 40 * $dbu}]

# Gates 8 um apart northwards from the centre, the host mux 20 um in from
# the clk pad's pin and the host gate 20 um further west
set ::clock_root_spots {}
set offset 0
foreach name {u_clock_reset/u_search_gate/u_cell u_clock_reset/u_pn_gate/u_cell
              u_clock_reset/u_capture_gate/u_cell u_clock_reset/u_control_gate/u_cell} {
    set offset [expr {$offset + 8 * $dbu}]
    dict set ::clock_root_spots $name [list $::clock_centre_x [expr {$::clock_centre_y + $offset}]]
}
dict set ::clock_root_spots u_clock_reset/u_host_clock_mux/u_cell \
    [list [expr {$::clock_pad_x - 20 * $dbu}] $::clock_pad_y]
dict set ::clock_root_spots u_clock_reset/u_host_gate/u_cell \
    [list [expr {$::clock_pad_x - 40 * $dbu}] $::clock_pad_y]

# Enable registers 25 um west of their gates, found by name since synthesis
# appends the register's kind
set enables {
    control_enable u_clock_reset/u_control_gate/u_cell
    host_enable    u_clock_reset/u_host_gate/u_cell
}
dict for {register gate} $enables {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "u_clock_reset/${register}*" [$inst getName]]
            && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock: [llength $found] registers match u_clock_reset/$register"
    }
    lassign [dict get $::clock_root_spots $gate] x y
    dict set ::clock_root_spots [[lindex $found 0] getName] [list [expr {$x - 25 * $dbu}] $y]
}

dict for {name spot} $::clock_root_spots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock: no instance $name"
    }
    lassign $spot x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
}
puts "clock: [dict size $::clock_root_spots] root cells held at their clock roots"
