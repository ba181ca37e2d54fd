# ----------------------------------------------------------------------------
# checks.mk  Project checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECK_OUT     := $(BUILD)/own_checks
CHECK_THREADS ?= 2

# A bad case runs its check, which must fail (expect_fail) or pass with a
# given line (expect_pass), with its log in CHECK_OUT. They are defined here,
# ahead of every rule that eval expands when the file is read: a rule
# expanded before them would get an empty command in their place.
expect_fail = { if $(1) > $(CHECK_OUT)/$(2).log 2>&1; then echo "FAIL $(2): passed a bad case"; exit 1; fi; \
                grep "^FAIL" $(CHECK_OUT)/$(2).log | head -3; echo "PASS $(2): the bad case fails"; }
expect_pass = { if $(1) > $(CHECK_OUT)/$(2).log 2>&1 && grep -q "$(3)" $(CHECK_OUT)/$(2).log; then \
                  echo "PASS $(2): $(4)"; else echo "FAIL $(2): $(4) not seen"; tail -3 $(CHECK_OUT)/$(2).log; exit 1; fi; }
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_NAMES    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# A full sign-off run of the chip, whose ir folder holds the solved currents
SIGNOFF_OUT   ?= $(BUILD)/so/pilot_scanner_full

# The workload's run on the chip's and the partition's final netlists, for
# idle power: scripts/power_sim.py writes the run's output and one SAIF file
# for each window, and the power is read with each level's sign-off
# parasitics at the typical corner. A dump of the run (POWER_VCD) may be given
# instead.
POWER_SIM_OUT     ?= $(CHECK_OUT)/power_sim
POWER_NETLIST     ?= $(CHIP_FINAL)/6_final.v $(call results,matched_filter)/6_final.v
POWER_SPEF        ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
POWER_BLOCK_SPEF  ?= $(BUILD)/so/matched_filter_full/parasitics/typ_1p20V_25C.spef
POWER_LOG         ?= $(POWER_SIM_OUT)/workload.log
POWER_VCD         ?=
POWER_IDLE_SAIF   ?= $(POWER_SIM_OUT)/idle.saif
POWER_SEARCH_SAIF ?= $(POWER_SIM_OUT)/search.saif
POWER_SCOPE       ?= pilot_scanner_tb/dut

# Libraries by corner; a kit SRAM's view may sit in the platform or the kit
slow_libs = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach sram,$(SRAM_NAMES),$(firstword $(wildcard $(PLATFORM)/lib/$(sram)_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib))) \
            views/dual_adc_slow.lib $(BUILD)/matched_filter/abstract/slow/matched_filter.lib
typ_libs  = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(foreach sram,$(SRAM_NAMES),$(firstword $(wildcard $(PLATFORM)/lib/$(sram)_typ_1p20V_25C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib))) \
            views/dual_adc_typ.lib
fast_libs = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach sram,$(SRAM_NAMES),$(firstword $(wildcard $(PLATFORM)/lib/$(sram)_fast_1p32V_m55C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib))) \
            views/dual_adc_fast.lib $(BUILD)/matched_filter/abstract/fast/matched_filter.lib

.PHONY: check-own check-reset-xcheck check-adc-clock check-adc-clock-bad-case check-spef-whole-bad-case \
        check-recommended check-recommended-bad-case check-utilization check-current-density check-idle-power \
        check-insertion-matched_filter check-insertion-pilot_scanner check-own-bad-cases check-scan-shift check-flat-timing \
        check-converter-dropin check-spares-matched_filter check-spares-pilot_scanner check-revision

check-own: check-reset-xcheck check-adc-clock check-utilization check-insertion-matched_filter check-insertion-pilot_scanner \
           check-current-density check-idle-power check-scan-shift check-flat-timing check-converter-dropin \
           check-spares-matched_filter check-spares-pilot_scanner check-revision check-enable-proof check-lockstep \
           check-recommended

# ----------------------------------------------------------------------------
# Spare groups and revision ties
# ----------------------------------------------------------------------------

# Every register of a level within 150 um of a spare group. On a chip of a
# metal change the spares that it took into use must be exactly those it
# lists; a chip built from its RTL has used none.
SPARES_USED ?= $(if $(filter eco,$(CHIP_VARIANT)),$(ECO_OUT)/hold/spares_used.txt)
spares_database = $(if $(filter pilot_scanner,$(1)),$(CHIP_FINAL),$(call results,$(1)))/6_final.odb

define spares_rule
check-spares-$(1):
	@mkdir -p $(CHECK_OUT)
	$(OPENROAD) -python -exit scripts/check_spares.py $(call spares_database,$(1)) \
	  $(if $(filter pilot_scanner,$(1)),$(SPARES_USED)) \
	  > $(CHECK_OUT)/spares_$(1).log 2>&1; status=$$$$?; cat $(CHECK_OUT)/spares_$(1).log; exit $$$$status
