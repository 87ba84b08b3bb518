#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

MAX_LENGTH = 500
PULSE_GAP = 8
SQUARE_CYCLES = 64
RANDOM_CYCLES = 128
STIMULUS_DEPTH = 4096
OWN_CELLS = Path("tests/scan/cells")
BENCHES = Path("tests/scan")
SRAM = "fakeram_256x128"
SRAM_MODEL = Path("tb/fakeram_256x128.sv")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def note(text):
    print(f"scan: {text}", flush=True)


def fail(text, count=1):
    print(f"scan: FAIL {text}")
    print(f"0 passed, {count} failed")
    sys.exit(1)


def read_chains(path):
    """Return {chain: (length, inverting flops)} from a chain list."""
    chains = {}
    listed = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and "length" in words:
            current = int(words[1])
            listed[current] = int(words[words.index("length") + 1])
            chains[current] = [0, 0]
        elif line.startswith(" ") and len(words) == 2 and current is not None:
            chains[current][0] += 1
            chains[current][1] += words[1].startswith("SDFH")
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    for chain, (flops, _) in chains.items():
        if flops != listed[chain]:
            raise ValueError(f"{path}: chain {chain} gives length {listed[chain]} but lists {flops} flops")
    return {chain: tuple(counts) for chain, counts in chains.items()}


def cell_types(text):
    found = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.MULTILINE):
        if match.group(1) not in KEYWORDS:
            found.add(match.group(1))
    return found


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))


def random_bits(chain, count):
    """Bits of a 16-bit LFSR seeded by the chain, so that no two chains carry the same data."""
    state = (0xACE1 ^ (chain * 0x9E37)) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits


def stimulus(chain, window):
    """Zeros to flush, a lone 1, 0011 repeated, random bits, then zeros to drain."""
    bits = [0] * window + [1] + [0] * PULSE_GAP
    bits += [1 if (cycle + chain) % 4 >= 2 else 0 for cycle in range(SQUARE_CYCLES)]
    bits += random_bits(chain, RANDOM_CYCLES)
    bits += [0] * window
    return bits


