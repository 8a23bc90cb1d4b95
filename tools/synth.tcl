# gatesyn tools/synth.tcl OUT_DIR TOP SDC SOURCES...
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Standard cells first, since the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the library's wire load model is used, which doubles a large IHP block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS KEPT OUT
# Scan flops come in only at the scan swap after the floorplan. Clock gates are
# instantiated by the RTL and never inferred. Latches, tri-states, delay cells,
# antenna diodes, fill and the X-output flop variant with two drives are left out.
set_dont_use {
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
    sg13g2_decap* sg13g2_fill* sg13g2_dfrbp_2
}

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal registers
# stay, so that every register pairs with the RTL in equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# DESIGN
read_rtl -top $top {*}$sources
link_design $top

# Instantiated clock gates stay; one that is always enabled would otherwise
# be removed as a plain wire.
set_dont_touch [get_cells -hierarchical *.u_icg]

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS MARGIN
# The estimate met 6.25 ns with 0.09 ns to spare and then stopped improving
# the deep paths, which the tree's skew and the routing later took back. The
# setup uncertainty of clk_core is raised by SYNTH_SETUP_MARGIN for synthesis
# alone.
set_clock_uncertainty -setup [expr {0.21 + $::env(SYNTH_SETUP_MARGIN)}] [get_clocks clk_core]

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat $out_dir/bsync.v
