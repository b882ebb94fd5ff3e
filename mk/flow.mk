# PARTITION QMB THROUGH PLACEMENT

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= python3
QMB_THREADS := 6
# Nothing else runs beside the partition's routing in make signoff, so it
# takes every core of the build machine.
QMB_ROUTE_THREADS := 15
QMB_WORK := $(BUILD)/qmb
QMB_INPUTS := $(QMB_WORK)/inputs
QMB_RESULTS := $(QMB_WORK)/results
QMB_REPORTS := $(QMB_WORK)/reports
QMB_LOGS := $(QMB_WORK)/logs
QMB_STAMPS := $(QMB_WORK)/stamps
QMB_ABSTRACT := $(QMB_WORK)/abstract

# The platform overwrites DONT_USE_CELLS, so it is given on the command line:
# the platform's own list, and DFFHQx4, which has no scan twin.
QMB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

QMB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(QMB_INPUTS)/flow/qmb/config.mk \
  SOURCE_ROOT=$(QMB_INPUTS) \
  FLOW_VARIANT=base WORK_HOME=$(QMB_WORK) \
  RESULTS_DIR=$(QMB_RESULTS) REPORTS_DIR=$(QMB_REPORTS) \
  LOG_DIR=$(QMB_LOGS) OBJECTS_DIR=$(QMB_WORK)/objects \
  NUM_CORES=$(QMB_THREADS) \
  DONT_USE_CELLS='$(QMB_DONT_USE)'

QMB_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/qmb.json"))["files"]))' 2>/dev/null)
QMB_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/qmb.json"))["top"])' 2>/dev/null)
# The design file is mirrored for the flow, which reads its list of sources.
# The stamps hash only its top and sources, so that a change to its bench
# entries leaves the partition's results standing.
QMB_SYNTH_INPUTS := $(QMB_RTL) constraints/qmb_func.sdc flow/qmb/config.mk flow/qmb/outline.mk
QMB_FLOORPLAN_INPUTS := flow/qmb/pins.tcl flow/qmb/macros.tcl flow/qmb/pdn.tcl flow/qmb/scan_swap.tcl \
  flow/common/pdn.tcl flow/common/scan.tcl
QMB_PLACE_INPUTS := flow/qmb/scan_stitch.tcl flow/qmb/connect_supplies.tcl
QMB_CTS_INPUTS := flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/flow_sdc.tcl flow/common/clock_report.tcl
QMB_ROUTE_INPUTS := flow/common/scan_ports.tcl
QMB_ALL_INPUTS := $(QMB_SYNTH_INPUTS) $(QMB_FLOORPLAN_INPUTS) $(QMB_PLACE_INPUTS) $(QMB_CTS_INPUTS)
QMB_SETTINGS := --setting 'threads=$(QMB_THREADS)' --setting 'dont_use=$(QMB_DONT_USE)' \
  --setting 'design=$(QMB_TOP) $(QMB_RTL)'
STAMP := $(PYTHON) flow/common/stamp.py

.PHONY: qmb-inputs qmb-synth qmb-outline qmb-floorplan qmb-place qmb-cts qmb-route qmb-final qmb-report qmb-picture qmb-abstract qmb-ports \
  qmb-check-sdc qmb-floorplan-check ci-flow ci-early-qmb ci-floorplan-check

# INPUTS
# Stage inputs are mirrored under build with their dates kept while their
# content is unchanged, so a fresh checkout rebuilds nothing. A stage whose
# inputs or settings changed loses its results, so make redoes it and every
# stage after it, hooks included, which ORFS itself does not track.
qmb-inputs:
	@test -n "$(QMB_RTL)" || { echo "designs/qmb.json lists no files"; exit 1; }
	$(STAMP) sync --root $(ROOT) --into $(QMB_INPUTS) designs/qmb.json $(QMB_ALL_INPUTS)
	$(STAMP) stage --stamp $(QMB_STAMPS)/synth $(QMB_SETTINGS) \
	  --remove '$(QMB_RESULTS)/1_*' --remove '$(QMB_RESULTS)/clock_period.txt' $(QMB_SYNTH_INPUTS)
	$(STAMP) stage --stamp $(QMB_STAMPS)/floorplan $(QMB_SETTINGS) \
	  --remove '$(QMB_RESULTS)/2_*' $(QMB_SYNTH_INPUTS) $(QMB_FLOORPLAN_INPUTS)
	$(STAMP) stage --stamp $(QMB_STAMPS)/place $(QMB_SETTINGS) \
	  --remove '$(QMB_RESULTS)/3_*' $(QMB_SYNTH_INPUTS) $(QMB_FLOORPLAN_INPUTS) $(QMB_PLACE_INPUTS)
	$(STAMP) stage --stamp $(QMB_STAMPS)/cts $(QMB_SETTINGS) \
	  --remove '$(QMB_RESULTS)/4_*' --remove '$(QMB_RESULTS)/5_*' --remove '$(QMB_RESULTS)/6_*' $(QMB_ALL_INPUTS)
	$(STAMP) stage --stamp $(QMB_STAMPS)/route $(QMB_SETTINGS) --setting 'route_threads=$(QMB_ROUTE_THREADS)' \
	  --remove '$(QMB_RESULTS)/5_*' --remove '$(QMB_RESULTS)/6_*' $(QMB_ALL_INPUTS) $(QMB_ROUTE_INPUTS)

