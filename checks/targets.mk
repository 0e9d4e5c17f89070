# ============================================================================
# targets.mk  Own target checks of a level and the IR-drop sum
# ============================================================================
# No target builds its inputs. A missing database, view or report fails the
# check, so run the flow and signoff first.
TARGETS_DIR     := build/targets
TARGETS_DB      ?= $(BUILD)/6_final.odb
TARGETS_THREADS := 2
TARGETS_PYTHON  := $(or $(PYTHON),python3)

# The hold-fix classes are found on the hold corner
TARGETS_RUN = CORNERS=ff THREADS=$(TARGETS_THREADS) REPORT_DIR=$(TARGETS_DIR)/$(LEVEL) TARGETS_DB=$(TARGETS_DB) \
              openroad -no_init -no_splash -exit -threads $(TARGETS_THREADS) checks/targets.tcl

.PHONY: targets targets-faults ir-sum ir-sum-fault

# ----------------------------------------------------------------------------
# Utilization, channels, keep-out, Vt mix and hold-fix shares
# ----------------------------------------------------------------------------
# The report of a level, hold-fix classes included, is kept as
# build/targets/LEVEL/targets.txt.
targets: | $(LIBS)
	@mkdir -p $(TARGETS_DIR)/$(LEVEL)
	@$(TARGETS_RUN) 2>&1 | tee $(TARGETS_DIR)/$(LEVEL)/targets.log | grep -v '^\[' | tee $(TARGETS_DIR)/$(LEVEL)/targets.txt

# Each planted fault, as fault:target, must fail its own target.
TARGETS_FAULTS_part := utilization:utilization slvt:slvt hold_fix:hold_fix
TARGETS_FAULTS_top  := utilization:utilization channel:channels keep_out_cell:keep_out \
                       keep_out_wire:keep_out keep_out_strap:keep_out slvt:slvt hold_fix:hold_fix hold_crossing:hold_fix

targets-faults: | $(LIBS)
	@mkdir -p $(TARGETS_DIR)/$(LEVEL)
	@for pair in $(TARGETS_FAULTS_$(TAG)); do \
	  fault=$${pair%%:*}; target=$${pair##*:}; log=$(TARGETS_DIR)/$(LEVEL)/fault_$$fault.log; \
	  if TARGETS_FAULT=$$fault $(TARGETS_RUN) > $$log 2>&1; then \
	    echo "targets-faults: $$fault passed the check"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$target " $$log; then \
	    echo "targets-faults: $$fault stopped the check without failing $$target"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "targets-faults: $$fault caught, $$(grep "^FAIL $$target " $$log)"; \
	done

# ----------------------------------------------------------------------------
# IR-drop sum
# ----------------------------------------------------------------------------
# Each level's static drop from its whole signoff run, added per rail
ir-sum:
	@mkdir -p $(TARGETS_DIR)
	@$(TARGETS_PYTHON) checks/ir_sum.py --part build/signoff/acq_part/report.json \
	  --top build/signoff/acq_top/report.json | tee $(TARGETS_DIR)/ir_sum.txt

# The clean test reports must pass, a top drop over the sum and a missing
# rail must each fail their rail.
IR_CASES := tests/cases/ir_sum

ir-sum-fault:
	@$(TARGETS_PYTHON) checks/ir_sum.py --part $(IR_CASES)_part.json --top $(IR_CASES)_top.json > /dev/null \
	  || { echo "ir-sum-fault: the clean test reports failed"; exit 1; }
	@for pair in over:VDD no_vss:VSS; do \
	  case=$${pair%%:*}; rail=$${pair##*:}; \
	  if output=$$($(TARGETS_PYTHON) checks/ir_sum.py --part $(IR_CASES)_part.json --top $(IR_CASES)_top_$$case.json); then \
	    echo "ir-sum-fault: $$case passed the check"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL ir_$$rail " <<< "$$output"; then \
	    echo "ir-sum-fault: $$case failed without failing $$rail"; echo "$$output"; exit 1; \
	  fi; \
	  echo "ir-sum-fault: $$case caught, $$(grep "^FAIL ir_$$rail " <<< "$$output")"; \
	done
