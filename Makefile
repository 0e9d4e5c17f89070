# ============================================================================
# Makefile  Flow of the partition and the top level
# ============================================================================
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL   ?= acq_part
THREADS ?= 4
CORNERS ?= ss
PYTHON  ?= python3

TAG      := $(patsubst acq_%,%,$(LEVEL))
BUILD    ?= build/$(LEVEL)
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
LIB_DIR  := build/$(LEVEL)/lib
PLATFORM := $(FLOW_HOME)/platforms/asap7
STAMP    := $(PYTHON) flow/stamp.py
TOOLS    := yosys=$(shell yosys -V 2>/dev/null | head -1) openroad=$(shell openroad -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
ifeq ($(LEVEL),acq_part)
  DESIGN_JSON      := designs/acq_part.json
  SYNTH_BLACKBOXES :=
  EXTRA_LEFS       :=
  EXTRA_LIBS_SS    :=
  EXTRA_LIBS_FF    :=
else ifeq ($(LEVEL),acq_top)
  DESIGN_JSON      := design.json
  SYNTH_BLACKBOXES := acq_part
  EXTRA_LEFS       := $(PLATFORM)/lef/fakeram7_64x256.lef build/acq_part/acq_part.lef
  EXTRA_LIBS_SS    := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib build/acq_part/acq_part_ss.lib
  EXTRA_LIBS_FF    := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib build/acq_part/acq_part_ff.lib
else
  $(error LEVEL is acq_part or acq_top)
endif

RTL_FILES       := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC        := constraints/$(LEVEL).func.sdc
SDC_SHIFT       := constraints/$(LEVEL).shift.sdc
SYNTH_PARAMS    ?=
CLOCK_PERIOD_PS := 1000

export LEVEL THREADS CORNERS FLOW_HOME LIB_DIR RTL_FILES SYNTH_PARAMS SYNTH_BLACKBOXES \
       CLOCK_PERIOD_PS SDC_FUNC SDC_SHIFT EXTRA_LEFS EXTRA_LIBS_SS EXTRA_LIBS_FF
export BUILD_DIR  := $(BUILD)
export REPORT_DIR := $(REPORTS)
export SYNTH_NETLIST := $(BUILD)/1_synth.v

OPENROAD  = openroad -no_init -no_splash -exit -threads $(THREADS)
SESSION   = flow/common.tcl flow/settings_$(TAG).tcl /opt/signoff/sdc.tcl
SETTINGS  = tools="$(TOOLS)" level=$(LEVEL) threads=$(THREADS) corners="$(CORNERS)"

# Run one OpenROAD stage into its log, and show the end of the log if it fails.
define run_openroad
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "openroad $(1) ($(LEVEL))"
	@$(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: all synth floorplan pdn place count ci-flow check-floorplan check-floorplan-faults early clean FORCE
all: place

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

# The kit ships most Liberty files compressed, which Yosys's ABC can't read.
$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else \
	  cp $(PLATFORM)/lib/NLDM/$*.lib $@.tmp; \
	fi
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reruns when the stamp of its inputs changes. A stamp is only
# rewritten when the content of a script, the RTL, a constraint or the
# upstream database differs, so file dates never start a stage.
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn:       $(BUILD)/2_2_pdn.odb
place:     $(BUILD)/3_place.odb

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(SETTINGS) params="$(SYNTH_PARAMS)" blackboxes="$(SYNTH_BLACKBOXES)" \
	  period=$(CLOCK_PERIOD_PS) -- flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES)

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "yosys flow/synth.tcl ($(LEVEL) $(SYNTH_PARAMS))"
	@yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -40 $(LOGS)/1_synth.log; exit 1; }

