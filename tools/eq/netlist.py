# Reading and rewriting a flat gate-level netlist of one module

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
DECLARATIONS = {"module", "input", "output", "inout", "wire", "endmodule", "assign", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = []
        self.outputs = []
        statement = []
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("/*") or token.startswith("//"):
                continue
            statement.append((token, match.start(), match.end()))
            if token == ";" or token == "endmodule":
                self.read_statement(statement)
                statement = []
        self.driver = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = instance

    def read_statement(self, statement):
        words = [token for token, _, _ in statement]
        if words[0] == "output":
            self.outputs.extend(expand_declaration(words))
            return
        if words[0] in DECLARATIONS or len(words) < 4 or words[2] != "(":
            return
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth = 0
            net = []
            index += 2
            while True:
                token = words[index]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                net.append(token + " " if token.startswith("\\") else token)
                index += 1
            pins[pin] = "".join(net)
            if words[index] == ",":
                index += 1
        self.instances.append(Instance(words[0], words[1], pins, statement[0][1], statement[-1][2]))

    def replace(self, instance, pins):
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        statement = f"{instance.cell} {instance.name} (\n    {connections});"
        return self.text[:instance.start] + statement + self.text[instance.end:]


def expand_declaration(words):
    names = []
    width = None
    index = 1
    if words[index] == "[":
        high = int(words[index + 1])
        low = int(words[index + 3])
        width = range(min(high, low), max(high, low) + 1)
        index += 5
    for word in words[index:]:
        if word in (",", ";"):
            continue
        if width is None:
            names.append(word)
        else:
            names.extend(f"{word}[{bit}]" for bit in width)
    return names
