#!/usr/bin/env python3
import argparse
import re
import sys

PLAIN_GATE = """    clock_gate second_gate (
      .clk(port_clk),
      .enable(packed_pair.second.valid && write_slot == SLOT_BITS'(i)),
      .test_enable(test_mode),
      .gclk(second_clk)
    );
"""


def gate(clock, indent):
    lines = PLAIN_GATE.replace(".clk(port_clk)", f".clk({clock})").splitlines()
    return "".join(indent + line + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", default="port_ingress_mutant21")
    parser.add_argument("--pair", type=int, default=3)
    parser.add_argument("--plain", action="store_true",
                        help="rename only, so that both copies must agree")
    args = parser.parse_args()

    text = open(args.source).read()

    text, renamed = re.subn(r"^module port_ingress\b", f"module {args.module}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: module header not found in {args.source}")

    if text.count(PLAIN_GATE) != 1:
        sys.exit(f"mutate: second lane clock gate not found exactly once in {args.source}")

    # the chosen pair's second lane takes the inverted port clock
    if not args.plain:
        mutated = (f"    if (i == {args.pair}) begin : g_inverted\n"
                   + gate("~port_clk", "  ")
                   + "    end else begin : g_direct\n"
                   + gate("port_clk", "  ")
                   + "    end\n")
        text = text.replace(PLAIN_GATE, mutated)

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
