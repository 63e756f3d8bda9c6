#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
import tomllib
from collections import defaultdict

from cell_models import LibertyError, read_cells, read_text, to_verilog

X = 2
SHOWN = 6                   # source registers named per combined register
SUFFIX = re.compile(r"\$_\w*$")
BIT = re.compile(r"\[\d+\]$")


class CheckError(Exception):
    pass


def display(name):
    """An instance name as the RTL gives it: no escape, no cell type suffix."""
    return SUFFIX.sub("", name.lstrip("\\"))


# NETLIST READING
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bB][01xXzZ_]+)|(\[\s*\d+\s*\])|([.(){},=]))")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")


def tokens_of(text):
    found = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed text '{text[position:position + 60].strip()}'")
        escaped, plain, constant, select, mark = match.groups()
        if select:
            if not found or found[-1][0] != "net":
                raise CheckError(f"bit select without a net in '{text[:60]}'")
            found[-1] = ("net", found[-1][1] + "[" + select.strip("[] ") + "]")
        elif escaped or plain:
            found.append(("net", escaped or plain))
        elif constant:
            bits = constant.split("'")[1][1:].replace("_", "")
            width = int(constant.split("'")[0] or len(bits))
            bits = bits.rjust(width, "0")[-width:]
            found.extend(("net", f"1'b{bit.lower()}") for bit in bits)
            if len(bits) > 1:
                found.append(("group", len(bits)))
        else:
            found.append(("mark", mark))
        position = match.end()
    return found


def nets_in(tokens, start):
    """One connection's nets, most significant first, and the index after them."""
    kind, value = tokens[start]
    if kind == "mark" and value == "{":
        nets = []
        index = start + 1
        while True:
            kind, value = tokens[index]
            if kind == "net":
                nets.append(value)
            elif kind == "mark" and value == "}":
                return nets, index + 1
            elif not (kind == "group" or (kind == "mark" and value == ",")):
                raise CheckError(f"unreadable concatenation near '{value}'")
            index += 1
    if kind == "net":
        return [value], start + 1
    if kind == "mark" and value == ")":
        return [], start
    raise CheckError(f"unreadable connection near '{value}'")


class Netlist:
    def __init__(self, path, empty_patterns):
        try:
            text = read_text(path)
        except OSError as error:
            raise CheckError(str(error))
        text = COMMENTS.sub("", text)
        self.inputs = []
        self.instances = []
        self.alias = {}
        modules = 0
        self.empty = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            word = statement.split(None, 1)[0].split("(")[0]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("more than one module: the check reads a flat netlist")
                continue
            if word in ("input", "output", "inout", "wire"):
                self.declare(statement)
                continue
            if word == "assign":
                tokens = tokens_of(statement[len("assign"):])
                if len(tokens) != 3 or tokens[1] != ("mark", "=") or tokens[0][0] != "net" \
                        or tokens[2][0] != "net":
                    raise CheckError(f"unparsed assign '{statement[:80]}'")
                self.join(tokens[0][1], tokens[2][1])
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise CheckError(f"unparsed statement '{statement[:80]}'")
            master, name, body = match.groups()
            if not body.strip():
                if any(fnmatch.fnmatch(master, pattern) for pattern in empty_patterns):
                    self.empty += 1
                    continue
            self.instances.append((master, name.strip(), self.connections(body, statement)))
        if modules != 1:
            raise CheckError("no module found")

    def declare(self, statement):
        match = DECLARATION.match(statement)
        if not match:
            raise CheckError(f"unparsed declaration '{statement[:80]}'")
        direction, high, low, names = match.groups()
        if direction == "wire":
            return
        if direction == "inout":
            raise CheckError(f"inout port in '{statement[:80]}'")
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) < int(low) else -1
                bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
            if direction == "input":
                self.inputs.extend(bits)

    @staticmethod
    def connections(body, statement):
        try:
            return Netlist.pin_nets(tokens_of(body), statement)
        except IndexError:
            raise CheckError(f"unparsed connection in '{statement[:80]}'")

    @staticmethod
    def pin_nets(tokens, statement):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] != ("mark", ".") or tokens[index + 1][0] != "net" \
                    or tokens[index + 2] != ("mark", "("):
                raise CheckError(f"unparsed connection in '{statement[:80]}'")
            pin = tokens[index + 1][1]
            nets, index = nets_in(tokens, index + 3)
            if tokens[index] != ("mark", ")"):
                raise CheckError(f"unparsed connection in '{statement[:80]}'")
            index += 1
            if index < len(tokens) and tokens[index] == ("mark", ","):
                index += 1
            pins[pin] = nets
        return pins

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left == right:
            return
        # Keep a port or a constant as the name of the joined net.
        if left.startswith("1'b") or left in self.inputs:
            left, right = right, left
        self.alias[left] = right


