source flow/libs.tcl
source flow/handoff_timing.tcl

# Each timing view is written in a session with its own corner alone, since
# with both loaded the fast view takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF)
set checks $::env(HANDOFF_CHECKS)
read_final_corner $corner
set drivers [read_view_sdc $checks/sdc_$corner]

# VIEWS
write_timing_model -library_name bsync_$corner -cell_name bsync $handoff/bsync_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bsync.lef
    write_sdc -no_timestamp $handoff/bsync.sdc
}

# FLAT BLOCK AT THE PORTS
# With the driving cells back, the block is timed under func.sdc as it
# stands, for the read-back of the views.
foreach line $drivers { eval $line }
write_port_slacks $checks/ports.txt $checks/flat_$corner.ports
set channel [open $checks/flat_$corner.clocks w]
foreach clock {clk_core clk_fab} {
    puts $channel "$clock [format %.3f [mean_clock_arrival $clock]]"
}
close $channel
puts "handoff: $corner views written"
