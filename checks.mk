# ----------------------------------------------------------------------------
# checks.mk  Project checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECK_OUT     := $(BUILD)/own_checks
CHECK_THREADS ?= 2
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_NAMES    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# A full sign-off run of the chip, whose ir folder holds the solved currents
SIGNOFF_OUT   ?= $(BUILD)/so/pilot_scanner_full

# The workload's run on the chip's netlist, for idle power: the chip's and the
# partition's netlists, the run's output with its FIGURE lines, and either one
# dump of the run or a SAIF file for each window
POWER_NETLIST     ?=
POWER_SPEF        ?=
POWER_LOG         ?=
POWER_VCD         ?=
POWER_IDLE_SAIF   ?=
POWER_SEARCH_SAIF ?=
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

# The latest database after the clock tree
after_tree = $(firstword $(wildcard $(call results,$(1))/6_final.odb $(call results,$(1))/4_cts.odb) \
               $(call results,$(1))/4_cts.odb)
spef_of    = $(if $(filter %6_final.odb,$(call after_tree,$(1))),$(wildcard $(call results,$(1))/6_final.spef))

.PHONY: check-own check-reset-xcheck check-utilization check-current-density check-idle-power \
        check-insertion-matched_filter check-insertion-pilot_scanner check-own-bad-cases

check-own: check-reset-xcheck check-utilization check-insertion-matched_filter check-insertion-pilot_scanner \
           check-current-density check-idle-power

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

check-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --out build/own_checks/reset_xcheck

# ----------------------------------------------------------------------------
# Utilization of the placed chip
# ----------------------------------------------------------------------------

check-utilization:
	$(OPENROAD) -python -exit -threads $(CHECK_THREADS) scripts/check_utilization.py \
	  $(call results,pilot_scanner)/3_place.odb

# ----------------------------------------------------------------------------
# Main-clock insertion delay
# ----------------------------------------------------------------------------

# The partition is held to its share of the chip's 3.5 ns, and the chip adds
# the partition's own figure behind its clock pin.
PARTITION_INSERTION_NS ?= 1.0

check-insertion-matched_filter:
	DATABASE=$(call after_tree,matched_filter) SPEF="$(call spef_of,matched_filter)" \
	  SDC=constraints/matched_filter_func.sdc LIBS="$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
	  LIMIT_NS=$(PARTITION_INSERTION_NS) \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_insertion.tcl

check-insertion-pilot_scanner:
	DATABASE=$(call after_tree,pilot_scanner) SPEF="$(call spef_of,pilot_scanner)" \
	  SDC=constraints/pilot_scanner_func.sdc LIBS="$(slow_libs)" LIMIT_NS=3.5 \
	  BLOCK_LATENCY="u_matched_filter/clk $(PARTITION_INSERTION_NS)" \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_insertion.tcl

# ----------------------------------------------------------------------------
# DC current density of the supply grid
# ----------------------------------------------------------------------------

check-current-density:
	@test -n "$(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)" || \
	  { echo "FAIL check_current_density: no ir/*.current.csv under $(SIGNOFF_OUT)"; exit 1; }
	$(OPENROAD) -python -exit -threads $(CHECK_THREADS) scripts/check_current_density.py \
	  $(call results,pilot_scanner)/6_final.odb $(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)

# ----------------------------------------------------------------------------
# Idle against sustained-search power
# ----------------------------------------------------------------------------

check-idle-power:
	@test -n "$(POWER_NETLIST)" -a -n "$(POWER_LOG)" -a -n "$(POWER_VCD)$(POWER_IDLE_SAIF)" || \
	  { echo "FAIL check_idle_power: give POWER_NETLIST, POWER_LOG and the activity of the workload's netlist run"; exit 1; }
	$(PYTHON) scripts/check_idle_power.py --netlist $(POWER_NETLIST) --top pilot_scanner \
	  --clock clk 8.4771 --clock host_clk 20.0 --libs $(typ_libs) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  $(if $(POWER_VCD),--vcd $(POWER_VCD),--idle-saif $(POWER_IDLE_SAIF) --search-saif $(POWER_SEARCH_SAIF)) \
	  --log $(POWER_LOG) --scope $(POWER_SCOPE) --out build/own_checks/idle_power

# ----------------------------------------------------------------------------
# Bad cases: each check must fail on its own
# ----------------------------------------------------------------------------

expect_fail = { if $(1) > $(CHECK_OUT)/$(2).log 2>&1; then echo "FAIL $(2): passed a bad case"; exit 1; fi; \
                grep "^FAIL" $(CHECK_OUT)/$(2).log | head -3; echo "PASS $(2): the bad case fails"; }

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
	@$(call expect_fail,$(PYTHON) scripts/check_idle_power.py --netlist tests/cases/idle_power_bad/toggle.v \
	  --top toggle --clock clk 8.4771 \
	  --libs $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --vcd tests/cases/idle_power_bad/toggle.vcd \
	  --log tests/cases/idle_power_bad/workload_output.txt --scope tb/dut --out build/own_checks/idle_power_bad,idle_power_bad)
