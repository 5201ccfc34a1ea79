#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a marfik_cpi netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
CLOCK_TO_Q_NS = 0.1
COMPARED_BITS = 256

STATEMENT = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
DECLARATION = re.compile(r"(module|input|output|inout|wire|endmodule)\b")


def write_netlist(odb, path):
    """Write the scan-stitched netlist of a placed or routed database, without filler and tap cells."""
    script = path.with_suffix(".tcl")
    script.write_text(f"""read_db {{{odb}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal || [$master getType] in {{CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH}}}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{path}}}
""")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    path.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not path.exists() or "[ERROR" in result.stdout:
        raise SystemExit(f"error: openroad could not write {path}, see {path.with_suffix('.log')}")


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("error: PDK_ROOT is not set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "cells": ref / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": ref / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": ref / "sg13g2_sram" / "verilog",
    }
    for path in paths.values():
        if not path.exists():
            raise SystemExit(f"error: {path} not found")
    return paths


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_models(*files):
    """Port names and directions of every module in the given model files."""
    models = {}
    for path in files:
        source = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", source, re.S):
            name, header, body = match.groups()
            order = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]|\bwire\b|\breg\b", " ", declaration.group(2))
                for port in names.replace(",", " ").split():
                    directions[port] = declaration.group(1)
            models[name] = {"order": order, "directions": directions, "body": body}
    return models


class Netlist:
    """A flat gate-level netlist as written by OpenROAD or Yosys."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.spans = {}
        self.aliases = {}
        source = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        source = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), source)
        source = re.sub(r"\(\*.*?\*\)", lambda m: " " * len(m.group(0)), source, flags=re.S)
        if len(re.findall(r"^\s*module\b", source, re.M)) != 1:
            raise SystemExit(f"error: {path} is not a single flat module")

        start = 0
        for end in (m.start() for m in re.finditer(";", source)):
            statement = source[start:end]
            offset = start + len(statement) - len(statement.lstrip())
            start = end + 1
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            if statement.startswith("assign"):
                match = ASSIGN.match(statement)
                if not match:
                    raise SystemExit(f"error: unparsed statement in {path}: {statement[:80]}")
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = STATEMENT.fullmatch(statement)
            if not match:
                raise SystemExit(f"error: unparsed statement in {path}: {statement[:80]}")
            cell, name, body = match.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            if body.count(".") and not pins:
                raise SystemExit(f"error: unparsed connections in {path}: {statement[:80]}")
            self.instances[net_name(name)] = (cell, pins)
            self.spans[net_name(name)] = (offset, end)

    def cells(self):
        return sorted({cell for cell, _ in self.instances.values()})

    def drivers(self, models):
        driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in models:
                raise SystemExit(f"error: no model of {cell} ({name})")
            directions = models[cell]["directions"]
            for pin, net in pins.items():
                if directions.get(pin) != "output" or not net:
                    continue
                if net in driver:
                    raise SystemExit(f"error: net {net} has two drivers, {driver[net][0]} and {name}")
                driver[net] = (name, pin)
        return driver

    def without(self, dropped):
        """Netlist text with the statements of the dropped instances removed."""
        pieces = []
        position = 0
        for start, end in sorted(self.spans[name] for name in dropped):
            pieces.append(self.text[position:start])
            position = end + 1
        pieces.append(self.text[position:])
        return "".join(pieces)


def is_scan_flop(cell, models):
    directions = models.get(cell, {}).get("directions", {})
    return "SCD" in directions and "SCE" in directions


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = False
        self.error = None

    @property
    def length(self):
        return len(self.flops) if self.error is None else None


def trace_chain(netlist, models, driver, index):
    """Walk back from scan_out[index] through buffers, inverters and flop SCD pins."""
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            chain.error = f"loops at net {net}"
            return chain
        seen.add(net)

        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if int(port.group(1)) != index:
                chain.error = f"starts at {net}"
            chain.flops.reverse()
            return chain
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if re.fullmatch(r"\d*'[bB][01xXzZ]+", net):
            chain.error = f"tied to {net} after {len(chain.flops)} flops from the output"
            return chain
        if net not in driver:
            chain.error = f"net {net} has no driver"
            return chain

        name, pin = driver[net]
        cell, pins = netlist.instances[name]
        if is_scan_flop(cell, models) and pin in ("Q", "Q_N"):
            chain.flops.append(name)
            chain.inverted ^= pin == "Q_N"
            net = pins.get("SCD", "")
        elif re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", cell):
            net = pins.get("A", "")
        elif re.fullmatch(r"sg13g2_inv_\d+", cell):
            chain.inverted = not chain.inverted
            net = pins.get("A", "")
        else:
            chain.error = f"net {net} is driven by {cell} {name}"
            return chain


def trace_chains(netlist, models):
    driver = netlist.drivers(models)
    return [trace_chain(netlist, models, driver, index) for index in range(CHAINS)]


def shift_cone(netlist, models):
    """Instances that can reach scan_out or a scan pin of any flop (CLK, RESET_B, SCE, SCD)."""
    driver = netlist.drivers(models)
    keep = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    for name, (cell, pins) in netlist.instances.items():
        if is_scan_flop(cell, models):
            keep.add(name)
            pending += [pins.get(pin, "") for pin in ("CLK", "RESET_B", "SCE", "SCD")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.aliases:
            pending.append(netlist.aliases[net])
            continue
        if net not in driver or driver[net][0] in keep:
            continue
        name = driver[net][0]
        keep.add(name)
        cell, pins = netlist.instances[name]
        directions = models[cell]["directions"]
        pending += [net for pin, net in pins.items() if directions.get(pin) != "output"]
    return keep


def cut_netlist(netlist, chain, path):
    """Copy the netlist with the SCD pin of the chain's middle flop tied low."""
    victim = chain.flops[len(chain.flops) // 2]
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    cut, count = re.subn(r"\.SCD\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise SystemExit(f"error: cannot find the SCD pin of {victim}")
    path.write_text(netlist.text[:start] + cut + netlist.text[end:])
    return victim


def write_simulation_netlist(text, cells, models, out):
    # With zero delays a flop behind a clock gate or a clock buffer sees its edge
    # a few delta cycles late and takes the value its neighbour has just loaded.
    # We wrap every flop and latch of the kit in a module that delays Q, and swap
    # the wrappers in. Clock gates keep zero delay.
    storage = []
    for cell in cells:
        model = models.get(cell)
        if model and cell.startswith("sg13g2_") and re.search(r"\bihp_(dff|latch)", model["body"]):
            if any(pin in model["directions"] for pin in ("Q", "Q_N")):
                storage.append(cell)

    wrappers = ["`timescale 1ns/1ps"]
    for cell in storage:
        model = models[cell]
        ports = model["order"]
        outputs = [port for port in ports if model["directions"][port] == "output"]
        lines = [f"module sim_{cell} ({', '.join(ports)});"]
        lines += [f"  {model['directions'][port]} {port};" for port in ports]
        lines += [f"  wire cell_{port};" for port in outputs]
        connections = ", ".join(f".{p}(cell_{p})" if p in outputs else f".{p}({p})" for p in ports)
        lines.append(f"  {cell} u_cell ({connections});")
        lines += [f"  assign #{CLOCK_TO_Q_NS} {port} = cell_{port};" for port in outputs]
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    (out / "storage_cells.v").write_text("\n\n".join(wrappers) + "\n")

    if storage:
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, storage)) + r")(\s)", re.M)
        text = pattern.sub(r"\1sim_\2\3", text)
    (out / "netlist_sim.v").write_text(text)
    return [out / "storage_cells.v", out / "netlist_sim.v"]


