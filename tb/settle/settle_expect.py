#!/usr/bin/env python3
"""Prints the expected values of the settle bench (tb/settle/albertite_trg_settle_tb.sv) from the
reference model.

Each case runs the bench's stimulus: after the power-up the windowed Hilbert set is committed, the
case's channel registers are written to all four channels, the trigger is armed before the first
pair, and the stream runs at full rate, the same on every channel. The bench reads REC_PTR, THRESH
and the records with valid low after the stream, so the model takes exactly the stream's steps.

Samples, aligned sample t = 2p + h of pair p: a base of a DC offset or of noise, plus a tone of
round(amplitude sin(0.9 n)), n = t - 2 s, in each burst window of pairs s to s + w - 1. Noise is
v mod (2 m + 1) - m for the successive states v of a 32-bit xorshift generator (shifts 13, 17, 5)
from NOISE_SEED, one state a sample from t = 0 on, as the bench's generator gives it.

Run: python3 tb/settle/settle_expect.py [--case NAME] [--events]
"""

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from trg_model import (  # noqa: E402
    CHANNELS, COEF_BASE, COMMIT, OKAY, RELEASE, REC_PTR, STATUS, THRESH, TRK_CTRL, TRK_INIT, TrgModel,
    channel_address)

NCOEF = 8
REVISION = 3
COEFFICIENTS = [1301, 426, 247, 167, 121, 90, 68, 51]
TONE_STEP = 0.9
NOISE_SEED = 0x2545_F491

AMPLITUDE = 400

# A record written before this many steps after the first tone pair would fall before the bench's
# REC_PTR reads at the tone's start have finished
TONE_READ_PAIRS = 48

# Cases: TRK_INIT, RELEASE, TRK_CTRL (TRK_TIMEOUT at its reset value, 4096), the base (DC offset, or
# the half-range m of the noise), the pairs in the stream and the tone windows: TONES windows of
# TONE_PAIRS pairs, the first at pair TONE_FIRST and each TONE_SPACING pairs after the one before
CASES = {
    "offset_1": dict(trk_init=0x0190_0000, release=6, trk_ctrl=0x0000_4001, offset=1, noise=0,
                     pairs=1500, tone_first=400, tone_pairs=100, tone_spacing=0, tones=1),
    "offset_2_floor40": dict(trk_init=0x0190_0028, release=6, trk_ctrl=0x0000_4001, offset=2, noise=0,
                             pairs=1500, tone_first=400, tone_pairs=100, tone_spacing=0, tones=1),
    "offset_minus3": dict(trk_init=0x0190_0000, release=6, trk_ctrl=0x0000_4001, offset=-3, noise=0,
                          pairs=1500, tone_first=400, tone_pairs=100, tone_spacing=0, tones=1),
    "noise": dict(trk_init=0x0190_0000, release=6, trk_ctrl=0x0000_4001, offset=0, noise=1,
                  pairs=1500, tone_first=400, tone_pairs=100, tone_spacing=0, tones=1),
    "timeout": dict(trk_init=0x0190_0000, release=4, trk_ctrl=0x0000_C401, offset=0, noise=3,
                    pairs=6500, tone_first=400, tone_pairs=16, tone_spacing=128, tones=4),
    # KMIN and KMAX 9, so k is 9, and FLOOR_INIT 0: the floor average climbs to the offset's y of 3 by
    # 1/256 a step, F = 768, the last 511 of its 768 steps by its step of at least 1 alone, and is there
    # more than 200 steps before the tone's burst starts, with both thresholds at the bound, 4. Without
    # that step it would stop at 257, the bound would be 3, the offset's own level, and the burst would
    # never end.
    "floor_from_below": dict(trk_init=0x0010_0000, release=6, trk_ctrl=0x0000_9901, offset=3, noise=0,
                             pairs=1800, tone_first=1000, tone_pairs=100, tone_spacing=0, tones=1),
}


def sv_round(value):
    """int'() of a real in SystemVerilog: to the nearest, halves away from zero."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def noise_states(count):
    state = NOISE_SEED
    states = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFF_FFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFF_FFFF
        states.append(state)
    return states


def tone_windows(case):
    return [(case["tone_first"] + i * case["tone_spacing"], case["tone_pairs"]) for i in range(case["tones"])]


def samples(case):
    """Aligned samples of the stream, two a pair."""
    count = 2 * case["pairs"]
    states = noise_states(count)
    m = case["noise"]
    values = []
    for t in range(count):
        value = case["offset"] + (states[t] % (2 * m + 1) - m if m else 0)
        for first, width in tone_windows(case):
            if 2 * first <= t < 2 * (first + width):
                value += sv_round(AMPLITUDE * math.sin(TONE_STEP * (t - 2 * first)))
        if not -512 <= value <= 511:
            raise SystemExit(f"settle_expect: sample {t} of {value} is out of range")
        values.append(value)
    return values


def stimulus_sum(values):
    """The bench's check of its own stimulus: sum of (t + 1) times the 10-bit sample t, modulo 2^32."""
    return sum((t + 1) * (v & 0x3FF) for t, v in enumerate(values)) & 0xFFFF_FFFF


def check(response, what):
    if response != OKAY:
        raise SystemExit(f"settle_expect: {what} answered {response}")


