#!/usr/bin/env python3
import argparse
import gzip
import random
import hashlib
import re
import subprocess
import sys

# LIBERTY


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                top = strip_groups(pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            top = strip_groups(body, keep=("ff", "latch", "statetable"))
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", top)) or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body, keep=()):
    """The body with every nested group removed, except the headers of the kinds in keep."""
    out = []
    index = 0
    while index < len(body):
        brace = body.find("{", index)
        if brace < 0:
            out.append(body[index:])
            break
        out.append(body[index:brace])
        depth = 0
        for end in range(brace, len(body)):
            if body[end] == "{":
                depth += 1
            elif body[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        index = end + 1
    text = "".join(out)
    return text


# NETLIST


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, flags=re.M):
        direction, high, low, name = match.groups()
        name = net_name(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    if re.search(r"^\s*assign\b", body, flags=re.M):
        raise ValueError("%s: assign statements are not expected in a mapped netlist" % path)
    instances = {}
    cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.S | re.M)
    for match in cell_pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "reg", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(name)] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise ValueError("cell %s of %s is in no Liberty file" % (master, name))
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin, ("input",))[0] == "output":
                    self.driver[net] = ("cell", name, pin)
        self.value = {}
        self.levels = {}
        self.assignment = None

    def simulate_with(self, net, assignment):
        """The net's values with the leaves in assignment held at given values and the others at a second draw."""
        saved = self.value
        self.value = {}
        self.assignment = assignment
        try:
            return self.simulate(net)
        finally:
            self.value = saved
            self.assignment = None

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def leaf(self, net):
        """The leaf that drives net (a register pin or an input port), or None for logic."""
        source = self.driver.get(net)
        if source is None:
            return "open:" + net
        if source[0] == "port":
            return "port:" + source[1]
        if self.sequential(source[1]):
            return "register:%s/%s" % (source[1], source[2])
        return None

    def simulate(self, net):
        """The net's values over the random vectors that every leaf of the same name gets in both designs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if self.assignment is None:
                    self.value[current] = random.Random(leaf).getrandbits(VECTORS)
                elif leaf in self.assignment:
                    self.value[current] = self.assignment[leaf]
                else:
                    self.value[current] = random.Random(leaf + "/second").getrandbits(VECTORS)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master, inputs = self.instances[name]
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                raise ValueError("%s/%s (%s) has no Liberty function" % (name, pin, master))
            support = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            pending = [inputs[p] for p in support if p in inputs and inputs[p] not in self.value]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.value[inputs[p]] if p in inputs else 0 for p in support}
            self.value[current] = evaluate(function, values)
            stack.pop()
        return self.value[net]

    def endpoints(self):
        """Each register data pin and clock gate enable, with the net that feeds it."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.cells[master]["sequential"]:
                continue
            for pin, net in pins.items():
                if pin in DATA_PINS:
                    result["%s/%s" % (name, pin)] = net
        return result

    def depth(self, net):
        """Logic levels between the net and its leaves, buffers counted."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            if self.leaf(current) is not None:
                self.levels[current] = 0
                stack.pop()
                continue
            master, pins = self.instances[self.driver[current][1]]
            inputs = [n for pin, n in pins.items() if self.cells[master]["pins"][pin][0] == "input"]
            pending = [n for n in inputs if n not in self.levels]
            if pending:
                stack.extend(pending)
                continue
            self.levels[current] = 1 + max([self.levels[n] for n in inputs] or [0])
            stack.pop()
        return self.levels[net]

    def cone_leaves(self, nets):
        """The nets at the leaves of the logic in front of the nets."""
        leaves = []
        for name in self.cone(nets):
            master, pins = self.instances[name]
            for pin, net in pins.items():
                if self.cells[master]["pins"].get(pin, ("input",))[0] == "input" and self.leaf(net) is not None:
                    leaves.append(net)
        leaves.extend(net for net in nets if self.leaf(net) is not None)
        return leaves

    def cone(self, nets, stop=lambda net: False):
        """Every combinational instance between the nets and the leaves, or the nets where stop() holds."""
        found = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None or stop(net):
                continue
            name = self.driver[net][1]
            if name in seen:
                continue
            seen.add(name)
            found.append(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.cells[master]["pins"].get(pin, ("input",))[0] == "input":
                    stack.append(input_net)
        return found


# Random vectors of the comparison. A patch that changes an endpoint only on one value of an 11-bit word is
# seen with a probability of 1 - 2e-9 at this count.
VECTORS = 1 << 15
MASK = (1 << VECTORS) - 1


def evaluate(function, values):
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", function))
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(text, {"MASK": MASK}, values) & MASK


# Register data pins and clock gate enables of both kits
DATA_PINS = {"D", "ENA", "GATE"}


def read_def_nets(path):
    """Net names of a DEF, as the database spells them."""
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    return names


# RECTIFICATION
# Where the patch only adds the values of one product term of leaves to an endpoint (new = old | term), or only
# takes them away (new = old & !term), the endpoint keeps its released logic and one gate joins the term to it.
# The term's literals are the leaves that hold one value wherever the endpoint changed. Random vectors then
# show that the term alone makes the change, whatever the other leaves hold, and that each literal is needed.
# Like the cone search this is simulation, not a proof; sign-off's equivalence check is the proof.
def product_term(released, patched, old_net, new_net):
    old = released.simulate(old_net)
    new = patched.simulate(new_net)
    adds = new & ~old & MASK
    removes = old & ~new & MASK
    if adds and removes:
        return None
    change = adds | removes
    if not change:
        return None
    leaves = sorted(set(patched.leaf(net) for net in patched.cone_leaves([new_net])))
    literals = {}
    for leaf in leaves:
        value = random.Random(leaf).getrandbits(VECTORS)
        if value & change == change:
            literals[leaf] = 1
        elif value & change == 0:
            literals[leaf] = 0

    def difference(assignment):
        return (released.simulate_with(old_net, assignment) ^ patched.simulate_with(new_net, assignment)) & MASK

    def held(terms):
        return {leaf: MASK if polarity else 0 for leaf, polarity in terms.items()}

    if difference(held(literals)) != MASK:
        return None
    for leaf in sorted(literals):
        flipped = dict(literals)
        flipped[leaf] ^= 1
        result = difference(held(flipped))
        if result == MASK:
            del literals[leaf]
        elif result != 0:
            return None
    if difference(held(literals)) != MASK:
        return None
    return literals, bool(adds)


def rectification(released, patched, changed, old_endpoints, new_endpoints, liberty, dont_use, work):
    """Cells and leaves that join a product term to each changed endpoint, or None where one does not fit."""
    terms = []
    for endpoint in changed:
        if endpoint not in old_endpoints:
            return None
        term = product_term(released, patched, old_endpoints[endpoint], new_endpoints[endpoint])
        if term is None:
            return None
        terms.append((endpoint, term))

    # one term for each distinct set of literals, mapped by the kit's cells
    inputs = {}
    lines = []
    outputs = []
    products = {}
    for index, (endpoint, (literals, adds)) in enumerate(terms):
        key = tuple(sorted(literals.items()))
        if key not in products:
            factors = []
            for leaf, polarity in key:
                name = inputs.setdefault(leaf, "leaf_%d" % len(inputs))
                factors.append(name if polarity else "~" + name)
            products[key] = "term_%d" % len(products)
            lines.append("  wire %s = %s;" % (products[key], " & ".join(factors)))
        lines.append("  assign new_%d = %s;" % (index, ("old_%d | %s" if adds else "old_%d & ~%s") % (index, products[key])))
        outputs.append(index)
    ports = ["input %s" % name for name in inputs.values()]
    ports += ["input old_%d" % index for index in outputs] + ["output new_%d" % index for index in outputs]
    source = "%s/rectify.v" % work
    netlist = "%s/rectify_mapped.v" % work
    with open(source, "w") as file:
        file.write("module rectify (%s);\n%s\nendmodule\n" % (", ".join(ports), "\n".join(lines)))
    commands = ["read_verilog %s" % source, "synth -top rectify -flatten"]
    arguments = " ".join("-liberty %s" % path for path in liberty)
    arguments += "".join(" -dont_use %s" % cell for cell in dont_use)
    commands += ["abc %s" % arguments, "opt_clean -purge", "write_verilog -noattr %s" % netlist]
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
    design = Design(netlist, released.cells)

    leaves = {}
    for leaf, name in inputs.items():
        kind, where = leaf.split(":", 1)
        leaves["rectify_" + name] = ("pin" if kind == "register" else "port", where)
    roots = {}
    for index in outputs:
        leaves["rectify_old_%d" % index] = ("pin", terms[index][0])
        roots[terms[index][0]] = "rectify_new_%d" % index
    cells = []
    for name, (master, pins) in sorted(design.instances.items()):
        cells.append(("rectify_" + clean(name), master, {pin: "rectify_" + clean(net) for pin, net in pins.items()}))
    return terms, leaves, roots, cells


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="netlist of the released RTL")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--prefix", default="eco", help="prefix of new instance and net names")
    parser.add_argument("--tcl", required=True, help="cone for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rectify", action="store_true",
                        help="join a product term to an endpoint where that makes the change")
    parser.add_argument("--dont-use", default="", help="cells that a rectification may not use")
    parser.add_argument("--work", default=".", help="folder for the rectification's netlists")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty.split())
    released = Design(arguments.released, cells)
    patched = Design(arguments.patched, cells)
    database_nets = read_def_nets(arguments.def_file)

    # CHANGED ENDPOINTS
    # Registers and clock gates keep their names through synthesis, so an endpoint has changed when the logic in
    # front of it gives other values from the same register outputs and inputs. Synthesis restructures freely
    # around a change (the core reset's test bypass came out as other gates), so gates are not compared.
    old_endpoints = released.endpoints()
    new_endpoints = patched.endpoints()
    new_registers = sorted(name for name in patched.instances
                           if patched.sequential(name) and name not in released.instances)
    removed = sorted(name for name in released.instances
                     if released.sequential(name) and name not in patched.instances)
    if removed:
        sys.exit("the patch removes registers or clock gates, which this stage does not handle: %s" % removed[:10])
    for name, direction in patched.ports.items():
        if direction == "output" and released.simulate(name) != patched.simulate(name):
            sys.exit("the patch changes output port %s, which this stage does not handle" % name)
    changed = sorted(e for e in new_endpoints if e in old_endpoints
                     and released.simulate(old_endpoints[e]) != patched.simulate(new_endpoints[e]))

    # NEW REGISTERS
    # A new register takes every input but its clock from the new cone, its clock from a register of the release
    # on the same clock net (one that it reads where there is one), and its place in a scan chain ahead of that
    # register.
    registers = []
    for name in new_registers:
        master, pins = patched.instances[name]
        clock = pins.get("CLK")
        if clock is None or name.split(".")[-1] == "gate":
            sys.exit("new register %s has no CLK pin, or is a clock gate, which this stage does not handle" % name)
        for pin, net in sorted(pins.items()):
            if pin != "CLK" and patched.cells[master]["pins"][pin][0] == "input":
                new_endpoints["%s/%s" % (name, pin)] = net
                changed.append("%s/%s" % (name, pin))
        candidates = [other for other, (other_master, other_pins) in sorted(released.instances.items())
                      if released.sequential(other) and other_pins.get("CLK") == clock
                      and other.split(".")[-1] != "gate"]
        read = set(patched.leaf(net) for net in patched.cone_leaves([pins["D"]]))
        near = [other for other in candidates if any(("register:%s/" % other) in (leaf or "") for leaf in read)]
        scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
        near.sort(key=lambda other: (not other.startswith(scope), other))
        if not candidates:
            sys.exit("no register of the release is clocked by %s, the clock of new register %s" % (clock, name))
        registers.append((name, master, (near or candidates)[0]))
    if not changed:
        sys.exit("the patched netlist has no changed endpoint")

    # NETS TO KEEP
    # A net of the patched cone whose values equal those of a released net that the start database still holds
    # is taken from the database. Nets of the old cone come first, since they lie beside the endpoints.
    old_cone = released.cone([old_endpoints[e] for e in changed if e in old_endpoints])
    old_cone_nets = []
    for name in old_cone:
        old_cone_nets.extend(released.instances[name][1].values())
    existing = {}
    taken = set()
    for net in old_cone_nets + sorted(released.driver):
        if net in taken or database_name(net) not in database_nets:
            continue
        value = released.simulate(net)
        if value in (0, MASK):
            continue
        if value not in existing:
            existing[value] = net
            taken.add(net)
    roots = set(new_endpoints[e] for e in changed)

    # A kept net must lie no deeper than the net that it replaces, so that no path of the new cone grows longer
    # than synthesis made it: reusing the release's longest-run comparator ahead of the new subtractor gave
    # the IHP run_error path four more levels and -0.76 ns after extraction.
    def kept(net):
        if net in roots or patched.simulate(net) not in existing:
            return False
        return released.depth(existing[patched.simulate(net)]) <= patched.depth(net)

    # NEW CONE
    # A rectification replaces the cone where every changed endpoint takes one.
    rectified = None
    if arguments.rectify and not registers:
        rectified = rectification(released, patched, changed, old_endpoints, new_endpoints,
                                  arguments.liberty.split(), arguments.dont_use.split(), arguments.work)
    endpoint_roots = {endpoint: new_endpoints[endpoint] for endpoint in changed}
    if rectified is not None:
        terms, leaves, rectified_roots, cells = rectified
        endpoint_roots.update(rectified_roots)
    else:
        terms = []
        cone = patched.cone(roots, stop=kept)
        nets = set()
        for name in cone:
            nets.update(patched.instances[name][1].values())
        leaves = {}
        for net in sorted(nets):
            leaf = patched.leaf(net)
            if leaf is not None and leaf.startswith("open:"):
                sys.exit("net %s of the cone has no driver" % net)
            if leaf is not None:
                kind, where = leaf.split(":", 1)
                leaves[net] = ("pin" if kind == "register" else "port", where)
            elif net not in roots and kept(net):
                leaves[net] = ("net", existing[patched.simulate(net)])
        cells = [(name,) + patched.instances[name] for name in sorted(cone)]

    # OUTPUT
    with open(arguments.tcl, "w") as file:
        file.write("# Generated by flow/eco_cones.py from %s and %s\n" % (arguments.released, arguments.patched))
        file.write("set eco_prefix %s\n" % arguments.prefix)
        file.write("set eco_registers {\n")
        for name, master, neighbour in registers:
            file.write("  {%s %s %s}\n" % (tcl_word(database_name(name)), master, tcl_word(database_name(neighbour))))
        file.write("}\n")
        file.write("set eco_endpoints {\n")
        for endpoint in changed:
            file.write("  {%s %s}\n" % (tcl_word(database_name(endpoint)), tcl_word(endpoint_roots[endpoint])))
        file.write("}\n")
        file.write("set eco_leaves {\n")
        for net, (kind, where) in sorted(leaves.items()):
            # ports keep their names in the database; instance and net names there escape their brackets
            file.write("  {%s %s %s}\n" % (tcl_word(net), kind, tcl_word(where if kind == "port" else database_name(where))))
        file.write("}\n")
        file.write("set eco_cells {\n")
        for name, master, pins in cells:
            connections = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
            file.write("  {%s %s {%s}}\n" % (tcl_word(name), master, connections))
        file.write("}\n")
    kinds = [kind for kind, _ in leaves.values()]
    if terms:
        summary = ("%d of %d endpoints changed, %d new registers, rectified by %d cells (released cone %d kept), "
                   "leaves: %d register pins, %d ports" % (len(changed), len(new_endpoints), len(registers),
                                                          len(cells), len(old_cone), kinds.count("pin") - len(terms),
                                                          kinds.count("port")))
    else:
        summary = ("%d of %d endpoints changed, %d new registers, new cone %d cells (released cone %d), leaves: "
                   "%d register pins, %d ports, %d kept nets" % (len(changed), len(new_endpoints), len(registers),
                                                                 len(cells), len(old_cone), kinds.count("pin"),
                                                                 kinds.count("port"), kinds.count("net")))
    with open(arguments.report, "w") as file:
        file.write(summary + "\n")
        for endpoint in changed:
            file.write("  %s\n" % endpoint)
        for endpoint, (literals, adds) in terms:
            factors = " & ".join(("" if polarity else "!") + leaf.split(":", 1)[1] for leaf, polarity in sorted(literals.items()))
            file.write("%s = old %s (%s)\n" % (endpoint, "|" if adds else "& !", factors))
        for name, master, neighbour in registers:
            file.write("new register %s (%s), clocked and scanned beside %s\n" % (name, master, neighbour))
    print("eco_cones: " + summary)


if __name__ == "__main__":
    main()
