# ----------------------------------------------------------------------
# config.mk   Layout settings of blackcap_re, by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------

export DESIGN_NAME      = blackcap_re
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export PLACE_SITE       = asap7sc7p5t
export CORNER           = SS
export VT_FLAVOURS      = R L SL
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Weak and half-drive cells, and ICGs and DFFHQx4, which repair must not add.
# SDFH stays usable so that repair can size the scan flops.
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export CORE_UTILIZATION = 63

# The outline frozen at RTL freeze: 555 rows, a core of 304.02 um by
# 149.85 um and a die of 308.34 um by 154.17 um (run R15)
export FROZEN_CORE_ROWS = 555
export CORE_ASPECT      = 2
export CORE_MARGIN      = 2.16
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     = 25

# Level SRAM columns on the west edge
export LEVEL_RAM_MASTER     = fakeram_256x64
export LEVEL_RAM_PER_COLUMN = 3
export LEVEL_RAM_CHANNEL    = 20
export LEVEL_RAM_GAP        = 0.96

# Snapshot SRAM pair at the north corners of the lanes, snap_mgr between;
# the channel separates the west one from the level SRAM cluster
export SNAP_RAM_MASTER      = fakeram7_64x256
export SNAP_RAM_CHANNEL     = 12

export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export CHANNEL_MOUTH_DEPTH  = 8

# Lane index in an instance name
export LANES                = 4
export LANE_REGEX           = lane[^0-9]{0,4}([0-9]+)

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

export IO_PLACER_H      = M4
export IO_PLACER_V      = M5
export CLOCK_PIN        = clk_core
export SNAP_PIN_SPAN    = 90
export FABRIC_PIN_SPAN  = 80

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = clk_core:24 clk_fab:1

# Set once the chains are stitched by location after global placement
export SCAN_STITCHED    = 1

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

export PDN_M5_PITCH     = 5.4
export PDN_M6_PITCH     = 5.4
export PDN_M7_PITCH     = 10.8
export PDN_M8_PITCH     = 21.6
export PDN_M9_PITCH     = 21.6

# ----------------------------------------------------------------------
# Context and accumulator columns
# ----------------------------------------------------------------------

# Each group has a name, the height of its columns in bits and one or
# more members: an instance pattern and the bit at which its bit 0 sits.
# A pattern captures lane, column and bit, or lane and column for a single
# flop. The first group is the context block; the cost accumulator stacks
# its low half, the carry and its high half in the order of its adders.
LANE_PART = lane[^0-9]{0,4}([0-9]+).*
export COLUMN_GROUPS    = {context 24 {{$(LANE_PART)\.g_ctx\[([0-9]+)\]\.state_q\[([0-9]+)\]} 0}} \
                          {cost 41 {{$(LANE_PART)\.(u_cost)\.acc_low_q\[([0-9]+)\]} 0} \
                                   {{$(LANE_PART)\.(u_cost)\.carry_q\y} 24} \
                                   {{$(LANE_PART)\.(u_cost)\.acc_high_q\[([0-9]+)\]} 25}} \
                          {combiner 26 {{$(LANE_PART)\.(u_comb)\.acc_q\[([0-9]+)\]} 0}}
export COLUMN_WORD      = 10
export COLUMN_PITCH     = 1.512
export COLUMN_REPORT    = columns.sites

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.66
export CELL_PAD_IN_SITES     = 1
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export ROUTING_ADJUSTMENT    = 0.25
export SETUP_SLACK_MARGIN    = 0
# Share of each slew limit, in percent, that repair keeps in hand for the
# routes and delay cells still to come
export SLEW_MARGIN           = 15
export PLACE_SEED            = 42

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Trunk from the clk_core pin to the middle of the lanes, on M6 and M7
export CTS_TRUNK_BUFFER     = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_STEP       = 140
export CTS_TRUNK_LAYERS     = M6 M7
export CTS_TRUNK_RULE       = trunk_2w2s
export FABRIC_CLOCK_PIN     = clk_fab
export CTS_WIRE_LAYER       = M5

# Tree buffers, the last one at the root. With BUFx8 among them the leaves
# drove long wires at 40 to 50 ps a level, and skew at the estimate was
# 61.7 ps against 25.4 ps without.
export CTS_BUFFERS          = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW         = 40
export CTS_WIDE_GATE        = ICGx4_ASAP7_75t_SL
export CTS_WIDE_GATE_SINKS  = 100
export CTS_MEMORY_BUFFER    = BUFx12f_ASAP7_75t_SL
export HOLD_CORNER          = FF

# Hold margin at the fast corner, in ps, for the routes still to come
export HOLD_SLACK_MARGIN    = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export ANTENNA_MARGIN            = 10

# Hold repair on the routed database: margin at the fast corner, and the
# delay cell with its delay at the fast and slow corners, in ps. The tree
# and global-route stages put the same cell on input ports that miss hold.
# Routing the mended nets moved other hold paths by up to 2 ps (run R22),
# so the margin covers that and the 6.2 ps of run R20.
export ECO_HOLD_MARGIN           = 8
export ECO_HOLD_CELL             = HB1xp67_ASAP7_75t_R
export ECO_HOLD_CELL_FAST_PS     = 13
export ECO_HOLD_CELL_SLOW_PS     = 35

# Delay cells at the input ports, and hold buffers on paths within
# ECO_RECOVER_SETUP_PS of setup at the slow corner, are taken out where
# hold at the fast corner keeps ECO_RECOVER_HOLD_PS, in ps
export ECO_RECOVER_SETUP_PS      = 30
export ECO_RECOVER_HOLD_PS       = 25

# Setup margin at the slow corner of the repair on the routed database, in ps
export ECO_SETUP_MARGIN          = 15

# Delay cells in front of each reset synchronizer stage, for the removal
# check of the shift mode: 67 ps at SS and 47 ps at FF to make up, at
# about 28 and 15 ps a cell
export ECO_RESET_PINS            = u_core_reset.stage*/SETN u_fab_reset.stage*/SETN
export ECO_RESET_CELLS           = 5
export DETAILED_ROUTE_ITERATIONS = 64

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Each threshold flavour needs fillers of its own implant. Decap cells
# added after routing can break spacing to the wires, so none are used.
FILL_MASTERS = FILLERxp5 FILLER
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# Limits of the clock report, in ps
export CLOCK_INSERTION_LIMIT = 380
export CLOCK_SKEW_LIMIT      = 60
