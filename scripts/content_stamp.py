#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

Make rules depend on the stamp instead of the inputs, so a stage is redone when
what it reads changes, not when a checkout gives the files new dates.
"""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp.py: missing input {name}")
        digest.update(name.encode())
        digest.update(b"\0")
        digest.update(path.read_bytes())
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


main()
