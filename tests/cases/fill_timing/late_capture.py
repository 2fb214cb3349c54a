"""Bad input of make fill-timing: a copy of the grounded timing results of one mode at the fast corner in which the
endpoint with the least hold bound between the fill's ends is captured later, by its bound and 10 ps more, so that
its bound turns negative while both copies' own hold slack stays as timed."""
import argparse
import sys

sys.path.insert(0, "scripts")
from fill_timing import Unreadable, mixed_bound, read_sta  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("unfilled", help="the unfilled copy's results")
parser.add_argument("grounded", help="the grounded copy's results")
parser.add_argument("out", help="the grounded results with one capture clock later")
args = parser.parse_args()

try:
    found, unbounded = mixed_bound(read_sta(args.unfilled)["bound"], read_sta(args.grounded)["bound"], "min")
except Unreadable as error:
    print(f"late_capture: {error}")
    sys.exit(1)
captured = read_sta(args.grounded)["bound"]["capture"]
value, pin = min((value, pin) for pin, (value, _, _) in found.items() if captured[("min", pin)][0] is not None)
shift = value + 0.010
lines = []
moved = 0
with open(args.grounded) as handle:
    for line in handle:
        words = line.split()
        if words[:3] == ["capture", "min", pin]:
            words[5] = f"{float(words[5]) + shift:.4f}"
            line = " ".join(words) + "\n"
            moved += 1
        lines.append(line)
if moved != 1:
    print(f"late_capture: {moved} capture lines of {pin}")
    sys.exit(1)
with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"late_capture: {pin} captured {shift * 1000:.1f} ps later, from a hold bound of {value:+.4f} ns")
print(f"endpoint {pin}")
