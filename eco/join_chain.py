#!/usr/bin/env python3
# Stitched chain table after a scan join
#
# usage: join_chain.py CHAINS.json OUT.json AFTER BEFORE FLOP...
#
# Puts the joined flops between two neighbours of one chain in the table that the stitching wrote, so
# that the shift check holds the traced chains to the new lengths. It fails unless AFTER is followed by
# BEFORE in exactly one chain, or when the chain would pass the limit of 500 flops.

import json
import sys

LIMIT = 500


def main():
    if len(sys.argv) < 6:
        print("join_chain: usage: join_chain.py CHAINS.json OUT.json AFTER BEFORE FLOP...")
        return 1
    source, target, after, before = sys.argv[1:5]
    flops = sys.argv[5:]
    with open(source) as file:
        chains = json.load(file)

    # Find the hop
    hits = []
    for chain in chains:
        names = [cell["instance"] for cell in chain["cells"]]
        for index in range(len(names) - 1):
            if names[index] == after and names[index + 1] == before:
                hits.append((chain, index))
    if len(hits) != 1:
        print(f"join_chain: FAIL, the hop {after} -> {before} is in {len(hits)} chains")
        return 1
    chain, index = hits[0]
    known = {cell["instance"] for entry in chains for cell in entry["cells"]}
    for flop in flops:
        if flop in known:
            print(f"join_chain: FAIL, {flop} is already on a chain")
            return 1

    # Insert the flops and count them
    cells = [{"instance": flop, "kind": "flop", "length": 1, "inverts": True} for flop in flops]
    chain["cells"][index + 1:index + 1] = cells
    chain["length"] += len(flops)
    if chain["length"] > LIMIT:
        print(f"join_chain: FAIL, {chain['name']} would hold {chain['length']} flops, limit {LIMIT}")
        return 1
    with open(target, "w") as file:
        json.dump(chains, file, indent=1)
        file.write("\n")
    print(f"join_chain: {chain['name']} on {chain['clock']}, {chain['length']} flops, "
          f"{len(flops)} joined after {after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