def model_files(cells, kit):
    files = [kit["primitives"], kit["cells"]]
    macros = [cell for cell in cells if cell.startswith("RM_IHPSG13")]
    for macro in macros:
        files.append(kit["sram"] / f"{macro}.v")
    if macros:
        files.append(kit["sram"] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in files:
        if not path.exists():
            raise SystemExit(f"error: model {path} not found")
    return files


def run_icarus(bench, sources, out, plusargs, timeout, options=()):
    """Compile and run one bench in Icarus; returns the log lines or raises."""
    image = out / "sim.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", *options, "-s", bench.stem, "-o", str(image), str(bench)]
    compile_command += [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed ({result.returncode}), see {out / 'compile.log'}")
    compiled = time.time() - started

    run_command = ["vvp", "-n", str(image)] + plusargs
    (out / "run.cmd").write_text(" ".join(run_command) + "\n")
    started = time.time()
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    (out / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"vvp failed ({result.returncode}), see {out / 'run.log'}")
    print(f"icarus: compiled in {compiled:.0f} s, ran in {time.time() - started:.0f} s")
    return result.stdout.splitlines()


def read_shift_log(lines, cycles):
    stream = []
    for line in lines:
        if not line.startswith("SHIFT"):
            continue
        fields = line.split()
        if fields == ["SHIFT", "DONE"]:
            break
        if len(fields) != 4 or int(fields[1]) != len(stream) or len(fields[2]) != 8 or len(fields[3]) != 8:
            raise RuntimeError(f"unparsed bench line: {line}")
        stream.append((fields[2], fields[3]))
    else:
        raise RuntimeError("the bench did not finish")
    if len(stream) != cycles:
        raise RuntimeError(f"the bench printed {len(stream)} of {cycles} cycles")
    return stream


def flushed_length(bits_in, bits_out, inverted, shortest_window):
    """Smallest delay at which scan_out repeats scan_in, or None."""
    flip = {"0": "1", "1": "0"}
    for delay in range(len(bits_out) - shortest_window + 1):
        if all(bits_out[c] == (flip[bits_in[c - delay]] if inverted else bits_in[c - delay])
               for c in range(delay, len(bits_out))):
            return delay
    return None


def check_chain(chain, expected, stream):
    """Compare scan_out with scan_in delayed by the expected length; returns a failure or None."""
    column = 7 - chain.index
    bits_in = [cycle[0][column] for cycle in stream]
    bits_out = [cycle[1][column] for cycle in stream]
    if expected is None:
        return "no length to check against"

    unknown = [c for c in range(expected, len(stream)) if bits_out[c] not in "01"]
    wrong = []
    for c in range(expected, len(stream)):
        want = bits_in[c - expected]
        if chain.inverted:
            want = "1" if want == "0" else "0"
        if bits_out[c] in "01" and bits_out[c] != want:
            wrong.append(c)
    if not unknown and not wrong:
        return None

    detail = []
    if unknown:
        detail.append(f"{len(unknown)} unknown bits from cycle {unknown[0]}")
    if wrong:
        detail.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
    delay = flushed_length(bits_in, bits_out, chain.inverted, 64)
    detail.append(f"flushed length {delay}" if delay is not None else "no flushed length")
    return ", ".join(detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path)
    source.add_argument("--odb", type=Path, help="write the netlist from this database first")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="cut one SCD link of this chain and expect a failure")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb" / "scan_shift_tb.sv")
    parser.add_argument("--cone", action="store_true", help="simulate only the cells that can reach a scan pin")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.cut is not None and not 0 <= args.cut < CHAINS:
        parser.error(f"--cut takes a chain from 0 to {CHAINS - 1}")

    kit = kit_paths()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.odb:
        args.netlist = args.out / "netlist.v"
        write_netlist(args.odb.resolve(), args.netlist.resolve())
    netlist = Netlist(args.netlist)
    models = read_models(kit["cells"], *sorted(kit["sram"].glob("RM_IHPSG13_1P_*_bm_bist.v")))

    # chains as traced in the netlist
    chains = trace_chains(netlist, models)
    reference = chains
    text = netlist.text

    # the cut copy is held to the chains of the intact netlist
    if args.cut is not None:
        if chains[args.cut].error:
            print(f"chain {args.cut} cannot be cut: {chains[args.cut].error}")
            return 1
        cut_path = args.out / "netlist_cut.v"
        victim = cut_netlist(netlist, chains[args.cut], cut_path)
        print(f"cut: SCD of {victim} (flop {len(chains[args.cut].flops) // 2} of chain {args.cut}) tied low")
        netlist = Netlist(cut_path)
        text = netlist.text
        chains = trace_chains(netlist, models)

    traced = {chain.index: chain.error for chain in chains if chain.error}
    expected = [chain.length for chain in reference]
    scan_flops = sum(1 for cell, _ in netlist.instances.values() if is_scan_flop(cell, models))
    chained = sum(len(chain.flops) for chain in chains if chain.error is None)

    known = [length for length in expected if length is not None]
    if not known:
        for index, error in sorted(traced.items()):
            print(f"chain {index}  length ?  FAIL (not traced: {error})")
        return 1
    cycles = max(known) + COMPARED_BITS

    # With --cone the functional D inputs are left floating, so a scan_en that
    # is not exactly 1 still shows up as X at the chain output.
    kept = set(netlist.instances)
    if args.cone:
        kept = shift_cone(netlist, models)
        text = netlist.without(set(netlist.instances) - kept)
    cells = sorted({netlist.instances[name][0] for name in kept})
    print(f"simulating {len(kept)} of {len(netlist.instances)} instances")

    sources = write_simulation_netlist(text, cells, models, args.out)
    try:
        stream = read_shift_log(
            run_icarus(args.bench, model_files(cells, kit) + sources, args.out,
                       [f"+cycles={cycles}", f"+seed={args.seed}"], args.timeout),
            cycles)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"simulation failed: {error}")
        return 1

    shifted = {}
    for chain in reference:
        result = check_chain(chain, expected[chain.index], stream)
        if result:
            shifted[chain.index] = result

    print(f"{cycles} shift cycles at 40 ns, {scan_flops} scan flops, {chained} on traced chains")
    for index, length in enumerate(expected):
        problems = [f"not traced: {traced[index]}"] if index in traced else []
        problems += [shifted[index]] if index in shifted else []
        status = f"FAIL ({'; '.join(problems)})" if problems else "pass"
        inverted = ", inverting" if reference[index].inverted else ""
        print(f"chain {index}  length {length if length is not None else '?'}{inverted}  {status}")

    # a cut only counts when the shift itself shows it, and only in its own chain
    if args.cut is not None:
        others = sorted((set(traced) | set(shifted)) - {args.cut})
        if args.cut in shifted and not others:
            print(f"cut chain {args.cut} failed as expected")
            return 0
        print(f"cut chain {args.cut} {'failed' if args.cut in shifted else 'passed'} the shift, other failures: {others}")
        return 1

    if chained != scan_flops:
        print(f"FAIL: {scan_flops - chained} scan flops are on no traced chain")
        return 1
    return 1 if traced or shifted else 0


if __name__ == "__main__":
    sys.exit(main())
