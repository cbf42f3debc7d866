#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Run-time copies of the kit's cell models for netlists
# ==============================================================================

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# empty.v holds the physical cells (taps, fillers, decaps) as empty modules.

# Flops and latches whose output is delayed. Clock gates are left alone.
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def delay_outputs(text, delay_ns):
    """Adds a transport delay to the output buffer of every flop and latch."""
    blocks = re.split(r"(?m)^(?=module )", text)
    changed = 0
    for index, block in enumerate(blocks):
        match = re.match(r"module (\w+)", block)
        if not match or not STORAGE.match(match.group(1)):
            continue
        block, count = re.subn(r"(?m)^(\s*)buf \((QN?|Q), ", rf"\1buf #({delay_ns}) (\2, ", block)
        changed += count
        blocks[index] = block
    return "".join(blocks), changed


def main():
    parser = argparse.ArgumentParser(description="kit cell models for the three thresholds")
    parser.add_argument("output", help="folder for the copies and their file list")
    parser.add_argument("--output-delay-ns", type=float, default=0.0)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        print("cell_models: FLOW_HOME is not set", file=sys.stderr)
        sys.exit(1)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(args.output, exist_ok=True)

    written = []
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        with open(path) as handle:
            text = handle.read()
        if "_SEQ_" in name and args.output_delay_ns > 0:
            text, changed = delay_outputs(text, args.output_delay_ns)
            if changed == 0:
                print(f"cell_models: no flop output found in {name}", file=sys.stderr)
                sys.exit(1)

        # The LVT and SLVT copies rename every module and leave out the
        # primitives, which the RVT copy already defines.
        for suffix in ("R", "L", "SL"):
            copy = text
            if suffix != "R":
                copy = re.sub(r"(?ms)^primitive .*?^endprimitive\s*$", "", copy)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", copy)
            if "_RVT_" in name:
                copy_name = name.replace("_RVT_", f"_{suffix}_")
            else:
                copy_name = name.replace(".v", f"_{suffix}.v")
            target = os.path.abspath(os.path.join(args.output, copy_name))
            with open(target, "w") as handle:
                handle.write(copy)
            written.append(target)

    with open(os.path.join(args.output, "cells.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
