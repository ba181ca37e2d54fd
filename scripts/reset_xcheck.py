#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py  Icarus four-state run of the chip after reset
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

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


def fail(text):
    print(f"FAIL reset_xcheck: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/pilot_scanner.json")
    parser.add_argument("--bench", default="tests/reset_xcheck_tb.sv")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the design's file of the same name")
    parser.add_argument("--out", default="build/own_checks/reset_xcheck")
    args = parser.parse_args()

    # Sources
    design = json.loads((ROOT / args.design).read_text())
    replaced = {pathlib.Path(name).name: ROOT / name for name in args.replace}
    sources = [replaced.pop(pathlib.Path(name).name, ROOT / name) for name in design["files"]]
    if replaced:
        fail(f"no design file to replace by {', '.join(sorted(replaced))}")
    missing = [str(path) for path in KIT_MODELS + sources if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # Build
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    image = out / "reset_xcheck.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb",
             *map(str, KIT_MODELS), *map(str, sources), str(ROOT / args.bench)]
    result = subprocess.run(build, capture_output=True, text=True, cwd=ROOT)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped with code {result.returncode}, see {out / 'build.log'}")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=ROOT, timeout=600)
    except subprocess.TimeoutExpired:
        fail("vvp ran past 600 s")
    (out / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if result.returncode != 0:
        fail(f"vvp stopped with code {result.returncode}")
    if not lines or lines[-1] != "XCHECK PASS":
        fail("a control output is unknown after reset" if lines else "the bench gave no verdict")
    print("PASS reset_xcheck: host_rx_ready, host_tx_valid, scan_out and u_dual_adc.clk known after every reset")


if __name__ == "__main__":
    main()
