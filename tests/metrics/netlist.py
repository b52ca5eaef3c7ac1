"""Gate-level netlist reader"""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeram7_64x28")


class NetlistError(Exception):
    pass


def plain(name):
    """Drop the escapes of a Verilog or SAIF name."""
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """Instances, their pin-to-net connections and the continuous assignments of one flat module."""

    def __init__(self, path, pin_directions, top=None):
        self.path = path
        self.directions = pin_directions
        self.ports = {}
        self.instances = []
        self.aliases = {}
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.module = None
        self._read(top)

    # tokens
    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        return token

    def _skip_statement(self):
        while self._take() != ";":
            pass

    # read the module
    def _read(self, top):
        while self._peek() is not None:
            token = self._take()
            if token != "module":
                continue
            name = plain(self._take())
            if top is not None and name != top:
                while self._take() != "endmodule":
                    pass
                continue
            self.module = name
            self._skip_statement()
            self._body()
            return
        raise NetlistError(f"{self.path}: no module {top or ''}")

    def _range(self):
        if self._peek() != "[":
            return None
        self._take("[")
        high = int(self._take())
        self._take(":")
        low = int(self._take())
        self._take("]")
        return high, low

    def _net_bits(self):
        """Read one connection expression as a list of bit names, most significant first."""
        token = self._take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self._net_bits())
                separator = self._take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
        if token == ")":
            self.position -= 1
            return []
        match = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
        if match:
            digits = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"1'b{digit}" for digit in digits]
        if re.fullmatch(r"\d+'.+", token):
            raise NetlistError(f"{self.path}: constant {token} is not binary")
        name = plain(token)
        if self._peek() == "[":
            self._take("[")
            high = int(self._take())
            if self._peek() == ":":
                self._take(":")
                low = int(self._take())
                self._take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self._take("]")
            return [f"{name}[{high}]"]
        if name in self.ports and self.ports[name][1] is not None:
            high, low = self.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _body(self):
        while True:
            token = self._take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout"):
                bits = self._range()
                while True:
                    self.ports[plain(self._take())] = (token, bits)
                    if self._take() == ";":
                        break
                continue
            if token in ("wire", "reg", "supply0", "supply1"):
                self._skip_statement()
                continue
            if token == "assign":
                left = self._net_bits()
                self._take("=")
                right = self._net_bits()
                self._take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assignment of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            self._instance(plain(token))

    def _instance(self, cell):
        if self._peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell}")
        inst = Instance(plain(self._take()), cell)
        self._take("(")
        while self._peek() != ")":
            self._take(".")
            pin = plain(self._take())
            self._take("(")
            bits = self._net_bits()
            self._take(")")
            if len(bits) == 1:
                inst.pins[pin] = bits[0]
            elif bits:
                for offset, bit in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        self.instances.append(inst)

    # queries
    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise NetlistError(f"no LEF view of cell {cell}")
        if pin not in pins:
            raise NetlistError(f"cell {cell} has no pin {pin} in its LEF view")
        return pins[pin]

    def drivers(self):
        """Map each net to the instance and pin that drive it."""
        driven = {}
        for inst in self.instances:
            for pin, net in inst.pins.items():
                if self.direction(inst.cell, pin) == "OUTPUT" and not net.startswith("1'b"):
                    driven[net] = (inst, pin)
        return driven


def lef_directions(paths):
    """Read the direction of every pin of every LEF macro."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or len(paths) < len(MACROS) + 3:
        raise NetlistError(f"missing kit LEF files: {missing or lef_dir}")
    return paths


def read(path, top="npe"):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    netlist = Netlist(path, lef_directions(kit_lefs()), top)
    if not netlist.instances:
        raise NetlistError(f"{path}: no instances")
    return netlist


def flavour(cell):
    match = FLAVOUR.search(cell)
    return match.group(1) if match else None


def is_physical(cell):
    return bool(PHYSICAL.match(cell))


def default_netlist(root):
    """The final netlist where the layout has one, else the placed one."""
    for name in ("final.v", "place.v"):
        path = os.path.join(root, "build", "layout", name)
        if os.path.isfile(path):
            return path
    raise NetlistError("no layout netlist in build/layout (final.v or place.v)")
