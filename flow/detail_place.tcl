source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 7_scan_stitch

# SPARE CELLS
# Added behind the stitch, which would take the spare flop into a chain, and
# ahead of legalization, which places them.
source flow/spares.tcl

# ELECTRICAL REPAIR
# A buffer at every port, then fan-out, slew and capacitance, which also gives
# scan_en its buffer tree.
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# CLOCK GATES
# Global placement does not pull a gate toward the registers behind it, and
# one gate stood 164 um from them. Each gate is moved to the centre of the
# registers that its output clocks, through the buffers that the repair
# above put on its output, and legalized there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(lgcp|slgcp)_} [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                set out [[$load findITerm X] getNet]
                if {$out eq "NULL"} { set out [[$load findITerm Y] getNet] }
                if {$out ne "NULL"} { lappend queue $out }
                continue
            }
            lassign [$load getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# LEGAL PLACEMENT
# Spare cells are fixed once legal, so that no later legalization moves
# them.
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

write_db $::env(FLOW_OUT)/8_detail_place.odb
write_def $::env(FLOW_OUT)/8_detail_place.def
write_verilog $::env(FLOW_OUT)/8_detail_place.v
write_stage_summary detail_place

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout slew cap} -digits 3 \
    > $::env(FLOW_OUT)/reports/detail_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $::env(FLOW_OUT)/reports/detail_place_ends.rpt