# STAGES
qmb-synth: qmb-inputs
	$(QMB_ORFS) synth
	@grep -A3 'Chip area' $(QMB_REPORTS)/synth_stat.txt | head -3

# The outline is written into the tree, since it is frozen with the RTL.
qmb-outline: qmb-synth
	$(PYTHON) flow/qmb/floorplan.py --stat $(QMB_REPORTS)/synth_stat.txt \
	  --netlist $(QMB_RESULTS)/1_2_yosys.v --out flow/qmb/outline.mk

qmb-floorplan: qmb-synth
	$(QMB_ORFS) floorplan

# The placement report runs again only when the placed database or the
# report's script changed, since make asks for the placement several times.
qmb-place: qmb-floorplan
	$(QMB_ORFS) place
	$(STAMP) stage --stamp $(QMB_STAMPS)/report --remove '$(QMB_REPORTS)/3_place.figures.txt' \
	  $(QMB_RESULTS)/3_place.odb flow/common/report_place.tcl
	[ -f $(QMB_REPORTS)/3_place.figures.txt ] || $(MAKE) --no-print-directory qmb-report

# Clock tree, routing and the GDS.
qmb-cts: qmb-place
	$(QMB_ORFS) cts

# Scan enable and port buffers are mended between global and detailed routing,
# so that detailed routing runs once.
qmb-route: qmb-cts
	test -f $(QMB_RESULTS)/5_1_grt.scan || { $(QMB_ORFS) NUM_CORES=$(QMB_ROUTE_THREADS) do-5_1_grt && \
	  $(QMB_ORFS) NUM_CORES=$(QMB_ROUTE_THREADS) run RUN_SCRIPT=$(ROOT)/flow/common/scan_ports.tcl RUN_LOG_NAME_STEM=5_1_scan_ports && \
	  touch $(QMB_RESULTS)/5_1_grt.scan; }
	$(QMB_ORFS) NUM_CORES=$(QMB_ROUTE_THREADS) route

# ORFS's GDS merge depends on a phony target, so its finish target merges
# the GDS again at every call, with a new date in the file, which the top's
# final stage would read as a changed partition. The stage stamps remove the
# final results whenever routing must run again, so the finish runs only
# when they are missing.
qmb-final: qmb-route
	test -f $(QMB_RESULTS)/6_final.gds -a -f $(QMB_RESULTS)/6_final.spef -a -f $(QMB_LOGS)/6_report.log || \
	  $(QMB_ORFS) finish
	ls -l $(QMB_RESULTS)/6_final.odb $(QMB_RESULTS)/6_final.gds

