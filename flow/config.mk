# HFU flow settings

export HFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME     = hfu
export DESIGN_NICKNAME = hfu
export PLATFORM        = ihp-sg13g2
export LANES           = 4
export VERILOG_FILES  ?= $(sort $(wildcard $(HFU_ROOT)/rtl/*.sv))
export SDC_FILE        = $(HFU_ROOT)/constraints/hfu_func.sdc
export SHIFT_SDC_FILE  = $(HFU_ROOT)/constraints/hfu_shift.sdc

# Macros
export SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LB_MACRO    = RM_IHPSG13_2P_256x32_c2_bm_bist
export CAL_MACRO   = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_CELLS  = $(LB_MACRO) $(CAL_MACRO)
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
# Map at the slow corner, because the 7.30 ns period is judged there.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(HFU_ROOT)/flow/synth_names.tcl
export VERILOG_TOP_PARAMS = LANES $(LANES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Outline of release 1.1: a 4:1 die within the die area of the RTL freeze (run 04), a 10 um margin on the site grid
export DIE_AREA = 0 0 3281.28 820.26
export CORE_AREA = 10.08 11.34 3271.20 808.92
export CORE_UTILIZATION = 54
export UTILIZATION_TOLERANCE = 0.5
export PLACE_SITE = CoreSite
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# Macros
export MACRO_HALO = 10 5
export STACK_CHANNEL = 100
export STACK_PIN_STRIP = 20
# Rows of a channel's middle beside each pin strip that the ECO and the channel stage open to their buffers and diodes
export STACK_REPAIR_ROWS = 2

# Pins
export PIN_LAYER_NORTH_SOUTH = Metal2
export PIN_LAYER_WEST = Metal3
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_PCLK = 1
export SCAN_OUT_BUFFER = sg13g2_buf_2

# Power grid
export SUPPLY_PIN_LAYER = TopMetal1
export RESERVED_LAYER = TopMetal2
export STRIPE_WIDTH = 2.2
export STRIPE_PITCH = 75.6
export STRIPE_OFFSET = 13.6
export STRAP_WIDTH = 2.0
export STRAP_PITCH = 30.0
export STRAP_OFFSET = 5.0

# Slices
export SLICE_ROW_PITCH = 3
export CHANNEL_ROW_BITS = 6
# Read registers whose wire to the lane is planned longer than this get the stronger flip-flop (300 and 600 fF)
export CAPTURE_LONG_WIRE = 500
export CAPTURE_STRONG_FLOP = sg13g2_sdfrbpq_2

# Placement
# Shared units bounded to the centre band above stack B, by instance name prefix
export CENTRE_UNITS = u_accum. u_divider. u_offsets. u_beat_ctrl. u_regs.offset_value_q u_regs.offset_clear_q
export CENTRE_BAND_OVERHANG = 40
# Calibration stack copies bounded to their stack, its channel and this many um around it
export STACK_COPY_REACH = 40
# Registers of the stack copies placed as the stronger flip-flop, for their long wires
export STACK_STRONG_REGISTERS = wdata_q read_q
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Slower growth of the density penalty than the placer's 1.05
# The small stack A region reaches its lowest overflow (0.17) where routability mode reverts to its snapshot, and the
# placer then reads a later rise of 0.05 there, while the other regions spread the wire length by 20%, as divergence
# (GPL-0307 in run 16a). With 1.04 the same netlist placed to an overflow of 0.10.
export GPL_MAX_PHI_COEF = 1.04
# Macro pins that share one tie cell, at most this many within this span in um
export TIE_GROUP_PINS = 8
export TIE_GROUP_SPAN = 40

# Wire capacitance of each corner against the nominal extraction, as the sign-off extracts them
export CORNER_CAP_SCALE = slow 1.12 fast 0.88

# Repair after placement
export PORT_BUFFER = sg13g2_buf_4
# Cells that the repairs must not add
# Fanout trees of the smallest buffer took 0.8 ns a stage on a staging register's select net (run 06d), and the core
# reset's trees of them drove up to 332 fF once routed (run 05d).
export REPAIR_DONT_USE = sg13g2_buf_1

# Global routing estimate and global routing
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_ITERATIONS = 20

# Clock tree
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TAPS = 8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MACRO_BUFFER = sg13g2_buf_8
# Tree levels between a macro's clock buffer and the clock gate of its capture rows
export CTS_MACRO_CLOCK_LEVELS = 2
# Registers behind these inputs are clocked at the mean arrival, by at most CTS_BALANCE_LIMIT buffers each
export CTS_LINK_CONTROLS = in_valid in_sol in_sof in_eof
export CTS_BALANCE_BUFFER = sg13g2_buf_4
export CTS_BALANCE_LIMIT = 6

# Timing repair after the tree and after global routing
export SETUP_MARGIN = 0.0
# Rebuffer chains of this many cells or more are taken out after each setup repair up to global routing
export REBUFFER_CHAIN_LENGTH = 3
export HOLD_MARGIN = 0.05

# ECO on the routed database: rounds of repair, incremental routing and extraction
# The third round's setup repair crashed in its buffer removal (signal 11, runs 06i and 06l), and without buffer
# removal the rounds stayed at -0.96 ns (run 06k), so the ECO runs two rounds with it and a third that only mends
# drivers on the extracted wires; more mend rounds run while one leaves a miss (its antenna diodes, run 08b).
export ECO_ROUNDS = 2
export ECO_MEND_ROUNDS = 3
# Setup margin of the ECO's repair, and the setup slack at slow that a mend round must leave to end the ECO
# The target is release 1.1's final slack (+0.064 ns, run 11b), so that the spares and the bound registers give no
# margin away, and the repair and the mend rounds aim above it.
export ECO_SETUP_MARGIN = 0.08
export ECO_SETUP_TARGET = 0.064
# Margin in percent on the slew and capacitance limits in the ECO's repair
export ECO_ELECTRICAL_MARGIN = 20
# Slew bound of the ECO's electrical repair on every pin, and the design bound after it, above every Liberty limit
export ECO_REPAIR_SLEW = 1.5
export ECO_LIFTED_SLEW = 10
# Mend rounds: drivers sized up to this buffer, a buffer to take a register's farthest load, the setup slack under
# which a path is mended, and the output slew in ns above which its slowest driver is mended
export ECO_MEND_BUFFER = sg13g2_buf_8
export ECO_RELIEF_BUFFER = sg13g2_buf_2
export ECO_MEND_SLACK = 0.08
export ECO_MEND_SLEW = 0.8

# Upsizing after the channel stage: runs when setup at slow is under this slack, and repairs to it
export UPSIZE_MARGIN = 0.03

# Antennas
export ANTENNA_MARGIN = 20
export ANTENNA_ROUNDS = 4

# Detailed routing
export ROUTE_SEED = 42
export ROUTE_END_ITERATION = 64

# Fill and GDS
# Decap cells are not used, because their Metal1 breaks rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# Spare cells
# Cell mix of a logic cluster (lanes, centre, register file) and of a drive cluster (beside the stack channels)
export SPARE_LOGIC_CELLS = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_xnor2_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_mux2_2 sg13g2_nand3_1 sg13g2_nand2_2 sg13g2_nand2_2 \
  sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4
export SPARE_DRIVE_CELLS = sg13g2_sdfrbpq_1 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_inv_4 \
  sg13g2_inv_4 sg13g2_mux2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_xor2_1
export SPARE_TIE_CELL = sg13g2_tielo
# Inputs on one tie cell, the Liberty fanout limit
export SPARE_TIE_PINS = 8
# Width in um of the lane channel beside a stack's end that holds its drive cluster
export SPARE_DRIVE_REACH = 80
# Reach in um along a row within which a cluster may not stand between two bits of one register
export SPARE_BIT_REACH = 40
# Largest distance in um from any register to its nearest cluster, along x plus along y
export SPARE_DISTANCE = 300
