# ECO of a routed level in the flow variant eco, for example make eco-dir_bank
# The ORFS command and each level's thread count are the Makefile's.
ECO_LEVELS = dir_bank dir_tracker dir_top

# timing is read one corner a session, as sign-off reads it
ECO_CORNERS = slow fast

# Margins in ns. The flow's SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN reach the resizer in the Liberty
# time unit, which is ps on ASAP7, so the ECO passes its own. Setup keeps 25 ps because the rerouted nets
# came out up to 15 ps slower than their placement estimates.
ECO_SETUP_MARGIN = 0.025
ECO_HOLD_MARGIN = 0.005

# Hold is repaired on every level. The tracker's route after its hold repair on run 5 stopped twice on scan
# pins without an access point (DRT-1231), and flow/scripts/eco.tcl now routes the nets of such pins anew.
ECO_REPAIR_HOLD_dir_bank = 1
ECO_REPAIR_HOLD_dir_tracker = 1
ECO_REPAIR_HOLD_dir_top = 1

# Paths into a partition's input pin keep more hold at the top, with buffers where the Vt stage cannot reach it.
# Flat timing of the top of 6ee8a49 read -2.1 ps at FF from cxl_s2m_ndr_data[16] into u_tracker, whose view
# read +10.1 ps after the Vt stage, behind a port buffer that already had the slowest flavor.
ECO_PARTITION_HOLD_MARGIN_dir_top = 0.020

# Global routing during the repair: incremental, or full after it (see flow/scripts/eco.tcl). On the tracker's
# run 5 database the setup repair stopped in the incremental router with GRT-0703 and went through with a full
# global route, which takes the tracker's own layer capacities. On run 6 both ways stopped in the repair (a
# segmentation fault in the router's callback, and RSZ-0074). The bank's route 5 stopped with GRT-0703 in the
# same repair and went through with a full global route. The top's route 1 stopped with GRT-0703 in its setup
# repair too. Its ECO stage now runs on every top, after the top of the end-to-end run of 63d2a02 left one pin
# over the slew limit once routed (0.338 ns, where the global-route estimate read 0.202 ns): the stage reads
# the extracted wires, so its slew repair sees such nets as they are. On that top it found no setup or hold
# miss to repair, and the incremental router went through.
ECO_GLOBAL_ROUTE_dir_bank = full
ECO_GLOBAL_ROUTE_dir_tracker = full
ECO_GLOBAL_ROUTE_dir_top = incremental
ECO_GLOBAL_ROUTE_TCL_dir_tracker = $(CURDIR)/flow/scripts/grt_layers_tracker.tcl

# The tracker's run 6 misses setup by 11 ps on two paths, and its repair stopped in the router both ways, so
# its ECO swaps the cells of the late paths to SLVT in place and routes nothing.
ECO_SCRIPT_dir_tracker = eco_vt.tcl

# ECO_WORK_HOME moves a level's work folder, for example to a copy of its database
eco_work = $(or $(ECO_WORK_HOME),$(CURDIR)/build/$(1))
eco_results = $(call eco_work,$(1))/results/asap7/$(1)
eco_orfs = $(call orfs_level,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call eco_work,$(1)) FLOW_VARIANT=eco
eco_read = $(call eco_orfs,$(1)) CORNERS=$(3) ECO_STEP=read ECO_INPUT=$(call eco_results,$(1))/$(2) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_read_$(2)_$(3) run

# timing read of the base, repair and routing, the flow's final report and GDS, timing read of the result
define eco_rules
.PHONY: eco-$(1)
eco-$(1): $(call eco_results,$(1))/eco/6_final.gds

$(call eco_results,$(1))/eco/6_final.gds: $(call eco_results,$(1))/base/6_final.odb
	$(foreach corner,$(ECO_CORNERS),$(call eco_read,$(1),base,$(corner))
	)
	$(call eco_orfs,$(1)) ECO_STEP=repair ECO_INPUT=$(call eco_results,$(1))/base \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_HOLD=$(ECO_REPAIR_HOLD_$(1)) \
	  ECO_PARTITION_HOLD_MARGIN=$(ECO_PARTITION_HOLD_MARGIN_$(1)) \
	  ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE_$(1)) ECO_GLOBAL_ROUTE_TCL=$(ECO_GLOBAL_ROUTE_TCL_$(1)) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/$(or $(ECO_SCRIPT_$(1)),eco.tcl) RUN_LOG_NAME_STEM=6_eco run
	$(call eco_orfs,$(1)) do-6_report
	cp $(call eco_results,$(1))/eco/6_1_fill.sdc $(call eco_results,$(1))/eco/6_final.sdc
	$(call eco_orfs,$(1)) do-gds
	$(foreach corner,$(ECO_CORNERS),$(call eco_read,$(1),eco,$(corner))
	)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Vt swaps on a level's ECO layout, in the flow variant vt, for example make vt-dir_bank
# The bank's ECO layout missed hold by 4.8 ps at SS on two scan input paths in sign-off, 6 ps worse than its
# own read, so the swaps aim 12 ps above zero. No wire moves, so the stage ends with the flow's final report
# and GDS.
VT_HOLD_MARGIN = 0.012
# The top's swaps start from its ECO layout, like the partitions'. Its run of 04feaa7 missed setup by 2.5 ps
# at SS from scan_in[8] into u_bank0, through hold buffers that its global-route repair added where u_bank0's
# clock was estimated 50 ps late at FF.
vt_input = $(call eco_results,$(1))/$(or $(VT_INPUT_$(1)),eco)
# Flat timing of the top's first Vt layout read hold at FF 14 ps below the top's own read at a tracker pin
# (-0.5 ps), so paths into the partitions keep 20 ps there.
VT_PARTITION_HOLD_MARGIN_dir_top = 0.020
# The top of the end-to-end run of 63d2a02 delivered 0.338 ns at SS to one partition pin after detailed routing
# (limit 0.32 ns), so the top's drivers of edges over 0.300 ns take their SLVT twins; the flow's extraction and
# sign-off's may differ by a few percent, which the 20 ps below the limit leave room for.
VT_SLEW_NS_dir_top = 0.300
# The bank of 3cdcd21 delivered 320.3 ps at SS to one pin in sign-off (an OA222x2 of the R flavor driving an
# OA211x2), so its drivers of edges over 0.300 ns take their SLVT twins too.
VT_SLEW_NS_dir_bank = 0.300
vt_orfs = $(call orfs_level,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call eco_work,$(1)) FLOW_VARIANT=vt

define vt_rules
.PHONY: vt-$(1)
vt-$(1): $(call eco_results,$(1))/vt/6_final.gds

$(call eco_results,$(1))/vt/6_final.gds: $(call vt_input,$(1))/6_final.odb
	$(call vt_orfs,$(1)) ECO_INPUT=$(call vt_input,$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(VT_HOLD_MARGIN) ECO_PARTITION_HOLD_MARGIN=$(VT_PARTITION_HOLD_MARGIN_$(1)) ECO_VT_SLEW_NS=$(VT_SLEW_NS_$(1)) ECO_VT_HOLD=1 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_vt run
	$(call vt_orfs,$(1)) do-6_report
	cp $(call eco_results,$(1))/vt/6_1_fill.sdc $(call eco_results,$(1))/vt/6_final.sdc
	$(call vt_orfs,$(1)) do-gds
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call vt_rules,$(level))))
