# KIT VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Sign-off reads the OpenROAD platform's copy of a LEF where it has one, and
# its technology LEF names other via rules than the kit's. The layout takes
# the same files, or sign-off cannot read its DEF.
proc platform_lef {kit_path} {
    set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/[file tail $kit_path]
    expr {[file exists $copy] ? $copy : $kit_path}
}

proc read_kit_lef {} {
    global kit macro_masters
    read_lef [platform_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    read_lef [platform_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
    foreach master $macro_masters { read_lef [platform_lef $kit/sg13g2_sram/lef/$master.lef] }
}

proc read_kit_liberty {} {
    global kit macro_masters
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters { read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
}

# WIRE AND VIA RESISTANCE
# Timing repair from the clock tree on takes each cut layer's resistance
# from the technology LEF, as sign-off's extraction does. Placement and the
# tree builder keep the platform's value, a tenth of it.
# set_layer_rc takes kilohms, the database ohms.
proc kit_cut_resistance {} {
    global kit
    set lef [open [platform_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]]
    set cuts {}
    set layer ""
    set type ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> found]} {
            set type $found
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            set layer ""
            set type ""
        }
    }
    close $lef
    if {![dict size $cuts]} { error "kit_cut_resistance: the technology LEF gives no cut resistance" }
    return $cuts
}

proc set_platform_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc set_stage_rc {} {
    set_platform_rc
    set tech [ord::get_db_tech]
    dict for {name ohms} [kit_cut_resistance] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "set_stage_rc: no layer $name in the database" }
        set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        $layer setResistance $ohms
    }
}

# GLOBAL-ROUTE ESTIMATE BY CORNER
# The global routes' estimate takes the values that scripts/rc_fit.py fitted
# to a routed layout's extraction, one set a corner. The layout tool prices
# both corners wrongly when set_layer_rc -corner gives them different
# values, so a set is applied to the whole session before each repair and
# report at its corner: setup at the slow corner and hold at the fast one.
source flow/rc_calibration.tcl

proc set_corner_rc {corner} {
    global rc_calibration
    if {![dict exists $rc_calibration $corner]} { error "set_corner_rc: no calibration for the $corner corner" }
    set_stage_rc
    dict for {layer values} [dict get $rc_calibration $corner] {
        if {[llength $values] == 2} {
            set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
        } else {
            set_layer_rc -via $layer -resistance $values
        }
    }
}

proc estimate_at {corner} {
    set_corner_rc $corner
    estimate_parasitics -global_routing
}

# A stage starts from the previous stage's database.
proc read_stage {name} {
    read_kit_liberty
    read_db $::env(FLOW_OUT)/$name.odb
    read_sdc $::env(FLOW_SDC)
    set_platform_rc
}

# HOLD IN BOTH MODES
# Hold is repaired in the functional mode and then under the shift mode's
# constraints in the same session. Reading an SDC over another defines both
# clocks anew and sets every constraint again.
proc read_mode {mode} {
    read_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $::env(FLOW_SDC)}]
    set_propagated_clock [all_clocks]
}

proc worst_hold_modes {} {
    set func [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_mode shift
    set shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
    read_mode func
    puts [format "hold: worst %.3f ns functional, %.3f ns shift" $func $shift]
    expr {min($func, $shift)}
}

# The margin is derived in the plan, so the repair must add nothing of its
# own at ends that already meet it. The layout tool's option for that comes
# from LAYOUT_HOOKS; without it the tool padded ends that met the margin
# narrowly, 1,546 cells in one ECO (r70).
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc repair_hold_modes {margin} {
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    read_mode shift
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
    read_mode func
}

# Role of each SRAM by its wrapper's instance name: dl1, dl2, ctx, and seed0
# to seed3 by bank number (u_seeds.g_bank[N].u_seed).
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[regexp {(^|\.)u_(dl[12]|ctx)(\.|$)} $name -> - role]} {
            dict set found $role $inst
        } elseif {[regexp {\[([0-3])\\?\]\.u_seed\.} $name -> bank]} {
            dict set found seed$bank $inst
        } else {
            error "find_macros: $name has no place in the floorplan"
        }
    }
    foreach role {dl1 dl2 ctx seed0 seed1 seed2 seed3} {
        if {![dict exists $found $role]} { error "find_macros: no instance for $role" }
    }
    return $found
}

# Bounding box of an instance in microns: {x0 y0 x1 y1}.
proc box_um {inst} {
    set box [$inst getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($micron)} }
}

