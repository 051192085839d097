#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_fault.py  Netlist copy with one scan fault
# ---------------------------------------------------------------------------

"""Netlist copy with one fault on its scan chains, for the self test."""

import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Start and end of the instance statement called name."""
    pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s*\(")
    match = pattern.search(text)
    if match is None:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()]+)\)", text[start:end])
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\((\\\S+ |[^()]+)\)",
                       lambda match: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=["cut", "swap", "clock"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    chains = json.loads(Path(arguments.chains).read_text())["chains"]

    def middle(chain):
        stages = chains[str(chain)]["stages"]
        return stages[len(stages) // 2]

    # Cut: the middle stage of chain 1 loses its scan input
    if arguments.fault == "cut":
        flop = middle(1)
        text = set_pin(text, flop, "SI", "1'b0")
        note = f"{flop}/SI tied low"

    # Swap: the middle stages of chains 2 and 3 trade scan inputs
    elif arguments.fault == "swap":
        first, second = middle(2), middle(3)
        first_net = pin_net(text, first, "SI")
        second_net = pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        note = f"{first}/SI and {second}/SI swapped"

    # Clock: the middle stage of chain 0 moves to the falling edge, which
    # the trace cannot see and the shift must
    else:
        flop = middle(0)
        clock = pin_net(text, flop, "CLK")
        text = set_pin(text, flop, "CLK", "selftest_clock_n")
        header = text.index(");", text.index("module")) + 2
        text = text[:header] + "\n wire selftest_clock_n;" + text[header:]
        inverter = (f" INVx1_ASAP7_75t_L selftest_clock_inverter (.A({clock}),\n"
                    "    .Y(selftest_clock_n));\nendmodule")
        text = text[:text.rindex("endmodule")] + inverter + text[text.rindex("endmodule") + 9:]
        note = f"{flop}/CLK inverted"

    Path(arguments.out).write_text(text)
    print(f"scan fault {arguments.fault}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
