#!/usr/bin/env python3
"""The [power] table that counts a hardened block with its own run's power at one corner."""
import json
import re
import sys


def main():
    report_path, corner, macro = sys.argv[1:4]
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        sys.exit("%s: no passed power check" % report_path)
    totals = [item["text"] for item in check["items"] if item["name"] == "total"]
    if len(totals) != 1 or not re.search(r", corner %s$" % re.escape(corner), totals[0]):
        sys.exit("%s: the power was not computed at %s: %s" % (report_path, corner, totals))
    power = report["figures"]["power_mw"]
    print("\n[power]\nmacro_mw.%s = %.6f" % (macro, power))


if __name__ == "__main__":
    main()
