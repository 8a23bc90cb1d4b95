source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 4_scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins,
# through via stacks at each crossing. TopMetal2 is left to the chip. There
# are no core straps on Metal5: it runs east-west like the rails, and a strap
# joined to the rail under it gets one via array along its whole length,
# which closes Metal2 to Metal4 to every north-south wire along that line.
# The straps stand in VSS-VDD pairs, so that both rails end near a pair at
# the core's east and west edges.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PAIR_PITCH) \
    -spacing $::env(STRAP_PAIR_SPACING) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps every 15 um
# cross each of them, also VDDARRAY! of the context SRAM, which is only 19 um tall.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)/5_power.odb
write_stage_summary power
