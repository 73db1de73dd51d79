#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

make compares dates, so a stage that depends on a stamp reruns when the hash
of its inputs changes and never on a touch alone.
"""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: content_stamp.py STAMP [FILE | =SETTING]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if item.startswith("="):
            continue
        path = Path(item)
        if not path.is_file():
            raise SystemExit(f"content_stamp: missing input {item}")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"{stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
