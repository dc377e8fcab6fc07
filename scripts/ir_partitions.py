import argparse
import csv
import math
import os
import re
import sys
import time

import numpy as np

TIE_OHMS = 0.0015


class CheckError(Exception):
    pass


def log(message):
    print("ir_partitions: " + message, flush=True)


def require(path):
    if not os.path.isfile(path):
        raise CheckError("missing input %s" % path)
    return path


def inside(x, y, box):
    return (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])


def read_geometry(path):
    geometry = {"voltage": None, "dbu": None, "parasitics": None, "pins": [], "outlines": {}, "partition_pins": []}
    ended = False
    with open(require(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if ended:
                    raise ValueError
                if fields[0] == "voltage" and len(fields) == 2:
                    geometry["voltage"] = float(fields[1])
                elif fields[0] == "dbu" and len(fields) == 2:
                    geometry["dbu"] = int(fields[1])
                elif fields[0] == "parasitics" and len(fields) == 2:
                    geometry["parasitics"] = fields[1]
                elif fields[0] == "pin" and len(fields) == 7:
                    geometry["pins"].append((fields[1], fields[2], tuple(map(float, fields[3:]))))
                elif fields[0] == "outline" and len(fields) == 6:
                    geometry["outlines"][fields[1]] = tuple(map(float, fields[2:]))
                elif fields[0] == "partition_pin" and len(fields) == 8:
                    geometry["partition_pins"].append((fields[1], fields[2], fields[3], tuple(map(float, fields[4:]))))
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError("%s:%d: unparsed line %r" % (path, number, line.rstrip("\n")))
    if not ended:
        raise CheckError("%s: no end line, the file is incomplete" % path)
    if not geometry["voltage"] or geometry["voltage"] <= 0 or not geometry["dbu"] or not geometry["parasitics"]:
        raise CheckError("%s: no supply voltage, database units or parasitics line" % path)
    if not geometry["outlines"]:
        raise CheckError("%s: no partition outline" % path)
    return geometry


def read_table(path, columns):
    with open(require(path), newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != columns:
        raise CheckError("%s: header is not %s" % (path, ",".join(columns)))
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or not all(row):
            raise CheckError("%s:%d: unparsed line %r" % (path, number, ",".join(row)))
    return rows[1:]


def read_power(path):
    power = {}
    master = {}
    origin = {}
    for number, (instance, cell, watts, source) in enumerate(read_table(path, ["instance", "master", "power", "origin"]), 2):
        try:
            value = float(watts)
        except ValueError:
            value = float("nan")
        if not math.isfinite(value) or value < 0:
            raise CheckError("%s:%d: power %r of %s is not a power" % (path, number, watts, instance))
        if instance in power:
            raise CheckError("%s:%d: %s listed twice" % (path, number, instance))
        power[instance], master[instance], origin[instance] = value, cell, source
    return power, master, origin


def read_terminals(path):
    terminals = {}
    for net, instance, node in read_table(path, ["net", "instance", "node"]):
        terminals.setdefault(net, {}).setdefault(instance, []).append(node)
    return terminals


RESISTOR = re.compile(r"R\S+ (\S+) (\S+) R=(\S+)$")
SINK = re.compile(r"I\S+ \S+ 0 DC \S+$")
SOURCE = re.compile(r"V\S+ \S+ 0 DC \S+$")


def read_spice(path, net):
    # The network ends at the sinks' header. Sinks and sources that write_pg_spice may add after it
    # are checked for form only: this check sets its own loads and sources.
    index = {}
    first, second, ohms = [], [], []
    header = "* Netlist for %s on " % net
    section = None
    with open(require(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1:
                if not line.startswith(header):
                    raise CheckError("%s:1: not a netlist of %s: %r" % (path, net, line))
                continue
            if line == "" or line in ("* Resistive network", "* Sinks", "* Sources") or line.startswith("* Sink for "):
                section = line if line in ("* Resistive network", "* Sinks", "* Sources") else section
                continue
            match = RESISTOR.match(line) if section == "* Resistive network" else None
            if match:
                try:
                    value = float(match.group(3))
                except ValueError:
                    value = float("nan")
                if not math.isfinite(value) or value <= 0:
                    raise CheckError("%s:%d: resistance %r" % (path, number, match.group(3)))
                for name, column in ((match.group(1), first), (match.group(2), second)):
                    node = index.get(name)
                    if node is None:
                        node = index[name] = len(index)
                    column.append(node)
                ohms.append(value)
            elif (section == "* Sinks" and SINK.match(line)) or (section == "* Sources" and SOURCE.match(line)):
                continue
            else:
                raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:120]))
    if section is None or section == "* Resistive network":
        raise CheckError("%s: the network does not end with the sinks' header, the file is incomplete" % path)
    if not ohms:
        raise CheckError("%s: no resistors" % path)
    names = [None] * len(index)
    for name, node in index.items():
        names[node] = name
    return names, index, np.array(first), np.array(second), np.array(ohms)


NODE = re.compile(r"(?:Node|ITermNode|BPinNode)_(\w+?)_(-?\d+)_(-?\d+)$")


def node_geometry(names, dbu, path):
    layer = np.empty(len(names), dtype=object)
    x = np.empty(len(names))
    y = np.empty(len(names))
    for node, name in enumerate(names):
        match = NODE.match(name)
        if not match:
            raise CheckError("%s: node name %r has no layer and location" % (path, name))
        layer[node] = match.group(1)
        x[node], y[node] = int(match.group(2)) / dbu, int(match.group(3)) / dbu
    return layer.astype(str), x, y


def components(first, second, size):
    # connected parts by minimum label, with pointer jumping
    label = np.arange(size)
    while True:
        lowest = np.minimum(label[first], label[second])
        updated = label.copy()
        np.minimum.at(updated, first, lowest)
        np.minimum.at(updated, second, lowest)
        updated = updated[updated]
        if np.array_equal(updated, label):
            return label
        label = updated


class Network:
    def __init__(self, first, second, conductance, size):
        self.first, self.second, self.conductance, self.size = first, second, conductance, size

    def diagonal(self):
        return (np.bincount(self.first, self.conductance, self.size)
                + np.bincount(self.second, self.conductance, self.size))

    def reduce(self, fixed, strong):
        free = np.flatnonzero(~fixed)
        position = np.full(self.size, -1)
        position[free] = np.arange(len(free))
        keep = ~fixed[self.first] & ~fixed[self.second] & (self.conductance > 0)
        self.free = free
        self.diagonal_free = self.diagonal()[free]
        self.reduced_first = position[self.first[keep]]
        self.reduced_second = position[self.second[keep]]
        self.reduced_conductance = self.conductance[keep]
        self.cluster(strong[keep])

    def cluster(self, strong):
        # groups of nodes joined by tie resistors, inverted as dense blocks
        size = len(self.free)
        label = components(self.reduced_first[strong], self.reduced_second[strong], size)
        order = np.argsort(label, kind="stable")
        sorted_label = label[order]
        starts = np.flatnonzero(np.r_[True, sorted_label[1:] != sorted_label[:-1]])
        counts = np.diff(np.r_[starts, size])
        rank = np.empty(size, dtype=int)
        rank[order] = np.arange(size) - np.repeat(starts, counts)
        group_size = np.empty(size, dtype=int)
        group_size[order] = np.repeat(counts, counts)
        self.singles = np.flatnonzero(group_size == 1)
        self.single_inverse = 1.0 / self.diagonal_free[self.singles]
        self.blocks = []
        inner = label[self.reduced_first] == label[self.reduced_second]
        for width in np.unique(counts[counts > 1]):
            members = order[np.repeat(starts[counts == width], width)
                            + np.tile(np.arange(width), (counts == width).sum())]
            members = members.reshape(-1, width)
            block_of = np.full(size, -1)
            block_of[members[:, 0]] = np.arange(len(members))
            block_of = block_of[label]
            matrix = np.zeros((len(members), width, width))
            matrix[np.arange(len(members))[:, None], np.arange(width)[None, :], np.arange(width)[None, :]] = \
                self.diagonal_free[members]
            edges = inner & (group_size[self.reduced_first] == width)
            which = block_of[self.reduced_first[edges]]
            row, column = rank[self.reduced_first[edges]], rank[self.reduced_second[edges]]
            np.add.at(matrix, (which, row, column), -self.reduced_conductance[edges])
            np.add.at(matrix, (which, column, row), -self.reduced_conductance[edges])
            self.blocks.append((members, np.linalg.inv(matrix)))

    def precondition(self, residual):
        result = np.empty_like(residual)
        result[self.singles] = residual[self.singles] * self.single_inverse
        for members, inverse in self.blocks:
            result[members] = np.einsum("kij,kj->ki", inverse, residual[members])
        return result

    def multiply(self, vector):
        size = len(self.free)
        product = self.diagonal_free * vector
        product -= np.bincount(self.reduced_first, self.reduced_conductance * vector[self.reduced_second], size)
        product -= np.bincount(self.reduced_second, self.reduced_conductance * vector[self.reduced_first], size)
        return product

    def solve(self, load, tolerance, limit, guess=None):
        # block jacobi preconditioned conjugate gradient on drop, fixed nodes at zero drop
        right = load[self.free]
        norm = np.linalg.norm(right)
        if norm == 0:
            raise CheckError("no current into the solved nodes")
        solution = self.precondition(right) if guess is None else guess[self.free].copy()
        residual = right - self.multiply(solution)
        direction = self.precondition(residual)
        product = residual @ direction
        error = np.linalg.norm(residual) / norm
        iteration = 0
        while error >= tolerance and iteration < limit:
            iteration += 1
            image = self.multiply(direction)
            step = product / (direction @ image)
            solution += step * direction
            residual -= step * image
            error = np.linalg.norm(residual) / norm
            if not math.isfinite(error):
                break
            preconditioned = self.precondition(residual)
            next_product = residual @ preconditioned
            direction = preconditioned + (next_product / product) * direction
            product = next_product
        if not error < tolerance:
            raise CheckError("did not converge: relative residual %.3e after %d iterations" % (error, iteration))
        self.iterations, self.error = iteration, error
        drop = np.zeros(self.size)
        drop[self.free] = solution
        return drop


def analyse(net, directory, geometry, power, master, terminals, arguments):
    start = time.time()
    path = os.path.join(directory, net + ".sp")
    names, index, first, second, ohms = read_spice(path, net)
    layer, x, y = node_geometry(names, geometry["dbu"], path)
    size = len(names)
    volts = geometry["voltage"]
    log("%s: %s, %d resistors, %d nodes (%.0f s)" % (net, path, len(ohms), size, time.time() - start))

    # sources
    boxes = [box for pin_net, pin_layer, box in geometry["pins"] if pin_net == net and pin_layer == arguments.source_layer]
    fixed = np.zeros(size, dtype=bool)
    for box in boxes:
        fixed |= (layer == arguments.source_layer) & inside(x, y, box)
    if not fixed.any():
        raise CheckError("%s: no source node: no %s node on the %d %s pins of %s" % (
            net, arguments.source_layer, len(boxes), arguments.source_layer, net))
    log("%s: ideal %.3f V on %d %s nodes in %d pins" % (net, volts, fixed.sum(), arguments.source_layer, len(boxes)))

    # loads, each instance's current shared by its terminals as psm does
    partitions = sorted(geometry["outlines"])
    net_terminals = terminals.get(net, {})
    load = np.zeros(size)
    missing = [instance for instance, watts in power.items() if watts > 0 and instance not in net_terminals]
    if missing:
        raise CheckError("%s: %d instances with power have no %s terminal (%s)" % (net, len(missing), net, missing[0]))
    cell_nodes = {}
    unpowered = 0
    for instance, nodes in net_terminals.items():
        if instance not in power:
            unpowered += 1
            continue
        positions = [index.get(node) for node in nodes]
        if None in positions:
            raise CheckError("%s: terminal node %s of %s is not in the network" % (
                net, nodes[positions.index(None)], instance))
        for position in positions:
            load[position] += power[instance] / volts / len(positions)
        if instance not in geometry["outlines"]:
            cell_nodes[instance] = positions
    for name in partitions:
        if power.get(name, 0) <= 0:
            raise CheckError("%s: partition %s has no current" % (net, name))
        if len(net_terminals.get(name, [])) != 1:
            raise CheckError("%s: partition %s has %d terminal nodes, not one" % (net, name, len(net_terminals.get(name, []))))
    if load.sum() <= 0:
        raise CheckError("%s: zero current" % net)
    cell_instances = sorted(cell_nodes)
    cell_index = np.array([position for instance in cell_instances for position in cell_nodes[instance]])
    cell_owner = np.array([number for number, instance in enumerate(cell_instances) for _ in cell_nodes[instance]])
    log("%s: %.6f A from %d instances, %d of them partitions, %d without a power figure" % (
        net, load.sum(), len(net_terminals) - unpowered, len(partitions), unpowered))

    # partition pin nodes
    pin_nodes = {}
    term = {}
    for name in partitions:
        outline = geometry["outlines"][name]
        on_pin = np.zeros(size, dtype=bool)
        shapes = [(shape_layer, box) for instance, pin_net, shape_layer, box in geometry["partition_pins"]
                  if instance == name and pin_net == net]
        for shape_layer, box in shapes:
            on_pin |= (layer == shape_layer) & inside(x, y, box)
        on_pin &= inside(x, y, outline)
        pin_nodes[name] = np.flatnonzero(on_pin & ~fixed)
        term[name] = index[net_terminals[name][0]]
        tied = ((first == term[name]) | (second == term[name])).sum()
        if not len(pin_nodes[name]) or not tied:
            raise CheckError("%s: partition %s has %d nodes on its %d pin shapes and %d ties to its terminal" % (
                net, name, len(pin_nodes[name]), len(shapes), tied))
        log("%s: %s %.6f A, %d pin nodes on %d shapes, terminal tied to %d of them" % (
            net, name, load[term[name]], len(pin_nodes[name]), len(shapes), tied))

    results = {}
    for model in ("lumped", "distributed"):
        model_start = time.time()
        model_load = load.copy()
        conductance = 1.0 / ohms
        if model == "distributed":
            for name in partitions:
                current = model_load[term[name]]
                model_load[term[name]] = 0.0
                conductance[(first == term[name]) | (second == term[name])] = 0.0
                model_load[pin_nodes[name]] += current / len(pin_nodes[name])

        # every loaded node needs a path to a source; unloaded islands are held at zero drop
        connected = conductance > 0
        label = components(first[connected], second[connected], size)
        fed = np.zeros(size, dtype=bool)
        fed[label[fixed]] = True
        unfed = ~fed[label]
        if (model_load[unfed] > 0).any():
            stranded = np.flatnonzero(unfed & (model_load > 0))
            raise CheckError("%s %s: %d loaded nodes have no path to a source (%s)" % (
                net, model, len(stranded), names[stranded[0]]))
        network = Network(first, second, conductance, size)
        network.reduce(fixed | unfed, ohms < TIE_OHMS)
        try:
            drop = network.solve(model_load, arguments.tolerance, arguments.max_iterations,
                                 results["lumped"]["drop"] if model == "distributed" else None)
        except CheckError as error:
            raise CheckError("%s %s: %s" % (net, model, error))
        supplied = (conductance * np.where(fixed[first], drop[second], 0.0)).sum() + \
            (conductance * np.where(fixed[second], drop[first], 0.0)).sum()
        if abs(supplied - model_load.sum()) > 1e-6 * model_load.sum():
            raise CheckError("%s %s: sources supply %.6f A for a load of %.6f A" % (
                net, model, supplied, model_load.sum()))
        if not np.isfinite(drop).all():
            raise CheckError("%s %s: solution is not finite" % (net, model))

        worst_cell = int(np.argmax(drop[cell_index]))
        result = {"cell": (drop[cell_index[worst_cell]], cell_instances[cell_owner[worst_cell]]), "pins": {},
                  "drop": drop}
        log("%s %s: %d iterations, relative residual %.1e, %.6f A supplied (%.0f s)" % (
            net, model, network.iterations, network.error, supplied, time.time() - model_start))
        log("%s %s: top cells worst %.3f mV (%.3f %%) at %s (%s)" % (
            net, model, result["cell"][0] * 1000, result["cell"][0] / volts * 100, result["cell"][1],
            master[result["cell"][1]]))
        for name in partitions:
            pins = pin_nodes[name]
            worst = drop[pins].max()
            result["pins"][name] = worst
            line = "%s %s: %s pin nodes worst %.3f mV (%.3f %%), mean %.3f mV" % (
                net, model, name, worst * 1000, worst / volts * 100, drop[pins].mean() * 1000)
            if model == "lumped":
                line += ", terminal node %.3f mV" % (drop[term[name]] * 1000)
            log(line)
        results[model] = result
    return results


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top, partition current lumped and spread")
    parser.add_argument("directory", help="folder written by flow/common/pg_network.tcl")
    parser.add_argument("--limit-percent", type=float, required=True, help="top cells")
    parser.add_argument("--pin-limit-percent", type=float, required=True,
                        help="partition pins: the top's limit less the partition's own")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--source-layer", default="M9")
    parser.add_argument("--tolerance", type=float, default=1e-10)
    parser.add_argument("--max-iterations", type=int, default=20000)
    arguments = parser.parse_args()
    start = time.time()

    try:
        geometry = read_geometry(os.path.join(arguments.directory, "geometry.txt"))
        power, master, origin = read_power(os.path.join(arguments.directory, "power.csv"))
        terminals = read_terminals(os.path.join(arguments.directory, "terminals.csv"))
        for name in sorted(geometry["outlines"]):
            if name not in power:
                raise CheckError("partition %s has no power figure" % name)
            log("%s: %.6f W (%s)" % (name, power[name], "partition Liberty" if origin[name] == "liberty" else "given"))
        log("total %.6f W from %d instances, supply %.3f V, parasitics %s" % (
            sum(power.values()), len(power), geometry["voltage"], geometry["parasitics"]))
        results = {net: analyse(net, arguments.directory, geometry, power, master, terminals, arguments)
                   for net in arguments.nets}
    except CheckError as error:
        log("FAIL %s (%.0f s)" % (error, time.time() - start))
        sys.exit(2)

    # verdict on the distributed model, top cells and partition pins of every net
    volts = geometry["voltage"]
    print("\nnet  model        top cells   " + "  ".join("%9s" % name for name in sorted(geometry["outlines"])))
    cells = (0.0, "")
    pins = (0.0, "")
    for net, models in results.items():
        for model, result in models.items():
            print("%-4s %-11s %8.3f %%  " % (net, model, result["cell"][0] / volts * 100)
                  + "  ".join("%7.3f %%" % (value / volts * 100) for _, value in sorted(result["pins"].items())))
        distributed = models["distributed"]
        cells = max(cells, (distributed["cell"][0], "%s cell %s" % (net, distributed["cell"][1])))
        pins = max([pins] + [(value, "%s %s pins" % (net, name)) for name, value in distributed["pins"].items()])
    judged = []
    failed = []
    for (drop, where), limit, kind in ((cells, arguments.limit_percent, "top cells"),
                                       (pins, arguments.pin_limit_percent, "partition pins")):
        percent = drop / volts * 100
        judged.append("%s distributed worst drop %.3f %% at %s, limit %.2f %%" % (kind, percent, where, limit))
        if percent > limit:
            failed.append(judged[-1])
    if failed:
        log("FAIL %s (%.0f s)" % ("; ".join(failed), time.time() - start))
        sys.exit(1)
    log("PASS %s (%.0f s)" % ("; ".join(judged), time.time() - start))


if __name__ == "__main__":
    main()
