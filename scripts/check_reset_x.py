#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulation, after '--'")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("RESET X CHECK FAIL no simulation command given")
        return 1

    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"RESET X CHECK FAIL the simulation ran past {args.timeout} s, see {log}")
        return 1
    except OSError as error:
        print(f"RESET X CHECK FAIL the simulation could not start: {error}")
        return 1

    # the bench's own verdict, which must be its last word
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    for line in verdicts[:21]:
        print(line)
    if not verdicts:
        print(f"RESET X CHECK FAIL the simulation gave no verdict (exit {result.returncode}), see {log}")
        for line in lines[-5:]:
            print(f"  {line}")
        return 1
    if result.returncode != 0 or not verdicts[-1].startswith("RESET X PASS"):
        print(f"RESET X CHECK FAIL exit {result.returncode}, see {log}")
        return 1
    print("RESET X CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
