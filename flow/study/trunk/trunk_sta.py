#!/usr/bin/env python3
"""Time a planned clock trunk in OpenSTA before any layout.

Writes a netlist of one path of the trunk (port, root buffer, the runs'
buffers and the tap), a SPEF in which each run is a ladder of ten segments
with the run's resistance and capacitance per um and a via stack (V1 to V6)
at each end, and the constraints' clock port driver and derates. The tap
drives a lumped load. sta then gives the early and late arrival at each
buffer's input and at the tap's output, at SS and FF.

The runs and their lengths come from derive.py's geometry (--levels,
--port-y, --fab-run, --max-run); r and c are the extraction rules' values
for an M7 wire with no neighbour within the rule's spacing.
"""

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from derive import VIA_STACK_OHM, new_runs  # noqa: E402

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
SEGMENTS = 10
PORT_RUN_UM = 1.0           # the clock port to the root buffer, which sits on the port
CLOCK_PORT_DRIVER = "BUFx4_ASAP7_75t_R"


def write_design(folder, runs, cell, tap_load_ff, r, c):
    """Netlist, SPEF and constraints of one path.

    Buffer b0 is the root on the port. Run i goes from b{i} to b{i+1}; a run
    with two loads also drives d{i}, a buffer of the same kind that the path
    does not follow. The last buffer is the tap, and drives tap_out.
    """
    count = len(runs)
    verilog = ["module trunk (clk_in, tap_out);", "  input clk_in;", "  output tap_out;"]
    verilog.append("  wire " + ", ".join(f"n{i}" for i in range(count)) + ";")
    verilog.append(f"  {cell} b0 (.A(clk_in), .Y(n0));")
    for i in range(1, count + 1):
        verilog.append(f"  {cell} b{i} (.A(n{i - 1}), .Y({'tap_out' if i == count else f'n{i}'}));")
    for i, run in enumerate(runs):
        if run[4] > 1:
            verilog.append(f"  {cell} d{i} (.A(n{i}), .Y());")
    verilog += ["endmodule", ""]
    with open(os.path.join(folder, "trunk.v"), "w") as handle:
        handle.write("\n".join(verilog))

    spef = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"trunk\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"",
            "*VERSION \"\"", "*DESIGN_FLOW \"\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "clk_in I",
            "tap_out O", ""]

    def net(name, driver, arms, length):
        """A net from driver over one or two arms of length um; each arm ends at its loads."""
        caps, ress = [], []
        nodes = 0
        for loads in arms:
            node = f"{name}:{nodes}"
            nodes += 1
            ress.append((driver, node, VIA_STACK_OHM))
            previous = node
            for _ in range(SEGMENTS):
                node = f"{name}:{nodes}"
                nodes += 1
                ress.append((previous, node, r * length / SEGMENTS))
                caps.append((node, c * length / SEGMENTS))
                previous = node
            for load in loads:
                ress.append((previous, load, VIA_STACK_OHM))
        spef.append(f"*D_NET {name} {sum(cap for _, cap in caps):.4f}")
        spef.append("*CONN")
        spef.append(f"*P {driver} I" if ":" not in driver else f"*I {driver} O")
        for loads in arms:
            for load in loads:
                spef.append(f"*I {load} I")
        spef.append("*CAP")
        spef.extend([f"{index} {node} {cap:.5f}" for index, (node, cap) in enumerate(caps, start=1)])
        spef.append("*RES")
        spef.extend([f"{index} {a} {b} {value:.3f}" for index, (a, b, value) in enumerate(ress, start=1)])
        spef.extend(["*END", ""])

    net("clk_in", "clk_in", [["b0:A"]], PORT_RUN_UM)
    for i, (name, length, resistance, wire, loads, _) in enumerate(runs):
        if loads == 1:
            arms = [[f"b{i + 1}:A"]]
        elif name.startswith("branch"):
            arms = [[f"b{i + 1}:A"], [f"d{i}:A"]]
        else:
            arms = [[f"b{i + 1}:A", f"d{i}:A"]]
        net(f"n{i}", f"b{i}:Y", arms, length)
    spef += [f"*D_NET tap_out {tap_load_ff:.4f}", "*CONN", f"*I b{count}:Y O", "*P tap_out O", "*CAP",
             f"1 b{count}:Y {tap_load_ff:.5f}", "*END", ""]
    with open(os.path.join(folder, "trunk.spef"), "w") as handle:
        handle.write("\n".join(spef))
    return count + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", default="85.3,221.1,356.8,492.3")
    parser.add_argument("--port-y", type=float, default=1.0)
    parser.add_argument("--fab-run", type=float, default=107.0)
    parser.add_argument("--max-run", type=float, default=110.0)
    parser.add_argument("--r", type=float, default=12.51)
    parser.add_argument("--c", type=float, default=0.1515)
    parser.add_argument("--cell", default="BUFx16f_ASAP7_75t_SL")
    parser.add_argument("--tap-load", type=float, default=4.8, help="the tap's net and its one load, fF")
    args = parser.parse_args()
    levels = [float(x) for x in args.levels.split(",")]
    runs = new_runs(levels, args.port_y, args.fab_run, args.max_run, args.r, args.c)
    print("corner\tclock\tpin\tearly\tlate\tslew")
    for corner in ("SS", "FF"):
        for clock in ("core_clk", "fab_clk"):
            with tempfile.TemporaryDirectory() as folder:
                stages = write_design(folder, runs[clock], args.cell, args.tap_load, args.r, args.c)
                libs = [os.path.join(LIB_DIR, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
                        for vt in ("SLVT", "LVT", "RVT")]
                script = [f"read_liberty {lib}" for lib in libs]
                script += [f"read_verilog {folder}/trunk.v", "link_design trunk", f"read_spef {folder}/trunk.spef",
                           "create_clock -name clk -period 1000 [get_ports clk_in]", "set_propagated_clock [all_clocks]",
                           f"set_driving_cell -lib_cell {CLOCK_PORT_DRIVER} -pin Y [get_ports clk_in]",
                           "set_timing_derate -early 0.95 -cell_delay", "set_timing_derate -late 1.05 -cell_delay",
                           "set_timing_derate -early 0.95 -net_delay", "set_timing_derate -late 1.05 -net_delay",
                           # A first report brings the timing up to date; a
                           # property read before it stops this sta.
                           "report_checks -unconstrained -through [get_pins b0/Y] > /dev/null"]
                pins = [f"b{i}/A" for i in range(stages)] + [f"b{stages - 1}/Y"]
                for pin in pins:
                    script.append(f"puts \"{corner}\\t{clock}\\t{pin}\\t[get_property [get_pins {pin}] arrival_min_rise]"
                                  f"\\t[get_property [get_pins {pin}] arrival_max_rise]"
                                  f"\\t[get_property [get_pins {pin}] slew_max]\"")
                with open(os.path.join(folder, "run.tcl"), "w") as handle:
                    handle.write("\n".join(script) + "\n")
                result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(folder, "run.tcl")],
                                        capture_output=True, text=True)
                rows = [line for line in result.stdout.splitlines() if line.startswith(corner + "\t")]
                if len(rows) != len(pins):
                    sys.exit(f"trunk_sta: {corner} {clock}: sta gave {len(rows)} of {len(pins)} pins\n"
                             f"{result.stdout[-2000:]}{result.stderr[-2000:]}")
                print("\n".join(rows))


if __name__ == "__main__":
    main()