def judge(expected, bits, seen, window):
    """Compare one chain's output with its input and return (passed, text)."""
    if expected is None:
        return False, "not in the chain list"
    length, inverting = expected
    if length > MAX_LENGTH:
        return False, f"listed length {length} exceeds {MAX_LENGTH}"

    # Find the lone 1 after the flush
    settled = seen[window - 1]
    if settled not in "01":
        return False, f"output is {settled} after {window} cycles of flush, so the chain is broken or longer"
    arrival = next((cycle for cycle in range(window, len(seen)) if seen[cycle] != settled), None)
    if arrival is None:
        return False, f"does not shift, output stays at {settled}"
    measured = arrival - window
    inverted = settled == "1"

    # Check every bit from the first one that leaves the chain
    misses = [cycle for cycle in range(measured, len(seen)) if seen[cycle] != str(bits[cycle - measured] ^ inverted)]
    text = f"length {measured} (listed {length}), {'inverting' if inverted else 'not inverting'}"
    if misses:
        return False, f"{text}, {len(misses)} bits wrong from cycle {misses[0]}"
    if measured != length:
        return False, f"{text}, wrong length"
    if measured > MAX_LENGTH:
        return False, f"{text}, over {MAX_LENGTH}"
    if inverted != bool(inverting % 2):
        return False, f"{text}, wrong polarity for {inverting} inverting flops"
    return True, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--tile-chains", help="the tile's chain list, for the top")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="netlist simulation command")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    bench = f"sca_{args.level}_scan_tb"

    # Copy the netlists and chain lists
    sources = {"netlist": args.netlist, "chains": args.chains}
    if args.level == "top":
        sources |= {"tile_netlist": args.tile_netlist, "tile_chains": args.tile_chains}
    copies = {}
    for name, source in sources.items():
        if not source or not Path(source).is_file():
            fail(f"no {name.replace('_', ' ')} at {source}")
        copies[name] = build / f"{name}{Path(source).suffix}"
        shutil.copyfile(source, copies[name])
        note(f"copied {source} to {copies[name]}")
    netlist = copies["netlist"].read_text()
    tile_netlist = copies["tile_netlist"].read_text() if args.level == "top" else ""

    # Read the chain lists
    # The top's list leaves out the tiles' chains. Tile t carries chains 16t to
    # 16t+15 through its own chains 0 to 15, in instance order.
    try:
        chains = read_chains(copies["chains"])
        if args.level == "top":
            tile_chains = read_chains(copies["tile_chains"])
            tiles = len(re.findall(r"^\s*sca_tile\s", netlist, re.MULTILINE))
            for tile in range(tiles):
                for index, value in tile_chains.items():
                    chains[len(tile_chains) * tile + index] = value
    except ValueError as error:
        fail(error)
    width = re.search(r"output\s+\[(\d+):0\]\s+scan_out\s*;", netlist)
    if not width or not chains:
        fail("no scan_out port or no chains")
    ports = int(width.group(1)) + 1
    longest = max(length for length, _ in chains.values())
    note(f"{ports} scan outputs, {len(chains)} chains listed, longest {longest}")

    # Generate the cell models from Liberty
    libs = args.libs.split()
    missing = [lib for lib in libs if not Path(lib).is_file()]
    if missing or not libs:
        fail(f"Liberty files missing: {' '.join(missing)}")
    script = build / "liberty_cells.ys"
    library = build / "liberty_cells.v"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"write_verilog -noattr {library}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        fail("the cell models could not be generated")

    # Keep the used cells, own models first
    # The kit's clock gates differ only in drive and threshold, so one model
    # serves each of them under its own name.
    used = cell_types(netlist) | cell_types(tile_netlist)
    template = (OWN_CELLS / "clock_gate.svt").read_text()
    gates = sorted(name for name in used if name.startswith("ICG"))
    gate_models = build / "clock_gates.sv"
    gate_models.write_text("".join(template.replace("CLOCK_GATE", name) for name in gates))
    own_files = [gate_models] + sorted(OWN_CELLS.glob("*.sv"))
    own = set().union(*(module_names(path.read_text()) for path in own_files))
    blocks = {match.group(1): match.group(0) for match in
              re.finditer(r"^module (\w+)\(.*?^endmodule\n", library.read_text(), re.MULTILINE | re.DOTALL)}
    kept = sorted((used & blocks.keys()) - own)
    models = build / "cells.v"
    models.write_text("// Cell models from Liberty\n" + "".join(blocks[name] for name in kept))
    macros = module_names(tile_netlist) | ({SRAM} if SRAM in used else set())
    unmodelled = sorted(used - blocks.keys() - own - macros)
    if unmodelled:
        fail(f"no model for {' '.join(unmodelled)}")
    note(f"{len(used)} cell types, {len(kept)} from Liberty, {len(used & own)} own models")

    # Write the stimulus
    # The flush window covers the limit, so that a chain longer than its list
    # still settles before the lone 1 goes in.
    window = max(MAX_LENGTH, longest) + PULSE_GAP
    streams = [stimulus(chain, window) for chain in range(ports)]
    cycles = len(streams[0])
    if cycles > STIMULUS_DEPTH:
        fail(f"{cycles} cycles exceed the testbench depth of {STIMULUS_DEPTH}")
    stimulus_file = build / "stimulus.hex"
    with stimulus_file.open("w") as out:
        for cycle in range(cycles):
            out.write(f"{sum(streams[chain][cycle] << chain for chain in range(ports)):x}\n")

    # Write the file list
    files = [models] + own_files
    if SRAM in used:
        files.append(SRAM_MODEL)
    files += [copies[name] for name in ("tile_netlist", "netlist") if name in copies]
    files.append(BENCHES / f"{bench}.sv")
    filelist = build / "files.f"
    filelist.write_text("".join(f"{path.resolve()}\n" for path in files))

    # Run the simulation
    response_file = build / "response.txt"
    response_file.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + [
        "-f", str(filelist), "--top", bench,
        f"+stimulus={stimulus_file.resolve()}", f"+response={response_file.resolve()}", f"+cycles={cycles}"]
    log_file = build / "sim.log"
    note(f"simulating {cycles} cycles, log in {log_file}")
    start = time.monotonic()
    with log_file.open("w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line, end="", flush=True)
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        status = f"a time-out after {args.timeout} s"
    note(f"simulation took {time.monotonic() - start:.0f} s and ended with {status}")
    outputs = response_file.read_text().split() if response_file.is_file() else []
    if status != 0 or len(outputs) != cycles:
        fail(f"simulation ended with {status}, {len(outputs)} of {cycles} cycles recorded", ports)

    # Judge every chain
    passed = failed = 0
    for chain in range(ports):
        seen = [row[-1 - chain] for row in outputs]
        ok, text = judge(chains.get(chain), streams[chain], seen, window)
        print(f"chain {chain:3d} {'PASS' if ok else 'FAIL'} {text}")
        passed += ok
        failed += not ok
    for chain in sorted(set(chains) - set(range(ports))):
        print(f"chain {chain:3d} FAIL listed, but has no scan_out port")
        failed += 1
    print(f"sca_{args.level}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
