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
  SYNTH_STUBS      :=
  SYNTH_BLACKBOXES :=
  EXTRA_LEFS       :=
  EXTRA_LIBS_SS    :=
  EXTRA_LIBS_TT    :=
  EXTRA_LIBS_FF    :=
  CTS_SCRIPT       := flow/cts.tcl
  CTS_CORNERS      := ss ff
  GRT_SCRIPT       := flow/grt.tcl
  GRT_CORNERS      := ss ff
  DRT_SCRIPT       := flow/drt.tcl
  EXTRA_GDS        :=
  GDS_EMPTY_CELLS  :=
  HOLD_SCRIPT      :=
  ECO_SCRIPT       :=
  CLOCK_PROTECT    :=
else ifeq ($(LEVEL),acq_top)
  DESIGN_JSON      := design.json
  SYNTH_STUBS      := $(PLATFORM)/verilog/fakeram7_64x256.sv
  SYNTH_BLACKBOXES := acq_part fakeram7_64x256
  EXTRA_LEFS       := $(PLATFORM)/lef/fakeram7_64x256.lef build/acq_part/acq_part.lef
  EXTRA_LIBS_SS    := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib build/acq_part/acq_part_ss.lib
  EXTRA_LIBS_TT    := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib build/acq_part/acq_part_tt.lib
  EXTRA_LIBS_FF    := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib build/acq_part/acq_part_ff.lib
  CTS_SCRIPT       := flow/clock_tree_top.tcl
  CTS_CORNERS      := ss
  GRT_SCRIPT       := flow/global_route_top.tcl
  GRT_CORNERS      := ss
  DRT_SCRIPT       := flow/detailed_route_top.tcl
  EXTRA_GDS        := build/acq_part/6_final.gds
  GDS_EMPTY_CELLS  := fakeram.*
  HOLD_SCRIPT      := flow/hold_top.tcl
  ECO_SCRIPT       := flow/eco_top.tcl
  CLOCK_PROTECT    := flow/clock_protect.tcl
else
  $(error LEVEL is acq_part or acq_top)
endif

RTL_FILES       := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC        := constraints/$(LEVEL).func.sdc
SDC_SHIFT       := constraints/$(LEVEL).shift.sdc
SYNTH_PARAMS    ?=
CLOCK_PERIOD_PS := 1000

export LEVEL THREADS CORNERS FLOW_HOME LIB_DIR RTL_FILES SYNTH_PARAMS SYNTH_STUBS SYNTH_BLACKBOXES \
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

.PHONY: all synth floorplan pdn place cts grt route eco clock-sinks clock-slew eco-hold route-repair eco-slew final count ci-flow check-floorplan check-floorplan-faults early clean FORCE
all: place

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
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
	  period=$(CLOCK_PERIOD_PS) -- flow/synth.tcl $(DESIGN_JSON) $(SYNTH_STUBS) $(RTL_FILES)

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
	  $(wildcard flow/scan_stitch_$(TAG).tcl flow/scan_enable_$(TAG).tcl) $(SDC_FUNC) $(BUILD)/2_2_pdn.odb

$(BUILD)/3_place.odb $(BUILD)/scan_chains.txt &: $(STAMPS)/place | $(LIBS)
	$(call run_openroad,flow/place.tcl,3_place)

# ----------------------------------------------------------------------------
# Clock tree, routing and final database
# ----------------------------------------------------------------------------
# From the tree on, every session loads SS and FF, so that setup and hold
# are repaired together. The detailed router runs on 8 threads.
ROUTE_CORNERS  := ss ff
ROUTE_THREADS  := 8
ROUTE_SETTINGS  = tools="$(TOOLS)" level=$(LEVEL) threads=$(THREADS) corners="$(ROUTE_CORNERS)"
ROUTE_SESSION   = $(SESSION) flow/stage_reports.tcl
KLAYOUT_TECH   := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS      := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(EXTRA_LEFS)
CELL_GDS       := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Run one two-corner stage, as run_openroad does, or with the corners given
define run_route_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "openroad $(1) ($(LEVEL), $(3) threads)"
	@CORNERS="$(or $(4),$(ROUTE_CORNERS))" openroad -no_init -no_splash -exit -threads $(3) $(1) \
	  > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
endef

