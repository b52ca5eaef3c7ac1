"""Liberty cell reader"""

import gzip
import itertools
import re

SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
GROUP_OPEN = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$")
SIMPLE_ATTRIBUTE = re.compile(r"^([A-Za-z_][\w.]*)\s*:\s*(.*)$")
COMPLEX_ATTRIBUTE = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$")


class LibertyError(Exception):
    pass


class Pin:
    __slots__ = ("name", "direction", "function")

    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None


class Cell:
    __slots__ = ("name", "pins", "sequential")

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]


STRUCTURE = re.compile(r'"[^"]*"|[{};]|[^"{};]+')


def _lines(path):
    """Yield (line number, text) with comments removed and continued lines joined."""
    opener = gzip.open if path.endswith(".gz") else open
    in_comment = False
    pending = ""
    start = 0
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            # strip block comments, which can span lines
            text = ""
            while line:
                if in_comment:
                    end = line.find("*/")
                    if end < 0:
                        line = ""
                    else:
                        line = line[end + 2:]
                        in_comment = False
                else:
                    begin = line.find("/*")
                    if begin < 0:
                        text += line
                        line = ""
                    else:
                        text += line[:begin]
                        line = line[begin + 2:]
                        in_comment = True
            text = text.strip()
            if not text:
                continue
            if not pending:
                start = number
            if text.endswith("\\"):
                pending += text[:-1] + " "
                continue
            yield start, pending + text
            pending = ""
    if pending:
        raise LibertyError(f"{path}:{start}: statement continues past the end of the file")


def _events(path):
    """Yield (line number, event, text): a group opened with its header, an attribute, or a group closed."""
    for number, text in _lines(path):
        # take the common case of one statement a line
        last = text[-1]
        if last in "{};" and '"' not in text and sum(text.count(mark) for mark in "{};") == 1:
            body = text[:-1].strip()
            if last == "{":
                yield number, "open", body
            elif last == ";":
                yield number, "attribute", body
            else:
                if body:
                    yield number, "attribute", body
                yield number, "close", ""
            continue
        body = ""
        for piece in STRUCTURE.findall(text):
            if piece == "{":
                yield number, "open", body.strip()
                body = ""
            elif piece == ";":
                yield number, "attribute", body.strip()
                body = ""
            elif piece == "}":
                if body.strip():
                    yield number, "attribute", body.strip()
                yield number, "close", ""
                body = ""
            else:
                body += piece
        # a simple attribute may end its line without a semicolon
        if body.strip():
            yield number, "attribute", body.strip()


def read(path):
    """Read every cell of a Liberty file, with its pins' directions and functions."""
    cells = {}
    stack = []
    for number, event, text in _events(path):
        if event == "close":
            if not stack:
                raise LibertyError(f"{path}:{number}: unbalanced closing brace")
            stack.pop()
            continue
        if event == "open":
            group = GROUP_OPEN.match(text)
            if not group:
                raise LibertyError(f"{path}:{number}: cannot read group '{text[:60]}'")
            kind = group.group(1)
            name = group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                if name in cells:
                    raise LibertyError(f"{path}:{number}: cell {name} appears twice")
                cells[name] = Cell(name)
            elif len(stack) == 3 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                if kind == "pin":
                    cell.pins[name] = Pin(name)
                elif kind in ("bus", "bundle"):
                    raise LibertyError(f"{path}:{number}: cell {cell.name} has a {kind}, which is not read")
                elif kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
            continue
        attribute = SIMPLE_ATTRIBUTE.match(text) or COMPLEX_ATTRIBUTE.match(text)
        if not attribute:
            raise LibertyError(f"{path}:{number}: cannot read '{text[:60]}'")
        if len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
            key = attribute.group(1)
            value = attribute.group(2).strip().strip('"')
            pin = cells[stack[1][1]].pins[stack[2][1]]
            if key == "direction":
                pin.direction = value
            elif key == "function":
                pin.function = value
    if stack:
        raise LibertyError(f"{path}: group {stack[-1][0]} ({stack[-1][1]}) is not closed")
    if not cells:
        raise LibertyError(f"{path}: no cells")
    return cells


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()])")


class Expression:
    """A parsed Liberty function, evaluated on a dict of input values."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise LibertyError(f"cannot parse function '{text}' at '{text[position:]}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise LibertyError(f"cannot parse function '{text}': '{self.tokens[self.position]}' left over")
        self.variables = sorted(self._variables(self.tree))

    # grammar: or := xor ('+'|'|' xor)* ; xor := and ('^' and)* ; and := unary (('*'|'&')? unary)*
    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        if self.position >= len(self.tokens):
            raise LibertyError(f"cannot parse function '{self.text}': ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def _or(self):
        node = self._xor()
        while self._peek() in ("+", "|"):
            self._take()
            node = ("or", node, self._xor())
        return node

    def _xor(self):
        node = self._and()
        while self._peek() == "^":
            self._take()
            node = ("xor", node, self._and())
        return node

    def _and(self):
        node = self._unary()
        while self._peek() is not None and self._peek() not in ("+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self._take()
            node = ("and", node, self._unary())
        return node

    def _unary(self):
        token = self._take()
        if token == "!":
            node = ("not", self._unary())
        elif token == "(":
            node = self._or()
            if self._take() != ")":
                raise LibertyError(f"cannot parse function '{self.text}': missing ')'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token in ("*", "&", "+", "|", "^", ")", "'"):
            raise LibertyError(f"cannot parse function '{self.text}': unexpected '{token}'")
        else:
            node = ("var", token)
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def _variables(self, node):
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self._variables(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left and right
        if kind == "or":
            return left or right
        return left != right

    def truth_table(self, inputs):
        """Output for every assignment of inputs, first input as the most significant bit."""
        table = []
        for bits in itertools.product((False, True), repeat=len(inputs)):
            table.append(self.evaluate(dict(zip(inputs, bits))))
        return tuple(table)
