#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+", help="files of the hand-off, relative to the folder")
    args = parser.parse_args()

    # Stop on a listed file that is missing and on any file not listed
    listed = sorted(set(args.files))
    found = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            found.append(os.path.relpath(os.path.join(root, name), args.folder))
    output = os.path.relpath(args.output, args.folder)
    found = sorted(name for name in found if name not in (output, output + ".partial"))
    missing = sorted(set(listed) - set(found))
    extra = sorted(set(found) - set(listed))
    if missing:
        sys.exit(f"manifest: missing from {args.folder}: {' '.join(missing)}")
    if extra:
        sys.exit(f"manifest: not part of the hand-off, remove them from {args.folder}: {' '.join(extra)}")

    # Write size and digest of each file
    with open(args.output + ".partial", "w") as handle:
        handle.write("file\tbytes\tsha256\n")
        for name in listed:
            path = os.path.join(args.folder, name)
            handle.write(f"{name}\t{os.path.getsize(path)}\t{digest(path)}\n")
    os.replace(args.output + ".partial", args.output)
    print(f"manifest: {len(listed)} files in {args.output}")


if __name__ == "__main__":
    main()
