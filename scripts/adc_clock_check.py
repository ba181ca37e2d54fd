#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# adc_clock_check.py  Converter clock phases across resets and test exit
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
RUN_TIMEOUT_S = 120

# Kit models for the cells and macros that the RTL instantiates
KIT_MODELS = [
    PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    PDK / "sg13g2_io/verilog/sg13g2_io.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]

# clock_reset and its wrappers
DESIGN_FILES = [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_reset.sv",
]

SUMMARY_COUNTS = re.compile(r"ADC_CLOCK summary: (\d+) of (\d+) cases, (\d+) of (\d+) high phases, "
                            r"(\d+) of (\d+) low phases")
SUMMARY_WIDTHS = re.compile(r"ADC_CLOCK summary: shortest high ([\d.]+) ns.*, (\d+) faults")
SHOWN_FAULTS = 20


def fail(text):
    print(f"FAIL adc_clock: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", default="tests/adc_clock_tb.sv")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the design's file of the same name")
    parser.add_argument("--skip-deposit", action="store_true",
                        help="leave out the test-mode exit, whose deposits need the divider's register names")
    parser.add_argument("--out", default="build/own_checks/adc_clock")
    args = parser.parse_args()

    # Tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    replaced = {pathlib.Path(name).name: ROOT / name for name in args.replace}
    sources = [replaced.pop(pathlib.Path(name).name, ROOT / name) for name in DESIGN_FILES]
    if replaced:
        fail(f"no design file to replace by {', '.join(sorted(replaced))}")
    bench = ROOT / args.bench
    missing = [str(path) for path in KIT_MODELS + sources + [bench] if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Build
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    image = out / "adc_clock.vvp"
    defines = ["-DADC_CLOCK_NO_DEPOSIT"] if args.skip_deposit else []
    build = ["iverilog", "-g2012", *defines, "-o", str(image), "-s", "adc_clock_tb",
             *map(str, KIT_MODELS), *map(str, sources), str(bench)]
    if image.exists():
        image.unlink()
    result = subprocess.run(build, capture_output=True, text=True, cwd=ROOT)
    (out / "build.log").write_text(" ".join(build) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[-40:]))
        fail(f"iverilog stopped with code {result.returncode}, see {out / 'build.log'}")

    # Icarus 12 leaves the delayed inputs of the kit's flip-flops and clock
    # gates undriven, so every register would stay unknown
    if "will not be driven" in result.stderr:
        fail(f"iverilog {shutil.which('iverilog')} leaves the kit cells' delayed inputs undriven, "
             f"see {out / 'build.log'}")

    # Run
    plusargs = ["+no_deposit"] if args.skip_deposit else []
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                                cwd=ROOT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {RUN_TIMEOUT_S} s")
    (out / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("ADC_CLOCK")]
    faults = [line for line in lines if line.startswith("ADC_CLOCK FAIL")]
    summary = [line for line in lines if line.startswith("ADC_CLOCK summary")]
    for line in faults[:SHOWN_FAULTS] + summary:
        print(line)
    if len(faults) > SHOWN_FAULTS:
        print(f"... {len(faults) - SHOWN_FAULTS} more FAIL lines in {out / 'run.log'}")
    if result.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}")
    if not lines:
        fail("the bench gave no verdict")
    counts = next((SUMMARY_COUNTS.match(line) for line in summary if SUMMARY_COUNTS.match(line)), None)
    widths = next((SUMMARY_WIDTHS.match(line) for line in summary if SUMMARY_WIDTHS.match(line)), None)
    if lines[-1] != "ADC_CLOCK PASS":
        if widths is not None and int(widths.group(2)) > 0:
            fail(f"{widths.group(2)} faults, shortest high {widths.group(1)} ns, see {out / 'run.log'}")
        fail(f"the bench gave no final PASS line, see {out / 'run.log'}")

    # Counts from the bench's summary
    if counts is None or widths is None:
        fail("the bench's summary is missing")
    cases, planned_cases, highs, planned_highs, lows, planned_lows = map(int, counts.groups())
    if cases == 0 or highs == 0 or (cases, highs, lows) != (planned_cases, planned_highs, planned_lows):
        fail(f"{cases} of {planned_cases} cases and {highs + lows} of {planned_highs + planned_lows} phases measured")
    left_out = " (test-mode exit left out)" if args.skip_deposit else ""
    print(f"PASS adc_clock{left_out}: {cases} cases, {highs + lows} phases, shortest high {widths.group(1)} ns")


if __name__ == "__main__":
    main()
