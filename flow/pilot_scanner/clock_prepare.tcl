# ----------------------------------------------------------------------------
# clock_prepare.tcl  Clock branches ahead of the tree builder
# ----------------------------------------------------------------------------

# Every main-clock branch starts at the end of one trunk from the clk pad:
# the core branch from a root buffer of its own, the control, search, PN and
# capture branches from their gates. The host clock's always-on branch and
# its link branch start at the host clock mux and the host gate beside it.
# The tree builder is given only the branch nets, so the trunk is never
# buffered again, and clock.tcl balances the branches against each other by
# delay at their roots. ORFS sources this file inside a procedure, so what
# clock.tcl needs afterwards is global.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock: net [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
# Trunk and branch roots
# ----------------------------------------------------------------------------

# At the slow corner a buf_16 stage takes about 0.1 ns and a millimetre of
# Metal4 adds about 0.05 ns to the next, so repeaters stand 700 um apart.
# The branch roots stand together at the clock centre (clock_roots.tcl),
# just west of the partition's clock pin and so near the middle of the main
# clock's loads. A trunk of buf_16 repeaters about 700 um apart runs to it
# from the east clk pad, first west along the pad's row and then south. The
# host clock mux and the host gate stay beside the pad, next to the host_clk
# pad.
source $::env(BLOCK_DIR)/clock_roots.tcl
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set pad_x    $::clock_pad_x
set pad_y    $::clock_pad_y
set centre_x $::clock_centre_x
set centre_y $::clock_centre_y

set step   [expr {700.0 * $dbu}]
set length [expr {abs($pad_x - $centre_x) + abs($pad_y - $centre_y)}]
set stages [expr {int(ceil($length / $step))}]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set input  $pad_net
for {set index 0} {$index < $stages} {incr index} {
    set travel [expr {($index + 1) * $length / $stages}]
    if {$travel <= abs($pad_x - $centre_x)} {
        set x [expr {$pad_x - $travel}]
        set y $pad_y
    } else {
        set x $centre_x
        set y [expr {$pad_y - ($travel - abs($pad_x - $centre_x))}]
    }
    set cell [odb::dbInst_create $block $buffer clock_trunk_buffer_$index]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_trunk_$index]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    set input $output
}
set trunk_net $input

# The core branch gets a root buffer of its own: the registers, memories and
# lockup latches that the pad drives move to it. The gates and the converter
# branch's test input move to the trunk's end, and the host mux stays.
set root [odb::dbInst_create $block $buffer clock_core_root]
$root setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
$root setPlacementStatus PLACED
set core_net [odb::dbNet_create $block clk_core_tree]
$core_net setSigType CLOCK
[$root findITerm A] connect $trunk_net
[$root findITerm X] connect $core_net

foreach iterm [$pad_net getITerms] {
    set cell   [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_dllrq* $master] || [string match RM_IHPSG13_* $master]} {
        $iterm disconnect
        $iterm connect $core_net
    } elseif {[string match *_gate/u_cell [$cell getName]] || [$cell getName] eq "u_clock_reset/u_adc_clock_mux/u_cell"} {
        $iterm disconnect
        $iterm connect $trunk_net
    }
}

# The host clock's always-on registers and latches get a root buffer of
# their own beside the mux, as the core branch has, so that they and the
# host gate's branch each start one cell after the mux.
set host_net  [[[$block findInst u_clock_reset/u_host_clock_mux/u_cell] findITerm X] getNet]
set host_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_host_root]
$host_root setLocation [expr {round($pad_x - 20 * $dbu)}] [expr {round($pad_y - 8 * $dbu)}]
$host_root setPlacementStatus PLACED
set host_tree [odb::dbNet_create $block clk_host_tree]
$host_tree setSigType CLOCK
foreach iterm [$host_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_sdf* $master] || [string match sg13g2_dllrq* $master])} {
        $iterm disconnect
        $iterm connect $host_tree
    }
}
[$host_root findITerm A] connect $host_net
[$host_root findITerm X] connect $host_tree

