#!/usr/bin/env python3
"""Writes the sha256 manifest of a hand-off folder, in the format that sha256sum -c reads."""
import argparse
import hashlib
import os
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="the revision's hand-off folder")
    parser.add_argument("files", nargs="+", type=pathlib.Path, help="every file that the folder must hold")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    folder = arguments.folder.resolve()
    output = arguments.output.resolve()
    errors = []

    # Every listed file present, inside the folder
    listed = {}
    for path in arguments.files:
        full = path.resolve()
        if not full.is_relative_to(folder):
            errors.append(f"{path} is outside {arguments.folder}")
        elif not full.is_file():
            errors.append(f"{path} is missing")
        else:
            listed[full.relative_to(folder).as_posix()] = full

    # Nothing else in the folder, such as a file left from an earlier set of views
    for root, _, names in os.walk(folder):
        for name in names:
            full = pathlib.Path(root, name)
            relative = full.relative_to(folder).as_posix()
            if full != output and relative not in listed:
                errors.append(f"{relative} is in {arguments.folder} but not in the hand-off's list")

    for error in errors:
        print(f"hand-off manifest: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)

    lines = [f"{digest(listed[relative])}  {relative}\n" for relative in sorted(listed)]
    partial = output.with_name(output.name + ".partial")
    partial.write_text("".join(lines))
    partial.replace(output)
    size = sum(full.stat().st_size for full in listed.values())
    print(f"hand-off manifest {arguments.folder}: {len(lines)} files, {size / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
