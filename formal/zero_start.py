#!/usr/bin/env python3
"""Pose the proofs of the derivative top's surviving mutants on the sign-off's terms.

The sign-off replaces a mutant only when a proof shows that it changes no
output under any inputs, from a start of zeros. The project's proofs
(formal/proofs) assume a power-up reset of at least 3 cycles and hold
test_mode and scan_en low, and they compare the ports once that reset has
acted. This script takes each proof as it stands and derives two checks from
it, written to the build folder:

  prove   the proof itself with those assumptions removed: every register and
          kept memory word of both copies starts at zero, rst_n, test_mode and
          scan_en are free, and the ports are compared from the first step.
          The proof's other assumptions, abstractions and invariants stay.
  bmc     a bounded search from the same start with the invariants and the
          register equalities dropped, so that a failure is a difference at
          the level's ports or at a memory's port registers, which the
          sign-off compares as the pins of the macros.

In the proofs with one solver step per clock phase, rst_n, test_mode and
scan_en change only with the rising edge, since the sign-off's model takes
one value of each input a cycle. Other inputs stay free in every step, as
in the proofs.

usage: formal/zero_start.py [--build DIR] [--jobs N] [--depth N] [proof ...]
Prints one line per proof and check with its result and the recorded one.
It exits non-zero when a result differs from the recorded one, or a check
cannot be built, errs or times out.
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
DESIGN = "irf_top_2k"

# proof, mutant of the draws of irf_top_2k (103 is the control draw's), level, abstraction, mutation
# patch, and the results of prove and bmc as recorded in doc/verification.rst
# (Mutants on the sign-off's terms). forward_first0_high is the control: a
# mutant that changes a port, which both checks must fail.
PROOFS = [
    ("reset_stage2_unreset_partition_2k", "14", "irf_carrier", "read_gate_enable", "reset_stage2_unreset_partition", "FAIL", "FAIL"),
    ("reset_stage2_unreset", "14", "irf_top", None, "reset_stage2_unreset", "PASS", "PASS"),
    ("bank0_high_clock_inverted_2k", "15", "irf_carrier", "read_gate_enable", "bank0_high_clock_inverted_2k", "FAIL", "PASS"),
    ("packet_valid_unreset", "18", "irf_top", None, "packet_valid_unreset", "PASS", "PASS"),
    ("slot_offset_toggle", "23", "irf_top", None, "slot_offset_toggle", "PASS", "PASS"),
    ("header_exclude_toggle_2k", "28", "irf_top", None, "header_exclude_toggle_2k", "PASS", "PASS"),
    ("first_read_during_init_2k", "103", "irf_carrier", "read_gate_enable", "first_read_during_init", "FAIL", "PASS"),
    ("forward_first0_high", "-", "irf_carrier", "read_gate_enable", "forward_first0_high", "FAIL", "FAIL"),
]

# a shorter bound where the solver slows down: 16 steps of one clock phase each
BMC_DEPTH = {"bank0_high_clock_inverted_2k": 16}

RESET = re.compile(r"^ *always @\* if \(rst_n && !past_reset\) assume \(low_(edges|cycles) == 2'd3\);\n", re.M)
TEST = re.compile(r"^ *always @\* assume \(!test_mode && !scan_en\);\n", re.M)
CHECKING = re.compile(r"^ *assign checking = [^;]+;\n", re.M)
FLATTEN = re.compile(r"^flatten\n", re.M)

PER_CYCLE = """  // the sign-off's model takes one value of each input a cycle
  reg zero_past_test = 1'b0;
  reg zero_past_scan = 1'b0;
  always @($global_clock) begin
    zero_past_test <= test_mode;
    zero_past_scan <= scan_en;
  end
  always @* if (!clk_video) assume (rst_n == past_reset && test_mode == zero_past_test && scan_en == zero_past_scan);
