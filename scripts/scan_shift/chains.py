#!/usr/bin/env python3
# =============================================================================
# chains.py - scan chain trace and simulation views of a netlist
# =============================================================================

import argparse
import glob
import os
import re
import sys

FLOP_PREFIXES = ("SDFH", "SDFL", "DFF")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")

# The kit's flops are UDPs that change their output in the same time step as
# the clock, which can race through a zero-delay clock tree. Flop outputs are
# delayed by 10 ps so that every flop samples before any output moves.
OUTPUT_DELAY_PS = 10


# -----------------------------------------------------------------------------
# Cell and macro ports
# -----------------------------------------------------------------------------

def read_cell_ports(model_folder):
    ports = {}
    for path in sorted(glob.glob(os.path.join(model_folder, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule",
                                 text, re.S | re.M):
            name, order, body = match.groups()
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(item.strip() for item in declaration.group(1).split(","))
            ports[name] = {
                "order": [item.strip() for item in order.split(",")],
                "outputs": outputs,
            }
    return ports


def read_macro_ports(macro_files):
    macros = {}
    for path in macro_files:
        text = open(path).read()
        match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not match:
            continue
        declarations = []
        for item in re.finditer(r"(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]+\])?\s*(\w+)", match.group(2)):
            declarations.append((item.group(1), item.group(2) or "", item.group(3)))
        macros[match.group(1)] = declarations
    return macros


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_identifier(text, position):
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[\w$']+(\[\d+\])?").match(text, position)
    if not match:
        raise ValueError("no identifier at: " + text[position:position + 40])
    return match.group(0), match.end()


def parse_connections(text):
    connections = {}
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return connections
        pin, position = read_identifier(text, position + 1)
        open_paren = text.index("(", position)
        depth = 0
        cursor = open_paren
        while True:
            character = text[cursor]
            if character == "\\":
                while not text[cursor].isspace():
                    cursor += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        value = text[open_paren + 1:cursor].strip()
        connections[pin] = value if value else None
        position = cursor + 1


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    widths = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        widths[name] = (direction, int(high) - int(low) + 1 if high else 1)

    instances = {}
    assigns = []
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|endmodule)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        master, position = read_identifier(statement, 0)
        while statement[position].isspace():
            position += 1
        name, position = read_identifier(statement, position)
        instances[name] = (master, parse_connections(statement[position:]))
    return module, widths, instances, assigns, text


# -----------------------------------------------------------------------------
# Simulation views
# -----------------------------------------------------------------------------

def kit_model(master, cells):
    match = FLAVOUR.match(master)
    if not match:
        return None
    model = match.group(1) + "_ASAP7_75t_R"
    return model if model in cells else None


def write_cell_views(masters, cells, path):
    lines = ["`timescale 1ps/1ps", ""]
    for master in sorted(masters):
        model = kit_model(master, cells)
        ports = cells[model]
        lines.append("module sim_%s (%s);" % (master, ", ".join(ports["order"])))
        for port in ports["order"]:
            lines.append("    %s %s;" % ("output" if port in ports["outputs"] else "input", port))
        delayed = master.startswith(FLOP_PREFIXES)
        connections = []
        for port in ports["order"]:
            if delayed and port in ports["outputs"]:
                lines.append("    wire %s_cell;" % port)
                lines.append("    assign #%d %s = %s_cell;" % (OUTPUT_DELAY_PS, port, port))
                connections.append(".%s(%s_cell)" % (port, port))
            else:
                connections.append(".%s(%s)" % (port, port))
        lines.append("    %s kit_cell (%s);" % (model, ", ".join(connections)))
        lines.append("endmodule")
        lines.append("")
    open(path, "w").write("\n".join(lines))


def write_macro_stubs(used, macros, path):
    lines = []
    for name in sorted(used):
        declarations = macros[name]
        lines.append("module %s (%s);" % (name, ", ".join(item[2] for item in declarations)))
        for direction, width, port in declarations:
            lines.append("    %s %s %s;" % (direction, width, port))
        lines.append("endmodule")
        lines.append("")
    open(path, "w").write("\n".join(lines))


def connection_width(value):
    if value is None:
        return 1
    items = value.strip("{}").split(",") if value.startswith("{") else [value]
    width = 0
    for item in items:
        item = item.strip()
        constant = re.match(r"^(\d+)'", item)
        part = re.match(r"^[^\\].*\[(\d+):(\d+)\]$", item)
        if constant:
            width += int(constant.group(1))
        elif part:
            width += abs(int(part.group(1)) - int(part.group(2))) + 1
        else:
            width += 1
    return width


def block_ports(name, instances):
    """Ports of a hardened block, as wide as its first instance connects them."""
    for master, connections in instances.values():
        if master == name:
            return [("input", "[%d:0]" % (connection_width(net) - 1), pin) for pin, net in connections.items()]
    return []


def write_shell(module, widths, path):
    scan_width = widths["scan_in"][1]
    padding = scan_width - 4
    scan_in = "{{%d{1'b0}}, scan_in}" % padding if padding else "scan_in"
    lines = [
        "module scan_dut (",
        "    input        shift_clk,",
        "    input        scan_en,",
        "    input  [3:0] scan_in,",
        "    output [3:0] scan_out",
        ");",
        "",
        "    wire [%d:0] level_scan_out;" % (scan_width - 1),
        "",
        "    %s level (" % module,
        "        .clk      (shift_clk),",
        "        .ring_clk (shift_clk),",
        "        .scan_en  (scan_en),",
        "        .scan_in  (%s)," % scan_in,
        "        .scan_out (level_scan_out)",
        "    );",
        "",
        "    assign scan_out = level_scan_out[3:0];",
        "",
        "endmodule",
        "",
    ]
    open(path, "w").write("\n".join(lines))


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

def build_connectivity(instances, assigns, cells, macros):
    loads = {}
    outputs = {}
    for name, (master, connections) in instances.items():
        if master in macros:
            continue
        model = cells[kit_model(master, cells)]
        for pin, net in connections.items():
            if net is None:
                continue
            if pin in model["outputs"]:
                outputs[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        loads.setdefault(right, []).append(("assign " + left, "A"))
        outputs[("assign " + left, "Y")] = left
    return loads, outputs


def chain_ends(net, instances, loads, outputs):
    """Scan inputs and ports reached from a net through buffers, inverters and latches."""
    ends = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        current, inversions, latches = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.match(r"^scan_out\[(\d+)\]$", current)
        if port:
            ends.append(("port", int(port.group(1)), inversions, latches))
        for name, pin in loads.get(current, []):
            if name.startswith("assign "):
                stack.append((outputs[(name, "Y")], inversions, latches))
                continue
            master = instances[name][0]
            if master.startswith("SDFH") and pin == "SI":
                ends.append(("flop", name, inversions, latches))
            elif master.startswith("DLL") and pin == "D":
                stack.append((outputs.get((name, "Q")), inversions, latches + [name]))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                stack.append((outputs.get((name, "Y")), inversions, latches))
            elif master.startswith("INV") and pin == "A":
                stack.append((outputs.get((name, "Y")), inversions + 1, latches))
    return ends


def trace_chain(k, instances, loads, outputs, taken):
    net = "scan_in[%d]" % k
    flops = []
    inversions = 0
    latches = []
    while True:
        if net is None:
            return None, "chain %d: %s has an open output" % (k, flops[-1])
        ends = chain_ends(net, instances, loads, outputs)
        after = flops[-1] if flops else "scan_in[%d]" % k
        if not ends:
            if not flops:
                return None, "chain %d: scan_in[%d] reaches no scan flop, so the chains are not stitched" % (k, k)
            return None, "chain %d: cut after %s (%d flops)" % (k, after, len(flops))
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            return None, "chain %d: forks after %s into %s" % (k, after, names)
        kind, target, path_inversions, path_latches = ends[0]
        inversions += path_inversions
        latches += path_latches
        if kind == "port":
            if target != k:
                return None, "chain %d: ends on scan_out[%d]" % (k, target)
            if not flops:
                return None, "chain %d: length 0, scan_in[%d] reaches scan_out[%d] directly" % (k, k, k)
            return (flops, inversions, latches), None
        if target in taken:
            return None, "chain %d: %s is reached twice (loop or shared flop)" % (k, target)
        taken.add(target)
        flops.append(target)
        inversions += 1
        net = outputs.get((target, "QN"))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_cell_ports(arguments.models)
    if not cells:
        print("FAIL no cell models in %s" % arguments.models)
        return 1
    macros = read_macro_ports(arguments.macros)
    module, widths, instances, assigns, text = read_netlist(arguments.netlist)

    # Hardened blocks take no part in the level's own chains
    for block in arguments.blocks:
        macros[block] = block_ports(block, instances)
    for port in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
        if port not in widths:
            print("FAIL %s has no port %s" % (module, port))
            return 1

    # Every master needs a kit model or a macro stub
    masters = set(master for master, _ in instances.values())
    missing = sorted(m for m in masters if m not in macros and kit_model(m, cells) is None)
    if missing:
        print("FAIL no model for %s" % ", ".join(missing))
        return 1
    cell_masters = masters - set(macros)
    used_macros = masters & set(macros)

    os.makedirs(arguments.out, exist_ok=True)
    renamed = re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:L|R|SL))(\s)", r"\1sim_\2\3", text, flags=re.M)
    open(os.path.join(arguments.out, "sim_netlist.v"), "w").write(renamed)
    write_cell_views(cell_masters, cells, os.path.join(arguments.out, "sim_cells.v"))
    write_macro_stubs(used_macros, macros, os.path.join(arguments.out, "macro_stubs.v"))
    write_shell(module, widths, os.path.join(arguments.out, "scan_dut.v"))

    loads, outputs = build_connectivity(instances, assigns, cells, macros)
    failed = False
    taken = set()
    plusargs = []
    members = []
    for k in range(4):
        result, problem = trace_chain(k, instances, loads, outputs, taken)
        if problem:
            print("FAIL trace " + problem)
            failed = True
            continue
        flops, inversions, latches = result
        lockup = ", lockup latch %s" % ", ".join(latches) if latches else ""
        print("PASS trace chain %d: %d scan flops, %d inversions%s" % (k, len(flops), inversions, lockup))
        plusargs.append("+length%d=%d +parity%d=%d" % (k, len(flops), k, inversions % 2))
        members += ["%d %d %s" % (k, position, name) for position, name in enumerate(flops)]

    # Every flop of the level must sit on exactly one chain
    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDFH")]
    plain_flops = [name for name, (master, _) in instances.items()
                   if master.startswith(FLOP_PREFIXES) and not master.startswith("SDFH")]
    if plain_flops:
        print("FAIL %d flops without scan, first %s" % (len(plain_flops), plain_flops[0]))
        failed = True
    if not failed:
        outside = [name for name in scan_flops if name not in taken]
        if outside:
            print("FAIL %d of %d scan flops on no chain, first %s" % (len(outside), len(scan_flops), outside[0]))
            failed = True
        else:
            print("PASS trace: all %d scan flops on the four chains" % len(scan_flops))

    open(os.path.join(arguments.out, "chains.args"), "w").write(" ".join(plusargs) + "\n")
    open(os.path.join(arguments.out, "chains.txt"), "w").write("\n".join(members) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
