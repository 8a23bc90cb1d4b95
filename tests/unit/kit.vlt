`verilator_config
lint_off -file "*/ihp-sg13g2/libs.ref/*"
// Word arrays whose words sit behind clock gates of their own stay one array,
// so that the registers keep their names. The simulator only schedules the words apart.
lint_off -rule MULTIDRIVEN -file "*/rtl/egress_buffer.sv" -match "*words_q*"
lint_off -rule MULTIDRIVEN -file "*/rtl/burst_ctrl.sv" -match "*queue_*"
lint_off -rule MULTIDRIVEN -file "*/rtl/nco.sv" -match "*entry_*"
lint_off -rule MULTIDRIVEN -file "*/rtl/seeds.sv" -match "*req_*"
// Each domain's reset is also sampled as data by the other domain's synchronizer.
lint_off -rule SYNCASYNCNET -file "*/rtl/bsync.sv" -match "*core_rst_n*"
lint_off -rule SYNCASYNCNET -file "*/rtl/bsync.sv" -match "*fab_rst_n*"