$(STAMPS)/floorplan: $(BUILD)/1_synth.v $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF) FORCE
	@$(STAMP) $@ $(SETTINGS) -- $(SESSION) flow/floorplan.tcl flow/floorplan_$(TAG).tcl \
	  flow/scan_swap.tcl $(SDC_FUNC) $(BUILD)/1_synth.v $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan | $(LIBS)
	$(call run_openroad,flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(SETTINGS) -- $(SESSION) flow/pdn.tcl flow/pdn_$(TAG).tcl $(BUILD)/2_1_floorplan.odb

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn | $(LIBS)
	$(call run_openroad,flow/pdn.tcl,2_2_pdn)

$(STAMPS)/place: $(BUILD)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $(SETTINGS) -- $(SESSION) flow/place.tcl flow/scan_stitch.tcl \
	  $(wildcard flow/scan_stitch_$(TAG).tcl) $(SDC_FUNC) $(BUILD)/2_2_pdn.odb

$(BUILD)/3_place.odb $(BUILD)/scan_chains.txt &: $(STAMPS)/place | $(LIBS)
	$(call run_openroad,flow/place.tcl,3_place)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The LEF abstract and one Liberty view a corner, each written in a session
# of its own, from the newest partition database that the flow has built.
PART_DIR    := build/acq_part
PART_VIEWS  := $(PART_DIR)/acq_part.lef $(PART_DIR)/acq_part_ss.lib $(PART_DIR)/acq_part_ff.lib
VIEW_SOURCE ?= 3_place.odb

.PHONY: views
ifeq ($(LEVEL),acq_part)
views: $(PART_VIEWS)

$(STAMPS)/views: $(BUILD)/$(VIEW_SOURCE) FORCE
	@$(STAMP) $@ $(SETTINGS) source=$(VIEW_SOURCE) -- flow/abstract.tcl $(SDC_FUNC) $(BUILD)/$(VIEW_SOURCE)

$(PART_VIEWS) &: $(STAMPS)/views | $(LIBS)
	@mkdir -p $(LOGS)
	@for corner in ss ff; do \
	  echo "openroad flow/abstract.tcl ($$corner)"; \
	  CORNER=$$corner VIEW_DIR=$(PART_DIR) PART_DB=$(BUILD)/$(VIEW_SOURCE) \
	    $(OPENROAD) flow/abstract.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -40 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
else
$(PART_VIEWS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=acq_part views
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The project's own hold of the placed design to the floorplan and scan
# targets of the plan.
check-floorplan: $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt
	@mkdir -p $(LOGS)
	@$(OPENROAD) checks/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log | grep -E "^(check|FAIL|PASS)"

# Each planted fault must make the floorplan check fail.
CHECK_FAULTS := pin_side chain_break utilization layer

check-floorplan-faults: $(BUILD)/3_place.odb $(BUILD)/scan_chains.txt
	@for fault in $(CHECK_FAULTS); do \
	  if FLOORPLAN_CHECK_FAULT=$$fault $(OPENROAD) checks/floorplan_check.tcl > $(LOGS)/floorplan_check_$$fault.log 2>&1; then \
	    echo "check-floorplan-faults: $$fault passed the check"; exit 1; \
	  fi; \
	  echo "check-floorplan-faults: $$fault caught"; \
	done

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_place.odb

# The partition through placement, as CI runs it on every landing.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory LEVEL=acq_part place check-floorplan; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# First synthesis counts
# ----------------------------------------------------------------------------
COUNT_DIR := build/acq_part/count
COUNT_POS := 1 2 4

count:
	@for positions in $(COUNT_POS); do \
	  $(MAKE) --no-print-directory LEVEL=acq_part BUILD=$(COUNT_DIR)/metric_pos_$$positions \
	    SYNTH_PARAMS=METRIC_POS=$$positions synth; \
	done
	@{ printf "%-12s %8s %8s %8s %10s\n" METRIC_POS cells flops slvt area_um2; \
	  for positions in $(COUNT_POS); do \
	    dir=$(COUNT_DIR)/metric_pos_$$positions/reports; \
	    printf "%-12s %8s %8s %8s %10s\n" $$positions \
	      $$(awk '$$1 == "cells" {print $$2}' $$dir/synth_vt.txt) \
	      $$(awk '$$1 == "flops" {print $$2}' $$dir/synth_vt.txt) \
	      $$(awk '$$1 == "slvt" {print $$2}' $$dir/synth_vt.txt) \
	      $$(awk '/Chip area for module/ {print $$NF}' $$dir/synth_stat.txt); \
	  done; } | tee $(COUNT_DIR)/counts.txt

clean:
	rm -rf $(BUILD)/[0-9]* $(STAMPS) $(LOGS) $(REPORTS)

FORCE:
