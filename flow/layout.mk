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
# used, so a touched file with the same content reruns nothing, and an
# edit elsewhere in this file reruns no stage.
#   $(1) stage   $(2) previous stage   $(3) inputs   $(4) settings
define layout_stage
$(LAYOUT_DIR)/$(1).sha: $(if $(2),$(LAYOUT_DIR)/$(2).sha) $(3) flow/setup.tcl FORCE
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
    CORE_UTILIZATION FROZEN_CORE_ROWS CORE_ASPECT CORE_MARGIN TAP_CELL_NAME TAP_DISTANCE LEVEL_RAM_MASTER \
    LEVEL_RAM_PER_COLUMN LEVEL_RAM_CHANNEL LEVEL_RAM_GAP SNAP_RAM_MASTER SNAP_RAM_CHANNEL MACRO_ROWS_HALO_X \
    MACRO_ROWS_HALO_Y CHANNEL_MOUTH_DEPTH LANE_REGEX))
$(eval $(call layout_stage,2_scan,1_floorplan,flow/scan_swap.tcl, \
    SCAN_ENABLE_PORT))
$(eval $(call layout_stage,3_pins,2_scan,flow/pins.tcl, \
    IO_PLACER_H IO_PLACER_V CLOCK_PIN SNAP_PIN_SPAN FABRIC_PIN_SPAN LEVEL_RAM_MASTER MACRO_ROWS_HALO_X))
$(eval $(call layout_stage,4_pdn,3_pins,flow/pdn.tcl, \
    PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH))
$(eval $(call layout_stage,5_columns,4_pdn,flow/columns.tcl, \
    LANES LANE_REGEX COLUMN_GROUPS COLUMN_WORD COLUMN_PITCH COLUMN_REPORT CELL_PAD_IN_SITES))
$(eval $(call layout_stage,6_place,5_columns,flow/place.tcl, \
    PLACE_DENSITY CELL_PAD_IN_SITES ROUTING_ADJUSTMENT SETUP_SLACK_MARGIN PLACE_SEED))

# A stage that fails leaves no database behind for the next one.
.DELETE_ON_ERROR:

.PHONY: FORCE 1_floorplan 2_scan 3_pins 4_pdn 5_columns 6_place floorplan place \
        layout-image doc-image check-floorplan check-columns route-check clock-report-cts
FORCE:

floorplan: 4_pdn
place: 6_place

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

PLACED_DEF := $(LAYOUT_DIR)/6_place.def
FINAL_DB   := $(LAYOUT_DIR)/12_final.odb
FINAL_DEF  := $(LAYOUT_DIR)/final.def

