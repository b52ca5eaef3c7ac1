"""Bit-parallel logic simulation of a gate-level netlist"""

import glob
import os
import random
import sys

import liberty

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "metrics"))
import netlist as gate_netlist  # noqa: E402


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Design:
    """One flat module: its ports, instances by name and assignments."""

    def __init__(self, source):
        self.module = source.module
        self.inputs = []
        self.outputs = []
        for name, (direction, bits) in source.ports.items():
            if bits is None:
                names = [name]
            else:
                high, low = bits
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            if direction == "input":
                self.inputs.extend(names)
            elif direction == "output":
                self.outputs.extend(names)
        self.instances = {inst.name: Instance(inst.name, inst.cell, dict(inst.pins)) for inst in source.instances}
        self.assigns = list(source.aliases.items())

    def loads(self, cells):
        """Map each net to the (instance, pin) pairs that read it."""
        readers = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if cell is None or pin not in cell.pins or cell.pins[pin].direction == "input":
                    readers.setdefault(net, []).append((instance, pin))
        return readers

    def drivers(self, cells):
        """Map each net to the (instance, pin) that drives it."""
        driven = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if net is not None and pin in cell.pins and cell.pins[pin].direction == "output":
                    driven[net] = (instance, pin)
        return driven


def read(path, top="npe"):
    """Read a flat structural netlist with the project's reader."""
    try:
        return Design(gate_netlist.read(path, top))
    except gate_netlist.NetlistError as error:
        raise NetlistError(str(error)) from error


def kit_cells(platform, corner="SS"):
    """Every standard cell of the kit's Liberty files at one corner."""
    cells = {}
    pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*VT_{corner}_nldm_*.lib*")
    paths = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
    if not paths:
        raise NetlistError(f"no Liberty files match {pattern}")
    for path in paths:
        cells.update(liberty.read(path))
    return cells


def _compile(node):
    """Turn a function tree into Python source over words v[...] and mask m."""
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "m" if node[1] else "0"
    if kind == "not":
        return f"(m ^ {_compile(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({_compile(node[1])} {operator} {_compile(node[2])})"


class Simulator:
    """Random bit-parallel simulation of the combinational logic between registers."""

    def __init__(self, netlist, cells, width=256, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.functions = {}
        self.order = []
        self.state = {}
        self.sources = []
        self._levelize()

    def _function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].pins[pin].function
            tree = liberty.Expression(text).tree
            self.functions[key] = eval(f"lambda v, m: {_compile(tree)}")
        return self.functions[key]

    def _levelize(self):
        """Order the combinational cells; registers, latches and macros are sources."""
        combinational = []
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.master)
            if cell is None or cell.sequential:
                for pin, net in instance.pins.items():
                    if net is None:
                        continue
                    # a macro's pins all count, since logic evaluated later overwrites its inputs
                    if cell is None or (pin in cell.pins and cell.pins[pin].direction == "output"):
                        self.sources.append((instance, pin, net))
                continue
            if not cell.outputs():
                continue
            combinational.append(instance)
        driver = {}
        for instance in combinational:
            for pin in self.cells[instance.master].outputs():
                net = instance.pins.get(pin.name)
                if net is not None:
                    driver[net] = instance
        done = set()
        visiting = set()
        for instance in combinational:
            stack = [(instance, False)]
            while stack:
                current, expanded = stack.pop()
                if current.name in done:
                    continue
                if expanded:
                    visiting.discard(current.name)
                    done.add(current.name)
                    self.order.append(current)
                    continue
                if current.name in visiting:
                    raise NetlistError(f"combinational loop through {current.name}")
                visiting.add(current.name)
                stack.append((current, True))
                cell = self.cells[current.master]
                for pin in cell.inputs():
                    net = current.pins.get(pin.name)
                    upstream = driver.get(net)
                    if upstream is not None and upstream.name not in done:
                        stack.append((upstream, False))

    def run(self, values):
        """Evaluate every net from the values of inputs and sources (missing ones random)."""
        mask = self.mask
        nets = {"1'b0": 0, "1'b1": mask}
        for name in self.netlist.inputs:
            nets[name] = values.get(name, self.random.getrandbits(self.width))
        for instance, pin, net in self.sources:
            nets[net] = values.get(net, self.random.getrandbits(self.width))
        for target, source in self.netlist.assigns:
            if source in nets:
                nets[target] = nets[source]
        for instance in self.order:
            cell = self.cells[instance.master]
            inputs = {}
            for pin in cell.inputs():
                net = instance.pins.get(pin.name)
                inputs[pin.name] = nets.get(net, 0) if net is not None else 0
            for pin in cell.outputs():
                net = instance.pins.get(pin.name)
                if net is not None and cell.pins[pin.name].function:
                    nets[net] = self._function(instance.master, pin.name)(inputs, mask)
        return nets
