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
    "rtl/irf_sram_1024x64.sv": FORMAL / "models" / "irf_sram_1024x64.sv",
}
CONTENT_MODELS = {
    "rtl/irf_sram_2048x64.sv": FORMAL / "models" / "irf_sram_2048x64_contents.sv",
    "rtl/irf_sram_1024x64.sv": FORMAL / "models" / "irf_sram_1024x64_contents.sv",
}
CELL_MODELS = [FORMAL / "models" / "sg13g2_slgcp_1.sv"]

PORT_CHECKS = ("formal_read", "formal_write", "formal_address", "formal_data")
CONTENT_CHECKS = ("formal_hit",)
RESET_CELLS = ("$adff", "$aldff", "$adffe", "$aldffe", "$dffsr", "$dffsre")

# equal-signal candidates; the induction assumes every pair it has not yet
# refuted, so its picks are only candidates, which the miter asserts
# and a wrong pick fails the proof instead of passing it
CANDIDATES = """read_rtlil pair.il
{loose}equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
"""


def make_copy(target, files, patches, models):
    # a design's files land in rtl/ of the copy, wherever the design keeps
    # them, so that one patch serves the locked RTL and a patched copy alike
    if target.exists():
        shutil.rmtree(target)
    (target / "rtl").mkdir(parents=True)
    copies = []
    for name in files:
        local = pathlib.Path("rtl") / pathlib.Path(name).name
        shutil.copy(models.get(str(local), ROOT / name), target / local)
        copies.append(target / local)
    for patch in patches:
        subprocess.run(["patch", "-s", "-p1", "-d", str(target), "-i", str(patch)], check=True)
    return [str(path) for path in copies] + [str(path) for path in CELL_MODELS]


def read_script(top, files, name, evert, contents):
    keep = "--keep-hierarchy " if evert else ""
    checks = PORT_CHECKS + (CONTENT_CHECKS if contents else ())
    # a cell inside a partition (u_carrier0.u_history) is kept whole through
    # the flattening, by its own name, and cut out after it
    outer = [cell for cell in evert if "." not in cell]
    inner = [cell for cell in evert if "." in cell]
    return "\n".join([
        f"read_slang {keep}--top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        *([("expose -evert " + " ".join(f"{top}/{cell}" for cell in outer))] if outer else []),
        *([("setattr -set keep_hierarchy 1 " + " ".join(sorted({f"*/c:{cell.rsplit('.', 1)[1]}" for cell in inner})))] if inner else []),
        "flatten",
        *([("expose -evert " + " ".join(f"{top}/{cell}" for cell in inner))] if inner else []),
        # before any pass can fold the models' undriven words into their readers
        "expose -input w:*.formal_value" + (" w:*.formal_tracked" if contents else ""),
        "memory",
        f"select -write {name}_ports.txt {top}/i:* {top}/o:*",
        f"select -write {name}_reset.txt " + " ".join(f"{top}/t:{cell}" for cell in RESET_CELLS)
        + " %u" * (len(RESET_CELLS) - 1) + f" %co:+[Q] {top}/w:* %i",
        "expose " + " ".join(f"w:*.{signal}" for signal in checks),
        f"select -write {name}_exposed.txt {top}/o:*",
        "expose -dff",
        f"select -write {name}_state.txt {top}/o:*",
        "chformal -remove",
        f"rename {top} {name}",
        "delete A:blackbox",
        "delete irf_* sg13g2_*",
        "",
    ])


def level_module(level, design):
    # a derivative renames the levels' modules (irf_carrier_2k), so a level is
    # the design's one module that bears its name
    modules = set()
    for name in design["files"]:
        modules |= set(re.findall(r"^module\s+(\w+)", (ROOT / name).read_text(), re.M))
    if level in modules:
        return level
    matches = sorted(module for module in modules if module.startswith(level + "_"))
    if len(matches) != 1:
        sys.exit(f"no single module for {level} in the design: {matches}")
    return matches[0]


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


