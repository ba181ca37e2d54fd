# ----------------------------------------------------------------------------
# matched_filter.toml  Sign-off configuration of the filter partition
# ----------------------------------------------------------------------------

include = "signoff/matched_filter.limits.toml"
design  = "designs/matched_filter.json"

[files]
synth = "build/matched_filter/results/ihp-sg13g2/matched_filter/base/1_2_yosys.v"
odb   = "build/matched_filter/results/ihp-sg13g2/matched_filter/base/6_final.odb"
gds   = "build/matched_filter/results/ihp-sg13g2/matched_filter/base/6_final.gds"

# No [frozen] table. Release 2.0 builds the partition from this commit, as
# release 1.1 did, and no run of it rebuilds an earlier release to start a
# compare from. The partition's sources are those of release 1.1, and make
# signoff holds every layer of its GDS to release 1.2's record
# (check-partition-unchanged).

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
# Macros seen by the chip bench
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

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/matched_filter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/matched_filter_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the two scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides, so half the period is left to the
# top's wiring and half to the partition's own.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.3, 4.239]
output_ns = [0.0, 4.239]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.3, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0
