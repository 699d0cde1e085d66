#!/usr/bin/env python3
"""Prints the expected values of the directed bench's burst_end case from the reference model.

The stimulus is the bench's: the windowed Hilbert set committed, TRK_INIT, RELEASE and TRK_CTRL
written to every channel, the trigger armed before the first pair, and BURST_PAIRS pairs at full
rate of zeros, a tone of round(400 sin(0.9 n)) from pair LEAD_PAIRS on and zeros again. The bench
reads REC_PTR, THRESH and slot 0 after the stream with valid low, so the model takes exactly
BURST_PAIRS steps. Run: python3 tb/directed/burst_end_expect.py
"""

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from trg_model import (  # noqa: E402
    CHANNELS, COEF_BASE, COMMIT, OKAY, RELEASE, REC_PTR, THRESH, TRK_CTRL, TRK_INIT, TrgModel,
    channel_address)

NCOEF = 8
REVISION = 3
COEFFICIENTS = [1301, 426, 247, 167, 121, 90, 68, 51]
LEAD_PAIRS = 100
TONE_PAIRS = 100
TONE_STEP = 0.9
AMPLITUDE = 400

BURST_TRK_INIT = 0x0190_0000
BURST_RELEASE = 6
BURST_TRK_CTRL = 0x0000_4001
BURST_PAIRS = 2000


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
        raise SystemExit(f"burst_end_expect: {what} answered {response}")


def main():
    model = TrgModel(NCOEF, revision=REVISION)
    for j, value in enumerate(COEFFICIENTS):
        check(model.write(COEF_BASE + 4 * j, value), "COEF")
    check(model.write(COMMIT, 1), "COMMIT")
    for c in range(CHANNELS):
        check(model.write(channel_address(c, TRK_INIT), BURST_TRK_INIT), "TRK_INIT")
        check(model.write(channel_address(c, RELEASE), BURST_RELEASE), "RELEASE")
        check(model.write(channel_address(c, TRK_CTRL), BURST_TRK_CTRL), "TRK_CTRL")
    model.arm()
    for pair in range(BURST_PAIRS):
        model.advance([(tone_sample(pair, 0), tone_sample(pair, 1))] * CHANNELS)

    rec_ptr = [model.read(channel_address(c, REC_PTR))[0] for c in range(CHANNELS)]
    thresh = [model.read(channel_address(c, THRESH))[0] for c in range(CHANNELS)]
    records = [model.sram[c].get(0) for c in range(CHANNELS)]
    if len(set(rec_ptr)) != 1 or len(set(thresh)) != 1 or len(set(records)) != 1:
        raise SystemExit(f"burst_end_expect: channels differ: {rec_ptr} {thresh} {records}")
    if rec_ptr[0] != 1 or records[0] is None:
        raise SystemExit(f"burst_end_expect: REC_PTR {rec_ptr[0]:#x}, expected one record")
    if len(model.triggers) != 1:
        raise SystemExit(f"burst_end_expect: {len(model.triggers)} triggers, expected one")
    trigger = model.triggers[0]
    if trigger["mask"] != 0xF:
        raise SystemExit(f"burst_end_expect: trigger mask {trigger['mask']:04b}, expected 1111")

    record = records[0]
    print(f"// peak {record >> 38 & 0xFFF}, width {record >> 50 & 0x1FFF}, start index "
          f"{record & 0xFFFFFFFF}, start fraction {record >> 32 & 0x3F}, qualified {record >> 63}")
    print(f"localparam logic [63:0] BURST_RECORD = 64'h{record >> 48:04X}_{record >> 32 & 0xFFFF:04X}_"
          f"{record >> 16 & 0xFFFF:04X}_{record & 0xFFFF:04X};")
    print(f"localparam int BURST_END_STEP = {trigger['end_step']};")
    print(f"localparam logic [31:0] BURST_END_INDEX = 32'd{trigger['index']};")
    print(f"localparam logic [5:0] BURST_END_FRACTION = 6'd{trigger['fraction']};")
    print(f"localparam logic [31:0] BURST_THRESH = 32'h{thresh[0] >> 16:04X}_{thresh[0] & 0xFFFF:04X};")


if __name__ == "__main__":
    main()