# The tree builder moves a branch's driving cell to the middle of its loads,
# which would stretch the net from the trunk. The roots and the enable
# registers are legalized where clock_roots.tcl put them, and the roots are
# then held.
dict for {name spot} $::clock_root_spots {
    [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach name [concat clock_core_root clock_host_root [dict keys $::clock_root_spots]] {
    if {[string match clock_*_root $name] || [string match */u_cell $name]} {
        [$block findInst $name] setPlacementStatus FIRM
    }
}
for {set index 0} {$index < $stages} {incr index} {
    [$block findInst clock_trunk_buffer_$index] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Memories and partition
# ----------------------------------------------------------------------------

# The tree builder puts memories and the partition on macro trees of their
# own, clocked well before the registers around them. Their clock pins are
# taken off here. clock.tcl hangs each memory on a sibling of the leaf that
# clocks the registers at its pins, and feeds the partition from the point of
# the search tree that makes its registers arrive with the chip's.
set ::memory_clock_pins {}
foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$memory findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y

        # Registers on the same clock net, nearest first
        set neighbours {}
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[[$load getMTerm] getName] ne "CLK" || ![[$cell getMaster] isCore]} {
                continue
            }
            lassign [$cell getLocation] x y
            lappend neighbours [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$cell getName]]
        }
        set neighbours [lmap entry [lrange [lsort -integer -index 0 $neighbours] 0 23] {lindex $entry 1}]

        lappend ::memory_clock_pins [list [$memory getName] $pin $neighbours]
        $iterm disconnect
    }
}

set partition_pin [[$block findInst u_matched_filter] findITerm clk]
set ::partition_clock_net [[$partition_pin getNet] getName]
$partition_pin disconnect

puts "clock: [llength $::memory_clock_pins] memory clock pins and the partition held back from the tree"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The partition and the memories block most of the core's middle, and the
# tree builder moves tree nodes that fall on them to their edges, which left
# unbuffered leaf wires of 400 to 700 um. Each branch's registers are
# therefore grouped in tiles of 400 um, and each tile gets a tap buffer at
# the middle of its registers. Every tap is fed from the branch root by its
# own line of buf_16 repeaters 700 um apart, first along y out of the
# partition's rows and then along x, and the tree builder builds only the
# small trees under the taps. clock.tcl balances the taps.
set core   [$block getCoreArea]
set tile   [expr {400 * $dbu}]
set ::clock_taps {}
set tree_nets {clk_host_tree clk_link clk_adc adc_clk}

# Memories and the partition leave no upright signal layer free over them
# (Metal2 and Metal4), and the partition no level one either (memories leave
# Metal5). A line whose upright leg would pass right through one, with no
# opening at least 40 um wide beside it on the way, turns round the end of
# it that faces open core, 20 um clear, and its repeaters stand on that
# path, with one at the corner where it turns back. Every stretch between
# two repeaters then has a free route of its estimated length, and clock.tcl
# balances the line as it is routed. Release 1.1 left the turn to global
# routing, which took the lines into the sample buffers' channel round
# buffer 1's east end at three to four times the length that the balance
# had read.
set ::line_obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set level 0
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal5"} {
            set level 1
        }
    }
    set box [$inst getBBox]
    lappend ::line_obstacles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $level]
}
set ::line_clear [expr {20 * $dbu}]

# Obstacles that an upright strip of the clearance's half width round x
# passes right through between two heights, nearest first
proc upright_blocked {x from_y to_y} {
    set low  [expr {min($from_y, $to_y)}]
    set high [expr {max($from_y, $to_y)}]
    set crossed {}
    foreach obstacle $::line_obstacles {
        lassign $obstacle name x0 y0 x1 y1
        if {$x + $::line_clear > $x0 && $x - $::line_clear < $x1 && $low < $y0 && $high > $y1} {
            lappend crossed [list [expr {abs(($from_y < $y0 ? $y0 : $y1) - $from_y)}] $obstacle]
        }
    }
    return [lmap entry [lsort -integer -index 0 $crossed] {lindex $entry 1}]
}

proc level_blocked {y from_x to_x} {
    foreach obstacle $::line_obstacles {
        lassign $obstacle name x0 y0 x1 y1 level
        if {$level && $y > $y0 && $y < $y1 && max($from_x, $to_x) > $x0 && min($from_x, $to_x) < $x1} {
            return 1
        }
    }
    return 0
}