# CELL MODELS
class Function:
    """A Boolean function as a truth table over its variables, read three-valued."""

    def __init__(self, text, variables=None):
        expression = to_verilog(text).replace("1'b0", "0").replace("1'b1", "1").replace("~", "1^")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        if variables is not None and not set(names) <= set(variables):
            raise LibertyError(f"function '{text}' reads {set(names) - set(variables)}")
        self.variables = names
        code = compile(expression, text, "eval")
        self.table = 0
        for index in range(1 << len(names)):
            values = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
            if eval(code, {}, values) & 1:
                self.table |= 1 << index
        self.memo = {}

    def __call__(self, values):
        known = self.memo.get(values)
        if known is not None:
            return known
        base = 0
        unknown = []
        for bit, value in enumerate(values):
            if value == X:
                unknown.append(bit)
            elif value:
                base |= 1 << bit
        first = (self.table >> base) & 1
        result = first
        for combination in range(1, 1 << len(unknown)):
            index = base
            for position, bit in enumerate(unknown):
                if (combination >> position) & 1:
                    index |= 1 << bit
            if (self.table >> index) & 1 != first:
                result = X
                break
        self.memo[values] = result
        return result

    def depends(self, values, position):
        """Whether some completion of the unknown values makes the output follow this variable."""
        unknown = [bit for bit, value in enumerate(values) if value == X and bit != position]
        base = sum(1 << bit for bit, value in enumerate(values) if value == 1 and bit != position)
        for combination in range(1 << len(unknown)):
            index = base
            for number, bit in enumerate(unknown):
                if (combination >> number) & 1:
                    index |= 1 << bit
            if (self.table >> index) & 1 != (self.table >> (index | 1 << position)) & 1:
                return True
        return False


class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.functions = {}         # output pin: Function over input pins
        self.clock = None
        self.data = []              # pins that reach the next state or the gate enable
        self.test = []
        self.clear = None
        self.preset = None
        self.next_state = None
        self.state = []
        self.state_outputs = {}     # output pin: Function over the state variables


def logic_master(cell):
    master = Master(cell["name"], "logic")
    for pin in cell["order"]:
        attributes = cell["pins"][pin]
        if attributes.get("direction") == "input":
            master.inputs.append(pin)
        elif attributes.get("direction") == "output":
            master.outputs.append(pin)
            if "function" not in attributes:
                raise LibertyError(f"{cell['name']}: output {pin} has no function")
            master.functions[pin] = Function(attributes["function"], master.inputs + list(cell["pins"]))
    return master


def flop_master(cell):
    storage = cell["storage"][0]
    master = Master(cell["name"], "flop")
    master.inputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "input"]
    master.outputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "output"]
    clock = storage["clocked_on"].strip()
    if clock not in master.inputs:
        raise LibertyError(f"{cell['name']}: clocked on '{clock}', not a plain pin")
    master.clock = clock
    master.next_state = Function(storage["next_state"], master.inputs)
    master.data = list(master.next_state.variables)
    if "clear" in storage:
        master.clear = Function(storage["clear"], master.inputs)
    if "preset" in storage:
        master.preset = Function(storage["preset"], master.inputs)
    master.state = [variable for variable in storage["variables"] if variable]
    for pin in master.outputs:
        master.state_outputs[pin] = Function(cell["pins"][pin]["function"], master.state)
    return master


def gate_master(cell):
    if not cell["gating"].startswith("latch_posedge"):
        raise LibertyError(f"{cell['name']}: clock gate kind {cell['gating']}")
    master = Master(cell["name"], "gate")
    pins = cell["pins"]
    master.inputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "input"]
    master.outputs = [pin for pin in cell["order"] if pins[pin].get("direction") == "output"]
    master.clock = next(pin for pin in pins if pins[pin].get("clock_gate_clock_pin") == "true")
    master.data = [pin for pin in pins if pins[pin].get("clock_gate_enable_pin") == "true"]
    master.test = [pin for pin in pins if pins[pin].get("clock_gate_test_pin") == "true"]
    return master


