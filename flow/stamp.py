#!/usr/bin/env python3
"""Content stamp of a flow stage: rewrites the stamp file only when its inputs change.

Usage: stamp.py STAMP FILE.. [-- VALUE..]. Make compares the stamp's date with the
stage's outputs, so a stage runs again only after a real change of a file or value.
"""

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    files, values = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    lines += [f"value  {value}" for value in values]
    text = "\n".join(lines) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
