export DESIGN_NAME = dir_tracker
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common.mk

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  dir_pkg.sv dir_clock_gate.sv dir_sram_32x46.sv dir_mbist_ctrl.sv) \
  $(wildcard $(PROJECT_ROOT)/rtl/dir_tracker*.sv)
# the functional SDC, which leaves scan_en and the test selects free so that test paths get repaired
export SDC_FILE = $(PROJECT_ROOT)/constraints/dir_tracker/func.sdc

# macros
# the kit's SRAM views, read in place
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# floorplan
# 5,125 um2 of cells after the scan swap and 136 um2 of SRAMs at 53% give 9,927 um2 of core.
# The measured area is 2.3 times the estimate, so the outline takes the hub's width rather than
# the planned aspect: 104.328 x 95.04 um (1932 sites by 352 rows) leaves 22.7 um of the strip's
# height for the top logic north of it.
export DIE_AREA = 0 0 106.488 97.2
export CORE_AREA = 1.08 1.08 105.408 96.12
# srams and the clock pin are fixed by query at the floorplan, and every other pin gets its edge
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan_tracker.tcl
# north and south pins on M3 and east and west pins on M4, below the M5 supply straps
export IO_PLACER_V = M3
export IO_PLACER_H = M4
# rails, M5 straps as supply pins, and vias to the srams' M4 bars
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
# one region on core_clk, its chain count read from the package
export SCAN_REGIONS = core core_clk TRACKER_SCAN_CHAINS

# routing
# a partition routes on M2 to M5 and leaves M6 and above to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# chain-end buffers, global routes that leave more of M2 and M3 to pin access, and a 30% slew margin
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_tracker.tcl
# the repair on global routes, then a buffer at every input port that still meets logic directly
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_finish_tracker.tcl
