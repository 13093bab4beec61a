#!/usr/bin/env python3
"""Build the original and mutant copies of one proof and the miter around them."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"

MODELS = {
    "rtl/irf_sram_2048x64.sv": FORMAL / "models" / "irf_sram_2048x64.sv",
}
CELL_MODELS = [FORMAL / "models" / "sg13g2_slgcp_1.sv"]

PORT_CHECKS = ("formal_read", "formal_write", "formal_address", "formal_data")
RESET_CELLS = ("$adff", "$aldff", "$adffe", "$aldffe", "$dffsr", "$dffsre")

# equal-signal candidates; the induction assumes every pair it has not yet
# refuted, so its picks are only candidates, which the miter asserts
# and a wrong pick fails the proof instead of passing it
CANDIDATES = """read_rtlil pair.il
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
"""


def make_copy(target, files, patches):
    # a design's files land in rtl/ of the copy, wherever the design keeps
    # them, so that one patch serves the locked RTL and a patched copy alike
    if target.exists():
        shutil.rmtree(target)
    (target / "rtl").mkdir(parents=True)
    copies = []
    for name in files:
        local = pathlib.Path("rtl") / pathlib.Path(name).name
        shutil.copy(MODELS.get(str(local), ROOT / name), target / local)
        copies.append(target / local)
    for patch in patches:
        subprocess.run(["patch", "-s", "-p1", "-d", str(target), "-i", str(patch)], check=True)
    return [str(path) for path in copies] + [str(path) for path in CELL_MODELS]


def read_script(top, files, name, evert):
    keep = "--keep-hierarchy " if evert else ""
    return "\n".join([
        f"read_slang {keep}--top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        *([("expose -evert " + " ".join(f"{top}/{cell}" for cell in evert))] if evert else []),
        "flatten",
        "memory",
        f"select -write {name}_ports.txt {top}/i:* {top}/o:*",
        f"select -write {name}_reset.txt " + " ".join(f"{top}/t:{cell}" for cell in RESET_CELLS)
        + " %u" * (len(RESET_CELLS) - 1) + f" %co:+[Q] {top}/w:* %i",
        "expose -input w:*.formal_value",
        "expose " + " ".join(f"w:*.{signal}" for signal in PORT_CHECKS),
        f"select -write {name}_exposed.txt {top}/o:*",
        "expose -dff",
        f"select -write {name}_state.txt {top}/o:*",
        "chformal -remove",
        f"rename {top} {name}",
        "delete A:blackbox",
        "delete irf_* sg13g2_*",
        "",
    ])


def directive(sby, key):
    names = []
    for line in sby.read_text().splitlines():
        if line.startswith(f"# {key}:"):
            names += line.split(":", 1)[1].split()
    return names


def names(listing):
    return {line.split("/", 1)[1].strip() for line in listing.read_text().splitlines() if "/" in line}


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def flat(name):
    return re.sub(r"\W", "_", name)


def environment_ports(sby):
    text = sby.read_text()
    section = re.search(r"^\[file environment\.sv\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if not section:
        sys.exit(f"{sby}: no [file environment.sv] section")
    header = re.search(r"module\s+miter_environment\s*\((.*?)\);", section.group(1), re.S)
    return re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))


def write_miter(ports, original, registers, state, unproven, environment, path):
    inputs = [(n, p) for n, p in ports.items() if p["direction"] == "input"]
    outputs = [(n, p) for n, p in ports.items() if p["direction"] == "output"]
    checked = [(n, p) for n, p in outputs if n in original]
    internal = sorted(n for n in registers if n not in original)
    memories = sorted({n.rsplit(".", 1)[0] for n, _ in outputs if n.endswith(PORT_CHECKS)})

    def width(port):
        bits = len(port["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["`default_nettype none", "", "module miter ("]
    lines.append(",\n".join(f"  input {width(p)}{escape(n)}" for n, p in inputs))
    lines.append(");")
    lines.append("")
    for copy in ("gold", "gate"):
        for n, p in outputs:
            lines.append(f"  wire {width(p)}{copy}_{flat(n)};")
    lines.append("  wire checking;")
    lines.append("")
    for copy in ("gold", "gate"):
        connections = [f"    .{escape(n)}({escape(n)})" for n, _ in inputs]
        connections += [f"    .{escape(n)}({copy}_{flat(n)})" for n, _ in outputs]
        lines.append(f"  {copy} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    names = dict(ports)
    connections = []
    for direction, name in environment:
        if direction == "output":
            connections.append(f"    .{name}({name})")
        elif name in names and names[name]["direction"] == "input":
            connections.append(f"    .{name}({name})")
        elif name.startswith("gold_") or name.startswith("gate_"):
            connections.append(f"    .{name}({name})")
        else:
            sys.exit(f"environment port {name} matches no miter signal")
    lines.append("  miter_environment environment (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // both copies power up in the same state")
    lines.append("  initial begin")
    for n in sorted(state):
        lines.append(f"    assume (gold_{flat(n)} == gate_{flat(n)});")
    lines.append("  end")
    lines.append("")
    terms = [f"gold_{flat(n)} == gate_{flat(n)}" for n in internal if n not in unproven]
    for memory in memories:
        gold = {s: f"gold_{flat(memory + '.' + s)}" for s in PORT_CHECKS}
        gate = {s: f"gate_{flat(memory + '.' + s)}" for s in PORT_CHECKS}
        terms.append(f"{gold['formal_write']} == {gate['formal_write']}")
        terms.append(f"(!{gold['formal_write']} || {gold['formal_address']} == {gate['formal_address']} && {gold['formal_data']} == {gate['formal_data']})")
        terms.append(f"(!{gold['formal_read']} || {gate['formal_read']} && {gold['formal_address']} == {gate['formal_address']})")
    lines.append("  always @* begin")
    for n, _ in checked:
        lines.append(f"    if (checking) assert (gold_{flat(n)} == gate_{flat(n)});")
    for term in terms:
        lines.append(f"    assert ({term});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["irf_carrier", "irf_top"], required=True)
    parser.add_argument("--design", help="the design file's name, by default the level's")
    parser.add_argument("--patch", type=pathlib.Path)
    parser.add_argument("--abstraction", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--reference", type=pathlib.Path)
    parser.add_argument("--sby", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    abstractions = [path.resolve() for path in args.abstraction]
    mutation = [args.patch.resolve()] if args.patch else []
    reference = [args.reference.resolve()] if args.reference else []
    evert = directive(args.sby, "evert")

    design = json.loads((ROOT / "designs" / f"{args.design or args.level}.json").read_text())
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    gold = make_copy(out / "gold", design["files"], abstractions + reference)
    gate = make_copy(out / "gate", design["files"], abstractions + mutation)

    script = read_script(args.level, gold, "gold", evert)
    script += "design -stash gold_design\n"
    script += read_script(args.level, gate, "gate", evert)
    script += "design -copy-from gold_design -as gold gold\n"
    script += "write_rtlil pair.il\n"
    script += "write_json -compat-int ports.json\n"
    (out / "prepare.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "prepare.log", "prepare.ys"], cwd=out,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"{out}/prepare.log: yosys failed")

    modules = json.loads((out / "ports.json").read_text())["modules"]
    ports = modules["gold"]["ports"]
    registers = {n for n in ports if ports[n]["direction"] == "output"} & set(modules["gate"]["ports"])
    registers -= {n for n in registers if n.endswith(PORT_CHECKS)}
    (out / "candidates.ys").write_text(CANDIDATES)

    subprocess.run(["yosys", "-q", "-l", "candidates.log", "candidates.ys"], cwd=out,
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, check=True)
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", (out / "candidates.log").read_text()))

    # the induction above assumes its own unproven signals, so the proof names
    # the signals that may differ under its assumptions
    unproven |= set(directive(args.sby, "unequal"))
    original = names(out / "gold_ports.txt")
    # registers without a reset in both copies start equal, and a reset one
    # starts free, which also leaves a register that lost its reset free
    state = (names(out / "gold_state.txt") - names(out / "gold_exposed.txt")) & registers
    state -= names(out / "gold_reset.txt") | names(out / "gate_reset.txt")
    write_miter(ports, original, registers, state, unproven, environment_ports(args.sby), out / "miter.sv")
    shutil.copy(args.sby, out / args.sby.name)


if __name__ == "__main__":
    main()
