#!/usr/bin/env python3
"""Bin cost table"""

import math
import sys

SIZE = 64


def cost(index):
    return math.floor(-256.0 * math.log2((index + 0.5) / SIZE) + 0.5)


COST = [cost(index) for index in range(SIZE)]


def print_table():
    print("index  cost (1/256 bit)")
    for index, value in enumerate(COST):
        print(f"{index:5d}  {value:4d}")


def print_systemverilog():
    width = max(COST).bit_length()
    print("case (index)")
    for index, value in enumerate(COST):
        print(f"  6'd{index}: cost = {width}'d{value};")
    print("endcase")


def main(arguments):
    if arguments == ["--sv"]:
        print_systemverilog()
    elif not arguments:
        print_table()
    else:
        print("usage: cost_table.py [--sv]", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
