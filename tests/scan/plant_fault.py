# ============================================================================
# plant_fault.py
# Breaks one scan chain in a copy of a netlist
# ============================================================================

# Deliberate test fault for the shift test. An inverted link flips the
# polarity of one chain, and a swap of two scan inputs of one chain cuts the
# flops between them out of it, so its length changes.

import argparse
import re
import sys


def fail(message):
    sys.exit(f"plant_fault: {message}")


def chain_flops(order_path, chain):
    flops = []
    for line in open(order_path):
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#") and int(words[0]) == chain:
            flops.append(words[2].replace("\\", ""))
    if len(flops) < 3:
        fail(f"chain {chain} has {len(flops)} flops in {order_path}")
    return flops


def instance_span(text, name):
    """Start and end of the instance statement named name."""
    escaped = re.escape("\\" + name) + r"\s" if re.search(r"[^A-Za-z0-9_$]", name) else re.escape(name) + r"\b"
    matches = list(re.finditer(r"^\s*\S+\s+" + escaped + r"\s*\(", text, re.M))
    if len(matches) != 1:
        fail(f"instance {name} found {len(matches)} times")
    end = text.index(");", matches[0].end())
    return matches[0].start(), end


SCAN_INPUT = re.compile(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)")


def scan_input(text, name):
    start, end = instance_span(text, name)
    matches = list(SCAN_INPUT.finditer(text, start, end))
    if len(matches) != 1:
        fail(f"instance {name} has {len(matches)} SI connections")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--kind", choices=("invert", "swap"), required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = chain_flops(args.order, args.chain)

    if args.kind == "invert":
        name = flops[len(flops) // 2]
        link = scan_input(text, name)
        net = link.group(1).strip()
        text = text[:link.start()] + ".SI(scan_fault_inverted)" + text[link.end():]
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        text = text[:first_wire.start()] + " wire scan_fault_inverted;\n" + text[first_wire.start():]
        last_end = text.rindex("endmodule")
        text = (text[:last_end] + f" {args.inverter} scan_fault_inverter (.A({net} ),\n"
                "    .Y(scan_fault_inverted));\n" + text[last_end:])
        print(f"fault: chain {args.chain}, an inverter added before SI of {name}, "
              f"position {len(flops) // 2 + 1} of {len(flops)}")
    else:
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_link = scan_input(text, first)
        second_link = scan_input(text, second)
        edits = sorted([(first_link, second_link.group(1)), (second_link, first_link.group(1))],
                       key=lambda edit: edit[0].start(), reverse=True)
        for link, net in edits:
            text = text[:link.start()] + f".SI({net.strip()} )" + text[link.end():]
        print(f"fault: chain {args.chain}, SI of {first} (position {len(flops) // 3 + 1}) and "
              f"{second} (position {2 * len(flops) // 3 + 1}) swapped")

    with open(args.out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
