#!/usr/bin/env python3
"""Copy the sources of the frozen design, apply an ECO's patches to the copy and write its design.json.

The copy holds rtl/, tb/, model/, tests/cases/ and design.json. Patches are applied in name order with
patch -p1, and any patch that does not apply exactly stops the copy. Paths in the copied design.json that
point into the copy are rewritten to the copy's folder, so that sign-off reads the patched files.
"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/cases"]


def rewrite(path, out):
    if (out / path).exists():
        return str(out / path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    for folder in COPIED + ["design.json"]:
        target = out / folder
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()
    for folder in COPIED:
        shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy(args.design, out / "design.json")

    for patch in sorted(args.patches):
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            # A copy that stopped keeps no design.json, so that no later step reads the frozen design as patched.
            (out / "design.json").unlink()
            sys.exit(f"eco_sources.py: {patch} does not apply exactly\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    design = json.loads((out / "design.json").read_text())
    design["files"] = [rewrite(name, out) for name in design["files"]]
    design["inc"] = [rewrite(name, out) for name in design["inc"] or []]
    bench = design["bench"]
    bench["files"] = [rewrite(name, out) for name in bench["files"]]
    bench["inc"] = [rewrite(name, out) for name in bench["inc"] or []]
    bench["data"] = [rewrite(name, out) for name in bench["data"] or []]
    if design.get("model"):
        design["model"] = rewrite(design["model"], out)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
