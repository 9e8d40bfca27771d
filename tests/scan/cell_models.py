# ============================================================================
# cell_models.py
# Simulation models of netlist cells from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")


def read_netlists(paths):
    """Cell types instantiated, whether any instance connects a pin, and the modules defined."""
    used = {}
    defined = set()
    for path in paths:
        with open(path) as file:
            for line in file:
                module = MODULE.match(line)
                if module:
                    defined.add(module.group(1))
                    continue
                instance = INSTANCE.match(line)
                if not instance or instance.group(1) in KEYWORDS:
                    continue
                connected = not instance.group(3).lstrip().startswith(")")
                used[instance.group(1)] = used.get(instance.group(1), False) or connected
    return used, defined


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells):
    """Adds each cell's pins, functions and state groups to cells."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)

    depth = 0
    cell = None
    group = None
    for line in text.splitlines():
        opened = line.count("{")
        closed = line.count("}")
        if depth == 1 and opened:
            match = GROUP.match(line)
            if match and match.group(1) == "cell":
                name = match.group(2).strip().strip('"')
                cell = {"name": name, "pins": {}, "order": [], "ff": None, "latch": None,
                        "icg": None, "statetable": False}
                cells[name] = cell
        elif depth == 2 and cell is not None:
            match = GROUP.match(line) if opened else None
            if match:
                kind = match.group(1)
                names = [part.strip().strip('"') for part in match.group(2).split(",")]
                if kind == "pin":
                    group = {"name": names[0], "attributes": {}}
                    cell["pins"][names[0]] = group["attributes"]
                    cell["order"].append(names[0])
                elif kind in ("ff", "latch"):
                    group = {"name": kind, "attributes": {"state": names}}
                    cell[kind] = group["attributes"]
                elif kind == "statetable":
                    cell["statetable"] = True
                    group = None
                else:
                    group = None
            else:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) == "clock_gating_integrated_cell":
                    cell["icg"] = match.group(2).strip()
        elif depth == 3 and group is not None:
            match = ATTRIBUTE.match(line)
            if match:
                group["attributes"][match.group(1)] = match.group(2).strip()
        depth += opened - closed
        if depth < 2:
            cell = None
        if depth < 3:
            group = None
    return cells


# ----------------------------------------------------------------------------
# Expressions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()])")


def expression(text, known, cell):
    """Liberty function as a Verilog expression, with every operator explicit."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"cell {cell}: cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1

    out = []
    previous = None
    for token in tokens:
        operand_start = token not in ("*", "+", "^", ")")
        if previous is not None and previous not in ("*", "+", "^", "(", "!") and operand_start:
            raise SystemExit(f"cell {cell}: implicit operator in function '{text}'")
        if token in ("0", "1"):
            out.append("1'b" + token)
        elif re.match(r"[A-Za-z_]", token):
            if token not in known:
                raise SystemExit(f"cell {cell}: function '{text}' names unknown pin {token}")
            out.append(token)
        else:
            out.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}[token])
        previous = token
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def edge(clocked_on, cell):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", clocked_on)
    if not match:
        raise SystemExit(f"cell {cell}: clock '{clocked_on}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    ports = [pin for pin in cell["order"] if pins[pin].get("direction") in ("input", "output")]
    inputs = [pin for pin in ports if pins[pin]["direction"] == "input"]
    outputs = [pin for pin in ports if pins[pin]["direction"] == "output"]
    lines = [f"module {name} ("]
    lines.append(",\n".join([f"  input  wire {pin}" for pin in inputs] +
                            [f"  output wire {pin}" for pin in outputs]))
    lines.append(");")

    known = set(inputs)
    if cell["icg"] is not None:
        if cell["icg"] != "latch_posedge_precontrol":
            raise SystemExit(f"cell {name}: clock gate style {cell['icg']} has no model")
        role = {}
        for pin in ports:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pins[pin].get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise SystemExit(f"cell {name}: clock gate pins not all marked")
        clock = role["clock_gate_clock_pin"]
        lines.append("  reg open_latch;")
        lines.append(f"  always_latch if (!{clock}) open_latch <= {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & open_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    if cell["statetable"]:
        raise SystemExit(f"cell {name}: state table without a clock gate style has no model")

    for kind in ("ff", "latch"):
        group = cell[kind]
        if group is None:
            continue
        for unsupported in ("clear", "preset"):
            if unsupported in group:
                raise SystemExit(f"cell {name}: {kind} with {unsupported} has no model")
        state, inverse = group["state"][0], group["state"][1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        known |= {state, inverse}
        if kind == "ff":
            lines.append(f"  always @({edge(group['clocked_on'], name)}) {state} <= {expression(group['next_state'], known, name)};")
        else:
            lines.append(f"  always_latch if ({expression(group['enable'], known, name)}) {state} <= {expression(group['data_in'], known, name)};")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise SystemExit(f"cell {name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, known, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--source", action="append", default=[], help="Verilog that defines more modules")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    used, defined = read_netlists(args.netlist)
    defined |= read_netlists(args.source)[1]
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)

    models = []
    missing = []
    for name in sorted(used):
        if name in defined:
            continue
        if name in cells:
            models.append(model(cells[name]))
        elif not used[name]:
            # Taps, fillers and decaps have no Liberty view and no pins.
            models.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
    if missing:
        sys.exit("no model for cells: " + " ".join(missing))

    with open(args.out, "w") as file:
        file.write("// Generated by tests/scan/cell_models.py from the kit's Liberty\n")
        file.write("`timescale 1ns/1ps\n\n")
        file.write("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
