# ----------------------------------------------------------------------------
# pilot_scanner.toml  Sign-off configuration of the chip
# ----------------------------------------------------------------------------

include = "signoff/pilot_scanner.limits.toml"
design  = "designs/pilot_scanner.json"
patience = 4

[files]
synth = "build/pilot_scanner/results/ihp-sg13g2/pilot_scanner/base/1_synth.v"
odb   = "build/pilot_scanner/results/ihp-sg13g2/pilot_scanner/base/6_final.odb"
gds   = "build/pilot_scanner/results/ihp-sg13g2/pilot_scanner/base/6_final.gds"

# ----------------------------------------------------------------------------
# Corners: the kit's, with the pad library beside the cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name  = "dual_adc"
lef   = "views/dual_adc.lef"
lib   = { slow = "views/dual_adc_slow.lib", typical = "views/dual_adc_typ.lib", fast = "views/dual_adc_fast.lib" }
model = ["tb/dual_adc_model.sv"]

[[macro]]
name = "matched_filter"
lef  = "build/matched_filter/results/ihp-sg13g2/matched_filter/base/matched_filter.lef"
gds  = "build/matched_filter/results/ihp-sg13g2/matched_filter/base/6_final.gds"
lib  = { slow = "build/matched_filter/abstract/slow/matched_filter.lib", typical = "build/matched_filter/abstract/typ/matched_filter.lib", fast = "build/matched_filter/abstract/fast/matched_filter.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pilot_scanner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pilot_scanner_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "search_start_ns"
to_ns    = "search_end_ns"

# ----------------------------------------------------------------------------
# Analog ports
# ----------------------------------------------------------------------------

[[timing.analog_port]]
name   = ["adc_vin_i_p", "adc_vin_i_n", "adc_vin_q_p", "adc_vin_q_n", "adc_vref_p", "adc_vref_n", "adc_avdd*", "adc_avss*"]
reason = "the converter's inputs, reference and own supplies go straight from their analog pads to the converter and carry no digital timing"