# Outline, utilization, pins, macros, chains and layers of the routed layout
check-floorplan: $(FINAL_DB)
	LAYOUT_DEF=$(FINAL_DEF) $(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/check_floorplan.log \
	    scripts/check_floorplan.tcl

# Every scripted flop within 1 um of its site, on the routed database
check-columns: $(FINAL_DB)
	LAYOUT_DB=$(FINAL_DB) COLUMN_SITES=$(REPORT_DIR)/$(COLUMN_REPORT) \
	$(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/displacement.log scripts/displacement_report.tcl

# Constraints, macros, supplies, routes, router violations and slack of the
# routed layout against signoff/pending
route-check: $(FINAL_DB)
	LAYOUT_DB=$(FINAL_DB) PENDING=signoff/pending DRC_REPORT=$(REPORT_DIR)/eco_drc.rpt \
	$(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/route_check.log scripts/route_check.tcl

# Pictures of the placed and routed layouts; the GUI needs no display
layout-image: $(FINAL_DB)
	LAYOUT_DEF=$(PLACED_DEF) IMAGE=$(REPORT_DIR)/6_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1
	LAYOUT_DEF=$(FINAL_DEF) IMAGE=$(REPORT_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl >> $(LAYOUT_DIR)/image.log 2>&1

# The README's picture, made small from the routed one
doc-image: layout-image
	convert $(REPORT_DIR)/final.png -resize 900x -colors 128 doc/layout_routed.png

# ----------------------------------------------------------------------
# Scan stitching and clock tree
# ----------------------------------------------------------------------

$(eval $(call layout_stage,7_stitch,6_place,flow/stitch.tcl, \
    SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS))
$(eval $(call layout_stage,8_cts,7_stitch,flow/cts.tcl flow/corners.tcl $(LAYOUT_SDC), \
    HOLD_SLACK_MARGIN CLOCK_PIN FABRIC_CLOCK_PIN CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_TRUNK_LAYERS CTS_TRUNK_RULE \
    CTS_WIRE_LAYER CTS_BUFFERS CTS_MAX_SKEW CTS_WIDE_GATE CTS_WIDE_GATE_SINKS CTS_MEMORY_BUFFER MACRO_ROWS_HALO_X HOLD_CORNER LANE_REGEX SETUP_SLACK_MARGIN \
    ECO_HOLD_CELL ECO_HOLD_CELL_FAST_PS ECO_HOLD_CELL_SLOW_PS))

$(eval $(call layout_stage,9_groute,8_cts,flow/groute.tcl flow/corners.tcl, \
    ROUTING_ADJUSTMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CORNER ANTENNA_MARGIN \
    ECO_HOLD_CELL ECO_HOLD_CELL_FAST_PS ECO_HOLD_CELL_SLOW_PS))
$(eval $(call layout_stage,10_droute,9_groute,flow/droute.tcl flow/corners.tcl, \
    ROUTING_ADJUSTMENT HOLD_CORNER DETAILED_ROUTE_ITERATIONS))

$(eval $(call layout_stage,11_eco,10_droute,flow/eco.tcl flow/corners.tcl, \
    ROUTING_ADJUSTMENT SETUP_SLACK_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_CELL_FAST_PS \
    ECO_HOLD_CELL_SLOW_PS ECO_RECOVER_SETUP_PS ECO_RECOVER_HOLD_PS ECO_SETUP_MARGIN SLEW_MARGIN SCAN_ENABLE_PORT ECO_RESET_PINS ECO_RESET_CELLS HOLD_CORNER DETAILED_ROUTE_ITERATIONS))
$(eval $(call layout_stage,12_final,11_eco,flow/final.tcl, \
    FILL_CELLS))

.PHONY: 7_stitch 8_cts 9_groute 10_droute 11_eco 12_final stitch cts groute droute eco final gds clock-report
groute: 9_groute
droute: 10_droute
eco: 11_eco
final: 12_final

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The cells' GDS is merged into the routed DEF by the open flow's KLayout
# script. The SRAM abstracts have no GDS, so their cells stay empty.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(LAYOUT_DIR)/klayout.lyt: $(LAYOUT_DIR)/12_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(ADDITIONAL_LEFS) \
	    --reference-dir $(LAYOUT_DIR)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(LAYOUT_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(LAYOUT_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

gds: $(LAYOUT_DIR)/final.gds
stitch: 7_stitch
cts: 8_cts

# Insertion delay and skew of clk_core at the slow corner, on the routed
# database with its wires extracted
clock-report: $(FINAL_DB)
	LAYOUT_DB=$(FINAL_DB) LAYOUT_ROUTED=1 $(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/clock_report.log \
	    scripts/clock_report.tcl

# The same on the tree before routing, with estimated wires
clock-report-cts: $(LAYOUT_DIR)/8_cts.odb
	LAYOUT_DB=$(LAYOUT_DIR)/8_cts.odb $(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/clock_report_cts.log \
	    scripts/clock_report.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Views of the routed block for chip integration, built from the final
# database into VIEWS_DIR. The text views are committed under views/ and
# sign-off compares them with the built ones ([[rebuilt]]).
VIEWS_DIR  ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_NAME  := $(DESIGN_NAME)
VIEW_MODES := func shift

# Setup is judged at the slow corner and hold at the fast one, and the
# SRAM views are of the typical corner only.
VIEW_SETUP_CORNER   := $(CORNER)
VIEW_TYPICAL_CORNER := TT
VIEW_HOLD_CORNER    := $(HOLD_CORNER)
VIEW_CORNERS        := $(VIEW_SETUP_CORNER) $(VIEW_TYPICAL_CORNER) $(VIEW_HOLD_CORNER)

# The abstract closes the signal layers and M8, whose straps of both
# rails lie under the M9 supply pins, and leaves M9 open to reach them.
SUPPLY_PIN_LAYER       := M9
ABSTRACT_CLOSED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
PORT_SLACK_LIMIT_PS    := 1.0
DISPLACEMENT_LIMIT_UM  := 1.0

lower = $(shell echo $(1) | tr A-Z a-z)
view_side = $(if $(filter $(1),$(VIEW_SETUP_CORNER)),max,min)

VIEW_TEXT := $(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(call lower,$(corner)).lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc) $(VIEW_NAME)_scan.txt $(VIEW_NAME)_columns.txt
VIEW_BUILT := $(VIEW_NAME).gds $(VIEW_NAME).v $(VIEW_NAME)_pg.v \
              $(foreach corner,$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER),$(VIEW_NAME)_$(call lower,$(corner)).spef) \
              $(VIEW_NAME)_displacement.rpt columns.tcl

.PHONY: views views-commit views-sdc-check
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_TEXT) $(VIEW_BUILT)) views-sdc-check pins

# Copies the built text views into views/ for a commit
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_TEXT)) views/
	cp $(VIEWS_DIR)/pins.rst doc/pins.rst

# GDS, merged and filled, as sign-off reads it
$(VIEWS_DIR)/$(VIEW_NAME).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract and netlists with and without supply pins
$(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/$(VIEW_NAME)_pg.v &: \
        $(FINAL_DB) flow/views_abstract.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_WORK)
	LAYOUT_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) SUPPLY_PIN_LAYER=$(SUPPLY_PIN_LAYER) \
	ABSTRACT_CLOSED_LAYERS="$(ABSTRACT_CLOSED_LAYERS)" \
	$(PNR) $(PNR_FLAGS) -log $(VIEWS_WORK)/abstract.log flow/views_abstract.tcl

# Port timing with the mode's own constraints at the setup and hold
# corners, which also gives the clock arrivals that the port delays count
# from
define view_port_timing
$(VIEWS_WORK)/$(1)_$(2)_project.tsv $(VIEWS_WORK)/$(1)_$(2)_arrivals.tsv &: \
        $(FINAL_DB) constraints/$(1).sdc scripts/port_timing.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_WORK)
	CORNER=$(2) LAYOUT_DB=$(FINAL_DB) PORT_SDC=constraints/$(1).sdc PORT_SIDE=$(call view_side,$(2)) \
	PORT_SPEF=$(VIEWS_WORK)/$(1)_$(2)_project.spef PORT_SLACKS=$(VIEWS_WORK)/$(1)_$(2)_project.tsv \
	PORT_ARRIVALS=$(VIEWS_WORK)/$(1)_$(2)_arrivals.tsv \
	$(PNR) $(PNR_FLAGS) -log $(VIEWS_WORK)/$(1)_$(2)_project.log scripts/port_timing.tcl

$(VIEWS_WORK)/$(1)_$(2)_written.tsv: $(VIEWS_DIR)/$(VIEW_NAME)_$(1).sdc $(FINAL_DB) scripts/port_timing.tcl flow/setup.tcl
	CORNER=$(2) LAYOUT_DB=$(FINAL_DB) PORT_SDC=$(VIEWS_DIR)/$(VIEW_NAME)_$(1).sdc PORT_SIDE=$(call view_side,$(2)) \
	PORT_SPEF=$(VIEWS_WORK)/$(1)_$(2)_written.spef PORT_SLACKS=$$@ \
	$(PNR) $(PNR_FLAGS) -log $(VIEWS_WORK)/$(1)_$(2)_written.log scripts/port_timing.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER), \
    $(eval $(call view_port_timing,$(mode),$(corner)))))

