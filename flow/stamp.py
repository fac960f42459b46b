#!/usr/bin/env python3
"""Content stamps for make: a stage reruns when the hash of its inputs changes.

stamp.py check STAMP OUTPUTS -- INPUTS   exit 0 if STAMP holds the inputs' hash and every output exists
stamp.py write STAMP OUTPUTS -- INPUTS   store the inputs' hash in STAMP
"""

import hashlib
import pathlib
import sys


def digest(inputs):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write") or "--" not in sys.argv:
        sys.exit(__doc__)
    action, stamp = sys.argv[1], pathlib.Path(sys.argv[2])
    split = sys.argv.index("--")
    outputs, inputs = sys.argv[3:split], sys.argv[split + 1:]
    value = digest(inputs)
    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0
    if not stamp.is_file() or stamp.read_text().strip() != value:
        return 1
    return 0 if all(pathlib.Path(name).is_file() for name in outputs) else 1


if __name__ == "__main__":
    sys.exit(main())
