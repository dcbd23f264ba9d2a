#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dequeue_latency.py
# Dequeue to first beat, measured in gate-level simulation
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("rsq_top", "rsq_bank", "rsq_cal")

# The read path of the plan (section 3.4) runs from the walker's commit in
# cycle 0 to the first beat in cycle 8. The dequeue leaves rsq_cal's port in
# cycle 2, so the stretch between the ports is held to 6 cycles, and three
# cycles are added for the whole path.
LIMIT_CYCLES = 9
CYCLES_BEFORE_PORT = 3

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1800

PROBE = """`timescale 1ns/1ps
module rsq_latency_tb;

  rsq_tb bench ();

  int cycle    = 0;
  int pending  = 0;
  int dequeued = 0;
  bit ready    = 1'b0;

  // Ports of u_cal and of the top, sampled on every clk edge. A beat is
  // taken before a dequeue of the same cycle, which belongs to a later packet.
  // Nothing is counted in reset, where a netlist's ports show its power-up
  // state.
  always @(posedge bench.clk) begin
    cycle = cycle + 1;

    if (!bench.rst_n) begin
      pending = 0;
      ready   = 1'b0;
    end
    else if (bench.dut.pkt_valid && bench.dut.pkt_ready && bench.dut.pkt_sop) begin
      if (pending == 0)
        $display("LATENCY beat without a dequeue at cycle %0d", cycle);
      else if (pending == 1 && ready)
        $display("LATENCY %0d cycles, dequeue at cycle %0d", cycle - dequeued, dequeued);
      else
        $display("LATENCY skipped at cycle %0d, output busy or not ready", cycle);
      if (pending > 0)
        pending = pending - 1;
    end

    if (bench.rst_n && bench.dut.u_cal.deq_valid && bench.dut.u_cal.deq_read && bench.dut.u_cal.deq_sop) begin
      if (pending == 0) begin
        dequeued = cycle;
        ready    = 1'b1;
      end
      pending = pending + 1;
    end

    if (pending > 0 && !bench.dut.pkt_ready)
      ready = 1'b0;
  end

endmodule
"""


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<10} {detail}")
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Measure dequeue to first beat on the netlist.")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist of rsq_top, rsq_bank and rsq_cal")
    parser.add_argument("--rtl", action="store_true", help="run on the RTL instead, for reference")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="folder of the RTL, with --rtl")
    parser.add_argument("--test", default="latency", help="testbench run")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    report = Report()

    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]

    if args.rtl:
        label = "RTL"
        sources = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in design["files"]]
        sources += [os.path.join(ROOT, "sim", f"{name}.sv") for name in cells.MACRO_MODELS]
        sources += [os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv")]
    else:
        label = "netlist"
        netlists = {}
        for value in args.netlist:
            level, _, path = value.partition("=")
            netlists[level] = path
        missing = [level for level in LEVELS if not os.path.isfile(netlists.get(level, ""))]
        if missing:
            print(f"Dequeue latency FAILED: no netlist of {', '.join(missing)}")
            sys.exit(1)
        modules = {}
        for level in LEVELS:
            modules.update(netlist.read(netlists[level]))
        sources = [os.path.join(ROOT, "rtl", "rsq_pkg.sv")] + cells.models(modules, out) + [netlists[level] for level in LEVELS]
    print(f"Dequeue latency on the {label}, testbench run {args.test}")

    probe = os.path.join(out, "rsq_latency_tb.sv")
    with open(probe, "w") as file:
        file.write(PROBE)

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1", "-j", str(args.threads),
               "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--Mdir", os.path.join(out, "obj"),
               "--top-module", "rsq_latency_tb", "-o", "../rsq_latency_tb",
               *sources, *bench, probe]
    log_path = os.path.join(out, f"{args.test}.log")
    try:
        with open(os.path.join(out, "verilator.log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=BUILD_TIMEOUT)
        with open(log_path, "w") as log:
            subprocess.run([os.path.join(out, "rsq_latency_tb"), f"+test={args.test}"], stdout=log, stderr=subprocess.STDOUT,
                           timeout=RUN_TIMEOUT, cwd=out)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        print(f"Dequeue latency FAILED: the simulation did not run: {error}")
        sys.exit(1)

    with open(log_path) as file:
        text = file.read()
    lines = [line for line in text.splitlines() if not line.startswith(("- ", "FIGURE ", "LATENCY "))]
    report.result("testbench", bool(lines) and lines[-1].strip() == "BENCH PASS",
                  f"run {args.test} ends with {lines[-1].strip() if lines else 'nothing'!r}")
    orphans = re.findall(r"^LATENCY beat without a dequeue at cycle (\d+)", text, re.M)
    report.result("pairing", not orphans, f"{len(orphans)} first beats without a dequeue")

    samples = [int(value) for value in re.findall(r"^LATENCY (\d+) cycles", text, re.M)]
    skipped = len(re.findall(r"^LATENCY skipped", text, re.M))
    if not samples:
        report.result("latency", False, f"no packet found an empty output with pkt_ready high ({skipped} skipped)")
    else:
        worst = max(samples)
        report.result("latency", worst + CYCLES_BEFORE_PORT <= LIMIT_CYCLES,
                      f"{len(samples)} packets, dequeue at u_cal to first beat {min(samples)} to {worst} cycles, "
                      f"{worst + CYCLES_BEFORE_PORT} from the commit, at most {LIMIT_CYCLES} ({skipped} skipped)")

    if report.failed:
        print(f"Dequeue latency FAILED: {report.failed} items ({label})")
        sys.exit(1)
    print(f"Dequeue latency passed ({label})")


main()
