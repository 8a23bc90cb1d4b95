source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros [find_macros]
set halo $::env(MACRO_HALO)

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($micron)} }]
lassign $core_box core_left core_bottom core_right core_top

# PLACES
set places [macro_places $core_box $macros]
dict for {role place} $places {
    lassign $place x y orientation box
    set inst [dict get $macros $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-5s %-34s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orientation]
}

# FIT
# The places follow the core's corners, so on a smaller core the groups can
# meet. Each rule below is one the plan sets, checked on the placed boxes.
set boxes [dict map {role inst} $macros { box_um $inst }]
proc edge {role side} {
    lindex [dict get $::boxes $role] [dict get {left 0 bottom 1 right 2 top 3} $side]
}
set faults {}
proc expect {holds text} {
    if {!$holds} { lappend ::faults $text }
}
foreach role [dict keys $boxes] {
    lassign [dict get $boxes $role] x0 y0 x1 y1
    expect [expr {$x0 >= $core_left - 1e-6 && $y0 >= $core_bottom - 1e-6 && $x1 <= $core_right + 1e-6 && $y1 <= $core_top + 1e-6}] \
        "$role is not inside the core"
}
set roles [lsort [dict keys $boxes]]
foreach first $roles {
    foreach second [lrange $roles [lsearch $roles $first]+1 end] {
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set apart [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        expect [expr {$apart >= $halo - 1e-6}] [format "%s and %s are %.2f um apart, under the %.0f um halo" $first $second $apart $halo]
    }
}
set mac_channel [expr {[edge ctx left] - [edge dl1 right]}]
expect [expr {$mac_channel >= 2 * $halo + $::env(MAC_CHANNEL_LOGIC) - 1e-6}] \
    [format "the MAC channel between DL1 and the context SRAM is %.2f um" $mac_channel]
set east_room [expr {[edge ctx bottom] - [edge seed1 top]}]
expect [expr {$east_room >= 2 * $halo - 1e-6}] \
    [format "the east edge has %.2f um between the upper seed row and the context SRAM" $east_room]

# No macro in the middle fifth of the core in either direction
set middle [list [expr {$core_left + 0.4 * ($core_right - $core_left)}] [expr {$core_bottom + 0.4 * ($core_top - $core_bottom)}] \
    [expr {$core_right - 0.4 * ($core_right - $core_left)}] [expr {$core_top - 0.4 * ($core_top - $core_bottom)}]]
lassign $middle mx0 my0 mx1 my1
dict for {role box} $boxes {
    lassign $box x0 y0 x1 y1
    expect [expr {$x1 <= $mx0 || $x0 >= $mx1 || $y1 <= $my0 || $y0 >= $my1}] "$role reaches into the middle of the core"
}
puts [format "macros: MAC channel %.2f um, east edge between the seed rows and the context SRAM %.2f um, seed column gap %.2f um" \
    $mac_channel $east_room [expr {[edge seed1 left] - [edge seed0 right]}]]
if {[llength $faults]} {
    foreach fault $faults { puts "macros: ERROR $fault" }
    exit 1
}

# HALOS
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(FLOW_OUT)/2_macros.odb
write_stage_summary macros
