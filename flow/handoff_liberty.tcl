source flow/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set checks $::env(HANDOFF_CHECKS)
set view $::env(HANDOFF_LIB)
set reader $::env(HANDOFF_READER)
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

# PORT BUDGETS
# The wrapper passes every port straight to the block, so func.sdc reads on
# it unchanged. Without a clock tree the budgets count from the clock edge.
read_verilog $checks/wrapper.v
link_design handoff_top
read_sdc constraints/func.sdc
write_port_slacks $checks/ports.txt $checks/view_${reader}_$corner.ports
puts "handoff_liberty: $view read back by $reader, [llength [get_lib_pins $library/bsync/*]] pins"