proc path_length {corners} {
    set length 0
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    return $length
}

# Runs of a line: each a list of corners, monotone in x and in y. The upright
# leg goes at the root where it can, as in release 1.1, else at the tap, else
# beside an obstacle on the way.
proc line_runs {name from_x from_y to_x to_y} {
    set clear $::line_clear
    set candidates [list $from_x $to_x]
    foreach obstacle $::line_obstacles {
        lassign $obstacle obstacle_name x0 y0 x1 y1
        foreach x [list [expr {$x0 - 2 * $clear}] [expr {$x1 + 2 * $clear}]] {
            if {$x > min($from_x, $to_x) && $x < max($from_x, $to_x)} {
                lappend candidates $x
            }
        }
    }
    foreach x $candidates {
        if {[llength [upright_blocked $x $from_y $to_y]] == 0
            && ![level_blocked $from_y $from_x $x] && ![level_blocked $to_y $x $to_x]} {
            return [list [list [list $from_x $from_y] [list $x $from_y] [list $x $to_y] [list $to_x $to_y]]]
        }
    }

    # Round the first obstacle, at the end that leaves the shorter line
    lassign [lindex [upright_blocked $from_x $from_y $to_y] 0] obstacle x0 y0 x1 y1
    if {$obstacle eq ""} {
        error "clock: line $name has no free path"
    }
    set turn_y [expr {$from_y > $y1 ? $y1 + $clear : $y0 - $clear}]
    set core [[ord::get_db_block] getCoreArea]
    set best ""
    foreach side_x [list [expr {$x1 + $clear}] [expr {$x0 - $clear}]] {
        set corners [list [list $from_x $from_y] [list $from_x $turn_y] [list $side_x $turn_y] [list $side_x $to_y] \
                         [list $to_x $to_y]]
        if {$side_x < [$core xMin] || $side_x > [$core xMax]
            || [llength [upright_blocked $from_x $from_y $turn_y]] > 0
            || [llength [upright_blocked $side_x $turn_y $to_y]] > 0
            || [level_blocked $turn_y $from_x $side_x] || [level_blocked $to_y $side_x $to_x]} {
            continue
        }
        if {$best eq "" || [path_length $corners] < [path_length $best]} {
            set best $corners
        }
    }
    if {$best eq ""} {
        error "clock: line $name crosses $obstacle and neither end of it is open"
    }
    lassign [lindex $best 2] side_x
    puts [format "clock: line %s turns round the %s end of %s, %.1f um against %.1f um straight" $name \
        [expr {$side_x > $x1 ? "east" : "west"}] $obstacle [expr {[path_length $best] / 1000.0}] \
        [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / 1000.0}]]
    if {($side_x - $from_x) * ($to_x - $side_x) >= 0} {
        return [list $best]
    }
    return [list [lrange $best 0 3] [lrange $best 3 4]]
}

proc point_along {corners travel} {
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$travel <= $step && $step > 0} {
            set share [expr {double($travel) / $step}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set travel [expr {$travel - $step}]
    }
    return [lindex $corners end]
}

proc repeater_line {name input from_x from_y to_x to_y} {
    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_16]
    set runs   [line_runs $name $from_x $from_y $to_x $to_y]
    set places {}
    foreach corners $runs {
        set length [path_length $corners]
        set stages [expr {max(0, int(ceil($length / (700.0 * 1000))) - 1)}]
        for {set index 0} {$index < $stages} {incr index} {
            lappend places [point_along $corners [expr {($index + 1) * $length / ($stages + 1)}]]
        }
        if {$corners ne [lindex $runs end]} {
            lappend places [lindex $corners end]
        }
    }
    set index 0
    foreach place $places {
        lassign $place x y
        set cell [odb::dbInst_create $block $buffer ${name}_buffer_$index]
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_$index]
        $output setSigType CLOCK
        [$cell findITerm A] connect $input
        [$cell findITerm X] connect $output
        set input $output
        incr index
    }
    return $input
}

