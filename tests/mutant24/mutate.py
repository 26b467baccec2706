#!/usr/bin/env python3
import argparse
import re
import sys

PLAIN_PIN = "    .A_REN(!write),\n"
MUTATED_PIN = "    .A_REN(1'b1),\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", default="sram_512x64_mutant24")
    parser.add_argument("--plain", action="store_true",
                        help="rename only, so that both copies must agree")
    args = parser.parse_args()

    text = open(args.source).read()

    text, renamed = re.subn(r"^module sram_512x64\b", f"module {args.module}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: module header not found in {args.source}")

    if text.count(PLAIN_PIN) != 1:
        sys.exit(f"mutate: read enable A_REN not found exactly once in {args.source}")

    # the macro also reads on a write, which passes the written word to its output
    if not args.plain:
        text = text.replace(PLAIN_PIN, MUTATED_PIN)

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