# The top repairs hold in one session a corner, fast first, after the tree
# and again after global route. The shift mode's hold is repaired after the
# tree in both corners at once, and after global route one corner a session.
# $(1) is the stage, $(2) is empty for the functional mode or "shift".
define run_hold_sessions
@for corner in ff ss; do \
  log=$(LOGS)/$(1)$(if $(2),_$(2))_hold_$$corner.log; \
  echo "openroad $(HOLD_SCRIPT) ($(LEVEL) $(1)$(if $(2), $(2)), $$corner)"; \
  HOLD_STAGE=$(1) HOLD_MODE=$(or $(2),func) CORNERS=$$corner openroad -no_init -no_splash -exit \
    -threads $(THREADS) $(HOLD_SCRIPT) > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
done
endef

cts:   $(BUILD)/4_cts.odb
grt:   $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.gds

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) $(if $(HOLD_SCRIPT),cts_corners="$(CTS_CORNERS)") -- $(ROUTE_SESSION) $(CTS_SCRIPT) flow/cts_shift.tcl \
	  flow/cts_$(TAG).tcl $(HOLD_SCRIPT) $(CLOCK_PROTECT) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/3_place.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts | $(LIBS)
	$(call run_route_stage,$(CTS_SCRIPT),4_1_cts,$(THREADS),$(CTS_CORNERS))
	$(if $(HOLD_SCRIPT),$(call run_hold_sessions,4_1_cts))
	$(call run_route_stage,flow/cts_shift.tcl,4_2_cts_shift,$(THREADS))

$(STAMPS)/grt: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) $(if $(HOLD_SCRIPT),grt_corners="$(GRT_CORNERS)") -- $(ROUTE_SESSION) \
	  $(GRT_SCRIPT) flow/grt_$(TAG).tcl flow/cts_$(TAG).tcl $(HOLD_SCRIPT) $(CLOCK_PROTECT) $(SDC_FUNC) $(if $(HOLD_SCRIPT),$(SDC_SHIFT)) \
	  $(BUILD)/4_cts.odb

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt | $(LIBS)
	$(call run_route_stage,$(GRT_SCRIPT),5_1_grt,$(THREADS),$(GRT_CORNERS))
	$(if $(HOLD_SCRIPT),$(call run_hold_sessions,5_1_grt))
	$(if $(HOLD_SCRIPT),$(call run_hold_sessions,5_1_grt,shift))

$(STAMPS)/route: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) -- $(ROUTE_SESSION) \
	  $(DRT_SCRIPT) $(BUILD)/5_1_grt.odb

$(BUILD)/5_2_route.odb: $(STAMPS)/route | $(LIBS)
	$(call run_route_stage,$(DRT_SCRIPT),5_2_route,$(ROUTE_THREADS))

# The top's routed database gets a timing ECO, one corner and mode a
# session, fast first: functional hold at FF, then slew, setup and hold at
# SS, then the shift mode's hold at FF and SS, each on extracted parasitics
# with an incremental route of the nets that it changed. A fifth session,
# functional at SS, repairs again on the extraction of the routed repairs, which
# the first one could only estimate (R19 lost 135 ps of setup there). Its
# own repairs are estimated the same way, and R24's left 8 slew misses, so
# a sixth session repeats it; a session that finds nothing missing writes
# the database unchanged after its extraction.
# Session n's reports and log are named 5_3_eco_<n>_<mode>_<corner>.
ifneq ($(ECO_SCRIPT),)
ECO_SESSIONS := func:ff func:ss shift:ff shift:ss func:ss func:ss
eco: $(BUILD)/5_3_eco.odb

# One ECO session as a shell command: input database, mode, corner, stage
# name and the folder into which the script writes 5_3_eco.odb. Shell
# variables may be given as $$name.
define eco_session
echo "openroad $(ECO_SCRIPT) ($(LEVEL), $(2), $(3), $(ROUTE_THREADS) threads)"; \
  ECO_INPUT=$(1) ECO_MODE=$(2) ECO_STAGE=$(4) CORNERS=$(3) THREADS=$(ROUTE_THREADS) BUILD_DIR=$(5) \
  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ECO_SCRIPT) \
  > $(LOGS)/$(4).log 2>&1 || { tail -40 $(LOGS)/$(4).log; exit 1; }
endef

