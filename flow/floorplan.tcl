source flow/libs.tcl
source flow/loop_slack.tcl

read_kit_lef
read_kit_liberty
read_verilog $::env(FLOW_NETLIST)
link_design bsync
read_sdc $::env(FLOW_SDC)
set_platform_rc

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds cells and macros at 54% and the die keeps 1.6:1 with the
# long edges north and south. The delay lines and the seed banks stand on
# the core's west and east edges, so north-south wires past them can use
# only the margin beside them. At 32 tracks the west margin beside DL2
# overflowed in global routing, so east and west margins are 64 tracks and
# north and south 36 (CORE_MARGINS).
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
lassign $::env(CORE_MARGINS) margin_x margin_y
set site ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} { set site $found }
}
if {$site eq ""} { error "floorplan: no CoreSite in the libraries" }
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

proc whole {value step} {
    expr {abs($value / $step - round($value / $step)) < 1e-6}
}
if {![whole $margin_x 0.48] || ![whole $margin_y 0.42]} {
    error "floorplan: margins $margin_x and $margin_y um are not whole tracks (0.48 um across, 0.42 um up)"
}

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_target * $aspect)}]

# The north edge must still hold DL1, the context SRAM and the MAC channel
# between them (two halos and the clk_fab logic). The context SRAM's corner
# is rounded down to a whole track, which can take up to 0.48 um from the
# channel, so the need counts one track more.
set north_need 0.48
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set north_need [expr {$north_need + [[[ord::get_db] findMaster $master] getWidth] / double($micron)}]
}
set north_need [expr {$north_need + 2 * $::env(MACRO_HALO) + $::env(MAC_CHANNEL_LOGIC)}]
if {$core_width < $north_need} {
    puts "floorplan: width [format %.1f $core_width] um is under the [format %.1f $north_need] um that the north edge needs, so the core is widened"
    set core_width $north_need
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil((($core_width + 2 * $margin_x) / $aspect - 2 * $margin_y) / $row_height - 1e-6) * $row_height}]

# An outline fixed by hand (CORE_SIZE) replaces the derived one, as 1.1 to
# 1.6 kept the outline of 1.0.
if {$::env(CORE_SIZE) ne ""} {
    puts [format "floorplan: the netlist alone would give a core of %.2f x %.2f um" $core_width $core_height]
    lassign $::env(CORE_SIZE) core_width core_height
    if {![whole $core_width $site_width] || ![whole $core_height $row_height]} {
        error "floorplan: CORE_SIZE $::env(CORE_SIZE) is not whole sites ($site_width um) and rows ($row_height um)"
    }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: standard cells %.0f um2 + macros %.0f um2 = %.0f um2" $cell_area $macro_area [expr {$cell_area + $macro_area}]]
puts [format "floorplan: at %.0f%% the core needs %.0f um2; at %.1f:1 that is %.1f um wide" [expr {100 * $utilization}] $core_target $aspect [expr {sqrt($core_target * $aspect)}]]
puts [format "floorplan: core %.2f x %.2f um = %.0f um2 (%d sites, %d rows), utilization %.1f%%" $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] $core_utilization]
puts [format "floorplan: margins %.2f um (%d tracks) east and west, %.2f um (%d tracks) north and south" \
    $margin_x [expr {round($margin_x / 0.48)}] $margin_y [expr {round($margin_y / 0.42)}]]
puts [format "floorplan: die %.2f x %.2f um = %.0f um2 (%.3f:1)" $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 use the
# cells' pitches. TopMetal1 and TopMetal2 keep the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $::env(FLOW_OUT)/1_floorplan.odb
write_def $::env(FLOW_OUT)/1_floorplan.def
write_stage_summary floorplan
