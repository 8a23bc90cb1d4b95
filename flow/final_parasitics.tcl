# FINAL PARASITICS AT THE KIT'S VIA RESISTANCE
# The platform's RC script sets every via cut to a tenth of the kit's
# resistance (2 ohm on Via1 to Via4), and the databases of the stages keep
# that value, so the ECO's SPEF holds it too. The final layout is extracted
# here again with each cut layer's resistance from the technology LEF, as
# sign-off extracts it, and scaled to the corners as extract_corners does.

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
    if {![dict size $cuts]} { error "final_parasitics: the technology LEF gives no cut resistance" }
    return $cuts
}

# Writes FOLDER/bsync.spef and one scaled copy a corner.
proc extract_final {folder} {
    global corner_rc
    set tech [ord::get_db_tech]
    dict for {name ohms} [kit_cut_resistance] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "final_parasitics: no layer $name in the database" }
        $layer setResistance $ohms
    }
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $folder/bsync.spef
    foreach {corner scale} $corner_rc {
        exec python3 scripts/scale_spef.py --resistance $scale --capacitance $scale $folder/bsync.spef $folder/bsync_$corner.spef
    }
}