def write_miter(ports, loose, original, registers, state, unproven, environment, contents, path):
    inputs = [(n, p) for n, p in ports.items() if p["direction"] == "input"]
    tracked = [(n, p) for n, p in inputs if n.endswith(".formal_tracked")]
    inputs = [(n, p) for n, p in inputs if not n.endswith(".formal_tracked")]
    outputs = [(n, p) for n, p in ports.items() if p["direction"] == "output"]
    checked = [(n, p) for n, p in outputs if n in original]
    internal = sorted(n for n in registers if n not in original)
    memories = sorted({n.rsplit(".", 1)[0] for n, _ in outputs if n.endswith(PORT_CHECKS)})

    def width(port):
        bits = len(port["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["`default_nettype none", "", "module miter ("]
    lines.append(",\n".join(f"  input {width(p)}{escape(n)}" for n, p in inputs + loose))
    lines.append(");")
    lines.append("")
    for copy in ("gold", "gate"):
        for n, p in outputs:
            lines.append(f"  wire {width(p)}{copy}_{flat(n)};")
    lines.append("  wire checking;")
    relaxed = ("output", "relaxed") in environment
    if relaxed:
        lines.append("  wire relaxed;")
    if tracked:
        bits = max(len(p["bits"]) for _, p in tracked)
        lines.append("")
        lines.append("  // every memory keeps the word at this address")
        lines.append(f"  (* anyconst *) wire [{bits - 1}:0] formal_tracked;")
    lines.append("")
    for copy in ("gold", "gate"):
        connections = [f"    .{escape(n)}({escape(n)})" for n, _ in inputs + (loose if copy == "gate" else [])]
        connections += [f"    .{escape(n)}(formal_tracked[{len(p['bits']) - 1}:0])" for n, p in tracked]
        connections += [f"    .{escape(n)}({copy}_{flat(n)})" for n, _ in outputs]
        lines.append(f"  {copy} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    names = dict(ports)
    # an input inside the level, such as a memory's free read value, by its
    # flattened name
    inner = {flat(n): n for n, _ in inputs if not re.fullmatch(r"\w+", n)}
    connections = []
    for direction, name in environment:
        if direction == "output" or name == "formal_tracked" and tracked:
            connections.append(f"    .{name}({name})")
        elif name in names and names[name]["direction"] == "input":
            connections.append(f"    .{name}({name})")
        elif name in inner:
            connections.append(f"    .{name}({escape(inner[name])})")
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
    equalities = [f"gold_{flat(n)} == gate_{flat(n)}" for n in internal if n not in unproven]
    terms = []
    for memory in memories:
        gold = {s: f"gold_{flat(memory + '.' + s)}" for s in PORT_CHECKS}
        gate = {s: f"gate_{flat(memory + '.' + s)}" for s in PORT_CHECKS}
        if contents:
            gold_content = f"gold_{flat(memory + '.formal_content')}"
            gate_content = f"gate_{flat(memory + '.formal_content')}"
            terms.append(f"(!gold_{flat(memory + '.formal_hit')} || {gold_content} == {gate_content})")
        else:
            terms.append(f"{gold['formal_write']} == {gate['formal_write']}")
            terms.append(f"(!{gold['formal_write']} || {gold['formal_address']} == {gate['formal_address']} && {gold['formal_data']} == {gate['formal_data']})")
        terms.append(f"(!{gold['formal_read']} || {gate['formal_read']} && {gold['formal_address']} == {gate['formal_address']})")
    lines.append("  always @* begin")
    for n, _ in checked:
        lines.append(f"    if (checking) assert (gold_{flat(n)} == gate_{flat(n)});")
    # while the environment's relaxed output is high, registers may differ,
    # and the ports and memories are still checked
    for term in equalities:
        lines.append(f"    {'if (!relaxed) ' if relaxed else ''}assert ({term});")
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
    contents = directive(args.sby, "memory") == ["contents"]
    models = CONTENT_MODELS if contents else MODELS

    design = json.loads((ROOT / "designs" / f"{args.design or args.level}.json").read_text())
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    gold = make_copy(out / "gold", design["files"], abstractions + reference, models)
    gate = make_copy(out / "gate", design["files"], abstractions + mutation, models)

    top = level_module(args.level, design)
    script = read_script(top, gold, "gold", evert, contents)
    script += "design -stash gold_design\n"
    script += read_script(top, gate, "gate", evert, contents)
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
    # an input that a patch gives the mutant copy alone is a free value of its
    # own, which the candidate search, pairing ports, leaves inside the module
    loose = [(n, p) for n, p in modules["gate"]["ports"].items() if p["direction"] == "input" and n not in ports]
    (out / "candidates.ys").write_text(CANDIDATES.format(loose="".join(f"delete -port gate/w:{n}\n" for n, _ in loose)))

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
    write_miter(ports, loose, original, registers, state, unproven, environment_ports(args.sby), contents, out / "miter.sv")
    shutil.copy(args.sby, out / args.sby.name)


if __name__ == "__main__":
    main()