endef
$(foreach block,$(BLOCKS),$(eval $(call spares_rule,$(block))))

# Each revision bit's tie pair side by side, its net on Metal1 and Metal2,
# giving the revision that the RTL's revision_id parameter names
REVISION ?= $(shell sed -n "s/.*parameter logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\).*/0x\1/p" rtl/revision_id.sv)

check-revision:
	@mkdir -p $(CHECK_OUT)
	@test -n "$(REVISION)" || { echo "FAIL check_revision: no REVISION parameter in rtl/revision_id.sv"; exit 1; }
	$(OPENROAD) -python -exit scripts/check_revision.py $(CHIP_FINAL)/6_final.odb $(REVISION) \
	  > $(CHECK_OUT)/revision.log 2>&1; status=$$?; cat $(CHECK_OUT)/revision.log; exit $$status

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

check-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --out build/own_checks/reset_xcheck

# ----------------------------------------------------------------------------
# Converter clock across resets
# ----------------------------------------------------------------------------

check-adc-clock:
	$(PYTHON) scripts/adc_clock_check.py --out build/own_checks/adc_clock

# The divider of release 2.0 before its converter clock register, whose
# reset ends a high phase at once
check-adc-clock-bad-case:
	@mkdir -p $(CHECK_OUT)
	@$(call expect_fail,$(PYTHON) scripts/adc_clock_check.py --skip-deposit \
	  --replace tests/cases/adc_clock_bad/clock_reset.sv --out build/own_checks/adc_clock_bad,adc_clock_bad)

# ----------------------------------------------------------------------------
# Nets extracted in parts
# ----------------------------------------------------------------------------

# The flow's whole_nets stage lists, from a SPEF file, the nets whose
# resistors leave a connection apart. Its reader fails on a net in parts and
# on a line that it cannot read, and passes the whole counterpart.
check-spef-whole-bad-case:
	@mkdir -p $(CHECK_OUT)
	@$(call expect_fail,$(PYTHON) scripts/spef_whole.py tests/cases/spef_whole_bad/split.spef,spef_whole_split)
	@$(call expect_fail,$(PYTHON) scripts/spef_whole.py tests/cases/spef_whole_bad/unread.spef,spef_whole_unread)
	@$(call expect_pass,$(PYTHON) scripts/spef_whole.py tests/cases/spef_whole_bad/whole.spef,spef_whole_whole,^PASS spef_whole: 2 nets,the whole case passes)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --chip $(CHIP_FINAL)/6_final.v \
	  --partition $(call results,matched_filter)/6_final.v --out build/own_checks/scan_shift

SCAN_SHIFT_BAD := short_chain broken_chain plain_flop lockup_missing reset_from_chain gate_closed \
                  converter_clock reset_inverted memory_enabled
SCAN_SHIFT_BAD += spare_clocked spare_driving

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# Each level's final netlist and extracted parasitics from its full sign-off
# run, at the slow and fast corners in every mode
FLAT_TOP_RUN   ?= $(BUILD)/so/pilot_scanner_full
FLAT_BLOCK_RUN ?= $(BUILD)/so/matched_filter_full

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(CHECK_OUT)/flat_timing \
	  --top-run $(FLAT_TOP_RUN) --block-run $(FLAT_BLOCK_RUN) --jobs $(CHECK_THREADS)

FLAT_BAD = tests/cases/flat_timing_bad
flat_bad = $(PYTHON) scripts/flat_timing.py --out $(CHECK_OUT)/flat_timing_$(1) --top chain_top --instance u_block \
  --top-netlist $(FLAT_BAD)/chain_top.v --top-spef $(FLAT_BAD)/chain_top.spef --block-netlist $(FLAT_BAD)/chain_block.v \
  --block-spef $(FLAT_BAD)/$(3) --sdc func=$(FLAT_BAD)/$(2) --lib slow=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib fast=$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# ----------------------------------------------------------------------------
# Utilization of the placed chip
# ----------------------------------------------------------------------------

check-utilization:
	$(OPENROAD) -python -exit -threads $(CHECK_THREADS) scripts/check_utilization.py \
	  $(call results,pilot_scanner)/3_place.odb

# ----------------------------------------------------------------------------
# Main-clock insertion delay
# ----------------------------------------------------------------------------

# Both levels are timed on their final databases with sign-off's slow-corner
# parasitics, where the 3.5 ns target stands. The partition is held to its
# 1.1 ns share, derate included, and writes its figure for the chip, which
# adds it behind the partition's clock pin; so the partition runs first.
PARTITION_SHARE_NS  ?= 1.1
INSERTION_BLOCK_RUN ?= $(BUILD)/so/matched_filter_full
INSERTION_SPEF      := parasitics/slow_1p08V_125C.spef
PARTITION_INSERTION  = $(CHECK_OUT)/insertion_matched_filter.ns

