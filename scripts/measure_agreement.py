# Flow against sign-off: worst setup and hold per mode and corner
#
# Usage: python3 scripts/measure_agreement.py LEVEL FLOW_TIMING_DIR SIGNOFF_REPORT OUT.tsv
# Reads the flow's final timing (flow/timing.tcl writes one
# timing_MODE_CORNER.tsv per session into the level's reports folder) and
# sign-off's figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns
# from its report.json. Prints both side by side in ps with the difference,
# writes them to OUT.tsv, and fails where a judged pair differs by more
# than 5 ps, where a figure is missing, or where a file can't be read.
# Judged: hold in both modes and setup in func, at SS and FF. Listed but not
# judged: TT, and setup in shift, whose slack is over 7 ns at the 10 ns scan
# clock; there the two extractions of long scan wires differ by tens of ps.
import json
import os
import sys

LIMIT_PS = 5.0
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")


def fail(message):
    print(f"agreement: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("give LEVEL FLOW_TIMING_DIR SIGNOFF_REPORT OUT.tsv")
level, timing_dir, report_path, out_path = sys.argv[1:]
try:
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"can't read sign-off figures from {report_path}: {error}")

rows = []
worst = 0.0
for mode in MODES:
    for corner in CORNERS:
        path = os.path.join(timing_dir, f"timing_{mode}_{corner}.tsv")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
            header, values = lines[0].split("\t"), lines[1].split("\t")
            flow = dict(zip(header, values))
            flow_setup, flow_hold = float(flow["setup_ps"]), float(flow["hold_ps"])
        except (OSError, IndexError, KeyError, ValueError) as error:
            fail(f"can't read the flow's timing from {path}: {error}")
        for kind, flow_value in (("setup", flow_setup), ("hold", flow_hold)):
            key = f"{kind}_slack_{mode}_{corner.upper()}_ns"
            if key not in figures:
                fail(f"sign-off report {report_path} has no figure {key}")
            signoff_value = 1000.0 * float(figures[key])
            difference = flow_value - signoff_value
            judged = corner in ("ss", "ff") and (kind == "hold" or mode == "func")
            if judged:
                worst = max(worst, abs(difference))
            rows.append((mode, corner, kind, flow_value, signoff_value, difference, judged))

with open(out_path, "w") as handle:
    handle.write("level\tmode\tcorner\tcheck\tflow_ps\tsignoff_ps\tdifference_ps\tjudged\n")
    for mode, corner, kind, flow_value, signoff_value, difference, judged in rows:
        handle.write(f"{level}\t{mode}\t{corner}\t{kind}\t{flow_value:.1f}\t{signoff_value:.1f}\t{difference:.1f}\t{'yes' if judged else 'no'}\n")
for mode, corner, kind, flow_value, signoff_value, difference, judged in rows:
    note = "" if judged else " (not judged)"
    print(f"agreement: {level} {mode} {corner} {kind}: flow {flow_value:.1f} ps, sign-off {signoff_value:.1f} ps, difference {difference:+.1f} ps{note}")
if worst > LIMIT_PS:
    fail(f"{level}: a judged final slack of the flow differs from sign-off's by up to {worst:.1f} ps, over {LIMIT_PS:.0f} ps")
print(f"agreement: PASS {level}: the flow's final slacks lie within {worst:.1f} ps of sign-off's (aim {LIMIT_PS:.0f} ps)")
