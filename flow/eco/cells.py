#!/usr/bin/env python3
# ============================================================================
# cells.py
# All-layer ECO plan onto new library cells
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import plan  # noqa: E402
import sites  # noqa: E402
from plan import PREFIX, EcoError, centroid, data_pins, distance, short, tcl_word  # noqa: E402

# Cells the patch never takes from the library for its logic
LOGIC_EXCLUDED = ["*clk*", "*dly*", "*diode*", "*conb*", "*tap*", "*fill*", "*decap*", "*buf_16", "*lpflow*"]
BUFFER = PREFIX + "buf_12"
TAP = PREFIX + "buf_2"
DELAY = PREFIX + "dlygate4sd3_1"
DIODE = PREFIX + "diode_2"
SCAN_KINDS = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp"}
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}
# Load in pF that a base net already estimated over its reach may gain
ALLOWANCE = 0.005


# Routed ECO wires ran 1.5 to 2 times their half-perimeter estimate in
# extraction (eco_discard_flags_n43: 142 fF of wire for 91.5 fF planned with
# its pins), so every estimate of this planner scales the wire by a factor.
wire_factor = 1.0


def net_load(points, caps):
    return plan.drive.half_perimeter(points) * plan.drive.WIRE_CAP * wire_factor + sum(caps)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class CellPlanner(plan.Planner):
    """The metal-only planner's comparison, narrowing and cone, with every
    cell of the patch a new library cell in a free site."""

    def net_load(self, points, caps):
        return net_load(points, caps)

    def __init__(self, args):
        super().__init__(args)
        # A base net that a new cell reads is planned to the read target,
        # below the 0.5 ns limit, since routed ECO wires run longer than
        # the estimate: an inv_1 planned to its 0.5 ns reach read 0.534 ns.
        self.limit = plan.drive.Drive(self.liberty_paths, args.read_target)
        clock = time.time()
        self.sites = sites.Sites(args.defn, args.lef)
        self.sites_seconds = time.time() - clock
        self.beside = []
        for item in args.beside:
            pattern, _, instance = item.partition("=")
            if not instance:
                raise EcoError(f"--beside {item}: give REGISTER=INSTANCE")
            if instance not in self.places:
                raise EcoError(f"--beside {item}: {instance} is not placed in the DEF")
            self.beside.append((pattern, instance))
        self.new_cells = {}
        self.crossing_nets = {}
        self.refused_nets = None
        self.edits = []
        self.created = []
        self.net_name = {}
        self.reads = []

    # ------------------------------------------------------------------------
    # Remap onto the library
    # ------------------------------------------------------------------------
    def remap(self):
        excluded = self.args.dont_use + LOGIC_EXCLUDED
        # Gates that drive little at the slew target (nor4_1 takes 3 fF)
        # would each need a buffer, so the cone maps onto stronger ones.
        masters = [name for name, cell in sorted(self.library.items())
                   if cell.kind == "comb" and cell.inputs and cell.outputs and name.startswith(PREFIX)
                   and not netlist.matches(name, excluded)
                   and all((self.drive.reach(name, pin) or 0.0) >= self.args.least_reach / 1000.0
                           for pin in cell.outputs)]
        self.remapped = None
        if self.cone.outputs:
            if not self.args.remap_cmd:
                raise EcoError("the patch needs cells, and no --remap-cmd was given")
            self.remapped = plan.run_remap(self.cone, self.args.remap_cmd, Path(self.args.work), self.library,
                                           masters, 1)
            for instance in self.remapped.instances.values():
                if instance.cell.name not in masters:
                    raise EcoError(f"remapped cell {instance.name} is {short(instance.cell.name)}, "
                                   f"which the patch may not use")
            print(f"eco: {len(self.changed)} changed endpoints, cone {len(self.patch.gates)} gates, "
                  f"remap gives {len(self.remapped.instances)} cells")
        self.assigned = []
        self.flops = {}

    # ------------------------------------------------------------------------
    # New cells and their places
    # ------------------------------------------------------------------------
    def refused(self):
        """Nets that a site may not take from under, by their DEF names:
        clocks and ties."""
        if self.refused_nets is None:
            nets = set(self.clock)
            for tie in self.pool.ties.values():
                nets.update((tie["low"], tie["high"]))
            nets.update(self.args.refuse)
            self.refused_nets = {name.replace("[", "\\[").replace("]", "\\]") for name in nets}
        return self.refused_nets

    def add_cell(self, name, master, point, purpose, label, given=None):
        """The nearest clear site. Where none is within the crossing reach,
        as among the parser's dense wiring, a site that a few signal nets
        cross is taken, and those nets are routed again."""
        found, crossing = given if given is not None else (None, [])
        if given is None:
            found = self.sites.find(master, point, limit_um=self.args.crossing_reach)
        if found is None and given is None:
            crossed = self.sites.crossed(master, point, self.args.crossing_reach, self.args.crossing_nets,
                                          self.refused())
            if crossed is not None:
                found, crossing = crossed
        if found is None and given is None:
            found = self.sites.find(master, point)
        if found is None:
            raise EcoError(f"no free clear site for {short(master)} ({label}) near "
                           f"({point[0]:.1f}, {point[1]:.1f}) um")
        self.sites.take(found, name, crossing)
        for net in crossing:
            self.crossing_nets.setdefault(netlist._def_name(net), []).append(name)
        width, height = self.sizes[master]
        self.new_cells[name] = {
            "name": name, "master": master, "purpose": purpose, "for": label,
            "x": found.x, "y": found.y, "orient": found.orient,
            "centre": (found.x + width / 2, found.y + height / 2),
            "wanted": None if point is None else (round(point[0], 1), round(point[1], 1)),
            "distance": round(found.distance, 1), "crossing": [netlist._def_name(net) for net in crossing],
            "removed": list(found.removed),
        }
        return self.new_cells[name]

    def pin_point(self, instance):
        if instance in self.new_cells:
            return self.new_cells[instance]["centre"]
        return super().pin_point(instance)

    def master_of(self, instance):
        if instance in self.new_cells:
            return self.new_cells[instance]["master"]
        return super().master_of(instance)

    def create(self, key):
        if key not in self.net_name:
            name = f"eco_{self.args.name}_n{len(self.created) + 1}"
            self.created.append(name)
            self.net_name[key] = name
        return self.net_name[key]

    def room(self, net, extra=()):
        """Load and reach in pF of a base net's driver at the slew limit,
        with the edits so far and extra pins."""
        driver, loads = self.net_picture(net)
        if driver is None or driver[0] is None:
            return None
        master = self.master_of(driver[0])
        if master is None:
            return None
        reach = self.limit.reach(master, driver[1])
        found = self.estimate(driver, loads, extra)
        if reach is None or found is None:
            return None
        return found[0], reach

    def scan_master(self, name):
        master = self.new.instances[name].cell.name
        kind = re.match(re.escape(PREFIX) + r"([a-z]+)_(\d+)$", master)
        if kind is None or kind.group(1) not in SCAN_KINDS:
            raise EcoError(f"new register {name} is {short(master)}, which has no scan kind here")
        for size in (kind.group(2), "1"):
            candidate = f"{PREFIX}{SCAN_KINDS[kind.group(1)]}_{size}"
            if candidate in self.library:
                return candidate
        raise EcoError(f"no scan kind of {short(master)} in the library")

    def place_registers(self):
        """Each new register beside the base cell that --beside names, on a
        leaf of its own clock, taken from the nearest base flop clocked
        alike, so that a gated leaf is never used."""
        self.registers = {}
        for name in self.new_registers:
            anchors = [instance for pattern, instance in self.beside if netlist.matches(name, [pattern])]
            if not anchors:
                raise EcoError(f"new register {name}: no --beside names a base cell to stand beside")
            anchor = self.places[anchors[0]][1:]
            clock = self.new_side.pin(self.new.instances[name], "CLK")
            best = None
            for other, instance in self.base.instances.items():
                if instance.cell.kind != "flop" or "CLK" not in instance.pins or other in self.spare_names:
                    continue
                if other not in self.places:
                    continue
                if self.base_side.pin(instance, "CLK") != clock:
                    continue
                key = (distance(self.places[other][1:], anchor), other)
                if best is None or key < best[0]:
                    best = (key, other)
            if best is None:
                raise EcoError(f"new register {name}: no base flop runs on its clock")
            leaf_flop = best[1]
            master = self.scan_master(name)
            cell = self.add_cell(name, master, anchor, "register", f"new register beside {anchors[0]}")
            cell["clock_net"] = self.base.instances[leaf_flop].pins["CLK"]
            cell["clock_from"] = leaf_flop
            self.registers[name] = cell

    def input_base_nets(self, instance):
        """Cone inputs that a remapped cell reads: {pin: base net}."""
        found = {}
        inputs = {port: net for net, port in self.cone.inputs.items()}
        for pin, net in instance.pins.items():
            if pin in instance.cell.inputs:
                port = self._port_of(net)
                if port in inputs:
                    found[pin] = inputs[port]
        return found

    def place_gates(self):
        """Each gate at the centre of the pins it joins, drawn toward the
        driver of a base net it reads as far as that net's slew limit
        needs, so that a weak net is read from beside its driver."""
        self.gate_name = {}
        if self.remapped is None:
            return
        names = sorted(self.remapped.instances)
        for number, name in enumerate(names):
            self.gate_name[name] = f"eco_{self.args.name}_g{number + 1}"
        register_of_port = {port: key for key, port in self.cone.registers.items()}
        output_of = {self.remapped.port_net[port]: target for target, port in self.cone.outputs.items()}
        target_points = {}
        for endpoint, instance, pin, net, _ in self.changed:
            point = self.endpoint_place(instance, pin, net)
            if point is not None:
                target_points.setdefault(endpoint.net, []).append(point)
        for (name, pin), net in self.register_targets.items():
            target_points.setdefault(net, []).append(self.registers[name]["centre"])

        # Fixed points and neighbours of each gate
        fixed = {}
        neighbours = {}
        reads = {}
        for name in names:
            instance = self.remapped.instances[name]
            fixed[name] = []
            neighbours[name] = []
            reads[name] = self.input_base_nets(instance)
            for net in reads[name].values():
                driver = self.base.driver(net)
                if driver and driver[0] is not None and driver[0].name in self.places:
                    fixed[name].append(self.places[driver[0].name][1:])
            for pin, net in instance.pins.items():
                if pin in instance.cell.outputs:
                    fixed[name] += target_points.get(output_of.get(net), [])
                    for other, _ in self.remapped.loads.get(net, []):
                        if other is not None:
                            neighbours[name].append(other.name)
                else:
                    port = self._port_of(net)
                    if port in register_of_port:
                        fixed[name].append(self.registers[register_of_port[port][0]]["centre"])
                    driver = self.remapped.driver(net)
                    if driver is not None and driver[0] is not None:
                        neighbours[name].append(driver[0].name)

        # Centres by repeated averaging
        points = {name: centroid(fixed[name]) if fixed[name] else None for name in names}
        known = [point for point in points.values() if point is not None]
        if not known:
            raise EcoError("no remapped cell has a placed pin to stand near")
        middle = centroid(known)
        points = {name: point or middle for name, point in points.items()}
        for _ in range(50):
            points = {name: centroid(fixed[name] + [points[other] for other in neighbours[name]]) for name in names}

        # A register's own next-state gate, which reads its output, stands
        # beside it, so that its feedback stays short and the far inputs
        # come through one buffered net each.
        register_target = {net: key[0] for key, net in self.register_targets.items()}
        beside = {}
        for name in names:
            instance = self.remapped.instances[name]
            for pin, net in instance.pins.items():
                register = register_target.get(output_of.get(net)) if pin in instance.cell.outputs else None
                if register is None:
                    continue
                fed_back = {register_of_port[self._port_of(other)][0] for other_pin, other in instance.pins.items()
                            if other_pin in instance.cell.inputs and self._port_of(other) in register_of_port}
                if register in fed_back:
                    beside[name] = self.registers[register]["centre"]
        points.update(beside)

        for name in names:
            instance = self.remapped.instances[name]
            cell = self.add_cell(self.gate_name[name], instance.cell.name, points[name], "logic", f"remapped {name}")
            margins = []
            for pin, net in sorted(reads[name].items()):
                found = self.room(net)
                if found is not None:
                    margins.append((round((found[1] - found[0]) * 1000, 1), net))
            if margins:
                cell["weakest_read"] = {"net": min(margins)[1], "margin_fF": min(margins)[0]}

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    def equal_nets(self, net):
        literal = self.base_side.literal(net)
        nets = [other for other in self.base_nets.by_literal.get(literal, [net]) if other not in self.clock]
        return nets or [net]

    def read_base(self, net, instance, pin, point):
        """The base net equal to net that the new pin reads: the one whose
        driver is nearest among those that keep the slew limit with it."""
        choices = []
        for other in self.equal_nets(net):
            driver = self.base.driver(other)
            if driver is None or driver[0] is None or driver[0].name not in self.places:
                continue
            if driver[0].cell.kind == "macro":
                continue
            found = self.room(other, [(instance, pin)])
            if found is None:
                continue
            choices.append((found[0] > found[1], distance(self.places[driver[0].name][1:], point), other, found))
        if not choices:
            raise EcoError(f"{instance}/{pin}: no base net equal to {net} has a placed driver")
        choices.sort()
        over, _, chosen, (load, reach) = choices[0]
        self.reads.append({"pin": f"{instance}/{pin}", "net": chosen, "load_fF": round(load * 1000, 1),
                           "reach_fF": round(reach * 1000, 1), "margin_fF": round((reach - load) * 1000, 1)})
        return chosen

    def move(self, group, instance, pin, old, new, label):
        self.edits.append({"group": group, "instance": instance, "pin": pin, "from": old, "to": new,
                           "label": label})

    def connect(self):
        remapped = self.remapped
        register_port = {port: key for key, port in self.cone.registers.items()}
        input_port = {port: net for net, port in self.cone.inputs.items()}

        def flop_output(name, pin):
            return self.create(("flop", name, pin))

        def remap_net(net, instance, pin, point):
            if net in ("1'b0", "1'b1"):
                raise EcoError(f"remapped pin {instance}/{pin} is tied to {net}")
            port = self._port_of(net)
            if port in input_port:
                return self.read_base(input_port[port], instance, pin, point)
            if port in register_port:
                return flop_output(*register_port[port])
            if remapped.driver(net) is None:
                raise EcoError(f"remapped net {net} has no driver")
            return self.create(("remap", net))

        def target_net(target, instance, pin, point):
            port = self.cone.outputs.get(target)
            if port is not None:
                return remap_net(remapped.port_net[port], instance, pin, point)
            entry = self.cone.direct[target]
            if entry[0] == "base":
                return self.read_base(entry[1], instance, pin, point)
            if entry[0] == "const":
                raise EcoError(f"{instance}/{pin} is constant in the new netlist")
            return flop_output(entry[1], entry[2])

        # Remapped gates
        if remapped is not None:
            for name in sorted(remapped.instances):
                instance = remapped.instances[name]
                new_name = self.gate_name[name]
                point = self.new_cells[new_name]["centre"]
                for pin in sorted(instance.pins):
                    net = instance.pins[pin]
                    if pin in instance.cell.outputs:
                        self.move("cell", new_name, pin, None, self.create(("remap", net)), f"output of {name}")
                    else:
                        self.move("cell", new_name, pin, None, remap_net(net, new_name, pin, point),
                                  f"input of {name}")

        # New registers: data, reset, clock and output
        for name, cell in self.registers.items():
            point = cell["centre"]
            for pin in data_pins(self.new.instances[name].cell):
                self.move("register", name, pin, None,
                          target_net(self.register_targets[(name, pin)], name, pin, point), "new register")
            self.move("register", name, "CLK", None, cell["clock_net"], f"clock leaf of {cell['clock_from']}")
            self.move("register", name, "Q", None, flop_output(name, "Q"), "new register")

        # Changed endpoints
        self.endpoint_nets = {}
        for endpoint, instance, pin, net, _ in self.changed:
            point = self.endpoint_place(instance, pin, net) or (0.0, 0.0)
            target = target_net(endpoint.net, instance, pin, point)
            self.endpoint_nets[(instance, pin)] = target
            self.move("endpoint", instance, pin, net, target, "changed endpoint")

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------
    def stitch(self):
        """Each new register enters a chain between the nearest base chain
        flop and the cell that drove its scan input."""
        self.stitched = []
        taken = set()
        for name, cell in self.registers.items():
            point = cell["centre"]
            best = None
            for other, instance in self.base.instances.items():
                if other in taken or instance.cell.kind != "flop" or other not in self.places:
                    continue
                if "SCD" not in instance.pins or "SCE" not in instance.pins:
                    continue
                source = self.base.driver(instance.pins["SCD"])
                if source is None or source[0] is None:
                    continue
                key = (distance(self.places[other][1:], point), other)
                if best is None or key < best[0]:
                    best = (key, other)
            if best is None:
                raise EcoError(f"new register {name}: no chain flop to stitch beside")
            following = best[1]
            taken.add(following)
            instance = self.base.instances[following]
            scan_in = instance.pins["SCD"]
            self.move("scan", name, "SCD", None, scan_in, f"scan input, ahead of {following}")
            self.move("scan", name, "SCE", None, instance.pins["SCE"], f"scan enable of {following}")
            output = self.create(("flop", name, "Q"))
            self.move("scan", following, "SCD", scan_in, output, f"scan input from new register {name}")
            self.stitched.append({"register": name, "after": self.base.driver(scan_in)[0].name,
                                  "before": following, "distance": round(best[0][0], 1)})

    # ------------------------------------------------------------------------
    # Drive
    # ------------------------------------------------------------------------
    @staticmethod
    def hop(start, kept_points, kept_caps, load_cap, toward, reach):
        """Farthest point from start toward a place at which the driver,
        with its kept pins, still drives a load of load_cap within reach."""
        low, high = 0.0, 1.0
        for _ in range(30):
            middle = (low + high) / 2
            point = (start[0] + (toward[0] - start[0]) * middle, start[1] + (toward[1] - start[1]) * middle)
            load = net_load([start] + kept_points + [point], kept_caps + [load_cap])
            if load <= reach:
                low = middle
            else:
                high = middle
        return (start[0] + (toward[0] - start[0]) * low, start[1] + (toward[1] - start[1]) * low)

    def buffer_net(self, net, driver, moved, margin=0.85):
        """Moves the loads on a net beyond its driver's reach to a chain of
        new buffers from the driver toward them. A base net is tapped by a
        buf_2 beside its driver, whose 1.7 fF leaves the base slew as it
        was."""
        base_driven = driver[0] in self.base.instances and net in self.base.drivers
        ends = [(self.pin_point(name), self.drive.pin_cap(self.master_of(name), pin)) for name, pin in moved]
        end = centroid([point for point, _ in ends])
        _, loads = self.net_picture(net)
        kept = [key for key in loads if key not in moved and key[0] is not None]
        start = self.pin_point(driver[0])
        master = self.master_of(driver[0])
        driver_reach = (self.limit if base_driven else self.drive).reach(master, driver[1])
        kept_points = [self.pin_point(name) for name, _ in kept]
        kept_caps = [self.drive.pin_cap(self.master_of(name), pin) for name, pin in kept]
        # Each stage is placed before the next is planned, from the site it
        # took, since a site can lie some way off the planned point.
        names = []
        source = net
        current = start
        stage_points, stage_caps, stage_reach = kept_points, kept_caps, driver_reach * margin
        while True:
            last = net_load([current] + [point for point, _ in ends], [cap for _, cap in ends])
            if names and last <= self.drive.reach(self.master_of(names[-1]), "X") * margin:
                break
            kind = TAP if base_driven and not names else BUFFER
            following = self.hop(current, stage_points, stage_caps, self.drive.pin_cap(kind, "A"), end, stage_reach)
            if manhattan(following, current) < 1.0 and names and self.master_of(names[-1]) == BUFFER:
                raise EcoError(f"{net}: the chain of buffers makes no headway at ({current[0]:.0f}, "
                               f"{current[1]:.0f}) um toward ({end[0]:.0f}, {end[1]:.0f}) um, "
                               f"{last * 1000:.1f} fF")
            if len(names) >= 12:
                raise EcoError(f"{net}: more than 12 buffers")
            name = f"eco_{self.args.name}_b{sum(1 for c in self.new_cells.values() if c['purpose'] == 'buffer') + 1}"
            cell = self.add_cell(name, kind, following, "buffer", f"chain of {net}")
            output = self.create(("buffer", name))
            self.move("buffer", name, "A", None, source, f"chain of {net}")
            self.move("buffer", name, "X", None, output, f"chain of {net}")
            cell["net"] = net
            names.append(name)
            source = output
            current = cell["centre"]
            stage_points, stage_caps, stage_reach = [], [], self.drive.reach(kind, "X") * margin
        for edit in self.edits:
            if edit["to"] == net and (edit["instance"], edit["pin"]) in moved:
                edit["to"] = source
        return names

    def drive_nets(self):
        """Every net with a new pin within the slew target (new drivers) or
        the slew limit (base drivers), else buffered. Cells land in the
        nearest clear site, not where they were planned, so the nets are
        checked again until none is over."""
        self.buffered = []
        for _ in range(4):
            if not self.drive_nets_once():
                break

    def drive_nets_once(self):
        count = len(self.buffered)
        for net in sorted({edit["to"] for edit in self.edits if edit["to"] is not None}):
            if net in self.clock:
                continue
            driver, loads = self.net_picture(net)
            if driver is None or driver[0] is None:
                continue
            master = self.master_of(driver[0])
            base_driven = driver[0] in self.base.instances and net in self.base.drivers
            model = self.limit if base_driven else self.drive
            reach = model.reach(master, driver[1])
            found = self.estimate(driver, loads)
            if reach is None or found is None:
                continue
            load = found[0]
            forced = base_driven and net in self.args.tap and any(
                key not in {(inst.name if inst else None, pin) for inst, pin in self.base.loads.get(net, [])}
                and self.master_of(key[0]) != TAP for key in loads if key[0] is not None)
            if not forced and (load <= reach or (base_driven and load - self.base_load(net) <= ALLOWANCE)):
                continue
            # A base net's estimate runs far below its routed load, so only
            # the change is judged: new pins that add more than the allowance
            # go behind one tap beside the driver of an equal net.
            if base_driven:
                base_loads = {(inst.name if inst else None, pin) for inst, pin in self.base.loads.get(net, [])}
                moved = {key for key in loads if key not in base_loads and key[0] is not None}
                other, tap = self.tap_site(net, moved)
                if other != net:
                    for edit in self.edits:
                        if edit["to"] == net and (edit["instance"], edit["pin"]) in moved:
                            edit["to"] = other
                names = self.tap_net(other, moved, tap)
                self.buffered.append({"net": net, "load_fF": round(load * 1000, 1),
                                      "reach_fF": round(reach * 1000, 1), "buffers": names,
                                      "moved_pins": len(moved), "read_instead": other if other != net else None})
                continue

            # Far loads of a new driver go behind buffers; it keeps those
            # within 150 um.
            start = self.pin_point(driver[0])
            moved = {key for key in loads if key[0] is not None
                     and manhattan(self.pin_point(key[0]), start) > 150.0}
            if not moved:
                # A weak new gate with near loads drives them through one
                # buffer.
                moved = {key for key in loads if key[0] is not None}
            if not moved:
                raise EcoError(f"{net}: {load * 1000:.1f} fF against {reach * 1000:.1f} fF, with no load to move")

            # Loads within 300 um of each other share a chain
            groups = []
            for key in sorted(moved, key=lambda key: (self.pin_point(key[0]), key)):
                point = self.pin_point(key[0])
                for group in groups:
                    if any(manhattan(point, self.pin_point(other[0])) <= 300.0 for other in group):
                        group.add(key)
                        break
                else:
                    groups.append({key})
            names = []
            for group in groups:
                names += self.buffer_net(net, driver, group)
            self.buffered.append({"net": net, "load_fF": round(load * 1000, 1), "reach_fF": round(reach * 1000, 1),
                                  "buffers": names, "moved_pins": len(moved), "chains": len(groups)})
        return len(self.buffered) > count

    def load_with(self, net, point, cap):
        driver, loads = self.net_picture(net)
        named = [(name, pin) for name, pin in loads if name is not None]
        points = [self.pin_point(driver[0])] + [self.pin_point(name) for name, _ in named] + [point]
        caps = [self.drive.pin_cap(self.master_of(name), pin) for name, pin in named] + [cap]
        return net_load(points, caps)

    def readable(self, net):
        driver = self.base.driver(net)
        return (driver is not None and driver[0] is not None and driver[0].name in self.places
                and driver[0].cell.kind != "macro")

    def tap_site(self, net, moved):
        """An equal base net, nearest the moved pins first, whose driver has
        a site for a tap within the tap reach: (net, (place, crossing))."""
        ends = centroid([self.pin_point(name) for name, _ in moved])
        nets = [other for other in self.equal_nets(net) if self.readable(other)]
        nets.sort(key=lambda other: (distance(self.places[self.base.driver(other)[0].name][1:], ends), other))
        for other in nets:
            point = self.places[self.base.driver(other)[0].name][1:]
            place = self.sites.find(TAP, point, limit_um=self.args.tap_reach)
            if place is not None:
                return other, (place, [])
            crossed = self.sites.crossed(TAP, point, self.args.tap_reach, self.args.crossing_nets, self.refused())
            if crossed is not None:
                return other, crossed
        raise EcoError(f"no site for a tap within {self.args.tap_reach:g} um of the driver of {net} "
                       f"or of any of its {len(nets) - 1} equal nets")

    def tap_net(self, net, moved, tap):
        """A buf_2 in the given site reads the base net and drives the
        moved pins."""
        name = f"eco_{self.args.name}_b{sum(1 for c in self.new_cells.values() if c['purpose'] == 'buffer') + 1}"
        place, crossing = tap
        cell = self.add_cell(name, TAP, None, "buffer", f"tap of {net}", (place, crossing))
        output = self.create(("buffer", name))
        self.move("buffer", name, "A", None, net, f"tap of {net}")
        self.move("buffer", name, "X", None, output, f"tap of {net}")
        cell["net"] = net
        for edit in self.edits:
            if edit["to"] == net and (edit["instance"], edit["pin"]) in moved:
                edit["to"] = output
        return [name]

    def base_load(self, net):
        driver = self.base.driver(net)
        loads = {(inst.name if inst else None, pin) for inst, pin in self.base.loads.get(net, [])}
        found = self.estimate((driver[0].name, driver[1]), loads)
        return found[0]

    def slew_report(self):
        """Every net that gained a pin, against the slew limit (base drivers)
        or the target (new drivers)."""
        rows = []
        for net in sorted({edit["to"] for edit in self.edits if edit["to"] is not None}):
            driver, loads = self.net_picture(net)
            if driver is None or driver[0] is None or net in self.clock:
                continue
            master = self.master_of(driver[0])
            base_driven = driver[0] in self.base.instances and net in self.base.drivers
            reach = (self.limit if base_driven else self.drive).reach(master, driver[1])
            found = self.estimate(driver, loads)
            if reach is None or found is None:
                continue
            before = self.base_load(net) if base_driven else None
            rows.append({"net": net, "driver": f"{driver[0]}/{driver[1]}", "master": short(master),
                         "base": base_driven, "load_fF": round(found[0] * 1000, 1),
                         "base_load_fF": None if before is None else round(before * 1000, 1),
                         "reach_fF": round(reach * 1000, 1), "margin_fF": round((reach - found[0]) * 1000, 1)})
        self.slews = rows
        # A base net that the estimate already puts over its reach passes
        # with a few fF added, since its routed slew held in 1.2.
        over = [row for row in rows if row["margin_fF"] < 0 and not
                (row["base"] and row["load_fF"] - row["base_load_fF"] <= ALLOWANCE * 1000)]
        for row in over:
            driver, loads = self.net_picture(row["net"])
            self.notes.append(f"{row['net']}: 1.2 estimate {row['base_load_fF']} fF, driver at "
                              f"{self.pin_point(driver[0])}, loads " +
                              ", ".join(f"{name}/{pin} at {self.pin_point(name)}" for name, pin in sorted(loads, key=str)
                                        if name is not None))
        for row in rows:
            if row["margin_fF"] < 0 and row not in over:
                self.notes.append(f"{row['net']} ({row['driver']}): the estimate gives {row['base_load_fF']} fF "
                                  f"in 1.2 against {row['reach_fF']} fF, and the change adds "
                                  f"{row['load_fF'] - row['base_load_fF']:.1f} fF")
        for row in over:
            self.notes.append(f"{row['net']} ({row['driver']}): {row['load_fF']} fF against {row['reach_fF']} fF")
        if over:
            raise EcoError(f"{len(over)} nets beyond their driver's reach after buffering")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    def changed_nets(self):
        nets = set(self.created) | set(self.crossing_nets)
        for edit in self.edits:
            nets.update(net for net in (edit["from"], edit["to"]) if net is not None)
        return sorted(nets)

    def write_cells(self):
        fills = self.sites.refill()
        self.fills_added = [{"name": name, "master": master, "x": x, "y": y, "orient": orient}
                            for name, master, x, y, orient in fills]
        removed = sorted({name for cell in self.new_cells.values() for name in cell["removed"]})
        self.fills_removed = [{"name": name, "master": self.places[name][0]} for name in removed]
        by_kind = {}
        for cell in self.new_cells.values():
            key = (short(cell["master"]), cell["purpose"])
            by_kind[key] = by_kind.get(key, 0) + 1
        nets = self.changed_nets()
        plan_data = {
            "eco": self.args.name,
            "base": self.args.base,
            "new": self.args.new,
            "endpoints": [{"pin": f"{instance}/{pin}" if instance else pin, "old_net": net,
                           "new_net": self.endpoint_nets[(instance, pin)], "decided_by": method}
                          for endpoint, instance, pin, net, method in self.changed],
            "new_registers": [{"name": name, "master": cell["master"], "x": cell["x"], "y": cell["y"],
                               "clock_net": cell["clock_net"], "clock_from": cell["clock_from"]}
                              for name, cell in self.registers.items()],
            "cone": {"gates": len(self.patch.gates), "boundary_nets": len(self.cone.inputs),
                     "remapped_cells": len(self.remapped.instances) if self.remapped else 0},
            "cells": sorted(self.new_cells.values(), key=lambda cell: cell["name"]),
            "cells_by_kind": [{"kind": kind, "purpose": purpose, "count": count}
                              for (kind, purpose), count in sorted(by_kind.items())],
            "fills_removed": self.fills_removed,
            "fills_added": self.fills_added,
            "reads": self.reads,
            "buffered": self.buffered,
            "slews": self.slews,
            "stitched": self.stitched,
            "crossing_nets": self.crossing_nets,
            "nets_created": self.created,
            "nets_changed": nets,
            "summary": {
                "changed_endpoints": len(self.changed),
                "narrowed_endpoints": getattr(self, "narrowed", 0),
                "new_registers": len(self.registers),
                "cells_added": len(self.new_cells),
                "fills_removed": len(self.fills_removed),
                "fills_added": len(self.fills_added),
                "crossing_nets": len(self.crossing_nets),
                "nets_created": len(self.created),
                "nets_changed": len(nets),
                "notes": self.notes,
                "seconds": round(time.time() - self.started, 1),
                "seconds_sites": round(self.sites_seconds, 1),
            },
        }
        Path(self.args.out).write_text(json.dumps(plan_data, indent=1) + "\n")
        Path(self.args.tcl).write_text(self.tcl_cells(nets))
        return plan_data

    def tcl_cells(self, nets):
        lines = [
            "# " + "=" * 76,
            "# edits.tcl",
            f"# All-layer ECO {self.args.name} on new cells, written by flow/eco/cells.py",
            "# " + "=" * 76,
            "",
            "set db [ord::get_db]",
            "set block [ord::get_db_block]",
            "set micron [$block getDbUnitsPerMicron]",
            "",
        ]
        lines += plan.section("Filler under new cells")
        for fill in self.fills_removed:
            lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(fill['name'])}]")
        lines.append("")
        lines += plan.section("New cells")
        for name in sorted(self.new_cells):
            cell = self.new_cells[name]
            lines.append(f"eco_place_cell {tcl_word(name)} {cell['master']} {cell['x']:.3f} {cell['y']:.3f} "
                         f"{cell['orient']}")
        for fill in self.fills_added:
            lines.append(f"eco_place_cell {tcl_word(fill['name'])} {fill['master']} {fill['x']:.3f} "
                         f"{fill['y']:.3f} {fill['orient']}")
        lines.append("")
        if self.created:
            lines += plan.section("New nets")
            lines += [f"odb::dbNet_create $block {tcl_word(name)}" for name in self.created]
            lines.append("")
        for group, title in (("cell", "Remapped cells"), ("register", "New registers"), ("scan", "Scan"),
                             ("buffer", "Buffers"), ("endpoint", "Changed endpoints")):
            edits = [edit for edit in self.edits if edit["group"] == group]
            if edits:
                lines += plan.section(title)
                for edit in edits:
                    lines += plan.tcl_edit(edit)
        lines += plan.section("Nets to reroute")
        lines.append("set eco_nets {")
        lines += [f"    {tcl_word(name)}" for name in nets]
        lines.append("}")
        lines.append("set eco_cells {")
        lines += [f"    {tcl_word(name)}" for name in sorted(self.new_cells)]
        lines.append("}")
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Plan an all-layer ECO onto new library cells.")
    parser.add_argument("--base", required=True, help="released routed netlist (final.v)")
    parser.add_argument("--def", dest="defn", required=True, help="DEF of the released layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="spare list (JSON), whose spares stay free")
    parser.add_argument("--out", required=True, help="plan (JSON)")
    parser.add_argument("--tcl", required=True, help="odb edits")
    parser.add_argument("--name", default="patch", help="ECO name, used in the names of new cells and nets")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="Verilog of a hardened block, for its pins")
    parser.add_argument("--lef", action="append", default=[], help="LEF of technology, cells and macros")
    parser.add_argument("--top", help="top module of both netlists")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in function mode")
    parser.add_argument("--unchecked", action="append", default=[],
                        help="pattern of endpoints that layout rewires (scan chain ends)")
    parser.add_argument("--boundary", choices=("driver", "nearest"), default="nearest")
    parser.add_argument("--remap-cmd", help="synthesis of the cone: {input} {output} {top} {dont_use} {folder}")
    parser.add_argument("--dont-use", action="append", default=[], help="library cells the patch may not use")
    parser.add_argument("--work", help="folder for the remap files (default: beside --out)")
    parser.add_argument("--budget", type=int, default=50000, help="SAT conflicts per proof")
    parser.add_argument("--beside", action="append", default=[],
                        help="REGISTER=INSTANCE: a new register stands beside this base cell")
    parser.add_argument("--narrow", action="store_true",
                        help="mend a changed endpoint at an input pin of its base driver where that serves")
    parser.add_argument("--slew-limit", type=float, default=0.5, help="slew in ns at the slow corner, every net")
    parser.add_argument("--slew-target", type=float, default=0.40, help="slew in ns at the slow corner, new nets")
    parser.add_argument("--read-target", type=float, default=0.40,
                        help="slew in ns at the slow corner that a base net read by a new cell is planned to")
    parser.add_argument("--crossing-reach", type=float, default=15.0,
                        help="distance in um within which a site crossed by 1.2 nets is taken before a clear one further off")
    parser.add_argument("--refuse", action="append", default=[],
                        help="file of 1.2 nets that no new cell's site may cross, one a line")
    parser.add_argument("--tap", action="append", default=[],
                        help="file of 1.2 nets whose new pins go behind a tap whatever the estimate, one a line")
    parser.add_argument("--tap-reach", type=float, default=15.0,
                        help="distance in um from a base driver within which its tap stands")
    parser.add_argument("--crossing-nets", type=int, default=4,
                        help="most 1.2 nets that may cross a site taken within the crossing reach")
    parser.add_argument("--wire-factor", type=float, default=1.25,
                        help="routed wire over its half-perimeter, for every load estimate")
    parser.add_argument("--least-reach", type=float, default=20.0,
                        help="load in fF that every gate of the remap drives within the slew target")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_]+", args.name):
        sys.exit("eco: --name takes letters, digits and underscores")
    if args.work is None:
        args.work = str(Path(args.out).resolve().parent / f"eco_{args.name}_remap")
    args.dont_use = [word for item in args.dont_use for word in item.split()]
    for key in ("refuse", "tap"):
        names = set()
        for path in getattr(args, key):
            if os.path.exists(path):
                names.update(line.strip() for line in open(path) if line.strip())
        setattr(args, key, names)
    # Options of the metal-only planner that the base class reads
    args.reach = 1.0e9
    args.place = []
    args.pair = []
    args.chain = False

    global wire_factor
    wire_factor = args.wire_factor
    plan.drive.net_load = net_load

    for path in (args.out, args.tcl):
        if os.path.exists(path):
            os.remove(path)
    try:
        planner = CellPlanner(args)
        planner.sizes = netlist.read_sizes(args.lef)
        planner.compare()
        planner.narrow()
        planner.build_patch()
        planner.remap()
        planner.check_patch()
        planner.place_registers()
        planner.place_gates()
        planner.connect()
        planner.stitch()
        planner.drive_nets()
        planner.slew_report()
        data = planner.write_cells()
    except (EcoError, ValueError) as error:
        for note in getattr(locals().get("planner"), "notes", []):
            print(f"eco: note: {note}")
        sys.exit(f"eco: {error}")
    summary = data["summary"]
    print(f"eco: {summary['changed_endpoints']} changed endpoints, {summary['new_registers']} new registers, "
          f"cone {data['cone']['gates']} gates, {summary['cells_added']} cells added, "
          f"{summary['fills_removed']} fillers removed and {summary['fills_added']} added, "
          f"{summary['nets_changed']} nets changed, {summary['seconds']} s")


if __name__ == "__main__":
    main()
