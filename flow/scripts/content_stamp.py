#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of the files it lists has changed.

A stage that depends on the stamp is then redone when its inputs' content
changes, and not when a fresh checkout gives them new dates.
"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: content_stamp.py STAMP FILE...")
    stamp, files = sys.argv[1], sorted(set(sys.argv[2:]))
    lines = []
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit("FAIL: %s does not exist" % path)
        with open(path, "rb") as handle:
            lines.append("%s %s\n" % (hashlib.sha256(handle.read()).hexdigest(), path))
    text = "".join(lines)
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
