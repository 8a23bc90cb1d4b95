# FLOORPLAN
CORE_UTILIZATION = 0.54
CORE_ASPECT = 1.6
# The 1.7 outline, as the rule gave it from the 1.7 netlist (r127), is kept
# for later releases.
CORE_SIZE = 1876.80 1183.14
CORE_MARGINS = 30.72 15.12
MACRO_HALO = 40
MACRO_CHANNEL = 120
SEED_COLUMN_GAP = 240
MAC_CHANNEL_LOGIC = 100

# PINS
PIN_LAYERS_HORIZONTAL = Metal3 Metal5
PIN_LAYERS_VERTICAL = Metal2 Metal4
PIN_SPACING_TRACKS = 2
# The 1.7 pins, read from the r127 abstract; 1.1 to 1.6 kept those of 1.1
# (flow/pins_release_1_1.csv).
PIN_REFERENCE = flow/pins_release_1_7.csv

# POWER GRID
STRAP_WIDTH = 2.2
STRAP_PAIR_PITCH_MAX = 145.44
STRAP_PAIR_SPACING = 5.0
STRAP_OFFSET = 13.6
STACK_CUT_ROWS = Via2 2 Via3 4 Via4 4 TopVia1 2

# PLACEMENT
PLACE_DENSITY = 0.60
# The clk_core tree's mean insertion moves by up to 0.13 ns between
# placement draws on the 1.7 core (r93, r105 to r107, r111). On the 1.8
# netlist draws 1 to 5 gave a mean of 1.493 to 1.628 ns and draw 4 alone
# met 1.5 ns with its skew under 0.30 ns.
PLACE_SEED = 4
SIGNAL_LAYERS = Metal2-Metal5
LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# SCAN
SCAN_CHAINS_CORE = 7
SCAN_CHAINS_FAB = 1
SCAN_COLUMN_FLOPS = 100
SCAN_HOP_BUFFER_UM = 60

# SPARE CELLS
SPARE_ISLANDS = 44
SPARE_UNITS = u_cfg_regs u_report u_burst_ctrl
SPARE_UNIT_ISLANDS = 5
SPARE_UNIT_RADIUS = 60
SPARE_CLEARANCE = 20
SPARE_MIX = flop sg13g2_sdfrbpq_1 inv1a sg13g2_inv_1 inv1b sg13g2_inv_1 inv4 sg13g2_inv_4 nand2a sg13g2_nand2_1 nand2b sg13g2_nand2_1 nor2a sg13g2_nor2_1 nor2b sg13g2_nor2_1 ao21 sg13g2_a21oi_1 oa21 sg13g2_o21ai_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 buf4 sg13g2_buf_4
SPARE_UNIT_EXTRA = flop2 sg13g2_sdfrbpq_1

# CLOCK TREE
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_MAX_SKEW = 0.15
# On the 1.7 core the SRAMs' leaves sit a level deeper, and three levels up
# left the DL2 read at +0.467 ns by sign-off (r127); four give +0.568 ns
# (r128).
SRAM_CLOCK_LEVELS = 4
SRAM_CLOCK_LEAD = 0.3
CLOCK_INSERTION_MAX = 1.5
CLOCK_SKEW_MAX = 0.30
CLOCK_LAYERS = Metal3-Metal5
SETUP_SLACK_MARGIN = 0.05
HOLD_SLACK_MARGIN = 0.128

# ROUTING
SOUTH_PIN_STRIP = 120
SOUTH_PIN_ADJUSTMENT = 0.2
ANTENNA_RATIO_MARGIN = 30
DECAP_TARGET_PF = 450
DECAP_TARGETS = flow/decap_targets.csv

# ECO
ECO_SETUP_SLACK = 0.485
ECO_HOLD_SLACK = 0.117
ECO_BUFFER = sg13g2_buf_8
ECO_CLOCK_PIN_SLEW = 0.150
ECO_CLOCK_BUFFER = sg13g2_buf_8
ECO_SAMPLER_RESOLUTION = 3.0
ECO_SAMPLER_SLEW = 0.300

# CHECKS
FINAL_UTIL_MAX = 70
