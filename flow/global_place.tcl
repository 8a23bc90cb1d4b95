source flow/libs.tcl
source flow/loop_slack.tcl
read_stage 5_power

# ROUTING LAYERS
# Crowding Metal2 slows detailed routing on this kit, so the lower layers
# give up more of their capacity.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
set_dont_use {sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
global_connect
estimate_parasitics -placement

write_db $::env(FLOW_OUT)/6_global_place.odb
write_def $::env(FLOW_OUT)/6_global_place.def
write_stage_summary global_place
