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
FLAT := $(PYTHON) scripts/signoff/flat.py --top qm --part qmb --handoff $(HANDOFF) \
  --mode func=constraints/qm_func.sdc --mode shift=constraints/qm_shift.sdc --corner SS --corner FF \
  --jobs $(CHECK_THREADS)

# Steps after the flow, in groups. A group starts when the one before it has
# ended, its lanes (separated by commas) run side by side, and the steps of a
# lane (joined by plus signs) one after another. The top's sign-off runs beside
# the checks that read only the databases, the hand-off views read the netlist
# and parasitics that it exports, and the flat checks read the hand-off views.
SIGNOFF_DATABASE_LANE := signoff-slvt+signoff-utilization+signoff-bus-plan+scan-shift+reset-xsim+qm-bumps-check
SIGNOFF_GROUPS := signoff-qmb,signoff-qm,$(SIGNOFF_DATABASE_LANE) signoff-ir,handoff \
  signoff-flat-timing,signoff-clock-tree
comma := ,
SIGNOFF_STEPS := $(subst +, ,$(subst $(comma), ,$(SIGNOFF_GROUPS)))

# The database checks take up to four cores, so the top's sign-off takes the rest.
SIGNOFF_CHAIN_THREADS ?= 11
SIGNOFF_STEP_LOGS := $(CHECKS_OUT)/steps

.PHONY: signoff signoff-build $(SIGNOFF_STEPS)

