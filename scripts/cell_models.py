#!/usr/bin/env python3
"""Zero-delay Verilog models of the ASAP7 cells, from their Liberty functions, for Icarus."""

import argparse
import re
import sys
from pathlib import Path

# The Liberty names only the type of the clock gates and has no physical cells, so both are written here
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
PHYSICAL = re.compile(r"^MACRO\s+((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:L|R|SL))\s*$", re.M)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    """Cells of a Liberty file as groups, with their pins, ff and latch groups and simple attributes."""
    root = Group("library", "")
    stack = [root]
    for line in Path(path).read_text().splitlines():
        line = line.split("/*")[0].strip()
        if line.endswith("{"):
            header = re.match(r"(\w+)\s*\((.*)\)\s*\{$", line)
            group = Group(header.group(1), header.group(2).strip().strip('"')) if header else Group("?", "")
            stack[-1].children.append(group)
            stack.append(group)
        elif line.startswith("}"):
            stack.pop()
        else:
            simple = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", line)
            if simple:
                stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
    if len(stack) != 1:
        raise SystemExit(f"cell_models: unbalanced groups in {path}")
    library = root.children[0]
    return [group for group in library.children if group.kind == "cell"]


def expression(text):
    if re.search(r"[^\w\s!*+^()&|]", text):
        raise ValueError(f"can't translate function {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def edge(clock):
    clock = clock.strip()
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    inverted = re.fullmatch(r"!\s*(\w+)|\(\s*!\s*(\w+)\s*\)", clock)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    raise ValueError(f"can't translate clock {clock}")


def model(cell):
    pins = [child for child in cell.children if child.kind == "pin"]
    inputs = [pin.args for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    if "clock_gating_integrated_cell" in cell.attributes:
        if sorted(inputs) != ["CLK", "ENA", "SE"] or [pin.args for pin in outputs] != ["GCLK"]:
            raise ValueError("clock gate with unexpected pins")
        return CLOCK_GATE.format(name=cell.args)
    lines = [f"module {cell.args} ({', '.join([*(f'input {name}' for name in inputs), *(f'output {pin.args}' for pin in outputs)])});"]
    for state in cell.children:
        if state.kind not in ("ff", "latch"):
            continue
        if any(key in state.attributes for key in ("clear", "preset")):
            raise ValueError("asynchronous clear or preset")
        # the complement variable only where an output reads it, to save the simulator an event a clock
        names = [name.strip() for name in state.args.split(",")]
        functions = " ".join(pin.attributes.get("function", "") for pin in outputs)
        kept = [(name, prefix) for name, prefix in zip(names, ("", "~")) if re.search(rf"\b{name}\b", functions)]
        lines.append(f"  reg {', '.join(name for name, _ in kept)};")
        if state.kind == "ff":
            value = expression(state.attributes["next_state"])
            lines.append(f"  always @({edge(state.attributes['clocked_on'])}) begin")
            lines.extend(f"    {name} <= {prefix}({value});" for name, prefix in kept)
        else:
            value = expression(state.attributes["data_in"])
            lines.append(f"  always @(*) if ({expression(state.attributes['enable'])}) begin")
            lines.extend(f"    {name} = {prefix}({value});" for name, prefix in kept)
        lines.append("  end")
    for pin in outputs:
        if "function" not in pin.attributes:
            raise ValueError(f"output {pin.args} has no function")
        lines.append(f"  assign {pin.args} = {expression(pin.attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the physical cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = {}
    skipped = []
    for path in args.liberty:
        for cell in parse_liberty(path):
            try:
                models[cell.args] = model(cell)
            except (ValueError, KeyError) as problem:
                skipped.append(f"{cell.args} ({problem})")
    for path in args.lef:
        for name in PHYSICAL.findall(Path(path).read_text()):
            models.setdefault(name, f"module {name} ();\nendmodule\n")
    if not models:
        raise SystemExit("cell_models: no cell read")

    Path(args.out).write_text("`timescale 1ns/1ps\n" + "".join(models[name] for name in sorted(models)))
    print(f"cell_models: {len(models)} models in {args.out}")
    # A cell left out here fails the simulation that instantiates it, as a missing module
    for line in skipped:
        print(f"cell_models: no model for {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
