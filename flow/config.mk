# Tavira-TR layout settings

export DESIGN_NAME = tavira_tr
export PLATFORM = sky130hd
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export NUM_CORES ?= 8

# Cell lists, wire RC and stage margins of the platform set-up
-include $(PROJECT_ROOT)/platform/platform.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# Memories
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIB_DIR ?= $(PROJECT_ROOT)/build/platform
export SRAM_LIB_FILES = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)
# The layout reads run-time copies of the SRAM LEFs whose input pins carry an
# antenna gate area, which the kit's views lack, so that antenna repair sees
# the nets into the macros.
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(SRAM_LIB_FILES)

# Corners: setup at the slow one, hold at the fast one
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB_FILES)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_FILES)

# Floorplan: outline, keep-out and scan swap
export FLOORPLAN_UTILIZATION = 45
export FLOORPLAN_ASPECT = 1.6
export KEEPOUT_SIZE = 170
-include $(WORK_HOME)/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Macros: two rows with channels of 60 um, each row as orientation, edge,
# x limits, macros from west to east and the gap that gets two shares
export MACRO_CHANNEL = 60
export MACRO_ROWS = {R0 south {core core} {u_coef_sram_0 u_coef_sram_1 u_err_sram_0 u_bits_sram_0} 2} \
	{MX north {core keepout} {u_coef_sram_2 u_coef_sram_3 u_err_sram_1 u_bits_sram_1} 2}
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2

# Taps, every 14 um from either side, with rows cut MACRO_HALO um around
# each macro
export MACRO_HALO = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_PITCH = 28

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl
export PDN_MET4_PITCH = 54.4
export PDN_MET5_PITCH = 108.8

# Placement: scan chains after the first placement, pins by edge
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_POSITIONS = $(FLOW_DIR)/pin_positions.txt
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export SCAN_CHAIN_LIMIT = 650
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Spare cells: a cluster at the centre of the logic of every 200 um bin that
# holds 100 logic cells or more, after the first placement
export SPARE_PITCH = 200
export SPARE_MIN_CELLS = 100

# Routing: signals on met1 to met4, met5 for supply only
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Clock tree, routing and finishing
include $(FLOW_DIR)/route.mk