PIN_GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
CLOCK = re.compile(r"\bclock\s*:\s*\"?true")
CELL_START = re.compile(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)


def macro_masters(paths, wanted):
    """Macros: every input but the clock is sampled at the clock, and outputs come from storage."""
    found = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in found:
                continue
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            master = Master(name, "macro")
            groups = list(PIN_GROUP.finditer(body))
            for number, group in enumerate(groups):
                segment = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
                direction = DIRECTION.search(segment)
                if not direction:
                    raise LibertyError(f"{name}: pin {group.group(2)} has no direction")
                if direction.group(1) == "input":
                    master.inputs.append(group.group(2))
                    if CLOCK.search(segment):
                        master.clock = group.group(2)
                elif direction.group(1) == "output":
                    master.outputs.append(group.group(2))
                else:
                    raise LibertyError(f"{name}: pin {group.group(2)} is {direction.group(1)}")
            if master.clock is None:
                raise LibertyError(f"{name}: no clock pin")
            master.data = [pin for pin in master.inputs if pin != master.clock]
            found[name] = master
    return found


def read_masters(liberty, macro_liberty, wanted):
    masters = {}
    cells = read_cells(liberty, wanted)
    for name, cell in cells.items():
        if cell["gating"]:
            masters[name] = gate_master(cell)
        elif cell["statetable"]:
            raise LibertyError(f"{name}: state table cells are not handled")
        elif cell["storage"]:
            if len(cell["storage"]) != 1 or cell["storage"][0]["kind"] != "ff":
                raise LibertyError(f"{name}: only single flip-flops are handled, not latches")
            masters[name] = flop_master(cell)
        else:
            masters[name] = logic_master(cell)
    masters.update(macro_masters(macro_liberty, wanted - set(masters)))
    return masters


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, masters, case):
        self.ids = {}
        self.names = []
        self.port_of = {}
        for port in netlist.inputs:
            self.port_of[self.net(netlist.root(port))] = port

        self.cells = []             # (name, master, {pin: net})
        self.driver = {}
        self.fanout = defaultdict(list)
        for master_name, name, pins in netlist.instances:
            master = masters[master_name]
            connected = {}
            for pin, nets in pins.items():
                if not nets:
                    continue
                if master.kind == "macro":
                    ids = [self.net(netlist.root(net)) for net in nets]
                else:
                    if len(nets) != 1:
                        raise CheckError(f"{name}: pin {pin} takes {len(nets)} nets")
                    ids = [self.net(netlist.root(nets[0]))]
                if pin not in master.inputs and pin not in master.outputs:
                    raise CheckError(f"{name}: {master_name} has no pin {pin}")
                connected[pin] = ids
            index = len(self.cells)
            self.cells.append((name, master, {pin: ids[0] if len(ids) == 1 else ids
                                               for pin, ids in connected.items()}))
            for pin, ids in connected.items():
                for net in ids:
                    if pin in master.outputs:
                        if net in self.driver or net in self.port_of:
                            raise CheckError(f"net {self.names[net]} has two drivers")
                        self.driver[net] = (index, pin)
                    else:
                        self.fanout[net].append((index, pin))

        # Case analysis and tie cells
        self.baseline = bytearray([X]) * len(self.names)
        for name, value in case.items():
            matched = [net for net, port in self.port_of.items() if fnmatch.fnmatch(port, name)
                       or fnmatch.fnmatch(BIT.sub("", port), name)]
            if not matched:
                raise CheckError(f"case analysis names no port: {name}")
            for net in matched:
                self.baseline[net] = value
        for constant, value in (("1'b0", 0), ("1'b1", 1)):
            if constant in self.ids:
                self.baseline[self.ids[constant]] = value
        if "1'bx" in self.ids or "1'bz" in self.ids:
            raise CheckError("the netlist ties a pin to x or z")
        start = [index for index, (name, master, pins) in enumerate(self.cells)
                 if master.kind == "logic" and not any(pin in master.inputs for pin in pins)]
        start += [index for net, value in enumerate(self.baseline) if value != X
                  for index, pin in self.fanout.get(net, ())]
        self.propagate(self.baseline, start)
        self.masked_memo = {}

    def net(self, name):
        index = self.ids.get(name)
        if index is None:
            index = self.ids[name] = len(self.names)
            self.names.append(name)
        return index

    def value_of(self, values, index, pin):
        net = self.cells[index][2].get(pin)
        return X if net is None else values[net]

    def propagate(self, values, work):
        """Event-driven three-valued evaluation: nets only go from unknown to known."""
        cells = self.cells
        fanout = self.fanout
        while work:
            index = work.pop()
            name, master, pins = cells[index]
            if master.kind != "logic":
                continue
            for pin, function in master.functions.items():
                net = pins.get(pin)
                if net is None or values[net] != X:
                    continue
                result = function(tuple(values[pins[variable]] if variable in pins else X
                                        for variable in function.variables))
                if result != X:
                    values[net] = result
                    work.extend(cell for cell, _ in fanout.get(net, ()))

    def reach(self, net):
        """Pins of storage cells and gates reached from a net through logic, by kind."""
        found = defaultdict(set)
        seen = {net}
        work = [net]
        while work:
            current = work.pop()
            for index, pin in self.fanout.get(current, ()):
                name, master, pins = self.cells[index]
                if master.kind == "logic":
                    for output in master.outputs:
                        following = pins.get(output)
                        if following is not None and following not in seen and self.baseline[following] == X:
                            seen.add(following)
                            work.append(following)
                elif pin == master.clock:
                    found["clock"].add((index, pin))
                elif master.kind == "flop" and pin not in master.data:
                    found["asynchronous"].add((index, pin))
                elif pin in master.test:
                    found["test"].add((index, pin))
                elif self.masked(index, pin):
                    found["masked"].add((index, pin))
                else:
                    found["data"].add((index, pin))
        return found

    def masked(self, index, pin):
        """Whether the mode hides a pin from the next state (a scan input with scan enable at 0)."""
        key = (index, pin)
        if key not in self.masked_memo:
            name, master, pins = self.cells[index]
            if master.kind == "flop":
                function = master.next_state
                values = [self.value_of(self.baseline, index, variable) for variable in function.variables]
                self.masked_memo[key] = not function.depends(values, function.variables.index(pin))
            elif master.kind == "gate":
                self.masked_memo[key] = any(self.value_of(self.baseline, index, test) == 1 for test in master.test)
            else:
                self.masked_memo[key] = False
        return self.masked_memo[key]


