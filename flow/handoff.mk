# hand-off views of every level, for example make handoff; the ORFS command and LEVELS are the Makefile's
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CHECKS ?= build/checks/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func mbist shift
# set to 1 to write views from databases that no whole sign-off run judged; the manifest marks them
HANDOFF_ALLOW_UNJUDGED ?=

# the platform's Liberty lists for each corner, as the flow builds them
handoff_orfs_value = $(shell $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dir_bank/config.mk print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_LIBRARY_SS = WC_NLDM_LIB_FILES
HANDOFF_LIBRARY_TT = TC_NLDM_LIB_FILES
HANDOFF_LIBRARY_FF = BC_NLDM_LIB_FILES
# the fakeram views are typical only and serve every corner, as in the flow
HANDOFF_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib
handoff_libs = $(call handoff_orfs_value,$(HANDOFF_LIBRARY_$(1))) $(HANDOFF_MACRO_LIBS)
# the top is timed through the partitions' own hand-off views of the same corner
handoff_block_libs_dir_top = $(HANDOFF_DIR)/dir_bank/dir_bank_$(1).lib $(HANDOFF_DIR)/dir_tracker/dir_tracker_$(1).lib

HANDOFF_VIEWS = HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
  HANDOFF_SPEF=$(HANDOFF_SPEF_$(1))

.PHONY: handoff handoff-views handoff-checks handoff-tables clean-handoff

handoff: handoff-checks handoff-tables

# sources
# The odb and gds that the level's sign-off configuration names, with its [vars], and the flow's SPEF beside
# the odb. The manifest stops the views unless the last whole sign-off run of the level judged exactly these
# files. HANDOFF_ODB_<level>, HANDOFF_GDS_<level> and HANDOFF_SPEF_<level> on the command line take their place.
define handoff_source_rules
ifeq ($$(origin HANDOFF_ODB_$(1))$$(origin HANDOFF_GDS_$(1)),undefinedundefined)
HANDOFF_SOURCES_$(1) := $$(shell python3 scripts/handoff_sources.py files $(1))
HANDOFF_ODB_$(1) := $$(word 1,$$(HANDOFF_SOURCES_$(1)))
HANDOFF_GDS_$(1) := $$(word 2,$$(HANDOFF_SOURCES_$(1)))
endif
HANDOFF_SPEF_$(1) ?= $$(dir $$(HANDOFF_ODB_$(1)))6_final.spef
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_source_rules,$(level))))

# The manifest is checked on every run and rewritten only when a source or its state changed, which then
# makes every view again.
$(HANDOFF_DIR)/MANIFEST: handoff-force
	mkdir -p $(HANDOFF_DIR)/logs
	python3 scripts/handoff_sources.py manifest $@.new --signoff $(HANDOFF_SIGNOFF) \
	  $(if $(HANDOFF_ALLOW_UNJUDGED),--allow-unjudged) \
	  $(foreach level,$(LEVELS),$(level)=$(HANDOFF_ODB_$(level)),$(HANDOFF_GDS_$(level)))
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: handoff-force
handoff-force:

# views of one level
# Each OpenROAD session reads the level's database with the platform's Liberty of one corner, and the
# Liberty views are written one corner a session.
define handoff_level_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1)) $(HANDOFF_DIR)/MANIFEST
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SPEF_$(1)) $(HANDOFF_DIR)/MANIFEST
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v $(HANDOFF_DIR)/work/$(1).placement &: \
  $(HANDOFF_ODB_$(1)) $(HANDOFF_DIR)/MANIFEST
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	$(call HANDOFF_VIEWS,$(1)) HANDOFF_STEP=abstract HANDOFF_LIBS="$$(call handoff_libs,SS)" \
	  HANDOFF_PLACEMENT=$(HANDOFF_DIR)/work/$(1).placement \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_abstract.log; exit 1; }
	grep -q "HANDOFF VIEWS DONE" $(HANDOFF_DIR)/logs/$(1)_abstract.log

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_ODB_$(1)) constraints/$(1)/%.sdc $(HANDOFF_DIR)/MANIFEST
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$(call HANDOFF_VIEWS,$(1)) HANDOFF_STEP=sdc HANDOFF_MODE=$$* HANDOFF_SDC=constraints/$(1)/$$*.sdc \
	  HANDOFF_LIBS="$$(call handoff_libs,SS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log; exit 1; }
	grep -q "HANDOFF VIEWS DONE" $(HANDOFF_DIR)/logs/$(1)_$$*_sdc.log

