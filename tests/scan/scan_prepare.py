# ============================================================================
# scan_prepare.py
# Expected scan chains and the shift-mode wrapper
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"scan_prepare: {message}")


# ----------------------------------------------------------------------------
# Order and summary reports
# ----------------------------------------------------------------------------
FLOP_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)\s+(\d+)$")
BLOCK_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)/scan_in\\?\[(\d+)\\?\]\s+(\d+)\s+block$")


def read_order(path):
    """Flops and block chains of each chain, in order from scan_in."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read order report: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        block = BLOCK_LINE.match(text)
        flop = FLOP_LINE.match(text)
        if block:
            chain = chains.setdefault(int(block.group(1)), [])
            flops = sum(1 for element in chain if element[0] == "flop")
            if int(block.group(2)) != flops:
                fail(f"{path}:{number}: block after {block.group(2)} flops, {flops} listed")
            chain.append(("block", block.group(3), int(block.group(4)), int(block.group(2)), int(block.group(5))))
        elif flop:
            chain = chains.setdefault(int(flop.group(1)), [])
            flops = sum(1 for element in chain if element[0] == "flop")
            if int(flop.group(2)) != flops + 1:
                fail(f"{path}:{number}: position {flop.group(2)} follows {flops}")
            chain.append(("flop", flop.group(3), 0, int(flop.group(2)), int(flop.group(4))))
        else:
            fail(f"{path}:{number}: unparsed line: {text}")
    return chains


def read_summary(path):
    """Flops, blocks and inversions of each chain, and the fault count."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read chain summary: {error}")
    header = None
    rows = {}
    faults = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "Chain":
            header = words
        elif words[0] == "Faults:":
            faults = int(words[1])
        elif header is not None and words[0].isdigit() and faults is None:
            try:
                row = {name: int(words[header.index(name)]) for name in ("Flops", "Inversions")}
                row["Blocks"] = int(words[header.index("Blocks")]) if "Blocks" in header else 0
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed row: {line}")
            rows[int(words[0])] = row
    if header is None or faults is None:
        fail(f"{path}: no chain table or no fault count")
    if faults:
        fail(f"{path}: the flow found {faults} chain faults")
    return rows


def expected_chains(order_path, summary_path, count, block=None):
    """Every chain's length, inversions from scan_in to scan_out and flops.

    Each flop is given by its instance path, its position from scan_in and
    the inversions before it, with the flops of block chains in place.
    """
    chains = read_order(order_path)
    summary = read_summary(summary_path)
    if sorted(chains) != list(range(count)) or sorted(summary) != list(range(count)):
        fail(f"{order_path}: chains {sorted(chains)}, summary {sorted(summary)}, {count} wanted")

    result = []
    for k in range(count):
        own = [element for element in chains[k] if element[0] == "flop"]
        blocks = [element for element in chains[k] if element[0] == "block"]
        row = summary[k]
        if row["Flops"] != len(own) or row["Blocks"] != len(blocks):
            fail(f"chain {k}: {len(own)} flops and {len(blocks)} blocks listed, "
                 f"summary gives {row['Flops']} and {row['Blocks']}")

        # Positions and inversions of the level's own report leave out the
        # block chains passed before them.
        flops = []
        segments = [[]]
        block_length = 0
        block_inversions = 0
        for kind, name, index, position, inversions in chains[k]:
            if kind == "flop":
                flops.append(([name], position + block_length, inversions + block_inversions))
                segments[0].append(len(flops) - 1)
                continue
            if block is None:
                fail(f"chain {k} passes {name}, and no block report is given")
            if index >= len(block):
                fail(f"chain {k} passes {name} chain {index}, the block has {len(block)}")
            inner = block[index]
            segments.append([])
            for path, inner_position, inner_inversions in inner["flops"]:
                flops.append(([name] + path, position + block_length + inner_position,
                              inversions + block_inversions + inner_inversions))
                segments[-1].append(len(flops) - 1)
            block_length += inner["length"]
            block_inversions += inner["inversions"]

        result.append({"length": len(own) + block_length,
                       "inversions": row["Inversions"] + block_inversions,
                       "own": len(own), "blocks": len(blocks), "flops": flops,
                       "segments": [segment for segment in segments if segment]})
    return result


