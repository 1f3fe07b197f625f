#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# A sign-off report serves only if it was made on this database: the report
# keeps the hash of the layout that it read.
def made_on(report, odb, odb_hash, project):
    recorded = [value for name, value in report.get("inputs", {}).items()
                if (Path(project) / name).resolve() == odb]
    return bool(recorded) and recorded[0] == odb_hash


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--snapshot", required=True)
    parser.add_argument("--stamp", required=True)
    args = parser.parse_args()

    odb = Path(args.odb).resolve()
    odb_hash = sha256(odb)
    sources = [Path(args.parasitics) / f"{corner}.spef" for corner in args.corners]
    targets = [Path(args.output) / f"ddrc_{corner}.spef" for corner in args.corners]
    snapshot, stamp = Path(args.snapshot), Path(args.stamp)

    report_path = Path(args.report)
    report = json.load(open(report_path)) if report_path.is_file() else {}
    if made_on(report, odb, odb_hash, args.project) and all(source.is_file() for source in sources):
        identity = hashlib.sha256(report_path.read_bytes()).hexdigest()
        if stamp.is_file() and stamp.read_text().strip() == identity and snapshot.is_file() \
                and all(target.is_file() for target in targets):
            print("views spef: inputs unchanged, the parasitics are kept")
            return
        for source, target in zip(sources, targets):
            with open(source) as spef:
                head = [next(spef) for _ in range(3)]
            if not any(line.startswith('*DESIGN "ddrc"') for line in head):
                sys.exit(f"view_spef: {source} is not of ddrc")
            shutil.copyfile(source, target)
            print(f"view_spef: {target.name} from {source}")
        shutil.copyfile(report_path, snapshot)
        stamp.write_text(identity + "\n")
        return

    # Sign-off's folder is emptied by every run. Copies taken from an
    # earlier run on this database stay valid.
    if snapshot.is_file() and made_on(json.load(open(snapshot)), odb, odb_hash, args.project) \
            and stamp.is_file() and all(target.is_file() for target in targets):
        print(f"views spef: {args.report} holds no parasitics of this database now; "
              f"the copies from the run in {snapshot.name} are kept")
        return
    sys.exit(f"view_spef: no sign-off run on {odb} with parasitics in {args.parasitics}; run make signoff-extract")


if __name__ == "__main__":
    main()
