#!/usr/bin/env python3
# Functional ECO on spare gates

import argparse
import itertools
import re
import sys

from cone_patch import MASK, Library, Netlist, Simulator, find_register, log, odb_name, odb_name_net, tcl_prelude

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
LOW = "1'b0"
EVALUATION_LIMIT = 3_000_000


# Placed spare gates from the routed DEF
def read_spares(path):
    unit = None
    spares = {}
    places = {}
    words = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                head = line.split()
                if head[:1] == ["UNITS"]:
                    unit = float(head[3])
                elif head[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words += line.split()
            if not words[-1:] == [";"] and not (words and words[-1].endswith(";")):
                continue
            statement, words = words, []
            if statement[0] != "-":
                continue
            name = statement[1].replace("\\", "")
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                    places[name] = (int(statement[index + 2]) / unit, int(statement[index + 3]) / unit)
            found = SPARE.match(name)
            if found:
                spares[name] = (int(found.group(1)), statement[2])
    if unit is None or not places:
        raise SystemExit(f"spare map: no placed components in {path}")
    log(f"{path}: {len(places)} placed cells, {len(spares)} spare gates")
    return spares, places


# Output pin and input pins of a spare gate
def gate_pins(library, master):
    info = library.cells.get(master)
    if info is None or info["sequential"]:
        return None
    outputs = [pin for pin, entry in info["pins"].items() if entry["direction"] == "output" and entry["function"]]
    if len(outputs) != 1:
        return None
    code = library.expression(master, outputs[0])
    inputs = sorted(name for name in code.co_names if name != "MASK")
    return outputs[0], inputs, code


# Fan-in of a net down to the nets that stop takes
# Gives those nets, the registers and macros reached and the nets with no driver.
def cone(netlist, library, start, stop):
    stopped, states, open_nets = [], set(), set()
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if stop(net):
            stopped.append(net)
            continue
        net = netlist.aliases.get(net, net)
        driver = netlist.driver.get(net)
        if driver is None:
            if net not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                open_nets.add(net)
            continue
        cell, pins = netlist.instances[driver[0]]
        code = library.expression(cell, driver[1])
        if code is None:
            states.add(driver[0])
            continue
        stack += [pins[pin] for pin in code.co_names if pin != "MASK"]
    return stopped, states, open_nets


def evaluate(code, inputs, values):
    scope = dict(zip(inputs, values))
    scope["MASK"] = MASK
    return eval(code, {}, scope) & MASK


def main():
    parser = argparse.ArgumentParser(description="Map a changed register's next state onto spare gates")
    parser.add_argument("--reference", required=True, help="netlist of the patched RTL")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, one or more")
    parser.add_argument("--register", action="append", required=True, help="changed register, by RTL name")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--gates", type=int, default=2, help="most spare gates for one register")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="sca")
    arguments = parser.parse_args()

    libraries = [path for item in arguments.lib for path in item.split()]
    library = Library(libraries)
    log(f"{len(library.cells)} cells from {len(libraries)} Liberty files")
    reference = Netlist(arguments.reference, library)
    layout = Netlist(arguments.netlist, library)
    spares, places = read_spares(arguments.def_file)
    new = Simulator(reference, library, arguments.seed)
    old = Simulator(layout, library, arguments.seed)

    # Signatures of the layout's nets
    log("simulating the layout")
    signatures = {}
    for net, (name, pin) in layout.driver.items():
        if name.startswith("spare_") or name.startswith("FILLER"):
            continue
        signatures.setdefault(old.value(net), []).append((len(layout.loads.get(net, [])), net))
    for signature in signatures:
        signatures[signature].sort()

    # Spare masters and their functions
    masters = {}
    for name, (group, master) in spares.items():
        pins = gate_pins(library, master)
        if pins is None:
            raise SystemExit(f"spare map: {name} ({master}) is not a single-output gate")
        masters[master] = pins
    used = set()

    def location(instance):
        if instance not in places:
            raise SystemExit(f"spare map: {instance} is not placed")
        return places[instance]

    def net_point(net):
        driver = layout.driver.get(net)
        if driver is None:
            raise SystemExit(f"spare map: {net} has no driver in the layout")
        return location(driver[0])

    results = []
    for register in arguments.register:
        new_register = find_register(reference, register)
        old_register = find_register(layout, register)
        new_data = reference.instances[new_register][1][arguments.data_pin]
        old_data = layout.instances[old_register][1][arguments.data_pin]
        target = new.value(new_data)
        if target == old.value(old_data):
            log(f"{register}: next state unchanged")
            continue

        # Cut the new cone where its nets exist in the layout
        cut, states_reached, open_nets = cone(reference, library, new_data,
                                              lambda net: new.value(net) in signatures)
        if states_reached or open_nets:
            raise SystemExit(f"spare map: {register}: the new cone reaches "
                             f"{' '.join(sorted(states_reached) + sorted(open_nets))} with no match in the layout")
        cut = [signatures[new.value(net)][0][1] for net in cut]

        # Take the next states of the registers that the new cone reads
        # Synthesis may build the new cone from other pieces than the layout's,
        # so the data nets of its registers are offered besides the cut.
        _, support, _ = cone(reference, library, new_data, lambda net: False)
        states = []
        for name in sorted(support):
            if library.cells.get(reference.instances[name][0], {}).get("sequential") and \
                    arguments.data_pin in reference.instances[name][1] and name in layout.instances:
                data = layout.instances[name][1].get(arguments.data_pin)
                if data in layout.driver:
                    states.append(data)
        leaves = []
        known = set()
        for net in [old_data] + sorted(set(cut)) + states:
            signature = old.value(net)
            if signature not in known and signature not in (0, MASK):
                leaves.append(net)
                known.add(signature)
        log(f"{register}: layout {old_register}/{arguments.data_pin} on {old_data}, "
            f"{len(support)} registers read, {len(leaves)} layout nets to build on: {' '.join(leaves)}")

        # Search the fewest spare gates
        # Each candidate is a gate over the leaves, the tie and earlier candidates,
        # kept when its output matches the new next state by signature.
        values = {net: old.value(net) for net in leaves}
        values[LOW] = 0
        found = []
        evaluations = 0
        for master, (output, inputs, code) in sorted(masters.items()):
            for choice in itertools.product(list(values), repeat=len(inputs)):
                evaluations += 1
                if evaluate(code, inputs, [values[net] for net in choice]) == target:
                    found.append([(master, dict(zip(inputs, choice)))])
        if not found and arguments.gates >= 2:
            firsts = {}
            for master, (output, inputs, code) in sorted(masters.items()):
                for choice in itertools.product(list(values), repeat=len(inputs)):
                    signature = evaluate(code, inputs, [values[net] for net in choice])
                    if signature not in values.values() and signature not in (0, MASK):
                        firsts.setdefault(signature, (master, dict(zip(inputs, choice))))
            log(f"{register}: no single gate, {len(firsts)} first gates to try")
            for signature, first in firsts.items():
                for master, (output, inputs, code) in sorted(masters.items()):
                    for choice in itertools.product(list(values) + ["first"], repeat=len(inputs)):
                        if "first" not in choice:
                            continue
                        evaluations += 1
                        if evaluations > EVALUATION_LIMIT:
                            raise SystemExit(f"spare map: {register}: search stopped after {EVALUATION_LIMIT} "
                                             "gates; make the change in cell mode")
                        trial = [signature if net == "first" else values[net] for net in choice]
                        if evaluate(code, inputs, trial) == target:
                            found.append([first, (master, dict(zip(inputs, choice)))])
                if found:
                    break
        if not found:
            raise SystemExit(f"spare map: {register}: no mapping on at most {arguments.gates} spare gates")
        log(f"{register}: {len(found)} mappings on {len(found[0])} gates in {evaluations} trials")

        # Take the nearest free spares, one group where it can
        register_point = location(old_register)
        best = None
        for mapping in found:
            for group in sorted({group for group, _ in spares.values()}):
                chosen = []
                for master, _ in mapping:
                    free = sorted(name for name, (spare_group, spare_master) in spares.items()
                                  if spare_group == group and spare_master == master and name not in used
                                  and name not in chosen)
                    if not free:
                        break
                    chosen.append(free[0])
                if len(chosen) != len(mapping):
                    continue
                cost = 0.0
                for position, (name, (master, pins)) in enumerate(zip(chosen, mapping)):
                    x, y = location(name)
                    ends = [net_point(net) for net in pins.values() if net not in (LOW, "first")]
                    ends.append(register_point if position == len(mapping) - 1 else location(chosen[-1]))
                    cost += sum(abs(x - end_x) + abs(y - end_y) for end_x, end_y in ends)
                if best is None or cost < best[0]:
                    best = (cost, chosen, mapping)
        if best is None:
            raise SystemExit(f"spare map: {register}: no group has the spare gates free")
        cost, chosen, mapping = best
        used.update(chosen)
        results.append((register, old_register, old_data, chosen, mapping, cost))
        log(f"{register}: {' '.join(chosen)}, {cost:.1f} um to the pins they join")

    if not results:
        raise SystemExit("spare map: no register changes")

    # Write the database edits
    with open(arguments.tcl, "w") as tcl:
        tcl.write(tcl_prelude("flow/eco/spare_map.py", ["eco_nets", "eco_spares"]))
        count = 0
        for register, old_register, old_data, chosen, mapping, _ in results:
            outputs = []
            for name, (master, pins) in zip(chosen, mapping):
                output = masters[master][0]
                net = f"{arguments.prefix}_net_{count}"
                count += 1
                tcl.write(f"\n# Wire {name} ({master}) into the next state of {register}\n")
                tcl.write(f"set inst [eco_find_inst {name}]\n$inst setDoNotTouch 0\nlappend eco_spares $inst\n")
                for pin, source in sorted(pins.items()):
                    if source == LOW:
                        tcl.write(f"# {pin} stays on its tie\n")
                        continue
                    tcl.write(f"set term [$inst findITerm {pin}]\nlappend eco_nets [$term getNet]\n")
                    target = f"$eco_net({outputs[-1]})" if source == "first" else \
                        f"[eco_old_net {{{odb_name_net(source)}}}]"
                    tcl.write(f"$term disconnect\n$term connect {target}\n")
                tcl.write(f"set eco_net({net}) [odb::dbNet_create $eco_block {net}]\nlappend eco_nets $eco_net({net})\n")
                tcl.write(f"[$inst findITerm {output}] connect $eco_net({net})\n")
                outputs.append(net)
            tcl.write(f"\n# Move {old_register} to its new next state\n")
            tcl.write(f"set term [[eco_find_inst {{{odb_name(old_register)}}}] findITerm {arguments.data_pin}]\n")
            tcl.write(f"lappend eco_nets [$term getNet]\n$term disconnect\n$term connect $eco_net({outputs[-1]})\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers {' '.join(arguments.register)}\n")
        report.write("cells_added 0\ncells_removed 0\n")
        report.write(f"spares_used {sum(len(chosen) for _, _, _, chosen, _, _ in results)}\n")
        count = 0
        for register, old_register, old_data, chosen, mapping, cost in results:
            report.write(f"register {register} {old_register} {old_data}\n")
            for name, (master, pins) in zip(chosen, mapping):
                joined = " ".join(f"{pin}={f'{arguments.prefix}_net_{count - 1}' if net == 'first' else 'tie' if net == LOW else net}"
                                  for pin, net in sorted(pins.items()))
                report.write(f"used {name} {master} {joined} {masters[master][0]}={arguments.prefix}_net_{count}\n")
                count += 1
            report.write(f"distance_um {cost:.1f}\n")
    log(f"{len(used)} spare gates used")


if __name__ == "__main__":
    sys.exit(main())
