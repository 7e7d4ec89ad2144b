#!/usr/bin/env python3
# Scan chain 2 cut and fed from chain 3

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan"))

import scan_netlist  # noqa: E402

BROKEN = 2
DONOR = 3


def reference(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else f"\\{net} "


def main():
    source, target = sys.argv[1:3]
    netlist = scan_netlist.Netlist(source, scan_netlist.kit_ports(os.environ["PDK_ROOT"]))
    chains = scan_netlist.trace_chains(netlist, max(BROKEN, DONOR) + 1)
    for chain in (BROKEN, DONOR):
        if chains[chain].errors or not chains[chain].elements:
            sys.exit(f"scan_broken_chain: chain {chain} is already broken")

    # Feed the middle flop of one chain from the middle flop of the other
    victim = chains[BROKEN].elements[len(chains[BROKEN].elements) // 2]["name"]
    donor = chains[DONOR].elements[len(chains[DONOR].elements) // 2]["name"]
    new_net = netlist.pin(donor, "Q")
    with open(source) as handle:
        text = handle.read()
    head = re.compile(r"^\s*\w+\s+" + re.escape(reference(victim).strip()) + r"\s*\(", re.M).search(text)
    if head is None:
        sys.exit(f"scan_broken_chain: no instance {victim}")
    end = text.index(";", head.end())
    statement, count = re.subn(r"\.SCD\((.*?)\)(?=\s*[,)])", lambda _: f".SCD({reference(new_net)})", text[head.start():end], flags=re.S)
    if count != 1:
        sys.exit(f"scan_broken_chain: {victim} has no single SCD pin")
    with open(target, "w") as handle:
        handle.write(text[:head.start()] + statement + text[end:])
    print(f"scan_broken_chain: {victim} (chain {BROKEN}) now shifts from {donor} (chain {DONOR}) through net {new_net}")


if __name__ == "__main__":
    main()
