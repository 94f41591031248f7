FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Threads of each level's layout steps. Placement and detailed routing repeat exactly only at a fixed thread
# count, so each level keeps the count that its judged layout was built with.
NUM_CORES_dir_bank = 4
NUM_CORES_dir_tracker = 7
NUM_CORES_dir_top = 8
LEVELS = dir_bank dir_tracker dir_top
PARTITIONS = dir_bank dir_tracker

# The platform assigns DONT_USE_CELLS outright, so the list only holds when given on make's command line.
# DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# ORFS runs one step at a time (-j1), also under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
# the same at a level's own thread count
orfs_level = $(ORFS) NUM_CORES=$(NUM_CORES_$(1))

# PARTITION_VARIANT_dir_bank and _dir_tracker, the flow variants that the partitions' own sign-off runs judge
include flow/dir_top/partitions.mk

.PHONY: all place final ci ci-flow ci-early check-floorplan abstracts clean-ci

all: place

# any ORFS target of one level, for example make dir_bank-place or make dir_tracker-do-3_3_place_gp
define level_rules
$(1)-%:
	$$(call orfs_level,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk $$*
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# through placement, partitions first, the top on the partitions' placed views
PLACED_VIEWS = VIEW_STAGE=3_place PARTITION_VARIANT_dir_bank=base PARTITION_VARIANT_dir_tracker=base
place: dir_bank-place dir_tracker-place
	$(MAKE) abstracts $(PLACED_VIEWS)
	$(MAKE) dir_top-place $(PLACED_VIEWS)

# every level to GDS, the top on the partitions' routed views
final: dir_bank-finish dir_tracker-finish
	$(MAKE) abstracts
	$(MAKE) dir_top-finish

# the ECO stage on each routed level (flow variant eco)
include flow/eco.mk

# hand-off views of the signed-off levels
-include flow/handoff.mk

# every level from a clean checkout to GDS, each partition's ECO and Vt stages as signoff/partitions.toml names
# its variant, the partitions' views, a whole sign-off run of every level, the project's own checks on the final
# netlists and the hand-off views. Under make -j3 the partitions are built side by side, and each partition's
# sign-off run starts once its own layout is final, while the top is built; SIGNOFF_JOBS sets that.
# A failed sign-off run does not stop the others, the checks or the hand-off, and the target fails at the end.
SIGNOFF_JOBS ?= 3
.PHONY: signoff signoff-levels
signoff:
	mkdir -p build
	status=0; $(MAKE) -k -j$(SIGNOFF_JOBS) signoff-levels || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-levels: $(addprefix judge-,$(LEVELS))

# a partition's layout to its judged variant, then its views and clock report for the top
define partition_final_rules
.PHONY: final-$(1)
final-$(1):
	$(MAKE) $(1)-finish
	$(if $(filter eco vt,$(PARTITION_VARIANT_$(1))),$(MAKE) eco-$(1))
	$(if $(filter vt,$(PARTITION_VARIANT_$(1))),$(MAKE) vt-$(1))
	$(MAKE) abstract-$(1)
	$(MAKE) clock-$(1) CLOCK_STAGE=6_final CLOCK_VARIANT=$(PARTITION_VARIANT_$(1))
endef
$(foreach block,$(PARTITIONS),$(eval $(call partition_final_rules,$(block))))

.PHONY: final-dir_top
final-dir_top: $(addprefix final-,$(PARTITIONS))
	$(MAKE) dir_top-finish
	$(if $(filter eco vt,$(TOP_VARIANT)),$(MAKE) eco-dir_top)
	$(if $(filter vt,$(TOP_VARIANT)),$(MAKE) vt-dir_top)

# a whole sign-off run of one level, at the level's thread count
define judge_rules
.PHONY: judge-$(1)
judge-$(1): final-$(1)
	signoff run signoff/$(1).toml -j $(NUM_CORES_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call judge_rules,$(level))))

