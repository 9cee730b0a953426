#!/usr/bin/env python3
"""Scan chain check on a gate-level netlist, by structure against the chain description and by a shift in Verilator."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCAN_CELL = re.compile(r"^sg13g2_sdf")
LOCKUP_CELL = "sg13g2_dllrq_1"
CLOCK_GATE_MODEL = ROOT / "tests/scan/sg13g2_slgcp_1.v"
SHIFT_HALF_PERIOD_NS = 20


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def passed(self, message):
        print(f"PASS {message}")


# Chain description
def read_chains(path):
    chains = []
    synchronizers = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chains":
                header = dict(zip(words[0::2], (int(value) for value in words[1::2])))
            elif words[0] == "synchronizers":
                for pair in line.split(None, 1)[1].split(";"):
                    names = pair.split()
                    if len(names) != 2:
                        raise ValueError(f"{path}:{number}: a synchronizer needs two names")
                    synchronizers.append(tuple(netlist.clean(name) for name in names))
            elif words[0] == "chain":
                fields = dict(zip(words[4::2], words[5::2]))
                chains.append({
                    "index": int(words[1]),
                    "in": words[2],
                    "out": words[3],
                    "length": int(fields["length"]),
                    "lockups": int(fields["lockups"]),
                    "elements": [],
                })
            elif words[0] in ("flop", "lockup") and chains:
                if words[0] == "flop":
                    chains[-1]["elements"].append(("flop", netlist.clean(words[2]), words[3]))
                else:
                    chains[-1]["elements"].append(("lockup", netlist.clean(words[1]), words[2]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    if header is None or header.get("chains") != len(chains):
        raise ValueError(f"{path}: the header's chain count does not match the chains listed")
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element[0] == "flop")
        lockups = len(chain["elements"]) - flops
        if flops != chain["length"] or lockups != chain["lockups"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {flops} flops and {lockups} lockups against its header")
    return chains, synchronizers


# Cell models
def build_models(work, macros):
    """Writes Verilog models of the kit's cells from Liberty, and empty SRAM shells."""
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells_lib = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    macro_libs = [pdk / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in macros]
    for path in [cells_lib, *macro_libs, CLOCK_GATE_MODEL]:
        if not path.exists():
            raise FileNotFoundError(path)
    models = work / "cells.v"
    script = [f"read_liberty -ignore_miss_func {cells_lib}", f"write_verilog -noattr {models}", "design -reset"]
    script += [f"read_liberty -lib {path}" for path in macro_libs]
    script += [f"write_verilog -noattr -blackboxes {work / 'macros.v'}"]
    run(["yosys", "-q", "-l", str(work / "models.log"), "-p", "; ".join(script)], work, "yosys")
    return [models, work / "macros.v", CLOCK_GATE_MODEL]


