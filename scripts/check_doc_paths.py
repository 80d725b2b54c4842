#!/usr/bin/env python3
"""Fail when the README, doc/ or runs/ name a repository file that does not exist."""
import argparse
import glob
import re
import sys
from pathlib import Path

FOLDERS = "constraints|doc|flow|model|rtl|runs|scripts|signoff|tb|tests|tools"
PATH = re.compile(r"(?<![\w./-])(?:(?:" + FOLDERS + r")/[\w.*/\[\]-]+|README\.md|Makefile|design\.json)")


RECORD = re.compile(r"(?<![\w./-])[\w-]+\.rst\b")


def names(text):
    for match in RECORD.finditer(text):
        yield "{doc,runs}/" + match.group(0)
    for match in PATH.finditer(text):
        name = match.group(0).rstrip(".,;:")
        if name.endswith("/"):
            name = name[:-1]
        yield name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    root = Path(args.root)
    files = args.files or ["README.md", *sorted(glob.glob("doc/*.rst")), *sorted(glob.glob("runs/*.rst"))]
    if not files:
        sys.exit("no documents to read")

    missing = []
    count = 0
    for file in files:
        for number, line in enumerate(Path(file).read_text().splitlines(), 1):
            for name in names(line):
                count += 1
                where = [str(root / name)] if "{" not in name else [str(root / folder / name.split("/", 1)[1]) for folder in ("doc", "runs")]
                if not any(glob.glob(path) for path in where):
                    missing.append(f"{file}:{number}: {name}")
    for line in missing:
        print(line)
    print(f"{count} paths named, {len(missing)} missing")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
