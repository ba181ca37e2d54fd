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
                   flow/$(1)/global_place.tcl flow/$(1)/revision_place.tcl flow/$(1)/clock_roots.tcl) \
                   flow/lib/spares.tcl
inputs_cts       = $(wildcard flow/$(1)/clock.tcl flow/$(1)/clock_prepare.tcl flow/$(1)/clock_roots.tcl \
                     flow/$(1)/test_hold.tcl)
inputs_route     = $(wildcard flow/$(1)/route.tcl flow/$(1)/global_route.tcl flow/$(1)/route_repair.tcl \
                     flow/$(1)/wire_rc.tcl flow/$(1)/partition_diodes.tcl \
                     flow/$(1)/revision_route.tcl) \
                   flow/lib/global_route.tcl
inputs_eco       = flow/$(1)/eco.tcl flow/lib/whole_nets.tcl scripts/spef_whole.py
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
# and again when the content of its ECO inputs changes, before the finishing
# stages: with the flow's constraints first, then the hold of each test mode,
# then slew and load once more with the flow's constraints, since a test
# mode's hold repair can add load to a net that the first session left within
# its limit (run P24: a buf_1 then drove 342 fF against 300 fF). A test-mode
# session that stops writes nothing, so the build goes on from the database
# before it; the stopped modes are listed in eco_failed and make signoff
# reports them. A stop of the first or the last session stops the build.
# Every net that extraction then reads in parts is routed again
# (whole_nets.tcl), and a net left in parts stops the build.
eco-$(1): route-$(1)
	$(if $(wildcard flow/$(1)/eco.tcl),@mkdir -p $(BUILD)/$(1)/stamps; \
	sh scripts/stage_digest.sh flow/$(1)/config.mk "" $(sort $(inputs_eco)) > $(BUILD)/$(1)/stamps/eco_inputs.new; \
	if [ ! $(BUILD)/$(1)/stamps/eco -nt $(call results,$(1))/5_3_fillcell.odb ] || \
	   ! cmp -s $(BUILD)/$(1)/stamps/eco_inputs.new $(BUILD)/$(1)/stamps/eco_inputs; then \
	  rm -f $(BUILD)/$(1)/stamps/eco $(BUILD)/$(1)/stamps/eco_inputs; \
	  $(call orfs,$(1)) do-5_route || exit 1; \
	  rm -f $(BUILD)/$(1)/stamps/eco_failed; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_flow ECO_MODE=flow || exit 1; \
	  for mode in shift capture; do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$$$mode \
	      ECO_MODE=$$$$mode || { echo "eco: the $$$$mode session stopped and its hold is repaired only at the tree"; \
	                             echo $$$$mode >> $(BUILD)/$(1)/stamps/eco_failed; }; \
	  done; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_load ECO_MODE=load || exit 1; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/whole_nets.tcl RUN_LOG_NAME_STEM=5_5_whole_nets \
	    WHOLE_NETS_CHECK="$(PYTHON) $(CURDIR)/scripts/spef_whole.py" || exit 1; \
	  mv $(BUILD)/$(1)/stamps/eco_inputs.new $(BUILD)/$(1)/stamps/eco_inputs; \
	  touch $(BUILD)/$(1)/stamps/eco; \
	else \
	  rm -f $(BUILD)/$(1)/stamps/eco_inputs.new; \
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
# Seal ring, fill and hand-off
# ----------------------------------------------------------------------------

# The chip's final layout is the base variant, built from its RTL as in
# release 2.0, or the variant eco of a metal-only change (eco.mk).
CHIP_VARIANT ?= base
CHIP_FINAL    = $(BUILD)/pilot_scanner/results/ihp-sg13g2/pilot_scanner/$(CHIP_VARIANT)
SEALED_GDS    = $(CHIP_FINAL)/6_final_sealed.gds

BASE_GDS    := $(call results,pilot_scanner)/6_final.gds
BASE_SEALED := $(call results,pilot_scanner)/6_final_sealed.gds

.PHONY: seal handoff chip-abstract
seal: gds-pilot_scanner
	$(MAKE) --no-print-directory $(BASE_SEALED)

$(BASE_SEALED): $(BASE_GDS) scripts/seal_and_fill.py
	$(PYTHON) scripts/seal_and_fill.py $(BASE_GDS) $@

# Views for chip integration: each level's GDS, LEF, Liberty by corner, final
# netlist, sign-off parasitics by corner and constraints by mode. The
# parasitics come from the sign-off runs that make signoff leaves.
HANDOFF     := $(BUILD)/handoff
SIGNOFF_DIR := $(BUILD)/so

chip-abstract: $(if $(filter eco,$(CHIP_VARIANT)),eco-abstract,abstract-pilot_scanner)

handoff: abstract-matched_filter chip-abstract
	rm -rf $(HANDOFF)
	for block in $(BLOCKS); do \
	  case $$block in pilot_scanner) results=$(CHIP_FINAL);; *) results=$(call results,$$block);; esac; \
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
# GDS in runs/release (ECO_RECORD), where the release commits it. A
# metal-only change starts from the record of the release that it changes
# (ECO_START, read by eco.mk), so the next change starts from release 2.0's.
RELEASE         ?= 2_0
ECO_RECORD      ?= runs/release/eco_start_$(RELEASE).txt
ECO_START       ?= runs/release/eco_start_2_0.txt
ECO_START_CACHE := $(BUILD)/eco_start_cache
eco_start        = $(PYTHON) scripts/eco_start.py $(1) --threads $(2) --seed $(OR_SEED) --cache $(ECO_START_CACHE)

