#!/usr/bin/env python3
# Sign-off state line for a revision's hand-off views

import argparse
import hashlib
import json
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json of the revision's full run")
    parser.add_argument("--odb", required=True, help="the final database that the views come from")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--clock-figures", required=True, help="the clock script's figures for this database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"handoff note: no database {args.odb}")
    odb_hash = file_hash(args.odb)
    lines = [f"Revision {args.revision}, commit {args.commit}, database sha256 {odb_hash}"]

    # Judge the views only by a full sign-off run on this very database
    verdict = None
    if os.path.isfile(args.report):
        with open(args.report) as handle:
            report = json.load(handle)
        judged = {os.path.basename(path): value for path, value in report.get("inputs", {}).items()}
        if judged.get(os.path.basename(args.odb)) == odb_hash:
            verdict = report.get("verdict")
            if verdict is None:
                sys.exit(f"handoff note: no verdict in {args.report}")
            missed = sorted(name for name, check in report.get("checks", {}).items()
                            if check.get("status") not in ("pass", "n/a"))
    if verdict is None:
        lines.append("Not signed off: no full sign-off run was made on this database.")
    elif verdict == "PASS" and not missed:
        lines.append("SIGNOFF PASS on this database.")
    else:
        lines.append(f"Not signed off: SIGNOFF {verdict} on this database, missed in: {', '.join(missed)}.")
        lines.append("These views serve for floorplanning and early timing of the top only.")

    # The clock limits are judged by the project's own script
    clock_misses = None
    if os.path.isfile(args.clock_figures) and os.path.getmtime(args.clock_figures) >= os.path.getmtime(args.odb):
        with open(args.clock_figures) as handle:
            rows = [line.split() for line in handle if not line.startswith(("#", "database"))]
        if not rows or any(row[-1] not in ("pass", "FAIL") for row in rows):
            sys.exit(f"handoff note: unreadable clock figures in {args.clock_figures}")
        clock_misses = [" ".join(row[:3] + [field for field in row if field.startswith(("insertion", "skew"))]) for row in rows if row[-1] == "FAIL"]
    if clock_misses is None:
        lines.append("The clock script has not been run on this database, so insertion delay and skew are not judged.")
    elif clock_misses:
        lines.append("The clock script misses its limits (350 ps insertion, 80 ps skew): " + "; ".join(clock_misses) + ".")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("[handoff] " + " ".join(lines[1:]))


if __name__ == "__main__":
    main()