# CLOCKS
class Clocks:
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of_net(self, net):
        chain = []
        while True:
            if net in self.memo:
                result = self.memo[net]
                break
            if net in self.design.port_of:
                result = self.design.port_of[net]
                break
            driver = self.design.driver.get(net)
            if driver is None:
                result = "undriven"
                break
            index, pin = driver
            name, master, pins = self.design.cells[index]
            if master.kind == "gate":
                chain.append(net)
                net = pins[master.clock]
                continue
            if master.kind != "logic":
                result = f"output of {display(name)}"
                break
            moving = [pins[input_pin] for input_pin in master.inputs
                      if input_pin in pins and self.design.baseline[pins[input_pin]] == X]
            if len(moving) == 1:
                chain.append(net)
                net = moving[0]
                continue
            result = "+".join(sorted({self.of_net(other) for other in moving})) or "constant"
            break
        for passed in chain:
            self.memo[passed] = result
        self.memo[net] = result
        return result

    def of_cell(self, index):
        name, master, pins = self.design.cells[index]
        net = pins.get(master.clock)
        return "unclocked" if net is None else self.of_net(net)


# SOURCES
def flop_sources(design):
    sources = []
    for index, (name, master, pins) in enumerate(design.cells):
        if master.kind != "flop" or (master.clear is None and master.preset is None):
            continue
        values = tuple(design.value_of(design.baseline, index, pin) for pin in master.inputs)
        active = []
        for kind, function in (("clear", master.clear), ("preset", master.preset)):
            if function is not None:
                reading = function(tuple(values[master.inputs.index(variable)] for variable in function.variables))
                if reading != 0:
                    active.append(kind)
        if not active:
            continue
        if len(active) == 2:
            raise CheckError(f"{display(name)}: both clear and preset can be asserted")
        state = {master.state[0]: 0 if active[0] == "clear" else 1}
        if len(master.state) > 1:
            state[master.state[1]] = 1 - state[master.state[0]]
        for pin in master.outputs:
            if pin not in pins:
                continue
            function = master.state_outputs[pin]
            value = function(tuple(state.get(variable, X) for variable in function.variables))
            if value == X:
                raise CheckError(f"{display(name)}: output {pin} unknown in reset")
            sources.append({"name": display(name), "net": pins[pin], "value": value, "kind": "flop",
                            "cell": index})
    return sources