# REPORTS
qmb-report:
	$(QMB_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_3_place REPORT_STAGE=3_place

qmb-picture:
	mkdir -p $(QMB_WORK)/picture
	PICTURE_ODB=$(QMB_RESULTS)/3_place.odb PICTURE_SHAPES=$(QMB_WORK)/picture/3_place.txt \
	  openroad -no_init -threads $(QMB_THREADS) -exit flow/common/picture.tcl
	$(KLAYOUT_PYTHON) flow/common/picture.py $(QMB_WORK)/picture/3_place.txt $(QMB_WORK)/picture/3_place.png 300

# Slow, fast and typical views, each corner in a session of its own, from the
# routed partition with its extracted parasitics. CI takes them from placement
# (QMB_ABSTRACT_STAGE=3_place), which is enough to synthesize the top.
QMB_ABSTRACT_STAGE ?= 6_final
# The supply straps are written as segments of one top mesh pitch, since the
# top's grid analysis draws a block's current at the centre of each pin shape,
# and the partition's rails draw it along the whole strap.
QMB_SUPPLY_SEGMENT_UM := 5.4
QMB_ABSTRACT_DEPENDS := $(if $(filter 3_place,$(QMB_ABSTRACT_STAGE)),qmb-place,qmb-final)
QMB_ABSTRACT_RUN = $(QMB_ORFS) CORNERS= run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl \
  ABSTRACT_STAGE=$(QMB_ABSTRACT_STAGE) ABSTRACT_SDC=$(QMB_INPUTS)/constraints/qmb_func.sdc ABSTRACT_DIR=$(QMB_ABSTRACT)
# The views are written again only when the database, its parasitics or the
# scripts changed, since make signoff asks for them three times.
QMB_ABSTRACT_INPUTS = $(QMB_RESULTS)/$(QMB_ABSTRACT_STAGE).odb \
  $(if $(filter 3_place,$(QMB_ABSTRACT_STAGE)),,$(QMB_RESULTS)/$(QMB_ABSTRACT_STAGE).spef) \
  flow/common/abstract.tcl flow/common/supply_pin_segments.py constraints/qmb_func.sdc
QMB_ABSTRACT_FILES := qmb.lef qmb_slow.lib qmb_fast.lib qmb_typical.lib qmb_views.sdc
qmb-abstract: $(QMB_ABSTRACT_DEPENDS)
	mkdir -p $(QMB_ABSTRACT)
	$(STAMP) stage --stamp $(QMB_STAMPS)/abstract --setting 'stage=$(QMB_ABSTRACT_STAGE)' \
	  --setting 'segment=$(QMB_SUPPLY_SEGMENT_UM)' --remove '$(QMB_ABSTRACT)/*' $(QMB_ABSTRACT_INPUTS)
	missing=0; for file in $(QMB_ABSTRACT_FILES); do [ -f $(QMB_ABSTRACT)/$$file ] || missing=1; done; \
	[ $$missing = 0 ] || { \
	  $(QMB_ABSTRACT_RUN) CORNER=WC RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow ABSTRACT_LEF=1 && \
	  $(PYTHON) flow/common/supply_pin_segments.py $(QMB_ABSTRACT)/qmb.lef --segment $(QMB_SUPPLY_SEGMENT_UM) && \
	  $(QMB_ABSTRACT_RUN) CORNER=BC RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_CORNER=fast ABSTRACT_LEF=0 && \
	  $(QMB_ABSTRACT_RUN) CORNER=TC RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_CORNER=typical ABSTRACT_LEF=0; }
	ls -l $(QMB_ABSTRACT)

# The top's synthesis needs only the partition's ports, so it reads a slow view
# written from the partition's synthesized netlist and runs beside the
# partition's flow. Its pins are listed in the same order as in the routed views.
QMB_PORTS := $(QMB_WORK)/ports
qmb-ports: qmb-synth
	mkdir -p $(QMB_PORTS)
	$(STAMP) stage --stamp $(QMB_STAMPS)/ports --remove '$(QMB_PORTS)/*' \
	  $(QMB_RESULTS)/1_synth.odb flow/common/abstract.tcl constraints/qmb_func.sdc
	[ -f $(QMB_PORTS)/qmb_slow.lib ] || $(QMB_ABSTRACT_RUN) ABSTRACT_STAGE=1_synth ABSTRACT_DIR=$(QMB_PORTS) \
	  CORNER=WC RUN_LOG_NAME_STEM=ports_slow ABSTRACT_CORNER=slow ABSTRACT_LEF=0
	ls -l $(QMB_PORTS)/qmb_slow.lib

# LANDING CHECKS
# The partition goes through global and detailed placement. Each mode's SDC
# is then read on the placed database in a session of its own.
QMB_CHECK_STAGE ?= 3_place
qmb-check-sdc:
	$(QMB_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func \
	  CHECK_STAGE=$(QMB_CHECK_STAGE) CHECK_SDC=$(ROOT)/constraints/qmb_func.sdc CHECK_GATED_SHIFT=0
	$(QMB_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift \
	  CHECK_STAGE=$(QMB_CHECK_STAGE) CHECK_SDC=$(ROOT)/constraints/qmb_shift.sdc CHECK_GATED_SHIFT=1

ci-flow: qmb-place
	$(MAKE) --no-print-directory qmb-check-sdc

QMB_EARLY_CORES ?= 4
ci-early-qmb: ci-flow
	signoff run signoff/qmb.toml -j $(QMB_EARLY_CORES) --early $(QMB_RESULTS)/3_place.odb --out $(BUILD)/signoff_early_qmb

qmb-floorplan-check:
	openroad -python -exit scripts/check_floorplan.py --level qmb \
	  --odb $(QMB_RESULTS)/3_place.odb --config flow/qmb/config.mk

# Another level adds its own check with a rule of its own that names this
# target and that check, without a recipe.
ci-floorplan-check: ci-flow qmb-floorplan-check