# partition views for the top
# Each corner is written in a session of its own, because with several loaded the fast view
# takes the slow clock-to-output.
# The views come from the variant that holds the routed database that the partition's own sign-off
# reads, as signoff/partitions.toml names it.
VIEW_STAGE ?= 6_final
define view_rules
abstract-$(1):
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(PARTITION_VARIANT_$(1)) CORNERS=slow VIEW_STAGE=$(VIEW_STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow run
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(PARTITION_VARIANT_$(1)) CORNERS=typ VIEW_STAGE=$(VIEW_STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typ run
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(PARTITION_VARIANT_$(1)) CORNERS=fast VIEW_STAGE=$(VIEW_STAGE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast run
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
abstracts: $(addprefix abstract-,$(PARTITIONS))

# CI: dir_bank through placement in a variant of its own, then the gates on that database
# The supply check needs legal rows under every cell, so the run goes one step past global placement.
CI_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dir_bank/config.mk FLOW_VARIANT=ci
ci-flow:
	$(CI_ORFS) clean_synth clean_floorplan clean_place
	$(CI_ORFS) place
	$(CI_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=3_place.odb run
	python3 scripts/check_floorplan.py dir_bank --variant ci

# CI: the sign-off tool's early checks on every level, on the placed bank and on the other levels' netlists
CI_RESULTS = build/$(1)/results/asap7/$(1)/ci
EARLY_OUT ?= build/signoff
ci-early: ci-flow
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dir_tracker/config.mk FLOW_VARIANT=ci \
	  $(CURDIR)/$(call CI_RESULTS,dir_tracker)/1_2_yosys.v
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dir_top/config.mk FLOW_VARIANT=ci \
	  $(CURDIR)/$(call CI_RESULTS,dir_top)/1_2_yosys.v
	signoff run signoff/dir_bank.toml -j $(NUM_CORES) --out $(EARLY_OUT)/dir_bank.early \
	  --early $(call CI_RESULTS,dir_bank)/3_place.odb
	signoff run signoff/dir_tracker.toml -j $(NUM_CORES) --out $(EARLY_OUT)/dir_tracker.early \
	  --early $(call CI_RESULTS,dir_tracker)/1_2_yosys.v
	signoff run signoff/dir_top.toml -j $(NUM_CORES) --out $(EARLY_OUT)/dir_top.early \
	  --early $(call CI_RESULTS,dir_top)/1_2_yosys.v

ci: ci-flow ci-early

clean-ci:
	$(CI_ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dir_tracker/config.mk FLOW_VARIANT=ci clean_synth
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dir_top/config.mk FLOW_VARIANT=ci clean_synth

# the SDC that the flow writes beside each stage's database
stage_sdc = $(if $(filter 4_1_cts,$(1)),4_cts,$(1)).sdc

# stage figures for the run records: slack at SS and FF, cells, Vt mix and the worst paths
REPORT_STAGE ?= 3_place
define report_rules
report-$(1):
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(call stage_sdc,$(REPORT_STAGE)) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) run
endef
$(foreach level,$(LEVELS),$(eval $(call report_rules,$(level))))

# insertion delay and skew of a stage, and at the top across levels from the partitions' routed reports
CLOCK_STAGE ?= 4_1_cts
CLOCK_VARIANT ?= base
CLOCK_BLOCK_REPORTS_dir_top = $(foreach block,$(PARTITIONS),$(CURDIR)/build/$(block)/reports/asap7/$(block)/$(PARTITION_VARIANT_$(block))/clock_6_final.rpt)
define clock_rules
clock-$(1):
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(CLOCK_VARIANT) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SDC=$(call stage_sdc,$(CLOCK_STAGE)) \
	  CLOCK_BLOCK_REPORTS="$$(CLOCK_BLOCK_REPORTS_$(1))" \
	  RUN_SCRIPT=$(CURDIR)/scripts/report_clock.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE) run
endef
$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level))))

# floorplan and scan targets on each placed level
check-floorplan:
	python3 scripts/check_floorplan.py dir_bank
	python3 scripts/check_floorplan.py dir_tracker
	python3 scripts/check_floorplan.py dir_top

# layout pictures for the run records, from the placed database or another stage
PICTURE_LEFS_dir_bank = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
PICTURE_LEFS_dir_tracker = $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef
PICTURE_LEFS_dir_top = $(foreach block,$(PARTITIONS),\
  $(CURDIR)/build/$(block)/results/asap7/$(block)/$(PARTITION_VARIANT_$(block))/$(block).lef)
PICTURE_LAYERS_dir_bank = DIEAREA M5
PICTURE_LAYERS_dir_tracker = DIEAREA M5
PICTURE_LAYERS_dir_top = DIEAREA
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= place
define picture_rules
picture-$(1):
	$$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk $(PICTURE_STAGE).odb.def
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd defname=build/$(1)/results/asap7/$(1)/base/$(PICTURE_STAGE).odb.def \
	  -rd out=runs/$(1)_$(PICTURE_NAME).png -rd width=$(if $(filter dir_top,$(1)),900,560) \
	  -rd layers="$$(PICTURE_LAYERS_$(1))" -rd extra="$$(PICTURE_LEFS_$(1))" -r flow/scripts/layout_picture.py
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# the top from its merged GDS, in which the partitions' cells and the outlines of their SRAMs can be seen
TOP_GDS ?= build/dir_top/results/asap7/dir_top/$(TOP_VARIANT)/6_final.gds
.PHONY: picture-gds-dir_top
picture-gds-dir_top:
	klayout -zz -rd gds=$(TOP_GDS) -rd out=runs/dir_top_final.png -rd width=1200 \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef" \
	  -rd blocks="$(PARTITIONS)" -r flow/scripts/gds_picture.py

# tests: the bench at every level, mutants, the reference model, the ring chain bench, the bank at other
# way counts, dir_bank through placement with its gates, and --early on every level
SIGNOFF_J ?= 4
TESTS = bench-dir_top bench-dir_bank bench-dir_tracker coverage mutants model-test ring-chain bank-ways reset-x-rtl \
  prove-payload-bit ci

.PHONY: test bench coverage mutants model model-test ring-chain bank-ways reset-x-rtl prove-payload-bit

# the two Murphi models, outside CI, each within five minutes
model:
	python3 model/check_models.py

