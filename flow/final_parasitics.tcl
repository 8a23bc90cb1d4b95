# FINAL PARASITICS AT THE KIT'S VIA RESISTANCE
# The timing correlation extracts the final layout once more, with each cut
# layer's resistance from the technology LEF as sign-off extracts it, and
# scales it to the corners as extract_corners does. Since release 1.5 the
# ECO's own extraction uses the same resistance, and the two agree.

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
        exec python3 scripts/scale_spef.py --resistance 1.0 --capacitance $scale $folder/bsync.spef $folder/bsync_$corner.spef
    }
}
