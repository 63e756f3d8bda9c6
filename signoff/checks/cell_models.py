#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys

# A cell's text starts at its own line. Matching across a blank line before it
# would open the cell as a group inside itself and lose every pin.
CELL_START = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


# FUNCTION EXPRESSIONS
# Liberty binds ' and ! tightest, then ^, then AND (*, & or a space), then OR.
def tokens_of(text):
    found = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(found) != re.sub(r"\s+", "", text):
        raise LibertyError(f"unreadable function '{text}'")
    return found


def to_verilog(text, rename=lambda name: name):
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise LibertyError(f"unbalanced '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = rename(token)
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor_expression():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def and_expression():
        result = xor_expression()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_expression()})"
        return result

    def or_expression():
        result = and_expression()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_expression()})"
        return result

    expression = or_expression()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{text}'")
    return expression


# LIBERTY READING
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_cell(name, body):
    cell = {"name": name, "pins": {}, "order": [], "storage": [], "gating": None, "statetable": False}
    stack = []
    for line in body.splitlines()[1:]:
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2).replace('"', "").strip()))
            kind, argument = stack[-1]
            if len(stack) == 1 and kind == "pin":
                cell["pins"][argument] = {}
                cell["order"].append(argument)
            elif len(stack) == 1 and kind in ("ff", "latch"):
                variables = [part.strip() for part in argument.split(",")]
                cell["storage"].append({"kind": kind, "variables": variables})
            elif len(stack) == 1 and kind == "statetable":
                cell["statetable"] = True
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and len(stack) == 1:
            kind, argument = stack[0]
            key, value = attribute.group(1), attribute.group(2).strip()
            if kind == "pin":
                cell["pins"][argument][key] = value
            elif kind in ("ff", "latch"):
                cell["storage"][-1][key] = value
        elif attribute and not stack and attribute.group(1) == "clock_gating_integrated_cell":
            cell["gating"] = attribute.group(2).strip()
        opened = line.count("{")
        closed = line.count("}")
        for _ in range(closed - opened):
            if stack:
                stack.pop()
    return cell


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.start():end])
    return cells


# MODEL WRITING
def edge_of(expression, rename):
    text = expression.replace(" ", "")
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        return f"posedge {rename(text)}", rename(text)
    plain = re.fullmatch(r"!\(?([A-Za-z_]\w*)\)?|\(?([A-Za-z_]\w*)\)?'", text)
    if plain:
        pin = rename(plain.group(1) or plain.group(2))
        return f"negedge {pin}", f"(~{pin})"
    return None, to_verilog(expression, rename)


def storage_lines(storage, rename):
    lines = []
    state, complement = (storage["variables"] + [None, None])[:2]
    lines.append(f"  logic {rename(state)};")
    if complement:
        lines.append(f"  wire {rename(complement)} = ~{rename(state)};")
    if storage["kind"] == "ff":
        events = []
        clock_edge, clock = edge_of(storage["clocked_on"], rename)
        if clock_edge is None:
            lines.append(f"  wire clock_event = {clock};")
            clock_edge = "posedge clock_event"
        events.append(clock_edge)
        conditions = []
        for key in ("clear", "preset"):
            if key in storage:
                edge, level = edge_of(storage[key], rename)
                if edge is None:
                    lines.append(f"  wire {key}_event = {level};")
                    edge, level = f"posedge {key}_event", f"{key}_event"
                events.append(edge)
                conditions.append((key, level))
        next_state = to_verilog(storage["next_state"], rename)
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        levels = dict(conditions)
        if "clear" in levels and "preset" in levels:
            both = {"L": "1'b0", "H": "1'b1", "N": rename(state), "T": f"~{rename(state)}", "X": "1'bx"}
            value = both[storage.get("clear_preset_var1", "L")]
            lines.append(f"    if ({levels['clear']} && {levels['preset']}) {rename(state)} <= {value};")
            keyword = "else if"
        for key, level in conditions:
            value = "1'b0" if key == "clear" else "1'b1"
            lines.append(f"    {keyword} ({level}) {rename(state)} <= {value};")
            keyword = "else if"
        if conditions:
            lines.append(f"    else {rename(state)} <= {next_state};")
        else:
            lines.append(f"    {rename(state)} <= {next_state};")
        lines.append("  end")
    else:
        enable = to_verilog(storage["enable"], rename)
        data = to_verilog(storage["data_in"], rename)
        lines.append("  always_latch begin")
        lines.append(f"    if ({enable}) {rename(state)} = {data};")
        lines.append("  end")
    return lines


def model_of(cell):
    if not any(pin.get("direction") == "output" for pin in cell["pins"].values()):
        raise LibertyError(f"{cell['name']}: no output pin read")
    rename = lambda name: name if name in cell["pins"] else f"{name}_state"
    ports = []
    body = []
    for pin in cell["order"]:
        direction = cell["pins"][pin].get("direction")
        if direction in ("input", "output", "inout"):
            ports.append(f"  {direction} wire {pin}")
    if cell["gating"]:
        # An integrated clock gate: a latch open while the clock is low, ANDed with the clock.
        if not cell["gating"].startswith("latch_posedge"):
            raise LibertyError(f"{cell['name']}: clock gate kind {cell['gating']}")
        pins = cell["pins"]
        clock = next(pin for pin in pins if pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in pins if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        output = next(pin for pin in pins if pins[pin].get("clock_gate_out_pin") == "true")
        body.append("  logic enable_state;")
        body.append("  always_latch begin")
        body.append(f"    if (!{clock}) enable_state = {' | '.join(enables)};")
        body.append("  end")
        body.append(f"  assign {output} = {clock} & enable_state;")
    else:
        if cell["statetable"]:
            raise LibertyError(f"{cell['name']}: state table without a known cell kind")
        for storage in cell["storage"]:
            body.extend(storage_lines(storage, rename))
        for pin in cell["order"]:
            attributes = cell["pins"][pin]
            if attributes.get("direction") == "output":
                if "function" not in attributes:
                    raise LibertyError(f"{cell['name']}: output {pin} has no function")
                body.append(f"  assign {pin} = {to_verilog(attributes['function'], rename)};")
    return [f"module {cell['name']} ("] + [",\n".join(ports)] + [");"] + body + ["endmodule", ""]


def masters_in(netlist):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"cell models: {error}")
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="take the cells that these netlists use")
    parser.add_argument("--cell", action="append", default=[], help="take this cell too")
    parser.add_argument("--empty", action="append", default=[], help="cells without logic (taps, fill), by pattern")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    wanted = set(arguments.cell)
    for netlist in arguments.netlist:
        wanted |= masters_in(netlist)
    if not wanted:
        sys.exit("cell models: no cells asked for")
    empty = {name for name in wanted if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)}
    wanted -= empty
    cells = read_cells(arguments.liberty, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cell models: not in the libraries: {' '.join(missing)}")

    lines = [f"module {name} ();\nendmodule\n" for name in sorted(empty)]
    try:
        for name in sorted(cells):
            lines.extend(model_of(cells[name]))
    except (LibertyError, KeyError, StopIteration) as error:
        sys.exit(f"cell models: {error}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell models: {len(cells)} cells written to {arguments.out}")


if __name__ == "__main__":
    main()
