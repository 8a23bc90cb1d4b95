source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 3_pins

# SCAN FLOPS
# Each reset flop of the netlist becomes its scan twin, which adds SCD (chain
# data) and SCE (shift enable) to the same D, RESET_B, CLK, Q and Q_N.
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

set plain [lmap inst [$block getInsts] { expr {[dict exists $twins [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $plain]} { error "scan_swap: [llength $plain] flops left without scan" }

write_db $::env(FLOW_OUT)/4_scan_swap.odb
write_stage_summary scan_swap
