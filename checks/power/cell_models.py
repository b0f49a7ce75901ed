#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
SUFFIX = "_ASAP7_75t_R"

# Sequential cells are modelled here with nonblocking updates. The kit's
# primitives update in the same region as the clock tree's buffers, so a flop
# clocked a few buffers later would take its neighbour's new value.
SEQUENTIAL = {
    "DFFHQN": "  always @(posedge CLK) QN <= ~D;",
    "DFFHQ": "  always @(posedge CLK) Q <= D;",
    "DFFLQN": "  always @(negedge CLK) QN <= ~D;",
    "DFFLQ": "  always @(negedge CLK) Q <= D;",
    "SDFH": "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
    "SDFL": "  always @(negedge CLK) QN <= ~(SE ? SI : D);",
    "DHL": "  always @(CLK or D) if (CLK) Q <= D;",
    "DLL": "  always @(CLK or D) if (!CLK) Q <= D;",
    "DFFASRHQN": ("  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= 1'b1;\n"
                  "    else if (!SETN) QN <= 1'b0;\n"
                  "    else QN <= ~D;"),
    "ICG": ("  reg enable;\n"
            "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;"),
}


def family(name):
    for key in sorted(SEQUENTIAL, key=len, reverse=True):
        if re.match(key + r"(x|\d)", name):
            return key
    return None


def sequential_model(name, ports, outputs):
    key = family(name)
    if key is None:
        sys.exit(f"cell models: FAIL, no sequential model for {name}")
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        if port in outputs:
            kind = "output" if key == "ICG" else "output reg"
        else:
            kind = "input"
        lines.append(f"  {kind} {port};")
    lines.append(SEQUENTIAL[key])
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's stdcell model folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not any("_SEQ_" in path.name for path in sources) or len(sources) < 5:
        sys.exit(f"cell models: FAIL, expected five model files in {folder}, found {len(sources)}")

    pattern = re.compile(r"^module\s+(\w+)" + SUFFIX + r"\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
    modules = []
    combinational = 0
    sequential = 0
    for path in sources:
        text = path.read_text()
        found = pattern.findall(text)
        if not found:
            sys.exit(f"cell models: FAIL, no module read from {path.name}")
        for base, port_text, body in found:
            ports = [port.strip() for port in port_text.split(",")]
            for threshold in THRESHOLDS:
                name = f"{base}_ASAP7_75t_{threshold}"
                if "_SEQ_" in path.name:
                    outputs = re.findall(r"^\s*output\s+(\w+)", body, re.M)
                    modules.append(sequential_model(name, ports, outputs))
                    sequential += 1
                else:
                    # Drop the timing section, which a zero-delay run ignores
                    logic = re.sub(r"^\s*specify.*?endspecify\s*$", "", body, flags=re.S | re.M)
                    modules.append(f"module {name} ({port_text});{logic}endmodule")
                    combinational += 1

    # Physical cells appear in some netlists without ports
    for base in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        for threshold in THRESHOLDS:
            modules.append(f"module {base}_ASAP7_75t_{threshold};\nendmodule")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(modules) + "\n")
    print(f"cell models: {combinational} combinational and {sequential} sequential models in {out}")


if __name__ == "__main__":
    main()
