#!/usr/bin/env python3
"""Probe include of the power-up bench, for the RTL or a pair of netlists."""

import argparse
import re
import sys

# Probes that are not per channel: name, RTL path, register, width
GLOBAL = [
    ("divider", "u_clock_div.divider_q", "u_clock_div/divider_q", 1),
    ("core_stage1", "u_core_reset_sync.stage1_n", "u_core_reset_sync/stage1_n", 1),
    ("core_stage2", "u_core_reset_sync.stage2_n", "u_core_reset_sync/stage2_n", 1),
    ("axi_stage1", "u_axi_reset_sync.stage1_n", "u_axi_reset_sync/stage1_n", 1),
    ("axi_stage2", "u_axi_reset_sync.stage2_n", "u_axi_reset_sync/stage2_n", 1),
    ("core_ready", "u_reset_release.core_ready", "u_reset_release/core_ready", 1),
    ("core_in_reset", "u_axi_slave.core_in_reset", "u_axi_slave/core_in_reset", 1),
    ("ch_en", "u_register_file.ch_en", "u_register_file/ch_en", 4),
    ("slave_state", "u_axi_slave.state_q", "u_axi_slave/state_q", 4),
    ("mbist_start", "u_axi_slave.mbist_start", "u_axi_slave/mbist_start", 1),
    ("commit_start", "u_axi_slave.commit_start", "u_axi_slave/commit_start", 1),
    ("mbist_start_q", "u_mbist.start_q", "u_mbist/start_q", 1),
    ("mbist_busy", "u_mbist.busy", "u_mbist/busy", 1),
    ("coef_load", "u_commit_pipe.coef_load", "u_commit_pipe/coef_load", 4),
]

# Settings of the register file, one field a channel: name, width
SETTINGS = [
    ("written", "settings_written", 1),
    ("deskew", "deskew", 5),
    ("release_shift", "release_shift", 4),
    ("trk_en", "trk_en", 1),
    ("kmin", "kmin", 4),
    ("kmax", "kmax", 4),
    ("floor_init", "floor_init", 12),
    ("peak_init", "peak_init", 12),
    ("frac_high", "frac_high", 8),
    ("frac_low", "frac_low", 8),
    ("timeout", "timeout", 16),
    ("wmin", "wmin", 16),
    ("wmax", "wmax", 16),
    ("gmin", "gmin", 16),
    ("gmax", "gmax", 16),
]

# Spine registers of channel c: name, unit, register, width
SPINE = [
    ("kmin_q", "u_tracker", "kmin_q", 4),
    ("kmax_q", "u_tracker", "kmax_q", 4),
    ("frac_high_q", "u_tracker", "frac_high_q", 8),
    ("frac_low_q", "u_tracker", "frac_low_q", 8),
    ("timeout_q", "u_tracker", "timeout_q", 16),
    ("floor_q", "u_tracker", "floor_q", 20),
    ("peak_q", "u_tracker", "peak_q", 20),
    ("count_q", "u_tracker", "count_q", 16),
    ("interval_q", "u_tracker", "interval_q", 16),
    ("thr_high", "u_tracker", "thr_high", 12),
    ("thr_low", "u_tracker", "thr_low", 12),
    ("wmin_q", "u_qualifier", "wmin_q", 16),
    ("wmax_q", "u_qualifier", "wmax_q", 16),
    ("gmin_q", "u_qualifier", "gmin_q", 16),
    ("gmax_q", "u_qualifier", "gmax_q", 16),
    ("width", "u_qualifier", "width", 16),
    ("gap_count_q", "u_qualifier", "gap_count_q", 16),
    ("burst_gap_q", "u_qualifier", "burst_gap_q", 16),
    ("end_step", "u_qualifier", "end_step", 1),
    ("tap_q", "u_deskew", "tap_q", 5),
    ("record_pointer", "u_record_writer", "record_pointer", 8),
    ("pending_q", "u_record_writer", "pending_q", 1),
    ("start_frac_held_q", "u_record_writer", "start_frac_held_q", 1),
    ("dropped_q", "u_record_writer", "dropped_q", 1),
    ("write_q", "u_record_writer", "write_q", 1),
]

# Tile registers of channel c: name, register, width
TILE = [
    ("advance", "advance", 1),
    ("release_q", "u_follower/release_q", 4),
    ("state", "u_follower/state", 21),
    ("high", "u_hysteresis/high", 12),
    ("low", "u_hysteresis/low", 12),
    ("env_y", "u_hysteresis/env_y", 12),
    ("burst", "u_hysteresis/burst", 1),
    ("ev_start", "u_hysteresis/ev_start", 1),
    ("ev_end", "u_hysteresis/ev_end", 1),
]