check-insertion-matched_filter:
	@mkdir -p $(CHECK_OUT) && rm -f $(PARTITION_INSERTION)
	DATABASE=$(call results,matched_filter)/6_final.odb SPEF=$(INSERTION_BLOCK_RUN)/$(INSERTION_SPEF) \
	  SDC=constraints/matched_filter_func.sdc LIBS="$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	  LIMIT_NS=$(PARTITION_SHARE_NS) FIGURE=$(PARTITION_INSERTION) \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_insertion.tcl

check-insertion-pilot_scanner: check-insertion-matched_filter
	@test -s $(PARTITION_INSERTION) || \
	  { echo "FAIL check_insertion: no partition figure at $(PARTITION_INSERTION)"; exit 1; }
	DATABASE=$(CHIP_FINAL)/6_final.odb SPEF=$(SIGNOFF_OUT)/$(INSERTION_SPEF) \
	  SDC=constraints/pilot_scanner_func.sdc LIBS="$(slow_libs)" LIMIT_NS=3.5 \
	  BLOCK_LATENCY="u_matched_filter/clk $$(cat $(PARTITION_INSERTION))" \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_insertion.tcl

# ----------------------------------------------------------------------------
# DC current density of the supply grid
# ----------------------------------------------------------------------------

check-current-density:
	@test -n "$(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)" || \
	  { echo "FAIL check_current_density: no ir/*.current.csv under $(SIGNOFF_OUT)"; exit 1; }
	$(OPENROAD) -python -exit -threads $(CHECK_THREADS) scripts/check_current_density.py \
	  $(CHIP_FINAL)/6_final.odb $(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)

# ----------------------------------------------------------------------------
# Idle against sustained-search power
# ----------------------------------------------------------------------------

.PHONY: power-sim
power-sim:
	$(PYTHON) scripts/power_sim.py --netlist $(POWER_NETLIST) --threads 4 --simulate-only --out $(POWER_SIM_OUT)

# Root gates whose outputs must not toggle in the idle window, and the
# bounds of release 2.0: 3.0 mW idle, and 1.2's sustained search plus 2%
IDLE_GATES     ?= u_clock_reset/u_search_gate u_clock_reset/u_pn_gate u_clock_reset/u_capture_gate \
                  u_clock_reset/u_control_gate u_clock_reset/u_host_gate
IDLE_MAX_MW    ?= 3.0
SEARCH_MAX_MW  ?= 70.6

check-idle-power: $(if $(POWER_VCD),,power-sim)
	@test -f "$(POWER_SPEF)" -a -f "$(POWER_BLOCK_SPEF)" || \
	  { echo "FAIL check_idle_power: no parasitics at $(POWER_SPEF) and $(POWER_BLOCK_SPEF)"; exit 1; }
	$(PYTHON) scripts/check_idle_power.py --netlist $(POWER_NETLIST) --top pilot_scanner \
	  --clock clk 8.4771 --clock host_clk 20.0 --libs $(typ_libs) \
	  --spef $(POWER_SPEF) --block-spef u_matched_filter $(POWER_BLOCK_SPEF) \
	  $(if $(POWER_VCD),--vcd $(POWER_VCD),--idle-saif $(POWER_IDLE_SAIF) --search-saif $(POWER_SEARCH_SAIF) \
	    --capture-saif $(POWER_SIM_OUT)/capture.saif --capture-window $$(cat $(POWER_SIM_OUT)/capture.window)) \
	  --log $(POWER_LOG) --scope $(POWER_SCOPE) --gates $(IDLE_GATES) \
	  --idle-max-mw $(IDLE_MAX_MW) --search-max-mw $(SEARCH_MAX_MW) --out build/own_checks/idle_power

# Idle power by clock stage and unit, from the activity that power-sim left
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECK_OUT)
	@test -f "$(POWER_IDLE_SAIF)" -a -f "$(POWER_SPEF)" -a -f "$(POWER_BLOCK_SPEF)" || \
	  { echo "FAIL idle_power_breakdown: no $(POWER_IDLE_SAIF), $(POWER_SPEF) or $(POWER_BLOCK_SPEF)"; exit 1; }
	$(PYTHON) scripts/idle_power_breakdown.py --netlist $(POWER_NETLIST) --top pilot_scanner \
	  --clock clk 8.4771 --clock host_clk 20.0 --libs $(typ_libs) \
	  --spef $(POWER_SPEF) --block-spef u_matched_filter $(POWER_BLOCK_SPEF) \
	  --idle-saif $(POWER_IDLE_SAIF) --log $(POWER_LOG) --scope $(POWER_SCOPE) \
	  --out $(CHECK_OUT)/idle_power_breakdown > $(CHECK_OUT)/idle_power_breakdown.log 2>&1; \
	  status=$$?; cat $(CHECK_OUT)/idle_power_breakdown.log; exit $$status

