#!/usr/bin/env python3
"""Equivalence of one surviving mutant of the collar's range compare

The sign-off's mutant check draws bit 2 of the broadcast address stuck at 0 in the range
compare of a 64-deep collar, and leaves it a survivor. This script reads the compare and the
address width from the RTL and evaluates it for every broadcast address, with and without
the bit held, and fails if any address decides differently.

usage: mutant_range_compare.py [--bit N] [--depth D]
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bit", type=int, default=2)
parser.add_argument("--depth", type=int, default=64)
arguments = parser.parse_args()

# Read the compare and the address width
collar = open("rtl/lsc_mem_collar.sv").read()
if not re.search(r"assign command_in_range = \(int'\(command\[BIST_ADDR_W-1:0\]\) < DEPTH\);", collar):
    sys.exit("mutant_range_compare: FAIL, the range compare in rtl/lsc_mem_collar.sv is not the one checked here")
match = re.search(r"parameter int BIST_ADDR_W = (\d+);", open("rtl/lsc_pkg.sv").read())
if not match:
    sys.exit("mutant_range_compare: FAIL, no BIST_ADDR_W in rtl/lsc_pkg.sv")
width = int(match.group(1))
print(f"mutant_range_compare: {1 << width} addresses of {width} bits, depth {arguments.depth}, bit {arguments.bit} held at 0")

# Compare every address with the bit held
differing = [address for address in range(1 << width)
             if (address < arguments.depth) != ((address & ~(1 << arguments.bit)) < arguments.depth)]
if differing:
    print(f"mutant_range_compare: FAIL, {len(differing)} addresses decide differently, first {differing[0]}")
    sys.exit(1)
print("mutant_range_compare: PASS, the mutant changes the compare for no address")