def asserts_clear(design, values, found):
    for index, pin in found.get("asynchronous", ()):
        name, master, pins = design.cells[index]
        for function in (master.clear, master.preset):
            if function is None or pin not in function.variables:
                continue
            reading = function(tuple(design.value_of(values, index, variable) for variable in function.variables))
            if reading == 1:
                return True
    return False


def port_sources(design):
    """Input ports that reach an asynchronous clear or preset, with the value that asserts it."""
    sources = []
    for net, port in sorted(design.port_of.items(), key=lambda item: item[1]):
        if design.baseline[net] != X:
            continue
        found = design.reach(net)
        if not found.get("asynchronous"):
            continue
        for value in (0, 1):
            values = bytearray(design.baseline)
            values[net] = value
            design.propagate(values, [index for index, _ in design.fanout.get(net, ())])
            if asserts_clear(design, values, found):
                sources.append({"name": port, "net": net, "value": value, "kind": "port", "cell": None})
                break
        else:
            raise CheckError(f"port {port} reaches an asynchronous pin but asserts none")
    return sources


# JUDGEMENT
def settles(design, values, index):
    """Whether a consumer's next state, gate enable or sampled pins are known with the source asserted."""
    name, master, pins = design.cells[index]
    if master.kind == "flop":
        for function in (master.clear, master.preset):
            if function is not None and \
                    function(tuple(design.value_of(values, index, pin) for pin in function.variables)) == 1:
                return True
        function = master.next_state
        return function(tuple(design.value_of(values, index, pin) for pin in function.variables)) != X
    if master.kind == "gate":
        enables = [design.value_of(values, index, pin) for pin in master.data + master.test]
        return 1 in enables or all(value == 0 for value in enables)
    for pin in master.data:
        nets = pins.get(pin, [])
        for net in nets if isinstance(nets, list) else [nets]:
            if values[net] == X:
                return False
    return True


def next_value(design, values, index):
    """A flop's output values after an edge at which its next state is known."""
    name, master, pins = design.cells[index]
    function = master.next_state
    state = function(tuple(design.value_of(values, index, pin) for pin in function.variables))
    states = {master.state[0]: state}
    if len(master.state) > 1 and state != X:
        states[master.state[1]] = 1 - state
    result = {}
    for pin in master.outputs:
        if pin in pins:
            output = master.state_outputs[pin]
            result[pins[pin]] = output(tuple(states.get(variable, X) for variable in output.variables))
    return result