$(STAMPS)/eco: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) eco_sessions="$(ECO_SESSIONS)" -- \
	  $(ROUTE_SESSION) $(ECO_SCRIPT) flow/routed_db.tcl flow/cts_$(TAG).tcl flow/grt_$(TAG).tcl $(CLOCK_PROTECT) $(SDC_FUNC) $(SDC_SHIFT) \
	  $(BUILD)/5_2_route.odb

# Each session writes its database to $(ECO_KEEP)/<n>.odb and then the
# stage's stamp to <n>.key. A run of the stage that was stopped resumes
# after the latest session whose database exists and whose key, and every
# earlier session's key, match the stamp, so a stop costs at most the
# sessions after that one; a changed stamp runs every session again.
ECO_KEEP := $(BUILD)/eco_sessions

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS) $(ECO_KEEP)
	@key=$$(cat $(STAMPS)/eco); start=0; match=yes; n=0; \
	for session in $(ECO_SESSIONS); do \
	  n=$$((n + 1)); \
	  if [ $$match = yes ] && [ "$$(cat $(ECO_KEEP)/$$n.key 2>/dev/null)" = "$$key" ]; then \
	    if [ -f $(ECO_KEEP)/$$n.odb ]; then start=$$n; fi; \
	  else match=no; fi; \
	done; \
	if [ $$start = 0 ]; then rm -f $(REPORTS)/5_3_eco_*_drc.rpt; fi; \
	input=$(BUILD)/5_2_route.odb; n=0; \
	for session in $(ECO_SESSIONS); do \
	  n=$$((n + 1)); mode=$${session%:*}; corner=$${session#*:}; stage=5_3_eco_$${n}_$${mode}_$$corner; \
	  if [ $$n -le $$start ]; then \
	    echo "ECO session $$n ($$mode, $$corner) kept: written on the same stamp"; \
	  else \
	    rm -f $(ECO_KEEP)/$$n.key $(ECO_KEEP)/$$n.odb $(REPORTS)/$${stage}_drc.rpt; \
	    $(call eco_session,$$input,$$mode,$$corner,$$stage,$(BUILD)); \
	    mv $(BUILD)/5_3_eco.odb $(ECO_KEEP)/$$n.odb; echo "$$key" > $(ECO_KEEP)/$$n.key; \
	  fi; \
	  input=$(ECO_KEEP)/$$n.odb; \
	done; \
	cp $$input $(BUILD)/5_3_eco.tmp.odb && mv $(BUILD)/5_3_eco.tmp.odb $(BUILD)/5_3_eco.odb

# A lockup latch opens on the falling edge, which reaches a pclk or clk_div2
# leaf 40 to 57 ps after the rising edge. A falling-edge sink that lies more
# than 5 ps past the latest rising-edge sink of its domain is moved to a
# leaf of the same tree within 20 um that clocks it no later than that sink,
# and both nets are routed again (flow/clock_sinks_top.tcl). With no such
# sink the database is written unchanged.
clock-sinks: $(BUILD)/5_3_clock_sinks.odb

$(STAMPS)/clock_sinks: $(BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) -- \
	  $(ROUTE_SESSION) flow/clock_sinks_top.tcl flow/routed_db.tcl flow/eco_route.tcl flow/grt_$(TAG).tcl $(CLOCK_PROTECT) $(SDC_FUNC) \
	  $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_clock_sinks.odb: $(STAMPS)/clock_sinks | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/5_3_clock_sinks_drc.rpt
	@echo "openroad flow/clock_sinks_top.tcl ($(LEVEL), $(ROUTE_THREADS) threads)"
	@SINKS_INPUT=$(BUILD)/5_3_eco.odb CORNERS=ss THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/clock_sinks_top.tcl \
	  > $(LOGS)/5_3_clock_sinks.log 2>&1 || { tail -40 $(LOGS)/5_3_clock_sinks.log; exit 1; }

# A register clock pin over the stage's slew target at TT (50 ps, inside the
# limit of 60) gets a repeater midway to it on its leaf net, which then
# drives the loads near that pin; a macro's clock pin over the target gets a
# stronger driver instead. The nets changed are routed again
# (flow/clock_slew_top.tcl). With no such pin the database is written
# unchanged. It runs ahead of the last hold session, which repairs what the
# repeaters and drivers change at FF.
clock-slew: $(BUILD)/5_3_clock_slew.odb

$(STAMPS)/clock_slew: $(BUILD)/5_3_clock_sinks.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) -- \
	  $(ROUTE_SESSION) flow/clock_slew_top.tcl flow/routed_db.tcl flow/eco_route.tcl flow/eco_place.tcl flow/grt_$(TAG).tcl \
	  $(CLOCK_PROTECT) $(SDC_FUNC) \
	  $(EXTRA_LIBS_TT) $(BUILD)/5_3_clock_sinks.odb