"""


def one(pattern, text, replacement, what, sby):
    text, count = pattern.subn(replacement, text)
    if count != 1:
        sys.exit(f"{sby}: {count} matches for {what}, expected 1")
    return text


def zero_sby(source, target, mode, depth):
    text = source.read_text()
    per_cycle = "$global_clock" in text
    text = one(RESET, text, "", "the reset assumption", source)
    text = one(TEST, text, PER_CYCLE if per_cycle else "", "the test_mode and scan_en assumption", source)
    text = one(CHECKING, text, "  assign checking = 1'b1;\n", "the checking signal", source)
    # every register and latch of both copies and of the memory models starts
    # at zero, and the environment's own registers keep their initial values.
    # The clocks are mapped to the solver's steps first, as the proof's own
    # run does after the script, so that latches take an initial value too.
    mapping = "clk2fflogic" if per_cycle else "async2sync"
    text = one(FLATTEN, text, f"flatten\n{mapping}\nsetundef -zero -init\n", "the flatten step", source)
    if mode == "bmc":
        text = re.sub(r"^mode prove$", "mode bmc", text, flags=re.M)
        text = re.sub(r"^depth \d+$", f"depth {depth}", text, flags=re.M)
        # the invariants only carry the induction, and a bounded search needs none
        section = text.index("[file environment.sv]")
        head, body = text[:section], text[section:]
        body, count = re.subn(r"\bassert \(", "if (1'b0) assert (", body)
        text = head + body
    target.write_text(text)


def outputs_only(miter):
    # keep the port comparisons and the memory checks, and drop the register
    # equalities, which only carry the induction
    lines = []
    for line in miter.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith(("assert (gold_", "if (!relaxed) assert (gold_")):
            continue
        lines.append(line)
    miter.write_text("\n".join(lines) + "\n")


def run(name, level, abstraction, patch, mode, build, depth):
    out = build / f"{name}.{mode}"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sby = out.parent / f"{name}.{mode}.sby"
    zero_sby(FORMAL / "proofs" / f"{name}.sby", sby, mode, BMC_DEPTH.get(name, depth))
    command = [sys.executable, str(FORMAL / "miter.py"), "--level", level, "--design", DESIGN,
               "--sby", str(sby), "--out", str(out), "--patch", str(FORMAL / "patches" / f"{patch}.patch")]
    if abstraction:
        command += ["--abstraction", str(FORMAL / "patches" / f"{abstraction}.patch")]
    with open(build / f"{name}.{mode}.prepare.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            return "ERROR", "the miter could not be built"
    if mode == "bmc":
        outputs_only(out / "miter.sv")
    try:
        with open(out / "sby.log", "w") as log:
            subprocess.run(["sby", "-f", sby.name], cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "after 30 minutes"
    text = (out / "sby.log").read_text()
    status = re.findall(r"DONE \(([A-Z]+)", text)
    if not status:
        return "ERROR", "no result in sby.log"
    detail = ""
    failed = re.findall(r"Assert failed in \S+: (\S+)", text)
    reached = re.findall(r"Checking assertions in step (\d+)", text)
    if failed:
        detail = f"first failed assertion {failed[0]}"
    elif mode == "prove" and status[-1] == "PASS":
        detail = "proved by induction"
    elif reached:
        detail = f"checked to step {reached[-1]}"
    return status[-1], detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "formal_zero_start")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--depth", type=int, default=24)
    parser.add_argument("--mode", choices=["prove", "bmc", "both"], default="both")
    parser.add_argument("proofs", nargs="*")
    args = parser.parse_args()
    known = {p[0] for p in PROOFS}
    for name in args.proofs:
        if name not in known:
            sys.exit(f"zero_start: no proof {name}")
    selected = [p for p in PROOFS if not args.proofs or p[0] in args.proofs]
    modes = ["prove", "bmc"] if args.mode == "both" else [args.mode]
    args.build.mkdir(parents=True, exist_ok=True)
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, mutant, level, abstraction, patch, prove, bmc in selected:
            for mode in modes:
                expected = prove if mode == "prove" else bmc
                jobs.append((name, mutant, mode, expected, pool.submit(run, name, level, abstraction, patch, mode, args.build.resolve(), args.depth)))
    failed = 0
    for name, mutant, mode, expected, job in jobs:
        status, detail = job.result()
        verdict = "as recorded" if status == expected else f"DIFFERS, recorded {expected}"
        if status != expected:
            failed = 1
        print(f"{mutant:>3s} {name:34s} {mode:6s} {status:8s} {verdict:24s} {detail}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
