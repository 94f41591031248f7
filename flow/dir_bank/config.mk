export DESIGN_NAME = dir_bank
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common.mk

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  dir_pkg.sv dir_clock_gate.sv dir_sram_256x128.sv dir_secded_encode.sv dir_secded_decode.sv \
  dir_mbist_ctrl.sv) $(wildcard $(PROJECT_ROOT)/rtl/dir_bank*.sv)
# the functional SDC, which leaves scan_en and the test selects free so that test paths get repaired
export SDC_FILE = $(PROJECT_ROOT)/constraints/dir_bank/func.sdc
# eight ways, the planned organization, come nearest the cell estimate
export VERILOG_TOP_PARAMS = WAYS 8

# macros
# the kit's SRAM views, read in place
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# 2,301 um2 of cells after the scan swap and 5,618 um2 of SRAMs at 53% give 14,941 um2 of core,
# 125.766 x 118.8 um (2329 sites by 440 rows) in the planned aspect
export DIE_AREA = 0 0 127.926 120.96
export CORE_AREA = 1.08 1.08 126.846 119.88
# srams, clock and scan pins are fixed by query at the floorplan, and every other pin gets its edge
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan_bank.tcl
# north and south pins on M3 and east and west pins on M4, below the M5 supply straps
export IO_PLACER_V = M3
export IO_PLACER_H = M4
# rails, M5 straps as supply pins, and vias to the srams' M4 bars
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
# one region on core_clk, its chain count read from the package
export SCAN_REGIONS = core core_clk BANK_SCAN_CHAINS

# clock tree
# the data, decode and update gates get a copy in each channel between the srams before the tree is built,
# and each sram clock pin takes a buffer of its own once it has joined the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare_bank.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish_bank.tcl
# The tree builder grouped clock gates up to 168 um apart behind one delay buffer, which left one host-queue
# gate 53 ps after the mean register arrival at SS. Gates are grouped within 30 um, with the stock flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -macro_clustering_max_diameter 30

# routing
# a partition routes on M2 to M5 and leaves M6 and above to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
