PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
HUB_PINS ?= constraints/hub_pins.txt
PLACED_DEF_NAME := 3_place.def
MODES := FUNC_HI FUNC_LO SHIFT

FACE_DIR := $(BUILD)/crp_face
TOP_DIR := $(BUILD)/crp_top
FACE_CORNERS := SS TT FF
FACE_VIEWS := $(FACE_DIR)/crp_face.lef $(foreach corner,$(FACE_CORNERS),$(FACE_DIR)/crp_face_$(corner).lib)
VIEWS_SDC := constraints/crp_face/views.sdc

# Constraints of a level in a mode: $(call mode_sdc,LEVEL,MODE).
SDC_DIR ?= constraints
mode_sdc = $(SDC_DIR)/$(1)/$(shell echo $(2) | tr A-Z a-z).sdc
# The constraints that time a level's own layout: every SDC of the level but the one its timing views are written from.
level_sdc = $(filter-out %/views.sdc,$(wildcard $(SDC_DIR)/$(1)/*.sdc))

export PLATFORM_DIR HUB_PINS
export FLOW_DIR := flow
export RTL_DIR := rtl

# LEVEL SETTINGS
crp_face_settings = LEVEL=crp_face LEVEL_DIR=$(FACE_DIR) NETLIST=$(FACE_DIR)/synth.v \
    MAX_ROUTING_LAYER=M6 SCAN_CLOCK_PORT=core_clk PLACE_DENSITY=0.60 \
    FLOW_SDC=$(call mode_sdc,crp_face,FUNC_HI) SHIFT_SDC=$(call mode_sdc,crp_face,SHIFT) VIEWS_SDC=$(VIEWS_SDC) \
    LOOP_CELLS='*u_grid.accumulator*'
crp_top_settings = LEVEL=crp_top LEVEL_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v \
    MAX_ROUTING_LAYER=M7 SCAN_CLOCK_PORT=scan_clk PLACE_DENSITY=0.60 \
    FLOW_SDC=$(call mode_sdc,crp_top,FUNC_HI) SHIFT_SDC=$(call mode_sdc,crp_top,SHIFT) LOOP_CELLS= \
    FACE_LEF=$(FACE_DIR)/crp_face.lef $(foreach corner,$(FACE_CORNERS),FACE_LIB_$(corner)=$(FACE_DIR)/crp_face_$(corner).lib)

KLAYOUT ?= klayout
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(ram).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stages from the clock tree on repair setup and hold at the slow and the fast corner together. The face keeps 5 ps of
# hold in hand: with 10 ps the register-bus inputs took a sixth hold buffer, which left them 2 ps short of setup at
# sign-off on face-13, and hold still came out over 10 ps on the extraction of record. The top's routing stage keeps
# 20 ps, for the difference between the router's extraction and the extraction of record.
# The face's port paths keep 10 ps more in hand (PORT_MARGIN), over the spread of 5 to 8 ps between sign-off's
# reference register and the flow's at its register-bus inputs on face-13. The top's keep 5 ps at the ECO stage,
# over the 4.3 ps at box_tready on top-34, and none before it, because its sessions of two corners count from
# other registers than sign-off and the ECO stage does (runs/top-35.rst).
REPAIR_SETTINGS := CORNERS='SS FF' HOLD_MARGIN=10 PORT_MARGIN=10

# Run a stage script: $(call run_stage,LEVEL,SCRIPT,LOG,MORE SETTINGS,OUTPUTS).
# A stage runs again only when the content of a prerequisite, the settings or the command change, never for a
# date alone. Its outputs are the target and, for a database, the DEF beside it, unless OUTPUTS names them.
stage_outputs = $(or $(1),$@ $(if $(filter %.odb,$@),$(@:.odb=.def)))
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(3)"
	@$(STAGE) $(BUILD)/$(1)/.stamps/$(3) -k "$(PNR_VERSION)" $(addprefix -i ,$^ $(STAGE_SOURCES)) \
	    $(addprefix -o ,$(call stage_outputs,$(5))) -- \
	    sh -c '"$$@" > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }' \
	    stage env $($(1)_settings) $(4) $(PNR_COMMAND) $(2)
endef
# Extract a routed level's DEF: $(call run_extract,LEVEL,DEF,SPEF). The extraction of record runs in the open tool
# that sign-off extracts with (flow/extract.tcl).
define run_extract
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) extract $(notdir $(3))"
	@$(STAGE) $(BUILD)/$(1)/.stamps/extract_$(basename $(notdir $(3))) -k "$(OPENROAD_VERSION)" \
	    $(addprefix -i ,flow/extract.tcl $(2) scripts/stage.sh $(if $(filter crp_top,$(1)),$(FACE_DIR)/crp_face.lef)) -o $(3) -- \
	    sh -c '"$$@" > $(BUILD)/$(1)/logs/extract_$(basename $(notdir $(3))).log 2>&1 || \
	        { tail -n 30 $(BUILD)/$(1)/logs/extract_$(basename $(notdir $(3))).log; exit 1; }' \
	    extract env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) DEF=$(2) SPEF=$(3) FACE_LEF=$(FACE_DIR)/crp_face.lef \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl
endef
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

STAGE_SOURCES := flow/setup.tcl /opt/signoff/sdc.tcl scripts/stage.sh $(TOOL_HOOKS)/routing.tcl $(TOOL_HOOKS)/repair.tcl

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan_util.tcl
SCAN_SCRIPTS := flow/setup.tcl flow/scan_trace.tcl

# FACE
$(FACE_DIR)/1_floorplan.odb: flow/face_floorplan.tcl $(FLOORPLAN_SCRIPTS) $(FACE_DIR)/synth.v $(HUB_PINS)
	$(call run_stage,crp_face,$<,1_floorplan)

$(FACE_DIR)/2_pdn.odb: flow/face_pdn.tcl $(FACE_DIR)/1_scan.odb
	$(call run_stage,crp_face,$<,2_pdn)

$(FACE_DIR)/4_cts.odb: flow/face_cts.tcl $(FACE_DIR)/3_place.odb $(call level_sdc,crp_face)
	$(call run_stage,crp_face,$<,4_cts,$(REPAIR_SETTINGS) HOLD_MARGIN=5 CTS_MAX_SKEW=40 CTS_MAX_SLEW=60 CTS_SETUP_MARGIN=10)

# The views come from the routed face and its extracted parasitics.
$(FACE_DIR)/crp_face_%.lib: flow/abstract.tcl $(FACE_DIR)/6_final.odb $(FACE_DIR)/6_final.spef \
    $(VIEWS_SDC) constraints/crp_face/cameras.sdc
	$(call run_stage,crp_face,$<,abstract_$*,CORNER=$*,$@ $(if $(filter SS,$*),$(FACE_DIR)/crp_face.lef))

# The abstract LEF comes with the slow view.
$(FACE_DIR)/crp_face.lef: $(FACE_DIR)/crp_face_SS.lib

# TOP
# The top's routed database gets an ECO stage of its own before fill. Its port budgets count from the reference
# registers that the routed top, timed on its extracted wires in a session of one corner, gives in each mode: the
# maximum delays from the register chosen at SS, the minimum ones from the register chosen at FF, as sign-off times
# each corner in a session of its own.
port_corner = $(lastword $(subst _, ,$(1)))
port_mode = $(patsubst %_$(call port_corner,$(1)),%,$(1))
ECO_PORTS := $(foreach mode,FUNC_HI SHIFT,$(TOP_DIR)/reports/eco_ports_$(mode)_SS.sdc)
ECO_PORTS_MIN := $(foreach mode,FUNC_HI SHIFT,$(TOP_DIR)/reports/eco_ports_$(mode)_FF.sdc)

$(TOP_DIR)/5_route.spef: flow/extract.tcl $(TOP_DIR)/5_route.odb $(FACE_DIR)/crp_face.lef
	$(call run_extract,crp_top,$(TOP_DIR)/5_route.def,$@)

$(TOP_DIR)/reports/eco_ports_%.sdc: scripts/port_reference.tcl $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.spef \
    $(call level_sdc,crp_top) $(FACE_VIEWS)
	$(call run_stage,crp_top,$<,eco_ports_$*,STAGE=5_route MODE=$(call port_mode,$*) CORNER=$(call port_corner,$*) \
	    MODE_SDC=$(call mode_sdc,crp_top,$(call port_mode,$*)) \
	    PORT_DELAYS=$@ PORT_SLACKS=$(TOP_DIR)/reports/eco_ports_$*.txt,$@ $(TOP_DIR)/reports/eco_ports_$*.txt)

$(TOP_DIR)/5_1_eco.odb: flow/top_eco.tcl flow/ports.tcl $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.spef $(call level_sdc,crp_top) $(ECO_PORTS) \
    $(ECO_PORTS_MIN)
	$(call run_stage,crp_top,$<,5_1_eco,$(REPAIR_SETTINGS) PORT_MARGIN=5 ECO_SETUP_TARGET=35 ECO_BUFFER_DELAY=12 ECO_PORTS='$(ECO_PORTS)' \
	    ECO_PORTS_MIN='$(ECO_PORTS_MIN)' ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=15 ECO_RECORD_HOLD_MARGIN=3)

# The trim stage reads the ECO's stream hold buffers on the extraction of record of the ECO's routed top, counting
# the port budgets from the registers that its own sessions of one corner choose.
TRIM_PORTS := $(foreach mode,FUNC_HI SHIFT,$(TOP_DIR)/reports/trim_ports_$(mode)_SS.sdc)
TRIM_PORTS_MIN := $(foreach mode,FUNC_HI SHIFT,$(TOP_DIR)/reports/trim_ports_$(mode)_FF.sdc)

$(TOP_DIR)/5_1_eco.spef: flow/extract.tcl $(TOP_DIR)/5_1_eco.odb $(FACE_DIR)/crp_face.lef
	$(call run_extract,crp_top,$(TOP_DIR)/5_1_eco.def,$@)

$(TOP_DIR)/reports/trim_ports_%.sdc: scripts/port_reference.tcl $(TOP_DIR)/5_1_eco.odb $(TOP_DIR)/5_1_eco.spef \
    $(call level_sdc,crp_top) $(FACE_VIEWS)
	$(call run_stage,crp_top,$<,trim_ports_$*,STAGE=5_1_eco MODE=$(call port_mode,$*) CORNER=$(call port_corner,$*) \
	    MODE_SDC=$(call mode_sdc,crp_top,$(call port_mode,$*)) \
	    PORT_DELAYS=$@ PORT_SLACKS=$(TOP_DIR)/reports/trim_ports_$*.txt,$@ $(TOP_DIR)/reports/trim_ports_$*.txt)

$(TOP_DIR)/5_2_trim.odb: flow/top_trim.tcl flow/ports.tcl $(TOP_DIR)/5_1_eco.odb $(TOP_DIR)/5_1_eco.spef $(call level_sdc,crp_top) \
    $(TRIM_PORTS) $(TRIM_PORTS_MIN)
	$(call run_stage,crp_top,$<,5_2_trim,$(REPAIR_SETTINGS) PORT_MARGIN=5 TRIM_PORTS='$(TRIM_PORTS)' \
	    TRIM_PORTS_MIN='$(TRIM_PORTS_MIN)' TRIM_SETUP_TARGET=35 TRIM_HOLD_MARGIN=0)

# The routed top's report counts its port budgets as the ECO stage does. The hand-off constraints of either level
# take their port delays from the same sessions of one corner.
FINAL_PORTS := $(foreach mode,$(MODES),$(TOP_DIR)/reports/final_ports_$(mode)_SS.sdc)
FINAL_PORTS_MIN := $(foreach mode,$(MODES),$(TOP_DIR)/reports/final_ports_$(mode)_FF.sdc)

define final_ports
$(BUILD)/$(1)/reports/final_ports_%.sdc: scripts/port_reference.tcl $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
    $(call level_sdc,$(1)) $(if $(filter crp_top,$(1)),$(FACE_VIEWS))
	$$(call run_stage,$(1),$$<,final_ports_$$*,STAGE=6_final MODE=$$(call port_mode,$$*) CORNER=$$(call port_corner,$$*) \
	    MODE_SDC=$$(call mode_sdc,$(1),$$(call port_mode,$$*)) \
	    PORT_DELAYS=$$@ PORT_SLACKS=$(BUILD)/$(1)/reports/final_ports_$$*.txt,$$@ $(BUILD)/$(1)/reports/final_ports_$$*.txt)
endef
$(foreach level,crp_face crp_top,$(eval $(call final_ports,$(level))))
.SECONDARY: $(foreach level,crp_face crp_top,$(foreach mode,$(MODES),$(foreach corner,SS FF,\
    $(BUILD)/$(level)/reports/final_ports_$(mode)_$(corner).sdc)))

$(TOP_DIR)/reports/6_final_timing.txt: flow/report_timing.tcl flow/ports.tcl $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
    $(call level_sdc,crp_top) $(FINAL_PORTS) $(FINAL_PORTS_MIN)
	$(call run_stage,crp_top,$<,report_6_final,$(REPAIR_SETTINGS) STAGE=6_final PARASITICS=extracted \
	    FUNC_LO_SDC=$(call mode_sdc,crp_top,FUNC_LO) PORTS='$(FINAL_PORTS)' PORTS_MIN='$(FINAL_PORTS_MIN)')

# The top's own views, for the chip, come from its routed layout with the face views inside.
TOP_VIEWS := $(TOP_DIR)/crp_top.lef $(foreach corner,$(FACE_CORNERS),$(TOP_DIR)/crp_top_$(corner).lib)
TOP_VIEWS_SDC := constraints/crp_top/views.sdc

$(TOP_DIR)/crp_top_%.lib: flow/abstract.tcl $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
    $(TOP_VIEWS_SDC) constraints/crp_top/cameras.sdc $(FACE_VIEWS)
	$(call run_stage,crp_top,$<,abstract_$*,CORNER=$* VIEWS_SDC=$(TOP_VIEWS_SDC),$@ $(if $(filter SS,$*),$(TOP_DIR)/crp_top.lef))

$(TOP_DIR)/crp_top.lef: $(TOP_DIR)/crp_top_SS.lib

$(TOP_DIR)/1_floorplan.odb: flow/top_floorplan.tcl $(FLOORPLAN_SCRIPTS) $(TOP_DIR)/synth.v $(HUB_PINS) $(FACE_VIEWS)
	$(call run_stage,crp_top,$<,1_floorplan)

$(TOP_DIR)/2_pdn.odb: flow/top_pdn.tcl $(TOP_DIR)/1_scan.odb
	$(call run_stage,crp_top,$<,2_pdn)

# The trunk is padded to the face view's latency, so the stage follows the slow view.
$(TOP_DIR)/4_cts.odb: flow/top_cts.tcl $(TOP_DIR)/3_place.odb $(call level_sdc,crp_top) $(FACE_DIR)/crp_face_SS.lib
	$(call run_stage,crp_top,$<,4_cts,$(REPAIR_SETTINGS) PORT_MARGIN=0 CTS_MAX_SKEW=40 CTS_MAX_SLEW=60 CTS_SETUP_MARGIN=10)

# BOTH LEVELS
# Every stage of the top reads the face's views, so they are inputs of each.
level_views = $(if $(filter crp_top,$(1)),$(FACE_VIEWS))

define level_stages
$(BUILD)/$(1)/1_scan.odb: flow/scan_swap.tcl $(SCAN_SCRIPTS) $(BUILD)/$(1)/1_floorplan.odb $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,1_scan)

$(BUILD)/$(1)/3_1_first_place.odb: flow/first_place.tcl $(BUILD)/$(1)/2_pdn.odb flow/$(if $(filter crp_top,$(1)),top,face)_regions.tcl \
    $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,3_1_first_place)

$(BUILD)/$(1)/3_2_scan_stitch.odb: flow/scan_stitch.tcl $(SCAN_SCRIPTS) $(BUILD)/$(1)/3_1_first_place.odb $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,3_2_scan_stitch)

$(BUILD)/$(1)/3_place.odb: flow/place.tcl $(BUILD)/$(1)/3_2_scan_stitch.odb $(call level_sdc,$(1)) $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,3_place)

$(BUILD)/$(1)/reports/place_%.txt: flow/report_place.tcl $(BUILD)/$(1)/3_place.odb $(call level_sdc,$(1)) $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,report_$$*,MODE=$$* MODE_SDC=$$(call mode_sdc,$(1),$$*))

$(BUILD)/$(1)/5_route.odb: flow/$(if $(filter crp_top,$(1)),top_,)route.tcl $(BUILD)/$(1)/4_cts.odb $(call level_sdc,$(1)) \
    $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,5_route,$(REPAIR_SETTINGS) ROUTE_SETUP_MARGIN=5 HOLD_MARGIN=$(if $(filter crp_top,$(1)),20 PORT_MARGIN=0,5))

$(BUILD)/$(1)/6_final.odb: flow/final.tcl $(BUILD)/$(1)/$(if $(filter crp_top,$(1)),5_2_trim,5_route).odb $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,6_final,$(if $(filter crp_top,$(1)),ROUTED_STAGE=5_2_trim),$$@ $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v)

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v: $(BUILD)/$(1)/6_final.odb

$(BUILD)/$(1)/6_final.spef: flow/extract.tcl $(BUILD)/$(1)/6_final.odb $(if $(filter crp_top,$(1)),$(FACE_DIR)/crp_face.lef)
	$$(call run_extract,$(1),$(BUILD)/$(1)/6_final.def,$$@)

$(BUILD)/$(1)/6_final.gds: flow/merge_gds.py $(BUILD)/$(1)/6_final.def $(if $(filter crp_top,$(1)),$(FACE_DIR)/6_final.gds)
	@echo "$(1) gds"
	@$(STAGE) $(BUILD)/$(1)/.stamps/gds $$(addprefix -i ,$$^ scripts/stage.sh) -o $$@ -- \
	    sh -c '"$$$$@" > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }' \
	    gds $(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$(BUILD)/$(1)/6_final.def -rd out=$$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS) $(if $(filter crp_top,$(1)),$(FACE_DIR)/crp_face.lef)" \
	    -rd cells="$(GDS_CELLS) $(if $(filter crp_top,$(1)),$(FACE_DIR)/6_final.gds)" -rd empty='fakeram.*'

# The routed level's report reads the extraction of record.
$(BUILD)/$(1)/reports/6_final_timing.txt: $(BUILD)/$(1)/6_final.spef

$(BUILD)/$(1)/reports/%_timing.txt: flow/report_timing.tcl $(BUILD)/$(1)/%.odb $(call level_sdc,$(1)) $(call level_views,$(1))
	$$(call run_stage,$(1),$$<,report_$$*,$(REPAIR_SETTINGS) STAGE=$$* \
	    PARASITICS=$$(if $$(filter 6_final,$$*),extracted,placement) FUNC_LO_SDC=$$(call mode_sdc,$(1),FUNC_LO))

# A picture of the placed or the routed level comes in full and at about 600 px wide.
$(BUILD)/$(1)/3_place.png $(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/%.png: scripts/layout_picture.tcl $(BUILD)/$(1)/%.odb \
    $(if $(filter crp_top,$(1)),$(FACE_DIR)/crp_face.lef)
	@$(STAGE) $(BUILD)/$(1)/.stamps/picture_$$* $$(addprefix -i ,$$^ scripts/stage.sh) \
	    -o $$@ -o $(BUILD)/$(1)/$$*_small.png -- \
	    sh -c '"$$$$@" > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/picture_$$*.log; exit 1; }' \
	    picture env QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/$$*.def PNG=$$@ \
	    SMALL_PNG=$(BUILD)/$(1)/$$*_small.png SMALL_WIDTH=600 \
	    $(if $(filter crp_top,$(1)),FACE_LEF=$(FACE_DIR)/crp_face.lef) \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl
endef
$(eval $(call level_stages,crp_face))
$(eval $(call level_stages,crp_top))

# CLOCK FIGURES
# Clock insertion and skew of the routed top with its four faces flat, a
# session for each corner. The target fails when a row misses its limit, and
# the bad case passes only when the check refuses it.
CLOCK_LIMITS ?= scripts/clock_limits.txt
CLOCK_CORNERS := SS TT FF
CLOCK_FIGURE_INPUTS := $(foreach level,$(FACE_DIR) $(TOP_DIR),$(level)/6_final.v $(level)/6_final.spef)
clock_figures = env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP_DIR) FACE_DIR=$(FACE_DIR) THREADS=$(THREADS) \
    MODE_SDC=$(call mode_sdc,crp_top,FUNC_HI) LIMITS=$(1) CORNER=$(2) TABLE=$(3) $(PNR_COMMAND) scripts/clock_figures.tcl

clock-figures: $(CLOCK_FIGURE_INPUTS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    rm -f $(TOP_DIR)/reports/clock_figures_$$corner.txt; \
	    $(call clock_figures,$(CLOCK_LIMITS),$$corner,$(TOP_DIR)/reports/clock_figures_$$corner.txt) \
	        > $(TOP_DIR)/logs/clock_figures_$$corner.log 2>&1 || status=1; \
	    cat $(TOP_DIR)/reports/clock_figures_$$corner.txt || { tail -n 20 $(TOP_DIR)/logs/clock_figures_$$corner.log; status=1; }; \
	done; exit $$status

# The per-face table of the integration notes, from the last clock figures: make clock-table RUN=NAME, with
# COMMIT=HASH where the figures were built at another commit than the one checked out.
clock-table:
	@python3 scripts/clock_table.py "$(or $(COMMIT),$$(git rev-parse --short HEAD))" "$(RUN)" \
	    $(foreach corner,$(CLOCK_CORNERS),$(TOP_DIR)/reports/clock_figures_$(corner).txt) > doc/clock_table.rst.new
	@mv doc/clock_table.rst.new doc/clock_table.rst
	@cat doc/clock_table.rst

clock-figures-bad: $(CLOCK_FIGURE_INPUTS)
	@mkdir -p $(BUILD)/pnr
	@if $(call clock_figures,tests/cases/clock_limits_tight.txt,SS,$(BUILD)/pnr/clock_figures_bad.txt) \
	    > $(BUILD)/pnr/clock_figures_bad.log 2>&1; then \
	    echo "clock_figures passed the bad case"; exit 1; \
	fi
	@grep -E 'MISS|^clock_figures' $(BUILD)/pnr/clock_figures_bad.log

# FLAT TIMING
# Setup and hold of the routed top with its four faces flat, in every mode at
# the slow and the fast corner, a session for each. Setup is judged at SS and
# hold at both, and a miss passes only where signoff/pending lists it as
# flat_setup_MODE or flat_hold_MODE. Each flat session follows a session of
# the top alone with the face views, whose port delays, reference registers
# included, the flat constraints must give again. The bad cases pass only when
# the check refuses a tighter core clock, a larger hold margin at SS, a
# reference register inside a face and port budgets counted from the mean
# arrival of the flat design.
FLAT_CORNERS := SS FF
FLAT_SDC_DIR := $(SDC_DIR)/crp_top/flat
# The first stage of each reset synchronizer is bounded only from its reset
# port and has no hold check, so 13 endpoints stay unconstrained in a mode (the
# top's core reset and three synchronizers in each face).
FLAT_UNCONSTRAINED := FUNC_HI 13 FUNC_LO 13 SHIFT 13
FLAT_SUMMARY := $(TOP_DIR)/reports/flat_summary.txt
FLAT_INPUTS := $(CLOCK_FIGURE_INPUTS) $(TOP_DIR)/6_final.odb $(FACE_VIEWS)
# $(call port_reference,MODE,CORNER,PORT_DELAYS,PORT_SLACKS) times the top alone in the mode's own constraints.
port_reference = env $(crp_top_settings) THREADS=$(THREADS) MODE=$(1) CORNER=$(2) \
    MODE_SDC=$(SDC_DIR)/crp_top/$$(echo $(1) | tr A-Z a-z).sdc PORT_DELAYS=$(3) PORT_SLACKS=$(4) \
    $(PNR_COMMAND) scripts/port_reference.tcl
flat_timing = env PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP_DIR) FACE_DIR=$(FACE_DIR) THREADS=$(THREADS) \
    MODE=$(1) CORNER=$(2) MODE_SDC=$(3) REPORT=$(4) SUMMARY=$(5) PENDING=$(6) PORT_DELAYS=$(7) PORT_SLACKS=$(8) \
    UNCONSTRAINED_LIMITS='$(FLAT_UNCONSTRAINED)' $(PNR_COMMAND) scripts/flat_timing.tcl

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@rm -f $(FLAT_SUMMARY)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(MODES); do \
	    ports=$(TOP_DIR)/reports/top_ports_$${mode}_$$corner; \
	    report=$(TOP_DIR)/reports/flat_$${mode}_$$corner.txt; \
	    log=$(TOP_DIR)/logs/flat_$${mode}_$$corner.log; \
	    rm -f $$ports.sdc $$ports.txt $$report; \
	    $(call port_reference,$$mode,$$corner,$$ports.sdc,$$ports.txt) \
	        > $(TOP_DIR)/logs/top_ports_$${mode}_$$corner.log 2>&1 || \
	        { echo "$$mode $$corner: the top alone was not timed"; tail -n 20 $(TOP_DIR)/logs/top_ports_$${mode}_$$corner.log; \
	        status=1; continue; }; \
	    $(call flat_timing,$$mode,$$corner,$(FLAT_SDC_DIR)/$$(echo $$mode | tr A-Z a-z).sdc,$$report,$(FLAT_SUMMARY),signoff/pending,$$ports.sdc,$$ports.txt) \
	        > $$log 2>&1 || status=1; \
	    [ -f $$report ] || { echo "$$mode $$corner: no report"; tail -n 20 $$log; status=1; }; \
	done; done; \
	cat $(FLAT_SUMMARY) || status=1; \
	grep -h '^flat_timing:' $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(MODES),$(TOP_DIR)/logs/flat_$(mode)_$(corner).log)); \
	exit $$status

FLAT_BAD := $(BUILD)/pnr/flat_timing_bad
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(BUILD)/pnr
	@rm -f $(FLAT_BAD)_ports.sdc $(FLAT_BAD)_ports.txt $(FLAT_BAD).txt $(FLAT_BAD)_hold.txt $(FLAT_BAD)_reference.txt $(FLAT_BAD)_mean.txt
	@$(call port_reference,FUNC_HI,SS,$(FLAT_BAD)_ports.sdc,$(FLAT_BAD)_ports.txt) > $(FLAT_BAD)_ports.log 2>&1 || \
	    { tail -n 20 $(FLAT_BAD)_ports.log; exit 1; }
	@if $(call flat_timing,FUNC_HI,SS,tests/cases/flat_tight_clock.sdc,$(FLAT_BAD).txt,,/dev/null,$(FLAT_BAD)_ports.sdc,$(FLAT_BAD)_ports.txt) \
	    > $(FLAT_BAD).log 2>&1; then \
	    echo "flat_timing passed the bad case"; exit 1; \
	fi
	@grep -E '^flat_timing: .*setup slack' $(FLAT_BAD).log
	@if $(call flat_timing,FUNC_HI,SS,tests/cases/flat_hold_margin.sdc,$(FLAT_BAD)_hold.txt,,/dev/null,$(FLAT_BAD)_ports.sdc,$(FLAT_BAD)_ports.txt) \
	    > $(FLAT_BAD)_hold.log 2>&1; then \
	    echo "flat_timing passed a hold miss at SS"; exit 1; \
	fi
	@grep -E '^flat_timing: FUNC_HI SS: hold slack' $(FLAT_BAD)_hold.log
	@if $(call flat_timing,FUNC_HI,SS,$(FLAT_SDC_DIR)/func_hi.sdc,$(FLAT_BAD)_reference.txt,,/dev/null,tests/cases/flat_face_reference.sdc,$(FLAT_BAD)_ports.txt) \
	    > $(FLAT_BAD)_reference.log 2>&1; then \
	    echo "flat_timing passed a reference register inside a face"; exit 1; \
	fi
	@grep -E '^flat_timing: .*inside a face' $(FLAT_BAD)_reference.log
	@if $(call flat_timing,FUNC_HI,SS,tests/cases/flat_mean_reference.sdc,$(FLAT_BAD)_mean.txt,,/dev/null,$(FLAT_BAD)_ports.sdc,$(FLAT_BAD)_ports.txt) \
	    > $(FLAT_BAD)_mean.log 2>&1; then \
	    echo "flat_timing passed port budgets counted from the flat mean arrival"; exit 1; \
	fi
	@grep -E '^flat_timing: .*port delays of the top alone' $(FLAT_BAD)_mean.log

.PHONY: flat-timing flat-timing-bad

# TARGETS
.PHONY: flow-floorplan flow-place flow-cts flow-route flow-final flow-check check-floorplan-bad \
    clock-figures clock-figures-bad clock-table

flow-floorplan: $(BUILD)/$(LEVEL)/2_pdn.odb

flow-place: $(BUILD)/$(LEVEL)/3_place.odb $(foreach mode,$(MODES),$(BUILD)/$(LEVEL)/reports/place_$(mode).txt) \
    $(BUILD)/$(LEVEL)/3_place.png

flow-cts: $(BUILD)/$(LEVEL)/4_cts.odb $(BUILD)/$(LEVEL)/reports/4_cts_timing.txt

flow-route: $(BUILD)/$(LEVEL)/5_route.odb

flow-final: $(BUILD)/$(LEVEL)/6_final.odb $(BUILD)/$(LEVEL)/6_final.gds $(BUILD)/$(LEVEL)/reports/6_final_timing.txt \
    $(BUILD)/$(LEVEL)/6_final.png \
    $(if $(filter crp_face,$(LEVEL)),$(FACE_VIEWS))

# The floorplan, utilization and scan targets, held on the routed DEF of a level.
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

flow-check: $(BUILD)/$(LEVEL)/6_final.odb
	env $($(LEVEL)_settings) DEF=$(BUILD)/$(LEVEL)/6_final.def $(CHECK_FLOORPLAN)

# The check must refuse each bad case, so this target passes only when it fails on both. The second is a face whose
# utilization lies under the window and must be refused for that.
check-floorplan-bad:
	@mkdir -p $(BUILD)/pnr
	@if env $(crp_face_settings) DEF=tests/cases/floorplan_bad/crp_face.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/pnr/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed the bad case"; exit 1; \
	fi
	@grep -E '^(MISS|check_floorplan)' $(BUILD)/pnr/check_floorplan_bad.log
	@if env $(crp_face_settings) DEF=tests/cases/floorplan_low_util/crp_face.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/pnr/check_floorplan_low.log 2>&1; then \
	    echo "check_floorplan passed the face under the utilization window"; exit 1; \
	fi
	@grep -E '^MISS utilization: .*, under ' $(BUILD)/pnr/check_floorplan_low.log

# THRESHOLD VOLTAGE SHARE
# SLVT share of logic cells in each routed level and in the whole block. The bad case passes only when the check
# refuses it.
VT_SHARE = python3 scripts/vt_share.py

vt-share: $(FACE_DIR)/6_final.def $(TOP_DIR)/6_final.def
	@mkdir -p $(TOP_DIR)/reports
	@$(VT_SHARE) --face $(FACE_DIR)/6_final.def --top $(TOP_DIR)/6_final.def > $(TOP_DIR)/reports/vt_share.txt; \
	    status=$$?; cat $(TOP_DIR)/reports/vt_share.txt; exit $$status

vt-share-bad:
	@mkdir -p $(BUILD)/pnr
	@if $(VT_SHARE) --face tests/cases/vt_share_bad/crp_face.def --top tests/cases/vt_share_bad/crp_top.def \
	    > $(BUILD)/pnr/vt_share_bad.log 2>&1; then \
	    echo "vt_share passed the bad case"; exit 1; \
	fi
	@grep -E '^(MISS|vt_share)' $(BUILD)/pnr/vt_share_bad.log

.PHONY: vt-share vt-share-bad

# CELL COUNTS
# Cells of each routed level and of the whole block by origin, as a table for the documents.
cell-counts: $(FACE_DIR)/6_final.def $(TOP_DIR)/6_final.def $(FACE_DIR)/synth_counts.txt $(TOP_DIR)/synth_counts.txt
	@mkdir -p $(TOP_DIR)/reports
	@python3 scripts/cell_counts.py --face $(FACE_DIR)/6_final.def --top $(TOP_DIR)/6_final.def \
	    --face-synth $(FACE_DIR)/synth_counts.txt --top-synth $(TOP_DIR)/synth_counts.txt > $(TOP_DIR)/reports/cell_counts.rst; \
	    status=$$?; cat $(TOP_DIR)/reports/cell_counts.rst; exit $$status

.PHONY: cell-counts

# HAND-OFF
# The views that the chip is built from: for each level its GDS, abstract LEF, Liberty for each corner, routed
# netlist, extracted parasitics and resolved constraints for each mode, with a list of their checksums.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := crp_face crp_top
handoff_files = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1).lef $(foreach corner,$(FACE_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
    $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef $(foreach mode,$(MODES),$(BUILD)/$(1)/handoff_$(mode).sdc)

define handoff_sdc
$(BUILD)/$(1)/handoff_%.sdc: flow/handoff_sdc.tcl $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(call level_sdc,$(1)) \
    $(BUILD)/$(1)/reports/final_ports_%_SS.sdc $(BUILD)/$(1)/reports/final_ports_%_FF.sdc \
    $(if $(filter crp_top,$(1)),$(FACE_VIEWS))
	$$(call run_stage,$(1),$$<,handoff_$$*,MODE_SDC=$$(call mode_sdc,$(1),$$*) OUT=$$@ \
	    PORTS_SS=$(BUILD)/$(1)/reports/final_ports_$$*_SS.sdc PORTS_FF=$(BUILD)/$(1)/reports/final_ports_$$*_FF.sdc,$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc,$(level))))

# The hand-off script must refuse port delays from the corner sessions that do not cover the resolved constraints
# one for one: here the face's FF session with its first minimum delay left out. It passes only when the script fails.
handoff-sdc-bad: $(FACE_DIR)/handoff_FUNC_HI.sdc $(FACE_DIR)/reports/final_ports_FUNC_HI_SS.sdc \
    $(FACE_DIR)/reports/final_ports_FUNC_HI_FF.sdc
	@mkdir -p $(BUILD)/pnr
	@awk '/ -min / && !done {done = 1; next} {print}' $(FACE_DIR)/reports/final_ports_FUNC_HI_FF.sdc \
	    > $(BUILD)/pnr/handoff_bad_ports_FF.sdc
	@if env $(crp_face_settings) THREADS=$(THREADS) MODE_SDC=$(call mode_sdc,crp_face,FUNC_HI) OUT=$(BUILD)/pnr/handoff_bad.sdc \
	    PORTS_SS=$(FACE_DIR)/reports/final_ports_FUNC_HI_SS.sdc PORTS_FF=$(BUILD)/pnr/handoff_bad_ports_FF.sdc \
	    $(PNR_COMMAND) flow/handoff_sdc.tcl > $(BUILD)/pnr/handoff_bad.log 2>&1; then \
	    echo "handoff_sdc passed the bad case"; exit 1; \
	fi
	@grep -E '^Error' $(BUILD)/pnr/handoff_bad.log

.PHONY: handoff-sdc-bad

# PIN ORDER
# The routed top's signal pins in the hub's order with their layer and centre, checked against the hub list and the
# top's LEF (scripts/pin_order.py). The bad case swaps the first two pins of the list and must fail.
PIN_ORDER = python3 scripts/pin_order.py --def $(TOP_DIR)/6_final.def --lef $(TOP_DIR)/crp_top.lef
PIN_ORDER_INPUTS := $(HUB_PINS) $(TOP_DIR)/6_final.def $(TOP_DIR)/crp_top.lef

pin-order: $(PIN_ORDER_INPUTS)
	@mkdir -p $(TOP_DIR)/reports
	@$(PIN_ORDER) --hub $(HUB_PINS) --out $(TOP_DIR)/reports/pins.csv

pin-order-bad: $(PIN_ORDER_INPUTS)
	@mkdir -p $(BUILD)/pnr
	@awk 'NR == 1 {first = $$0; next} NR == 2 {print; print first; next} {print}' $(HUB_PINS) > $(BUILD)/pnr/hub_pins_bad.txt
	@if $(PIN_ORDER) --hub $(BUILD)/pnr/hub_pins_bad.txt --out $(BUILD)/pnr/pins_bad.csv > $(BUILD)/pnr/pin_order_bad.log 2>&1; then \
	    echo "pin_order passed a hub list with two pins swapped"; exit 1; \
	fi
	@grep -E '^(MISS|pin_order)' $(BUILD)/pnr/pin_order_bad.log

.PHONY: pin-order pin-order-bad

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) pin-order
	@rm -rf $(HANDOFF_DIR)
	@for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_DIR)/$$level; \
	    cp $(BUILD)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	    cp $(BUILD)/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	    cp $(BUILD)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	    cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(HANDOFF_DIR)/$$level/; \
	    for mode in $(MODES); do \
	        cp $(BUILD)/$$level/handoff_$$mode.sdc $(HANDOFF_DIR)/$$level/$${level}_$$(echo $$mode | tr A-Z a-z).sdc; \
	    done; \
	done
	@cp $(TOP_DIR)/reports/pins.csv $(HANDOFF_DIR)/crp_top/crp_top_pins.csv
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF_DIR)/SHA256SUMS

.PHONY: handoff