# SDC of each mode with the port delays written as numbers
$(VIEWS_DIR)/$(VIEW_NAME)_%.sdc: constraints/%.sdc scripts/export_sdc.tcl \
        $(VIEWS_WORK)/%_$(VIEW_SETUP_CORNER)_arrivals.tsv $(VIEWS_WORK)/%_$(VIEW_HOLD_CORNER)_arrivals.tsv
	tclsh scripts/export_sdc.tcl $< $(VIEW_SETUP_CORNER) $(VIEWS_WORK)/$*_$(VIEW_SETUP_CORNER)_arrivals.tsv \
	    $(VIEW_HOLD_CORNER) $(VIEWS_WORK)/$*_$(VIEW_HOLD_CORNER)_arrivals.tsv $@

# The written SDC must time the ports as the mode's own constraints do:
# the worst slack of every port group within PORT_SLACK_LIMIT_PS
views-sdc-check: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER), \
        $(VIEWS_WORK)/$(mode)_$(corner)_project.tsv $(VIEWS_WORK)/$(mode)_$(corner)_written.tsv)) \
        scripts/compare_port_slacks.tcl
	tclsh scripts/compare_port_slacks.tcl $(PORT_SLACK_LIMIT_PS) \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER), \
	    $(mode)/$(corner) $(VIEWS_WORK)/$(mode)_$(corner)_project.tsv $(VIEWS_WORK)/$(mode)_$(corner)_written.tsv)) \
	    > $(VIEWS_WORK)/sdc_check.rpt; status=$$?; cat $(VIEWS_WORK)/sdc_check.rpt; exit $$status

