#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FAILURES = re.compile(r"(Warning|Error).*(not found|no match|matches nothing|unknown)|^Error")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--fault", default="")
    args = parser.parse_args()

    failures = []
    report = json.load(open(args.report))
    odb = Path(args.odb).resolve()
    recorded = [value for name, value in report.get("inputs", {}).items()
                if (Path(args.project) / name).resolve() == odb]
    if not recorded or recorded[0] != sha256(odb):
        print(f"FAIL  {args.report} was not made on {odb} as it stands")
        print("VIEWS TIMING CHECK FAIL")
        sys.exit(1)

    # The hand-off SDC must come from the constraints that sign-off timed.
    for mode in args.modes:
        name = f"flow/sdc/ddrc_{mode}.sdc"
        if report.get("inputs", {}).get(name) != sha256(Path(args.project) / name):
            failures.append(f"sign-off timed another {name} than the one in the checkout")

    views = Path(args.views)
    print(f"{'mode':6} {'corner':14} {'check':6} {'views':>10} {'sign-off':>10} {'difference':>10}")
    for mode in args.modes:
        for corner in args.corners:
            log = Path(args.log_dir) / f"views_timing_{mode}_{corner}.log"
            environment = {
                "VIEW_CHECK_ROLE": "slack",
                "VIEW_CHECK_LIBS": " ".join([f"{args.cell_lib}/sky130_fd_sc_hd__{corner}.lib"] + args.macro_libs),
                "VIEW_CHECK_NETLIST": str(views / "ddrc.v"),
                "VIEW_CHECK_TOP": "ddrc",
                "VIEW_CHECK_SPEF": str(views / f"ddrc_{corner}.spef"),
                "VIEW_CHECK_SDC": str(views / f"ddrc_{mode}.sdc"),
                "CHECK_FAULT_TCL": args.fault,
            }
            with open(log, "w") as output:
                status = subprocess.run(args.sta.split() + [args.script], stdout=output, stderr=subprocess.STDOUT,
                                        env={**os.environ, **environment}).returncode
            text = log.read_text()
            slack = dict(re.findall(r"^VIEWS SLACK (setup|hold) (\S+)$", text, re.M))
            annotation = re.search(r"^VIEWS ANNOTATION (\d+) (\d+)$", text, re.M)
            bad = [line for line in text.splitlines() if FAILURES.search(line)]
            if status != 0 or "VIEWS TIMING DONE" not in text or len(slack) != 2 or not annotation:
                failures.append(f"{mode} {corner}: the session did not finish, see {log}")
                continue
            if bad:
                failures.append(f"{mode} {corner}: {bad[0]}")
            if int(annotation.group(2)):
                failures.append(f"{mode} {corner}: {annotation.group(2)} loaded nets have no parasitics")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in report["figures"]:
                    failures.append(f"sign-off's report has no {key}")
                    continue
                expected = report["figures"][key]
                found = float(slack[check])
                difference = found - expected
                mark = "" if abs(difference) <= args.tolerance else "  over"
                print(f"{mode:6} {corner:14} {check:6} {found:10.4f} {expected:10.4f} {difference:10.4f}{mark}")
                if mark:
                    failures.append(f"{mode} {corner} {check}: {found:.4f} ns against sign-off's {expected:.4f} ns")

    print(f"tolerance {args.tolerance} ns")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"VIEWS TIMING CHECK FAIL ({len(failures)})")
        sys.exit(1)
    print("VIEWS TIMING CHECK PASS")


if __name__ == "__main__":
    main()
