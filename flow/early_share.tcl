source flow/libs.tcl

# LAYOUT AND TIMING
# The DEF is read rather than the database, so that a layout written by an
# older release of the tool can be read too.
read_kit_lef
read_kit_liberty
read_def $::env(SHARE_DEF)
read_spef $::env(SHARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# POWER TABLE
set channel [open $::env(SHARE_POWER)]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "early_share: $::env(SHARE_POWER) is not a power table"
}
set dynamic [dict create]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching
    if {![string is double -strict $internal] || ![string is double -strict $switching]} {
        error "early_share: cannot read '$line'"
    }
    dict set dynamic $name [expr {$internal + $switching}]
}
close $channel

# LEAF ARRIVAL
# Mean arrival of the rising edge of clk_core at the registers' clock pins.
set block [ord::get_db_block]
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {!$count} { error "early_share: no clk_core register pin has an arrival" }
set leaf [expr {$sum / $count}]

# COMBINATIONAL CHARGE BY EARLIEST ARRIVAL
# A cell counts as early when its output can first change within the window
# after the leaf edge. Registers, cells on a clock net, SRAMs and cells
# without timing are left out.
set registers [dict create]
foreach cell [all_registers] { dict set registers [get_full_name $cell] 1 }
set windows {0.3 0.5 0.7}
set early [dict create]
foreach window $windows { dict set early $window 0.0 }
set total 0.0
set untimed 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $registers $name] || [[$inst getMaster] isBlock] || ![dict exists $dynamic $name]} continue
    set clocked 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set power [dict get $dynamic $name]
    set first ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_min_$edge]
            if {$arrival ne "" && abs($arrival) < 1e6 && ($first eq "" || $arrival < $first)} { set first $arrival }
        }
    }
    if {$first eq ""} {
        set untimed [expr {$untimed + $power}]
        continue
    }
    set total [expr {$total + $power}]
    foreach window $windows {
        if {$first <= $leaf + $window} { dict set early $window [expr {[dict get $early $window] + $power}] }
    }
}
if {$total <= 0} { error "early_share: no combinational power found" }
puts [format "early_share: mean leaf arrival %.3f ns on %d clk_core registers" $leaf $count]
puts [format "early_share: combinational %.3f mW timed, %.4f mW without an arrival" [expr {$total * 1e3}] [expr {$untimed * 1e3}]]
foreach window $windows {
    puts [format "early_share: window %.1f ns, %.1f%% of the combinational charge" $window \
        [expr {100 * [dict get $early $window] / $total}]]
}
