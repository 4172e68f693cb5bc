# PATH CLASSES
# Failing setup and hold endpoints of a routed build by path class, for each level and the flat block in every mode
# at SS and FF, one session each on the extraction of record. BASE names the build, which is only read, and OUT the
# folder of the reports. Two sessions of two threads run at a time.
BASE ?= $(BUILD)
OUT ?= $(BUILD)/speed
PATH_CLASSES ?= scripts/path_classes.txt
PATH_CLASSES_BAD := tests/cases/path_classes_bad.txt
SPEED_LEVELS := face top flat
SPEED_MODES ?= $(MODES)
SPEED_CORNERS ?= SS FF
SPEED_JOBS := 2
SPEED_THREADS := 2
SPEED_RUNS := $(foreach level,$(SPEED_LEVELS),$(foreach mode,$(SPEED_MODES),$(foreach corner,$(SPEED_CORNERS),$(level)-$(mode)-$(corner))))
SPEED_REPORTS := $(foreach run,$(SPEED_RUNS),$(OUT)/$(run).txt)
SPEED_FLAT_REPORTS := $(filter $(OUT)/flat-%,$(SPEED_REPORTS))
SPEED_PORTS := $(patsubst $(OUT)/flat-%.txt,$(OUT)/top_ports-%.sdc,$(SPEED_FLAT_REPORTS))

speed_face = LEVEL=crp_face LEVEL_DIR=$(BASE)/crp_face MAX_ROUTING_LAYER=M6
speed_top = LEVEL=crp_top LEVEL_DIR=$(BASE)/crp_top MAX_ROUTING_LAYER=M7 FACE_LEF=$(BASE)/crp_face/crp_face.lef \
    $(foreach corner,$(FACE_CORNERS),FACE_LIB_$(corner)=$(BASE)/crp_face/crp_face_$(corner).lib)
speed_flat = LEVEL=flat TOP_DIR=$(BASE)/crp_top FACE_DIR=$(BASE)/crp_face
speed_sdc = $(call mode_sdc,$(if $(filter face,$(1)),crp_face,crp_top$(if $(filter flat,$(1)),/flat)),$(2))

# $(call path_classes,RUN,CLASSES,REPORT,ROWS) times one run, named LEVEL-MODE-CORNER.
speed_word = $(word $(2),$(subst -, ,$(1)))
path_classes = env $(speed_$(call speed_word,$(1),1)) MODE=$(call speed_word,$(1),2) CORNER=$(call speed_word,$(1),3) \
    THREADS=$(THREADS) MODE_SDC=$(call speed_sdc,$(call speed_word,$(1),1),$(call speed_word,$(1),2)) \
    CLASSES=$(2) REPORT=$(3) SUMMARY=$(4) PORT_DELAYS=$(OUT)/top_ports-$(call speed_word,$(1),2)-$(call speed_word,$(1),3).sdc \
    $(PNR_COMMAND) scripts/path_classes.tcl

.PHONY: path-classes path-classes-runs path-classes-bad

path-classes:
	@mkdir -p $(OUT)
	@rm -f $(foreach run,$(SPEED_RUNS),$(OUT)/$(run).txt $(OUT)/$(run).rows) $(OUT)/top_ports-*
	@status=0; $(MAKE) --no-print-directory -k -j $(SPEED_JOBS) path-classes-runs THREADS=$(SPEED_THREADS) || status=1; \
	{ printf '%-8s %-8s %-6s %9s %11s %8s %9s %11s %8s\n' level mode corner "setup WNS" "setup TNS" failing \
	    "hold WNS" "hold TNS" failing; \
	  for run in $(SPEED_RUNS); do \
	    head -n 1 $(OUT)/$$run.rows 2>/dev/null || { echo "$$run: no report"; status=1; }; \
	  done; } > $(OUT)/summary.txt; \
	cat $(OUT)/summary.txt; exit $$status

path-classes-runs: $(SPEED_REPORTS)

# The flat block takes the port delays that a session of the top alone resolves in the same mode and corner.
$(SPEED_PORTS): $(OUT)/top_ports-%.sdc: scripts/port_reference.tcl
	@mkdir -p $(OUT)
	env $(speed_top) THREADS=$(THREADS) MODE=$(call speed_word,$*,1) CORNER=$(call speed_word,$*,2) \
	    MODE_SDC=$(call speed_sdc,top,$(call speed_word,$*,1)) PORT_DELAYS=$@ PORT_SLACKS=$(@:.sdc=.txt) \
	    $(PNR_COMMAND) scripts/port_reference.tcl > $(@:.sdc=.log) 2>&1 || { tail -n 20 $(@:.sdc=.log); exit 1; }

$(SPEED_FLAT_REPORTS): $(OUT)/flat-%.txt: $(OUT)/top_ports-%.sdc scripts/path_classes.tcl $(PATH_CLASSES)
	$(call path_classes,flat-$*,$(PATH_CLASSES),$@,$(@:.txt=.rows)) > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

$(filter-out $(SPEED_FLAT_REPORTS),$(SPEED_REPORTS)): $(OUT)/%.txt: scripts/path_classes.tcl $(PATH_CLASSES)
	@mkdir -p $(OUT)
	$(call path_classes,$*,$(PATH_CLASSES),$@,$(@:.txt=.rows)) > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

# The bad class table leaves out the catch-all line and both ingest lines, so the face's failing read endpoints at
# 666.7 ps match no line, and the run must be refused.
path-classes-bad:
	@mkdir -p $(OUT)/bad
	@if $(call path_classes,face-FUNC_HI-SS,$(PATH_CLASSES_BAD),$(OUT)/bad/face-FUNC_HI-SS.txt,) \
	    > $(OUT)/bad/face-FUNC_HI-SS.log 2>&1; then \
	    echo "path_classes passed a class table without a class for every failing endpoint"; exit 1; \
	fi
	@grep -E '^path_classes: .* match no class line' $(OUT)/bad/face-FUNC_HI-SS.log