# The chip's final netlist with one root gate's enable tied on, through the
# workload and the idle check, which must fail on that gate's edges. Each
# gate takes about 8 minutes of simulation at 4 threads and 2.5 minutes of
# the check.
IDLE_GATE_FAULTS ?= u_clock_reset/u_control_gate u_clock_reset/u_host_gate u_clock_reset/u_capture_gate
IDLE_GATE_OPEN   := $(CHECK_OUT)/idle_power_gate_open
GATE_BAD         := tests/cases/idle_power_bad

define gate_open_rule
check-idle-gate-open-$(notdir $(1)):
	@mkdir -p $(IDLE_GATE_OPEN)/$(notdir $(1))
	@test -f "$(POWER_SPEF)" -a -f "$(POWER_BLOCK_SPEF)" || \
	  { echo "FAIL idle_power_open_$(notdir $(1)): no parasitics at $(POWER_SPEF) and $(POWER_BLOCK_SPEF)"; exit 1; }
	@$(PYTHON) $(GATE_BAD)/hold_gate_open.py $(CHIP_FINAL)/6_final.v $(IDLE_GATE_OPEN)/$(notdir $(1))/pilot_scanner.v \
	  $(1) > $(IDLE_GATE_OPEN)/$(notdir $(1))/edit.log 2>&1 || \
	  { echo "FAIL idle_power_open_$(notdir $(1)): no copy"; cat $(IDLE_GATE_OPEN)/$(notdir $(1))/edit.log; exit 1; }
	@$(PYTHON) scripts/power_sim.py --netlist $(IDLE_GATE_OPEN)/$(notdir $(1))/pilot_scanner.v \
	  $(call results,matched_filter)/6_final.v --threads 4 --simulate-only --out $(IDLE_GATE_OPEN)/$(notdir $(1))/power_sim \
	  > $(IDLE_GATE_OPEN)/$(notdir $(1))/power_sim.log 2>&1 || \
	  { echo "FAIL idle_power_open_$(notdir $(1)): no workload run on the copy"; \
	    tail -3 $(IDLE_GATE_OPEN)/$(notdir $(1))/power_sim.log; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/check_idle_power.py --netlist $(IDLE_GATE_OPEN)/$(notdir $(1))/pilot_scanner.v \
	  $(call results,matched_filter)/6_final.v --top pilot_scanner --clock clk 8.4771 --clock host_clk 20.0 \
	  --libs $(typ_libs) --spef $(POWER_SPEF) --block-spef u_matched_filter $(POWER_BLOCK_SPEF) \
	  --idle-saif $(IDLE_GATE_OPEN)/$(notdir $(1))/power_sim/idle.saif \
	  --search-saif $(IDLE_GATE_OPEN)/$(notdir $(1))/power_sim/search.saif \
	  --log $(IDLE_GATE_OPEN)/$(notdir $(1))/power_sim/workload.log --scope $(POWER_SCOPE) --gates $(IDLE_GATES) \
	  --out $(IDLE_GATE_OPEN)/$(notdir $(1))/check,idle_power_open_$(notdir $(1)))
	@grep -q "^FAIL check_idle_power: $(1): [0-9]* edges" $(CHECK_OUT)/idle_power_open_$(notdir $(1)).log || \
	  { echo "FAIL idle_power_open_$(notdir $(1)): not failed on the edges of $(1)"; exit 1; }
endef
$(foreach gate,$(IDLE_GATE_FAULTS),$(eval $(call gate_open_rule,$(gate))))

.PHONY: check-idle-gates-bad
check-idle-gates-bad: $(foreach gate,$(IDLE_GATE_FAULTS),check-idle-gate-open-$(notdir $(gate)))

# ----------------------------------------------------------------------------
# Clock-gate enables
# ----------------------------------------------------------------------------

# Every register behind the control and host gates holds its value whenever
# its gate's enable is low, proved on the RTL
ENABLE_PROOF_GATES ?= u_control_gate u_host_gate

.PHONY: check-enable-proof
check-enable-proof:
	$(PYTHON) scripts/enable_proof.py --out $(CHECK_OUT)/enable_proof --jobs 2 $(ENABLE_PROOF_GATES)

# ----------------------------------------------------------------------------
# Lockstep of the current RTL against release 1.2
# ----------------------------------------------------------------------------

