import re

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule", "assign"}


class Netlist:
    """A flat gate-level netlist: instances with their masters and pin nets."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            first = statement.split(None, 1)[0]
            if first == "assign":
                match = ASSIGN.match(statement)
                if match:
                    self._join(match.group(1), match.group(2))
                continue
            if first in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            name = name.strip()
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                if net:
                    self.pins[name][pin] = net.strip()
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((name, pin))

    def _root(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, left, right):
        self.alias[self._root(left)] = self._root(right)

    def net(self, name):
        return self._root(name.strip())

    def pin_net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.net(net)

    def connected(self, net):
        return self.loads.get(self.net(net), [])
