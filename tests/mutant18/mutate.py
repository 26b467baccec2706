#!/usr/bin/env python3
import argparse
import re
import sys

ENABLE_ON_CLEAR = """        ENABLE_ON: begin
          if (guard_done) begin
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            state <= MARCH;
          end
        end
"""

# the state compare that selects the clear in the address logic sees bit 1 as 1
MUTATED_CLEAR = """        ENABLE_ON: begin
          if (guard_done) begin
            element <= '0;
            phase <= 1'b0;
            if ({state[3:2], 1'b1, state[0]} == ENABLE_ON) begin
              address <= '0;
            end
            state <= MARCH;
          end
        end
"""

RESET_ADDRESS = """      phase <= 1'b0;
      address <= '0;
      mbist <= '0;
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", default="mbist_sequencer_mutant18")
    parser.add_argument("--plain", action="store_true",
                        help="rename only, so that both copies must agree")
    parser.add_argument("--stronger", type=int, metavar="ADDRESS",
                        help="also reset the march address to ADDRESS, so that the copies must differ")
    args = parser.parse_args()

    text = open(args.source).read()

    text, renamed = re.subn(r"^module mbist_sequencer\b", f"module {args.module}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: module header not found in {args.source}")

    if text.count(ENABLE_ON_CLEAR) != 1:
        sys.exit(f"mutate: address clear of the ENABLE_ON state not found exactly once in {args.source}")
    if text.count(RESET_ADDRESS) != 1:
        sys.exit(f"mutate: reset of the march address not found exactly once in {args.source}")

    if not args.plain:
        text = text.replace(ENABLE_ON_CLEAR, MUTATED_CLEAR)

    if args.stronger is not None:
        if args.plain or not 0 < args.stronger < 512:
            sys.exit("mutate: --stronger takes an address from 1 to 511 and the mutation")
        text = text.replace(RESET_ADDRESS, RESET_ADDRESS.replace("address <= '0;", f"address <= 9'd{args.stronger};"))

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
