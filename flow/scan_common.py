import re


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDFH"))


def driver(net):
    """The output pin or input port that drives net, as (inst, iterm) or (None, bterm)."""
    if net is None:
        return None, None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst(), iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return None, bterm
    return None, None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


_roots = {}


def clock_root(flop):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = flop.findITerm("CLK").getNet()
    if net is None:
        return None
    if net.getName() not in _roots:
        _roots[net.getName()] = trace_clock(net)
    return _roots[net.getName()]


def trace_clock(net):
    for _ in range(64):
        inst, pin = driver(net)
        if inst is None:
            return pin.getName() if pin is not None else None
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        source = single_input(inst)
        if source is None:
            return None
        net = source.getNet()
    return None


def fan_in_flops(flop, depth=8):
    """Flops in the combinational fan-in of D, up to depth cells back."""
    found = set()
    nets = [flop.findITerm("D").getNet()]
    for _ in range(depth):
        following = []
        for net in nets:
            inst, _pin = driver(net)
            if inst is None:
                continue
            if is_flop(inst):
                found.add(inst.getName())
                continue
            following += [iterm.getNet() for iterm in inst.getITerms()
                          if iterm.isInputSignal() and iterm.getNet() is not None]
        nets = following
    return found


def read_synchronizers(path):
    """Instance paths of the synchronizer wrappers, as synthesis listed them."""
    with open(path) as handle:
        return [line.strip().split("/", 1)[1] for line in handle if "/" in line]


def synchronizer_of(flop, synchronizers):
    name = plain_name(flop)
    for path in synchronizers:
        if name.startswith(path + "."):
            return path
    return None


def first_stage(flop, synchronizers):
    """A synchronizer flop that no other flop of its own synchronizer feeds."""
    path = synchronizer_of(flop, synchronizers)
    if path is None:
        return False
    return not any(name.replace("\\", "").startswith(path + ".") for name in fan_in_flops(flop))


def plain_name(inst):
    return inst.getName().replace("\\", "")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]
