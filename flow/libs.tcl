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

# A stage starts from the previous stage's database.
proc read_stage {name} {
    read_kit_liberty
    read_db $::env(FLOW_OUT)/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
