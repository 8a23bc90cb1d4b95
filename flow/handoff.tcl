source flow/libs.tcl

# Each timing view is written in a session with its own corner alone, since
# with both loaded the fast view takes the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters { read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib }
read_db $::env(FLOW_OUT)/final/bsync.odb
read_spef $::env(FLOW_OUT)/final/bsync_$corner.spef

# CONSTRAINTS
# The driving cell would count into every arc of the view, so the SDC of the
# views leaves out the set_driving_cell lines. Its copy of func.sdc reads
# that filtered copy of common.sdc.
set handoff $::env(FLOW_OUT)/handoff
set views_sdc $handoff/views_sdc
file mkdir $views_sdc/constraints
foreach name {func.sdc common.sdc} {
    set source [open constraints/$name]
    set target [open $views_sdc/constraints/$name w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" $line]} { puts $target $line }
    }
    close $source
    close $target
}
set ::clock_tree_built 1
set here [pwd]
cd $views_sdc
read_sdc constraints/func.sdc
cd $here
file delete -force $views_sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name bsync_$corner -cell_name bsync $handoff/bsync_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/bsync.lef
    write_sdc -no_timestamp $handoff/bsync.sdc
}