# ----------------------------------------------------------------------------
# Flop probes
# ----------------------------------------------------------------------------
def verilog_name(name):
    """Netlist identifier of a name as the database gives it."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_probes(path, chains):
    """The first, middle and last flop of each chain segment, read in place."""
    probes = []
    for k, chain in enumerate(chains):
        for segment in chain["segments"]:
            for index in sorted({segment[0], segment[len(segment) // 2], segment[-1]}):
                probes.append((k,) + chain["flops"][index])

    with open(path, "w") as file:
        file.write("// Generated by tests/scan/scan_prepare.py\n\n")
        file.write(f"localparam int PROBES = {len(probes)};\n\n")
        file.write(f"int    probe_chain      [PROBES] = '{{{', '.join(str(probe[0]) for probe in probes)}}};\n")
        file.write(f"int    probe_position   [PROBES] = '{{{', '.join(str(probe[2]) for probe in probes)}}};\n")
        file.write(f"int    probe_inversions [PROBES] = '{{{', '.join(str(probe[3]) for probe in probes)}}};\n")
        names = ", ".join('"' + "/".join(part.replace("\\", "") for part in probe[1]) + '"' for probe in probes)
        file.write(f"string probe_name       [PROBES] = '{{{names}}};\n\n")
        file.write("function automatic logic [PROBES-1:0] probe_values();\n")
        file.write("  logic [PROBES-1:0] values;\n")
        for index, probe in enumerate(probes):
            reference = ".".join(verilog_name(part) for part in probe[1])
            file.write(f"  values[{index}] = u_scan_dut.u_dut.{reference}.QN;\n")
        file.write("  return values;\nendfunction\n")
    return len(probes)


# ----------------------------------------------------------------------------
# Netlist ports and shift clocks
# ----------------------------------------------------------------------------
def read_ports(path, top):
    """Direction and width of every port of module top."""
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def read_clocks(path):
    """Port and period of each clock of the shift constraints."""
    clocks = []
    for line in open(path):
        if not line.strip().startswith("create_clock"):
            continue
        period = re.search(r"-period\s+([\d.]+)", line)
        waveform = re.search(r"-waveform\s+\{([^}]*)\}", line)
        port = re.search(r"\[get_ports\s+\{?\s*(\w+)\s*\}?\]", line)
        if not period or not port:
            fail(f"{path}: unparsed clock: {line.strip()}")
        clocks.append((port.group(1), float(period.group(1)), waveform.group(1).split() if waveform else None))
    if not clocks:
        fail(f"{path}: no clock")
    return clocks


def write_wrapper(path, top, ports, clocks, chains, tie_high):
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{top} has no port {name}")
    for name in ("scan_en", "test_mode"):
        if name not in tie_high:
            fail(f"shift mode needs {name} high")
    if ports["scan_in"][1] != chains or ports["scan_out"][1] != chains:
        fail(f"{top} has {ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} outputs, {chains} wanted")
    clock_ports = [port for port, period, waveform in clocks]
    for port in clock_ports:
        if ports.get(port, ("",))[0] != "input":
            fail(f"clock {port} of the shift constraints is no input of {top}")

    connections = []
    for name, (direction, width) in ports.items():
        if name in clock_ports:
            value = "shift_clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in tie_high:
            value = "'1" if width else "1'b1"
        else:
            value = "'0" if width else "1'b0"
        connections.append(f"    .{name:<{max(len(p) for p in ports)}} ({value})")

    with open(path, "w") as file:
        file.write("// Generated by tests/scan/scan_prepare.py\n\n")
        bus = f"[{chains - 1}:0]"
        file.write("module scan_dut (\n")
        file.write(f"  input  logic {'':<{len(bus)}} shift_clock,\n")
        file.write(f"  input  logic {bus} scan_in,\n")
        file.write(f"  output logic {bus} scan_out\n")
        file.write(");\n\n")
        file.write(f"  {top} u_dut (\n")
        file.write(",\n".join(connections) + "\n  );\n\nendmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--block-order")
    parser.add_argument("--block-summary")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tie-high", default="scan_en test_mode")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--probes", required=True)
    args = parser.parse_args()

    block = None
    if args.block_order:
        block = expected_chains(args.block_order, args.block_summary, args.block_chains)
    chains = expected_chains(args.order, args.summary, args.chains, block)
    probes = write_probes(args.probes, chains)

    # One shift cycle moves every chain by one bit, so the clocks must agree.
    clocks = read_clocks(args.sdc)
    if len({(period, str(waveform)) for port, period, waveform in clocks}) != 1:
        fail(f"{args.sdc}: the shift clocks differ in period or waveform")
    period_ps = clocks[0][1]

    ports = read_ports(args.netlist, args.top)
    write_wrapper(args.wrapper, args.top, ports, clocks, args.chains, set(args.tie_high.split()))

    with open(args.expect, "w") as file:
        file.write("# Generated by tests/scan/scan_prepare.py\n")
        file.write(f"period_ps {period_ps:.0f}\n")
        for k, chain in enumerate(chains):
            file.write(f"chain {k} {chain['length']} {chain['inversions']}\n")

    print(f"{'Chain':<6} {'Flops':>6} {'Blocks':>6} {'Length':>7} {'Inversions':>10}  Polarity")
    for k, chain in enumerate(chains):
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        print(f"{k:<6} {chain['own']:>6} {chain['blocks']:>6} {chain['length']:>7} {chain['inversions']:>10}  {polarity}")
    print(f"Shift clocks {' '.join(port for port, period, waveform in clocks)} at {period_ps:.0f} ps")
    print(f"{probes} flops probed in place")


if __name__ == "__main__":
    main()