class Analysis:
    def __init__(self, design, sources):
        self.design = design
        self.clocks = Clocks(design)
        self.source_nets = {source["net"] for source in sources}
        self.source_cells = {source["cell"] for source in sources if source["cell"] is not None}
        self.pure = {}
        self.results = []
        self.ever_settled = set()
        for source in sources:
            found = design.reach(source["net"])
            values = bytearray(design.baseline)
            values[source["net"]] = source["value"]
            design.propagate(values, [index for index, _ in design.fanout.get(source["net"], ())])
            consumers = defaultdict(set)
            for index, pin in found.get("data", ()):
                consumers[index].add(pin)
            settled = {index for index in consumers if settles(design, values, index)}
            self.ever_settled |= settled
            self.results.append((source, found, values, consumers, settled))

    def only_resets(self, net, seen=None):
        """Whether a net is made of reset sources and constants alone."""
        if net in self.pure:
            return self.pure[net]
        design = self.design
        if net in self.source_nets or design.baseline[net] != X:
            result = True
        else:
            driver = design.driver.get(net)
            result = False
            if driver is not None:
                index, pin = driver
                name, master, pins = design.cells[index]
                if master.kind == "logic":
                    seen = seen if seen is not None else set()
                    if net not in seen:
                        seen.add(net)
                        result = all(self.only_resets(pins[input_pin], seen)
                                     for input_pin in master.inputs if input_pin in pins)
        self.pure[net] = result
        return result

    def sampler(self, index):
        """A flop that takes a copy of the resets and nothing else, other than a reset synchronizer stage."""
        name, master, pins = self.design.cells[index]
        if master.kind != "flop" or index in self.source_cells:
            return False
        return all(self.only_resets(pins[pin]) for pin in master.data
                   if pin in pins and not self.design.masked(index, pin))

    def loads(self, index):
        found = defaultdict(set)
        name, master, pins = self.design.cells[index]
        for pin in master.outputs:
            if pin in pins:
                reach = self.design.reach(pins[pin])
                for kind, reached in reach.items():
                    found[kind] |= reached
        return found

    def second_stage(self, index, clock):
        found = self.loads(index)
        data = found.get("data", set())
        if len(data) != 1 or found.get("clock"):
            return None
        second, pin = next(iter(data))
        if self.design.cells[second][1].kind != "flop" or pin != "D" or self.clocks.of_cell(second) != clock:
            return None
        return second

    def unsettled_loads(self, index, values):
        """Loads of a reset copy that are not reset with the copy and the source asserted."""
        design = self.design
        after = bytearray(values)
        copied = next_value(design, values, index)
        changed = [net for net in copied if after[net] == X]
        for net, value in copied.items():
            after[net] = value
        design.propagate(after, [cell for net in changed for cell, _ in design.fanout.get(net, ())])
        found = self.loads(index)
        return {load for load, _ in found.get("data", ())
                if not settles(design, after, load) and not self.without_reset(load)}

    def without_reset(self, index):
        return self.design.cells[index][1].kind != "gate" and index not in self.ever_settled

    def followers(self, values, index):
        """Registers and gates whose next state or enable can follow this flop with the source asserted."""
        design = self.design
        found = set()
        work = [net for pin, net in design.cells[index][2].items() if pin in design.cells[index][1].outputs]
        seen = set(work)
        while work:
            net = work.pop()
            for load, pin in design.fanout.get(net, ()):
                name, master, pins = design.cells[load]
                if master.kind == "logic":
                    for output, function in master.functions.items():
                        following = pins.get(output)
                        if following is None or following in seen or values[following] != X \
                                or pin not in function.variables:
                            continue
                        known = tuple(design.value_of(values, load, variable) for variable in function.variables)
                        if function.depends(known, function.variables.index(pin)):
                            seen.add(following)
                            work.append(following)
                elif master.kind == "flop":
                    function = master.next_state
                    if pin in master.data and not design.masked(load, pin):
                        known = tuple(design.value_of(values, load, variable) for variable in function.variables)
                        if function.depends(known, function.variables.index(pin)):
                            found.add(load)
                elif master.kind == "gate":
                    if pin in master.data and all(design.value_of(values, load, test) != 1 for test in master.test):
                        found.add(load)
        return found

    def combinations(self, values, settled, found):
        """Registers that another source resets, each with the two or more flops that this source resets and
        that they follow."""
        design = self.design
        cleared = {index for index, _ in found.get("asynchronous", ())}
        judged = (self.ever_settled | self.source_cells) - settled - cleared
        taken = defaultdict(set)
        for index in settled:
            if design.cells[index][1].kind != "flop":
                continue
            for load in self.followers(values, index):
                if load in judged and design.cells[load][1].kind == "flop":
                    taken[load].add(index)
        return {load: flops for load, flops in taken.items() if len(flops) > 1}


