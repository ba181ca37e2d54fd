# ----------------------------------------------------------------------------
# eco.mk  Base rebuild, stages, layer check and refill of metal-only ECOs
# ----------------------------------------------------------------------------

# A metal-only change starts from a release's routed chip, named by the
# release's record (ECO_START): that release is rebuilt from its commit in
# a checkout of its own, the partition is built from this commit, and the
# chip's change is written as the flow variant eco of the chip's work
# folder. The new RTL's synthesis is the chip's own synthesis stage. Release
# 1.2 was made so on release 1.1, and the next change starts from release
# 2.0's record.
ECO_BASE    ?= $(BUILD)/eco_base
BASE_BUILD   = $(ECO_CHECKOUT)/build
BASE_CHIP    = $(BASE_BUILD)/pilot_scanner/results/ihp-sg13g2/pilot_scanner/base
ECO_OUT     := $(BUILD)/eco
ECO_FINAL   := $(BUILD)/pilot_scanner/results/ihp-sg13g2/pilot_scanner/eco
ECO_GDS     := $(ECO_FINAL)/6_final.gds
ECO_SEALED  := $(ECO_FINAL)/6_final_sealed.gds
ECO_THREADS ?= 4

# The recorded release is rebuilt in a clone of this repository's history at
# $(ECO_BASE)/checkout, with its own Makefile and a plain build folder inside
# it. Logs of the rebuild and its compare stay beside the checkout.
ECO_LOGS      = $(abspath $(ECO_BASE))
ECO_CHECKOUT ?= $(ECO_LOGS)/checkout
ECO_JOBS     ?= 4

eco_record         = $(shell awk '$$1 == "$(1)" { print $$2 }' $(ECO_START) 2>/dev/null)
ECO_RECORD_COMMIT  = $(call eco_record,commit)
ECO_RECORD_THREADS = $(call eco_record,threads)
ECO_RECORD_SEED    = $(call eco_record,seed)

eco_results        = $(ECO_CHECKOUT)/build/$(1)/results/ihp-sg13g2/$(1)/base
ECO_BASE_CHIP      = $(call eco_results,pilot_scanner)/6_final_sealed.gds
ECO_BASE_PARTITION = $(call eco_results,matched_filter)/6_final.gds

# A caller's NUM_CORES or OR_SEED must be the record's, since the layout
# depends on both.
eco_same = if [ "$(origin $(1))" != file ] && [ "$($(1))" != "$(2)" ]; then \
             echo "eco-base: $(1)=$($(1)) is not the record's $(2), which the rebuild must use"; exit 1; fi

eco_git = git -C $(ECO_CHECKOUT)

# ----------------------------------------------------------------------------
# Rebuild of the recorded release
# ----------------------------------------------------------------------------

.PHONY: eco-base eco-base-checkout eco-base-build eco-base-compare

eco-base: eco-base-compare

eco-base-checkout:
	@test -n "$(ECO_RECORD_COMMIT)" -a -n "$(ECO_RECORD_THREADS)" -a -n "$(ECO_RECORD_SEED)" || \
	  { echo "eco-base: $(ECO_START) names no commit, threads or seed"; exit 1; }
	@$(call eco_same,NUM_CORES,$(ECO_RECORD_THREADS))
	@$(call eco_same,OR_SEED,$(ECO_RECORD_SEED))
	@git cat-file -e "$(ECO_RECORD_COMMIT)^{commit}" 2>/dev/null || \
	  { echo "eco-base: commit $(ECO_RECORD_COMMIT) is not in the history of $(CURDIR) (a shallow clone?)"; exit 1; }

	@if [ ! -e $(ECO_CHECKOUT) ]; then \
	  echo "eco-base: cloning $(CURDIR) into $(ECO_CHECKOUT) at $(ECO_RECORD_COMMIT)"; \
	  mkdir -p $(dir $(ECO_CHECKOUT)) && git clone --no-local --quiet $(CURDIR) $(ECO_CHECKOUT) && \
	  $(eco_git) -c advice.detachedHead=false checkout --quiet $(ECO_RECORD_COMMIT) || exit 1; \
	fi

	@test "$$($(eco_git) rev-parse --show-toplevel 2>/dev/null)" = "$$(cd $(ECO_CHECKOUT) && pwd -P)" || \
	  { echo "eco-base: $(ECO_CHECKOUT) is not the top of a git checkout"; exit 1; }
	@test "$$($(eco_git) rev-parse --is-shallow-repository)" = false || \
	  { echo "eco-base: $(ECO_CHECKOUT) is a shallow clone"; exit 1; }
	@$(eco_git) cat-file -e "$(ECO_RECORD_COMMIT)^{commit}" 2>/dev/null || \
	  { echo "eco-base: commit $(ECO_RECORD_COMMIT) is not in the history of $(ECO_CHECKOUT)"; exit 1; }
	@test "$$($(eco_git) rev-parse HEAD)" = "$(ECO_RECORD_COMMIT)" || \
	  { echo "eco-base: $(ECO_CHECKOUT) is at $$($(eco_git) rev-parse --short HEAD), not at the record's $(ECO_RECORD_COMMIT)"; exit 1; }
	@changes=$$($(eco_git) status --porcelain --untracked-files=all) && test -z "$$changes" || \
	  { echo "eco-base: $(ECO_CHECKOUT) has local changes:"; echo "$$changes" | head -10; exit 1; }
	@test ! -L $(ECO_CHECKOUT)/build || \
	  { echo "eco-base: $(ECO_CHECKOUT)/build is a link, not a folder of the checkout"; exit 1; }

