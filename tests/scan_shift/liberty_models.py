"""Zero-delay Verilog models of the ASAP7 cells a netlist uses, built from their Liberty functions."""

import glob
import gzip
import os
import re
import sys

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
INSTANCE = re.compile(r'^\s*(\w+_ASAP7_75t_\w+)\s+\S')

# Flop outputs change this long after the clock edge (ns). Every other cell is zero delay, so
# the clock tree's buffers cannot race the data through a chain.
CLOCK_TO_Q = 0.02


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flops = []
        self.gating = None


def cells_in_netlist(path):
    used = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                used.add(match.group(1))
    return used


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name.strip()))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(stack[-1][1]) if stack[-1][1] in wanted else None
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell.pins[stack[-1][1]] = {}
                elif cell is not None and kind == "ff" and len(stack) == 3:
                    cell.flops.append({"state": [s.strip() for s in name.split(",")]})
            elif cell is not None and stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    kind, name = stack[-1]
                    if kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.gating = value
                    elif kind == "pin" and len(stack) == 3:
                        cell.pins[name][key] = value
                    elif kind == "ff" and len(stack) == 3:
                        cell.flops[-1][key] = value
            opened = line.count("{") - (1 if group else 0)
            stack.extend([("", "")] * max(opened, 0))
            for _ in range(line.count("}")):
                kind, name = stack.pop()
                if kind == "cell" and cell is not None:
                    cells[cell.name] = cell
                    cell = None


def expression(function):
    """Liberty Boolean syntax to Verilog, with juxtaposition read as AND."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or previous == "'" or re.match(r"\w", previous)):
            out.append("&")
        if token == "'":
            # postfix complement of the last operand
            depth = 0
            for index in range(len(out) - 1, -1, -1):
                depth += out[index] == ")"
                depth -= out[index] == "("
                if depth == 0:
                    out.insert(index, "~")
                    break
        else:
            out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def clock_event(clocked_on):
    text = clocked_on.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    match = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", text)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    raise SystemExit(f"unsupported clocked_on {clocked_on!r}")


def model(cell):
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  input {name};" for name in inputs]

    if cell.gating:
        # Integrated clock gate: the enables pass a latch that is open while the clock is low.
        if cell.gating != "latch_posedge_precontrol":
            raise SystemExit(f"{cell.name}: unsupported clock gate {cell.gating}")
        clock = [n for n in inputs if cell.pins[n].get("clock_gate_clock_pin") == "true"]
        enables = [n for n in inputs if cell.pins[n].get("clock_gate_enable_pin") == "true"
                   or cell.pins[n].get("clock_gate_test_pin") == "true"]
        gated = [n for n in outputs if cell.pins[n].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or not enables or len(gated) != 1:
            raise SystemExit(f"{cell.name}: clock gate pins not found")
        lines += ["  reg enable_latched;",
                  f"  always @* if (!{clock[0]}) enable_latched = {' | '.join(enables)};",
                  f"  assign {gated[0]} = {clock[0]} & enable_latched;",
                  "endmodule", ""]
        return "\n".join(lines)

    for flop in cell.flops:
        if "clear" in flop or "preset" in flop:
            raise SystemExit(f"{cell.name}: flops with clear or preset are not modelled")
        state, state_inverted = flop["state"]
        lines += [f"  reg {state};",
                  f"  wire {state_inverted} = ~{state};",
                  f"  always @({clock_event(flop['clocked_on'])}) {state} <= #{CLOCK_TO_Q} "
                  f"{expression(flop['next_state'])};"]
    for name in outputs:
        function = cell.pins[name].get("function")
        if function is None:
            raise SystemExit(f"{cell.name}/{name}: no function")
        lines.append(f"  assign {name} = {expression(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: liberty_models.py NETLIST... OUTPUT")
    netlists, output = sys.argv[1:-1], sys.argv[-1]
    used = set()
    for netlist in netlists:
        found = {name for name in cells_in_netlist(netlist) if "_ASAP7_75t_" in name}
        if not found:
            raise SystemExit(f"no ASAP7 cells in {netlist}")
        used |= found

    cells = {}
    libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                                              "asap7sc7p5t_*_TT_nldm_*.lib*")))
    for path in libraries:
        if "FAKE" not in path:
            read_liberty(path, used, cells)
    # Fill, decap and tap cells have no signal pins and no Liberty entry.
    physical = {name for name in used - set(cells) if re.match(r"(DECAP|FILLER|TAPCELL)", name)}
    missing = sorted(used - set(cells) - physical)
    if missing:
        raise SystemExit(f"no Liberty model for {', '.join(missing)}")

    with open(output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(used):
            out.write(model(cells[name]) + "\n" if name in cells else f"module {name};\nendmodule\n\n")
    print(f"{len(used)} cell models from {len(libraries)} libraries")


if __name__ == "__main__":
    main()
