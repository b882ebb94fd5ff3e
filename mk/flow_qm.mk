# TOP-LEVEL FLOW THROUGH PLACEMENT
FLOW_HOME ?= /opt/orfs/flow
QM_WORK := $(BUILD)/qm
QM_CONFIG := $(ROOT)/flow/qm/config.mk
QM_RESULTS := $(QM_WORK)/results/asap7/qm/base
QM_STAMPS := $(QM_WORK)/stamps
QM_REPORTS := $(QM_WORK)/reports/asap7/qm/base
QM_PARTITION ?= $(BUILD)/qmb/abstract
QM_THREADS := 12

# The platform sets its own list, so the addition must come from the command line.
# DFFHQx4 has no scan twin, and every flop must become an SDFH.
QM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

QM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QM_CONFIG) \
  WORK_HOME=$(QM_WORK) NUM_CORES=$(QM_THREADS) QMB_ABSTRACT=$(QM_PARTITION) DONT_USE_CELLS='$(QM_DONT_USE)'

QM_ORFS_NETLIST = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QM_CONFIG) \
  WORK_HOME=$(QM_WORK) NUM_CORES=$(QM_THREADS) QMB_ABSTRACT=$(QMB_PORTS) DONT_USE_CELLS='$(QM_DONT_USE)'