# Liberty model at each corner, one corner a session, in the functional
# mode; the setup and hold corners keep their SPEF
define view_timing
$(VIEWS_DIR)/$(VIEW_NAME)_$(call lower,$(1)).lib $(if $(filter $(1),$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER)),$(VIEWS_DIR)/$(VIEW_NAME)_$(call lower,$(1)).spef) &: \
        $(FINAL_DB) $(VIEWS_DIR)/$(VIEW_NAME)_func.sdc flow/views_timing.tcl flow/setup.tcl
	CORNER=$(1) LAYOUT_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_SDC=$(VIEWS_DIR)/$(VIEW_NAME)_func.sdc VIEWS_SPEF_CORNERS="$(VIEW_SETUP_CORNER) $(VIEW_HOLD_CORNER)" \
	VIEWS_TYPICAL_CORNER=$(VIEW_TYPICAL_CORNER) \
	$(PNR) $(PNR_FLAGS) -log $(VIEWS_WORK)/timing_$(1).log flow/views_timing.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(corner))))

# Scan chains traced from the final netlist and held to the stitch report
$(VIEWS_DIR)/$(VIEW_NAME)_scan.txt: $(FINAL_DB) scripts/scan_table.py scripts/scan_shift.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_table.py $(LAYOUT_DIR)/final.v \
	    --report $(REPORT_DIR)/scan_chains.rpt --out $@

# Column placement script and its displacement on the routed database:
# the full report a flop, and the committed summary a column
$(VIEWS_DIR)/columns.tcl: flow/columns.tcl
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME)_displacement.rpt $(VIEWS_DIR)/$(VIEW_NAME)_columns.txt &: \
        $(FINAL_DB) scripts/displacement_report.tcl scripts/column_summary.tcl
	@mkdir -p $(VIEWS_WORK)
	LAYOUT_DB=$(FINAL_DB) COLUMN_SITES=$(REPORT_DIR)/$(COLUMN_REPORT) REPORT_DIR=$(VIEWS_WORK) \
	DISPLACEMENT_LIMIT=$(DISPLACEMENT_LIMIT_UM) \
	$(PNR) $(PNR_FLAGS) -log $(VIEWS_WORK)/displacement.log scripts/displacement_report.tcl
	mv $(VIEWS_WORK)/displacement.rpt $(VIEWS_DIR)/$(VIEW_NAME)_displacement.rpt
	tclsh scripts/column_summary.tcl $(VIEWS_DIR)/$(VIEW_NAME)_displacement.rpt \
	    $(REPORT_DIR)/$(COLUMN_REPORT) $(VIEWS_DIR)/$(VIEW_NAME)_columns.txt $(DISPLACEMENT_LIMIT_UM)
