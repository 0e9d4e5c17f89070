# ============================================================================
# flat.mk  Flat timing of the partitions and the top
# ============================================================================
# Neither target builds its inputs. Each reads the sign-off runs' final
# netlists and parasitics, and a missing file fails the check.
FLAT_BUILD    := build/flat
FLAT_PART     ?= build/signoff/acq_part
FLAT_TOP      ?= build/signoff/acq_top
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF
FLAT_JOBS     := 2
FLAT_TIMEOUT  ?= 3600
FLAT_PYTHON   := $(or $(PYTHON),python3)

# A development run may lack the top's SPEF. It is never reported as a
# result, and its sessions always fail.
FLAT_ALLOW_NO_TOP_SPEF ?= 0

.PHONY: flat-timing flat-timing-fault

# ----------------------------------------------------------------------------
# One sta session per mode and corner
# ----------------------------------------------------------------------------
# Mixed corners in one session give generated clocks wrong latencies, so
# every corner has a session of its own. Each session runs on one thread,
# two at a time. Its exit code and run time are kept beside its reports.
FLAT_RUN = FLAT_TOP_DIR=$(FLAT_TOP) FLAT_ALLOW_NO_TOP_SPEF=$(FLAT_ALLOW_NO_TOP_SPEF) \
  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl

define FLAT_SESSION
mode=$${1%:*}; corner=$${1#*:}; out=$(FLAT_BUILD)/$${mode}_$${corner}; \
rm -rf $$out; mkdir -p $$out; start=$$(date +%s); \
FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out FLAT_PART_DIR=$(FLAT_PART) $(FLAT_RUN) > $$out/session.log 2>&1; \
echo $$? > $$out/rc; echo $$(( $$(date +%s) - start )) > $$out/seconds; \
grep -E "^(check|report) " $$out/session.log | sed "s/^/$$mode $$corner  /" || true
endef

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(FLAT_JOBS) -I {} bash -c '$(FLAT_SESSION)' flat {}
	$(FLAT_PYTHON) checks/flat_summary.py --build $(FLAT_BUILD) --part $(FLAT_PART) --top $(FLAT_TOP) \
	  $(FLAT_SESSIONS)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# A partition without its FF parasitics must stop the run, skew and
# insertion limits of 1 ps must fail both clk_dsp checks at SS, and a
# scan_en window of 1999 to 1 ps must fail both of its checks in shift.
FLAT_FAULT := $(FLAT_BUILD)/fault

flat-timing-fault:
	@rm -rf $(FLAT_FAULT)
	@mkdir -p $(FLAT_FAULT)/acq_part/layout $(FLAT_FAULT)/acq_part/parasitics
	@ln -s $(abspath $(FLAT_PART))/layout/final.v $(FLAT_FAULT)/acq_part/layout/final.v
	@ln -s $(abspath $(FLAT_PART))/parasitics/SS.spef $(FLAT_FAULT)/acq_part/parasitics/SS.spef
	@if FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(FLAT_FAULT)/spef \
	    FLAT_PART_DIR=$(FLAT_FAULT)/acq_part $(FLAT_RUN) > $(FLAT_FAULT)/spef.log 2>&1; then \
	  echo "flat-timing-fault: the missing partition SPEF passed"; exit 1; \
	fi
	@grep -q "missing input .*acq_part/parasitics/FF.spef" $(FLAT_FAULT)/spef.log || \
	  { echo "flat-timing-fault: the run failed without naming the missing SPEF"; exit 1; }
	@echo "flat-timing-fault: missing partition SPEF caught"
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_FAULT)/limits FLAT_SKEW_PS=1 \
	    FLAT_DSP_INSERTION_PS=1 FLAT_PART_DIR=$(FLAT_PART) $(FLAT_RUN) > $(FLAT_FAULT)/limits.log 2>&1; then \
	  echo "flat-timing-fault: the 1 ps limits passed"; exit 1; \
	fi
	@grep -q "^check skew_clk_dsp: FAIL" $(FLAT_FAULT)/limits.log && \
	  grep -q "^check insertion_clk_dsp: FAIL" $(FLAT_FAULT)/limits.log || \
	  { echo "flat-timing-fault: the run failed, but not on the 1 ps limits"; exit 1; }
	@echo "flat-timing-fault: 1 ps skew and insertion limits caught"
	@if FLAT_MODE=shift FLAT_CORNER=SS FLAT_OUT=$(FLAT_FAULT)/scan_en FLAT_SCAN_EN_EARLY_PS=1999 \
	    FLAT_SCAN_EN_LATE_PS=1 FLAT_PART_DIR=$(FLAT_PART) $(FLAT_RUN) > $(FLAT_FAULT)/scan_en.log 2>&1; then \
	  echo "flat-timing-fault: the scan_en window of 1999 to 1 ps passed"; exit 1; \
	fi
	@grep -q "^check scan_en_early: FAIL" $(FLAT_FAULT)/scan_en.log && \
	  grep -q "^check scan_en_late: FAIL" $(FLAT_FAULT)/scan_en.log || \
	  { echo "flat-timing-fault: the run failed, but not on the scan_en window"; exit 1; }
	@echo "flat-timing-fault: scan_en window of 1999 to 1 ps caught"
