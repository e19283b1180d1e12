"""Run-time copies of the kit's sequential Liberty for the final timing.

The kit's clock gates (ICG*) carry a condition on their CLK to GCLK timing
arcs, when : "(ENA) + (!ENA * SE)". OpenSTA drops a conditioned arc where
case analysis holds SE at 1, so in shift mode (scan_en = 1) every register
behind a clock gate lost its clock and went untimed. This script writes a
copy of each sequential library with that condition taken off the clock
gates' CLK to GCLK arcs only (power groups and the clock pin's
pulse-width checks keep it), so that the gated
registers are timed in both modes. The copies are written into the build
folder at run time and are never committed.

Usage: python3 flow/icg_libs.py KIT_LIB_DIR OUT_DIR
Fails if a library has no such arc, or if a condition is left on an arc.
"""
import glob
import os
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def strip(text):
    """Drop the condition inside timing groups of ICG cells; count both."""
    out = []
    cell = ""
    pin = ""
    groups = []  # names of the open groups, innermost last
    dropped = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        match = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', stripped)
        if match:
            groups.append(match.group(1))
            if match.group(1) == "cell":
                cell = match.group(2).strip()
            if match.group(1) == "pin":
                pin = match.group(2).strip()
        if (stripped == CONDITION and cell.startswith("ICG") and pin == "GCLK"
                and groups and groups[-1] == "timing"):
            dropped += 1
            continue
        out.append(line)
        # a group opened and closed on one line counts as closed
        opened = stripped.count("{") - (1 if match else 0)
        closed = stripped.count("}")
        for _ in range(opened):
            groups.append("?")
        for _ in range(closed):
            if groups:
                groups.pop()
    return "".join(out), dropped


def left_on_timing(text):
    """Conditions still inside an ICG timing group (must be none)."""
    _, dropped = strip(text)
    return dropped


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    paths = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_SEQ_*VT_*_nldm_*.lib")))
    if not paths:
        sys.exit(f"icg_libs: FAIL no sequential library in {kit}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        new, dropped = strip(text)
        if dropped == 0:
            sys.exit(f"icg_libs: FAIL {os.path.basename(path)} has no conditioned clock-gate arc")
        if left_on_timing(new) != 0:
            sys.exit(f"icg_libs: FAIL {os.path.basename(path)} keeps a conditioned clock-gate arc")
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target + ".tmp", "w") as handle:
            handle.write(new)
        os.replace(target + ".tmp", target)
        print(f"icg_libs: {os.path.basename(path)}: {dropped} arcs without condition")


if __name__ == "__main__":
    main()
