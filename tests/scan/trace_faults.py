#!/usr/bin/env python3
"""Faults that the scan chain trace and the target check must catch"""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TRACER = "flow/scan_trace.py"
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*(\[\d+\])?")


def note(text):
    print(f"faults: {text}", flush=True)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
        elif line.startswith("  "):
            chains[current].append(line.split()[0])
    return chains


def written(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def statement(text, instance):
    """Find an instance's statement in the netlist text."""
    pattern = rf"^ *\S+ +{re.escape(written(instance))} *\(.*?\);"
    found = re.search(pattern, text, re.M | re.S)
    if not found:
        sys.exit(f"faults: no instance {instance} in the netlist")
    return found


def pin_net(text, instance, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", statement(text, instance).group(0))
    if not found:
        sys.exit(f"faults: {instance} has no pin {pin}")
    return found.group(1)


def rewire(text, instance, pin, net):
    found = statement(text, instance)
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", found.group(0))
    if count != 1:
        sys.exit(f"faults: {instance} has no pin {pin}")
    return text[:found.start()] + changed + text[found.end():]


def remaster(text, instance, master):
    found = statement(text, instance)
    changed = re.sub(r"^( *)\S+", lambda match: match.group(1) + master, found.group(0), count=1)
    return text[:found.start()] + changed + text[found.end():]


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist whose chains trace cleanly")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--build", required=True)
    parser.add_argument("--check", help="target check command, with {chains} where the chain list goes")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    tracer = ["python3", TRACER, "--libs", args.libs]
    caught = missed = 0

    def expect_failure(name, command, log, wanted):
        nonlocal caught, missed
        status, output = run(command, log)
        lines = [line for line in output.splitlines() if wanted in line]
        if status != 0 and lines:
            caught += 1
            note(f"PASS {name}: exit {status}, {lines[0].strip()}")
        else:
            missed += 1
            note(f"FAIL {name}: exit {status}, no line with '{wanted}' (log {log})")

    # Trace the netlist as it stands
    good = build / "traced.txt"
    status, output = run(tracer + ["--netlist", args.netlist, "--out", str(good)], build / "traced.log")
    if status != 0:
        print(output)
        sys.exit("faults: FAIL the netlist as it stands does not trace")
    chains = read_chains(good)
    first, second = [index for index, flops in sorted(chains.items()) if len(flops) > 12][:2]
    flops = chains[first]
    note(f"the netlist traces cleanly, chains {first} and {second} take the faults")
    text = Path(args.netlist).read_text()

    # Write each faulty netlist and trace it
    faults = {
        "broken SI": (rewire(text, flops[5], "SI", ""), f"chain {first} breaks after"),
        "fork": (rewire(text, flops[5], "SI", pin_net(text, flops[2], "QN")), f"chain {first} forks after"),
        "loop": (rewire(text, flops[8], "QN", pin_net(text, flops[5], "SI")), f"chain {first} loops back to"),
        "flop on two chains": (rewire(text, chains[second][5], "QN", pin_net(text, flops[5], "SI")),
                               f"chain {second} meets chain {first}"),
    }
    for position, flop in enumerate(flops[1:], start=1):
        driver = pin_net(text, flop, "SI")
        buffer = re.search(rf"^ *(BUF|HB)\S* +(\\\S+ |\S+) *\([^;]*\.Y\({re.escape(driver)}\)", text, re.M)
        if buffer:
            name = buffer.group(2).strip().lstrip("\\")
            faults["unknown cell"] = (remaster(text, name, "OR2x2_ASAP7_75t_R"), "no buffer, inverter or scan_en gate")
            note(f"{name} ahead of flop {position} of chain {first} becomes an OR gate")
            break
    else:
        missed += 1
        note(f"FAIL unknown cell: no buffer drives an SI on chain {first}")
    for name, (faulty, wanted) in faults.items():
        path = build / f"{name.replace(' ', '_')}.v"
        path.write_text(faulty)
        expect_failure(name, tracer + ["--netlist", str(path), "--out", str(path.with_suffix(".txt"))],
                       path.with_suffix(".log"), wanted)

    # Swap two flops of one chain in the list
    if args.check:
        lines = good.read_text().splitlines(keepends=True)
        places = [number for number, line in enumerate(lines) if line.split()[:1] in ([flops[10]], [flops[11]])]
        lines[places[0]], lines[places[1]] = lines[places[1]], lines[places[0]]
        swapped = build / "swapped.txt"
        swapped.write_text("".join(lines))
        note(f"{flops[10]} and {flops[11]} of chain {first} swapped in {swapped}")
        status, output = run(shlex.split(args.check.replace("{chains}", str(good))), build / "check_traced.log")
        clean = f"PASS chain {first} runs from" in output
        note(f"{'PASS' if clean else 'FAIL'} the target check holds chain {first} on the traced list, exit {status}")
        caught += clean
        missed += not clean
        expect_failure("swapped flops", shlex.split(args.check.replace("{chains}", str(swapped))), build / "check_swapped.log",
                       f"FAIL chain {first} runs from")

    note(f"{caught} caught, {missed} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
