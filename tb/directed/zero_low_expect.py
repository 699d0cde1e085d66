#!/usr/bin/env python3
"""Prints the expected values of the directed bench's zero_low case from the reference model.

The stimulus is the bench's: the windowed Hilbert set committed, TRK_INIT, RELEASE, TRK_FRAC and
TRK_CTRL written to every channel with TRK_EN 0, FLOOR_INIT 0 and FRAC_LOW 0, the trigger armed
before the first pair, and ZERO_LOW_PAIRS pairs at full rate of zeros, a tone of
round(400 sin(0.9 n)) from pair LEAD_PAIRS on and zeros again, the same on every channel, with no
register write after the first pair. The bench reads REC_PTR, THRESH and slot 0 after the stream
with valid low, so the model takes exactly ZERO_LOW_PAIRS steps. The script checks that the low
threshold is 0 at every step of the burst, so that only y = 0 can end it.
Run: python3 tb/directed/zero_low_expect.py
"""

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from trg_model import (  # noqa: E402
    CHANNELS, COEF_BASE, COMMIT, OKAY, RELEASE, REC_PTR, STATUS, THRESH, TRK_CTRL, TRK_FRAC, TRK_INIT,
    TrgModel, channel_address)

NCOEF = 8
REVISION = 3
COEFFICIENTS = [1301, 426, 247, 167, 121, 90, 68, 51]
LEAD_PAIRS = 100
TONE_PAIRS = 100
TONE_STEP = 0.9
AMPLITUDE = 400

# PEAK_INIT 400 and FLOOR_INIT 0; FRAC_LOW 0 and FRAC_HIGH 128; KMAX 4, KMIN 0 and TRK_EN 0
ZERO_LOW_TRK_INIT = 0x0190_0000
ZERO_LOW_RELEASE = 6
ZERO_LOW_TRK_FRAC = 0x0000_0080
ZERO_LOW_TRK_CTRL = 0x0000_4000
ZERO_LOW_PAIRS = 1000


