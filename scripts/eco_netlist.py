"""Boolean signatures of the nets of a placed database, for mapping an ECO onto it.

Flop, macro and port outputs are free variables. Every other net is evaluated through its
driver's Liberty function on random words, so two nets with equal signatures are equal on
every sampled state, and a signature is compared with a function of named nets.
"""

import glob
import random
import re

WIDTH = 4096


class Unmapped(Exception):
    pass


def liberty_functions(lib_dir):
    """Output pin functions of the combinational cells, from the SS Liberty files."""
    functions = {}
    for path in sorted(glob.glob(f"{lib_dir}/SS/asap7sc7p5t_*.lib")):
        text = open(path).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            if re.search(r"\bff\s*\(|\blatch\s*\(|clock_gating", body):
                continue
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[name] = outputs
    return functions


def compile_function(text, mask):
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, lambda values: eval(code, {}, values) & mask


class Signatures:
    def __init__(self, block, lib_dir, seed=1, width=WIDTH):
        self.block = block
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.functions = {}
        for cell, outputs in liberty_functions(lib_dir).items():
            self.functions[cell] = {pin: compile_function(text, self.mask) for pin, text in outputs.items()}
        self.fixed = {}
        self.memo = {}

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def variable(self, net):
        key = net.getName()
        if key not in self.fixed:
            self.fixed[key] = self.random.getrandbits(self.mask.bit_length())
        return self.fixed[key]

    def force(self, net, value):
        """Fix a free net to all zeros, all ones or a given word, and forget derived values."""
        self.fixed[net.getName()] = {0: 0, 1: self.mask}.get(value, value)
        self.memo = {}

    def release(self, net):
        self.fixed.pop(net.getName(), None)
        self.memo = {}

    def value(self, net):
        key = net.getName()
        if key in self.memo:
            return self.memo[key]
        if key in self.fixed:
            return self.fixed[key]
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in self.memo or name in self.fixed:
                stack.pop()
                continue
            iterm = self.driver(current)
            master = iterm.getInst().getMaster().getName() if iterm else None
            if iterm is None or master not in self.functions:
                if master and master.startswith("TIEHI"):
                    self.memo[name] = self.mask
                elif master and master.startswith("TIELO"):
                    self.memo[name] = 0
                else:
                    self.memo[name] = self.variable(current)
                stack.pop()
                continue
            names, function = self.functions[master][iterm.getMTerm().getName()]
            inputs = {}
            pending = []
            for pin in names:
                input_net = iterm.getInst().findITerm(pin).getNet()
                if input_net is None:
                    raise Unmapped(f"{iterm.getInst().getName()}/{pin} is unconnected")
                input_name = input_net.getName()
                if input_name in self.memo:
                    inputs[pin] = self.memo[input_name]
                elif input_name in self.fixed:
                    inputs[pin] = self.fixed[input_name]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            self.memo[name] = function(inputs)
            stack.pop()
        return self.memo[net.getName()]

    def invert(self, word):
        return ~word & self.mask


def find_inst(block, name):
    """An instance by its name as written in Verilog, with or without escapes."""
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    if inst is None:
        raise Unmapped(f"no instance {name}")
    return inst


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    if net is None:
        raise Unmapped(f"no net {name}")
    return net


def flop_output(block, name):
    """The net on a flop's output pin and whether it is inverted (QN)."""
    inst = find_inst(block, name)
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet(), iterm.getMTerm().getName() == "QN"
    raise Unmapped(f"{name} drives nothing")
