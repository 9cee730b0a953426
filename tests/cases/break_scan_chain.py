#!/usr/bin/env python3
"""Writes a copy of a scan netlist with one chain broken, which tests/scan_shift.py must fail."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import netlist  # noqa: E402
from scan_shift import read_chains  # noqa: E402

KINDS = {
    "cut": "the middle flop of chain 3 loses its scan input",
    "swap": "two neighbouring flops of chain 2 trade places",
    "lockup": "the first lockup latch is taken out of its chain",
}


def flops_of(chain):
    return [name for kind, name, _ in chain["elements"] if kind == "flop"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=sorted(KINDS), required=True,
                        help="; ".join(f"{kind}: {meaning}" for kind, meaning in KINDS.items()))
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    top = next(iter(netlist.parse(text).values()))
    chains, _ = read_chains(arguments.chains)
    edits = []

    def net_text(instance, pin):
        start, end = top.instances[instance].spans[pin]
        value = text[start:end]
        return value + " " if value.startswith("\\") else value

    def connect(instance, pin, new_text):
        edits.append((*top.instances[instance].spans[pin], new_text))

    if arguments.kind == "cut":
        flops = flops_of(chains[3])
        victim = flops[len(flops) // 2]
        connect(victim, "SCD", "")
        print(f"chain 3: {victim}/SCD left open")

    elif arguments.kind == "swap":
        flops = flops_of(chains[2])
        middle = len(flops) // 2
        for start in range(middle, len(flops) - 3):
            first, second, third, fourth = flops[start:start + 4]
            pins = [top.instances[name].pins for name in (first, second, third, fourth)]
            if all(pins[index + 1].get("SCD") == pins[index].get("Q") for index in range(3)):
                break
        else:
            sys.exit("no four directly linked flops in chain 2")
        connect(third, "SCD", net_text(first, "Q"))
        connect(second, "SCD", net_text(third, "Q"))
        connect(fourth, "SCD", net_text(second, "Q"))
        print(f"chain 2: {second} and {third} trade places")

    else:
        for chain in chains:
            elements = chain["elements"]
            kinds = [kind for kind, _, _ in elements]
            if "lockup" in kinds:
                position = kinds.index("lockup")
                latch = elements[position][1]
                follower = elements[position + 1][1]
                connect(follower, "SCD", net_text(latch, "D"))
                connect(latch, "D", "")
                print(f"chain {chain['index']}: lockup {latch} taken out, {follower} takes its input")
                break
        else:
            sys.exit("no lockup latch to bypass")

    for start, end, new_text in sorted(edits, reverse=True):
        text = text[:start] + new_text + text[end:]
    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