.PHONY: eco-start-record check-partition-unchanged
eco-start-record:
	$(call eco_start,record --out $(ECO_RECORD),$(NUM_CORES)) \
	  --partition $(call results,matched_filter)/6_final.gds --chip $(SEALED_GDS)

# The partition's sources have not changed since release 1.1, so its build
# at the same threads and seed must give release 1.2's partition on every
# layer. The partition's layer lines of this release's record are held to
# those of release 1.2's.
PARTITION_RECORD ?= runs/release/eco_start_1_2.txt
partition_layers  = awk '$$1 == "level" { on = ($$2 == "partition") } on && $$1 == "layer"' $(1)
partition_same    = mkdir -p $(CHECK_OUT) && \
  $(call partition_layers,$(1)) > $(CHECK_OUT)/partition_layers_before.txt && \
  $(call partition_layers,$(2)) > $(CHECK_OUT)/partition_layers_after.txt && \
  if ! test -s $(CHECK_OUT)/partition_layers_before.txt -a -s $(CHECK_OUT)/partition_layers_after.txt; then \
    echo "FAIL partition_unchanged: no partition layers in $(1) or $(2)"; exit 1; \
  elif diff $(CHECK_OUT)/partition_layers_before.txt $(CHECK_OUT)/partition_layers_after.txt; then \
    echo "PASS partition_unchanged: $$(wc -l < $(CHECK_OUT)/partition_layers_after.txt) layers of the partition as in $(1)"; \
  else \
    echo "FAIL partition_unchanged: the partition's layers differ from $(1)"; exit 1; \
  fi

check-partition-unchanged:
	@$(call partition_same,$(PARTITION_RECORD),$(ECO_RECORD))

# Release 1.2's record with the digest of the partition's Metal2 changed
.PHONY: check-partition-unchanged-bad-case
check-partition-unchanged-bad-case:
	@mkdir -p $(CHECK_OUT)
	@sed '0,/^layer 10\/0 /s/^\(layer 10\/0 .*\) [0-9a-f]*$$/\1 00000000000000000000000000000000/' $(PARTITION_RECORD) \
	  > $(CHECK_OUT)/partition_metal2_changed.txt
	@if ($(call partition_same,$(PARTITION_RECORD),$(CHECK_OUT)/partition_metal2_changed.txt)) \
	    > $(CHECK_OUT)/partition_unchanged_bad.log 2>&1; then \
	  echo "FAIL partition_unchanged_bad: passed a bad case"; exit 1; \
	elif grep -q "^> layer 10/0 " $(CHECK_OUT)/partition_unchanged_bad.log; then \
	  grep "^FAIL" $(CHECK_OUT)/partition_unchanged_bad.log; echo "PASS partition_unchanged_bad: the bad case fails"; \
	else \
	  echo "FAIL partition_unchanged_bad: failed, but not on the partition's Metal2"; exit 1; \
	fi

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

# Every level from its sources to GDS: the partition from this commit as
# release 1.2 built it, the chip by the all-layer flow from its RTL. Then the
# sign-off command on each level, the stricter antenna reading of the sealed
# chip beside the chip's sign-off (one thread), the ECO start record of this
# release and the partition's layers against release 1.2's record, the
# project's own checks and bad cases, those of the metal-only stages
# included on this build, hand-off and summary. Each step runs even when an
# earlier one fails, and the summary line counts them. It takes hours and
# runs outside CI.
SIGNOFF_RUN  := $(BUILD)/signoff_run
RUN_NAME     ?= $(shell git rev-parse --short HEAD 2>/dev/null)
SIGNOFF_JOBS ?= $(shell expr $(NUM_CORES) - 1)