# Every bench run with release 1.2's RTL from its commit beside rtl/, every
# output pin compared at every clock edge, IDENT's revision and check bytes
# aside. The bad case drops search control's term from the control gate's
# enable, and must fail on a pin.
LOCKSTEP_RELEASE ?= 7448a52
LOCKSTEP_BAD     := tests/cases/lockstep_bad/control_enable_search.patch
# A high phase one cycle longer in every period, which the converter
# clock's set-aside at a core reset must not hide
LOCKSTEP_BAD_CLOCK := tests/cases/lockstep_bad/converter_phase_long.patch

.PHONY: check-lockstep check-lockstep-bad-case

check-lockstep:
	$(PYTHON) scripts/lockstep.py --release $(LOCKSTEP_RELEASE) --threads $(CHECK_THREADS) --out $(CHECK_OUT)/lockstep

check-lockstep-bad-case:
	@mkdir -p $(CHECK_OUT)
	@$(call expect_fail,$(PYTHON) scripts/lockstep.py --release $(LOCKSTEP_RELEASE) --threads $(CHECK_THREADS) \
	  --patch $(LOCKSTEP_BAD) --out $(CHECK_OUT)/lockstep_bad,lockstep_bad)
	@grep -q "^FAIL .*: LOCKSTEP DIFF at " $(CHECK_OUT)/lockstep_bad.log || \
	  { echo "FAIL lockstep_bad: no pin difference seen"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/lockstep.py --release $(LOCKSTEP_RELEASE) --threads $(CHECK_THREADS) \
	  --patch $(LOCKSTEP_BAD_CLOCK) --out $(CHECK_OUT)/lockstep_bad_clock,lockstep_bad_clock)
	@grep -q "^FAIL .*: LOCKSTEP DIFF at .*pin u_dual_adc.clk: current 0x1, reference 0x0" $(CHECK_OUT)/lockstep_bad_clock.log || \
	  { echo "FAIL lockstep_bad_clock: no converter clock difference seen"; exit 1; }

# ----------------------------------------------------------------------------
# Converter drop-in
# ----------------------------------------------------------------------------

# A stand-in of the converter drawn from its abstract replaces the empty
# abstract in the sealed GDS, and the kit's deck runs on the window around
# it; the pads' routes to its pins are traced in the database.
check-converter-dropin:
	$(OPENROAD) -python -exit scripts/converter_dropin.py --database $(CHIP_FINAL)/6_final.odb \
	  --gds $(CHIP_FINAL)/6_final_sealed.gds --lef views/dual_adc.lef --out $(CHECK_OUT)/converter_dropin

# ----------------------------------------------------------------------------
# Antennas under the strict reading
# ----------------------------------------------------------------------------

# The kit's antenna deck without its credit for a driver that only higher
# metal joins, on the sealed chip, so that a metal change that lands a long
# wire on an old gate is seen. One thread takes over half an hour.
.PHONY: check-antenna-strict
check-antenna-strict:
	$(PYTHON) scripts/check_antenna_strict.py --gds $(SEALED_GDS) --top pilot_scanner \
	  --out $(CHECK_OUT)/antenna_strict --threads 1

# ----------------------------------------------------------------------------
# TopMetal2 space beside a wide line
# ----------------------------------------------------------------------------

# The kit's recommended rule TM2.bR on the sealed chip, which sign-off's DRC
# does not run. Its bad case holds two wide lines 3 um apart, which must fail,
# and two pairs that meet the rule.
check-recommended:
	$(PYTHON) scripts/check_recommended.py --gds $(SEALED_GDS) --top pilot_scanner --out $(CHECK_OUT)/recommended

check-recommended-bad-case:
	@mkdir -p $(CHECK_OUT)
	@$(PYTHON) tests/cases/recommended_bad/make_gds.py $(CHECK_OUT)/recommended_bad.gds \
	  > $(CHECK_OUT)/recommended_gds.log 2>&1 || { echo "FAIL recommended_bad: no GDS"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/check_recommended.py --gds $(CHECK_OUT)/recommended_bad.gds \
	  --top recommended_bad,recommended_bad)
	@test "$$(grep -c '^FAIL check_recommended' $(CHECK_OUT)/recommended_bad.log)" = 1 && \
	  grep -q "^FAIL check_recommended: TM2.bR at (30.00, 11.50), space 3.00 um" $(CHECK_OUT)/recommended_bad.log || \
	  { echo "FAIL recommended_bad: not failed on the wide pair 3 um apart alone"; exit 1; }

# ----------------------------------------------------------------------------
# Bad cases: each check must fail on its own (expect_fail and expect_pass are
# defined at the top of this file)
# ----------------------------------------------------------------------------