def run(case, events=False):
    model = TrgModel(NCOEF, revision=REVISION)
    for j, value in enumerate(COEFFICIENTS):
        check(model.write(COEF_BASE + 4 * j, value), "COEF")
    check(model.write(COMMIT, 1), "COMMIT")
    for c in range(CHANNELS):
        check(model.write(channel_address(c, TRK_INIT), case["trk_init"]), "TRK_INIT")
        check(model.write(channel_address(c, RELEASE), case["release"]), "RELEASE")
        check(model.write(channel_address(c, TRK_CTRL), case["trk_ctrl"]), "TRK_CTRL")
    model.arm()
    values = samples(case)
    for p in range(case["pairs"]):
        model.advance([(values[2 * p], values[2 * p + 1])] * CHANNELS)
        if events:
            ch = model.channels[0]
            if ch.out.start or ch.out.end:
                print(f"// step {ch.out.step}: {'start' if ch.out.start else 'end'}, y {ch.out.y}, thresholds "
                      f"{ch.tile_thresholds}, floor {ch.tracker.floor}, peak {ch.tracker.peak}")
    return model, values


def hex64(value):
    return f"64'h{value >> 48:04X}_{value >> 32 & 0xFFFF:04X}_{value >> 16 & 0xFFFF:04X}_{value & 0xFFFF:04X}"


def hex32(value):
    return f"32'h{value >> 16:04X}_{value & 0xFFFF:04X}"


def expected(name, case, events=False):
    model, values = run(case, events)
    rec_ptr = [model.read(channel_address(c, REC_PTR))[0] for c in range(CHANNELS)]
    thresh = [model.read(channel_address(c, THRESH))[0] for c in range(CHANNELS)]
    rings = [[model.sram[c][s] for s in sorted(model.sram[c])] for c in range(CHANNELS)]
    if len(set(rec_ptr)) != 1 or len(set(thresh)) != 1 or any(r != rings[0] for r in rings):
        raise SystemExit(f"settle_expect: {name}: channels differ")
    if rec_ptr[0] == 0 or rec_ptr[0] >> 8 or len(rings[0]) != rec_ptr[0]:
        raise SystemExit(f"settle_expect: {name}: REC_PTR 0x{rec_ptr[0]:x}, expected records that do not wrap")
    early = [r for r in model.records if r["advance"] < case["tone_first"] + TONE_READ_PAIRS]
    if early:
        raise SystemExit(f"settle_expect: {name}: a record before the tone's reads end, "
                         f"at advance {early[0]['advance']}")
    if len(model.triggers) != 1 or model.triggers[0]["mask"] != 0xF:
        raise SystemExit(f"settle_expect: {name}: {len(model.triggers)} triggers, expected one of mask 1111")
    trigger = model.triggers[0]
    status = model.read(STATUS)[0]
    prefix = name.upper()
    lines = [f"// {name}: {len(rings[0])} record{'s' if len(rings[0]) > 1 else ''} a channel"]
    for slot, record in enumerate(rings[0]):
        lines.append(f"//   slot {slot}: start index {record & 0xFFFF_FFFF} fraction {record >> 32 & 0x3F}, "
                     f"peak {record >> 38 & 0xFFF}, width {record >> 50 & 0x1FFF}, qualified {record >> 63}")
    lines.append(f"localparam logic [31:0] {prefix}_TRK_INIT = {hex32(case['trk_init'])};")
    lines.append(f"localparam logic [31:0] {prefix}_RELEASE = 32'd{case['release']};")
    lines.append(f"localparam logic [31:0] {prefix}_TRK_CTRL = {hex32(case['trk_ctrl'])};")
    for key in ("pairs", "offset", "noise", "tone_first", "tone_pairs", "tone_spacing", "tones"):
        lines.append(f"localparam int {prefix}_{key.upper()} = {case[key]};")
    lines.append(f"localparam logic [31:0] {prefix}_STIMULUS_SUM = {hex32(stimulus_sum(values))};")
    lines.append(f"localparam logic [31:0] {prefix}_REC_PTR = {hex32(rec_ptr[0])};")
    lines.append(f"localparam logic [31:0] {prefix}_THRESH = {hex32(thresh[0])};")
    lines.append(f"localparam logic [63:0] {prefix}_RECORD [{len(rings[0])}] = '{{")
    for i in range(0, len(rings[0]), 4):
        chunk = ", ".join(hex64(r) for r in rings[0][i:i + 4])
        lines.append(f"  {chunk}{',' if i + 4 < len(rings[0]) else ''}")
    lines.append("};")
    lines.append(f"localparam int {prefix}_END_STEP = {trigger['end_step']};")
    lines.append(f"localparam logic [31:0] {prefix}_END_INDEX = 32'd{trigger['index']};")
    lines.append(f"localparam logic [5:0] {prefix}_END_FRACTION = 6'd{trigger['fraction']};")
    lines.append(f"localparam logic [31:0] {prefix}_STATUS = 32'h{status:X};")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--events", action="store_true", help="also list channel 0's starts and ends")
    args = parser.parse_args()
    print("  // The reference model gave these; tb/settle/settle_expect.py prints them")
    print(f"  localparam logic [31:0] NOISE_SEED = {hex32(NOISE_SEED)};")
    print(f"  localparam real AMPLITUDE = {AMPLITUDE:.1f};")
    print(f"  localparam real TONE_STEP = {TONE_STEP};")
    print(f"  localparam int TONE_READ_PAIRS = {TONE_READ_PAIRS};")
    for name in args.case or CASES:
        print()
        print("\n".join("  " + line for line in expected(name, CASES[name], args.events)))


if __name__ == "__main__":
    main()