proc master_size_um {inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

# MACRO PLACES
# Where the floorplan puts each SRAM in a core {left bottom right top}, as
# role -> {x y orientation box}, in microns. The macro stage places them so,
# and the pin stage works out the same places on the reference outline.
# Every SRAM has its pins on its lower edge, so R0 faces them south and MX
# faces them north. A channel between facing macros holds both halos and
# rows for the registers at their pins. Lower left corners go on whole
# tracks: 0.48 um across, 0.42 um up.
proc macro_places {core macros} {
    lassign $core left bottom right top
    set channel $::env(MACRO_CHANNEL)
    foreach role {dl1 dl2 ctx seed0} {
        lassign [master_size_um [dict get $macros $role]] width($role) height($role)
    }

    # Delay lines in the north-west corner, DL2 under DL1
    set places [dict create]
    dict set places dl1 [list $left [expr {$top - $height(dl1)}] R0]
    dict set places dl2 [list $left [expr {$top - $height(dl1) - $channel - $height(dl2)}] MX]

    # Context SRAM in the north-east corner
    dict set places ctx [list [expr {$right - $width(ctx)}] [expr {$top - $height(ctx)}] R0]

    # Seed banks in two columns of two in the south-east corner
    set east_column [expr {$right - $width(seed0)}]
    set west_column [expr {$east_column - $::env(SEED_COLUMN_GAP) - $width(seed0)}]
    set upper_row [expr {$bottom + $height(seed0) + $channel}]
    dict set places seed0 [list $west_column $upper_row R0]
    dict set places seed1 [list $east_column $upper_row R0]
    dict set places seed2 [list $west_column $bottom MX]
    dict set places seed3 [list $east_column $bottom MX]

    dict map {role place} $places {
        lassign $place x y orientation
        set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
        set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
        lassign [master_size_um [dict get $macros $role]] size_x size_y
        list $x $y $orientation [list $x $y [expr {$x + $size_x}] [expr {$y + $size_y}]]
    }
}

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# both. The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set corner_views {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

proc read_kit_corners {} {
    global kit macro_masters corner_views
    define_corners {*}[lmap {corner cells macros} $corner_views { set corner }]
    foreach {corner cells macros} $corner_views {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach master $macro_masters { read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macros.lib }
    }
}

# The extraction rules hold one nominal model. The corners scale it as
# sign-off's extraction does: the capacitance 12% up at the slow corner and
# 12% down at the fast one, the resistance nominal at both. Up to release
# 1.5 the resistance was scaled too, which read the fast corner's wires
# faster than sign-off does.
set corner_rc {slow 1.12 fast 0.88}

proc extract_corners {base} {
    global corner_rc
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $base.spef
    foreach {corner scale} $corner_rc {
        exec python3 scripts/scale_spef.py --resistance 1.0 --capacitance $scale $base.spef ${base}_$corner.spef
        read_spef -corner $corner ${base}_$corner.spef
    }
}

# A stage behind the clock tree times the propagated tree at both corners.
# The SDC is read once the wires have parasitics, because the port budgets
# then count from the tree's mean arrival, and a reference pin once set
# cannot be replaced in the same session.
proc read_stage_corners {name {parasitics placement}} {
    read_kit_corners
    read_db $::env(FLOW_OUT)/$name.odb
    set_stage_rc
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } else {
        foreach {corner spef} $parasitics { read_spef -corner $corner $spef }
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# FINAL DATABASE AT ONE CORNER
# One corner a session, as sign-off times them. The parasitics are the
# ECO's, extracted at the kit's via resistance as every stage from the clock
# tree's repair on now sees it (release 1.4.1 extracted the final layout a
# second time for this). The typical corner takes the nominal parasitics. The SRAMs' fast view is characterized at -55 C, the cells' at
# -40 C.
set final_views {
    slow {slow_1p08V_125C slow_1p08V_125C _slow}
    typ {typ_1p20V_25C typ_1p20V_25C ""}
    fast {fast_1p32V_m40C fast_1p32V_m55C _fast}
}

proc read_final_corner {corner} {
    global kit macro_masters final_views
    lassign [dict get $final_views $corner] cell_view macro_view spef_suffix
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    foreach master $macro_masters { read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib }
    read_db $::env(FLOW_OUT)/final/bsync.odb
    read_spef $::env(FLOW_OUT)/final/bsync$spef_suffix.spef
}

# Delay cells are free again from the clock tree on, for hold repair.
set late_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