def judge(design, sources, accepted):
    analysis = Analysis(design, sources)
    rows = []
    faults = []
    unreset_lists = []
    for source, found, values, consumers, settled in analysis.results:
        origin = source["name"].rsplit(".", 1)[0] if source["kind"] == "flop" else "the pin"
        for index, pin in found.get("clock", ()):
            faults.append(f"{source['name']} reaches the clock pin {pin} of {display(design.cells[index][0])}")
        by_clock = defaultdict(list)
        for index in consumers:
            by_clock[analysis.clocks.of_cell(index)].append(index)
        if not by_clock:
            clears = len(found.get("asynchronous", ()))
            rows.append((source["name"], "-", 0, f"asynchronous pins only ({clears})"))
            continue
        combined_by_clock = defaultdict(dict)
        for load, flops in analysis.combinations(values, settled, found).items():
            combined_by_clock[analysis.clocks.of_cell(load)][load] = flops

        for clock in sorted(set(by_clock) | set(combined_by_clock)):
            members = by_clock.get(clock, [])
            synchronizers = 0
            copies = 0
            unreset = set()
            unsettled = set()
            for index in members:
                name = display(design.cells[index][0])
                if analysis.sampler(index):
                    second = analysis.second_stage(index, clock)
                    if second is not None:
                        synchronizers += 1
                        continue
                    loads = analysis.unsettled_loads(index, values)
                    if index not in settled or loads:
                        faults.append(f"{source['name']} (output of {origin}) in {clock}: {name} samples it "
                                      f"alone, and {len(loads)} of the registers and gates it feeds are not "
                                      f"reset with it:\n    " + "\n    ".join(grouped(
                                          display(design.cells[load][0]) for load in loads)))
                        unsettled.add(name)
                        continue
                    copies += 1
                elif index in settled:
                    continue
                elif analysis.without_reset(index):
                    unreset.add(name)
                else:
                    unsettled.add(name)

            notes = []
            if synchronizers:
                notes.append(f"{synchronizers} synchronizer{'s' if synchronizers > 1 else ''}")
            if copies:
                notes.append(f"{copies} registered cop{'ies' if copies > 1 else 'y'}")
            if unreset:
                notes.append(f"{len(unreset)} without reset")
                unreset_lists.append(f"{source['name']} in {clock}, {len(unreset)} without reset:\n    "
                                     + "\n    ".join(grouped(unreset)))
            failing = []
            argued = False
            if unsettled:
                if accepted_for(accepted, "accepted", source["name"], clock, unsettled):
                    argued = True
                else:
                    failing.append(f"{len(unsettled)} not reset")
                    faults.append(f"{source['name']} (output of {origin}) in {clock}: {len(unsettled)} of "
                                  f"{len(members)} registers and gates take it and are not reset by it:\n    "
                                  + "\n    ".join(grouped(unsettled)))

            combined = combined_by_clock.get(clock, {})
            if combined:
                registers = defaultdict(set)
                for load in combined:
                    registers[BIT.sub("", display(design.cells[load][0]))].add(load)
                covered = accepted_combined(accepted, source["name"], clock, set(registers))
                argued = argued or bool(covered)
                open_loads = [load for name, loads in registers.items() if name not in covered for load in loads]
                if len(open_loads) < len(combined):
                    notes.append(f"{len(combined) - len(open_loads)} combined, accepted")
                if open_loads:
                    failing.append(f"{len(open_loads)} combined")
                    lines = []
                    for name in sorted(set(registers) - covered):
                        loads = registers[name]
                        label = grouped(display(design.cells[load][0]) for load in loads)[0]
                        flops = grouped(display(design.cells[flop][0])
                                        for flop in set().union(*(combined[load] for load in loads)))
                        shown = ", ".join(flops[:SHOWN])
                        if len(flops) > SHOWN:
                            shown += f" and {len(flops) - SHOWN} more"
                        lines.append(f"{label} from {shown}")
                    faults.append(f"{source['name']} (output of {origin}) in {clock}: registers that another "
                                  f"source resets follow two or more registers that it resets "
                                  f"({len(open_loads)} bits):\n    " + "\n    ".join(lines))

            extra = f" ({', '.join(notes)})" if notes else ""
            if failing:
                rows.append((source["name"], clock, len(members), f"FAULT ({', '.join(failing + notes)})"))
            elif argued:
                rows.append((source["name"], clock, len(members), "accepted by argument, not proved" + extra))
            else:
                kind = "synchronizer" if members and len(members) == synchronizers else "reset by it"
                rows.append((source["name"], clock, len(members), kind + extra))
    return rows, faults, unreset_lists


def load_accepted(path):
    try:
        with open(path, "rb") as handle:
            listing = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"accepted list: {error}")
    entries = []
    for part in ("accepted", "combined"):
        for entry in listing.get(part, []):
            entry["part"] = part
            entries.append(entry)
    for entry in entries:
        for key in ("source", "clock", "registers", "reason", "citation"):
            if not entry.get(key):
                raise CheckError(f"accepted list: an entry has no {key}")
        pattern = re.escape(entry["source"]).replace(re.escape("{lane}"), r"(?P<lane>\d+)")
        entry["pattern"] = re.compile(pattern + "$")
        entry["used"] = False
        entry["applied"] = []
        entry["stale"] = []
    return entries


def accepted_for(entries, part, source, clock, registers):
    for entry in entries:
        if entry["part"] != part:
            continue
        match = entry["pattern"].match(source)
        if not match or entry["clock"] != clock:
            continue
        lane = match.groupdict().get("lane") or ""
        listed = {register.replace("{lane}", lane) for register in entry["registers"]}
        entry["used"] = True
        if listed == registers:
            entry["applied"].append((source, listed))
            return entry
    return None


