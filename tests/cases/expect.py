#!/usr/bin/env python3
"""Run one check on a case input, and require it to fail with a given line, or to pass."""
import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    outcome = parser.add_mutually_exclusive_group(required=True)
    outcome.add_argument("--fail", metavar="TEXT", help="text that the failing output must hold")
    outcome.add_argument("--pass", dest="passes", action="store_true")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no check command after '--'")

    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"ran past {args.timeout} s", None
    except (OSError, IndexError) as error:
        output, status = f"could not start: {error}", None
    log.write_text(output)

    if args.passes:
        if status == 0:
            print(f"passed {args.name}, as it should")
            return 0
        print(f"MISS {args.name}: exit {status} on an input that must pass, see {log}")
        return 1
    if status not in (0, None) and args.fail in output:
        print(f"caught {args.name}: {args.fail}")
        return 0
    print(f"MISS {args.name}: exit {status}, expected '{args.fail}', see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