test:
	TMPDIR=/tmp scripts/run_tests.sh $(TESTS)

bench: $(addprefix bench-,$(LEVELS))
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench -j $(SIGNOFF_J)

coverage:
	signoff run signoff/dir_top.toml --only coverage --out build/signoff/dir_top.coverage -j $(SIGNOFF_J)

mutants:
	signoff run signoff/dir_top.toml --only mutants --out build/signoff/dir_top.mutants -j $(NUM_CORES)

model-test:
	python3 -m pytest -q tests/model

# the four-state reset check on the RTL, with scan_out, which the RTL drives low
reset-x-rtl:
	python3 scripts/check_reset_x.py --rtl --build build/checks/reset_x_rtl

# tracker mutant 6: the cone of the payload SRAM's upper read bits and the memory test compare, with a bad input each
prove-payload-bit:
	scripts/proofs/payload_bit.sh

ring-chain:
	mkdir -p build/ring_chain
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module dir_ring_chain_tb \
	  rtl/dir_pkg.sv rtl/dir_ring_node.sv tests/dir_ring_chain_tb.sv --Mdir build/ring_chain >build/ring_chain/build.log 2>&1
	build/ring_chain/Vdir_ring_chain_tb > build/ring_chain/run.log
	grep -q "^BENCH PASS$$" build/ring_chain/run.log && ! grep -q "BENCH FAIL" build/ring_chain/run.log

# the bank's memory test at 6, 7 and 8 ways and on a stuck SRAM cell, and a bad input that it must fail
bank-ways:
	scripts/bank_ways.sh

# the project's own checks on netlists: scan shift, MBIST on the scan-inserted netlists,
# four-state reset, SLVT share and flat timing across both levels. Netlists default to the
# final ones that a whole sign-off run writes; CHECK_STAGE=3_place takes the flow's placed ones.
CHECK_STAGE ?= final
check_netlist = $(if $(filter final,$(CHECK_STAGE)),build/signoff/$(1)/layout/final.v,build/checks/netlists/$(1)_$(CHECK_STAGE).v)
BANK_NETLIST = $(call check_netlist,dir_bank)
TRACKER_NETLIST = $(call check_netlist,dir_tracker)
TOP_NETLIST = $(call check_netlist,dir_top)
# corners of the flat run, each with the name of the sign-off run's SPEF
CORNERS_FLAT = slow:SS fast:FF
MODES_FLAT = func mbist shift

.PHONY: checks check-netlists check-scan check-mbist check-reset-x check-vt-share flat-timing

checks: check-scan check-mbist check-reset-x check-vt-share flat-timing

check-netlists:
	mkdir -p build/checks/netlists
	for level in $(LEVELS); do \
	  echo "read_db build/$$level/results/asap7/$$level/base/$(CHECK_STAGE).odb; write_verilog build/checks/netlists/$${level}_$(CHECK_STAGE).v" \
	    | openroad -no_init -no_splash -exit || exit 1; \
	done

check-scan:
	python3 scripts/check_scan_shift.py $(BANK_NETLIST) --build build/checks/scan/dir_bank
	python3 scripts/check_scan_shift.py $(TRACKER_NETLIST) --build build/checks/scan/dir_tracker
	python3 scripts/check_scan_shift.py $(TOP_NETLIST) --partition dir_bank=$(BANK_NETLIST) \
	  --partition dir_tracker=$(TRACKER_NETLIST) --build build/checks/scan/dir_top

check-mbist:
	python3 scripts/check_mbist_netlist.py $(TOP_NETLIST) $(BANK_NETLIST) $(TRACKER_NETLIST)

# the top's netlist with the bank's in its four places and the tracker's
check-reset-x:
	python3 scripts/check_reset_x.py $(TOP_NETLIST) $(BANK_NETLIST) $(TRACKER_NETLIST)

check-vt-share:
	python3 scripts/check_vt_share.py $(TOP_NETLIST) $(BANK_NETLIST) $(TRACKER_NETLIST)

# one sta session for each mode and corner
# The top's constraints are read as the top's sign-off run resolved them at that corner (its
# effective.sdc), so that the port budgets count from the same register as in the top's own run and
# in its hand-off views: the mean clock arrival at the top's registers, not at every register of both
# levels, which a flat read of constraints/dir_top would measure.
flat-timing:
	status=0; for pair in $(CORNERS_FLAT); do corner=$${pair%%:*}; spef=$${pair##*:}; for mode in $(MODES_FLAT); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_NETLISTS="$(BANK_NETLIST) $(TRACKER_NETLIST) $(TOP_NETLIST)" \
	  FLAT_SDC=build/signoff/dir_top/timing/$$mode/$$spef/effective.sdc FLAT_SDC_TIME_UNIT=ns \
	  FLAT_TOP_SPEF=build/signoff/dir_top/parasitics/$$spef.spef \
	  FLAT_PARTITION_SPEF="dir_bank=build/signoff/dir_bank/parasitics/$$spef.spef dir_tracker=build/signoff/dir_tracker/parasitics/$$spef.spef" \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status
