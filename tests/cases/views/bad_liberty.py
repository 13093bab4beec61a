# Writes a copy of a Liberty view with the tables of one arc scaled by 1.5,
# by default the setup arc of cfg_in_clear.
import re
import sys

source, target = sys.argv[1:3]
pin = sys.argv[3] if len(sys.argv) > 3 else "cfg_in_clear"
timing_type = sys.argv[4] if len(sys.argv) > 4 else "setup_rising"
text = open(source).read()


def group_end(position):
    depth = 0
    for index in range(text.index("{", position), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("unbalanced braces")


pin_start = text.index(f'pin("{pin}")')
pin_end = group_end(pin_start)
for match in re.finditer(r"timing\(\)\s*\{", text[pin_start:pin_end]):
    start = pin_start + match.start()
    end = group_end(start)
    if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
        break
else:
    sys.exit(f"pin {pin} has no {timing_type} arc")


def scale(values):
    return re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?", lambda number: f"{1.5 * float(number.group()):.5f}", values.group())


group = re.sub(r'values\([^)]*\)', scale, text[start:end])
open(target, "w").write(text[:start] + group + text[end:])
