export DESIGN_NAME = dir_top
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common.mk

# sources
# the partitions are read for their ports only and kept as black boxes
# Slang resolves every instance inside a black box too, so the kit's fakeram ports are read as well.
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv) \
  $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_32x46.v
# the functional SDC, which leaves scan_en free so that shift paths get repaired
export SDC_FILE = $(PROJECT_ROOT)/constraints/dir_top/func.sdc
export SYNTH_BLACKBOXES = dir_bank dir_tracker fakeram_256x128 fakeram_32x46
# slang gives the black boxes parameters, which OpenROAD's netlist reader refuses
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_blackboxes.tcl

# hardened partitions
# Routed views, one Liberty file a corner from sessions of their own. They are kept out of ADDITIONAL_LIBS,
# because synthesis would then check the black boxes' parameters against the Liberty cells.
# PARTITION_VARIANT_<block> names the flow variant (the results folder) that holds a partition's views, as
# signoff/partitions.toml gives it for the partition's own sign-off and for the top's.
include $(FLOW_DIR)/dir_top/partitions.mk
PARTITION_RESULTS = $(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/$(PARTITION_VARIANT_$(1))
export ADDITIONAL_LEFS = $(foreach block,dir_bank dir_tracker,$(call PARTITION_RESULTS,$(block))/$(block).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(foreach block,dir_bank dir_tracker,$(call PARTITION_RESULTS,$(block))/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(foreach block,dir_bank dir_tracker,$(call PARTITION_RESULTS,$(block))/$(block)_fast.lib)
# each partition's final layout, merged into the top's GDS
export ADDITIONAL_GDS = $(foreach block,dir_bank dir_tracker,$(call PARTITION_RESULTS,$(block))/6_final.gds)
# each partition's clock report of its final stage (make clock-dir_bank CLOCK_STAGE=6_final), whose mean
# register latency the top's tree balances against
export PARTITION_CLOCK_REPORTS = $(foreach block,dir_bank dir_tracker,\
  $(PROJECT_ROOT)/build/$(block)/reports/asap7/$(block)/$(PARTITION_VARIANT_$(block))/clock_6_final.rpt)

# floorplan
# One row of partitions west to east: u_bank0, u_bank1, the hub, u_bank2, u_bank3, with 8.64 um channels
# and 5.4 um margins at the ends and along the north and south edges: 4 x 127.926 + 106.488 + 4 x 8.64
# + 2 x 5.4 = 663.552 um by 120.96 + 2 x 5.4 = 131.76 um. The hub is as wide as the tracker, which stands
# on the south margin, and the top logic is fenced against the north margin in rows for 53% of its area.
export DIE_AREA = 0 0 663.552 131.76
# The rows stop one row short of the north and south die edges, or the outer rails lose their vias (PDN-0195),
# and ten sites short of the west and east edges, so that no rail or M8 strap reaches the die edge and the M9
# straps are the only supply pins.
export CORE_AREA = 0.54 0.27 663.012 131.49
# partitions, hub fence and pin edges by query at the floorplan
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
# pins on M7 and M6, clear of the M5 straps that reach the die edge at the top
export IO_PLACER_V = M7
export IO_PLACER_H = M6
# rails and M5 straps for the top's rows, M8 and M9 over the strip, via stacks to the partitions' M5 straps
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
# margins and channels within the plan's 12 um, wide enough for port buffers and repeaters
export TOP_MARGIN = 5.4
export TOP_CHANNEL = 8.64
# rows are cut 1 um around the partitions, whose own edges hold their pins
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# scan
# The first stage of each crossing synchronizer stays a plain flop, so that no chain ends on or passes through it.
export SCAN_EXCLUDE = *_sync.stage1*
# core_clk and ring_clk flops on chains of their own, the counts read from the package
export SCAN_REGIONS = core core_clk TOP_CORE_SCAN_CHAINS ring ring_clk TOP_RING_SCAN_CHAINS
# The hub is 21.6 um tall and holds several flops a row in a 10 um column, so a chain in 10 um columns stepped
# back almost a column at every row change, and legalization (up to 1.6 um a flop) took one step past the
# 10 um that the floorplan check allows. Columns of 5.4 um keep every step back under 6 um and shorten the
# chains' wire by a quarter.
export SCAN_COLUMN_WIDTH = 5.4

# clock tree
# the partitions' clock pins are held off the register tree and get branches of their own after it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_top_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_top.tcl

# routing
# the top routes signals up to M7 and keeps M8 and M9 for its grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# chain-end buffers, then global routes with M6 and M7 in full over the partitions
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_top.tcl
# the partitions' clock branches balanced again on the global routes, then the common repair
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_top_repair.tcl
