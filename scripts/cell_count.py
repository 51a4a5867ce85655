#!/usr/bin/env python3
"""Cell counts and SLVT share of a flat ASAP7 netlist or DEF."""

import argparse
import collections
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB\d)")
TIES = re.compile(r"^TIE(HI|LO)")
REGISTERS = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^fakeram")
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def fail(message):
    print(f"cell_count: FAIL: {message}")
    sys.exit(1)


def verilog_masters(path, top):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S))
    if top not in modules:
        fail(f"{path} has no module {top}")
    statements = modules[top].split(";")[1:]
    masters = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement.strip(), re.S)
        if not match:
            fail(f"{path}: can't read the statement '{' '.join(words)[:80]}'")
        master = match.group(1)
        if master in modules:
            fail(f"{path}: {top} instantiates the module {master}; a flat netlist is needed")
        masters.append(master)
    return masters


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                if len(masters) != expected:
                    fail(f"{path}: COMPONENTS announces {expected} and holds {len(masters)}")
                return masters
            if inside and words[0] == "-":
                masters.append(words[2])
    fail(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", default="sob")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    print(f"cell_count: reading {args.design}")
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    else:
        masters = verilog_masters(args.design, args.top)
    if not masters:
        fail(f"{args.design} holds no cell")

    # Sort the cells
    kinds = collections.Counter()
    flavours = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            kinds["physical"] += 1
            continue
        if MACROS.match(master):
            kinds["macros"] += 1
            continue
        flavour = next((name for suffix, name in FLAVOURS.items() if master.endswith(suffix)), None)
        if flavour is None:
            fail(f"{master} is neither an ASAP7 cell nor a known macro")
        flavours[flavour] += 1
        kinds["cells"] += 1
        if BUFFERS.match(master):
            kinds["buffers"] += 1
        elif TIES.match(master):
            kinds["ties"] += 1
        else:
            kinds["logic"] += 1
            if REGISTERS.match(master):
                kinds["registers"] += 1

    # Report
    cells = kinds["cells"]
    slvt_pct = 100.0 * flavours["SLVT"] / cells
    print(f"cells           {cells:8d}   standard cells, macros and physical cells aside")
    print(f"logic cells     {kinds['logic']:8d}   buffers ({kinds['buffers']}) and ties ({kinds['ties']}) aside")
    print(f"registers       {kinds['registers']:8d}")
    print(f"macros          {kinds['macros']:8d}")
    print(f"physical cells  {kinds['physical']:8d}   taps, fill and decap")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:<15} {flavours[flavour]:8d}   {100.0 * flavours[flavour] / cells:5.1f}% of cells")

    if slvt_pct > args.max_slvt_pct:
        fail(f"SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct:g}%")
    print(f"cell_count: PASS: SLVT share {slvt_pct:.1f}% (at most {args.max_slvt_pct:g}%)")


if __name__ == "__main__":
    main()
