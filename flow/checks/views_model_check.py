#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FAILURES = re.compile(r"(Warning|Error).*(not found|no match|matches nothing|unknown)|^Error")


# A top of one ddrc instance, each of its ports tied to a top port of the
# same name.
def write_wrapper(netlist, path):
    text = open(netlist).read()
    module = re.search(r"module\s+ddrc\s*\((.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{netlist} has no module ddrc")
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;)", module.group(1), re.M)
    if not declarations:
        raise ValueError(f"{netlist} declares no ports")
    names = [name for _, name in declarations]
    lines = [f"module ddrc_wrapper ({', '.join(names)});"]
    lines += [f"  {declaration}" for declaration, _ in declarations]
    lines.append("  ddrc u_ddrc (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(sta, script, log, environment):
    with open(log, "w") as output:
        status = subprocess.run(sta.split() + [script], stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    text = Path(log).read_text()
    if status != 0 or "VIEWS TIMING DONE" not in text:
        raise RuntimeError(f"the session did not finish, see {log}")
    bad = [line for line in text.splitlines() if FAILURES.search(line)]
    if bad:
        raise RuntimeError(f"{bad[0]} (see {log})")


CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")


def read_slack(path):
    slack = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        slack[fields[0]] = tuple(fields[1:5])
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--extra-load", required=True)
    parser.add_argument("--extra-tolerance", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    logs = Path(args.log_dir)
    failures = []
    wrapper = logs / "ddrc_wrapper.v"
    try:
        write_wrapper(views / "ddrc.v", wrapper)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("VIEWS MODEL CHECK FAIL")
        sys.exit(1)

    print(f"{'corner':14} {'load':6} {'check':10} {'ports':>5} {'worst port':24} {'block':>9} {'model':>9} {'difference':>10}")
    for corner in args.corners:
        for load in ("", args.extra_load):
            name = f"{corner}{'_' + load if load else ''}"
            block_slack = logs / f"views_model_block_{name}.tsv"
            model_slack = logs / f"views_model_top_{name}.tsv"
            try:
                run(args.sta, args.script, logs / f"views_model_block_{name}.log", {
                    "VIEW_CHECK_ROLE": "ports",
                    "VIEW_CHECK_LIBS": " ".join([f"{args.cell_lib}/sky130_fd_sc_hd__{corner}.lib"] + args.macro_libs),
                    "VIEW_CHECK_NETLIST": str(views / "ddrc.v"),
                    "VIEW_CHECK_TOP": "ddrc",
                    "VIEW_CHECK_SPEF": str(views / f"ddrc_{corner}.spef"),
                    "VIEW_CHECK_SDC": str(Path(args.constraints) / f"ports_{corner}.sdc"),
                    "VIEW_CHECK_LOAD": load,
                    "VIEW_CHECK_OUTPUT": str(block_slack),
                })
                run(args.sta, args.script, logs / f"views_model_top_{name}.log", {
                    "VIEW_CHECK_ROLE": "ports",
                    "VIEW_CHECK_LIBS": "",
                    "VIEW_CHECK_MAX_LIB": str(Path(args.models) / f"ddrc_{corner}_max.lib"),
                    "VIEW_CHECK_MIN_LIB": str(Path(args.models) / f"ddrc_{corner}_min.lib"),
                    "VIEW_CHECK_NETLIST": str(wrapper),
                    "VIEW_CHECK_TOP": "ddrc_wrapper",
                    "VIEW_CHECK_SPEF": "",
                    "VIEW_CHECK_SDC": str(Path(args.constraints) / f"top_{corner}.sdc"),
                    "VIEW_CHECK_LOAD": load,
                    "VIEW_CHECK_OUTPUT": str(model_slack),
                })
                block = read_slack(block_slack)
                model = read_slack(model_slack)
            except (OSError, RuntimeError, ValueError) as error:
                failures.append(f"{corner}: {error}")
                continue

            if set(block) != set(model):
                failures.append(f"{corner}: the model has ports {sorted(set(model) ^ set(block))[:5]} apart from the block")
            for index, check in enumerate(CHECKS):
                worst = (0.0, "none", "", "")
                compared = 0
                for port in sorted(set(block) & set(model)):
                    found, expected = model[port][index], block[port][index]
                    if not all(math.isfinite(float(value)) for value in (found, expected)):
                        if found != expected:
                            failures.append(f"{corner} {check} {port}: the model gives {found}, the block {expected}")
                        continue
                    difference = float(found) - float(expected)
                    compared += 1
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, port, expected, found)
                    if abs(difference) > (args.extra_tolerance if load else args.tolerance):
                        failures.append(f"{corner} load {load or 'specified'} {check} {port}: the model gives "
                                        f"{float(found):.4f} ns, the block {float(expected):.4f} ns")
                difference, port, expected, found = worst
                print(f"{corner:14} {load or 'spec':6} {check:10} {compared:5} {port:24} {expected:>9} {found:>9} {difference:10.4f}")

    print(f"tolerance {args.tolerance} ns at the specified load, {args.extra_tolerance} ns at {args.extra_load} pF")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        print(f"VIEWS MODEL CHECK FAIL ({len(failures)})")
        sys.exit(1)
    print("VIEWS MODEL CHECK PASS")


if __name__ == "__main__":
    main()
