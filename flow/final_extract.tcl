source flow/libs.tcl
source flow/final_parasitics.tcl

read_db $::env(FLOW_OUT)/final/bsync.odb
extract_final $::env(FLOW_OUT)/final_rc
puts "final_extract: [llength [glob $::env(FLOW_OUT)/final_rc/*.spef]] parasitics files"
