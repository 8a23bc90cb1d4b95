source flow/libs.tcl

# CLOCK ARRIVAL AT EVERY REGISTER
# Latest arrival at the slow corner and earliest at the fast one, with the
# layout's own parasitics, one line a clock pin.
read_kit_corners
read_db $::env(ARRIVAL_BASE).odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(ARRIVAL_BASE)_$corner.spef }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(ARRIVAL_CSV) w]
puts $channel "pin,slow_late_ns,fast_early_ns"
set count 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    puts $channel "[get_full_name $pin],[get_property $pin arrival_max_rise],[get_property $pin arrival_min_rise]"
    incr count
}
close $channel
puts "clock_arrivals: $count clock pins in $::env(ARRIVAL_CSV)"
