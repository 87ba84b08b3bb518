#!/usr/bin/env python3
"""Equivalence job for a flow netlist against its RTL."""

import os
import re
import shutil
import subprocess
import sys


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"eqcheck_job: {name} is not set")
    return value


def strip_ports(text, top, ports):
    """Turn the named output ports of the top module into plain wires."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name.split("[")[0] not in ports]
    text = text[:start.end()] + ", ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: output {port} not found in the netlist")
    return text


def main():
    work = os.path.realpath(sys.argv[1])
    top = setting("EQ_TOP")
    filelist = setting("EQ_FILELIST")
    netlist = setting("EQ_NETLIST")
    stages = setting("EQ_STAGES")
    libs = setting("EQ_LIBS").split()
    clocks = setting("EQ_CLOCKS").split()
    enable = setting("EQ_SCAN_ENABLE", "")
    scan_out = setting("EQ_SCAN_OUT", "").split()
    threads = setting("THREADS", "4")
    inputs = os.path.join(work, "in")

    # Lay out the job's inputs one folder below the working folder
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))

    # Write the reference without the scan outputs
    print("eqcheck_job: writing the reference", flush=True)
    command = ["gatesyn", "ref", "--top", top, "-f", filelist, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", threads]
    for lib in libs:
        command += ["--lib", lib]
    for port in scan_out:
        command += ["--remove-port", port]
    subprocess.run(command, check=True)

    # Copy the netlist without the scan outputs
    with open(netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(strip_ports(text, top, scan_out))

    # Write the job
    findings = open(os.path.join(inputs, "findings.txt")).read().split()
    loose = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "hints: ['in/stages']",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: 900",
        f"threads: {threads}",
    ]
    if enable:
        job.append(f"constants: {{{enable}: 0}}")
    if len(clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the check; only exit 0 is a proof
    print("eqcheck_job: running the check", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"eqcheck_job: {verdict} (exit {result.returncode})", flush=True)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