$(BUILD)/5_3_clock_slew.odb: $(STAMPS)/clock_slew | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/5_3_clock_slew_drc.rpt
	@echo "openroad flow/clock_slew_top.tcl ($(LEVEL), $(ROUTE_THREADS) threads)"
	@CLOCK_SLEW_INPUT=$(BUILD)/5_3_clock_sinks.odb CORNERS=tt EXTRA_LIBS_TT="$(EXTRA_LIBS_TT)" THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/clock_slew_top.tcl \
	  > $(LOGS)/5_3_clock_slew.log 2>&1 || { tail -40 $(LOGS)/5_3_clock_slew.log; exit 1; }

# The SS sessions after the first FF session time SS alone and can undo FF
# hold: in R20 they left two reset paths into SRAM 4's write enable at
# -20.7 ps at FF. A last functional FF session repairs hold on the ECO's
# output, after the clock sinks' moves. It writes into a folder of its own,
# since the ECO script names its database 5_3_eco.odb.
eco-hold: $(BUILD)/5_4_eco_hold.odb

$(STAMPS)/eco_hold: $(BUILD)/5_3_clock_slew.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) -- \
	  $(ROUTE_SESSION) $(ECO_SCRIPT) flow/routed_db.tcl flow/cts_$(TAG).tcl flow/grt_$(TAG).tcl $(CLOCK_PROTECT) $(SDC_FUNC) \
	  $(BUILD)/5_3_clock_slew.odb

$(BUILD)/5_4_eco_hold.odb: $(STAMPS)/eco_hold | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS) $(BUILD)/eco_hold
	@rm -f $(REPORTS)/5_4_eco_hold_*_drc.rpt
	@$(call eco_session,$(BUILD)/5_3_clock_slew.odb,func,ff,5_4_eco_hold_ff,$(BUILD)/eco_hold)
	@mv $(BUILD)/eco_hold/5_3_eco.odb $(BUILD)/5_4_eco_hold.odb

# repair_design on a routed database sizes the buffers that it makes for no
# wire (EST-0027), and R26's last ECO sessions left a 187 um net behind a
# BUFx2. Nets still over the slew limit are split at their midpoint or get
# a stronger driver, and are routed again; a net whose midpoint lies over a
# macro gets the stronger driver and is routed over the macro on M7.
eco-slew: $(BUILD)/5_5_eco_slew.odb

$(STAMPS)/eco_slew: $(BUILD)/5_4_eco_hold.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) -- $(ROUTE_SESSION) flow/eco_slew_top.tcl flow/routed_db.tcl flow/eco_route.tcl flow/eco_place.tcl \
	  flow/grt_$(TAG).tcl $(CLOCK_PROTECT) $(SDC_FUNC) $(BUILD)/5_4_eco_hold.odb

$(BUILD)/5_5_eco_slew.odb: $(STAMPS)/eco_slew | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/5_5_eco_slew_drc.rpt
	@echo "openroad flow/eco_slew_top.tcl ($(LEVEL), $(ROUTE_THREADS) threads)"
	@SLEW_INPUT=$(BUILD)/5_4_eco_hold.odb CORNERS=ss THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco_slew_top.tcl \
	  > $(LOGS)/5_5_eco_slew.log 2>&1 || { tail -40 $(LOGS)/5_5_eco_slew.log; exit 1; }

# An ECO route that stops with DRT-1231 and starts again can leave
# violations that its later rounds never clear, and any route along the
# keep-out's north edge can put a via within spacing of it, so the route
# repair runs after every other routed stage. The nets that the last routed
# stage's report names are rerouted once from their guides; with no
# violation left, the database is written unchanged.
REPAIR_REPORTS  = $(REPORTS)/5_2_route_drc.rpt $(sort $(wildcard $(REPORTS)/5_3_eco_*_drc.rpt)) \
                  $(wildcard $(REPORTS)/5_3_clock_sinks_drc.rpt) $(wildcard $(REPORTS)/5_3_clock_slew_drc.rpt) \
                  $(wildcard $(REPORTS)/5_4_eco_hold_*_drc.rpt) $(wildcard $(REPORTS)/5_5_eco_slew_drc.rpt)
