source flow/libs.tcl
source flow/handoff_timing.tcl

# Each timing view is written in a session with its own corner alone, since
# with both loaded the fast view takes the slow clock-to-output. The views
# come from the session under func.sdc. Each other grade's SDC gets a
# session of its own, which only times the flat block.
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF)
set checks $::env(HANDOFF_CHECKS)
set sdc [file tail $::env(HANDOFF_SDC)]
set grade [string range [file rootname $sdc] 4 end]
read_final_corner $corner
set drivers [read_view_sdc $checks/sdc_$corner$grade "" $sdc]

# REFERENCE REGISTERS
# The registers that the budgets count from, picked as the SDC picked them
# before the driving cells are back.
set references {}
foreach clock {clk_core clk_fab} {
    dict set references $clock [lindex [at_mean_arrival $clock] end]
}

# VIEWS
# The timing view is written into the check folder. The hand-off takes it
# only after its clock tree paths are set to the mean arrival and the margin
# against the flat block is added.
if {$sdc eq "func.sdc"} {
    file mkdir $checks/unbounded
    write_timing_model -library_name bsync_$corner -cell_name bsync $checks/unbounded/bsync_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff/bsync.lef
        write_sdc -no_timestamp $handoff/bsync.sdc
    }
}

# FLAT BLOCK AT THE PORTS
# With the driving cells back, the block is timed under the SDC as it
# stands, for the read-back of the views.
foreach line $drivers { eval $line }
write_port_slacks $checks/ports.txt $checks/flat_$corner$grade.ports

# CLOCK ARRIVALS
# Per clock: the mean arrival at the registers, the reference register's
# early and late arrival, and the rising transition at the clock port.
if {$sdc eq "func.sdc"} {
    set channel [open $checks/flat_$corner.clocks w]
    foreach clock {clk_core clk_fab} {
        set pin [dict get $references $clock]
        puts $channel [format "%s %.3f %.3f %.3f %.3f" $clock [mean_clock_arrival $clock] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property [get_ports $clock] slew_max_rise]]
    }
    close $channel
}

# FLAT BLOCK UNDER WEAK DRIVE
# Data inputs driven by a weaker cell and outputs loaded more, the clock
# ports driven as before.
set_driving_cell -lib_cell $::env(HANDOFF_WEAK_DRIVER) -pin X [all_inputs -no_clocks]
set_load $::env(HANDOFF_WEAK_LOAD) [all_outputs]
write_port_slacks $checks/ports.txt $checks/flat_$corner${grade}_weak.ports
puts "handoff: $corner under $sdc timed[expr {$sdc eq "func.sdc" ? ", views written" : ""}]"
