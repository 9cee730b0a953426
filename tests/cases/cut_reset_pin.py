#!/usr/bin/env python3
"""Writes a copy of a netlist in which the register behind axi_bvalid has its reset pin cut, which tests/xcheck/reset_x.sh must fail."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import netlist  # noqa: E402

OUTPUT = "axi_bvalid"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    library = netlist.Library()
    for path in arguments.models:
        library.read_models(path.read_text())
    text = arguments.netlist.read_text()
    top = next(iter(netlist.parse(text).values()))
    connectivity = netlist.Connectivity(top, library)

    # Nearest register with a driven reset pin, searched back from the output
    pending = [OUTPUT]
    seen = set()
    victim = None
    while pending and victim is None:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        driver = connectivity.source(net)
        if driver is None or driver[0] == "port":
            continue
        instance = top.instances[driver[0]]
        reset = instance.pins.get("RESET_B")
        if reset is not None:
            source = connectivity.source(reset)
            if source is not None and source[0] != "port" and "tie" not in top.instances[source[0]].cell:
                victim = instance
                break
        pending += [net for pin, net in instance.pins.items() if pin in library.inputs[instance.cell]]
    if victim is None:
        sys.exit(f"no register with a reset behind {OUTPUT}")

    start, end = victim.spans["RESET_B"]
    arguments.out.write_text(text[:start] + text[end:])
    print(f"{victim.name}/RESET_B left open, behind {OUTPUT}")


if __name__ == "__main__":
    main()