# Every step runs even after another has failed, so that one run lists every
# miss. Each step's output goes to its own log, printed when its group ends.
# The partition's own sign-off runs beside the top's flow (signoff-build), so
# its step only reads the verdict in its log.
signoff: signoff-build
	@rm -rf $(SIGNOFF_STEP_LOGS) && mkdir -p $(SIGNOFF_STEP_LOGS); \
	for group in $(SIGNOFF_GROUPS); do \
	  for lane in $${group//,/ }; do \
	    for step in $${lane//+/ }; do \
	      echo "$$(date +%T) $$step started" >> $(SIGNOFF_STEP_LOGS)/times; \
	      $(MAKE) --no-print-directory $$step SIGNOFF_qmb_DONE=1 SIGNOFF_THREADS=$(SIGNOFF_CHAIN_THREADS) \
	        > $(SIGNOFF_STEP_LOGS)/$$step.log 2>&1 || echo $$step >> $(SIGNOFF_STEP_LOGS)/failed; \
	      echo "$$(date +%T) $$step ended" >> $(SIGNOFF_STEP_LOGS)/times; \
	    done & \
	  done; \
	  wait; \
	  for step in $${group//[,+]/ }; do echo "=== $$step"; cat $(SIGNOFF_STEP_LOGS)/$$step.log; done; \
	done; \
	cat $(SIGNOFF_STEP_LOGS)/times; \
	if [ -s $(SIGNOFF_STEP_LOGS)/failed ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_STEP_LOGS)/failed); exit 1; fi; \
	echo "make signoff: every level and script passed"

# The partition's sign-off takes SIGNOFF_BESIDE_THREADS while the top's flow
# runs; the top's detailed routing is the only stage of it that takes every core.
SIGNOFF_THREADS ?= 15
SIGNOFF_BESIDE_THREADS ?= 4
# The top's synthesis runs beside the partition's flow, from the partition's
# ports view. The top's flow then takes the views as they stand, since they
# were written just before it, and the placement's reports run beside its tree
# stage.
signoff-build:
	@mkdir -p $(CHECKS_OUT)
	rm -f $(CHECKS_OUT)/qm_yosys.status $(CHECKS_OUT)/qm_place_report.status
	$(MAKE) --no-print-directory qmb-ports
	{ $(MAKE) --no-print-directory qm-yosys QMB_PORTS_BUILT=1 > $(CHECKS_OUT)/qm_yosys_make.log 2>&1; \
	    echo $$? > $(CHECKS_OUT)/qm_yosys.status; } & \
	$(MAKE) --no-print-directory qmb-final; status=$$?; wait; \
	cat $(CHECKS_OUT)/qm_yosys_make.log; \
	[ $$status = 0 ] && [ "$$(cat $(CHECKS_OUT)/qm_yosys.status)" = 0 ]
	$(MAKE) --no-print-directory qmb-abstract
	rm -f $(CHECKS_OUT)/signoff_qmb.log
	{ $(MAKE) --no-print-directory signoff-qmb SIGNOFF_THREADS=$(SIGNOFF_BESIDE_THREADS) \
	    > $(CHECKS_OUT)/signoff_qmb_make.log 2>&1; } & \
	$(MAKE) --no-print-directory qm-place QM_KEEP_VIEWS=1 && { \
	  { $(MAKE) --no-print-directory qm-place-report QM_PLACED=1 > $(CHECKS_OUT)/qm_place_report_make.log 2>&1; \
	      echo $$? > $(CHECKS_OUT)/qm_place_report.status; } & \
	  $(MAKE) --no-print-directory qm-final QM_KEEP_VIEWS=1; }; status=$$?; wait; \
	cat $(CHECKS_OUT)/qm_place_report_make.log; \
	[ $$status = 0 ] && [ "$$(cat $(CHECKS_OUT)/qm_place_report.status)" = 0 ]

# LEVELS
# The partition runs first, since the top's levels check reads its verdict.
# OPEN and FAIL are kept in the log and end the step with an error. A release
# is built with SIGNOFF_FLAGS=--release, so that the levels' runs of the chain
# are the release runs. A release run compares its figures with
# runs/signoff.csv, so signoff refuses --record beside --release: after a change
# that moves the figures, they are recorded in a run of their own
# (signoff run signoff/NAME.toml --record) and the file committed first.
SIGNOFF_FLAGS ?=
ifneq ($(and $(filter --release,$(SIGNOFF_FLAGS)),$(filter --record,$(SIGNOFF_FLAGS))),)
$(error SIGNOFF_FLAGS: signoff takes --release and --record only in runs of their own)
endif
signoff-qmb signoff-qm: signoff-%:
	@mkdir -p $(CHECKS_OUT)
	$(if $(filter 1,$(SIGNOFF_$*_DONE)),,signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$*.toml 2>&1 | tee $(CHECKS_OUT)/signoff_$*.log)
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
# GDS from the flow, netlists and parasitics as the sign-off command exported
# them, the SDC of each mode, and the partition's views from its abstract. The
# top's own Liberty and LEF are written from its routed database with the
# handed-off parasitics and partition views. The flat checks read the flat
# netlist and the parasitics from here, so the hand-off runs before them.
HANDOFF_QMB_VIEWS ?= $(QMB_ABSTRACT)
QMB_FINAL_SDC ?= $(QMB_FINAL_ODB:.odb=.sdc)
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff/manifest.py
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBRARIES := slow fast typical
HANDOFF_KIT.slow := SS
HANDOFF_KIT.fast := FF
HANDOFF_KIT.typical := TT

HANDOFF_COPIES = qm/qm.gds=$(QM_FINAL_GDS) qmb/qmb.gds=$(QMB_FINAL_GDS) \
  qm/qm.v=$(QM_SIGNOFF)/layout/final.v qmb/qmb.v=$(QMB_SIGNOFF)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),qm/qm_$(corner).spef=$(QM_SIGNOFF)/parasitics/$(corner).spef \
    qmb/qmb_$(corner).spef=$(QMB_SIGNOFF)/parasitics/$(corner).spef) \
  $(foreach level,qm qmb,$(foreach mode,func shift,$(level)/$(level)_$(mode).sdc=constraints/$(level)_$(mode).sdc)) \
  qmb/qmb_budgets.sdc=$(QMB_FINAL_SDC) \
  qmb/qmb.lef=$(HANDOFF_QMB_VIEWS)/qmb.lef \
  $(foreach corner,$(HANDOFF_LIBRARIES),qmb/qmb_$(corner).lib=$(HANDOFF_QMB_VIEWS)/qmb_$(corner).lib)

# $(1) Liberty corner
handoff_top_inputs = $(QM_FINAL_ODB),$(HANDOFF)/qm/qm_$(HANDOFF_KIT.$(1)).spef,$(HANDOFF)/qmb/qmb_$(1).lib,constraints/qm_func.sdc
HANDOFF_WRITTEN = qm/qm_flat.v=scripts/handoff/flat_netlist.py,$(HANDOFF)/qmb/qmb.v,$(HANDOFF)/qm/qm.v \
  qm/qm.lef=scripts/signoff/top_views.tcl,$(QM_FINAL_ODB) \
  $(foreach corner,$(HANDOFF_LIBRARIES),qm/qm_$(corner).lib=scripts/signoff/top_views.tcl,$(call handoff_top_inputs,$(corner)))