$(HANDOFF_DIR)/work/$(1)_view.sdc: $(HANDOFF_ODB_$(1)) constraints/$(1)/func.sdc $(HANDOFF_DIR)/MANIFEST
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	$(call HANDOFF_VIEWS,$(1)) HANDOFF_STEP=view_sdc HANDOFF_SDC=constraints/$(1)/func.sdc HANDOFF_VIEW_SDC=$$@ \
	  HANDOFF_LIBS="$$(call handoff_libs,SS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_view_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_view_sdc.log; exit 1; }
	grep -q "HANDOFF VIEWS DONE" $(HANDOFF_DIR)/logs/$(1)_view_sdc.log

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_ODB_$(1)) $(HANDOFF_DIR)/work/$(1)_view.sdc $(call handoff_block_libs_$(1),%)
	$(call HANDOFF_VIEWS,$(1)) HANDOFF_STEP=liberty HANDOFF_CORNER=$$* HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/work/$(1)_view.sdc \
	  HANDOFF_LIBS="$$(call handoff_libs,$$*) $$(call handoff_block_libs_$(1),$$*)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*_lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/$(1)_$$*_lib.log; exit 1; }
	grep -q "HANDOFF VIEWS DONE" $(HANDOFF_DIR)/logs/$(1)_$$*_lib.log

HANDOFF_FILES_$(1) = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

handoff-views: $(foreach level,$(LEVELS),$(HANDOFF_FILES_$(level)))

# read-back checks
# the top's LEF and each corner's Liberty in a wrapper design that places dir_top and times its ports
$(HANDOFF_CHECKS)/top_%.log: $(HANDOFF_DIR)/dir_top/dir_top.lef $(HANDOFF_DIR)/dir_top/dir_top_%.lib
	mkdir -p $(@D)
	HANDOFF_LEF=$(HANDOFF_DIR)/dir_top/dir_top.lef HANDOFF_LIB=$(HANDOFF_DIR)/dir_top/dir_top_$*.lib \
	  HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_CORNER=$* HANDOFF_WORK=$(@D) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_handoff_top.tcl > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	grep -q "^HANDOFF TOP PASS" $@.new || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# the merged GDS against the top's placement and the partitions' own GDS
$(HANDOFF_CHECKS)/gds.log: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).gds) $(HANDOFF_DIR)/work/dir_top.placement
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_handoff_gds.py $(HANDOFF_DIR)/dir_top/dir_top.gds \
	  --placement $(HANDOFF_DIR)/work/dir_top.placement \
	  --partition dir_bank=$(HANDOFF_DIR)/dir_bank/dir_bank.gds \
	  --partition dir_tracker=$(HANDOFF_DIR)/dir_tracker/dir_tracker.gds > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# each level's netlist, SS parasitics and one mode's SDC read in sta, with the partitions' SS views at the top
define handoff_timing_rules
$(HANDOFF_CHECKS)/timing_$(1)_%.log: $(HANDOFF_DIR)/$(1)/$(1)_%.sdc $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_SS.spef \
  $(call handoff_block_libs_$(1),SS)
	mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_LIBS="$$(call handoff_libs,SS) $$(call handoff_block_libs_$(1),SS)" \
	  sta -no_init -no_splash -exit scripts/check_handoff_timing.tcl > $$@.new 2>&1 || { tail -5 $$@.new; exit 1; }
	grep "^HANDOFF TIMING PASS" $$@.new || { tail -5 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_timing_rules,$(level))))

handoff-checks: handoff-views $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/top_$(corner).log) $(HANDOFF_CHECKS)/gds.log \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/timing_$(level)_$(mode).log))
	@echo "hand-off views in $(HANDOFF_DIR), checks in $(HANDOFF_CHECKS)"

# generated tables of doc/, from the same databases and the netlists written from them
handoff-tables: handoff-views
	mkdir -p $(HANDOFF_CHECKS)
	PIN_ORDER_OUT=doc/pin_order.rst \
	  PIN_ORDER_ODBS="$(foreach level,$(LEVELS),$(level)=$(HANDOFF_ODB_$(level)))" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl > $(HANDOFF_CHECKS)/pin_order.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECKS)/pin_order.log; exit 1; }
	grep -q "^PIN ORDER DONE" $(HANDOFF_CHECKS)/pin_order.log
	python3 scripts/scan_chain_table.py $(HANDOFF_DIR)/dir_top/dir_top.v \
	  --partition dir_bank=$(HANDOFF_DIR)/dir_bank/dir_bank.v --partition dir_tracker=$(HANDOFF_DIR)/dir_tracker/dir_tracker.v \
	  --build $(HANDOFF_CHECKS)/scan_table --output doc/scan_chains.inc
	python3 scripts/check_mbist_netlist.py $(HANDOFF_DIR)/dir_top/dir_top.v $(HANDOFF_DIR)/dir_bank/dir_bank.v \
	  $(HANDOFF_DIR)/dir_tracker/dir_tracker.v --build $(HANDOFF_CHECKS)/mbist --table doc/mbist_run.inc

clean-handoff:
	rm -rf $(HANDOFF_DIR)
