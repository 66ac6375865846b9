#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/tso/base")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CHAIN_COUNT = 8
RING_CHAIN = 7
WALK_WIDTH = 8
STARTED = time.time()


def say(message):
    print(f"scan_shift [{time.time() - STARTED:6.1f} s] {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log_path})")


def read_chains(path):
    """Read the chain order written by the stitch script."""
    if not os.path.isfile(path):
        fail(f"chain report {path} is missing")
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) (clk|ring_clk) (\d+) (inverter|direct)", line)
            flop = re.fullmatch(r"  (\S+)", line)
            if header:
                chains.append({
                    "index": int(header.group(1)),
                    "domain": header.group(2),
                    "length": int(header.group(3)),
                    "inverter": header.group(4) == "inverter",
                    "flops": [],
                })
            elif flop and chains:
                chains[-1]["flops"].append(flop.group(1).replace("\\", ""))
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {[chain['index'] for chain in chains]}, expected 0 to {CHAIN_COUNT - 1}")
    for chain in chains:
        expected_domain = "ring_clk" if chain["index"] == RING_CHAIN else "clk"
        if chain["domain"] != expected_domain:
            fail(f"chain {chain['index']} is in {chain['domain']}, expected {expected_domain}")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} header says {chain['length']} flops, {len(chain['flops'])} are listed")
        if chain["length"] == 0:
            fail(f"chain {chain['index']} is empty")
    return chains


def write_netlist(database, netlist):
    script = netlist + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-exit", "-no_init", "-threads", "4", script], netlist + ".log", 600)
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist (log {netlist}.log)")


def read_netlist(path):
    """Return the netlist lines and, per instance, its master and line span."""
    with open(path) as netlist:
        lines = netlist.readlines()
    instances = {}
    start = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    index = 0
    while index < len(lines):
        match = start.match(lines[index])
        if match and match.group(1) not in keywords:
            name = match.group(2).lstrip("\\")
            first = index
            while not lines[index].rstrip().endswith(");"):
                index += 1
            instances[name] = (match.group(1), first, index)
        index += 1
    return lines, instances


def swap_scan_inputs(lines, instances, first, second):
    """Swap the SI nets of two flops in a copy of the netlist lines."""
    pattern = re.compile(r"\.SI\(([^()]*)\)")
    spans = []
    for name in (first, second):
        _, begin, end = instances[name]
        text = "".join(lines[begin:end + 1])
        match = pattern.search(text)
        if not match:
            fail(f"flop {name} has no SI connection")
        spans.append((begin, end, text, match))
    broken = list(lines)
    for (begin, end, text, match), (_, _, _, other) in zip(spans, reversed(spans)):
        new_text = text[:match.start(1)] + other.group(1) + text[match.end(1):]
        broken[begin:end + 1] = [new_text] + [""] * (end - begin)
    return broken, [span[3].group(1).strip() for span in spans]


