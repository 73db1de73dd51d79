#!/usr/bin/env python3
import argparse
import csv
import json
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="cases.json of plant_spare_faults.py")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the check, after '--', without its --def and --csv")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("no check command given")
    listing = Path(args.cases)
    if not listing.is_file():
        print(f"MISS every case: no case list {listing}")
        return 1

    cases = json.loads(listing.read_text())
    passed = failed = 0
    for name, case in cases.items():
        spares = listing.parent / f"{name}.csv"
        spares.unlink(missing_ok=True)
        result = subprocess.run(command + ["--def", case["def"], "--csv", str(spares)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        (listing.parent / f"{name}.log").write_text(output)
        if "fail" in case:
            good = result.returncode != 0 and case["fail"] in output
            verdict = f"caught {name}: {case['fail']}" if good else f"MISS {name}: exit {result.returncode}, expected '{case['fail']}'"
        else:
            good = result.returncode == 0
            verdict = f"passed {name}, as it should" if good else f"MISS {name}: exit {result.returncode} on an input that must pass"
            if good and spares.is_file():
                used = {row["name"] for row in csv.DictReader(spares.open()) if row["state"] == "used"}
                if used != set(case.get("used", [])):
                    good = False
                    verdict = f"MISS {name}: the spare list marks {sorted(used)} used, expected {sorted(case.get('used', []))}"
            elif good:
                good = False
                verdict = f"MISS {name}: no spare list written"
        print(verdict)
        if not good:
            print(output[-1500:])
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
