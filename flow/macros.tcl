source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 1_floorplan

# MACROS BY ROLE
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
array set macro [find_macros]

proc width {inst} { expr {[[$inst getMaster] getWidth] / double($::micron)} }
proc height {inst} { expr {[[$inst getMaster] getHeight] / double($::micron)} }

# Lower left corners go on whole tracks: 0.48 um across, 0.42 um up.
proc put {inst x y orientation} {
    set x [expr {floor($x / 0.48) * 0.48}]
    set y [expr {floor($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "macros: %-28s at %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Every SRAM has its pins on the lower edge in R0, so R0 faces them south and
# MX faces them north. A channel between facing macros holds both halos and
# rows for the registers at their pins.
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# DELAY LINES, NORTH-WEST
put $macro(dl1) $core_left [expr {$core_top - [height $macro(dl1)]}] R0
put $macro(dl2) $core_left [expr {$core_top - [height $macro(dl1)] - $channel - [height $macro(dl2)]}] MX

# CONTEXT, NORTH EDGE EAST OF DL1
# The MAC pins and the clk_fab logic take the gap between DL1 and the context SRAM.
put $macro(ctx) [expr {$core_right - [width $macro(ctx)]}] [expr {$core_top - [height $macro(ctx)]}] R0

# SEED BANKS, SOUTH-EAST
# Two columns of two, pins facing the channel between the rows. The gap
# between the columns takes the south port's pins and its registers.
set column_gap $::env(SEED_COLUMN_GAP)
set seed_width [width $macro(seed0)]
set seed_height [height $macro(seed0)]
set east_column [expr {$core_right - $seed_width}]
set west_column [expr {$east_column - $column_gap - $seed_width}]
set upper_row [expr {$core_bottom + $seed_height + $channel}]
put $macro(seed0) $west_column $upper_row R0
put $macro(seed1) $east_column $upper_row R0
put $macro(seed2) $west_column $core_bottom MX
put $macro(seed3) $east_column $core_bottom MX

foreach role [array names macro] { $macro($role) setPlacementStatus FIRM }

# HALOS
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(FLOW_OUT)/2_macros.odb
write_stage_summary macros
