# ============================================================================
# netlist.py
# Flat netlists, placements and spare lists for the ECO planner
# ============================================================================

import fnmatch
import importlib.util
import json
import re
from pathlib import Path

# The checks' reader is loaded under another name, because this file has the
# same name and would otherwise import itself.
_SOURCE = importlib.util.spec_from_file_location(
    "check_netlist", Path(__file__).resolve().parents[2] / "scripts" / "netlist.py")
reader = importlib.util.module_from_spec(_SOURCE)
_SOURCE.loader.exec_module(reader)

SCAN_PINS = reader.SCAN_PINS
Cell = reader.Cell
Instance = reader.Instance


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
def read_library(liberty, blocks=()):
    """Liberty cells, and hardened blocks taken from their Verilog ports."""
    cells = reader.read_liberty(liberty)
    for path in blocks:
        for name, module in reader.read_verilog([path]).items():
            if name in cells:
                continue
            cell = Cell(name)
            cell.kind = "macro"
            for port in module.ports:
                for bit in module.port_bits(port):
                    if module.directions.get(port) == "output":
                        cell.outputs[bit] = ""
                    else:
                        cell.inputs.add(bit)
            cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """One flat module with every net's driver and loads."""

    def __init__(self, path, library, top=None):
        modules = reader.read_verilog([path])
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ValueError(f"netlist: {path} holds {len(tops)} top modules, give --top")
            top = tops[0]
        if top not in modules:
            raise ValueError(f"netlist: {path} has no module {top}")
        self.path = path
        self.top = top
        self.design = reader.Design(modules, library, top)
        self.instances = self.design.instances
        self.drivers = self.design.drivers
        self.loads = self.design.loads
        self.inputs = []
        self.outputs = []
        for port, (direction, bits) in self.design.ports.items():
            for bit in bits:
                (self.outputs if direction == "output" else self.inputs).append(bit)
        self.port_net = {bit: self.design.find(bit) for bit in self.inputs + self.outputs}
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = ", ".join(self.pin_name(inst, pin) for inst, pin in drivers[:3])
                raise ValueError(f"netlist: {path}: net {net} has several drivers ({names})")

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    @staticmethod
    def pin_name(instance, pin):
        return pin if instance is None else f"{instance.name}/{pin}"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_sizes(paths):
    """Width and height of each LEF macro in um."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def _def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_places(path, sizes):
    """Centre of every placed component of a DEF in um, and its master.

    Only the COMPONENTS section is read, and the file is left there."""
    units = 1000.0
    places = {}
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            statement += words
            if statement[-1] != ";":
                continue
            _add_component(statement, units, sizes, places)
            statement = []
    if not inside:
        raise ValueError(f"def: {path} has no COMPONENTS section")
    return places


def _add_component(words, units, sizes, places):
    if words[0] != "-":
        return
    name, master = _def_name(words[1]), words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2]) / units
            y = float(words[index + 3]) / units
            orient = words[index + 5]
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            places[name] = (master, x + width / 2, y + height / 2)
            return


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
class Spare:
    __slots__ = ("name", "master", "kind", "cluster", "x", "y")

    def __init__(self, record):
        self.name = record["name"]
        self.master = record["master"]
        self.kind = record["kind"]
        self.cluster = record["cluster"]
        self.x = float(record["x"])
        self.y = float(record["y"])


def read_spares(path):
    data = json.loads(Path(path).read_text())
    for key in ("pattern", "spares", "ties"):
        if key not in data:
            raise ValueError(f"spares: {path} has no '{key}'")
    spares = [Spare(record) for record in data["spares"]]
    ties = {}
    for cluster, tie in data["ties"].items():
        for key in ("instance", "low", "high"):
            if key not in tie:
                raise ValueError(f"spares: tie of cluster {cluster} has no '{key}'")
        ties[cluster] = dict(tie)
    for spare in spares:
        if spare.cluster not in ties:
            raise ValueError(f"spares: {spare.name} is in cluster {spare.cluster}, which has no tie")
    return data["pattern"], spares, ties, data.get("reach_um")