# $(1) Liberty corner. The flow's routed database is read, since the clock tree
# nets of the sign-off's own copy do not match its SPEF in OpenROAD.
define handoff_top_view
	VIEW_CORNER=$(1) VIEW_KIT=$(HANDOFF_KIT.$(1)) VIEW_ODB=$(QM_FINAL_ODB) \
	  VIEW_SPEF=$(HANDOFF)/qm/qm_$(HANDOFF_KIT.$(1)).spef VIEW_PART_LIB=$(HANDOFF)/qmb/qmb_$(1).lib \
	  VIEW_SDC=constraints/qm_func.sdc VIEW_DIR=$(HANDOFF)/qm VIEW_WORK=$(HANDOFF_LOGS) \
	  VIEW_LEF=$(if $(filter slow,$(1)),1,0) \
	  openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/signoff/top_views.tcl \
	  > $(HANDOFF_LOGS)/top_views_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/top_views_$(1).log; exit 1; }
	grep '^top_views' $(HANDOFF_LOGS)/top_views_$(1).log || true

endef

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(HANDOFF_MANIFEST) copy --into $(HANDOFF) --copied $(HANDOFF_COPIES)

	$(PYTHON_EXE) scripts/handoff/gds_check.py --top qm $(HANDOFF)/qm/qm.gds --part qmb $(HANDOFF)/qmb/qmb.gds --copies 4

	$(PYTHON) scripts/handoff/flat_netlist.py --top qm $(HANDOFF)/qm/qm.v --part qmb $(HANDOFF)/qmb/qmb.v \
	  --copies 4 --out $(HANDOFF)/qm/qm_flat.v
	LINK_NETLIST=$(HANDOFF)/qm/qm_flat.v LINK_TOP=qm LINK_PART=qmb LINK_COPIES=4 \
	  sta -no_splash -exit scripts/handoff/link.tcl

	$(foreach corner,$(HANDOFF_LIBRARIES),$(call handoff_top_view,$(corner)))
	$(HANDOFF_MANIFEST) manifest --into $(HANDOFF) --copied $(HANDOFF_COPIES) --written $(HANDOFF_WRITTEN)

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

# PORT SLACK
# The worst path from and to each group of the top's ports, for the integration
# notes, on the top's sign-off netlist and parasitics with the partition's
# views. Setup is read at SS and hold at FF. A report, not a sign-off check.
PORT_SLACK_OUT ?= $(CHECKS_OUT)/port_slack
PORT_SLACK_GROUPS.func ?= ing=ing_* egr=egr_* apb=apb_*
PORT_SLACK_GROUPS.shift ?= every=ing_*,egr_*,apb_*,scan_in*,scan_out*
PORT_SLACK_VIEW.SS := slow
PORT_SLACK_VIEW.FF := fast

# $(1) mode, $(2) corner
define port_slack_session
	FLOW_HOME=$(FLOW_HOME) PORT_MODE=$(1) PORT_CORNER=$(2) PORT_TOP=qm \
	  PORT_NETLIST=$(QM_SIGNOFF)/layout/final.v PORT_SPEF=$(QM_SIGNOFF)/parasitics/$(2).spef \
	  PORT_PART_LEF=$(QMB_ABSTRACT)/qmb.lef PORT_PART_LIBERTY=$(QMB_ABSTRACT)/qmb_$(PORT_SLACK_VIEW.$(2)).lib \
	  PORT_SDC=constraints/qm_$(1).sdc PORT_GROUPS='$(PORT_SLACK_GROUPS.$(1))' PORT_ROOT=$(ROOT) \
	  PORT_OUT=$(PORT_SLACK_OUT)/liberty_$(2) \
	  openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/handoff/port_slack.tcl \
	  > $(PORT_SLACK_OUT)/$(1)_$(2).log 2>&1; status=$$?; \
	  grep '^PORT ' $(PORT_SLACK_OUT)/$(1)_$(2).log; \
	  [ $$status -eq 0 ] && grep -q '^PORT done' $(PORT_SLACK_OUT)/$(1)_$(2).log

