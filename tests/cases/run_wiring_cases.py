#!/usr/bin/env python3
"""Require the wiring check to fail on each planted fault of make_wiring_cases.py with its message,
to fail on a missing DEF, and to pass on the ECO's own final DEF.

The check command follows '--', without its --base, --eco and --nets.
"""
import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_wiring_cases as cases  # noqa: E402


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = "ran past 1800 s", None
    Path(log).write_text(output)
    return output, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF, which must pass")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--keep", action="store_true", help="keep the case DEFs")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("no check command given")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = cases.wiring.load(args.eco)
    changed = cases.changed_nets(args.nets)
    runs = [("eco", args.eco, None), ("missing_def", str(out / "absent.def"), "wiring check: FAIL, could not be run")]
    for name, _ in cases.CASES:
        try:
            path, expected = cases.write_case(name, lines, changed, args.lef, out)
        except cases.CaseError as error:
            runs.append((name, None, f"the fault could not be planted: {error}"))
            continue
        runs.append((name, str(path), expected))
    del lines

    def check(entry):
        name, path, expected = entry
        if path is None:
            return name, False, expected
        output, status = run(command + ["--base", args.base, "--eco", path, "--nets", args.nets], out / f"{name}.log")
        if expected is None:
            return name, status == 0, f"exit {status}, see {out / name}.log"
        if not args.keep and path != args.eco and Path(path).exists():
            Path(path).unlink()
        return name, status not in (0, None) and expected in output, f"exit {status}, expected '{expected}'"

    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, good, detail in pool.map(check, runs):
            if good:
                passed += 1
                print(f"passed {name}" if name == "eco" else f"caught {name}")
            else:
                failed += 1
                print(f"MISS {name}: {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
