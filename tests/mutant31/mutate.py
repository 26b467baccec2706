#!/usr/bin/env python3
import argparse
import re
import sys

LAST_WORD = "        if (write_word == 5'(CELL_WORDS - 1)) begin\n"
STUCK = "        if (1'b1) begin\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", default="user_fifo_mutant31")
    parser.add_argument("--plain", action="store_true",
                        help="rename only, so that both copies must agree")
    args = parser.parse_args()

    text = open(args.source).read()

    text, renamed = re.subn(r"^module user_fifo\b", f"module {args.module}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: module header not found in {args.source}")

    if text.count(LAST_WORD) != 1:
        sys.exit(f"mutate: last word compare of the hand-off not found exactly once in {args.source}")

    # every hand-off word counts as the last one
    if not args.plain:
        text = text.replace(LAST_WORD, STUCK)

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