# The build's partition GDS, copied with new cell names and one instance
# flattened, then with one Activ or one Metal2 shape moved by 0.1 um
ECO_START_BAD  := $(CHECK_OUT)/eco_start_bad
ECO_START_GDS  := $(call results,matched_filter)/6_final.gds
eco_start_edit = $(PYTHON) tests/cases/eco_start_bad/edit_gds.py $(ECO_START_GDS) $(ECO_START_BAD)/$(1).gds $(2) \
                   > $(ECO_START_BAD)/$(1).log 2>&1 || { echo "FAIL eco_start_$(1): no copy"; tail -3 $(ECO_START_BAD)/$(1).log; exit 1; }
eco_start_bad  = $(call eco_start,compare --record $(ECO_START_BAD)/record.txt $(1),$(2))

# The patch step's bad cases take the routed chip that a change would start
# from: the rebuilt base of a change, or this build's chip.
ECO_PATCH_BASE ?= $(if $(filter eco,$(CHIP_VARIANT)),$(BASE_CHIP),$(CHIP_FINAL))/6_final.odb

# A small netlist whose search gate is held open: the idle ratio passes and
# the edges at the gate's output alone must fail it; then a gate output left
# out of the dump, a gate that the netlist lacks, and an idle bound below
# the netlist's figure
gate_bad = $(PYTHON) scripts/check_idle_power.py --netlist $(GATE_BAD)/gate_held.v --top gate_held \
  --clock clk 8.477 --libs $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --vcd $(CHECK_OUT)/$(1) \
  --log $(GATE_BAD)/gate_held_output.txt --scope tb/dut --gates $(2) --out $(CHECK_OUT)/$(3)

