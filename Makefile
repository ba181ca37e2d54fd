# ----------------------------------------------------------------------------
# Makefile  Flow, views and checks of the pilot scanner
# ----------------------------------------------------------------------------

BLOCKS     := matched_filter pilot_scanner
NUM_CORES  ?= 4
OR_SEED    ?= 7
PYTHON     ?= python3
OPENROAD   ?= openroad
BUILD      := $(CURDIR)/build

export PROJECT_ROOT := $(CURDIR)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
       NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED)

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: help views ci-flow clean-flow $(BLOCKS)
help:
	@echo "make views | synth-BLOCK floorplan-BLOCK place-BLOCK cts-BLOCK route-BLOCK gds-BLOCK abstract-BLOCK | ci-flow"
	@echo "BLOCK is one of: $(BLOCKS)"

# ----------------------------------------------------------------------------
# Converter views
# ----------------------------------------------------------------------------

CONVERTER_VIEWS := views/dual_adc.lef views/dual_adc_slow.lib views/dual_adc_typ.lib views/dual_adc_fast.lib

views: $(CONVERTER_VIEWS)

$(CONVERTER_VIEWS) &: scripts/make_converter_views.py
	$(PYTHON) scripts/make_converter_views.py --out views

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its own inputs changes: the section of
# config.mk that carries its settings, its scripts and its sources. ORFS then
# redoes every later stage from its file dates.
rtl_matched_filter  = rtl/matched_filter.sv rtl/filter_slice.sv
rtl_pilot_scanner   = $(wildcard rtl/*.sv)

# The partition's views, which the chip reads from synthesis on: the chip is
# built again when they change, from the routed or from the placed partition.
PARTITION_VIEWS = $(call results,matched_filter)/matched_filter.lef \
                  $(foreach corner,fast typ slow,$(BUILD)/matched_filter/abstract/$(corner)/matched_filter.lib)

inputs_synth     = $(rtl_$(1)) $(wildcard constraints/$(1)*.sdc) flow/$(1)/setup.tcl \
                   flow/lib/procs.tcl $(if $(filter pilot_scanner,$(1)),$(CONVERTER_VIEWS) $(PARTITION_VIEWS))
inputs_floorplan = $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/macros.tcl \
                   flow/$(1)/scan_replace.tcl flow/$(1)/scan_cells.tcl flow/$(1)/revision_keep.tcl) \
                   flow/lib/tracks.tcl flow/lib/routing.tcl
inputs_place     = $(wildcard flow/$(1)/place.tcl flow/$(1)/scan_stitch.tcl flow/$(1)/scan_chains.tcl \
                   flow/$(1)/global_place.tcl flow/$(1)/revision_place.tcl) \
                   flow/lib/spares.tcl
inputs_cts       = $(wildcard flow/$(1)/clock.tcl flow/$(1)/clock_prepare.tcl flow/$(1)/test_hold.tcl)
inputs_route     = $(wildcard flow/$(1)/route.tcl flow/$(1)/global_route.tcl flow/$(1)/route_repair.tcl \
                     flow/$(1)/wire_rc.tcl flow/$(1)/eco.tcl flow/$(1)/partition_diodes.tcl \
                     flow/$(1)/revision_route.tcl) \
                   flow/lib/global_route.tcl
inputs_finish    = $(wildcard flow/$(1)/finish.tcl)

section_synth     = Setup,Synthesis
section_floorplan = Floorplan
section_place     = Placement
section_cts       = Clock tree
section_route     = Routing
section_finish    = Finishing

# $(1) block, $(2) ORFS stage
define stamp
	@mkdir -p $(BUILD)/$(1)/stamps
	@sh scripts/stage_digest.sh flow/$(1)/config.mk "$(section_$(2))" $(sort $(inputs_$(2))) \
	   > $(BUILD)/$(1)/stamps/$(2).new
	@if cmp -s $(BUILD)/$(1)/stamps/$(2).new $(BUILD)/$(1)/stamps/$(2); then \
	   rm $(BUILD)/$(1)/stamps/$(2).new; \
	 else \
	   echo "$(1): inputs of $(2) changed, redoing it"; \
	   $(call orfs,$(1)) clean_$(2) >/dev/null; \
	   mv $(BUILD)/$(1)/stamps/$(2).new $(BUILD)/$(1)/stamps/$(2); \
	 fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define block_rules
.PHONY: check-floorplan-$(1) inputs-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) gds-$(1) abstract-$(1) abstract-placed-$(1)

inputs-$(1): $(if $(filter pilot_scanner,$(1)),views)
	$(call stamp,$(1),synth)
	$(call stamp,$(1),floorplan)
	$(call stamp,$(1),place)
	$(call stamp,$(1),cts)
	$(call stamp,$(1),route)
	$(call stamp,$(1),finish)

synth-$(1): inputs-$(1)
	$(call orfs,$(1)) synth

floorplan-$(1): inputs-$(1)
	$(call orfs,$(1)) floorplan

place-$(1): inputs-$(1)
	$(call orfs,$(1)) place

# A block with test_hold.tcl repairs the hold of each test mode on the built
# tree, once for each new tree.
cts-$(1): inputs-$(1)
	$(call orfs,$(1)) cts
	$(if $(wildcard flow/$(1)/test_hold.tcl),@if [ ! $(call results,$(1))/4_cts.odb -ot $(BUILD)/$(1)/stamps/test_hold ]; then \
	  for mode in shift capture; do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/test_hold.tcl RUN_LOG_NAME_STEM=4_2_test_hold_$$$$mode \
	      TEST_MODE=$$$$mode || exit 1; \
	  done; \
	  touch $(BUILD)/$(1)/stamps/test_hold; \
	fi)

route-$(1): cts-$(1)
	$(call orfs,$(1)) route

# A block with eco.tcl repairs its routed database once for each new route,
# before the finishing stages: with the flow's constraints first, then the
# hold of each test mode. A test-mode session that stops writes nothing, so
# the build goes on from the database before it; the stopped modes are listed
# in eco_failed and make signoff reports them.
eco-$(1): route-$(1)
	$(if $(wildcard flow/$(1)/eco.tcl),@if [ ! $(BUILD)/$(1)/stamps/eco -nt $(call results,$(1))/5_3_fillcell.odb ]; then \
	  $(call orfs,$(1)) do-5_route || exit 1; \
	  rm -f $(BUILD)/$(1)/stamps/eco_failed; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_flow ECO_MODE=flow || exit 1; \
	  for mode in shift capture; do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$$$mode \
	      ECO_MODE=$$$$mode || { echo "eco: the $$$$mode session stopped and its hold is repaired only at the tree"; \
	                             echo $$$$mode >> $(BUILD)/$(1)/stamps/eco_failed; }; \
	  done; \
	  touch $(BUILD)/$(1)/stamps/eco; \
	fi)

# The flow's GDS rule has a phony prerequisite, so every call of its finish
# target streams the GDS again, and a GDS written after a sign-off run is no
# longer the one that the run judged (levels compares them). Finishing runs
# only when the GDS is missing or older than the routed or final database.
gds-$(1): eco-$(1)
	@if [ -f $(call results,$(1))/6_final.gds ] && [ $(call results,$(1))/6_final.gds -nt $(call results,$(1))/5_route.odb ] && \
	    [ $(call results,$(1))/6_final.gds -nt $(call results,$(1))/6_final.odb ]; then \
	  echo "$(1): 6_final.gds is newer than its routed and final databases, finishing not run again"; \
	else \
	  $(call orfs,$(1)) finish; \
	fi

# One session per corner, so that each view keeps its own clock-to-output.
# Each view's library takes its corner's name, since a session that loads two
# libraries of one name keeps only the first.
# The views are written again only when the routed database is newer, since
# new views make every stage of the chip that reads them stale.
abstract-$(1): gds-$(1)
	@if [ -f $(BUILD)/$(1)/abstract/placed ] || [ ! $(BUILD)/$(1)/abstract/slow/$(1).lib -nt $(call results,$(1))/6_final.odb ]; then \
	  rm -f $(BUILD)/$(1)/abstract/placed; \
	  for corner in fast typ slow; do \
	    $(call orfs,$(1)) do-generate_abstract CORNERS=$$$$corner && \
	    mkdir -p $(BUILD)/$(1)/abstract/$$$$corner && \
	    sed '1s/^library ($(1))/library ($(1)_'$$$$corner')/' $(call results,$(1))/$(1)_$$$$corner.lib \
	      > $(BUILD)/$(1)/abstract/$$$$corner/$(1).lib || exit 1; \
	  done; \
	fi

# Views of the placed block, for CI: the outline, pins and supply pins are
# those of the routed block, while the timing has ideal clocks and placement
# parasitics. CI places the chip against them and goes no further, so that it
# neither routes nor finishes the partition. They are marked as placed, and
# abstract-$(1) replaces them with the routed block's views.
abstract-placed-$(1): place-$(1)
	@for corner in fast typ slow; do \
	  $(call orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$$$corner && \
	  mkdir -p $(BUILD)/$(1)/abstract/$$$$corner && \
	  sed '1s/^library ($(1))/library ($(1)_'$$$$corner')/' $(call results,$(1))/$(1)_$$$$corner.lib \
	    > $(BUILD)/$(1)/abstract/$$$$corner/$(1).lib || exit 1; \
	done
	@touch $(BUILD)/$(1)/abstract/placed

# Floorplan and scan targets on the placed database
check-floorplan-$(1):
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(1) \
	  $(call results,$(1))/3_place.odb flow/$(1)/config.mk

$(1): gds-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

synth: synth-matched_filter synth-pilot_scanner
floorplan: floorplan-matched_filter floorplan-pilot_scanner
place: place-matched_filter place-pilot_scanner
cts: cts-matched_filter cts-pilot_scanner
route: route-matched_filter route-pilot_scanner
gds: gds-matched_filter gds-pilot_scanner
abstract: abstract-matched_filter

# ----------------------------------------------------------------------------
# Metal-only change of release 1.2
# ----------------------------------------------------------------------------

# Release 1.2 changes release 1.1's routed chip in metal alone. Release 1.1
# is rebuilt from its release commit in a checkout of its own (eco.mk), the
# partition is built from this commit as in release 1.1, and the chip's
# change is written as the flow variant eco of the chip's work folder. The
# new RTL's synthesis is the chip's own synthesis stage.
ECO_BASE       ?= $(BUILD)/eco_base
BASE_BUILD      = $(ECO_CHECKOUT)/build
BASE_CHIP       = $(BASE_BUILD)/pilot_scanner/results/ihp-sg13g2/pilot_scanner/base
ECO_OUT        := $(BUILD)/eco
CHIP_FINAL     := $(BUILD)/pilot_scanner/results/ihp-sg13g2/pilot_scanner/eco
ECO_THREADS    ?= 4

SLOW_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-partition eco-synth eco-patch eco-apply eco-route eco-hold eco-power eco-finish eco-timing eco-chip

# The partition, unchanged since release 1.1, built from this commit with
# the record's threads and seed. [frozen] of the partition's sign-off and the
# layer compare (check-eco-layers) compare it with the rebuilt release 1.1's.
eco-partition:
	@$(call eco_same,NUM_CORES,$(ECO_RECORD_THREADS))
	@$(call eco_same,OR_SEED,$(ECO_RECORD_SEED))
	$(MAKE) --no-print-directory abstract-matched_filter NUM_CORES=$(ECO_RECORD_THREADS) OR_SEED=$(ECO_RECORD_SEED)

eco-synth: eco-partition
	$(MAKE) --no-print-directory synth-pilot_scanner

# Changed registers and their patch over the nets of release 1.1's netlist
eco-patch: eco-synth
	$(PYTHON) eco/logic_patch.py --old-synth $(BASE_CHIP)/1_2_yosys.v \
	  --new-synth $(call results,pilot_scanner)/1_2_yosys.v --final $(BASE_CHIP)/6_final.v \
	  --liberty $(SLOW_CELLS) $(addprefix --liberty ,$(filter-out $(SLOW_CELLS),$(slow_libs))) \
	  --out $(ECO_OUT)/logic

# The patch on spare cells, then the touched nets routed with every other wire held
eco-apply: eco-patch
	$(OPENROAD) -python -exit eco/apply_patch.py $(BASE_CHIP)/6_final.odb $(ECO_OUT)/logic/patch.json \
	  $(ECO_OUT)/patched.odb $(ECO_OUT)/apply

eco-route: eco-apply
	ODB=$(ECO_OUT)/patched.odb TOUCHED=$(ECO_OUT)/apply/touched_nets.txt SDC=$(BASE_CHIP)/6_final.sdc \
	  LIBS="$(slow_libs)" OUT=$(ECO_OUT)/route \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit eco/route_touched.tcl

# Hold misses through the routed nets, each mended by a spare delay cell
# ahead of its endpoint and only the delay cell's nets routed again. With no
# miss the routed database is passed on unchanged. The lists of routed nets
# and used spares that later stages read are written here. The margins,
# reach and rounds are left to the script's own values except in bad cases.
RCX_RULES   = $(PLATFORM)/rcx_patterns.rules
ECO_ROUTED := $(ECO_OUT)/hold/routed_nets.txt

eco_hold = ODB=$(ECO_OUT)/route/route_touched.odb ROUTED=$(or $(6),$(ECO_OUT)/route/routed_nets.txt) \
  SPARES=$(ECO_OUT)/apply/spares_used.txt SDC=$(BASE_CHIP)/6_final.sdc SLOW_LIBS="$(slow_libs)" \
  FAST_LIBS="$(fast_libs)" RCX_RULES=$(RCX_RULES) OUT=$(1) HOLD_MARGIN=$(2) SETUP_MARGIN=$(3) HOLD_REACH=$(4) \
  HOLD_ROUNDS=$(5) $(OPENROAD) -no_init -no_splash -exit eco/hold_fix.tcl

eco-hold: eco-route
	$(call eco_hold,$(ECO_OUT)/hold,,,,)

# Supply straps over the clock roots west of the partition, where release
# 1.1's Metal1 rails carry 91% of their current limit
eco-power: eco-hold
	mkdir -p $(ECO_OUT)/power
	cd $(ECO_OUT)/power && IN=$(ECO_OUT)/hold/hold_fix.odb OUT=$(ECO_OUT)/power/supply_straps.odb \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(CURDIR)/eco/supply_straps.tcl

# The flow's final report and GDS of the changed database, and the metal
# that the change added and removed, for the fill
ECO_CHANGES := $(ECO_OUT)/changed_regions.json

eco-finish: eco-power
	rm -rf $(CHIP_FINAL) && mkdir -p $(CHIP_FINAL)
	cp $(ECO_OUT)/power/supply_straps.odb $(CHIP_FINAL)/6_1_fill.odb
	cp $(BASE_CHIP)/6_final.sdc $(CHIP_FINAL)/6_1_fill.sdc
	cp $(BASE_CHIP)/6_final.sdc $(CHIP_FINAL)/6_final.sdc
	$(call orfs,pilot_scanner) FLOW_VARIANT=eco do-6_report
	$(call orfs,pilot_scanner) FLOW_VARIANT=eco do-gds
	$(PYTHON) eco/changed_regions.py $(BASE_CHIP)/6_final.gds $(CHIP_GDS) $(ECO_CHANGES) \
	  --report $(ECO_OUT)/changed_regions.txt

# Every mode at the slow and fast corners, on the paths through every net
# that the change routed
eco-timing:
	@mkdir -p $(ECO_OUT)/timing
	@$(foreach mode,func shift capture,$(foreach corner,slow fast, \
	  DATABASE=$(CHIP_FINAL)/6_final.odb SPEF=$(CHIP_FINAL)/6_final.spef \
	  TOUCHED=$(ECO_ROUTED) LIBS="$($(corner)_libs)" \
	  SDC=constraints/pilot_scanner_$(mode).sdc MODE=$(mode) CORNER=$(corner) \
	  RESULT=$(ECO_OUT)/timing/$(mode)_$(corner).txt \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit eco/eco_timing.tcl || exit 1;))
	@! grep -h " -[0-9.]*  " $(ECO_OUT)/timing/*.txt

# Close-up of the change's wires around the spares used, for runs/pictures
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen ODB=$(CHIP_FINAL)/6_final.odb TOUCHED=$(ECO_ROUTED) \
	  SPARES=$(ECO_OUT)/hold/spares_used.txt OUT=runs/pictures/pilot_scanner_eco_closeup.png \
	  $(OPENROAD) -no_splash -no_init -threads 2 scripts/eco_picture.tcl

eco-chip: eco-finish
	$(MAKE) --no-print-directory eco-seal eco-timing

# ----------------------------------------------------------------------------
# Seal ring, fill and hand-off
# ----------------------------------------------------------------------------

CHIP_GDS   := $(CHIP_FINAL)/6_final.gds
SEALED_GDS := $(CHIP_FINAL)/6_final_sealed.gds

.PHONY: seal handoff
seal: eco-chip

# Views for chip integration: each level's GDS, LEF, Liberty by corner, final
# netlist, sign-off parasitics by corner and constraints by mode. The
# parasitics come from the sign-off runs that make signoff leaves.
HANDOFF     := $(BUILD)/handoff
SIGNOFF_DIR := $(BUILD)/so

# The chip's timing views of the change, one session a corner
.PHONY: eco-abstract
eco-abstract:
	@for corner in fast typ slow; do \
	  $(call orfs,pilot_scanner) FLOW_VARIANT=eco do-generate_abstract CORNERS=$$corner && \
	  mkdir -p $(BUILD)/pilot_scanner/abstract/$$corner && \
	  sed '1s/^library (pilot_scanner)/library (pilot_scanner_'$$corner')/' $(CHIP_FINAL)/pilot_scanner_$$corner.lib \
	    > $(BUILD)/pilot_scanner/abstract/$$corner/pilot_scanner.lib || exit 1; \
	done

# Release 1.2 hands off the partition of release 1.1 and the changed chip.
handoff: eco-abstract
	rm -rf $(HANDOFF)
	for block in $(BLOCKS); do \
	  case $$block in pilot_scanner) results=$(CHIP_FINAL);; *) results=$(BUILD)/$$block/results/ihp-sg13g2/$$block/base;; esac; \
	  mkdir -p $(HANDOFF)/$$block && \
	  cp $$results/$$block.lef $$results/6_final.v $(HANDOFF)/$$block/ && \
	  cp constraints/$$block*.sdc $(HANDOFF)/$$block/ && \
	  for corner in fast typ slow; do \
	    cp $(BUILD)/$$block/abstract/$$corner/$$block.lib $(HANDOFF)/$$block/$${block}_$$corner.lib || exit 1; \
	  done && \
	  for spef in $(SIGNOFF_DIR)/$${block}_full/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF)/$$block/ || { echo "handoff: no sign-off parasitics of $$block"; exit 1; }; \
	  done || exit 1; \
	done
	cp $(call results,matched_filter)/6_final.gds $(HANDOFF)/matched_filter/matched_filter.gds
	cp $(SEALED_GDS) $(HANDOFF)/pilot_scanner/pilot_scanner.gds
	cp $(CONVERTER_VIEWS) $(HANDOFF)/pilot_scanner/
	$(OPENROAD) -python -exit scripts/pad_list.py --database $(CHIP_FINAL)/6_final.odb \
	  --out $(HANDOFF)/pilot_scanner/pad_list.rst
	ls -l $(HANDOFF)/*

# Timing and power summary for the instrument team, from the sign-off run of
# the chip and the own checks' output that make signoff leaves
SUMMARY := $(BUILD)/signoff_run/instrument_summary.rst

.PHONY: summary
summary:
	$(PYTHON) scripts/instrument_summary.py --run $(SIGNOFF_DIR)/pilot_scanner_full --own $(BUILD)/own_checks \
	  --own-log $(SIGNOFF_RUN)/own-checks.log --run-name "$(RUN_NAME)" --out $(SUMMARY)
	mkdir -p $(HANDOFF)/pilot_scanner && cp $(SUMMARY) $(HANDOFF)/pilot_scanner/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The partition through placement, then the placed database against its
# constraints, macros and supplies
ci-flow: place-matched_filter
	cd $(call results,matched_filter) && \
	  BLOCK=matched_filter SDC=$(CURDIR)/constraints/matched_filter_func.sdc \
	  LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/check_placed.tcl \
	  2>&1 | tee $(BUILD)/matched_filter/check_placed.log
	@! grep -E "WARNING STA-[0-9]+.*not found" $(BUILD)/matched_filter/check_placed.log
	@grep -q "^CHECK PASS" $(BUILD)/matched_filter/check_placed.log
	$(MAKE) --no-print-directory check-floorplan-matched_filter

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS))

# ----------------------------------------------------------------------------
# Start point for metal-only ECOs
# ----------------------------------------------------------------------------

# A release run records the tool versions, NUM_CORES, OR_SEED, its commit
# and a digest of every layer of the partition's GDS and the chip's sealed
# GDS in runs/release, where the release commits it. Release 1.2 starts from
# release 1.1's record and writes its own for the next change.
ECO_START       ?= runs/release/eco_start_1_1.txt
ECO_RECORD      ?= runs/release/eco_start_1_2.txt
ECO_START_CACHE := $(BUILD)/eco_start_cache
eco_start        = $(PYTHON) scripts/eco_start.py $(1) --threads $(2) --seed $(OR_SEED) --cache $(ECO_START_CACHE)

.PHONY: eco-start-record
eco-start-record:
	$(call eco_start,record --out $(ECO_RECORD),$(NUM_CORES)) \
	  --partition $(call results,matched_filter)/6_final.gds --chip $(SEALED_GDS)

include eco.mk
include checks.mk

# ----------------------------------------------------------------------------
# Tests run by continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one fails; the summary line counts them.
CI_OUT    := $(BUILD)/ci
CI_PLACED := $(call results,matched_filter)/3_place.odb
CI_TOP    := $(call results,pilot_scanner)/3_place.odb

comma := ,
FUNCTION_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

ci_step = { echo "=== $(1)"; if $(2); then echo "PASS $(1)"; echo pass >> $(CI_OUT)/tally; \
            else echo "FAIL $(1)"; echo fail >> $(CI_OUT)/tally; fi; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.1 rebuilt from its release commit and matched to its record
# beside the partition's build from this commit, the metal-only change of release 1.2 on it, then the sign-off command on each
# level, the stricter antenna reading of the sealed chip beside the chip's
# sign-off (one thread, since new wires of the change land on old gates), and
# the project's own checks. Each step runs even when an earlier
# one fails, and the summary line counts them. It takes hours and runs
# outside CI.
SIGNOFF_RUN := $(BUILD)/signoff_run
RUN_NAME    ?= $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_RUN) && mkdir -p $(SIGNOFF_RUN)
	@{ $(call signoff_step,eco-partition,$(MAKE) --no-print-directory eco-partition); } & \
	 $(call signoff_step,eco-base,$(MAKE) --no-print-directory eco-base); wait
	@{ $(call signoff_step,signoff-matched_filter,signoff run signoff/matched_filter.toml -j 4 --out $(SIGNOFF_DIR)/matched_filter_full); } & \
	 $(call signoff_step,eco-chip,$(MAKE) --no-print-directory seal); wait
	@{ $(call signoff_step,antenna-strict,$(MAKE) --no-print-directory check-antenna-strict); } & \
	 $(call signoff_step,signoff-pilot_scanner,signoff run signoff/pilot_scanner.toml -j $(NUM_CORES) --out $(SIGNOFF_DIR)/pilot_scanner_full); wait
	@$(call signoff_step,eco-layers,$(MAKE) --no-print-directory check-eco-layers)
	@$(call signoff_step,eco-start,$(MAKE) --no-print-directory eco-start-record)
	@$(call signoff_step,own-checks,$(MAKE) --no-print-directory -j1 -k check-own SIGNOFF_OUT=$(SIGNOFF_DIR)/pilot_scanner_full)
	@$(call signoff_step,own-bad-cases,$(MAKE) --no-print-directory check-own-bad-cases check-eco-layers-bad-cases \
	  check-eco-hold-bad-cases)
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@$(call signoff_step,summary,$(MAKE) --no-print-directory summary)
	@echo "$$(grep -c pass $(SIGNOFF_RUN)/tally) passed, $$(grep -c fail $(SIGNOFF_RUN)/tally) failed"
	@! grep -q fail $(SIGNOFF_RUN)/tally

signoff_step = { echo "=== $(1)"; if $(2) > $(SIGNOFF_RUN)/$(1).log 2>&1; then echo "PASS $(1)"; echo pass >> $(SIGNOFF_RUN)/tally; \
                 else echo "FAIL $(1), see $(SIGNOFF_RUN)/$(1).log"; tail -3 $(SIGNOFF_RUN)/$(1).log; echo fail >> $(SIGNOFF_RUN)/tally; fi; }

# The function checks run beside the flow, whose tools use one thread for
# most of their time; their lines are printed once both are done.
.PHONY: test
test:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(call ci_step,lock,signoff lock)
	@{ $(call ci_step,function-matched_filter,signoff run signoff/matched_filter.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/matched_filter); \
	   $(call ci_step,function-pilot_scanner,signoff run signoff/pilot_scanner.toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/pilot_scanner); \
	   $(call ci_step,reset-xcheck,$(MAKE) --no-print-directory check-reset-xcheck); \
	 } > $(CI_OUT)/function.log 2>&1 & \
	 $(call ci_step,flow-matched_filter,$(MAKE) --no-print-directory ci-flow); \
	 $(call ci_step,early-matched_filter,signoff run signoff/matched_filter.toml --early $(CI_PLACED) -j $(NUM_CORES) --out $(CI_OUT)/early_matched_filter); \
	 $(call ci_step,floorplan-pilot_scanner,$(MAKE) --no-print-directory abstract-placed-matched_filter place-pilot_scanner check-floorplan-pilot_scanner); \
	 $(call ci_step,early-pilot_scanner,signoff run signoff/pilot_scanner.toml --early $(CI_TOP) -j $(NUM_CORES) --out $(CI_OUT)/early_pilot_scanner); \
	 wait; cat $(CI_OUT)/function.log
	@echo "$$(grep -c pass $(CI_OUT)/tally) passed, $$(grep -c fail $(CI_OUT)/tally) failed"
	@! grep -q fail $(CI_OUT)/tally
