#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
SCAN_CELL = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                index, count, port_in, port_out = (int(field) for field in header.groups())
                if index != port_in or index != port_out:
                    sys.exit(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                if index in chains:
                    sys.exit(f"{path}:{number}: chain {index} is listed twice")
                current = chains[index] = {"count": count, "flops": []}
            elif line.startswith("  ") and current is not None:
                current["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                sys.exit(f"{path}:{number}: line not understood: {line}")
    if not chains:
        sys.exit(f"{path}: no chains")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            sys.exit(f"{path}: chain {index} states {chain['count']} flops and lists {len(chain['flops'])}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")
    return chains


def read_scan_flops(path):
    flops = set()
    with open(path) as netlist:
        for line in netlist:
            cell = SCAN_CELL.match(line)
            if cell:
                flops.add(cell.group(2).lstrip("\\"))
    if not flops:
        sys.exit(f"{path}: no scan flops")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    scan_flops = read_scan_flops(args.netlist)

    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        sys.exit(f"{args.chains}: a flop is listed on more than one chain")
    missing = sorted(set(listed) - scan_flops)
    if missing:
        sys.exit(f"{args.netlist}: {len(missing)} chain flops are no scan flops here, such as {missing[0]}")
    unchained = sorted(scan_flops - set(listed))
    if unchained:
        sys.exit(f"{args.netlist}: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    for index in sorted(chains):
        print(f"+chain{index}_length={chains[index]['count']}")
    print(f"{len(chains)} chains, {len(listed)} flops", file=sys.stderr)


if __name__ == "__main__":
    main()
