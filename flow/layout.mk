# ----------------------------------------------------------------------
# layout.mk   Layout stages of blackcap_re
# ----------------------------------------------------------------------

include tools/tools.mk
include flow/config.mk

LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/blackcap_re.v
LAYOUT_SDC     ?= build/synth/blackcap_re.sdc

export NETLIST    = $(LAYOUT_NETLIST)
export SDC_FILE   = $(LAYOUT_SDC)
export REPORT_DIR = $(LAYOUT_DIR)/reports
export NUM_CORES  = $(PNR_THREADS)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# A stage reruns when its digest changes: the digest of the previous
# stage, its own scripts and the settings that it reads. Dates are not
# used, so a touched file with the same content reruns nothing.
#   $(1) stage   $(2) previous stage   $(3) inputs   $(4) settings
define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(if $(2),$(LAYOUT_DIR)/$(2).sha) $(3) flow/setup.tcl flow/layout.mk FORCE
	@mkdir -p $$(@D) $(REPORT_DIR)
	@{ cat $$(filter-out FORCE,$$^); $$(foreach v,$(4) $$(COMMON_VARS),echo '$$(v)=$$($$(v))';) } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha | $(if $(2),$(LAYOUT_DIR)/$(2).odb)
	$(if $(2),LAYOUT_IN=$(LAYOUT_DIR)/$(2).odb) LAYOUT_OUT=$(LAYOUT_DIR)/$(1) \
	$(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/$(1).log $(firstword $(3))

$(1): $(LAYOUT_DIR)/$(1).odb
endef

COMMON_VARS := DESIGN_NAME PLATFORM_DIR PLACE_SITE CORNER VT_FLAVOURS ADDITIONAL_LEFS \
               ADDITIONAL_LIBS DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
               MAX_ROUTING_LAYER NUM_CORES

$(eval $(call layout_stage,1_floorplan,,flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC), \
    CORE_UTILIZATION CORE_ASPECT CORE_MARGIN TAP_CELL_NAME TAP_DISTANCE LEVEL_RAM_MASTER \
    LEVEL_RAM_PER_COLUMN LEVEL_RAM_CHANNEL SNAP_RAM_MASTER SNAP_RAM_CHANNEL MACRO_ROWS_HALO_X \
    MACRO_ROWS_HALO_Y CHANNEL_MOUTH_DEPTH LANE_REGEX))
$(eval $(call layout_stage,2_scan,1_floorplan,flow/scan_swap.tcl, \
    SCAN_ENABLE_PORT))
$(eval $(call layout_stage,3_pins,2_scan,flow/pins.tcl, \
    IO_PLACER_H IO_PLACER_V CLOCK_PIN SNAP_PIN_SPAN))
$(eval $(call layout_stage,4_pdn,3_pins,flow/pdn.tcl, \
    PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH))
$(eval $(call layout_stage,5_columns,4_pdn,flow/columns.tcl, \
    LANES LANE_REGEX COLUMN_GROUPS COLUMN_WORD COLUMN_PITCH COLUMN_REPORT CELL_PAD_IN_SITES))
$(eval $(call layout_stage,6_place,5_columns,flow/place.tcl, \
    PLACE_DENSITY CELL_PAD_IN_SITES ROUTING_ADJUSTMENT SETUP_SLACK_MARGIN PLACE_SEED))

# A stage that fails leaves no database behind for the next one.
.DELETE_ON_ERROR:

.PHONY: FORCE 1_floorplan 2_scan 3_pins 4_pdn 5_columns 6_place floorplan place \
        layout-image check-floorplan check-columns
FORCE:

floorplan: 4_pdn
place: 6_place

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

PLACED_DEF := $(LAYOUT_DIR)/6_place.def

# Run in CI on the placed layout: outline, utilization, pins, macros, layers
check-floorplan: $(LAYOUT_DIR)/6_place.odb
	LAYOUT_DEF=$(PLACED_DEF) $(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/check_floorplan.log \
	    scripts/check_floorplan.tcl

# Every scripted flop within 1 um of its site
check-columns: $(LAYOUT_DIR)/6_place.odb
	LAYOUT_DEF=$(PLACED_DEF) COLUMN_SITES=$(REPORT_DIR)/$(COLUMN_REPORT) \
	$(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/displacement.log scripts/displacement_report.tcl

# Picture of the placed layout; the GUI needs no display when offscreen
layout-image: $(LAYOUT_DIR)/6_place.odb
	LAYOUT_DEF=$(PLACED_DEF) IMAGE=$(REPORT_DIR)/6_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1

# ----------------------------------------------------------------------
# Scan stitching and clock tree
# ----------------------------------------------------------------------

$(eval $(call layout_stage,7_stitch,6_place,flow/stitch.tcl, \
    SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS))
$(eval $(call layout_stage,8_cts,7_stitch,flow/cts.tcl $(LAYOUT_SDC), \
    CLOCK_PIN FABRIC_CLOCK_PIN CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_TRUNK_LAYERS CTS_TRUNK_RULE \
    CTS_WIRE_LAYER CTS_BUFFERS CTS_MAX_SKEW HOLD_CORNER LANE_REGEX SETUP_SLACK_MARGIN))

.PHONY: 7_stitch 8_cts stitch cts clock-report
stitch: 7_stitch
cts: 8_cts

# Insertion delay and skew of clk_core at the slow corner
CLOCK_DEF ?= $(LAYOUT_DIR)/8_cts.def
clock-report: $(LAYOUT_DIR)/8_cts.odb
	LAYOUT_DEF=$(CLOCK_DEF) $(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/clock_report.log \
	    scripts/clock_report.tcl
