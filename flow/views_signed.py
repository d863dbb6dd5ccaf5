"""Checks that the routed files are the ones that a sign-off run read, by the checksums in its report."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("files", type=Path, nargs="+")
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    inputs = report["inputs"]
    print(f"sign-off run {args.report.parent}: verdict {report['verdict']}")
    failed = 0
    for path in args.files:
        recorded = [digest for name, digest in inputs.items() if Path(name).name == path.name]
        if len(recorded) != 1:
            print(f"{path}: {len(recorded)} inputs of that name in {args.report}")
            failed += 1
            continue
        actual = sha256(path)
        if actual != recorded[0]:
            print(f"{path}: sha256 {actual}, but sign-off read {recorded[0]}")
            failed += 1
        else:
            print(f"{path}: sha256 {actual}, as sign-off read it")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