def run(command, work, label, timeout=3600):
    if shutil.which(command[0]) is None:
        raise FileNotFoundError(f"{command[0]} is not on PATH")
    start = time.time()
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, "TMPDIR": "/tmp"})
    (work / f"{label}.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise RuntimeError(f"{label} exited with {result.returncode}:\n{tail}")
    print(f"{label} took {time.time() - start:.0f} s")
    return result


# Structure
def clock_root(connectivity, instance, pin):
    net = instance.pins.get(pin)
    if net is None:
        return None
    driver = connectivity.source(net)
    if driver is None:
        return None
    owner, _ = driver
    return "clk" if owner == "port" else owner


def enable_gate(connectivity, name, pin):
    """True for the AND gate that holds a scan_out low while scan_en is low."""
    instance = connectivity.top.instances[name]
    if not re.match(r"sg13g2_and2_\d+$", instance.cell) or pin not in ("A", "B"):
        return False
    other = instance.pins.get("B" if pin == "A" else "A")
    return other is not None and connectivity.source(other) == ("port", "scan_en")


def scan_sinks(connectivity, net):
    found = []
    for owner, pin in connectivity.sinks(net):
        if owner != "port" and enable_gate(connectivity, owner, pin):
            output = connectivity.top.instances[owner].pins.get("X")
            if output is not None:
                found += scan_sinks(connectivity, output)
        else:
            found.append((owner, pin))
    return found


def trace(connectivity, chain, limit):
    """Follows a chain from its input port; returns (elements, problem)."""
    top = connectivity.top
    elements = []
    net = chain["in"]
    if net not in connectivity.driver:
        return elements, f"port {chain['in']} is missing or drives nothing"
    while len(elements) <= limit:
        steps = []
        for owner, pin in scan_sinks(connectivity, net):
            if owner == "port":
                if pin.startswith("scan_out"):
                    steps.append(("port", pin))
                continue
            cell = top.instances[owner].cell
            if SCAN_CELL.match(cell) and pin == "SCD":
                steps.append(("flop", owner))
            elif cell == LOCKUP_CELL and pin == "D":
                steps.append(("lockup", owner))
        where = f"after {elements[-1][1]}" if elements else f"from {chain['in']}"
        if len(steps) != 1:
            names = f" ({', '.join(step[1] for step in steps[:4])})" if steps else ""
            return elements, f"{len(steps)} scan loads {where}{names}"
        kind, name = steps[0]
        if kind == "port":
            if name != chain["out"]:
                return elements, f"ends on {name}, not {chain['out']}"
            return elements, None
        instance = top.instances[name]
        clock = clock_root(connectivity, instance, "CLK" if kind == "flop" else "GATE_N")
        elements.append((kind, name, clock))
        net = instance.pins.get("Q")
        if net is None:
            return elements, f"{name} has no output"
    return elements, "the chain loops"


def check_structure(check, connectivity, chains, synchronizers, design):
    top = connectivity.top
    scan_flops = {name for name, instance in top.instances.items() if SCAN_CELL.match(instance.cell)}
    chained = {}
    lengths = []
    lockup_total = 0
    for chain in chains:
        label = f"chain {chain['index']}"
        elements, problem = trace(connectivity, chain, len(scan_flops) + 100)
        flops = [element for element in elements if element[0] == "flop"]
        lengths.append(len(flops))
        if problem:
            check.fail(f"structure {label}: {problem}")
        listed = [(kind, name) for kind, name, _ in chain["elements"]]
        found = [(kind, name) for kind, name, _ in elements]
        if found != listed:
            index = next((i for i, (a, b) in enumerate(zip(found, listed)) if a != b), min(len(found), len(listed)))
            seen = found[index] if index < len(found) else "the end"
            wanted = listed[index] if index < len(listed) else "the end"
            check.fail(f"structure {label}: position {index} holds {seen}, the description lists {wanted}")
        for kind, name, clock in elements:
            if kind == "flop":
                if name in chained:
                    check.fail(f"structure {label}: {name} is also in chain {chained[name]}")
                chained[name] = chain["index"]
        branches = {name: branch for kind, name, branch in chain["elements"] if kind == "flop"}
        for kind, name, clock in elements:
            if kind == "flop" and name in branches and branches[name] != clock:
                check.fail(f"structure {label}: {name} is clocked from {clock}, the description says {branches[name]}")

        # Lockups
        launching = None
        pending_lockup = None
        for kind, name, clock in elements:
            if kind == "lockup":
                lockup_total += 1
                if launching is None or clock != launching[2]:
                    check.fail(f"structure {label}: lockup {name} opens on {clock}, not on the launching flop's clock")
                pending_lockup = name
                continue
            if launching is not None:
                if clock != launching[2] and pending_lockup is None:
                    check.fail(f"structure {label}: {launching[1]} ({launching[2]}) feeds {name} ({clock}) with no lockup latch")
                if clock == launching[2] and pending_lockup is not None:
                    check.fail(f"structure {label}: lockup {pending_lockup} sits between flops of one branch")
            launching = (kind, name, clock)
            pending_lockup = None

        if flops and not problem:
            check.passed(f"structure {label}: {len(flops)} flops, {sum(1 for e in elements if e[0] == 'lockup')} lockups, "
                         f"{chain['in']} to {chain['out']}")

    # Coverage and balance
    ports = [len(netlist.port_bits(top, name)) for name in ("scan_in", "scan_out")]
    if ports != [len(chains)] * 2:
        check.fail(f"structure: {len(chains)} chains described for {ports[0]} scan inputs and {ports[1]} scan outputs")
    missing = sorted(scan_flops - set(chained))
    if missing:
        check.fail(f"structure: {len(missing)} scan flops in no chain, first {', '.join(missing[:3])}")
    else:
        check.passed(f"structure: every one of {len(scan_flops)} scan flops is in a chain")
    if lengths and max(lengths) - min(lengths) > 2:
        check.fail(f"structure: chain lengths {min(lengths)} to {max(lengths)} are not balanced")

    # Synchronizers
    reset_ports = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    first_stages = set()
    for name in scan_flops:
        instance = top.instances[name]
        driver = connectivity.source(instance.pins.get("D", ""))
        if driver is not None and driver[0] == "port" and driver[1] in reset_ports:
            first_stages.add(name)
    listed_first = {first for first, _ in synchronizers}
    if first_stages != listed_first or len(first_stages) != len(reset_ports):
        check.fail(f"structure: synchronizer first stages in the netlist {sorted(first_stages)}, "
                   f"in the description {sorted(listed_first)}")
    for chain in chains:
        flops = [name for kind, name, _ in chain["elements"] if kind == "flop"]
        if flops and flops[-1] in first_stages:
            check.fail(f"structure chain {chain['index']}: ends on synchronizer first stage {flops[-1]}")
        for first, second in synchronizers:
            if first in flops:
                position = flops.index(first)
                follower = flops[position + 1] if position + 1 < len(flops) else None
                if follower != second:
                    check.fail(f"structure chain {chain['index']}: {first} is followed by {follower}, not {second}")

    # Scan enable
    loose = []
    for name in scan_flops:
        driver = connectivity.source(top.instances[name].pins.get("SCE", ""))
        if driver != ("port", "scan_en"):
            loose.append(name)
    if loose:
        check.fail(f"structure: {len(loose)} scan flops take SCE from elsewhere than scan_en, first {loose[0]}")
    else:
        check.passed("structure: every SCE comes from scan_en through buffers only")
    return lengths, lockup_total


# Shift simulation
def stimulus(chains, cycles, seed):
    """Per cycle, one bit for each chain: zeros with a walking one, then pseudo-random bits.

    The zeros first flush the chains' unknown start, so the one is the only
    one at scan_out before the random part arrives.
    """
    longest = max(chain["length"] for chain in chains)
    generator = random.Random(seed)
    bits = []
    positions = []
    for chain in chains:
        position = longest + 16 + 3 * chain["index"]
        walking = [0] * (2 * longest)
        walking[position] = 1
        tail = [generator.getrandbits(1) for _ in range(cycles - 2 * longest)]
        bits.append(walking + tail)
        positions.append(position)
    return bits, positions, 2 * longest


def write_bench(work, top, chain_count, cycles, design):
    reset_ports = [design["reset"]] + design.get("more_resets", [])
    fixed = {"test_mode": 1, "scan_en": 1}
    for reset in reset_ports:
        fixed[reset["port"]] = 1 if reset["active"] == "low" else 0
    lines = [
        "// Generated by tests/scan_shift.py: shift bench for the scan chains",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic clk = 1'b0;",
        f"  logic [{chain_count - 1}:0] stimulus [CYCLES];",
        "  integer response;",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        bounds = top.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port == "clk":
            pass
        elif direction == "input":
            value = fixed.get(port, 0)
            lines.append(f"  logic {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    for port in ("scan_in", "scan_out", "clk", "test_mode", "scan_en"):
        if port not in top.directions:
            raise netlist.NetlistError(f"the netlist has no port {port}")
    lines += [
        f"  {top.name} dut ({', '.join(connections)});",
        f"  always #{SHIFT_HALF_PERIOD_NS} clk = ~clk;",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    response = $fopen("response.txt", "w");',
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        '      $fwrite(response, "%0d %b\\n", cycle, scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        '    $fwrite(response, "end\\n");',
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def simulate(check, work, top, netlist_path, models, chains, design, seed):
    longest = max(chain["length"] for chain in chains)
    cycles = 4 * longest + 256
    bits, positions, random_start = stimulus(chains, cycles, seed)
    count = len(chains)
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[index][cycle]) for index in reversed(range(count))) + "\n")

    write_bench(work, top, count, cycles, design)
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    run(["verilator", "--binary", "-j", "4", "--top-module", "scan_shift_tb", "--Mdir", str(objects),
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-assign", "unique", "--x-initial", "unique", "-o", "scan_shift_sim",
         "scan_shift_tb.sv", str(netlist_path), *[str(path) for path in models]], work, "verilator")
    response_path = work / "response.txt"
    if response_path.exists():
        response_path.unlink()
    run([str(objects / "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed + 1}"], work, "simulation")

    lines = response_path.read_text().splitlines() if response_path.exists() else []
    if not lines or lines[-1] != "end":
        check.fail("simulation: the response file is missing or cut short")
        return
    samples = [line.split()[1] for line in lines[:-1]]
    if len(samples) != cycles:
        check.fail(f"simulation: {len(samples)} samples for {cycles} cycles")
        return
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        out = [samples[cycle][count - 1 - index] for cycle in range(cycles)]
        expected = bits[index]
        label = f"shift chain {index}"
        if any(value not in "01" for value in out[length:]):
            check.fail(f"{label}: scan_out[{index}] is unknown after the chain filled")
            continue
        got = [int(value) for value in out]
        ones = [cycle for cycle in range(longest, random_start + length) if got[cycle] == 1]
        arrival = f"{ones[0] - positions[index]} cycles" if len(ones) == 1 else f"{len(ones)} ones"
        mismatches = [cycle for cycle in range(length, cycles) if got[cycle] != expected[cycle - length]]
        if mismatches:
            window = range(random_start + 2 * longest, cycles)
            best = max(range(1, 2 * longest), key=lambda delay: sum(
                got[cycle] == expected[cycle - delay] for cycle in window))
            check.fail(f"{label}: {len(mismatches)} of {cycles - length} bits differ, first at cycle {mismatches[0]}; "
                       f"walking one: {arrival}; random stream best matches a delay of {best}; chain length {length}")
        else:
            check.passed(f"{label}: walking one after {arrival}, then {cycles - random_start} random bits, "
                         f"all exactly one chain length ({length}) later")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    check = Check()
    lengths, lockups = [], 0
    try:
        for path in (arguments.netlist, arguments.chains):
            if not path.exists():
                raise FileNotFoundError(path)
        arguments.work = arguments.work.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        design = json.loads((ROOT / "design.json").read_text())
        chains, synchronizers = read_chains(arguments.chains)
        models = build_models(arguments.work, design["macros"])
        library = netlist.Library()
        for path in models:
            library.read_models(path.read_text())
        modules = netlist.parse(arguments.netlist.read_text())
        if design["top"] not in modules:
            raise netlist.NetlistError(f"no module {design['top']} in {arguments.netlist}")
        top = modules[design["top"]]
        connectivity = netlist.Connectivity(top, library)
        lengths, lockups = check_structure(check, connectivity, chains, synchronizers, design)
        simulate(check, arguments.work, top, arguments.netlist.resolve(), models, chains, design, arguments.seed)
    except Exception as error:  # a check that cannot run fails
        check.fail(f"could not run: {type(error).__name__}: {error}")

    summary = f"{len(lengths)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {lockups} lockups"
    if check.failures:
        print(f"FAIL scan_shift: {len(check.failures)} failures; {summary}")
        return 1
    print(f"PASS scan_shift: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