# The loads of a branch root go through buf_16 stages beside it, at most 8
# to a stage: a gate's 1x output cannot drive the lines' first segments, and
# the root itself may drive 8 at most.
proc fanout_stage {net x y {level 0}} {
    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_16]
    set loads  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 1 || ($level > 0 && [llength $loads] <= 8)} {
        return
    }
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    for {set group 0} {$group < $groups} {incr group} {
        set cell [odb::dbInst_create $block $buffer [$net getName]_fanout_buffer_${level}_$group]
        $cell setLocation $x [expr {$y + ($group + 1) * 3780}]
        $cell setPlacementStatus PLACED
        set output [odb::dbNet_create $block [$net getName]_fanout_${level}_$group]
        $output setSigType CLOCK
        foreach iterm [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]] {
            $iterm disconnect
            $iterm connect $output
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $output
    }
    fanout_stage $net $x $y [expr {$level + 1}]
}

# Below each tap the registers are grouped by halving the longer side of
# their spread until at most 8 remain, and each group gets a buf_4 leaf at its
# middle. Left to itself, the tree builder grew an H-tree of buf_16 stages down
# to 4 registers a leaf, about 0.6 buffers a register, most of the core
# branch's idle clock power. It now builds only the levels above the leaves.
proc halve {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

proc leaf_buffers {net name} {
    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set items  {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match sg13g2_sdf* $master] || [string match sg13g2_dllrq* $master])} {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $x $y $iterm]
        }
    }
    set count 0
    foreach group [halve $items 8] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set leaf [odb::dbInst_create $block $buffer clock_leaf_${name}_$count]
        $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_leaf_$count]
        $output setSigType CLOCK
        foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $output
        }
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $output
        incr count
    }
    return $count
}

set leaf_count 0
foreach {branch root} {
    clk_core_tree clock_core_root
    clk_control   u_clock_reset/u_control_gate/u_cell
    clk_search    u_clock_reset/u_search_gate/u_cell
    clk_pn        u_clock_reset/u_pn_gate/u_cell
    clk_capture   u_clock_reset/u_capture_gate/u_cell
} {
    set net [$block findNet $branch]
    lassign [[$block findInst $root] getLocation] root_x root_y

    set groups {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_sdf* $master] && ![string match sg13g2_dllrq* $master]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set key [expr {($x - [$core xMin]) / $tile}]_[expr {($y - [$core yMin]) / $tile}]
        dict lappend groups $key $iterm
    }
    if {[dict size $groups] < 2} {
        lappend tree_nets $branch
        continue
    }

    dict for {key iterms} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set tap_x [expr {$sum_x / [llength $iterms]}]
        set tap_y [expr {$sum_y / [llength $iterms]}]
        set name  clock_tap_${branch}_$key
        set input [repeater_line clock_line_${branch}_$key $net $root_x $root_y $tap_x $tap_y]

        set tap [odb::dbInst_create $block $buffer $name]
        $tap setLocation $tap_x $tap_y
        $tap setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${branch}_tap_$key]
        $output setSigType CLOCK
        [$tap findITerm A] connect $input
        [$tap findITerm X] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        incr leaf_count [leaf_buffers $output ${branch}_$key]
        lappend ::clock_taps $name
        lappend tree_nets [$output getName]
    }
    fanout_stage $net $root_x $root_y
}

# The host clock's two branches, each a small tree over buf_4 leaves
foreach branch {clk_host_tree clk_link} {
    incr leaf_count [leaf_buffers [$block findNet $branch] $branch]
}
detailed_placement
puts "clock: [llength $::clock_taps] taps, $leaf_count leaves"

# The converter clock leaves the divider's register through an AND gate that
# holds it low in test mode. No repair reaches the register's output, since
# it lies on a clock's path, so that net gets a tree too: left alone it
# carried 0.47 pF with a 2.9 ns edge.
set divided ""
foreach iterm [[$block findInst u_clock_reset/u_adc_clk_and] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]} {
            set divided [[$iterm getNet] getName]
        }
    }
}
if {$divided eq ""} {
    error "clock: no register drives the converter clock gate"
}
lappend tree_nets $divided

# ----------------------------------------------------------------------------
# Tree builder settings
# ----------------------------------------------------------------------------

# Tree wires are estimated as Metal4, the lowest clock routing layer, and the
# builder is given the tap nets and the unbuffered branches alone.
set_wire_rc -clock -layer Metal4
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
