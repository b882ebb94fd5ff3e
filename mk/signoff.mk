# SIGN-OFF OF BOTH LEVELS
# Neither SDC sets set_max_transition -clock_path, so clock-path slew needs no
# script of its own.
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS_OUT := $(BUILD)/checks
HANDOFF := $(BUILD)/handoff
CHECK_THREADS := 4
QMB_FINAL_ODB ?= $(BUILD)/qmb/results/6_final.odb
QMB_FINAL_GDS ?= $(BUILD)/qmb/results/6_final.gds
QM_FINAL_ODB ?= $(BUILD)/qm/results/asap7/qm/base/6_final.odb
QM_FINAL_GDS ?= $(BUILD)/qm/results/asap7/qm/base/6_final.gds
QMB_SIGNOFF ?= $(SIGNOFF_OUT)/qmb
QM_SIGNOFF ?= $(SIGNOFF_OUT)/qm
ODB_PYTHON := openroad -python -no_splash -exit
FLAT := $(PYTHON) scripts/signoff/flat.py --top qm --part qmb --top-out $(QM_SIGNOFF) --part-out $(QMB_SIGNOFF) \
  --mode func=constraints/qm_func.sdc --mode shift=constraints/qm_shift.sdc --corner SS --corner FF \
  --jobs $(CHECK_THREADS)

SIGNOFF_STEPS := signoff-qmb signoff-qm signoff-flat-timing signoff-clock-tree signoff-ir signoff-slvt \
  signoff-utilization signoff-bus-plan scan-shift reset-xsim qm-bumps-check handoff

.PHONY: signoff signoff-build $(SIGNOFF_STEPS)

# Every step runs even after another has failed, so that one run lists every miss.
signoff: signoff-build
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and script passed"

signoff-build:
	$(MAKE) --no-print-directory qmb-final
	$(MAKE) --no-print-directory qmb-abstract
	$(MAKE) --no-print-directory qm-final

# LEVELS
# The partition runs first, since the top's levels check reads its verdict.
# OPEN and FAIL are kept in the log and end the step with an error.
signoff-qmb signoff-qm: signoff-%:
	@mkdir -p $(CHECKS_OUT)
	signoff run signoff/$*.toml 2>&1 | tee $(CHECKS_OUT)/signoff_$*.log
	@tail -1 $(CHECKS_OUT)/signoff_$*.log | grep -q '^SIGNOFF PASS'

# CHECKS ACROSS THE LEVELS
signoff-flat-timing:
	$(FLAT) timing --out $(CHECKS_OUT)/flat_timing

signoff-clock-tree:
	$(FLAT) clocks --out $(CHECKS_OUT)/clock_tree

signoff-ir:
	$(PYTHON) scripts/signoff/ir_sum.py --report $(QMB_SIGNOFF)/report.json --report $(QM_SIGNOFF)/report.json

signoff-slvt:
	$(ODB_PYTHON) scripts/signoff/slvt_share.py --top $(QM_FINAL_ODB) --partition $(QMB_FINAL_ODB)

signoff-utilization:
	$(ODB_PYTHON) scripts/signoff/utilization.py --top $(QM_FINAL_ODB) --partition $(QMB_FINAL_ODB) \
	  --outline flow/qmb/outline.mk

signoff-bus-plan:
	$(ODB_PYTHON) scripts/signoff/bus_plan.py --plan doc/plan.rst --top $(QM_FINAL_ODB) --partition $(QMB_FINAL_ODB)

# HAND-OFF VIEWS
# GDS and databases from the flow, netlists and parasitics as the sign-off
# command extracted them, the partition's views from its abstract, and the
# top's own Liberty and LEF written from its routed database.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/qmb $(HANDOFF)/qm
	cp $(QMB_FINAL_GDS) $(HANDOFF)/qmb/qmb.gds
	cp $(QM_FINAL_GDS) $(HANDOFF)/qm/qm.gds
	cp $(QMB_ABSTRACT)/qmb.lef $(QMB_ABSTRACT)/qmb_slow.lib $(QMB_ABSTRACT)/qmb_fast.lib \
	  $(QMB_ABSTRACT)/qmb_typical.lib $(HANDOFF)/qmb/
	for corner in SS TT FF; do \
	  cp $(QMB_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/qmb/qmb_$$corner.spef && \
	  cp $(QM_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/qm/qm_$$corner.spef || exit 1; \
	done
	cp $(QMB_SIGNOFF)/layout/final.v $(HANDOFF)/qmb/qmb.v
	cp $(QM_SIGNOFF)/layout/final.v $(HANDOFF)/qm/qm.v
	cp constraints/qmb_func.sdc constraints/qmb_shift.sdc $(HANDOFF)/qmb/
	cp constraints/qm_func.sdc constraints/qm_shift.sdc $(HANDOFF)/qm/
	for corner in slow:SS fast:FF typical:TT; do \
	  VIEW_CORNER=$${corner%%:*} VIEW_KIT=$${corner##*:} VIEW_ODB=$(QM_FINAL_ODB) \
	  VIEW_SPEF=$(QM_SIGNOFF)/parasitics/$${corner##*:}.spef VIEW_PART_LIB=$(QMB_ABSTRACT)/qmb_$${corner%%:*}.lib \
	  VIEW_SDC=constraints/qm_func.sdc VIEW_DIR=$(HANDOFF)/qm VIEW_LEF=$$([ $${corner%%:*} = slow ] && echo 1 || echo 0) \
	    openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/signoff/top_views.tcl || exit 1; \
	done
	ls -l $(HANDOFF)/qmb $(HANDOFF)/qm

# BAD INPUTS
# Each case runs a flat check on a deliberate bad input at SS and passes only
# when the check fails with the message that the case names.
FLAT_CASES := $(CHECKS_OUT)/flat_cases
FLAT_CASE := $(PYTHON) scripts/signoff/flat.py --top qm --part qmb --part-out $(QMB_SIGNOFF) --corner SS --jobs 1

.PHONY: flat-cases
flat-cases:
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)
	$(PYTHON) tests/cases/flat_renamed_net.py --top-out $(QM_SIGNOFF) --corner SS --out $(FLAT_CASES)/renamed_net/top
	@failed=0; \
	must_fail() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if "$$@" > $(FLAT_CASES)/$$name.log 2>&1; then \
	    echo "$$name: the check passed"; failed=1; \
	  elif grep -Eq "$$pattern" $(FLAT_CASES)/$$name.log; then \
	    echo "$$name: failed as expected"; grep -E "$$pattern" $(FLAT_CASES)/$$name.log; \
	  else \
	    echo "$$name: failed for another reason, see $(FLAT_CASES)/$$name.log"; failed=1; \
	  fi; \
	}; \
	must_fail short_period '^func +SS +-[0-9.]+ .*negative slack' $(FLAT_CASE) --top-out $(QM_SIGNOFF) \
	  --mode func=tests/cases/flat_timing_short_period.sdc timing --out $(FLAT_CASES)/short_period; \
	must_fail late_source 'insertion [0-9.]+ over 0.595' $(FLAT_CASE) --top-out $(QM_SIGNOFF) \
	  --mode func=tests/cases/clock_tree_late_source.sdc clocks --out $(FLAT_CASES)/late_source; \
	must_fail renamed_net 'ERROR 1 loaded drivers have no parasitics' $(FLAT_CASE) \
	  --top-out $(FLAT_CASES)/renamed_net/top --mode func=constraints/qm_func.sdc timing \
	  --out $(FLAT_CASES)/renamed_net; \
	exit $$failed
