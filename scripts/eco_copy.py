#!/usr/bin/env python3
"""Copy the sources into a build folder, apply an ECO's patches, and write the copy's design file."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "tb", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, action="append",
                        help="folder with the series file and the patches, repeated for series applied in turn")
    parser.add_argument("--out", required=True, help="build folder of the copy")
    args = parser.parse_args()

    out = Path(args.out)
    source = out / "src"
    patches = []
    for folder in args.eco:
        eco = Path(folder)
        series = eco / "series"
        if not series.is_file():
            sys.exit(f"error: {series} is missing")
        names = [line.split("#")[0].strip() for line in series.read_text().splitlines()]
        for name in names:
            if name and not (eco / name).is_file():
                sys.exit(f"error: {eco / name} is listed in {series} and missing")
        patches += [eco / name for name in names if name]

    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in SOURCES:
        if Path(name).is_dir():
            shutil.copytree(name, source / name)
        else:
            shutil.copy2(name, source / name)

    for patch in patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(source)],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0 or list(source.rglob("*.rej")):
            sys.exit(f"error: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # paths in the copy's design file count from the project's root
    design = json.loads((source / "design.json").read_text())
    prefix = source.as_posix()
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [f"{prefix}/{name}" for name in bench.get(key) or []]
    (out / "design.json").write_text(json.dumps(design, indent=1) + "\n")
    (out / "rtl_files.txt").write_text(" ".join(design["files"]) + "\n")
    print(f"wrote {out / 'design.json'}")


if __name__ == "__main__":
    main()
