#!/usr/bin/env python3
"""Content hash of a stage's inputs, rewritten only when it changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="the .sha file of the stage")
    parser.add_argument("--text", action="append", default=[], help="settings that belong to the hash")
    parser.add_argument("files", nargs="*", help="input files of the stage")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")

    lines = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} of {args.stamp} is missing")
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(f"file\0{name}\0{content}\0".encode())
        lines.append(f"{content}  {name}")

    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_suffix(stamp.suffix + ".tmp")
    temporary.write_text(text)
    temporary.replace(stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
