source flow/libs.tcl
source flow/handoff_timing.tcl

# One line of the constraints is left out, the view is written again and
# the flat block is timed at its ports. Against the views' own run this
# shows whether the line reaches the view and whether it touches a port.
set corner $::env(HANDOFF_CORNER)
set drop $::env(HANDOFF_DROP)
set checks $::env(HANDOFF_CHECKS)
set name ${corner}_[string map {: _ . _} $drop]
read_final_corner $corner
set drivers [read_view_sdc $checks/sdc_$name $drop]

write_timing_model -library_name bsync_$corner -cell_name bsync $checks/exceptions/$name.lib
foreach line $drivers { eval $line }
write_port_slacks $checks/ports.txt $checks/exceptions/$name.ports
puts "handoff_exception: $corner without $drop written"