endef

.PHONY: port-slack
port-slack:
	rm -rf $(PORT_SLACK_OUT)
	mkdir -p $(PORT_SLACK_OUT)
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call port_slack_session,$(mode),$(corner))))

# BUS SLACK
# The worst path through each bus's partition pins in all four copies, in flat
# timing of the hand-off views, for the plan's bus table. Setup is read at SS
# and hold at FF. A report, not a sign-off check.
BUS_SLACK_OUT ?= $(CHECKS_OUT)/bus_slack
BUS_SLACK_BUSES ?= lookup=lk_* drop_result=rs_* decrement=dc_* unlink_request=ul_* unlink_response=ur_* \
  link_write=lw_* free_pointer_supply=fp_valid,fp_cell* pool_take=fp_take unlink_done=ud_ack \
  eviction_credit=ec_credit status=st_* configuration=cfg_afd_enable reset=rst_n

# $(1) corner
define bus_slack_session
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=$(1) FLAT_TOP=qm FLAT_PART=qmb \
	  FLAT_NETLISTS=$(HANDOFF)/qm/qm_flat.v FLAT_TOP_SPEF=$(HANDOFF)/qm/qm_$(1).spef \
	  FLAT_PART_SPEF=$(HANDOFF)/qmb/qmb_$(1).spef FLAT_SDC=constraints/qm_func.sdc FLAT_ROOT=$(ROOT) \
	  FLAT_BUSES='$(BUS_SLACK_BUSES)' FLAT_OUT=$(BUS_SLACK_OUT)/liberty_$(1) \
	  sta -no_splash -exit scripts/handoff/bus_slack.tcl > $(BUS_SLACK_OUT)/func_$(1).log 2>&1; status=$$?; \
	  grep '^BUS \|^FLAT ERROR' $(BUS_SLACK_OUT)/func_$(1).log; \
	  [ $$status -eq 0 ] && grep -q '^BUS done' $(BUS_SLACK_OUT)/func_$(1).log

endef

.PHONY: bus-slack
bus-slack:
	rm -rf $(BUS_SLACK_OUT)
	mkdir -p $(BUS_SLACK_OUT)
	$(foreach corner,SS FF,$(call bus_slack_session,$(corner)))

# PARTITION BUS SLACK
# The partition's own side of each bus, on its hand-off netlist and parasitics,
# for the plan's bus table. Setup is read at SS and hold at FF. A report, not a
# sign-off check. The SDC is the functional one that the partition's sign-off
# reads, whose 640 ps budgets count from the register nearest the mean clock
# arrival of the layout being timed. qmb_budgets.sdc is the flow's written
# copy, which keeps the register that the flow chose on its own parasitics.
PARTITION_BUS_SLACK_OUT ?= $(CHECKS_OUT)/partition_bus_slack

# $(1) corner
define partition_bus_slack_session
	FLOW_HOME=$(FLOW_HOME) PARTITION_CORNER=$(1) PARTITION_NAME=qmb \
	  PARTITION_NETLIST=$(HANDOFF)/qmb/qmb.v PARTITION_SPEF=$(HANDOFF)/qmb/qmb_$(1).spef \
	  PARTITION_SDC=$(HANDOFF)/qmb/qmb_func.sdc PARTITION_ROOT=$(ROOT) \
	  PARTITION_BUSES='$(BUS_SLACK_BUSES)' PARTITION_OUT=$(PARTITION_BUS_SLACK_OUT)/liberty_$(1) \
	  sta -no_splash -exit scripts/handoff/partition_bus_slack.tcl \
	  > $(PARTITION_BUS_SLACK_OUT)/func_$(1).log 2>&1; status=$$?; \
	  grep '^PARTITION ' $(PARTITION_BUS_SLACK_OUT)/func_$(1).log; \
	  [ $$status -eq 0 ] && grep -q '^PARTITION done' $(PARTITION_BUS_SLACK_OUT)/func_$(1).log

endef

.PHONY: partition-bus-slack
partition-bus-slack:
	rm -rf $(PARTITION_BUS_SLACK_OUT)
	mkdir -p $(PARTITION_BUS_SLACK_OUT)
	$(foreach corner,SS FF,$(call partition_bus_slack_session,$(corner)))
