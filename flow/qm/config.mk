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
export POST_PDN_TCL = $(QM_FLOW)/bumps.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(QM_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(QM_FLOW)/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(QM_FLOW)/connect_supplies.tcl
# The victim's 128-entry arrays are read and written back in one cycle across the
# whole array, so they are packed tighter than the default 0.60 to shorten those nets.
export PLACE_DENSITY = 0.70
export SKIP_REPORT_METRICS = 0
