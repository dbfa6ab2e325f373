# ============================================================================
# stamp.py : content hash stamp for make
# ============================================================================

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [NAME=VALUE...]")
    stamp, inputs = sys.argv[1], sys.argv[2:]

    # The stamp is rewritten only when the hash changes, so make compares
    # dates of stamps that change with content alone
    digest = hashlib.sha256()
    for item in inputs:
        digest.update(item.encode() + b"\0")
        if os.path.isfile(item):
            with open(item, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        elif "=" not in item:
            sys.exit(f"stamp.py: no input {item}")
    text = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