def liberty_path(group, vt):
    if vt not in VT_NAMES:
        fail(f"threshold suffix _{vt} is not one of {sorted(VT_NAMES)}")
    found = sorted(name for name in os.listdir(LIBRARY_DIR)
                   if name.startswith(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_"))
    if not found:
        fail(f"no {group} {VT_NAMES[vt]} TT Liberty in {LIBRARY_DIR}")
    return os.path.join(LIBRARY_DIR, found[-1])


def liberty_cell(files, cell):
    """Return the text of one cell group from a list of Liberty files."""
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        begin = text.find(f"cell ({cell})")
        if begin >= 0:
            end = text.find("\n  cell (", begin + 1)
            return text[begin:end if end > 0 else len(text)]
    return None


def gate_shape(cell):
    pins = sorted(set(re.findall(r"^\s*pin \((\w+)\)", cell, re.M)))
    table = re.search(r'statetable\s*\([^)]*\)\s*{\s*\\?\s*table\s*:\s*"[^"]*"', cell)
    return pins, re.sub(r"[\s\\]", "", table.group(0)) if table else None, "latch_posedge_precontrol" in cell


def clock_gate_models(masters, model_path):
    """Rename the project's ICGx1 model for every clock gate size in the netlist."""
    with open(model_path) as model:
        template = model.read()
    reference = gate_shape(liberty_cell([liberty_path("SEQ", "L")], "ICGx1_ASAP7_75t_L") or "")
    models = []
    for master in sorted(masters):
        cell = liberty_cell([liberty_path("SEQ", master.rsplit("_", 1)[1])], master)
        if cell is None:
            fail(f"clock gate {master} is not in the kit's Liberty")

        # Reuse the model only for a gate that behaves as ICGx1
        if gate_shape(cell) != reference or reference[1] is None:
            fail(f"clock gate {master} differs from ICGx1_ASAP7_75t_L in its pins or state table")
        models.append(template.replace("ICGx1_ASAP7_75t_L", master))
    return "\n".join(models)


def build_models(masters, instances, lines, work):
    """Write one Verilog file with a model of every master in the netlist."""
    macro_dir = os.path.join(ROOT, "rtl/macros")
    files = []
    gates = {m for m in masters if m.startswith("ICG")}
    macros = {m for m in masters if os.path.isfile(os.path.join(macro_dir, m + ".v"))}
    cells = masters - gates - macros
    for macro in sorted(macros):
        files.append(os.path.join(macro_dir, macro + ".v"))

    # Clock gates
    gate_path = os.path.join(work, "clock_gates.v")
    with open(gate_path, "w") as output:
        output.write("// Generated by scripts/scan_shift.py from tb/models/ICGx1_ASAP7_75t_L.v\n\n")
        output.write(clock_gate_models(gates, os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_L.v")))
    files.append(gate_path)

    # Standard cells from Liberty
    by_vt = {}
    for cell in cells:
        by_vt.setdefault(cell.rsplit("_", 1)[-1], []).append(cell)
    cell_path = os.path.join(work, "cells.v")
    commands = []
    for vt in sorted(by_vt):
        for group in LIBRARY_GROUPS:
            commands.append(f"read_liberty -ignore_miss_func {liberty_path(group, vt)}")
    commands.append("select -none")
    commands.append("select " + " ".join(sorted(cells)))
    commands.append(f"write_verilog -selected -noattr {cell_path}")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as ys:
        ys.write("\n".join(commands) + "\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "cells.log"), 600)
    with open(cell_path) as models:
        modelled = set(re.findall(r"^module (\S+)\(", models.read(), re.M))

    # Physical cells
    # Tap, filler and decap cells have no logic pins and no Liberty function, so they get empty modules.
    stubs = []
    for cell in sorted(cells - modelled):
        connected = [name for name, (master, begin, end) in instances.items()
                     if master == cell and "(." in "".join(lines[begin:end + 1])]
        if connected:
            fail(f"no model for {cell}, which has connected pins on {connected[0]}")
        stubs.append(f"module {cell};\nendmodule\n")
    stub_path = os.path.join(work, "physical_cells.v")
    with open(stub_path, "w") as output:
        output.write("// Generated by scripts/scan_shift.py for cells without logic\n\n")
        output.write("\n".join(stubs))
    files += [cell_path, stub_path]
    say(f"models: {len(modelled)} cells from Liberty, {len(gates)} clock gate sizes, "
        f"{len(macros)} macros, {len(stubs)} physical cells")
    return files


def make_stimulus(chains, seed):
    """Give every chain a walking one, a walking zero and then random bits."""
    longest = max(chain["length"] for chain in chains)
    loaded = longest + 2 * WALK_WIDTH * WALK_WIDTH
    cycles = loaded + longest
    generator = random.Random(seed)
    streams = []
    for _ in chains:
        walk = []
        for position in range(WALK_WIDTH):
            walk += [1 if bit == position else 0 for bit in range(WALK_WIDTH)]
        for position in range(WALK_WIDTH):
            walk += [0 if bit == position else 1 for bit in range(WALK_WIDTH)]
        streams.append(walk + [generator.getrandbits(1) for _ in range(cycles - len(walk))])
    return streams, cycles


def shifted(stream, delay, invert):
    return [bit ^ invert for bit in stream[:len(stream) - delay + 1]]


def find_delay(stimulus, observed):
    """Find the shift delay and polarity that explain the observed stream, if any."""
    for delay in range(1, len(observed) - 2 * WALK_WIDTH * WALK_WIDTH):
        tail = observed[delay - 1:]
        for invert in (0, 1):
            if tail == shifted(stimulus, delay, invert)[:len(tail)]:
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate netlist")
    parser.add_argument("database", nargs="?", default=os.path.join(RESULTS, "6_final.odb"),
                        help="OpenROAD database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--chains", help="chain report (default: scan_chains.txt in the reports folder of the database)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"), help="scratch folder")
    parser.add_argument("--break-chain", type=int, metavar="N",
                        help="swap the scan inputs of two flops in the middle of chain N, in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random bits")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    arguments = parser.parse_args()

    database = os.path.abspath(arguments.database)
    if not os.path.isfile(database):
        fail(f"{database} is missing")
    chains_path = arguments.chains or os.path.join(
        os.path.dirname(database).replace("/results/", "/reports/"), "scan_chains.txt")
    tag = "broken" if arguments.break_chain is not None else "netlist"
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for tool in ["yosys", "verilator"] + (["openroad"] if database.endswith(".odb") else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    # Read the chain order
    chains = read_chains(chains_path)
    for chain in chains:
        chain["invert"] = (chain["length"] + chain["inverter"]) % 2
    say(f"chains from {chains_path}: " + ", ".join(str(chain["length"]) for chain in chains))

    # Write the netlist
    if database.endswith(".odb"):
        netlist = os.path.join(work, "tso_top.v")
        say(f"writing the netlist of {database}")
        write_netlist(database, netlist)
    else:
        netlist = database
    lines, instances = read_netlist(netlist)
    masters = {master for master, _, _ in instances.values()}
    say(f"netlist {netlist}: {len(instances)} instances of {len(masters)} masters")

    # Match the scan flops to the chain order
    scan_flops = {name for name, (master, _, _) in instances.items() if re.match(r"SDF[HL]x", master)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        fail("a flop is listed on more than one chain")
    if set(listed) != scan_flops:
        missing = sorted(scan_flops - set(listed))
        extra = sorted(set(listed) - scan_flops)
        fail(f"{len(missing)} scan flops of the netlist are on no chain (first {missing[:1]}), "
             f"{len(extra)} listed flops are not scan flops of the netlist (first {extra[:1]})")
    say(f"every one of the {len(scan_flops)} scan flops is on a chain")

    # Break a chain on request
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < CHAIN_COUNT:
            fail(f"--break-chain {arguments.break_chain} is not a chain")
        flops = chains[arguments.break_chain]["flops"]
        if len(flops) < 2:
            fail(f"chain {arguments.break_chain} is too short to break")
        middle = len(flops) // 2
        first, second = flops[middle - 1], flops[middle]
        lines, nets = swap_scan_inputs(lines, instances, first, second)
        netlist = os.path.join(work, f"tso_top_broken_{arguments.break_chain}.v")
        with open(netlist, "w") as output:
            output.writelines(lines)
        say(f"broken chain {arguments.break_chain}: swapped SI of {first} ({nets[0]}) "
            f"and {second} ({nets[1]}), positions {middle} and {middle + 1}, in {netlist}")

    # Build the simulation
    model_files = build_models(masters, instances, lines, work)
    build_dir = os.path.join(work, f"obj_{tag}")
    testbench = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
    say(f"building with Verilator in {build_dir}")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", build_dir,
         "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
         "-CFLAGS", "-O1", "-o", "scan_shift_sim", testbench, netlist] + model_files,
        os.path.join(work, f"verilator_{tag}.log"), 1800)

    # Write the stimulus
    streams, cycles = make_stimulus(chains, arguments.seed)
    stimulus_path = os.path.join(work, f"stimulus_{tag}.hex")
    response_path = os.path.join(work, f"response_{tag}.hex")
    with open(stimulus_path, "w") as output:
        for cycle in range(cycles):
            output.write(f"{sum(streams[i][cycle] << i for i in range(CHAIN_COUNT)):02x}\n")
    if os.path.exists(response_path):
        os.remove(response_path)

    # Shift
    say(f"shifting {cycles} cycles, seed {arguments.seed}")
    run([os.path.join(build_dir, "scan_shift_sim"), f"+cycles={cycles}", f"+stimulus={stimulus_path}",
         f"+response={response_path}"], os.path.join(work, f"simulation_{tag}.log"), 600)
    if not os.path.isfile(response_path):
        fail("the simulation wrote no response")
    response = []
    with open(response_path) as values:
        for line in values:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{1,2}", line):
                fail(f"response line '{line}' is not a byte")
            response.append(int(line, 16))
    if len(response) != cycles:
        fail(f"the response has {len(response)} cycles, expected {cycles}")

    # Check each chain
    failures = 0
    for chain in chains:
        index, length, invert = chain["index"], chain["length"], chain["invert"]
        observed = [(value >> index) & 1 for value in response]
        expected = shifted(streams[index], length, invert)
        checked = observed[length - 1:]
        mismatches = [cycle + length - 1 for cycle, (got, want) in enumerate(zip(checked, expected)) if got != want]
        polarity = "inverted" if invert else "unchanged"
        summary = f"chain {index} {chain['domain']:8} length {length:5} data {polarity:9} {len(checked)} bits checked"
        if not mismatches:
            say(f"{summary} PASS")
            continue
        failures += 1
        found = find_delay(streams[index], observed)
        seen = (f"the pattern returns after {found[0]} cycles, {'inverted' if found[1] else 'unchanged'}"
                if found else "the pattern does not return at any delay")
        say(f"{summary} FAIL: {len(mismatches)} wrong bits, first at cycle {mismatches[0]}, {seen}")

    elapsed = time.time() - STARTED
    if failures:
        say(f"FAIL: {failures} of {CHAIN_COUNT} chains, {elapsed:.0f} s")
        sys.exit(1)
    say(f"PASS: {CHAIN_COUNT} chains, {sum(chain['length'] for chain in chains)} flops, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
