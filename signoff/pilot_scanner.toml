# ----------------------------------------------------------------------------
# pilot_scanner.toml  Sign-off configuration of the chip
# ----------------------------------------------------------------------------

include = "signoff/pilot_scanner.limits.toml"
design  = "designs/pilot_scanner$cases.json"
patience = 4

# The flow's work folder; -D work=... judges another build of the same
# sources. Release 2.0 builds the chip from its RTL on every layer, the base
# variant; -D variant=eco judges a metal-only change of it, whose own
# configuration then gives its [frozen] table.
[vars]
work    = "build/pilot_scanner"
variant = "base"

# -D cases=_gating takes the chip's second design description, whose bench
# runs the idle and reset cases of release 2.0, for --only bench,gatesim.
cases   = ""

[files]
synth = "$work/results/ihp-sg13g2/pilot_scanner/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/pilot_scanner/$variant/6_final.odb"
gds   = "$work/results/ihp-sg13g2/pilot_scanner/$variant/6_final_sealed.gds"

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

[[mode]]
name = "capture"
sdc  = ["constraints/pilot_scanner_capture.sdc"]

# The capture cycle runs at the test clock of shift mode.
[[timing.clock]]
name      = ["clk"]
modes     = ["capture"]
period_ns = 40.0

# Pins in capture mode take the budgets of shift, at the same test clock.
[[timing.port]]
name      = ["*"]
modes     = ["capture"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 20.0]

# The board's 10 pF lies above the output pads' own Liberty limits, inside
# the range of their tables.
[[timing.macro_pin]]
name   = ["u_pad_host_tx_data_*/pad", "u_pad_host_tx_valid/pad", "u_pad_host_rx_ready/pad", "u_pad_scan_out_*/pad"]
reason = "the outside pins of the output pads drive the board's 10 pF, which their tables cover and their Liberty limits do not"

# ----------------------------------------------------------------------------
# Bench runs beyond the design description's twelve
# ----------------------------------------------------------------------------

# The locked bench reads the idle and reset cases of release 2.0 from case
# files of their own. signoff runs these for coverage and mutants; bench
# and gatesim judge them through the second design description.
[[extra_bench]]
top      = "pilot_scanner_tb"
files    = ["tb/pilot_scanner_tb_pkg.sv", "tb/pilot_scanner_tb.sv"]
plusargs = ["+test=idle_link +seed=13",
            "+test=capture_idle +seed=14",
            "+test=power_up +seed=15 +verilator+rand+reset+2",
            "+test=reset_cycles +seed=16 +verilator+rand+reset+2",
            "+test=host_clear +seed=17",
            "+test=host_clear +seed=19 +verilator+rand+reset+2",
            "+test=strobe_idle +seed=18"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace plain ones at the floorplan and the four chains are stitched after global placement; chains 0 and 1 run through the partition's chains and end on the test-mode gates of the RTL, chains 2 and 3 get their own gates ahead of the scan_out pads"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one clock branch to another, open while the launching branch's clock is low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "search_start_ns"
to_ns    = "search_end_ns"

# The converter's supplies are fed only at its own analog pads, at the inner
# end of each pad's strap (flow/pilot_scanner/pdn.tcl).
sources.pad_adc_avdd = [["Metal3", 697.6, 321.0], ["Metal3", 321.0, 617.6]]
sources.pad_adc_avss = [["Metal3", 321.0, 537.6], ["Metal3", 321.0, 697.6]]

# ----------------------------------------------------------------------------
# Analog ports
# ----------------------------------------------------------------------------

[[timing.analog_port]]
name   = ["adc_vin_i_p", "adc_vin_i_n", "adc_vin_q_p", "adc_vin_q_n", "adc_vref_p", "adc_vref_n", "adc_avdd*", "adc_avss*"]
reason = "the converter's inputs, reference and own supplies go straight from their analog pads to the converter and carry no digital timing"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["gps_strobe"]
to     = ["u_clock_reset.u_strobe_sync.g_bit[*].g_stage[*].u_flop"]
reason = "the GPS strobe is asynchronous and enters through the two-stage strobe synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["host_rst_n"]
to     = ["u_clock_reset.u_host_clear_sync.g_bit[*].g_stage[*].u_flop"]
reason = "the host reset reaches the clk side of the link only as a synchronous clear, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet_unit.u_rx_fifo.rd_binary[4]", "u_packet_unit.u_rx_fifo.rd_gray", "u_packet_unit.u_rx_fifo.wr_binary[4]", "u_packet_unit.u_rx_fifo.wr_gray", "u_packet_unit.u_tx_fifo.rd_binary[4]", "u_packet_unit.u_tx_fifo.rd_gray", "u_packet_unit.u_tx_fifo.wr_binary[4]", "u_packet_unit.u_tx_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, whose top bit is shared with the binary count, cross through the pointer synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.g_bit[*].g_stage[*].u_flop", "u_clock_reset.u_host_reset_sync.g_bit[*].g_stage[*].u_flop"]
reason = "the chip reset is asserted asynchronously and released through the core and host reset synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["host_rst_n"]
to     = ["u_clock_reset.u_host_reset_sync.g_bit[*].g_stage[*].u_flop"]
reason = "the host reset is asserted asynchronously and released through the host reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["capture"]
from   = ["host_rst_n"]
to     = ["u_clock_reset.u_host_reset_sync.g_bit[*].g_stage[*].u_flop"]
reason = "in capture the host branch runs from clk and the host reset still enters through its own synchronizer, whose output the test reset mux then bypasses"

[[crossing]]
scheme = "qualified"
from   = ["u_packet_unit.u_rx_fifo.storage", "u_packet_unit.u_tx_fifo.storage"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and are held until the synchronized read pointer frees them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_packet_unit.u_packet_parser.link_open"]
to     = ["u_packet_unit.u_link_receiver.u_open_sync.g_bit[*].g_stage[*].u_flop"]
reason = "the parser's link-open level reaches the host side through a two-stage synchronizer, which lets host_rx_ready rise"

# ----------------------------------------------------------------------------
# Faults of the strobe seen flag
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/strobe_seen_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/strobe_seen_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/strobe_seen_same_cycle.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of a strobe at the counter's zero
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/strobe_zero_jump.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/strobe_zero_unseen.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/strobe_zero_neighbour.patch"
fails = "bench"
