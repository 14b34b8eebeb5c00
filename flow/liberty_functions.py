"""Cell functions from Liberty, and bit-parallel evaluation of a gate netlist"""

import gzip
import re

CELL = re.compile(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
OUTPUT = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*"([^"]+)"', re.S)


def library_functions(paths):
    """Function of each output pin of each cell, as a Python expression over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.group(1), match.end()) for match in CELL.finditer(text)]
        for index, (name, start) in enumerate(starts):
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            for pin, function in OUTPUT.findall(text[start:end]):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(name, {})[pin] = compile(expression, name + "." + pin, "eval")
    return functions


class Evaluator:
    """Values of nets as words of parallel samples. Every register, macro, clock gate and port output
    starts a cone, with the value that start(kind, instance, pin) gives, or start("port", name, None)."""

    def __init__(self, design, functions, width, start):
        self.design = design
        self.functions = functions
        self.mask = (1 << width) - 1
        self.start = start
        self.values = {}

    def first(self, net):
        design = self.design
        if net in design.inputs:
            return self.start("port", net, None) & self.mask
        if net not in design.drivers:
            return self.start("open", net, None) & self.mask
        inst, pin = design.drivers[net]
        kind = design.kind(inst)
        master = design.instances[inst][0]
        if kind == "tie":
            return self.mask if master.startswith("TIEHI") else 0
        value = self.start(kind, inst, pin) & self.mask
        if kind == "register" and pin == "QN":
            return ~value & self.mask
        return value

    def value(self, net):
        design = self.design
        net = design.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None or design.kind(driver[0]) != "logic":
                self.values[current] = self.first(current)
                stack.pop()
                continue
            inst, pin = driver
            master, pins = design.instances[inst]
            inputs = {other: design.resolve(source) for other, source in pins.items() if not design.is_output(inst, other)}
            pending = [source for source in inputs.values() if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {other: self.values[source] for other, source in inputs.items()}
            self.values[current] = eval(self.functions[master][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]
