#!/usr/bin/env python3
# ============================================================================
# stage.py : content hash of a flow stage's inputs
# ============================================================================
"""Decide whether a flow stage must run again, by the content of its inputs.

    stage.py check STAMP [options] FILES..   exit 0 if STAMP holds the inputs' hash
    stage.py stamp STAMP                     keep the hash that check took

A stage's hash covers the stamp of the stage before it, so a change reruns
every later stage too. The hash is taken before the stage runs, so an input
edited during the run makes it run again next time.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^# -{20,}\n# (.+)\n# -{20,}\n", re.M)


def config_section(path, title):
    text = Path(path).read_text()
    marks = list(TITLE.finditer(text))
    for index, mark in enumerate(marks):
        if mark.group(1).strip() == title:
            end = marks[index + 1].start() if index + 1 < len(marks) else len(text)
            return text[mark.end():end]
    return ""


def listed_files(path):
    folder = Path(path).resolve().parent
    names = []
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"(//|#).*$", "", line).strip()
        if line and not line.startswith("+"):
            names.append(folder / line)
    return names


def digest(options):
    total = hashlib.sha256()
    if options.after:
        previous = Path(options.after)
        if not previous.is_file():
            raise SystemExit(f"stage.py: the stage before has no stamp ({previous})")
        total.update(b"after\0" + previous.read_bytes())
    for spec in options.section:
        path, title = spec.split(":", 1)
        total.update(f"section\0{title}\0".encode() + config_section(path, title).encode())
    files = [Path(name) for name in options.files]
    for name in options.list:
        files.append(Path(name))
        files.extend(listed_files(name))
    for path in files:
        if not path.is_file():
            raise SystemExit(f"stage.py: input {path} is missing")
        total.update(f"file\0{path.name}\0".encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["check", "stamp"])
    parser.add_argument("stamp")
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--section", action="append", default=[], help="CONFIG:TITLE")
    parser.add_argument("--list", action="append", default=[], help="file list")
    parser.add_argument("--output", action="append", default=[], help="result that must exist")
    parser.add_argument("files", nargs="*")
    options = parser.parse_intermixed_args()

    stamp = Path(options.stamp)
    pending = stamp.with_suffix(".pending")
    if options.action == "stamp":
        if not pending.is_file():
            raise SystemExit(f"stage.py: no hash was taken for {stamp}")
        pending.replace(stamp)
        return 0
    value = digest(options)
    if not stamp.is_file() or stamp.read_text().strip() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        pending.write_text(value + "\n")
        print(f"{stamp.stem}: inputs changed")
        return 1
    missing = [name for name in options.output if not Path(name).exists()]
    if missing:
        print(f"{stamp.stem}: results missing ({' '.join(missing)})")
        return 1
    print(f"{stamp.stem}: up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
