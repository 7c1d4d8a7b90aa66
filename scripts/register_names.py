#!/usr/bin/env python3
"""Gives the flip-flops of widened memories their RTL names.

Yosys's opt_mem_widen joins the words of a small memory (an unpacked array
of the RTL) into wider words before memory_map turns them into flip-flops.
The flip-flops then carry the wide word's index: on run att12 the window
side's slot_tag (8 words of 4 bits in the RTL) became 2 words of 16 bits,
so the flip-flop slot_tag[1][0] holds bit 0 of RTL word 4, while the RTL's
slot_tag[1][0] is bit 0 of word 1. Sign-off's rtl check pairs registers by
name and failed on these.

A widened word w of F RTL words of W bits holds RTL word w * F + k in its
bits k * W to k * W + W - 1 (opt_mem_widen's order). This script renames
every such flip-flop of the given memories in a Verilog netlist to
MEM[w * F + b / W][b % W], writes the renamed netlist and a map of old to
new instance names for the layout's database (flow/register_names.tcl).

    register_names.py --memory u_side.slot_tag:4 --memory u_side.search_match:8 \
        IN.v OUT.v MAP.txt

A memory that matches no flip-flop, a word that is not a whole number of
RTL words, a missing bit or a new name that is taken already is an error.
"""

import argparse
import re
import sys

# An escaped identifier of a memory flip-flop: \PATH.MEM[word][bit]$SUFFIX
FLOP = re.compile(r"\\(?P<mem>\S+?)\[(?P<word>\d+)\]\[(?P<bit>\d+)\](?P<suffix>\$_[A-Z0-9_]*DFF[A-Z0-9_]*)(?=\s)")
ESCAPED = re.compile(r"\\(\S+)(?=\s)")


def fail(message):
    print(f"register_names: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--memory", action="append", required=True,
                        help="SUFFIX:WIDTH, the end of a memory's name and its RTL word width")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("map")
    args = parser.parse_args()

    memories = {}
    for item in args.memory:
        match = re.fullmatch(r"(\S+):(\d+)", item)
        if not match or int(match.group(2)) < 1:
            fail(f"--memory {item} is not SUFFIX:WIDTH")
        memories[match.group(1)] = int(match.group(2))

    with open(args.netlist) as handle:
        text = handle.read()

    # Flip-flops of each memory instance: path -> {(word, bit): old name}
    found = {}
    for match in FLOP.finditer(text):
        mem = match.group("mem")
        suffix = [s for s in memories if mem == s or mem.endswith("." + s)]
        if not suffix:
            continue
        found.setdefault(mem, {"width": memories[suffix[0]], "bits": {}, "suffix": suffix[0]})
        found[mem]["bits"][(int(match.group("word")), int(match.group("bit")))] = match.group(0)[1:]

    for suffix in memories:
        if not any(entry["suffix"] == suffix for entry in found.values()):
            fail(f"memory {suffix} matches no flip-flop in {args.netlist}")

    names = set(ESCAPED.findall(text))
    rename = {}
    for mem, entry in sorted(found.items()):
        width = entry["width"]
        bits = entry["bits"]
        words = 1 + max(w for w, _ in bits)
        wide = 1 + max(b for _, b in bits)
        if wide % width:
            fail(f"{mem}: words of {wide} bits are not whole RTL words of {width}")
        factor = wide // width
        for w in range(words):
            for b in range(wide):
                if (w, b) not in bits:
                    fail(f"{mem}: no flip-flop for word {w} bit {b}")
        for (w, b), old in sorted(bits.items()):
            suffix = old[old.index("$_"):]
            new = f"{mem}[{w * factor + b // width}][{b % width}]{suffix}"
            rename[old] = new
        print(f"register_names: {mem}: {words} words of {wide} bits -> "
              f"{words * factor} RTL words of {width} bits")

    taken = (names - set(rename)) & set(rename.values())
    if taken:
        fail(f"new names already in the netlist: {', '.join(sorted(taken)[:5])}")

    def replace(match):
        name = match.group(1)
        return "\\" + rename.get(name, name)

    out = ESCAPED.sub(replace, text)
    with open(args.out, "w") as handle:
        handle.write(out)
    with open(args.map, "w") as handle:
        for old, new in sorted(rename.items()):
            handle.write(f"{old} {new}\n")
    print(f"register_names: {len(rename)} flip-flops renamed")


if __name__ == "__main__":
    main()
