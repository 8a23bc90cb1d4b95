source flow/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set checks $::env(HANDOFF_CHECKS)
set view $::env(HANDOFF_LIB)
set reader $::env(HANDOFF_READER)
set sdc $::env(HANDOFF_SDC)
set grade [string range [file rootname [file tail $sdc]] 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# VIEW ALONE
# The cells' view of the corner is read only for the driving cell of the
# port budgets. No SRAM view is read, so the block is timed by its own view.
lassign [dict get $handoff_views $corner] cell_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $view
set cells [get_lib_cells -quiet */bsync]
if {[llength $cells] != 1} { error "handoff_liberty: $view holds [llength $cells] cells named bsync" }
set library [get_name [get_property $cells library]]

# PINS
# Every port bit of the final netlist is a pin of the view, in the same direction.
set source [open $checks/ports.txt]
set missing {}
foreach line [split [string trim [read $source]] \n] {
    lassign $line port direction
    set pin [get_lib_pins -quiet $library/bsync/$port]
    if {[llength $pin] != 1} {
        lappend missing $port
    } elseif {[get_property $pin direction] ne $direction} {
        lappend missing "$port ([get_property $pin direction], not $direction)"
    }
}
close $source
if {[llength $missing]} { error "handoff_liberty: [llength $missing] ports wrong or missing in $view: [lrange $missing 0 9]" }

# Setup and hold of every port bit, with the drive and load of the SDC and
# then with the weak ones.
proc write_conditions {name} {
    write_port_slacks $::checks/ports.txt $::checks/view_$name.ports
    set_driving_cell -lib_cell $::env(HANDOFF_WEAK_DRIVER) -pin X [all_inputs -no_clocks]
    set_load $::env(HANDOFF_WEAK_LOAD) [all_outputs]
    write_port_slacks $::checks/ports.txt $::checks/view_${name}_weak.ports
}

# The block's own OCV is inside its arcs, so the chip derates them no further.
proc keep_block_arcs {} {
    set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# IDEAL CLOCKS
# The wrapper passes every port straight to the block, so the SDC reads on
# it unchanged. Before the chip's tree the budgets count from the clock
# edge, and the view places the block's registers at its clock tree paths.
read_verilog $checks/wrapper.v
link_design handoff_top
read_sdc $sdc
keep_block_arcs
write_conditions ${reader}_$corner${grade}_ideal

# PROPAGATED CLOCKS
# After the chip's tree, the block's clock pin is reached ahead of the
# chip's registers by the block's mean arrival. Here the pin stays at the
# clock edge and the budgets move instead: an input by the reference
# register's late arrival for setup and its early one for hold, an output
# back by the early arrival for setup and the late one for hold.
set arrivals {}
set source [open $::env(HANDOFF_CLOCKS)]
foreach line [split [string trim [read $source]] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
        error "handoff_liberty: cannot read '$line' in $::env(HANDOFF_CLOCKS)"
    }
    lassign $line clock mean early late
    dict set arrivals $clock [list $early $late]
}
close $source

proc moved_delay {command direction words} {
    set clock ""
    set sides {}
    set plain {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock { set clock [lindex $words [incr index]]; lappend plain $word $clock }
            -max - -min { lappend sides [string range $word 1 end] }
            -reference_pin { error "handoff_liberty: $command with a reference pin in the wrapper" }
            default { if {[string match -* $word]} { lappend plain $word } else { lappend values $word } }
        }
    }
    if {$clock eq "" || [llength $values] != 2} { error "handoff_liberty: cannot move '$command $words'" }
    if {![dict exists $::arrivals $clock]} { error "handoff_liberty: no arrival of $clock in $::env(HANDOFF_CLOCKS)" }
    lassign [dict get $::arrivals $clock] early late
    lassign $values delay objects
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        set shift [expr {$direction eq "input" ? ($side eq "max" ? $late : $early) : ($side eq "max" ? -$early : -$late)}]
        sdc_$command {*}$plain -$side [expr {$delay + $shift}] $objects
    }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} { moved_delay set_input_delay input $args }
proc set_output_delay {args} { moved_delay set_output_delay output $args }
read_sdc $sdc
set_propagated_clock [all_clocks]
keep_block_arcs
write_conditions ${reader}_$corner${grade}_propagated
puts "handoff_liberty: $view read back by $reader under [file tail $sdc], [llength [get_lib_pins $library/bsync/*]] pins"