QM_RTL = $(shell sed -n 's/.*"\(rtl\/[^"]*\.sv\)".*/\1/p' designs/qm.json)
QM_SYNTH_IN = $(QM_RTL) constraints/qm_func.sdc flow/qm/config.mk $(wildcard flow/common/*synth*)
QM_VIEWS_IN = $(QM_PARTITION)/qmb.lef $(QM_PARTITION)/qmb_slow.lib $(QM_PARTITION)/qmb_fast.lib
QM_FLOORPLAN_IN = flow/qm/floorplan.py flow/qm/macros.tcl flow/qm/pins.tcl \
  flow/qm/pdn.tcl flow/qm/bumps.tcl flow/qm/post_pdn.tcl flow/qm/partition_keepout.tcl \
  flow/qm/scan_swap.tcl flow/common/scan.tcl
QM_PLACE_IN = flow/qm/place_padding.tcl flow/qm/scan_stitch.tcl flow/qm/connect_supplies.tcl flow/common/scan.tcl
QM_PLACE_REPORT_IN = flow/common/report_place.tcl flow/qm/report_place.tcl flow/common/picture.tcl flow/common/picture.py
QM_CTS_IN = flow/qm/cts_pre.tcl flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/flow_sdc.tcl flow/common/clock_report.tcl \
  flow/qm/clock_trunk.tcl flow/qm/clock_leaves.tcl flow/qm/scan_reorder.tcl flow/common/scan.tcl
QM_ROUTE_IN = flow/common/scan_ports.tcl flow/qm/grt_layers.tcl flow/qm/test_delays.sdc
QM_ECO_IN = flow/qm/eco.tcl flow/qm/extract.tcl $(QM_PARTITION)/qmb_typical.lib
QM_FINAL_IN = flow/qm/mesh_rc.tcl

# A stage runs again only when the content of its inputs, the previous stage or its
# commands has changed; ORFS's own date checks are bypassed with its do- targets.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) result, $(5) command
define qm_stage
	@mkdir -p $(QM_STAMPS)
	@for file in $(3); do [ -f $$file ] || { echo "$(1): missing input $$file"; exit 1; }; done
	@hash=$$( { cat $(QM_STAMPS)/$(2) 2>/dev/null; sha256sum $(3); echo "$(5)"; } | sha256sum | cut -c1-16); \
	if [ -f $(QM_RESULTS)/$(4) ] && [ "$$(cat $(QM_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
	  rm -f $(QM_STAMPS)/$(1) && $(5) && echo $$hash > $(QM_STAMPS)/$(1); \
	fi
endef

.PHONY: qm-bumps qm-bumps-check qm-partition qm-yosys qm-synth qm-floorplan qm-place qm-place-report qm-cts qm-route qm-eco qm-final ci-early-qm

# The partition's views come from its own placed run unless another set is named.
# QM_KEEP_VIEWS=1 takes the views as they stand, without running the partition.
qm-partition:
ifeq ($(QM_PARTITION)$(QM_KEEP_VIEWS),$(BUILD)/qmb/abstract)
	$(MAKE) --no-print-directory qmb-abstract
endif

# Yosys reads the partition's Liberty only for its ports, so it takes the ports
# view of the partition's synthesis. The database takes the routed views.
# QMB_PORTS_BUILT=1 leaves the partition alone, for a run beside its flow.
qm-yosys: $(if $(filter 1,$(QMB_PORTS_BUILT)),,qmb-ports)
	$(call qm_stage,yosys,none,$(QM_SYNTH_IN),1_2_yosys.v,\
	  $(QM_ORFS_NETLIST) do-yosys-canonicalize do-yosys)

qm-synth: qm-yosys qm-partition
	$(call qm_stage,synth,yosys,$(QM_VIEWS_IN),1_synth.odb,$(QM_ORFS) do-1_synth)

qm-floorplan: qm-synth
	$(call qm_stage,floorplan,synth,$(QM_FLOORPLAN_IN),2_floorplan.odb,\
	  $(PYTHON_EXE) flow/qm/floorplan.py --work $(QM_WORK) --abstract $(QM_PARTITION) && \
	  $(QM_ORFS) do-floorplan)

# Setup repair runs once more after detailed placement. Its database then stands
# as the placed result that the clock tree stage reads.
qm-place: qm-floorplan
	$(call qm_stage,place,floorplan,$(QM_PLACE_IN),3_place.odb,\
	  $(QM_ORFS) do-place do-3_6_place_repair_timing && \
	  cp $(QM_RESULTS)/3_6_place_repair_timing.odb $(QM_RESULTS)/3_place.odb)

# The placement's figures, regions and picture. The tree stage does not read
# them, so make signoff runs them beside it (QM_PLACED=1 leaves the placement
# alone). They are written again when the placed database or the scripts changed.
QM_REPORT_THREADS := 2
qm-place-report: $(if $(filter 1,$(QM_PLACED)),,qm-place)
	$(STAMP) stage --stamp $(QM_STAMPS)/place_report --remove '$(QM_REPORTS)/3_place.png' \
	  $(QM_RESULTS)/3_place.odb $(QM_PLACE_REPORT_IN)
	[ -f $(QM_REPORTS)/3_place.png ] || { \
	  $(QM_ORFS) NUM_CORES=$(QM_REPORT_THREADS) REPORT_STAGE=3_place RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report run && \
	  $(QM_ORFS) NUM_CORES=$(QM_REPORT_THREADS) RUN_SCRIPT=$(ROOT)/flow/qm/report_place.tcl RUN_LOG_NAME_STEM=3_regions run && \
	  PICTURE_ODB=$(QM_RESULTS)/3_place.odb PICTURE_SHAPES=$(QM_REPORTS)/3_place.shapes \
	    openroad -no_init -threads $(QM_REPORT_THREADS) -exit flow/common/picture.tcl && \
	  $(PYTHON_EXE) flow/common/picture.py $(QM_REPORTS)/3_place.shapes $(QM_REPORTS)/3_place.png 400; }

# The partitions' clock pins leave the root net before the tree is built.
# After it, a trunk runs from the clock pin in the south channel to the centre
# of the band, with one branch to each partition pin and the builder's tree
# on the same centre buffer (flow/qm/clock_trunk.tcl). The trunk's buffers
# stand at most 60 um apart, about the length that a BUFx12f drives within
# the clock slew limit on M5. Chain 0 is then ordered by clock leaf
# (flow/qm/scan_reorder.tcl).
QM_CLOCK_TRUNK = PRE_CTS_TCL=$(ROOT)/flow/qm/cts_pre.tcl CLOCK_TRUNK_MASTER=qmb CLOCK_BALANCE_TCL=$(ROOT)/flow/qm/clock_trunk.tcl \
  CLOCK_TRUNK_LIB=$(QM_PARTITION)/qmb_slow.lib CLOCK_TRUNK_BUFFER=BUFx12f_ASAP7_75t_L \
  CLOCK_BRANCH_BUFFER=BUFx16f_ASAP7_75t_L CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_L \
  CLOCK_TRUNK_STEP_UM=60 CLOCK_BRANCH_GAP_UM=1 CLOCK_TRUNK_OFFSET_PS=0 CLOCK_TRUNK_HALF_PS=10 \
  SCAN_REORDER_TCL=$(ROOT)/flow/qm/scan_reorder.tcl \
  CLOCK_LEAVES_TCL=$(ROOT)/flow/qm/clock_leaves.tcl CLOCK_LEAF_SLEW_PS=60 CLOCK_LEAF_SPAN_UM=50 CLOCK_LEAF_ROUNDS=2

qm-cts: qm-place
	$(call qm_stage,cts,place,$(QM_CTS_IN),4_cts.odb,$(QM_ORFS) $(QM_CLOCK_TRUNK) do-cts)

# Scan enable and port buffers are mended between global and detailed routing,
# so that detailed routing runs once. The kit has no antenna rules, and the
# antenna check after global routing took over 20 minutes at the top to find
# nothing, so antenna repair is skipped at both steps.
# Routing takes every core of the build machine. Detailed routing stops after
# the router's pass numbered QM_ROUTE_LAST_PASS (the first is pass 0), and
# whatever violations are left stand in its report and in sign-off.
QM_NO_ANTENNA = SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1
QM_ROUTE_THREADS := 15
QM_ROUTE_LAST_PASS := 7
qm-route: qm-cts
	$(call qm_stage,route,cts,$(QM_ROUTE_IN),5_route.odb,\
	  $(QM_ORFS) NUM_CORES=$(QM_ROUTE_THREADS) $(QM_NO_ANTENNA) do-5_1_grt && \
	  $(QM_ORFS) NUM_CORES=$(QM_ROUTE_THREADS) RUN_SCRIPT=$(ROOT)/flow/common/scan_ports.tcl RUN_LOG_NAME_STEM=5_1_scan_ports run && \
	  $(QM_ORFS) NUM_CORES=$(QM_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(QM_ROUTE_LAST_PASS) $(QM_NO_ANTENNA) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Setup, hold and slew misses that only the extracted routes show, clock
# leaves whose far sinks break the clock-pin slew limit and the chain inputs'
# port buffers are mended on the routed database (flow/qm/eco.tcl), and the
# nets of the router's leftover violations are routed again, in two rounds of
# repair and detailed routing. The stage first extracts the routes and reads
# the figures at the slow, fast and typical corners, and edits only where one
# of them misses; otherwise the router's database goes on unchanged.
# QM_ECO_FORCE=1 runs the edits in any case, and QM_ECO=0 leaves the stage out.
# The stage always starts from the router's own database, which is kept as
# 5_2_route_drt.odb whenever 5_2_route.odb is not the stage's last result. Its
# result then takes the name 5_2_route.odb, and fill follows from it. Each
# detailed routing of the top takes about 30 GB, as the route stage's does.
QM_ECO ?= 1
QM_ECO_FORCE ?= 0
QM_ECO_THREADS := 15
QM_ECO_RESULT := $(QM_RESULTS)/5_2_eco.odb
qm-eco: qm-route
	$(call qm_stage,eco,route,$(QM_ECO_IN),5_route.odb,\
	  { cmp -s $(QM_RESULTS)/5_2_route.odb $(QM_ECO_RESULT) || \
	    cp $(QM_RESULTS)/5_2_route.odb $(QM_RESULTS)/5_2_route_drt.odb; } && \
	  $(QM_ORFS) NUM_CORES=$(QM_ECO_THREADS) CORNERS='slow fast typical' QM_ECO_FORCE=$(QM_ECO_FORCE) \
	    DETAILED_ROUTE_END_ITERATION=$(QM_ROUTE_LAST_PASS) $(QM_NO_ANTENNA) \
	    RUN_SCRIPT=$(ROOT)/flow/qm/eco.tcl RUN_LOG_NAME_STEM=5_2_eco run && \
	  { cmp -s $(QM_ECO_RESULT) $(QM_RESULTS)/5_2_route.odb || \
	    { cp $(QM_ECO_RESULT) $(QM_RESULTS)/5_2_route.odb && \
	      $(QM_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; }; })

# The partitions' layout comes from the partition's own GDS.
QM_PARTITION_GDS ?= $(BUILD)/qmb/results/6_final.gds
QM_BEFORE_FINAL := $(if $(filter 1,$(QM_ECO)),eco,route)
qm-final: qm-$(QM_BEFORE_FINAL)
	$(call qm_stage,final,$(QM_BEFORE_FINAL),$(QM_FINAL_IN) $(QM_PARTITION_GDS),6_final.gds,\
	  $(QM_ORFS) ADDITIONAL_GDS=$(QM_PARTITION_GDS) do-finish && \
	  $(QM_ORFS) ADDITIONAL_GDS=$(QM_PARTITION_GDS) do-gds)

# CI does not place the top, so its constraints are read on the synthesized netlist.
QM_EARLY_CORES ?= 4
ci-early-qm: qm-synth
	signoff run signoff/qm.toml -j $(QM_EARLY_CORES) --early $(QM_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff_early_qm

# BUMPS
# The grid step writes the bumps' feed points from the die and the M9 straps.
# Sign-off reads them from a copy kept under signoff/, since its function
# checks run on a checkout without a floorplan. The copy is compared with a
# fresh floorplan by qm-bumps-check.
QM_BUMPS_HEADER := \# Feed points of the bumps at the top level, written by make qm-bumps from flow/qm/bumps.tcl.
qm-bumps: qm-floorplan
	{ echo '$(QM_BUMPS_HEADER)'; cat $(QM_WORK)/floorplan/bumps.toml; } > signoff/qm_bumps.toml

QM_BUMPS_COPY ?= signoff/qm_bumps.toml
qm-bumps-check: qm-floorplan
	@{ echo '$(QM_BUMPS_HEADER)'; cat $(QM_WORK)/floorplan/bumps.toml; } | cmp - $(QM_BUMPS_COPY) \
	  && echo "qm-bumps-check: $(QM_BUMPS_COPY) matches the floorplan" \
	  || { echo "qm-bumps-check: $(QM_BUMPS_COPY) differs from the floorplan; run make qm-bumps"; exit 1; }