FINAL_INPUT := $(BUILD)/5_6_route_repair.odb
route-repair: $(BUILD)/5_6_route_repair.odb

$(STAMPS)/route_repair: $(BUILD)/5_5_eco_slew.odb FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) route_threads=$(ROUTE_THREADS) -- $(SESSION) flow/route_repair_top.tcl flow/routed_db.tcl \
	  $(REPAIR_REPORTS) $(BUILD)/5_5_eco_slew.odb

$(BUILD)/5_6_route_repair.odb: $(STAMPS)/route_repair | $(LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/5_6_route_repair_drc.rpt
	@echo "openroad flow/route_repair_top.tcl ($(LEVEL), $(ROUTE_THREADS) threads)"
	@REPAIR_INPUT=$(BUILD)/5_5_eco_slew.odb REPAIR_REPORTS="$(REPAIR_REPORTS)" CORNERS=ss \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route_repair_top.tcl \
	  > $(LOGS)/5_6_route_repair.log 2>&1 || { tail -40 $(LOGS)/5_6_route_repair.log; exit 1; }
else
FINAL_INPUT := $(BUILD)/5_2_route.odb
endif
export FINAL_INPUT

$(STAMPS)/final: $(FINAL_INPUT) FORCE
	@$(STAMP) $@ $(ROUTE_SETTINGS) python="$(PYTHON_EXE)" -- $(ROUTE_SESSION) flow/final.tcl \
	  flow/final_timing.tcl flow/layout_image.py $(SDC_FUNC) $(SDC_SHIFT) $(KLAYOUT_TECH) \
	  $(CELL_GDS) $(EXTRA_GDS) $(FINAL_INPUT)

# Extracted timing of one mode ($(1)) at one corner ($(2)), in a session of
# its own
define run_final_timing
	@echo "openroad flow/final_timing.tcl ($(LEVEL) $(1), $(2))"
	@FINAL_MODE=$(1) CORNERS=$(2) openroad -no_init -no_splash -exit -threads $(THREADS) flow/final_timing.tcl \
	  > $(LOGS)/6_final_timing_$(2)_$(1).log 2>&1 || { tail -40 $(LOGS)/6_final_timing_$(2)_$(1).log; exit 1; }

endef

# The GDS is streamed from the DEF with the platform's layer map, the cells
# kept as instances of the kit's layouts and the partition's GDS. The SRAM
# model ships no layout, so its cell stays empty. The generated .lyt names its LEFs
# relative to the DEF's folder, where KLayout looks for them.
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/final | $(LIBS)
	$(call run_route_stage,flow/final.tcl,6_final,$(THREADS))
	$(foreach mode,func shift,$(foreach corner,$(ROUTE_CORNERS),$(call run_final_timing,$(mode),$(corner))))
	@echo "klayout def2stream ($(LEVEL))"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(BUILD)
	@GDS_ALLOW_EMPTY="$(GDS_EMPTY_CELLS)" klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(EXTRA_GDS)" -rd seal_file= -rd out_file=$(BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -40 $(LOGS)/6_gds.log; exit 1; }
	@if grep -q "ERROR\|WARNING.*not found" $(LOGS)/6_gds.log; then grep "ERROR\|WARNING" $(LOGS)/6_gds.log | head; exit 1; fi
	@mv $(BUILD)/6_final.tmp.gds $(BUILD)/6_final.gds
	@echo "layout image ($(LEVEL))"
	@$(PYTHON_EXE) flow/layout_image.py $(BUILD)/6_final.gds $(REPORTS)/layout.png > $(LOGS)/6_image.log 2>&1 \
	  || { tail -20 $(LOGS)/6_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The LEF abstract and one Liberty view a corner, each written in a session
# of its own, from the routed and filled partition database.
PART_DIR    := build/acq_part
PART_VIEWS  := $(PART_DIR)/acq_part.lef $(PART_DIR)/acq_part_ss.lib $(PART_DIR)/acq_part_tt.lib $(PART_DIR)/acq_part_ff.lib
VIEW_SOURCE ?= 6_final.odb

.PHONY: views
ifeq ($(LEVEL),acq_part)
views: $(PART_VIEWS)

$(STAMPS)/views: $(BUILD)/$(VIEW_SOURCE) FORCE
	@$(STAMP) $@ $(SETTINGS) source=$(VIEW_SOURCE) -- flow/abstract.tcl $(SDC_FUNC) $(BUILD)/$(VIEW_SOURCE)

$(PART_VIEWS) &: $(STAMPS)/views | $(LIBS)
	@mkdir -p $(LOGS)
	@for corner in ss tt ff; do \
	  echo "openroad flow/abstract.tcl ($$corner)"; \
	  CORNER=$$corner VIEW_DIR=$(PART_DIR) PART_DB=$(BUILD)/$(VIEW_SOURCE) \
	    $(OPENROAD) flow/abstract.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -40 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
else
# The partition is built in its own folder, whatever BUILD the top is given.
$(PART_VIEWS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=acq_part BUILD=build/acq_part views
endif

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------
# The top's LEF abstract and one Liberty view a corner, each corner in a
# session of its own, from the final database and its extraction. Each
# session reads the partition's view and the SRAM's Liberty of its corner.
# The SRAM has a typical view only, which every corner reads.
.PHONY: top-views
top-views:
	@$(MAKE) --no-print-directory LEVEL=acq_top views

ifeq ($(LEVEL),acq_top)
SRAM_LIB        := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib
PART_VIEW_DIR   ?= $(PART_DIR)
TOP_VIEWS       := $(BUILD)/acq_top.lef $(foreach corner,ss tt ff,$(BUILD)/acq_top_$(corner).lib)
TOP_VIEW_INPUTS := $(SRAM_LIB) $(foreach corner,ss tt ff,$(PART_VIEW_DIR)/acq_part_$(corner).lib)

views: $(TOP_VIEWS)

$(STAMPS)/views: $(BUILD)/6_final.odb $(TOP_VIEW_INPUTS) FORCE
	@$(STAMP) $@ $(SETTINGS) -- $(SESSION) flow/final_views.tcl $(SDC_FUNC) $(BUILD)/6_final.odb \
	  $(BUILD)/6_final.spef $(TOP_VIEW_INPUTS)

$(TOP_VIEWS) &: $(STAMPS)/views | $(LIBS)
	@mkdir -p $(LOGS)
	@for corner in ss tt ff; do \
	  tag=$$(echo $$corner | tr a-z A-Z); \
	  echo "openroad flow/final_views.tcl ($(LEVEL), $$corner)"; \
	  env CORNERS=$$corner VIEW_DIR=$(BUILD) VIEW_DB=$(BUILD)/6_final.odb VIEW_SPEF=$(BUILD)/6_final.spef \
	    "EXTRA_LIBS_$$tag=$(SRAM_LIB) $(PART_VIEW_DIR)/acq_part_$$corner.lib" \
	    $(OPENROAD) flow/final_views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -40 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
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
	rm -rf $(BUILD)/[0-9]* $(BUILD)/eco_hold $(BUILD)/eco_sessions $(STAMPS) $(LOGS) $(REPORTS)

FORCE:

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each signoff run gets a folder of its own, since a run empties its folder.
# CI has the machine (15 cores) to itself. The top's function run, whose
# mutants take longest, runs at 10 jobs side by side with the partition's
# function run at 3 and with the chain of flow steps and own checks, which
# runs in order.
CI_OUT        := build/ci
CI_JOBS_TOP   ?= 10
CI_JOBS_PART  ?= 3
CI_JOBS_EARLY ?= 3
CI_CHAIN      := ci-flow check-floorplan-faults four-state four-state-fault proof proof-fault \
                 proof-reference proof-reference-fault ir-sum-fault ci-early

.PHONY: ci ci-function ci-function-part ci-function-top ci-chain ci-early
ci:
	@$(MAKE) --no-print-directory -j3 --output-sync=recurse ci-function-top ci-function-part ci-chain
	@echo "ci: all steps passed"

ci-function: ci-function-part ci-function-top

ci-function-part:
	@start=$$(date +%s); \
	signoff run signoff/acq_part.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS_PART) --out $(CI_OUT)/acq_part_function; \
	echo "ci-function-part: $$(( $$(date +%s) - start )) s"

ci-function-top:
	@start=$$(date +%s); \
	signoff run signoff/acq_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS_TOP) --out $(CI_OUT)/acq_top_function; \
	echo "ci-function-top: $$(( $$(date +%s) - start )) s"

ci-chain:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $(CI_CHAIN); \
	echo "ci-chain: $$(( $$(date +%s) - start )) s"

ci-early:
	$(MAKE) --no-print-directory LEVEL=acq_part VIEW_SOURCE=3_place.odb views
	signoff run signoff/acq_part.toml --early build/acq_part/3_place.odb -j $(CI_JOBS_EARLY) --out $(CI_OUT)/acq_part_early
	$(MAKE) --no-print-directory LEVEL=acq_top synth
	signoff run signoff/acq_top.toml --early build/acq_top/1_synth.v -j $(CI_JOBS_EARLY) --out $(CI_OUT)/acq_top_early

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# runs/acq_top_placed.png is made by: make placed-image LEVEL=acq_top
PICTURE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(EXTRA_LEFS)

.PHONY: placed-image
placed-image: $(BUILD)/3_place.odb
	@STAGE_DB=$(BUILD)/3_place.odb STAGE_DEF=$(BUILD)/3_place.def $(OPENROAD) flow/write_def.tcl > $(LOGS)/write_def.log 2>&1
	$(PYTHON_EXE) flow/placed_image.py $(BUILD)/3_place.def runs/$(LEVEL)_placed.png $(PICTURE_LEFS)

# ----------------------------------------------------------------------------
# Parasitic correlation
# ----------------------------------------------------------------------------
# The global-route estimate, at scale 1 and at the level's signal_cap_scale,
# against the extraction of the detailed route, at SS. The detailed route's
# extraction is the first ECO session's unrepaired SPEF, written before any
# repair. Three sessions side by side, two threads each.
RC_GRT   ?= $(BUILD)/5_1_grt.odb
RC_ROUTE ?= $(BUILD)/5_2_route.odb
RC_SPEF  ?= $(BUILD)/5_3_eco_1_func_ff_unrepaired.spef
RC_OUT   := $(REPORTS)/rc_correlation
RC_RUN    = CORNERS=ss THREADS=2 openroad -no_init -no_splash -exit -threads 2 flow/rc_correlation.tcl

.PHONY: rc-correlation
rc-correlation:
	@mkdir -p $(RC_OUT)
	@for file in $(RC_GRT) $(RC_ROUTE) $(RC_SPEF); do \
	  test -f $$file || { echo "rc-correlation: missing input $$file"; exit 1; }; done
	@RC_SOURCE=extracted RC_DB=$(RC_ROUTE) RC_SPEF=$(RC_SPEF) RC_OUT=$(RC_OUT)/extracted.txt \
	  $(RC_RUN) > $(RC_OUT)/extracted.log 2>&1 & extracted=$$!; \
	RC_SOURCE=estimate RC_DB=$(RC_GRT) RC_SCALE=1.0 RC_OUT=$(RC_OUT)/estimate_1.0.txt \
	  $(RC_RUN) > $(RC_OUT)/estimate_1.0.log 2>&1 & plain=$$!; \
	RC_SOURCE=estimate RC_DB=$(RC_GRT) RC_OUT=$(RC_OUT)/estimate_level.txt \
	  $(RC_RUN) > $(RC_OUT)/estimate_level.log 2>&1 & scaled=$$!; \
	status=0; for job in $$extracted $$plain $$scaled; do wait $$job || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(RC_OUT)/*.log; exit 1; fi
	$(PYTHON) flow/rc_correlation.py $(RC_OUT)/extracted.txt $(RC_OUT)/estimate_1.0.txt \
	  $(RC_OUT)/estimate_level.txt | tee $(RC_OUT)/summary.txt

# ----------------------------------------------------------------------------
# The project's own simulations
# ----------------------------------------------------------------------------
include checks/checks.mk
include checks/targets.mk
include checks/flat.mk

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels from the RTL to GDS, the partition first since the top reads
# its views and GDS, then signoff and the own checks. It takes hours. The
# own checks keep going past a failing one (-k), and make still ends with an
# error: in R28 the flat run failed on its clock targets, and the four-state
# and scan shift simulations after it did not run.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory LEVEL=acq_part final views
	signoff run signoff/acq_part.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory LEVEL=acq_part targets
	$(MAKE) --no-print-directory LEVEL=acq_top final
	signoff run signoff/acq_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory LEVEL=acq_top targets
	$(MAKE) -k --no-print-directory ir-sum flat-timing four-state scan-shift scan-shift-top