def sv_round(value):
    """int'() of a real in SystemVerilog: to the nearest, halves away from zero."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def tone_sample(pair, half):
    if pair < LEAD_PAIRS or pair >= LEAD_PAIRS + TONE_PAIRS:
        return 0
    n = 2 * (pair - LEAD_PAIRS) + half
    return sv_round(AMPLITUDE * math.sin(TONE_STEP * n))


def check(response, what):
    if response != OKAY:
        raise SystemExit(f"zero_low_expect: {what} answered {response}")


def hex32(value):
    return f"32'h{value >> 16:04X}_{value & 0xFFFF:04X}"


def main():
    if ZERO_LOW_TRK_CTRL & 1 or ZERO_LOW_TRK_INIT & 0xFFF or ZERO_LOW_TRK_FRAC >> 8 & 0xFF:
        raise SystemExit("zero_low_expect: the settings must have TRK_EN 0, FLOOR_INIT 0 and FRAC_LOW 0")
    model = TrgModel(NCOEF, revision=REVISION)
    for j, value in enumerate(COEFFICIENTS):
        check(model.write(COEF_BASE + 4 * j, value), "COEF")
    check(model.write(COMMIT, 1), "COMMIT")
    for c in range(CHANNELS):
        check(model.write(channel_address(c, TRK_INIT), ZERO_LOW_TRK_INIT), "TRK_INIT")
        check(model.write(channel_address(c, RELEASE), ZERO_LOW_RELEASE), "RELEASE")
        check(model.write(channel_address(c, TRK_FRAC), ZERO_LOW_TRK_FRAC), "TRK_FRAC")
        check(model.write(channel_address(c, TRK_CTRL), ZERO_LOW_TRK_CTRL), "TRK_CTRL")
    model.arm()

    # The thresholds of each step of channel 0's burst, from its start step to its end step
    in_burst = False
    burst_thresholds = []
    before_end = None
    end_y = None
    step_thresholds = model.channels[0].tile_thresholds
    for pair in range(ZERO_LOW_PAIRS):
        previous_y = model.channels[0].out.y
        model.advance([(tone_sample(pair, 0), tone_sample(pair, 1))] * CHANNELS)
        ch = model.channels[0]
        if ch.out.start:
            in_burst = True
        if in_burst:
            # The hysteresis of this step took the tile thresholds as they were before the advance
            burst_thresholds.append(step_thresholds)
        if ch.out.end:
            in_burst = False
            before_end = previous_y
            end_y = ch.out.y
        step_thresholds = ch.tile_thresholds

    rec_ptr = [model.read(channel_address(c, REC_PTR))[0] for c in range(CHANNELS)]
    thresh = [model.read(channel_address(c, THRESH))[0] for c in range(CHANNELS)]
    records = [model.sram[c].get(0) for c in range(CHANNELS)]
    if len(set(rec_ptr)) != 1 or len(set(thresh)) != 1 or len(set(records)) != 1:
        raise SystemExit(f"zero_low_expect: channels differ: {rec_ptr} {thresh} {records}")
    if rec_ptr[0] != 1 or records[0] is None:
        raise SystemExit(f"zero_low_expect: REC_PTR {rec_ptr[0]:#x}, expected one record")
    if in_burst or before_end is None or not burst_thresholds:
        raise SystemExit("zero_low_expect: channel 0's burst has not ended in the stream")
    if any(low != 0 for _, low in burst_thresholds):
        raise SystemExit("zero_low_expect: the low threshold is not 0 through the burst")
    if end_y != 0:
        raise SystemExit(f"zero_low_expect: the burst ends at y {end_y}, expected 0")
    if len(model.triggers) != 1:
        raise SystemExit(f"zero_low_expect: {len(model.triggers)} triggers, expected one")
    trigger = model.triggers[0]
    if trigger["mask"] != 0xF:
        raise SystemExit(f"zero_low_expect: trigger mask {trigger['mask']:04b}, expected 1111")
    highs = sorted({high for high, _ in burst_thresholds})
    status = model.read(STATUS)[0]

    record = records[0]
    print("// The reference model gave these for the zero_low stimulus, the same in every channel;")
    print("// tb/directed/zero_low_expect.py prints them")
    print(f"// peak {record >> 38 & 0xFFF}, width {record >> 50 & 0x1FFF}, start index "
          f"{record & 0xFFFFFFFF}, start fraction {record >> 32 & 0x3F}, qualified {record >> 63}")
    print(f"// high threshold {', '.join(map(str, highs))} and low threshold 0 through the burst, "
          f"y {before_end} at the step before the end step and 0 at it")
    print(f"localparam logic [31:0] ZERO_LOW_TRK_INIT = {hex32(ZERO_LOW_TRK_INIT)};")
    print(f"localparam logic [31:0] ZERO_LOW_RELEASE = 32'd{ZERO_LOW_RELEASE};")
    print(f"localparam logic [31:0] ZERO_LOW_TRK_FRAC = {hex32(ZERO_LOW_TRK_FRAC)};")
    print(f"localparam logic [31:0] ZERO_LOW_TRK_CTRL = {hex32(ZERO_LOW_TRK_CTRL)};")
    print(f"localparam int ZERO_LOW_PAIRS = {ZERO_LOW_PAIRS};")
    print(f"localparam logic [63:0] ZERO_LOW_RECORD = 64'h{record >> 48:04X}_{record >> 32 & 0xFFFF:04X}_"
          f"{record >> 16 & 0xFFFF:04X}_{record & 0xFFFF:04X};")
    print(f"localparam int ZERO_LOW_END_STEP = {trigger['end_step']};")
    print(f"localparam logic [31:0] ZERO_LOW_END_INDEX = 32'd{trigger['index']};")
    print(f"localparam logic [5:0] ZERO_LOW_END_FRACTION = 6'd{trigger['fraction']};")
    print(f"localparam logic [31:0] ZERO_LOW_THRESH = {hex32(thresh[0])};")
    print(f"localparam logic [31:0] ZERO_LOW_STATUS = 32'h{status:X};")


if __name__ == "__main__":
    main()