def accepted_combined(entries, source, clock, registers):
    """The registers that entries accept. An entry that lists a register the check no longer finds fails."""
    covered = set()
    for entry in entries:
        if entry["part"] != "combined":
            continue
        match = entry["pattern"].match(source)
        if not match or entry["clock"] != clock:
            continue
        lane = match.groupdict().get("lane") or ""
        listed = {register.replace("{lane}", lane) for register in entry["registers"]}
        entry["used"] = True
        stale = listed - registers
        if stale:
            entry["stale"].append((source, stale))
            continue
        entry["applied"].append((source, listed))
        covered |= listed
    return covered


def grouped(names):
    """Register bits shown once per register, with the bit count."""
    counts = defaultdict(int)
    for name in names:
        counts[BIT.sub("", name)] += 1
    return [f"{name} ({count} bits)" if count > 1 else name for name, count in sorted(counts.items())]


def table(rows):
    headings = ("source", "clock", "consumers", "class")
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_case(path):
    case = {}
    try:
        text = read_text(path)
    except OSError as error:
        raise CheckError(str(error))
    for value, ports in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text, re.M):
        for port in ports.split():
            case[port] = int(value)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="its set_case_analysis lines set the mode")
    parser.add_argument("--accepted", required=True)
    parser.add_argument("--empty", action="append", default=[], help="cells without logic, by pattern")
    parser.add_argument("--macro", action="append", default=[], help="Liberty file of a macro")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    started = time.time()
    sys.setrecursionlimit(20000)

    try:
        accepted = load_accepted(arguments.accepted)
        case = read_case(arguments.sdc)
        netlist = Netlist(arguments.netlist, arguments.empty)
        wanted = {master for master, _, _ in netlist.instances}
        masters = read_masters(arguments.liberty, arguments.macro, wanted)
        unknown = sorted(wanted - set(masters))
        if unknown:
            raise CheckError(f"cells in no Liberty file: {' '.join(unknown)}")
        design = Design(netlist, masters, case)
        sources = sorted(flop_sources(design), key=lambda source: source["name"]) + port_sources(design)
        if not sources:
            raise CheckError("no reset source found")
        rows, faults, unreset_lists = judge(design, sources, accepted)
    except (CheckError, LibertyError, OSError) as error:
        print(f"reset_crossings: FAIL {error}")
        sys.exit(1)

    print(f"reset_crossings: {arguments.netlist}, {len(netlist.instances)} cells "
          f"({netlist.empty} without logic), case analysis "
          f"{', '.join(f'{port}={value}' for port, value in sorted(case.items()))}")
    print(table(rows))
    print("reset by it: every register and clock gate that the source reaches has a constant next state or "
          "enable while it is asserted. This is harmless because a reset synchronizer holds its output "
          "asserted for two edges or more of its clock, and a reset pin is held for its minimum length.")
    print("without reset: registers and macros that no source sets to a constant. Their content after any "
          "reset is as unknown as at power-up. The reset check from unknown registers covers that for the "
          "core reset only.")
    print("registered copy: a flop that samples resets alone and whose loads are all reset with it.")
    print("combined: a register that another source resets, whose next state can follow two or more registers "
          "that the source resets while it is asserted. Those registers can take the source at different edges, "
          "and the register keeps a combination that neither edge gives after the source is released. Registers "
          "without reset, clock gates and macros are not judged for this.")
    for listing in unreset_lists:
        print(f"without reset, {listing}")
    for entry in accepted:
        for source, registers in entry["applied"]:
            way = "into" if entry["part"] == "accepted" else "combined in"
            print(f"accepted by argument, not proved: {source} {way} {', '.join(sorted(registers))} "
                  f"in {entry['clock']}. {entry['reason']} ({entry['citation']})")
        if not entry["used"]:
            faults.append(f"accepted entry {entry['source']} in {entry['clock']} matches no source")
        for source, registers in entry["stale"]:
            faults.append(f"accepted entry {entry['source']} in {entry['clock']} lists registers that do not "
                          f"combine {source}: {', '.join(sorted(registers))}")
    for fault in faults:
        print(f"reset_crossings: FAULT {fault}")
    elapsed = time.time() - started
    verdict = "FAIL" if faults else "PASS"
    print(f"reset_crossings: {verdict} {len(sources)} sources, {len(rows)} rows, {len(faults)} faults, "
          f"{elapsed:.0f} s")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
