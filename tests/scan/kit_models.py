#!/usr/bin/env python3
"""Kit cell models for every threshold flavour"""

import argparse
import os
import re
import sys

FLAVOURS = ("L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="combined model file to write")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit_models: FLOW_HOME is not set")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")

    # The platform ships RVT models only. The other flavours have the same function, so each
    # module is repeated under their names, after the primitives that the RVT file defines.
    text = []
    copies = []
    count = 0
    for name in MODEL_FILES:
        path = os.path.join(model_dir, name)
        if not os.path.isfile(path):
            sys.exit(f"kit_models: missing {path}")
        with open(path) as handle:
            source = handle.read()
        text.append(f"// {name}\n{source}\n")
        for match in MODULE.finditer(source):
            count += 1
            for flavour in FLAVOURS:
                body = match.group(0).replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{flavour}", 1)
                copies.append("`timescale 1ns/10ps\n`celldefine\n" + body + "\n`endcelldefine\n")
    if count == 0:
        sys.exit("kit_models: no RVT module found")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("".join(text))
        handle.write("".join(copies))
    print(f"kit_models: {count} cells in {len(FLAVOURS) + 1} flavours written to {args.out}")


if __name__ == "__main__":
    main()
