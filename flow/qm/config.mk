QM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QM_FLOW := $(QM_ROOT)/flow/qm

export DESIGN_NAME = qm
export DESIGN_NICKNAME = qm
export PLATFORM = asap7

# PARTITION ABSTRACT
QMB_ABSTRACT ?= $(QM_ROOT)/build/qmb/abstract
export ADDITIONAL_LEFS = $(QMB_ABSTRACT)/qmb.lef
export ADDITIONAL_LIBS = $(QMB_ABSTRACT)/qmb_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The partition's RTL is read for its ports only; its Liberty makes it a black box.
export VERILOG_FILES = $(addprefix $(QM_ROOT)/rtl/, \
  qm_pkg.sv cg_icg.sv sync_2ff.sv mem_1r1w_128x64.sv mem_1rw_2048x39.sv \
  qmb_link.sv qmb_free.sv qmb_count.sv qmb_drop.sv qmb_walker.sv qmb_tracker.sv qmb.sv \
  qm_station.sv qm_init.sv qm_apb.sv qm_pool.sv qm_shadow.sv qm_victim.sv \
  qm_ingress.sv qm_admit.sv qm_dequeue.sv qm.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(QM_ROOT)/constraints/qm_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Units keep their boundaries, so that placement reports name the unit of every cell.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export QM_ROOT
export POST_FLOORPLAN_TCL = $(QM_FLOW)/scan_swap.tcl
-include $(WORK_HOME)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(QM_FLOW)/macros.tcl
export IO_CONSTRAINTS = $(QM_FLOW)/pins.tcl
export PDN_TCL = $(QM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(QM_FLOW)/post_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(QM_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(QM_FLOW)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(QM_FLOW)/connect_supplies.tcl
# Packed at 0.70, the band's logic sat at about 70% locally and left a third of the
# band empty, and detailed routing could not reach the pins on M2. A site of padding
# on each side of every cell, and a density that takes it into account, spread the
# logic over about four fifths of the band.
export PLACE_DENSITY = 0.66
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The victim selection, where detailed routing spent most of its passes on M2
# pin access, gets two sites on each side at detailed placement
# (flow/qm/place_padding.tcl), which also runs the placement improvement,
# since the flow's own pass breaks a padding per instance.
export QM_VICTIM_PAD_SITES ?= 2
export PRE_DETAIL_PLACE_TCL = $(QM_FLOW)/place_padding.tcl
export ENABLE_DPO = 0
# The stock metrics report took 28 minutes at global route with two corners;
# each stage's figures come from the project's own reports instead.
export SKIP_REPORT_METRICS = 1

# CORNERS
# Repair sees the slow and fast corners from placement on, each with the
# partition's view of that corner. The SRAMs have one typical view.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QMB_ABSTRACT)/qmb_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QMB_ABSTRACT)/qmb_fast.lib $(SRAM_LIBS)
# The ECO stage adds the typical corner, at which sign-off reads clock-pin slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(QMB_ABSTRACT)/qmb_typical.lib $(SRAM_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
# The SRAMs leave the macro tree and hang on the register tree's leaves.
# The partitions stay on it, as macro sinks of the tree builder.
export FLOW_COMMON = $(QM_ROOT)/flow/common
export FLOW_SDC = $(QM_ROOT)/constraints/qm_func.sdc
export FLOW_SDC_FREE = scan_en test_mode scan_in*
export FLOW_TEST_SDC = $(QM_FLOW)/test_delays.sdc
# Global routing read setup 55 ps better than the extracted routes did.
export ROUTE_SETUP_MARGIN = 50
export CLOCK_PORT = clk
export CLOCK_WIRE_LAYER = M5
export DETACHED_CLOCK_MASTERS = fake*
export DETACHED_CLOCK_PINS = 5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_post.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(QM_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(QM_FLOW)/connect_supplies.tcl

# FINISH
# M8 and M9 carry only the supply mesh and have no resistance in the
# platform, which stops the grid analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(QM_FLOW)/mesh_rc.tcl