check-own-bad-cases:
	@mkdir -p $(CHECK_OUT)
	@$(call expect_fail,$(PYTHON) scripts/reset_xcheck.py \
	  --replace tests/cases/reset_xcheck_bad/link_transmitter.sv --out build/own_checks/reset_xcheck_bad,reset_xcheck_bad)
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_utilization.py \
	  tests/cases/utilization_bad.def,utilization_bad)
	@$(call expect_fail,env DATABASE=tests/cases/insertion_bad/chain.def LEFS="$(PLATFORM_LEFS)" \
	  SDC=tests/cases/insertion_bad/chain.sdc LIBS=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  LIMIT_NS=3.5 $(OPENROAD) -no_init -exit scripts/check_insertion.tcl,insertion_bad)
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_current_density.py \
	  tests/cases/current_density_bad/grid.def tests/cases/current_density_bad/VDD.current.csv,current_density_bad)
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_current_density.py \
	  tests/cases/current_density_bad/grid.def tests/cases/current_density_bad/unmatched/VDD.current.csv,current_density_unmatched)
	@$(PYTHON) tests/cases/antenna_strict_bad/make_gds.py $(CHECK_OUT)/antenna_strict_bad.gds \
	  > $(CHECK_OUT)/antenna_strict_gds.log 2>&1 || { echo "FAIL antenna_strict_bad: no GDS"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/check_antenna_strict.py --gds $(CHECK_OUT)/antenna_strict_bad.gds \
	  --top antenna_strict_bad --out $(CHECK_OUT)/antenna_strict_bad,antenna_strict_bad)
	@grep -q "^FAIL check_antenna_strict: Ant.b_Metal1 at (0.50, 0.50) ratio" $(CHECK_OUT)/antenna_strict_bad.log && \
	  grep -q "^Ant.b_Metal1 *( *0.50, *20.50) .*stands" $(CHECK_OUT)/antenna_strict_bad.log || \
	  { echo "FAIL antenna_strict_bad: not failed on the long Metal1 alone"; exit 1; }
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/converter_dropin.py \
	  --database tests/cases/converter_dropin_bad/corner.def --gds tests/cases/converter_dropin_bad/corner.def \
	  --lef tests/cases/converter_dropin_bad/dual_adc_moved.lef --lefs $(PLATFORM_LEFS) $(PLATFORM)/lef/sg13g2_io.lef \
	  --out $(CHECK_OUT)/converter_dropin_bad,converter_dropin_bad)
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/pad_list.py --database tests/cases/pad_list_bad/ring.def \
	  --out $(CHECK_OUT)/pad_list_bad.rst,pad_list_bad)
	@$(call expect_fail,$(PYTHON) scripts/instrument_summary.py --run tests/cases/instrument_summary_bad/run \
	  --own tests/cases/instrument_summary_bad/own_checks --own-log tests/cases/instrument_summary_bad/own_checks_output.txt \
	  --out $(CHECK_OUT)/instrument_summary_bad/summary.rst,instrument_summary_bad)
	@$(foreach case,$(SCAN_SHIFT_BAD),$(call expect_fail,$(PYTHON) scripts/scan_shift.py \
	  --chip tests/cases/scan_shift_bad/$(case).v --partition tests/cases/scan_shift_bad/matched_filter.v \
	  --out build/own_checks/scan_shift_$(case),scan_shift_$(case));)
	@$(call expect_fail,$(call flat_bad,tight,chain_tight.sdc,chain_block.spef),flat_timing_tight)
	@$(call expect_fail,$(call flat_bad,stale,chain_func.sdc,chain_block_stale.spef),flat_timing_stale)
	@$(call expect_fail,$(call flat_bad,open,chain_open.sdc,chain_block.spef),flat_timing_open)
	@$(call expect_fail,$(PYTHON) scripts/power_sim.py --netlist tests/cases/power_sim_bad/pilot_scanner.v \
	  --simulate-only --out build/own_checks/power_sim_bad,power_sim_bad)
	@$(call expect_fail,$(PYTHON) scripts/check_idle_power.py --netlist tests/cases/idle_power_bad/toggle.v \
	  --top toggle --clock clk 8.4771 \
	  --libs $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --vcd tests/cases/idle_power_bad/toggle.vcd \
	  --log tests/cases/idle_power_bad/workload_output.txt --scope tb/dut --out build/own_checks/idle_power_bad,idle_power_bad)
	@$(call expect_fail,$(PYTHON) scripts/enable_proof.py --patch tests/cases/enable_proof_bad/control_enable_link.patch \
	  --out $(CHECK_OUT)/enable_proof_control_bad --timeout 240 u_control_gate,enable_proof_control_bad)
	@grep -q "^ *FAIL  u_packet_unit\.u_packet_parser\." $(CHECK_OUT)/enable_proof_control_bad.log || \
	  { echo "FAIL enable_proof_control_bad: no register of the parser named"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/enable_proof.py --patch tests/cases/enable_proof_bad/host_enable_transmitter.patch \
	  --out $(CHECK_OUT)/enable_proof_host_bad --timeout 240 u_host_gate,enable_proof_host_bad)
	@grep -q "^ *FAIL  u_packet_unit\.u_link_transmitter\.tx_valid " $(CHECK_OUT)/enable_proof_host_bad.log || \
	  { echo "FAIL enable_proof_host_bad: the transmitter's valid is not named"; exit 1; }
	@$(PYTHON) $(GATE_BAD)/gate_held_vcd.py $(CHECK_OUT)/gate_held.vcd
	@$(PYTHON) $(GATE_BAD)/gate_held_vcd.py $(CHECK_OUT)/gate_unrecorded.vcd --omit u_clock_reset/u_pn_gate/clk_out
	@$(call expect_fail,$(call gate_bad,gate_held.vcd,u_clock_reset/u_search_gate u_clock_reset/u_pn_gate,idle_power_gate_held),idle_power_gate_held)
	@grep -q "^FAIL check_idle_power: u_clock_reset/u_search_gate: [0-9]* edges" $(CHECK_OUT)/idle_power_gate_held.log && \
	  ! grep -q "^FAIL check_idle_power: u_clock_reset/u_pn_gate\|^FAIL check_idle_power: idle standard-cell" \
	  $(CHECK_OUT)/idle_power_gate_held.log || { echo "FAIL idle_power_gate_held: not failed on the held gate alone"; exit 1; }
	@$(call expect_fail,$(call gate_bad,gate_unrecorded.vcd,u_clock_reset/u_pn_gate,idle_power_gate_unrecorded),idle_power_gate_unrecorded)
	@grep -q "^FAIL check_idle_power: u_clock_reset/u_pn_gate: the output net .* is not in" \
	  $(CHECK_OUT)/idle_power_gate_unrecorded.log || { echo "FAIL idle_power_gate_unrecorded: not failed on the missing net"; exit 1; }
	@$(call expect_fail,$(call gate_bad,gate_held.vcd,u_clock_reset/u_control_gate,idle_power_gate_unknown),idle_power_gate_unknown)
	@grep -q "^FAIL check_idle_power: u_clock_reset/u_control_gate: 0 clock gate cells" \
	  $(CHECK_OUT)/idle_power_gate_unknown.log || { echo "FAIL idle_power_gate_unknown: not failed on the missing gate"; exit 1; }
	@$(call expect_fail,$(call gate_bad,gate_held.vcd,u_clock_reset/u_pn_gate,idle_power_over_bound) --idle-max-mw 0.01,idle_power_over_bound)
	@grep -q "^FAIL check_idle_power: idle standard-cell power is [0-9.]* mW, over 0.01 mW" $(CHECK_OUT)/idle_power_over_bound.log && \
	  [ $$(grep -c "^FAIL" $(CHECK_OUT)/idle_power_over_bound.log) -eq 1 ] || \
	  { echo "FAIL idle_power_over_bound: not failed on the idle bound alone"; exit 1; }
	@$(foreach case,$(basename $(notdir $(wildcard tests/cases/spares_bad/*.def))),$(call expect_fail,$(OPENROAD) -python -exit \
	  scripts/check_spares.py tests/cases/spares_bad/$(case).def,spares_$(case));)
	@DATABASE=$(call results,matched_filter)/6_final.odb OUT=$(CHECK_OUT)/spares_untouched.odb \
	  $(OPENROAD) -no_init -exit tests/cases/spares_bad/untouched.tcl > $(CHECK_OUT)/spares_untouched_copy.log 2>&1 || \
	  { echo "FAIL spares_untouched: no copy"; tail -3 $(CHECK_OUT)/spares_untouched_copy.log; exit 1; }
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_spares.py $(CHECK_OUT)/spares_untouched.odb,spares_untouched)
	$(if $(SPARES_USED),@sed 1d $(SPARES_USED) > $(CHECK_OUT)/spares_used_short.txt)
	$(if $(SPARES_USED),@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_spares.py $(CHIP_FINAL)/6_final.odb \
	  $(CHECK_OUT)/spares_used_short.txt,spares_unlisted))
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_spares.py $(CHIP_FINAL)/6_final.odb \
	  tests/cases/spares_bad/named_unused.txt,spares_named_unused)
	@grep -q "^  spare_0_nand2_0 is named as used but is still tied and open" $(CHECK_OUT)/spares_named_unused.log || \
	  { echo "FAIL spares_named_unused: not failed on the spare named as used"; exit 1; }
	@$(foreach case,new_cell too_many,$(call expect_fail,$(OPENROAD) -python -exit eco/apply_patch.py \
	  $(ECO_PATCH_BASE) tests/cases/eco_bad/$(case).json $(CHECK_OUT)/eco_patch_$(case).odb \
	  $(CHECK_OUT)/eco_patch_$(case),eco_patch_$(case));)
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_revision.py tests/cases/revision_bad/pairs.def $(REVISION),revision_pairs)
	@$(OPENROAD) -python -exit tests/cases/revision_bad/damage.py $(CHIP_FINAL)/6_final.odb \
	  $(CHECK_OUT)/revision_damaged.odb > $(CHECK_OUT)/revision_damage.log 2>&1 || \
	  { echo "FAIL revision_damaged: no copy"; tail -3 $(CHECK_OUT)/revision_damage.log; exit 1; }
	@$(call expect_fail,$(OPENROAD) -python -exit scripts/check_revision.py $(CHECK_OUT)/revision_damaged.odb $(REVISION),revision_damaged)
	@mkdir -p $(ECO_START_BAD)
	@$(call eco_start,record --out $(ECO_START_BAD)/record.txt,$(NUM_CORES)) --partition $(ECO_START_GDS) \
	  --chip $(SEALED_GDS) > $(ECO_START_BAD)/record.log 2>&1 || \
	  { echo "FAIL eco_start_record: no record of the build"; tail -3 $(ECO_START_BAD)/record.log; exit 1; }
	@$(call eco_start_edit,copy,)
	@$(call eco_start_edit,base,--move 1/0)
	@$(call eco_start_edit,metal,--move 10/0)
	@sed 's/^tool openroad .*/tool openroad 0.0/' $(ECO_START_BAD)/record.txt > $(ECO_START_BAD)/other_tools.txt
	@$(call expect_pass,$(call eco_start_bad,--partition $(ECO_START_BAD)/copy.gds --chip $(SEALED_GDS),$(NUM_CORES)),eco_start_copy,^partition: [0-9]* base layers match. 0 differ; [0-9]* metal layers match. 0 differ,every layer of a renamed copy matches)
	@$(call expect_pass,$(call eco_start_bad,--partition $(ECO_START_BAD)/metal.gds --chip $(SEALED_GDS),$(NUM_CORES)),eco_start_metal,^DIFF metal partition layer 10/0,a moved Metal2 shape is reported and passes)
	@$(call expect_fail,$(call eco_start_bad,--partition $(ECO_START_BAD)/base.gds --chip $(SEALED_GDS),$(NUM_CORES)),eco_start_base)
	@$(call expect_fail,$(call eco_start_bad,--partition $(ECO_START_GDS) --chip $(SEALED_GDS),$(shell expr $(NUM_CORES) + 1)),eco_start_threads)
	@$(call expect_fail,$(call eco_start_bad,--against $(ECO_START_BAD)/other_tools.txt,$(NUM_CORES)),eco_start_tools)
	@$(call expect_fail,$(call eco_start_bad,--against $(ECO_START_BAD)/record.txt --layer-map tests/cases/eco_start_bad/layer_map_via1.map,$(NUM_CORES)),eco_start_layer_map)
