# SAMPLERS
# Single flops that sample a reset as it falls, once an edge, and have a
# whole cycle to settle before any register takes their output: the core
# reset's view for the SRAM enables, the port hold's view of the core reset
# and the two counter clears, which the fabric reset cuts in their write
# cycle. The failure rate check times them and the ECO gives their paths
# the resolution time they need.
set samplers {
    u_core_reset_edge.seen_q  clk_core
    u_mac_if.core_seen_q      clk_fab
    u_cfg_regs.drops_clear_q  clk_core
    u_cfg_regs.missed_clear_q clk_core
}

# The one register of each sampler, by its RTL name.
proc sampler_cell {name} {
    set cells [get_cells -quiet $name*]
    if {[llength $cells] != 1} { error "sampler $name: [llength $cells] registers, not one" }
    return [lindex $cells 0]
}
