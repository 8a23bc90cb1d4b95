source flow/libs.tcl

# VIEWS
# Sign-off's power check reads the typical corner, from the platform's copy
# of a Liberty file where it has one.
proc typical_liberty {path} {
    set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $path]
    read_liberty [expr {[file exists $copy] ? $copy : $path}]
}
typical_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters { typical_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }

# DESIGN OF THE STAGE
# Synthesis has ideal clocks and no wires. Placement has ideal clocks and
# wires estimated from the cell positions. The final layout has its tree and
# its extracted parasitics. The layouts are read from their DEF.
set stage $::env(POWER_STAGE)
read_kit_lef
switch $stage {
    synth {
        read_verilog $::env(FLOW_OUT)/synth/bsync.v
        link_design bsync
        read_sdc $::env(FLOW_SDC)
    }
    place {
        read_def $::env(FLOW_OUT)/8_detail_place.def
        set_stage_rc
        estimate_parasitics -placement
        read_sdc $::env(FLOW_SDC)
    }
    final {
        read_def $::env(POWER_FINAL)/bsync.def
        read_spef $::env(POWER_FINAL)/bsync.spef
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
    default { error "stage_power: no stage $stage, only synth, place or final" }
}
set_cmd_units -time ns

# WORKLOAD ACTIVITY
# With gate activity each net's toggles and duty from the workload run on
# this netlist go on its driver, and the data inputs take theirs. With RTL
# activity the RTL run's toggles go on the register, macro and clock gate
# outputs and the data inputs, with a duty of 0.5, and the rest is
# propagated. A pin or port without a count stops the run.
set toggles [dict create]
set channel [open $::env(POWER_TOGGLES)]
gets $channel header
if {$header ni [list "signal\ttoggles\tdensity_per_s" "signal\ttoggles\tdensity_per_s\tduty"]} {
    error "stage_power: $::env(POWER_TOGGLES) has no toggle header"
}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] signal count density duty
    if {$duty eq ""} { set duty 0.5 }
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
        error "stage_power: cannot read '$line'"
    }
    dict set toggles $signal [list [expr {$density * 1e-9}] $duty]
}
close $channel

proc plain_name {object} { string map {\\ {}} [get_full_name $object] }

set annotated 0
set missing {}
proc annotate {pin key} {
    global toggles annotated missing
    if {[dict exists $toggles $key]} {
        lassign [dict get $toggles $key] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    } else {
        lappend missing $key
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[dict exists $toggles $name]} {
        lassign [dict get $toggles $name] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
    } else {
        lappend missing $name
    }
}

set mode $::env(POWER_ACTIVITY)
set sequential [dict create]
foreach cell [all_registers -cells] { dict set sequential [plain_name $cell] 1 }
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [plain_name $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$mode eq "gate"} {
        foreach pin $outputs {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && $net ne "NULL"} { annotate $pin [plain_name $net] }
        }
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        foreach pin $outputs { annotate $pin $name.[get_property $pin lib_pin_name] }
    } elseif {$master in $macro_masters} {
        foreach pin $outputs { annotate $pin $name.[get_property $pin lib_pin_name] }
    } elseif {[dict exists $sequential $name]} {
        regsub {\$_.*$} $name {} register
        foreach pin $outputs { annotate $pin $register }
    }
}
puts "stage_power: $stage $mode activity, $annotated pins and ports annotated"
if {[llength $missing]} {
    error "stage_power: [llength $missing] pins or ports have no workload count, [lrange $missing 0 4] first"
}

# POWER OF EACH INSTANCE
set out $::env(POWER_OUT)/$::env(POWER_NAME)
file mkdir [file dirname $out]
report_power -digits 4 > $out.rpt
set scene [sta::cmd_scene]
set channel [open $out.tsv.part w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    puts $channel [join [list [plain_name $cell] [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]] \t]
}
close $channel
file rename -force $out.tsv.part $out.tsv
write_verilog $out.v

lassign [sta::design_power $scene] internal switching leakage total
puts [format "stage_power: %s total %.3f mW internal %.3f switching %.3f leakage %.4f" \
    $stage [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
