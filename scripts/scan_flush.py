#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py
# Scan chains traced and flushed on a gate netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHAIN_PARAMETER = {"rsq_bank": "BANK_CHAINS", "rsq_cal": "CAL_CHAINS", "rsq_top": "SCAN_CHAINS"}
CLOCK_PORTS = ("clk", "clk_axi")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

# Shift at least this many cycles past the longest chain, so that every
# chain's delay is judged over a long stretch of random bits.
FLUSH_MARGIN = 256
MIN_OVERLAP = 128

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 600


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")
        if not passed:
            self.failed += 1


def planned_chains(name):
    text = open(os.path.join(ROOT, "rtl", "rsq_pkg.sv")).read()
    match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit(f"scan_flush: {name} is not in rtl/rsq_pkg.sv")
    return int(match.group(1))


# ============================================================================
# Chain tracing
# ============================================================================


# A partition's port bit behind an instance pin, which the netlist writes
# either as a bus (.scan_in({...})) or bit by bit (.\scan_in[3] (...)).
def block_bit(block, pin, position):
    if pin.startswith("\\"):
        return pin[1:]
    return block.port_bits(pin)[position]


def block_net(block, inst, bit):
    name = bit.split("[")[0]
    if name in inst.pins:
        return inst.pins[name][block.port_bits(name).index(bit)]
    return inst.pins["\\" + bit][0]


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.aliases = {}
        self.traces = {}

    def graph(self, module):
        if module.name not in self.loads:
            loads = defaultdict(list)
            for inst in module.instances:
                for pin, bits in inst.pins.items():
                    for position, bit in enumerate(bits):
                        loads[bit].append((inst, pin, position))
            aliases = defaultdict(list)
            for left, right in module.assigns:
                aliases[right].append(left)
            self.loads[module.name] = loads
            self.aliases[module.name] = aliases
        return self.loads[module.name], self.aliases[module.name]

    # Scan flops and flops without scan, partitions included
    def flops(self, name):
        module = self.modules[name]
        scan = 0
        plain = 0
        for inst in module.instances:
            if SCAN_FLOP.match(inst.master):
                scan += 1
            elif PLAIN_FLOP.match(inst.master):
                plain += 1
            elif inst.master in self.modules:
                inner = self.flops(inst.master)
                scan += inner[0]
                plain += inner[1]
        return scan, plain

    # Scan inputs and ports reached from one bit, through buffers and
    # inverters, each with the inversions on the way
    def reached(self, module, bit):
        loads, aliases = self.graph(module)
        scan_out = set(module.port_bits("scan_out")) if module.ports.get("scan_out") == "output" else set()
        found = []
        seen = set()
        stack = [(bit, 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen or net.startswith("const"):
                continue
            seen.add(net)
            if net in scan_out:
                found.append(("port", net, parity))
            for left in aliases.get(net, []):
                stack.append((left, parity))
            for inst, pin, position in loads.get(net, []):
                master = inst.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif BUFFER.match(master) and pin == "A":
                    stack += [(out, parity) for out in inst.pins.get("Y", [])]
                elif INVERTER.match(master) and pin == "A":
                    stack += [(out, parity ^ 1) for out in inst.pins.get("Y", [])]
                elif master in self.modules and re.match(r"\\?scan_in\b", pin):
                    found.append(("block", (inst, block_bit(self.modules[master], pin, position)), parity))
        return found

    # One chain from a scan input bit of a module to its scan output
    def trace(self, name, start):
        key = (name, start)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[name]
        flops = []
        through = []
        parity = 0
        bit = start
        error = None
        end = None
        on_chain = set()
        while error is None and end is None:
            found = self.reached(module, bit)
            if not found:
                error = f"ends after {len(flops)} flops at net {bit}"
                break
            if len(found) > 1:
                error = f"forks after {len(flops)} flops at net {bit} into {len(found)} scan inputs"
                break
            kind, item, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                end = item
            elif kind == "flop":
                if item.name in on_chain:
                    error = f"loops back to {item.name}"
                    break
                on_chain.add(item.name)
                flops.append(item.name)
                output = item.pins.get("QN") or item.pins.get("Q")
                if not output:
                    error = f"{item.name} has no output connected"
                    break
                parity ^= 1 if "QN" in item.pins else 0
                bit = output[0]
            else:
                inst, start_bit = item
                block = self.modules[inst.master]
                inner = self.trace(block.name, start_bit)
                if inner["error"]:
                    error = f"in {inst.name}: {inner['error']}"
                    break
                flops += [f"{inst.name}/{flop}" for flop in inner["flops"]]
                parity ^= inner["parity"]
                through.append(f"{inst.name} {inner['start']}")
                bit = block_net(block, inst, inner["end"])
        result = {"start": start, "flops": flops, "parity": parity, "end": end, "error": error, "through": through}
        self.traces[key] = result
        return result


# ============================================================================
# Simulation
# ============================================================================


def testbench(top, chains, cycles, out):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "",
        "  logic              clock = 1'b0;",
        f"  logic [{chains - 1}:0]  scan_in_bits = '0;",
        f"  wire  [{chains - 1}:0]  scan_out_bits;",
        f"  logic [{chains - 1}:0]  stimulus [{cycles}];",
        "  integer            response;",
        "  integer            cycle = 0;",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for name in top.port_order:
        direction = top.ports[name]
        if name in CLOCK_PORTS:
            connections.append(f"    .{name} (clock)")
        elif name == "scan_en":
            connections.append(f"    .{name} (1'b1)")
        elif name == "scan_in":
            connections.append(f"    .{name} (scan_in_bits)")
        elif name == "scan_out":
            connections.append(f"    .{name} (scan_out_bits)")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  always #5 clock = ~clock;",
        "",
        "  initial begin",
        f"    $readmemb(\"{os.path.join(out, 'stimulus.mem')}\", stimulus);",
        f"    response = $fopen(\"{os.path.join(out, 'response.txt')}\", \"w\");",
        "  end",
        "",
        "  // Sample after the rising edge, then present the next bit",
        "  always @(negedge clock) begin",
        "    $fwrite(response, \"%b\\n\", scan_out_bits);",
        f"    if (cycle == {cycles}) begin",
        "      $fclose(response);",
        "      $finish;",
        "    end",
        "    scan_in_bits = stimulus[cycle];",
        "    cycle = cycle + 1;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(out, "scan_flush_tb.sv")
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return path


def simulate(design, top, netlists, chains, cycles, out, threads, seed):
    models = cells.models(design.modules, out)

    generator = random.Random(seed)
    stimulus = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
    with open(os.path.join(out, "stimulus.mem"), "w") as file:
        file.write("\n".join(stimulus) + "\n")

    bench = testbench(top, chains, cycles, out)
    command = ["verilator", "--binary", "--timing", "-O1", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--Mdir", os.path.join(out, "obj"),
               "--top-module", "scan_flush_tb", "-o", "../scan_flush_tb",
               *models, *netlists, bench]
    with open(os.path.join(out, "verilator.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=BUILD_TIMEOUT)

    # Flops start from random values, so the flush does not rest on a reset.
    with open(os.path.join(out, "simulation.log"), "w") as log:
        subprocess.run([os.path.join(out, "scan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                       stdout=log, stderr=subprocess.STDOUT, check=True, timeout=RUN_TIMEOUT, cwd=out)

    with open(os.path.join(out, "response.txt")) as file:
        response = [line.strip() for line in file if line.strip()]
    if len(response) != cycles + 1 or any(len(line) != chains or set(line) - set("01") for line in response):
        raise RuntimeError(f"response.txt has {len(response)} lines, {cycles + 1} of {chains} bits expected")
    return stimulus, response


# The delay and polarity at which a chain's output repeats its input
def flush_delay(stimulus, response, chain, chains):
    column = chains - 1 - chain
    sent = "".join(line[column] for line in stimulus)
    seen = "".join(line[column] for line in response)
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, len(sent) - MIN_OVERLAP + 1):
        window = seen[delay:len(sent)]
        if window == sent[:len(sent) - delay]:
            return delay, False
        if window == flipped[:len(sent) - delay]:
            return delay, True
    return None, None


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Trace and flush every scan chain of a gate netlist.")
    parser.add_argument("level", choices=sorted(CHAIN_PARAMETER))
    parser.add_argument("netlist", help="the level's gate netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="a partition's netlist, for the top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    report = Report()
    print(f"Scan flush of {args.level}: {args.netlist}")

    netlists = [args.netlist] + args.block
    modules = {}
    for path in netlists:
        for name, module in netlist.read(path).items():
            if name in modules:
                raise SystemExit(f"scan_flush: module {name} is defined twice")
            modules[name] = module
    if args.level not in modules:
        raise SystemExit(f"scan_flush: {args.netlist} has no module {args.level}")
    design = Design(modules)
    top = modules[args.level]

    # ------------------------------------------------------------------------
    # Trace
    # ------------------------------------------------------------------------

    expected = planned_chains(CHAIN_PARAMETER[args.level])
    inputs = top.port_bits("scan_in") if top.ports.get("scan_in") == "input" else []
    outputs = top.port_bits("scan_out") if top.ports.get("scan_out") == "output" else []
    report.result("scan ports", len(inputs) == expected and len(outputs) == expected,
                  f"{len(inputs)} scan_in and {len(outputs)} scan_out bits, {expected} planned")

    traces = []
    for start in sorted(inputs, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))):
        result = design.trace(top.name, start)
        traces.append(result)
        if result["error"]:
            report.result("chain trace", False, f"{start} {result['error']}")
            continue
        index = re.search(r"\[(\d+)\]", start).group(1)
        report.result("chain trace", result["end"] == f"scan_out[{index}]",
                      f"{start} to {result['end']}, {len(result['flops'])} flops"
                      + (f", through {', '.join(result['through'])}" if result["through"] else ""))

    on_chains = [flop for result in traces for flop in result["flops"]]
    total, plain = design.flops(top.name)
    report.result("chain coverage", total > 0 and len(on_chains) == total and len(set(on_chains)) == total,
                  f"{len(set(on_chains))} of {total} scan flops on a chain, {len(on_chains) - len(set(on_chains))} twice")
    report.result("scan flops", plain == 0, f"{plain} flops without scan")

    if args.level == "rsq_top":
        own = sum(1 for result in traces if not result["through"] and not result["error"])
        planned_own = planned_chains("TOP_CHAINS")
        report.result("top chains", own == planned_own, f"{own} chains of the top's own flops, {planned_own} planned")
        for name in ("rsq_bank", "rsq_cal"):
            if name in modules:
                inner = planned_chains(CHAIN_PARAMETER[name])
                block_inputs = modules[name].port_bits("scan_in")
                complete = sum(1 for bit in block_inputs if not design.trace(name, bit)["error"])
                report.result("partition chains", len(block_inputs) == inner and complete == inner,
                              f"{name}: {complete} complete of {len(block_inputs)}, {inner} planned")
            else:
                report.result("partition chains", False, f"no netlist of {name}")

    # ------------------------------------------------------------------------
    # Flush
    # ------------------------------------------------------------------------

    chains = len(inputs)
    longest = max([len(result["flops"]) for result in traces] + [64])
    cycles = longest + FLUSH_MARGIN
    if chains == 0:
        report.result("flush", False, "no scan input to flush")
    else:
        try:
            stimulus, response = simulate(design, top, netlists, chains, cycles, out, args.threads, args.seed)
        except (subprocess.CalledProcessError, subprocess.TimeoutExpired, RuntimeError, OSError) as error:
            report.result("flush", False, f"simulation did not run: {error}")
        else:
            print(f"Flushed {cycles} random bits through {chains} chains, from random flop states")
            for chain, result in enumerate(traces):
                delay, inverted = flush_delay(stimulus, response, chain, chains)
                start = result["start"]
                if delay is None:
                    report.result("flush", False, f"{start} does not flush: no delay up to "
                                  f"{cycles - MIN_OVERLAP} cycles repeats its input")
                    continue
                traced = None if result["error"] else len(result["flops"])
                parity = None if result["error"] else bool(result["parity"])
                report.result("flush", delay == traced and inverted == parity,
                              f"{start} repeats its input after {delay} cycles"
                              f"{', inverted' if inverted else ''}; traced {traced} flops"
                              f"{', inverting' if parity else ''}")

    if report.failed:
        print(f"Scan flush of {args.level} FAILED: {report.failed} items")
        sys.exit(1)
    print(f"Scan flush of {args.level} passed: {chains} chains, {total} flops")


main()
