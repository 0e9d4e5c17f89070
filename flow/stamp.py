#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content stamp of a flow stage's inputs
# ============================================================================
"""Write STAMP with a digest of the named files and settings.

The file is rewritten only when the digest changes, so make reruns a stage
only when the content of one of its inputs has changed, whatever the dates.
"""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 3 or "--" not in argv[2:]:
        sys.exit("usage: stamp.py STAMP [NAME=VALUE ...] -- FILE ...")
    stamp = argv[1]
    split = argv.index("--", 2)
    settings = argv[2:split]
    files = argv[split + 1:]

    digest = hashlib.sha256()
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} does not exist")
        digest.update(b"file\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    try:
        with open(stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(line)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv)
