#!/usr/bin/env python3
"""Write the run and commit that made each hand-off view into the view itself."""
import argparse
import os
import pathlib
import re
import sys

MARK = "made by run"


def stamp_text(path, text, note):
    """The view with the note in the form its format allows, or None where it already has one."""
    if MARK in text[:4000]:
        return None
    suffix = path.suffix
    if suffix == ".lib":
        header = re.search(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', text[:4000], re.M)
        if header:
            return text[:header.start()] + '%scomment : "%s";' % (header.group(1), note) + text[header.end():]
        opening = re.search(r"^library\s*\([^)]*\)\s*\{\n", text, re.M)
        if not opening:
            raise ValueError("%s: no library group" % path)
        return text[:opening.end()] + '  comment : "%s";\n' % note + text[opening.end():]
    if suffix in (".lef", ".sdc"):
        return "# %s\n%s" % (note, text)
    if suffix in (".v", ".spef"):
        return "// %s\n%s" % (note, text)
    raise ValueError("%s: no way to stamp a %s file" % (path, suffix))


def stamp_gds(path, note):
    """The stream with the note as its library name, or None where it already has one."""
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        if data[offset + 2:offset + 4] == b"\x02\x06":
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            if MARK in name:
                return None
            text = ("%s %s" % (name, note)).encode("ascii")
            if len(text) % 2:
                text += b"\0"
            record = (len(text) + 4).to_bytes(2, "big") + b"\x02\x06" + text
            return data[:offset] + record + data[offset + length:]
        offset += length
        if offset > 1024:
            break
    raise ValueError("%s: no library name record" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    note = "%s %s at commit %s" % (MARK, args.run, args.commit)

    status = 0
    for name in args.views:
        path = pathlib.Path(name)
        try:
            if path.suffix == ".gds":
                stamped = stamp_gds(path, note)
            else:
                stamped = stamp_text(path, path.read_text(), note)
        except (OSError, ValueError) as error:
            print("stamp_views: %s" % error)
            status = 1
            continue
        if stamped is None:
            print("%-40s kept its stamp" % path.name)
            continue
        # The file keeps its date, so that the copies which the top's stages read are not renewed by it.
        times = path.stat()
        partial = path.with_name(path.name + ".part")
        if isinstance(stamped, bytes):
            partial.write_bytes(stamped)
        else:
            partial.write_text(stamped)
        os.utime(partial, ns=(times.st_atime_ns, times.st_mtime_ns))
        os.replace(partial, path)
        print("%-40s %s" % (path.name, note))
    return status


if __name__ == "__main__":
    sys.exit(main())
