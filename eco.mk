# ----------------------------------------------------------------------------
# eco.mk  Base rebuild, layer check and refill of metal-only ECOs
# ----------------------------------------------------------------------------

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
# Layers of the ECO against the rebuilt base
# ----------------------------------------------------------------------------

# Below Metal1 the chip must equal the base, fill included, and the partition
# must equal it on every layer.
ECO_CHIP_GDS      ?= $(SEALED_GDS)
ECO_PARTITION_GDS ?= $(call results,matched_filter)/6_final.gds

eco_layers = $(PYTHON) scripts/check_eco_layers.py --chip $(1) --base-chip $(ECO_BASE_CHIP) --partition $(2) \
               --base-partition $(ECO_BASE_PARTITION) --jobs $(ECO_JOBS) --cache $(ECO_START_CACHE)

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
ECO_CHANGES ?= $(BUILD)/eco/changed_regions.json

.PHONY: eco-seal
eco-seal:
	$(PYTHON) scripts/eco_refill.py $(CHIP_GDS) $(ECO_BASE_CHIP) $(ECO_CHANGES) $(SEALED_GDS).part \
	  --threads $(ECO_JOBS) && mv $(SEALED_GDS).part $(SEALED_GDS)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The rebuilt base's GDS with one shape moved by 0.1 um (Activ or Metal2),
# and its unsealed chip with two new wires, one of them missing from the
# changed regions. Each bad case must fail on the layer that it changed.
ECO_LAYERS_BAD = $(CHECK_OUT)/eco_layers_bad
ECO_BAD_CASES  = tests/cases/eco_layers_bad

eco_layers_edit = $(PYTHON) $(ECO_BAD_CASES)/move_shape.py $(1) $(ECO_LAYERS_BAD)/$(2).gds $(3) \
                    > $(ECO_LAYERS_BAD)/$(2).log 2>&1 || { echo "FAIL eco_layers_$(2): no copy"; tail -3 $(ECO_LAYERS_BAD)/$(2).log; exit 1; }
expect_fail_on  = { if $(1) > $(CHECK_OUT)/$(2).log 2>&1; then echo "FAIL $(2): passed a bad case"; exit 1; fi; \
                    if grep -q "$(3)" $(CHECK_OUT)/$(2).log; then grep "$(3)" $(CHECK_OUT)/$(2).log | head -3; \
                      echo "PASS $(2): the bad case fails"; \
                    else echo "FAIL $(2): failed, but not on $(3)"; tail -3 $(CHECK_OUT)/$(2).log; exit 1; fi; }

check-eco-layers-bad-cases:
	@mkdir -p $(ECO_LAYERS_BAD)
	@$(call eco_layers_edit,$(ECO_BASE_CHIP),chip_base,1/0)
	@$(call eco_layers_edit,$(ECO_BASE_CHIP),chip_metal,10/0)
	@$(call eco_layers_edit,$(ECO_BASE_PARTITION),partition_metal,10/0)
	@$(call expect_fail_on,$(call eco_layers,$(ECO_LAYERS_BAD)/chip_base.gds,$(ECO_BASE_PARTITION)),eco_layers_chip_base,^FAIL check_eco_layers: base chip layer 1/0)
	@$(call expect_fail_on,$(call eco_layers,$(ECO_BASE_CHIP),$(ECO_LAYERS_BAD)/partition_metal.gds),eco_layers_partition_metal,^FAIL check_eco_layers: metal partition layer 10/0)
	@$(call expect_pass,$(call eco_layers,$(ECO_LAYERS_BAD)/chip_metal.gds,$(ECO_BASE_PARTITION)),eco_layers_chip_metal,^DIFF metal chip layer 10/0,a moved Metal2 shape of the chip is listed and passes)
	@$(PYTHON) $(ECO_BAD_CASES)/draw_wires.py $(call eco_results,pilot_scanner)/6_final.gds $(ECO_LAYERS_BAD)/wires.gds \
	  $(ECO_BAD_CASES)/wires.json > $(ECO_LAYERS_BAD)/wires.log 2>&1 || \
	  { echo "FAIL eco_refill_missed: no copy"; tail -3 $(ECO_LAYERS_BAD)/wires.log; exit 1; }
	@$(call expect_fail_on,$(PYTHON) scripts/eco_refill.py $(ECO_LAYERS_BAD)/wires.gds $(ECO_BASE_CHIP) \
	  $(ECO_BAD_CASES)/missed_change.json $(ECO_LAYERS_BAD)/wires_sealed.gds --threads $(ECO_JOBS),eco_refill_missed,^eco_refill: Metal3: .* the changed regions miss a change)

# The hold stage on the change's routed chip with the settings of each case
# in tests/cases/eco_hold_bad/cases.txt. With the extra hold margin alone a
# scan input misses and must be mended by a spare delay cell; the other cases
# must stop on their own message.
ECO_HOLD_BAD     = $(CHECK_OUT)/eco_hold_bad
ECO_HOLD_CASES   = tests/cases/eco_hold_bad/cases.txt
eco_hold_setting = $(shell awk '$$1 == "$(1)" { print $$$(2) }' $(ECO_HOLD_CASES))
eco_hold_case    = $(call eco_hold,$(ECO_HOLD_BAD)/$(1),$(call eco_hold_setting,$(1),2),$(call eco_hold_setting,$(1),3),$\
                     $(call eco_hold_setting,$(1),4),$(call eco_hold_setting,$(1),5),$\
                     $(filter-out -,$(call eco_hold_setting,$(1),6)))

.PHONY: check-eco-hold-bad-cases
check-eco-hold-bad-cases:
	@mkdir -p $(ECO_HOLD_BAD)
	@$(call expect_pass,$(call eco_hold_case,miss),eco_hold_miss,^hold_fix: written .* [1-9][0-9]* spare delay cells used,the misses are mended by spare delay cells)
	@$(call expect_fail_on,$(call eco_hold_case,reach),eco_hold_reach,^FAIL hold_fix: no unused spare delay cell within 150 um of u_search_control/queue_entry)
	@$(call expect_fail_on,$(call eco_hold_case,setup),eco_hold_setup,^FAIL hold_fix: .* cannot take the)
	@$(call expect_fail_on,$(call eco_hold_case,rounds),eco_hold_rounds,^FAIL hold_fix: hold misses remain after the rounds allowed)
	@$(call expect_fail_on,$(call eco_hold_case,port),eco_hold_port,^FAIL hold_fix: port host_tx_valid misses hold)
