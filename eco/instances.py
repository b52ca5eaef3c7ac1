"""Instance readers for DEF, netlists, cell LEFs and the ban list"""

import re

VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
VERILOG_INSTANCE = re.compile(rf"^({VERILOG_NAME})\s+(?:#\s*\(.*?\)\s*)?({VERILOG_NAME})\s*\(", re.S)
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "parameter", "localparam", "timescale", "default_nettype"}
PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER")


class ReadError(Exception):
    pass


def plain(name):
    """Drop the escapes of a DEF or Verilog name."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None


def read_def(path):
    """Return (database units per micron, components by plain name) of a DEF."""
    units = None
    declared = None
    components = {}
    statement = []
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise ReadError(f"{path}:{number}: cannot read component '{' '.join(statement)[:60]}'")
            component = Component(plain(statement[1]), statement[2])
            for index, word in enumerate(statement):
                if word == "+" and index + 1 < len(statement):
                    keyword = statement[index + 1]
                    if keyword in PLACEMENT_STATUS:
                        fields = statement[index + 2:index + 7]
                        if len(fields) < 5 or fields[0] != "(" or fields[3] != ")":
                            raise ReadError(f"{path}:{number}: cannot read the placement of {component.name}")
                        component.status = keyword
                        component.x = int(fields[1])
                        component.y = int(fields[2])
                        component.orient = fields[4]
            if component.name in components:
                raise ReadError(f"{path}:{number}: component {component.name} appears twice")
            components[component.name] = component
            statement = []
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        raise ReadError(f"{path}: {len(components)} components read, {declared} declared")
    return units, components


def read_verilog(path):
    """Return (instance name, master) of every cell instance in a structural netlist."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement.startswith("module") or statement.startswith("`"):
            continue
        match = VERILOG_INSTANCE.match(statement)
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        instances.append((plain(match.group(2)), plain(match.group(1))))
    return instances


def read_instances(path):
    """Return (instance name, master) pairs from a DEF or a netlist, chosen by the file's suffix."""
    if path.endswith(".def"):
        return [(component.name, component.master) for component in read_def(path)[1].values()]
    if path.endswith(".v"):
        return read_verilog(path)
    raise ReadError(f"{path}: neither a DEF (.def) nor a netlist (.v)")


def read_cell_classes(paths):
    """Return the LEF CLASS of every macro in the given LEF files."""
    classes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = " ".join(word for word in words[1:] if word != ";")
                elif words[:2] == ["END", name]:
                    name = None
    if not classes:
        raise ReadError("no cells in " + " ".join(paths))
    return classes


def read_ban_list(path):
    """Banned cell names, one a line, comments starting with #."""
    with open(path) as stream:
        names = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not names:
        raise ReadError(f"{path}: no banned cells")
    return names
