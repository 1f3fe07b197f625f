#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^# ([A-Z][A-Z ]+)$")


# Only the sections from the top of the file down to the named one count, so
# that a placement setting does not rerun synthesis.
def config_text(path, last):
    kept = []
    current = None
    for line in Path(path).read_text().splitlines():
        match = SECTION.match(line)
        if match:
            if current == last:
                break
            current = match.group(1)
        kept.append(line)
    if current != last:
        sys.exit(f"stage_hash: section '{last}' not found in {path}")
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs=2, metavar=("FILE", "SECTION"))
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    digest = hashlib.sha256()
    if args.config:
        digest.update(config_text(*args.config).encode())
    for text in args.text:
        digest.update(text.encode())
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_hash: missing input {name}")
        # The file's name and content, not its absolute path, so that a
        # checkout or build folder laid at another path keeps its results.
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
