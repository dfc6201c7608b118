#!/usr/bin/env python3
"""List every file of a hand-off folder with its size, SHA-256, run and commit."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout(root):
    """The commit of the checkout, marked when tracked files differ from it."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True)
    if commit.returncode != 0:
        raise SystemExit("write_manifest: %s is not a git checkout" % root)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root, capture_output=True, text=True)
    return commit.stdout.strip(), bool(changed.stdout.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN", help="run of each level's folder")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--root", default=".", help="the checkout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    runs = dict(item.split("=", 1) for item in args.run)
    commit, modified = checkout(args.root)
    output = os.path.abspath(args.output)
    files = []
    for folder, _, names in sorted(os.walk(args.folder)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            if os.path.abspath(path) == output:
                continue
            relative = os.path.relpath(path, args.folder)
            level = relative.split(os.sep)[0]
            if level not in runs:
                raise SystemExit("write_manifest: no run is given for %s" % relative)
            files.append({"file": relative, "size": os.path.getsize(path), "sha256": sha256(path),
                          "run": runs[level], "commit": commit})
    manifest = {"commit": commit, "tracked_files_modified": modified, "runs": runs, "notes": args.note, "files": files}
    with open(output, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print("write_manifest: %d files, commit %s%s" % (len(files), commit[:12], " with modified tracked files" if modified else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