INSTANCE = re.compile(r"^\s*sg13g2_\w+\s+\\(\S+)\s")


def flops(path):
    """Register instances of a flat netlist: register bit -> reset value or None."""
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or "$_" not in match.group(1):
                continue
            register, kind = match.group(1).split("$_", 1)
            fields = kind.strip("_").split("_")
            reset = None
            if len(fields) > 1 and re.fullmatch(r"[PN][PN][01]P?", fields[1]):
                reset = fields[1][2]
            found[register] = (match.group(1), reset)
    return found


def declare(out, name, width, count):
    if count:
        out.append(f"wire [{width - 1}:0] probe_{name} [{count}];")
        out.append(f"logic [{width - 1}:0] probe_{name}_mask [{count}];")
    else:
        out.append(f"wire [{width - 1}:0] probe_{name};")
        out.append(f"logic [{width - 1}:0] probe_{name}_mask;")


def netlist_bits(table, scope, register, width, base, missing):
    """Expression and mask of one field; a register with reset value 1 is
    held inverted by the kit's clear-only flops."""
    bits = []
    mask = []
    for bit in range(base + width - 1, base - 1, -1):
        names = [f"{register}[{bit}]"] + ([register] if width == 1 and base == 0 else [])
        hit = next((table[name] for name in names if name in table), None)
        if hit is None:
            bits.append("1'b0")
            mask.append("0")
            missing.append(f"{scope}{register}[{bit}]")
            continue
        instance, reset = hit
        reference = f"dut.{scope}\\{instance} .Q"
        bits.append(f"~{reference}" if reset == "1" else reference)
        mask.append("1")
    return "{" + ", ".join(bits) + "}", f"{width}'b" + "".join(mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--top")
    parser.add_argument("--tile")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if not args.rtl and not (args.top and args.tile):
        parser.error("give --rtl or both --top and --tile")

    out = [f"// Generated by tb/powerup_analysis/powerup_probes.py for "
           f"{'the RTL' if args.rtl else args.top + ' and ' + args.tile}; do not edit."]
    body = []
    missing = []
    top = {} if args.rtl else flops(args.top)
    tile = {} if args.rtl else flops(args.tile)

    for name, path, register, width in GLOBAL:
        declare(out, name, width, 0)
        if args.rtl:
            body.append(f"assign probe_{name} = dut.{path};")
            body.append(f"initial probe_{name}_mask = '1;")
        else:
            expression, mask = netlist_bits(top, "", register, width, 0, missing)
            body.append(f"assign probe_{name} = {expression};")
            body.append(f"initial probe_{name}_mask = {mask};")

    groups = [(name, width, "setting", register) for name, register, width in SETTINGS]
    groups += [(name, width, "spine", (unit, register)) for name, unit, register, width in SPINE]
    groups += [(name, width, "tile", register) for name, register, width in TILE]
    for name, width, kind, where in groups:
        declare(out, name, width, 4)
        for channel in range(4):
            if args.rtl:
                if kind == "setting":
                    path = f"u_register_file.{where}[{channel}]"
                elif kind == "spine":
                    path = f"u_spine{channel}.{where[0]}.{where[1]}"
                else:
                    path = f"u_channel{channel}.{where.replace('/', '.')}"
                body.append(f"assign probe_{name}[{channel}] = dut.{path};")
                body.append(f"initial probe_{name}_mask[{channel}] = '1;")
                continue
            if kind == "setting":
                expression, mask = netlist_bits(top, "", f"u_register_file/{where}", width, width * channel, missing)
            elif kind == "spine":
                expression, mask = netlist_bits(top, "", f"u_spine{channel}/{where[0]}/{where[1]}", width, 0, missing)
            else:
                expression, mask = netlist_bits(tile, f"u_channel{channel}.", where, width, 0, missing)
            body.append(f"assign probe_{name}[{channel}] = {expression};")
            body.append(f"initial probe_{name}_mask[{channel}] = {mask};")

    out.append(f"localparam string PROBE_VIEW = \"{'rtl' if args.rtl else 'netlist'}\";")
    out.append(f"localparam int PROBE_MISSING = {len(missing)};")
    if missing:
        out.append("// Bits with no register in the netlist (read as 0, masked):")
        out.extend(f"//   {name}" for name in missing)
    out.extend(body)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {len(body) // 2} probes, {len(missing)} bits not in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
