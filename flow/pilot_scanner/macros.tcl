# ----------------------------------------------------------------------------
# macros.tcl  Converter, memories and partition of the chip
# ----------------------------------------------------------------------------

# Positions are in core coordinates, on the 0.48 um track pitch in x and the
# 3.78 um row height in y where the packing allows.
# ORFS sources this file inside a procedure: the core origin is global so
# that the procedures below see it.
set core [[ord::get_db_block] getCoreArea]
set ::core_x [expr {[$core xMin] / 1000.0}]
set ::core_y [expr {[$core yMin] / 1000.0}]

proc find_macro {master pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no $master instance matches $pattern"
}

proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
        -orientation $orientation
}

# ----------------------------------------------------------------------------
# Converter and keep-out
# ----------------------------------------------------------------------------

# 400 x 300 um in the southwest corner, facing its pads on the south and west.
# The keep-out holds no cell and no Metal1 to Metal4 signal within 30 um on
# the core side; its digital pins are reached on Metal5 across it.
set converter_width  400.0
set converter_height 300.0
set keep_out         30.0
place_at [find_macro dual_adc *u_dual_adc*] 0 0 R0

# Signals never use Metal1 here, and an obstruction on it would cut the
# supply rails of the rows that cross the band above the converter.
set layers {Metal2 Metal3 Metal4}
keep_out $::core_x [expr {$::core_y + $converter_height}] \
    [expr {$::core_x + $converter_width + $keep_out}] [expr {$::core_y + $converter_height + $keep_out}] $layers
keep_out [expr {$::core_x + $converter_width}] $::core_y \
    [expr {$::core_x + $converter_width + $keep_out}] [expr {$::core_y + $converter_height}] $layers

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------

# From 10 um above the keep-out (y = 340): bank 3, channel B, banks 2 and 1
# back to back, channel A, bank 0 and energy store 1 back to back, the energy
# channel, energy store 0. Banks are 136.97 um tall, stores 191.34 um, and each
# channel is 80 um, so the column ends at y = 1,530.56 of 1,942.92.
set bank  RM_IHPSG13_2P_256x32_c2_bm_bist
set store RM_IHPSG13_1P_512x32_c2_bm_bist
place_at [find_macro $bank  *u_psum_bank3*]    0  340.00 MX
place_at [find_macro $bank  *u_psum_bank2*]    0  556.97 R0
place_at [find_macro $bank  *u_psum_bank1*]    0  703.94 MX
place_at [find_macro $bank  *u_psum_bank0*]    0  920.91 R0
place_at [find_macro $store *u_energy_store1*] 0 1067.88 MX
place_at [find_macro $store *u_energy_store0*] 0 1339.22 R0

# ----------------------------------------------------------------------------
# Sample buffers
# ----------------------------------------------------------------------------

# Buffer 0 on the south edge, buffer 1 above a 150 um channel that holds the
# buffer wrappers and replay, both from x = 720
set buffer RM_IHPSG13_1P_512x64_c2_bm_bist
place_at [find_macro $buffer *u_sample_buffer0*] 720.00   0.00 MX
place_at [find_macro $buffer *u_sample_buffer1*] 720.00 341.34 R0

# ----------------------------------------------------------------------------
# Matched filter partition
# ----------------------------------------------------------------------------

# 1,071.36 x 551.88 um against the east edge, 110 um above buffer 1, with its
# west edge facing the accumulator spine east of the west column
set partition  [find_macro matched_filter *u_matched_filter*]
set core_width [expr {[$core dx] / 1000.0}]
place_at $partition [expr {$core_width - [[[[ord::get_db_block] findInst $partition] getMaster] getWidth] / 1000.0}] \
    642.60 R0

# ----------------------------------------------------------------------------
# Memory halos
# ----------------------------------------------------------------------------

# The memories' NWell reaches 0.225 um beyond their outline and a cell's NWell
# 0.39 um beyond its row, so NW.b1's 1.8 um of PWell between the two needs
# 2.415 um between a memory and the nearest row. A halo of 4 um keeps that
# wherever the rows fall.
set halo 4.0
foreach cell [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$cell getMaster] getName]]} {
        continue
    }
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]

    # Four strips rather than one box over the memory: the global placer
    # counted the whole of a box that touches the sample path fence against
    # the fence's room, and diverged.
    keep_out [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $y0 {}
    keep_out [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}] {}
    keep_out [expr {$x0 - $halo}] $y0 $x0 $y1 {}
    keep_out $x1 $y0 [expr {$x1 + $halo}] $y1 {}
}

# ----------------------------------------------------------------------------
# Sample path fence
# ----------------------------------------------------------------------------

# Metal4 is the only upright signal layer and every memory blocks it, so a
# net that crosses a sample buffer north to south detours around its 785 um.
# The capture logic, the buffer wrappers and replay are held to the channel
# between the buffers and to the area east of the converter's keep-out, which
# their pins face, through global placement (global_place.tcl releases it).
set channel_top  [expr {[[[[ord::get_db_block] findInst [find_macro $buffer *u_sample_buffer1*]] getBBox] yMin] / 1000.0 - $::core_y}]
set channel_foot [expr {[[[[ord::get_db_block] findInst [find_macro $buffer *u_sample_buffer0*]] getBBox] yMax] / 1000.0 - $::core_y}]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set block  [ord::get_db_block]
set region [odb::dbRegion_create $block sample_path]
$region setRegionType EXCLUSIVE
foreach {x0 y0 x1 y1} [list \
    [expr {$converter_width + $keep_out}] 0.0 720.00 340.00 \
    720.00 $channel_foot 1504.90 $channel_top] {
    odb::dbBox_create $region [expr {round(($::core_x + $x0) * $dbu)}] [expr {round(($::core_y + $y0) * $dbu)}] \
        [expr {round(($::core_x + $x1) * $dbu)}] [expr {round(($::core_y + $y1) * $dbu)}]
}
set group [odb::dbGroup_create $region sample_path]
set fenced 0
foreach cell [$block getInsts] {
    if {[regexp {^u_(capture|replay|sample_buffer[01])/} [$cell getName]] && ![[$cell getMaster] isBlock]} {
        $group addInst $cell
        incr fenced
    }
}
puts "macros: $fenced cells fenced to the sample path"