# The metal-only stages' bad cases take this build as their base, as the
# next change will.
ECO_BAD_BUILD = ECO_BAD_CHIP=$(BASE_SEALED) ECO_BAD_PARTITION=$(call results,matched_filter)/6_final.gds \
                ECO_BAD_UNSEALED=$(BASE_GDS) ECO_HOLD_ODB=$(call results,pilot_scanner)/6_final.odb \
                ECO_HOLD_SDC=$(call results,pilot_scanner)/6_final.sdc ECO_HOLD_SPARES=/dev/null \
                ECO_HOLD_CASES=tests/cases/eco_hold_bad/release_$(RELEASE).txt

# signoff-chip-steps runs the steps after the two builds and the partition's
# sign-off, and ends with the tally of every step in SIGNOFF_RUN. Alone, it
# judges a build that is already there: empty SIGNOFF_RUN first, since the
# tally adds up.
.PHONY: signoff signoff-chip-steps
signoff:
	@rm -rf $(SIGNOFF_RUN) && mkdir -p $(SIGNOFF_RUN)
	@$(call signoff_step,build-matched_filter,$(MAKE) --no-print-directory abstract-matched_filter)
	@{ $(call signoff_step,signoff-matched_filter,signoff run signoff/matched_filter.toml -j 4 --out $(SIGNOFF_DIR)/matched_filter_full); } & \
	 $(call signoff_step,build-pilot_scanner,$(MAKE) --no-print-directory seal); wait
	@$(MAKE) --no-print-directory signoff-chip-steps

signoff-chip-steps:
	@mkdir -p $(SIGNOFF_RUN)
	@$(call signoff_step,eco-test-modes,! cat $(BUILD)/pilot_scanner/stamps/eco_failed 2>/dev/null)
	@{ $(call signoff_step,antenna-strict,$(MAKE) --no-print-directory check-antenna-strict); } & \
	 $(call signoff_step,signoff-pilot_scanner,signoff run signoff/pilot_scanner.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pilot_scanner_full); wait
	@$(call signoff_step,bench-gating,signoff run signoff/pilot_scanner.toml -D cases=_gating --only design$(comma)bench$(comma)gatesim \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pilot_scanner_gating)
	@$(call signoff_step,eco-start,$(MAKE) --no-print-directory eco-start-record)
	@$(call signoff_step,partition-unchanged,$(MAKE) --no-print-directory check-partition-unchanged)
	@$(call signoff_step,own-checks,$(MAKE) --no-print-directory -j1 -k check-own SIGNOFF_OUT=$(SIGNOFF_DIR)/pilot_scanner_full)
	@$(call signoff_step,own-bad-cases,$(MAKE) --no-print-directory check-own-bad-cases check-eco-layers-bad-cases \
	  check-eco-hold-bad-cases check-partition-unchanged-bad-case check-lockstep-bad-case check-idle-gates-bad \
	  check-adc-clock-bad-case check-spef-whole-bad-case check-recommended-bad-case \
	  $(ECO_BAD_BUILD))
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
	   $(call ci_step,bench-gating,signoff run signoff/pilot_scanner.toml -D cases=_gating --only design$(comma)bench \
	     -j $(NUM_CORES) --out $(CI_OUT)/pilot_scanner_gating); \
	   $(call ci_step,reset-xcheck,$(MAKE) --no-print-directory check-reset-xcheck); \
	   $(call ci_step,adc-clock,$(MAKE) --no-print-directory check-adc-clock check-adc-clock-bad-case); \
	   $(call ci_step,spef-whole,$(MAKE) --no-print-directory check-spef-whole-bad-case); \
	   $(call ci_step,recommended,$(MAKE) --no-print-directory check-recommended-bad-case); \
	   $(call ci_step,enable-proof,$(MAKE) --no-print-directory check-enable-proof); \
	   $(call ci_step,lockstep,$(MAKE) --no-print-directory check-lockstep CHECK_THREADS=4); \
	 } > $(CI_OUT)/function.log 2>&1 & \
	 $(call ci_step,flow-matched_filter,$(MAKE) --no-print-directory ci-flow); \
	 $(call ci_step,early-matched_filter,signoff run signoff/matched_filter.toml --early $(CI_PLACED) -j $(NUM_CORES) --out $(CI_OUT)/early_matched_filter); \
	 $(call ci_step,floorplan-pilot_scanner,$(MAKE) --no-print-directory abstract-placed-matched_filter place-pilot_scanner check-floorplan-pilot_scanner); \
	 $(call ci_step,early-pilot_scanner,signoff run signoff/pilot_scanner.toml --early $(CI_TOP) -j $(NUM_CORES) --out $(CI_OUT)/early_pilot_scanner); \
	 wait; cat $(CI_OUT)/function.log
	@echo "$$(grep -c pass $(CI_OUT)/tally) passed, $$(grep -c fail $(CI_OUT)/tally) failed"
	@! grep -q fail $(CI_OUT)/tally
