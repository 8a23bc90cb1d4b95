source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 2_macros

set macros [find_macros]
lassign [box_um [dict get $macros dl1]] - - dl1_right -
lassign [box_um [dict get $macros dl2]] - dl2_bottom - -
lassign [box_um [dict get $macros ctx]] ctx_left ctx_bottom - -
lassign [box_um [dict get $macros seed0]] seed_west_left - seed_west_right seed_top
lassign [box_um [dict get $macros seed1]] seed_east_left - - -
set halo $::env(MACRO_HALO)

proc ports {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

proc span {low high} {
    format "%.2f-%.2f" $low $high
}

# WEST: SAMPLES IN, WITH THE CORE CLOCK AND RESET
# The correlator and matched filter fill the west third under DL2, so the
# samples, clk_core and rst_core_n enter there.
set west [span 60 [expr {$dl2_bottom - $halo}]]
set_io_pin_constraint -region left:$west -pin_names [ports {dec_valid dec_i* dec_q* clk_core rst_core_n}]

# EAST: SAMPLES OUT
# Between the context SRAM and the upper seed row, beside the derotator.
set east [span [expr {$seed_top + $halo}] [expr {$ctx_bottom - $halo}]]
set_io_pin_constraint -region right:$east -pin_names [ports {fft_*}]

# NORTH: MAC PACKETS, CLK_FAB AND ITS RESET
set north [span [expr {$dl1_right + 10}] [expr {$ctx_left - 10}]]
set_io_pin_constraint -region top:$north -pin_names [ports {mac_* clk_fab rst_fab_n}]

# SOUTH: EQUALIZER PORT BETWEEN THE SEED COLUMNS
set south [span [expr {$seed_west_right + 10}] [expr {$seed_east_left - 10}]]
set_io_pin_constraint -region bottom:$south -pin_names [ports {eq_*}]

# SOUTH: TEST PINS WEST OF THE SEED BANKS
# Chain ports go in chain order, west to east, since chains are cut into
# bands from west to east.
set chain_ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_FAB)} {incr chain} {
    lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test [span 60 [expr {$seed_west_left - 60}]]
set_io_pin_constraint -region bottom:$test -pin_names [concat [ports {scan_en test_mode}] $chain_ports]
set_io_pin_constraint -group -order -pin_names $chain_ports

# RELEASED PINS
# Later releases keep the pins of release 1.1: each signal pin goes back to
# its layer and shape in the 1.1 abstract, and a port without one stops the
# stage.
if {$::env(PIN_TABLE) ne ""} {
    set table [open $::env(PIN_TABLE)]
    set placed 0
    foreach line [split [read $table] "\n"] {
        lassign [split $line ","] pin direction use shapes
        if {$line eq "" || [string match "#*" $line] || $pin in {pin SIZE} || $use ne "SIGNAL"} continue
        lassign $shapes layer x0 y0 x1 y1
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $table
    set ports [llength [get_ports *]]
    puts "pins: $placed of $ports ports placed from $::env(PIN_TABLE)"
    if {$placed != $ports} {
        puts "pins: ERROR the table does not place every port"
        exit 1
    }
} else {
    place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
        -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks
}

write_db $::env(FLOW_OUT)/3_pins.odb
write_stage_summary pins
