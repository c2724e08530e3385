#!/usr/bin/env python3
"""Build and run the data path unit testbenches with Verilator (from the repository root).

    python3 tests/unit/datapath/run.py              every case, with stand-ins and with the real estimator and FLL
    python3 tests/unit/datapath/run.py --corrupt    one expected output word flipped: the bench must fail
"""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit_b"
HERE = pathlib.Path(__file__).resolve().parent
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

sys.path.insert(0, str(HERE))
import vectors  # noqa: E402

SHARED = ["nbic_select_adder", "nbic_estimator", "nbic_fll"]
RTL = ["nbic_saturate", "nbic_sine_rom", "nbic_nco", "nbic_mixer", "nbic_cic_decimator", "nbic_cic_interpolator",
       "nbic_frequency_replay", "nbic_tracker", "nbic_input", "nbic_delay_line", "nbic_canceller",
       "nbic_clock_gate", "nbic_sram_1p_64x64", "nbic_sram_2p_256x32"]
MODELS = [PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def build(bench, trackers, shared=False):
    directory = BUILD / (f"{bench}_{trackers}{'_shared' if shared else ''}" if trackers else bench)
    names = RTL + SHARED if shared else RTL
    sources = [str(ROOT / "rtl" / f"{name}.sv") for name in names] + [str(path) for path in MODELS]
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--assert", "-O2", "--top-module", bench,
               "--Mdir", str(directory), "-o", bench, str(HERE / f"{bench}.sv")] + sources
    if trackers:
        command += [f"-GTRACKERS={trackers}", f"-GSHARED_UNITS={int(shared)}"]
    log = directory.with_suffix(".build.log")
    directory.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"build of {bench} failed, see {log}")
    return directory / bench


def run_case(binary, case, corrupt, expected="output0.hex"):
    directory = BUILD / "cases" / case
    if corrupt:
        path = directory / expected
        lines = path.read_text().splitlines()
        index = len(lines) // 2
        lines[index] = f"{int(lines[index], 16) ^ 0x1:0{len(lines[index])}x}"
        path.write_text("\n".join(lines) + "\n")
    plusargs_file = directory / "plusargs"
    plusargs = plusargs_file.read_text().split() if plusargs_file.exists() else []
    result = subprocess.run([str(binary), f"+case={directory}"] + plusargs, capture_output=True, text=True,
                            timeout=600)
    (directory / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    return passed, [line for line in lines if line.startswith(("ERROR", "FIGURE", "BENCH"))][-6:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    args.stages = not args.cases or "stages" in args.cases
    args.cases = [case for case in args.cases if case != "stages"] if args.cases else sorted(vectors.CASES)

    failures = 0
    if args.stages:
        vectors.generate_stages(BUILD / "cases" / "stages")
        passed, summary = run_case(build("tb_stages", None), "stages", args.corrupt, "up_output.hex")
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} stages")
        for line in summary:
            print(f"    {line}")

    binaries = {}
    for case in args.cases:
        vectors.generate(case, BUILD / "cases" / case)
        for shared in (False, True):
            key = (vectors.trackers_of(case), shared)
            if key not in binaries:
                binaries[key] = build("tb_datapath", *key)
            passed, summary = run_case(binaries[key], case, args.corrupt and not shared)
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} {case}{' (estimator and FLL)' if shared else ''}")
            for line in summary:
                print(f"    {line}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