# The checkout's own Makefile decides what is out of date. Variables of this
# make are kept from it, so that its BUILD stays inside the checkout. The
# partition's views come first, as in the release's own make signoff, since
# the chip's synthesis reads them.
eco-base-build: eco-base-checkout
	@echo "eco-base: make abstract-matched_filter, then make seal, NUM_CORES=$(ECO_RECORD_THREADS) OR_SEED=$(ECO_RECORD_SEED)" \
	  "in $(ECO_CHECKOUT) (log $(ECO_LOGS)/build.log)"
	@mkdir -p $(ECO_LOGS) && start=$$(date +%s); \
	 cd $(ECO_CHECKOUT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD -u PROJECT_ROOT \
	   sh -c 'for goal in abstract-matched_filter seal; do $(MAKE) --no-print-directory $$goal "$$@" || exit 1; done' \
	   eco-base NUM_CORES=$(ECO_RECORD_THREADS) OR_SEED=$(ECO_RECORD_SEED) > $(ECO_LOGS)/build.log 2>&1 || \
	   { echo "eco-base: the build in $(ECO_CHECKOUT) stopped; its last lines:"; tail -20 $(ECO_LOGS)/build.log; exit 1; }; \
	 echo "eco-base: build done in $$(( $$(date +%s) - start )) s"

# eco_start.py fails on a base layer, a tool line, the commit, threads or
# seed that differ, but only reports metal layers that differ. The rebuild of
# a release must match it on every layer, so those fail here.
eco-base-compare: eco-base-build
	@$(PYTHON) scripts/eco_start.py compare --record $(ECO_START) --checkout $(ECO_CHECKOUT) \
	  --threads $(ECO_RECORD_THREADS) --seed $(ECO_RECORD_SEED) --cache $(ECO_START_CACHE) --jobs $(ECO_JOBS) \
	  > $(ECO_LOGS)/compare.log 2>&1; status=$$?; \
	 cat $(ECO_LOGS)/compare.log; \
	 tools=$$(sed -n 's/^FAIL eco_start: tool \([^ ]*\) .*/\1/p' $(ECO_LOGS)/compare.log | paste -sd ' ' -); \
	 base=$$(sed -n 's/^FAIL eco_start: base \([a-z]*\) layer \([^ ]*\) .*/\1 \2/p' $(ECO_LOGS)/compare.log | paste -sd ',' -); \
	 metal=$$(sed -n 's/^DIFF metal \([a-z]*\) layer \([^ ]*\) .*/\1 \2/p' $(ECO_LOGS)/compare.log | paste -sd ',' -); \
	 if [ $$status -eq 0 ] && [ -z "$$metal" ] && grep -q "^ECO START PASS" $(ECO_LOGS)/compare.log; then \
	   echo "eco-base: PASS, every layer of both levels and every tool line match $(ECO_START)"; \
	 else \
	   echo "eco-base: FAIL, the rebuild in $(ECO_CHECKOUT) does not match $(ECO_START)"; \
	   test -z "$$tools" || echo "eco-base: tool lines that differ: $$tools"; \
	   test -z "$$base" || echo "eco-base: base layers that differ: $$base"; \
	   test -z "$$metal" || echo "eco-base: metal layers that differ: $$metal"; \
	   grep "^FAIL" $(ECO_LOGS)/compare.log | grep -v "^FAIL eco_start: tool \|^FAIL eco_start: base " \
	     | sed 's/^FAIL eco_start: /eco-base: also /'; \
	   exit 1; \
	 fi

# ----------------------------------------------------------------------------
# Stages of the change
# ----------------------------------------------------------------------------

SLOW_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-partition eco-synth eco-patch eco-apply eco-route eco-hold eco-power eco-finish eco-timing eco-chip

# The partition, built from this commit with the record's threads and seed.
# The layer compare (check-eco-layers) holds it to the rebuilt base's on
# every layer.
eco-partition:
	@$(call eco_same,NUM_CORES,$(ECO_RECORD_THREADS))
	@$(call eco_same,OR_SEED,$(ECO_RECORD_SEED))
	$(MAKE) --no-print-directory abstract-matched_filter NUM_CORES=$(ECO_RECORD_THREADS) OR_SEED=$(ECO_RECORD_SEED)

eco-synth: eco-partition
	$(MAKE) --no-print-directory synth-pilot_scanner

# Changed registers and their patch over the nets of the base's netlist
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

ECO_HOLD_ODB    ?= $(ECO_OUT)/route/route_touched.odb
ECO_HOLD_SPARES ?= $(ECO_OUT)/apply/spares_used.txt
ECO_HOLD_SDC    ?= $(BASE_CHIP)/6_final.sdc

eco_hold = ODB=$(ECO_HOLD_ODB) ROUTED=$(or $(6),$(ECO_OUT)/route/routed_nets.txt) \
  SPARES=$(ECO_HOLD_SPARES) SDC=$(ECO_HOLD_SDC) SLOW_LIBS="$(slow_libs)" \
  FAST_LIBS="$(fast_libs)" RCX_RULES=$(RCX_RULES) OUT=$(1) HOLD_MARGIN=$(2) SETUP_MARGIN=$(3) HOLD_REACH=$(4) \
  HOLD_ROUNDS=$(5) $(OPENROAD) -no_init -no_splash -exit eco/hold_fix.tcl

eco-hold: eco-route
	$(call eco_hold,$(ECO_OUT)/hold,,,,)

# Supply straps over the clock roots west of the partition, where release
# 1.1's Metal1 rails carried 91% of their current limit
eco-power: eco-hold
	mkdir -p $(ECO_OUT)/power
	cd $(ECO_OUT)/power && IN=$(ECO_OUT)/hold/hold_fix.odb OUT=$(ECO_OUT)/power/supply_straps.odb \
	  $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit $(CURDIR)/eco/supply_straps.tcl

# The flow's final report and GDS of the changed database, and the metal
# that the change added and removed, for the fill
ECO_CHANGES := $(ECO_OUT)/changed_regions.json

eco-finish: eco-power
	rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	cp $(ECO_OUT)/power/supply_straps.odb $(ECO_FINAL)/6_1_fill.odb
	cp $(BASE_CHIP)/6_final.sdc $(ECO_FINAL)/6_1_fill.sdc
	cp $(BASE_CHIP)/6_final.sdc $(ECO_FINAL)/6_final.sdc
	$(call orfs,pilot_scanner) FLOW_VARIANT=eco do-6_report
	$(call orfs,pilot_scanner) FLOW_VARIANT=eco do-gds
	$(PYTHON) eco/changed_regions.py $(BASE_CHIP)/6_final.gds $(ECO_GDS) $(ECO_CHANGES) \
	  --report $(ECO_OUT)/changed_regions.txt

# Every mode at the slow and fast corners, on the paths through every net
# that the change routed
eco-timing:
	@mkdir -p $(ECO_OUT)/timing
	@$(foreach mode,func shift capture,$(foreach corner,slow fast, \
	  DATABASE=$(ECO_FINAL)/6_final.odb SPEF=$(ECO_FINAL)/6_final.spef \
	  TOUCHED=$(ECO_ROUTED) LIBS="$($(corner)_libs)" \
	  SDC=constraints/pilot_scanner_$(mode).sdc MODE=$(mode) CORNER=$(corner) \
	  RESULT=$(ECO_OUT)/timing/$(mode)_$(corner).txt \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit eco/eco_timing.tcl || exit 1;))
	@! grep -h " -[0-9.]*  " $(ECO_OUT)/timing/*.txt

# Close-up of the change's wires around the spares used, for runs/pictures
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen ODB=$(ECO_FINAL)/6_final.odb TOUCHED=$(ECO_ROUTED) \
	  SPARES=$(ECO_OUT)/hold/spares_used.txt OUT=runs/pictures/pilot_scanner_eco_closeup.png \
	  $(OPENROAD) -no_splash -no_init -threads 2 scripts/eco_picture.tcl

eco-chip: eco-finish
	$(MAKE) --no-print-directory eco-seal eco-timing

# The chip's timing views of the change, one session a corner
.PHONY: eco-abstract
eco-abstract:
	@for corner in fast typ slow; do \
	  $(call orfs,pilot_scanner) FLOW_VARIANT=eco do-generate_abstract CORNERS=$$corner && \
	  mkdir -p $(BUILD)/pilot_scanner/abstract/$$corner && \
	  sed '1s/^library (pilot_scanner)/library (pilot_scanner_'$$corner')/' $(ECO_FINAL)/pilot_scanner_$$corner.lib \
	    > $(BUILD)/pilot_scanner/abstract/$$corner/pilot_scanner.lib || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layers of the ECO against the rebuilt base
# ----------------------------------------------------------------------------

# Below Metal1 the chip must equal the base, fill included, and the partition
# must equal it on every layer.
ECO_CHIP_GDS      ?= $(ECO_SEALED)
ECO_PARTITION_GDS ?= $(call results,matched_filter)/6_final.gds

eco_layers = $(PYTHON) scripts/check_eco_layers.py --chip $(1) --base-chip $(or $(3),$(ECO_BASE_CHIP)) --partition $(2) \
               --base-partition $(or $(4),$(ECO_BASE_PARTITION)) --jobs $(ECO_JOBS) --cache $(ECO_START_CACHE)

.PHONY: check-eco-layers check-eco-layers-bad-cases
check-eco-layers:
	@mkdir -p $(CHECK_OUT)
	$(call eco_layers,$(ECO_CHIP_GDS),$(ECO_PARTITION_GDS)) > $(CHECK_OUT)/eco_layers.log 2>&1; \
	  status=$$?; cat $(CHECK_OUT)/eco_layers.log; exit $$status

# ----------------------------------------------------------------------------
# Seal ring and fill of the ECO
# ----------------------------------------------------------------------------

# The changed regions come from the two unsealed GDS (eco/changed_regions.py).
# The seal ring and the fill are the base's, with metal fill redone around
# the changes only.

.PHONY: eco-seal
eco-seal:
	$(PYTHON) scripts/eco_refill.py $(ECO_GDS) $(ECO_BASE_CHIP) $(ECO_CHANGES) $(ECO_SEALED).part \
	  --threads $(ECO_JOBS) && mv $(ECO_SEALED).part $(ECO_SEALED)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The base's GDS with one shape moved by 0.1 um (Activ or Metal2), and its
# unsealed chip with two new wires, one of them missing from the changed
# regions. Each bad case must fail on the layer that it changed. The base is
# the rebuilt one of a change; a release's own run gives its own build,
# which is the next change's base.
ECO_LAYERS_BAD     = $(CHECK_OUT)/eco_layers_bad
ECO_BAD_CASES      = tests/cases/eco_layers_bad
ECO_BAD_CHIP      ?= $(ECO_BASE_CHIP)
ECO_BAD_PARTITION ?= $(ECO_BASE_PARTITION)
ECO_BAD_UNSEALED  ?= $(call eco_results,pilot_scanner)/6_final.gds

eco_layers_edit = $(PYTHON) $(ECO_BAD_CASES)/move_shape.py $(1) $(ECO_LAYERS_BAD)/$(2).gds $(3) \
                    > $(ECO_LAYERS_BAD)/$(2).log 2>&1 || { echo "FAIL eco_layers_$(2): no copy"; tail -3 $(ECO_LAYERS_BAD)/$(2).log; exit 1; }
expect_fail_on  = { if $(1) > $(CHECK_OUT)/$(2).log 2>&1; then echo "FAIL $(2): passed a bad case"; exit 1; fi; \
                    if grep -q "$(3)" $(CHECK_OUT)/$(2).log; then grep "$(3)" $(CHECK_OUT)/$(2).log | head -3; \
                      echo "PASS $(2): the bad case fails"; \
                    else echo "FAIL $(2): failed, but not on $(3)"; tail -3 $(CHECK_OUT)/$(2).log; exit 1; fi; }

check-eco-layers-bad-cases:
	@mkdir -p $(ECO_LAYERS_BAD)
	@$(call eco_layers_edit,$(ECO_BAD_CHIP),chip_base,1/0)
	@$(call eco_layers_edit,$(ECO_BAD_CHIP),chip_metal,10/0)
	@$(call eco_layers_edit,$(ECO_BAD_PARTITION),partition_metal,10/0)
	@$(call expect_fail_on,$(call eco_layers,$(ECO_LAYERS_BAD)/chip_base.gds,$(ECO_BAD_PARTITION),$(ECO_BAD_CHIP),$(ECO_BAD_PARTITION)),eco_layers_chip_base,^FAIL check_eco_layers: base chip layer 1/0)
	@$(call expect_fail_on,$(call eco_layers,$(ECO_BAD_CHIP),$(ECO_LAYERS_BAD)/partition_metal.gds,$(ECO_BAD_CHIP),$(ECO_BAD_PARTITION)),eco_layers_partition_metal,^FAIL check_eco_layers: metal partition layer 10/0)
	@$(call expect_pass,$(call eco_layers,$(ECO_LAYERS_BAD)/chip_metal.gds,$(ECO_BAD_PARTITION),$(ECO_BAD_CHIP),$(ECO_BAD_PARTITION)),eco_layers_chip_metal,^DIFF metal chip layer 10/0,a moved Metal2 shape of the chip is listed and passes)
	@$(PYTHON) $(ECO_BAD_CASES)/draw_wires.py $(ECO_BAD_UNSEALED) $(ECO_LAYERS_BAD)/wires.gds \
	  $(ECO_BAD_CASES)/wires.json > $(ECO_LAYERS_BAD)/wires.log 2>&1 || \
	  { echo "FAIL eco_refill_missed: no copy"; tail -3 $(ECO_LAYERS_BAD)/wires.log; exit 1; }
	@$(call expect_fail_on,$(PYTHON) scripts/eco_refill.py $(ECO_LAYERS_BAD)/wires.gds $(ECO_BAD_CHIP) \
	  $(ECO_BAD_CASES)/missed_change.json $(ECO_LAYERS_BAD)/wires_sealed.gds --threads $(ECO_JOBS),eco_refill_missed,^eco_refill: Metal3: .* the changed regions miss a change)

# The hold stage on the change's routed chip with the settings of each case
# in tests/cases/eco_hold_bad/cases.txt. With the extra hold margin alone a
# scan input misses and must be mended by a spare delay cell; the other cases
# must stop on their own message. A release's own run gives its final chip,
# no spare taken and the cases of its own layout (ECO_HOLD_CASES).
ECO_HOLD_BAD     = $(CHECK_OUT)/eco_hold_bad
ECO_HOLD_CASES  ?= tests/cases/eco_hold_bad/cases.txt
eco_hold_setting = $(shell awk '$$1 == "$(1)" { print $$$(2) }' $(ECO_HOLD_CASES))
eco_hold_case    = $(call eco_hold,$(ECO_HOLD_BAD)/$(1),$(call eco_hold_setting,$(1),2),$(call eco_hold_setting,$(1),3),$\
                     $(call eco_hold_setting,$(1),4),$(call eco_hold_setting,$(1),5),$\
                     $(filter-out -,$(call eco_hold_setting,$(1),6)))

.PHONY: check-eco-hold-bad-cases
check-eco-hold-bad-cases:
	@mkdir -p $(ECO_HOLD_BAD)
	@$(call expect_pass,$(call eco_hold_case,miss),eco_hold_miss,^hold_fix: written .* [1-9][0-9]* spare delay cells used,the misses are mended by spare delay cells)
	@$(call expect_fail_on,$(call eco_hold_case,reach),eco_hold_reach,^FAIL hold_fix: no unused spare delay cell within 150 um of )
	@$(call expect_fail_on,$(call eco_hold_case,setup),eco_hold_setup,^FAIL hold_fix: .* cannot take the)
	@$(call expect_fail_on,$(call eco_hold_case,rounds),eco_hold_rounds,^FAIL hold_fix: hold misses remain after the rounds allowed)
	@$(call expect_fail_on,$(call eco_hold_case,port),eco_hold_port,^FAIL hold_fix: port host_tx_valid misses hold)
