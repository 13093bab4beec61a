# Writes a copy of an abstract LEF with one pin moved 0.84 um along its edge
# or lifted one metal, or with Metal2 unblocked.
import re
import sys

source, target, damage = sys.argv[1:4]
pin = sys.argv[4] if len(sys.argv) > 4 else "cfg_in_clear"
text = open(source).read()


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0:g} {y0 + 0.84:g} {x1:g} {y1 + 0.84:g} ;"


def lift(match):
    return f"{match.group(1)}LAYER Metal{int(match.group(2)) + 1} ;"


if damage == "obs":
    obs = text.index("  OBS\n")
    text = text[:obs] + re.sub(r"    LAYER Metal2 ;\n(     RECT [^\n]*\n)+", "", text[obs:], count=1)
elif damage in ("move", "layer"):
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    block = text[start:end]
    if damage == "move":
        block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block)
    else:
        block = re.sub(r"^(\s+)LAYER Metal(\d) ;", lift, block, flags=re.M)
    text = text[:start] + block + text[end:]
else:
    sys.exit(f"unknown damage {damage}")

open(target, "w").write(text)
