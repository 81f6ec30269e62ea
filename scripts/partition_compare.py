#!/usr/bin/env python3
"""Runs every run of the top's testbench with each partition built twice, from the
working tree's RTL and from a released revision's, and fails on the first cycle in
which any output of the two differs. --plant EXPRESSION FILE edits the working
tree's copy of FILE by sed first, so that the check can be seen to fail."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "iguazu_ttd.json"
PARTITION_FILES = ["ttd_sram_512x32.sv", "ttd_clock_gate.sv", "ttd_read_address.sv", "ttd_window.sv",
                   "ttd_trajectory.sv", "ttd_interpolator.sv", "ttd_farrow.sv", "ttd_channel.sv"]
SRAM_MODELS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SRAM_CORE_MODEL = "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
RUN_TIMEOUT_S = 600
# The kit's clock gate, as a latch open while the clock is low
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def module_names(files):
    names = []
    for path in files:
        names += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    return names


def rename(path, names, suffix):
    text = path.read_text()
    for name in names:
        text = re.sub(rf"\b{name}\b", name + suffix, text)
    path.write_text(text)


def channel_ports(path):
    """(direction, packed range, name) of every port of ttd_channel."""
    text = path.read_text()
    header = text[text.index("module ttd_channel"):text.index(");")]
    ports = []
    for direction, width, name in re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header):
        ports.append((direction, width, name))
    return ports


def comparison_wrapper(ports):
    lines = ["// Both builds of the partition side by side, outputs compared on every edge.",
             "module ttd_channel", "  import ttd_pkg::FRAC_BITS;", "("]
    lines += [f"  {direction} logic {width} {name}," for direction, width, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    outputs = [name for direction, _, name in ports if direction == "output"]
    for _, width, name in ports:
        if name in outputs:
            lines.append(f"  logic {width} released_{name};")
    connections = ",\n".join(f"    .{name} ({name})" for _, _, name in ports)
    released = ",\n".join(f"    .{name} ({'released_' if name in outputs else ''}{name})" for _, _, name in ports)
    lines += ["", "  ttd_channel_current u_current (", connections, "  );", "",
              "  ttd_channel_released u_released (", released, "  );", ""]
    lines += ["  always @(posedge clk or negedge clk) begin"]
    for name in outputs:
        lines += [f"    if ({name} !== released_{name}) begin",
                  f"      $error(\"PARTITION DIFFERS %m.{name} %h released %h\", {name}, released_{name});",
                  "    end"]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revision", help="released revision, for example release-1.3")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--plant", nargs=2, metavar=("EXPRESSION", "FILE"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(dir=out))
    current = work / "current"
    released = work / "released"
    current.mkdir()
    released.mkdir()

    # SOURCES
    for path in (ROOT / "rtl").glob("*.sv"):
        (current / path.name).write_text(path.read_text())
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", args.revision, "rtl"],
                             capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", str(released)], input=archive, check=True)
    released = released / "rtl"
    if args.plant:
        target = current / Path(args.plant[1]).name
        before = target.read_text()
        subprocess.run(["sed", "-i", args.plant[0], str(target)], check=True)
        if target.read_text() == before:
            print(f"FAIL the expression changed nothing in {args.plant[1]}")
            return 1

    current_files = [current / name for name in PARTITION_FILES]
    released_files = [released / name for name in PARTITION_FILES]
    ports = channel_ports(current / "ttd_channel.sv")
    if ports != channel_ports(released / "ttd_channel.sv"):
        print("FAIL the partition's ports differ from the released revision's")
        return 1
    released_names = module_names(released_files)
    for path in released_files:
        rename(path, released_names, "_released")
    rename(current / "ttd_channel.sv", ["ttd_channel"], "_current")
    wrapper = work / "ttd_channel_compare.sv"
    wrapper.write_text(comparison_wrapper(ports))

    design = json.loads(DESIGN.read_text())
    sources = []
    for name in design["files"]:
        path = Path(name)
        if path.name == "ttd_channel.sv":
            sources += [current / "ttd_channel.sv", wrapper] + released_files
        elif path.name in PARTITION_FILES:
            sources += [current / path.name]
        else:
            sources += [current / path.name]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    gate_model = work / "clock_gate_model.sv"
    gate_model.write_text(CLOCK_GATE_MODEL)
    models = [gate_model, kit / SRAM_CORE_MODEL] + [kit / f"{name}.v" for name in SRAM_MODELS]
    bench = [ROOT / name for name in design["bench"]["files"]]

    # BUILD
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--Mdir", str(objects), "--top-module", design["bench"]["top"],
               "-o", "bench", f"-j", str(args.jobs), f"-I{ROOT / 'tb'}"]
    command += [str(path) for path in models + sources + bench]
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(f"FAIL the comparison bench did not build ({work / 'build.log'})")
        return 1

    # RUNS
    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"run.{name}.log"
        try:
            run = subprocess.run([str(objects / "bench")] + plusargs.split() + [f"+period_ns={period}"],
                                 cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
            text = run.stdout + run.stderr
            code = run.returncode
        except subprocess.TimeoutExpired:
            text, code = "timed out\n", 1
        log.write_text(text)
        lines = [line for line in text.strip().splitlines() if not line.startswith("- ")]
        differs = [line for line in lines if "PARTITION DIFFERS" in line]
        if code or not lines or lines[-1].strip() != "BENCH PASS" or differs or "BENCH FAIL" in text:
            failed.append(name)
            first = differs[0].strip() if differs else (lines[-1].strip() if lines else "no output")
            print(f"FAIL {name}: {first}")
        else:
            print(f"PASS {name}")
    if failed:
        print(f"FAIL the partition differs from {args.revision} or the bench failed in {len(failed)} runs")
        return 1
    print(f"PASS every output of every partition equals {args.revision}'s in every cycle of "
          f"{len(design['bench']['plusargs'])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
