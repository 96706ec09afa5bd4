#!/usr/bin/env python3
"""Window placement runs of the front end on two-path channels"""

import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy as np

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))
sys.dont_write_bytecode = True
import channel  # noqa: E402
import run_model  # noqa: E402
import tables  # noqa: E402
import transmitter  # noqa: E402

GUARDS = {"1/32": 0, "1/16": 1, "1/8": 2, "1/4": 3}
LATE_LIMIT = 2


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(root, "rtl"))
    parser.add_argument("--build", default=os.path.join(root, "build", "unit", "window"))
    parser.add_argument("--runs", type=int, default=60)
    parser.add_argument("--seed", type=int, default=100)
    parser.add_argument("--symbols", type=int, default=110)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--ratio-low", type=float, default=0.05)
    parser.add_argument("--ratio-high", type=float, default=1.55)
    parser.add_argument("--vary-data", action="store_true",
                        help="draw the layer and the stream start of each random channel")
    parser.add_argument("--channel", help="play streams of one channel, GUARD,RATIO,DELAY,PHASE, in place of the plan")
    parser.add_argument("--layer", default="QPSK,2/3", help="layer of the --channel streams")
    parser.add_argument("--streams", type=int, default=48, help="--channel streams, each with its own payload seed")
    parser.add_argument("--first-seed", type=int, default=1, help="payload seed of the first --channel stream")
    parser.add_argument("--frame-start", type=int, default=26, help="symbols before the frame start")
    return parser.parse_args()


# Build the bench around the front end
def build(args):
    liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sources = [os.path.join(args.rtl, name) for name in ("clock_gate.sv", "fe_cordic.sv", "front_end.sv")]
    os.makedirs(args.build, exist_ok=True)
    cells = os.path.join(args.build, "cells.sv")
    subprocess.run([sys.executable, os.path.join(root, "tests/unit/gen_cell_models.py"), "--liberty", liberty,
                    "--out", cells] + sources, check=True, stdout=subprocess.DEVNULL)
    print("window: building the front end bench", flush=True)
    with open(os.path.join(args.build, "build.log"), "w") as log:
        subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "-DFUNCTIONAL", "-Wno-fatal",
                        "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "front_end_tb",
                        "-Mdir", os.path.join(args.build, "obj"), "-o", "front_end_tb"] + sources
                       + [cells, os.path.join(root, "tests/unit/front_end_tb.sv")],
                       check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(args.build, "obj", "front_end_tb")


# Write the samples of one channel: the first path, and a second of power ratio at delay
def write_case(path, guard, ratio, delay, phase, symbols, layer=("QPSK", "1/2"),
               first_frame_symbol=run_model.FIRST_FRAME_SYMBOL, payload_seed=0):
    layer = transmitter.Layer(layer[0], layer[1], 0)
    first = first_frame_symbol - tables.SYMBOLS_PER_FRAME
    sender = transmitter.Transmitter(layer, first, symbols, payload_seed=payload_seed)
    taps = [(0, 1.0)]
    if ratio > 0:
        taps.append((delay, np.sqrt(ratio) * np.exp(1j * phase)))
    wave = channel.ofdm_waveform(sender.all_carriers(), tables.GUARD_SAMPLES[guard], taps, 0.0)
    scale = 128.0 / np.sqrt(np.mean(wave.real ** 2 + wave.imag ** 2) / 2)
    i = np.clip(np.round(wave.real * scale), -512, 511).astype(int)
    q = np.clip(np.round(wave.imag * scale), -512, 511).astype(int)
    channel.write_samples(path, i, q)


# Judge one case from the window ends that the bench reports
def judge(log_text, guard):
    length = tables.FFT_SIZE + tables.GUARD_SAMPLES[guard]
    offsets = []
    for line in log_text.splitlines():
        match = re.match(r"WINDOW (\d+) lock (\d)", line)
        if match and match.group(2) == "1":
            offset = (int(match.group(1)) - (length - 1)) % length
            offsets.append(offset - length if offset >= length // 2 else offset)
    if not offsets:
        return False, "no TIMING_LOCK"
    late = max(offsets)
    early = min(offsets)
    passed = late <= LATE_LIMIT and early >= -tables.GUARD_SAMPLES[guard]
    return passed, f"{len(offsets)} symbols after TIMING_LOCK, window end {early:+d} to {late:+d}"


def main():
    args = parse()
    bench = build(args)
    cases = os.path.join(args.build, "cases")
    os.makedirs(cases, exist_ok=True)

    # Name the cases: the three of the window repair, the guard 1/16 channel at the phase that
    # stopped the coarse steps early, a second path of 1.6 at guard 1/4 over 400 symbols, one
    # path at each guard, then random ones
    plan = [("echo_eighth", "1/8", 0.87, 26.2, 0.0), ("echo_quarter", "1/4", 0.98, 70.7, 5.0),
            ("echo_sixteenth", "1/16", 1.19, 23.5, 0.0), ("echo_turned", "1/16", 1.19, 23.5, 4.40),
            ("echo_far_quarter", "1/4", 1.6, 100.2, 0.0, 400)]
    plan += [(f"one_path_{name.replace('/', '_')}", name, 0.0, 0.0, 0.0) for name in GUARDS]

    # Play streams of one channel instead, each with its own payload
    if args.channel:
        guard, ratio, delay, phase = args.channel.split(",")
        layer = tuple(args.layer.split(","))
        plan = [(f"stream_{seed}", guard, float(ratio), float(delay), float(phase), args.symbols, layer,
                 tables.SYMBOLS_PER_FRAME - args.frame_start, seed)
                for seed in range(args.first_seed, args.first_seed + args.streams)]
        args.runs = 0
    draw = random.Random(args.seed)
    layers = [("QPSK", "1/2"), ("QPSK", "7/8"), ("16QAM", "1/2"), ("16QAM", "3/4"), ("16QAM", "7/8")]
    for number in range(args.runs):
        guard = draw.choice(list(GUARDS))
        ratio = 0.0 if number % 5 == 0 else draw.uniform(args.ratio_low, args.ratio_high)
        delay = draw.uniform(1.0, tables.GUARD_SAMPLES[guard] - 1.0)
        entry = (f"random_{args.seed + number}", guard, ratio, delay, draw.uniform(0, 6.28))
        if args.vary_data:
            entry += (args.symbols, draw.choice(layers), draw.randint(100, 200))
        plan.append(entry)

    # Run each case and judge it
    def run(entry):
        name, guard, ratio, delay, phase = entry[:5]
        samples = os.path.join(cases, f"{name}.hex")
        if len(entry) > 5:
            write_case(samples, guard, ratio, delay, phase, *entry[5:])
        else:
            write_case(samples, guard, ratio, delay, phase, args.symbols)
        result = subprocess.run([bench, f"+samples={samples}", f"+guard={GUARDS[guard]}"],
                                capture_output=True, text=True, timeout=1800)
        passed, text = judge(result.stdout, guard)
        os.remove(samples)
        return name, guard, ratio, delay, passed, text

    failed = 0
    with ThreadPoolExecutor(args.jobs) as pool:
        for name, guard, ratio, delay, passed, text in pool.map(run, plan):
            failed += not passed
            print(f"window: {name:16s} guard {guard:4s} ratio {ratio:4.2f} delay {delay:6.1f}: "
                  f"{text} {'PASS' if passed else 'FAIL'}", flush=True)
    print(f"window: {len(plan) - failed} of {len(plan)} cases pass (late limit {LATE_LIMIT} samples)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
