#!/usr/bin/env python3
"""Sign-off reports for the hand-off"""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--gds", required=True, help="GDS that is handed off")
    parser.add_argument("--output", required=True, help="folder for the copies")
    parser.add_argument("--require", nargs="+", default=["report.json", "timing", "ir"])
    parser.add_argument("--optional", nargs="*", default=["power"])
    args = parser.parse_args()
    run = Path(args.run)

    # Clear the copies of an earlier run
    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)

    # Check that the run and each named report exist
    if not run.is_dir():
        sys.exit(f"signoff_reports: no sign-off run folder {run}")
    missing = [name for name in args.require if not (run / name).exists()]
    if missing:
        sys.exit(f"signoff_reports: {run} has no {', '.join(missing)}")
    report = json.loads((run / "report.json").read_text())
    print(f"signoff_reports: run {run}, verdict {report.get('verdict')}")

    # Check that the run read the GDS that is handed off
    gds_inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
    if gds_inputs:
        own = sha256(args.gds)
        if own not in gds_inputs.values():
            sys.exit(f"signoff_reports: the GDS that the run read ({', '.join(gds_inputs)}) differs from {args.gds}")
        print(f"signoff_reports: the run read this GDS ({own[:12]})")
    else:
        print("signoff_reports: note: the run lists no GDS among its inputs, so its match to this layout is unchecked")

    # Copy the reports
    output.mkdir(parents=True)
    for name in args.require + [name for name in args.optional if (run / name).exists()]:
        source = run / name
        if source.is_dir():
            shutil.copytree(source, output / name)
        else:
            shutil.copy2(source, output / name)
        print(f"signoff_reports: copied {name}")


if __name__ == "__main__":
    main()
