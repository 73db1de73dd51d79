#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

KINDS = ("register", "sram")


class Failure(Exception):
    pass


def finite(word):
    value = float(word)
    if not math.isfinite(value):
        raise ValueError(word)
    return value


def read_arrivals(corner, path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no arrival file for corner {corner} ({path})")
    ports, sinks = {}, {}
    header, end = None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if end is not None:
                raise ValueError
            if words[0] == "corner" and len(words) == 2 and header is None:
                header = words[1]
            elif words[0] == "port" and len(words) == 3:
                ports[words[1]] = finite(words[2])
            elif words[0] == "sink" and len(words) == 5 and words[2] in KINDS and words[1] in ports:
                if words[4] in sinks.setdefault(words[1], {}):
                    raise ValueError
                sinks[words[1]][words[4]] = (words[2], finite(words[3]) - ports[words[1]])
            elif words[0] == "end" and len(words) == 2:
                end = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}:{number}: can't parse '{line[:100]}'")
    if header != corner:
        raise Failure(f"{path} is for corner {header}, not {corner}")
    listed = sum(len(pins) for pins in sinks.values())
    if end is None or end != listed:
        closing = "no closing count" if end is None else f"a closing count of {end}"
        raise Failure(f"{path} lists {listed} sinks against {closing}, so its session stopped early")
    return sinks


def figures(sinks):
    delays = [delay for kind, delay in sinks.values()]
    return min(delays), sum(delays) / len(delays), max(delays)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", action="append", default=[], metavar="CORNER=FILE", help="arrival list of one corner")
    parser.add_argument("--clock", action="append", default=[], help="clock reported without a limit")
    parser.add_argument("--limit", action="append", default=[], metavar="CLOCK=PS", help="largest skew allowed on a clock")
    parser.add_argument("--summary", help="short table of the figures")
    args = parser.parse_args()

    try:
        if not args.arrivals:
            raise Failure("no arrival lists given")
        limits = {}
        for entry in args.limit:
            clock, _, value = entry.partition("=")
            limits[clock] = float(value)
        clocks = list(limits) + [clock for clock in args.clock if clock not in limits]
        corners = {}
        for entry in args.arrivals:
            corner, _, path = entry.partition("=")
            if not path:
                raise Failure(f"can't read arrival argument '{entry}'")
            corners[corner] = read_arrivals(corner, path)
        for clock in clocks:
            counts = {corner: len(sinks.get(clock, {})) for corner, sinks in corners.items()}
            for corner, count in counts.items():
                if not count:
                    raise Failure(f"{clock} has no sinks at corner {corner}")
            if len(set(counts.values())) > 1:
                found = ", ".join(f"{count} at {corner}" for corner, count in counts.items())
                raise Failure(f"{clock} sink count differs between corners ({found})")
            names = [set(sinks[clock]) for sinks in corners.values()]
            if any(other != names[0] for other in names[1:]):
                raise Failure(f"{clock} has different sinks at different corners")
    except (Failure, OSError, UnicodeDecodeError, ValueError) as failure:
        print(f"SKEW CHECK FAIL {failure}")
        return 1

    rows, over = [], []
    for clock in clocks:
        for corner, sinks in corners.items():
            pins = sinks[clock]
            low, mean, high = figures(pins)
            skew = high - low
            srams = {pin: value for pin, value in pins.items() if value[0] == "sram"}
            registers = {pin: value for pin, value in pins.items() if value[0] == "register"}
            limit = limits.get(clock)
            bound = f"limit {limit:g} ps" if limit is not None else "no limit in the architecture"
            print(f"{clock} {corner}: {len(pins)} sinks ({len(registers)} registers, {len(srams)} SRAM), "
                  f"insertion {low:.1f} / {mean:.1f} / {high:.1f} ps min / mean / max, skew {skew:.1f} ps, {bound}")
            if srams and registers:
                register_low, _, register_high = figures(registers)
                sram_low, _, sram_high = figures(srams)
                print(f"  registers alone {register_low:.1f} to {register_high:.1f} ps (skew {register_high - register_low:.1f} ps), "
                      f"SRAM clock pins {sram_low:.1f} to {sram_high:.1f} ps on a typical-only SRAM model")
            late = max(pins, key=lambda pin: pins[pin][1])
            early = min(pins, key=lambda pin: pins[pin][1])
            print(f"  earliest {early}, latest {late}")
            rows.append((clock, corner, len(pins), len(srams), low, mean, high, skew, limit))
            if limit is not None and skew > limit:
                over.append(f"{clock} {skew:.1f} ps at {corner}")

    if args.summary:
        lines = ["clock    corner  sinks  SRAM  min ps  mean ps  max ps  skew ps  limit ps"]
        for clock, corner, count, srams, low, mean, high, skew, limit in rows:
            bound = f"{limit:g}" if limit is not None else "none"
            lines.append(f"{clock:<8} {corner:<6} {count:>6} {srams:>5} {low:>7.1f} {mean:>8.1f} {high:>7.1f} {skew:>8.1f} {bound:>9}")
        lines.append("Arrivals are nominal (no OCV derate), on extracted wires, measured from the clock port.")
        lines.append("Figures at SRAM clock pins rest on the typical-only SRAM model, so they are estimates.")
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("\n".join(lines) + "\n")

    if over:
        print(f"SKEW CHECK FAIL skew above its limit: {', '.join(over)}")
        return 1
    checked = ", ".join(f"{clock} at most {limit:g} ps" for clock, limit in limits.items()) or "no limit given"
    print(f"SKEW CHECK PASS {checked} at {', '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
