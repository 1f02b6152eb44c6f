#!/usr/bin/env python3
# Functional ECO plan from a routed netlist and a new synthesis

# Usage: eco_plan.py LAYOUT.v NEW.v PLAN.tcl --lib FILE.lib ... [--work DIR]
#        eco_plan.py --check LAYOUT.v NEW.v --lib FILE.lib ... [--work DIR]
#
# Both netlists are flattened by Yosys with '/' between levels, which gives the names that the database
# uses. Every register, latch, clock gate, macro pin and port is matched by name, the register names
# without the suffix that synthesis adds for the flop kind. Each input of those cells and each output port
# is simulated on random vectors in both netlists, and an input whose values differ is an endpoint of the
# ECO. The plan lists the endpoints, the new netlist's cells that drive them and are not in the layout, and
# the layout pins that the copied cells connect to. A new-netlist net is taken from the layout where a cell
# of the same hierarchy gives the same values there.
#
# Random values only suggest. Every equality that the plan rests on (an input that keeps its function, a net
# taken from the layout, a constant) is then proved by ABC on a combinational miter of the two netlists, with
# the matched registers' outputs and the ports as shared inputs. A claim that is not proved is dropped and
# the plan made again without it, until every claim that it uses is proved.
#
# With --check, the script compares every input of the matched cells and every output port of LAYOUT.v (an
# edited layout) with NEW.v by the same miter, and fails unless all of them are proved equal.

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from pathlib import Path

VECTORS = 16384
GROUPS = 3
WIDTH = VECTORS * GROUPS
MASK = (1 << WIDTH) - 1
SKIPPED_PINS = re.compile(r"^(CLK|SCD|SCE|scan_in.*)$")
SKIPPED_PORTS = re.compile(r"^scan_out")
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$|\$_[A-Z0-9]+_$")


PREFIX = ["eco plan"]


def fail(message):
    print(f"{PREFIX[0]}: FAIL, {message}")
    sys.exit(1)


# index just past the brace that closes a group opened before start
def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


# read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body))
            functions = {}
            directions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():group_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                directions[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(1)] = function.group(1)
            if not sequential and any(function in ("IQ", "IQN") or "IQ" in function for function in functions.values()):
                sequential = True
            cells[name] = {"sequential": sequential or not functions, "functions": functions,
                           "directions": directions}
    return cells


def family(kind):
    return re.sub(r"_\d+$", "", kind)


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# flatten a netlist with Yosys
def flatten(netlist, libraries, work, tag):
    out = work / f"{tag}.json"
    script = work / f"{tag}.ys"
    script.write_text("".join(f"read_liberty -lib {library}\n" for library in libraries) +
                      f"read_verilog -noblackbox {netlist}\n"
                      "hierarchy -top ppi_top\n"
                      "setattr -mod -unset keep_hierarchy *\n"
                      "flatten -noscopeinfo -separator /\n"
                      f"write_json {out}\n")
    log = work / f"{tag}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not out.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"Yosys could not flatten {netlist}, see {log}")
    return json.loads(out.read_text())["modules"]["ppi_top"]


class Design:
    def __init__(self, module, library, tag):
        self.tag = tag
        self.cells = {}
        self.drivers = {}
        self.inputs = {}
        self.names = {}
        self.original = {}
        self.directions = {}
        for name, cell in module["cells"].items():
            raw = name[1:] if name.startswith("\\") else name
            name = raw.replace("\\", "")
            self.original[name] = raw
            kind = cell["type"].lstrip("\\")
            self.cells[name] = (kind, cell["connections"])
            directions = dict(library[kind]["directions"]) if kind in library else {}
            directions.update(cell.get("port_directions", {}))
            self.directions[name] = directions
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin, index)
                    elif isinstance(bit, int):
                        self.inputs.setdefault(bit, []).append((name, pin, index))
        self.ports = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.library = library
        self.values = {}

    def kind(self, name):
        return self.cells[name][0]

    def combinational(self, name):
        kind = self.kind(name)
        return kind in self.library and not self.library[kind]["sequential"]

    def key(self, name):
        return SUFFIX.sub("", name)


def variable(key):
    generator = random.Random(int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "little"))
    value = 0
    for group in range(GROUPS):
        parts = [generator.getrandbits(VECTORS) for _ in range(3)]
        word = parts[0] if group == 0 else (parts[0] | parts[1] | parts[2]) if group == 1 else (parts[0] & parts[1] & parts[2])
        value |= word << (group * VECTORS)
    return value


functions = {}


def evaluate(design, bit):
    if bit == "0":
        return 0
    if bit == "1":
        return MASK
    if not isinstance(bit, int):
        return variable(("undefined", design.tag, bit))
    if bit in design.values:
        return design.values[bit]
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in design.values:
            stack.pop()
            continue
        driver = design.drivers.get(current)
        if driver is None:
            design.values[current] = variable(("undriven", design.tag, design.names.get(current, current)))
            stack.pop()
            continue
        name, pin, index = driver
        if name == "port":
            design.values[current] = variable(("port", pin, index))
            stack.pop()
            continue
        if not design.combinational(name):
            design.values[current] = variable(("cell", design.key(name), pin))
            stack.pop()
            continue
        kind, connections = design.cells[name]
        pending = [input_bit for input_pin, bits in connections.items() if input_pin != pin
                   for input_bit in bits if isinstance(input_bit, int) and input_bit not in design.values
                   and design.library[kind]["directions"].get(input_pin) != "output"]
        if pending:
            stack.extend(pending)
            continue
        values = {}
        for input_pin, bits in connections.items():
            if design.library[kind]["directions"].get(input_pin) == "output":
                continue
            input_bit = bits[0]
            values[input_pin] = evaluate(design, input_bit) if not isinstance(input_bit, int) else design.values[input_bit]
        text = design.library[kind]["functions"][pin]
        if text not in functions:
            functions[text] = compile_function(text)
        design.values[current] = eval(functions[text], {"MASK": MASK}, {"values": values})
        stack.pop()
    return design.values[bit]



# combinational miter of the two netlists, proved by ABC
# Register, latch, gate and macro outputs, ports and undriven nets are the miter's inputs, named by the same
# keys as the random values, so that matched registers share one input. Each pair gives one output, the
# exclusive or of its two nets; ABC replaces each output that it proves zero by a constant.
class Miter:
    def __init__(self, library, work):
        self.library = library
        self.work = work
        self.inputs = {}
        self.nodes = {}
        self.lines = []
        self.tables = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"p{len(self.inputs)}"
        return self.inputs[key]

    def table(self, kind, pin, used):
        key = (kind, pin, tuple(used))
        if key not in self.tables:
            text = self.library[kind]["functions"][pin]
            if text not in functions:
                functions[text] = compile_function(text)
            rows = []
            for index in range(1 << len(used)):
                values = {name: (index >> position) & 1 for position, name in enumerate(used)}
                if eval(functions[text], {"MASK": 1}, {"values": values}) & 1:
                    rows.append("".join(str(values[name]) for name in used))
            self.tables[key] = rows
        return self.tables[key]

    def node(self, design, bit):
        if bit == "0":
            return "c0"
        if bit == "1":
            return "c1"
        if not isinstance(bit, int):
            return self.input(("undefined", design.tag, bit))
        stack = [bit]
        while stack:
            current = stack[-1]
            key = (design.tag, current)
            if key in self.nodes:
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                self.nodes[key] = self.input(("undriven", design.tag, design.names.get(current, current)))
                stack.pop()
                continue
            name, pin, index = driver
            if name == "port":
                self.nodes[key] = self.input(("port", pin, index))
                stack.pop()
                continue
            if not design.combinational(name):
                self.nodes[key] = self.input(("cell", design.key(name), pin))
                stack.pop()
                continue
            kind, connections = design.cells[name]
            text = self.library[kind]["functions"][pin]
            used = [input_pin for input_pin in sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    if input_pin in connections and self.library[kind]["directions"].get(input_pin) != "output"]
            pending = [connections[input_pin][0] for input_pin in used if isinstance(connections[input_pin][0], int)
                       and (design.tag, connections[input_pin][0]) not in self.nodes]
            if pending:
                stack.extend(pending)
                continue
            # a net on two pins of one cell enters the table once
            names = {}
            for input_pin in used:
                input_bit = connections[input_pin][0]
                names[input_pin] = self.nodes[(design.tag, input_bit)] if isinstance(input_bit, int) else self.node(design, input_bit)
            unique = sorted(set(names.values()))
            rows = set()
            for row in self.table(kind, pin, used):
                values = dict(zip(used, row))
                assigned = {}
                consistent = True
                for input_pin, value in values.items():
                    if assigned.setdefault(names[input_pin], value) != value:
                        consistent = False
                if consistent:
                    rows.add("".join(assigned[name] for name in unique))
            output = f"{design.tag[0]}{current}"
            self.lines.append(f".names {' '.join(unique + [output])}")
            self.lines.extend(f"{row} 1" if row else "1" for row in sorted(rows))
            self.nodes[key] = output
            stack.pop()
        return self.nodes[(design.tag, bit)]

    # prove each pair of (design, bit) equal; returns one flag a pair
    def prove(self, pairs, tag):
        if not pairs:
            return []
        outputs = []
        lines = []
        for index, (design_a, bit_a, design_b, bit_b) in enumerate(pairs):
            a = self.node(design_a, bit_a)
            b = self.node(design_b, bit_b)
            outputs.append(f"o{index}")
            lines.append(f".names {a} {b} o{index}\n10 1\n01 1" if a != b else f".names o{index}")
        blif = self.work / f"{tag}.blif"
        aig = self.work / f"{tag}.aig"
        with open(blif, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write(".names c0\n.names c1\n1\n")
            out.write("\n".join(self.lines) + "\n")
            out.write("\n".join(lines) + "\n.end\n")
        if aig.exists():
            aig.unlink()
        log = self.work / f"{tag}.abc.log"
        command = f"read_blif {blif}; strash; &get -n; &fraig -x; &sat -a -z -C 100000; &w {aig}"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not aig.is_file():
            fail(f"ABC could not prove the miter, see {log}")
        with open(aig, "rb") as handle:
            header = handle.readline().split()
            if len(header) < 6 or header[0] != b"aig":
                fail(f"ABC wrote no AIGER header to {aig}")
            latches, count = int(header[3]), int(header[4])
            if count != len(pairs) or latches != 0:
                fail(f"ABC's miter {aig} has {count} outputs and {latches} latches, expected {len(pairs)} and 0")
            for _ in range(latches):
                handle.readline()
            flags = []
            for _ in range(count):
                line = handle.readline().strip()
                if not line.isdigit():
                    fail(f"unparsed output line {line!r} in {aig}")
                flags.append(int(line) == 0)
        return flags

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("new")
    parser.add_argument("plan", nargs="?")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", default=None)
    parser.add_argument("--check", action="store_true",
                        help="prove every matched input and output port of LAYOUT equal to NEW, and write no plan")
    parser.add_argument("--skip-unmatched", action="store_true",
                        help="leave out new registers and gates that the layout lacks (for trials on older layouts)")
    args = parser.parse_args()
    if not args.check and not args.plan:
        fail("no plan file named")
    prefix = "eco check" if args.check else "eco plan"
    PREFIX[0] = prefix
    plan_path = Path(args.plan) if args.plan else None
    work = Path(args.work) if args.work else (plan_path.parent / "eco_plan" if plan_path else Path("eco_check"))
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.layout, args.new] + args.lib:
        if not Path(path).is_file():
            fail(f"missing {path}")

    library = read_liberty(args.lib)
    print(f"{prefix}: {len(library)} cells in {len(args.lib)} Liberty files")
    layout = Design(flatten(args.layout, args.lib, work, "layout"), library, "layout")
    new = Design(flatten(args.new, args.lib, work, "new"), library, "new")
    print(f"{prefix}: layout {len(layout.cells)} cells, new netlist {len(new.cells)} cells")

    # match the registers, latches, gates and macros by name
    layout_keys = {}
    for name in layout.cells:
        if not layout.combinational(name):
            layout_keys.setdefault(layout.key(name), []).append(name)
    missing = []
    matched = {}
    for name in new.cells:
        if new.combinational(name):
            continue
        found = layout_keys.get(new.key(name), [])
        if len(found) != 1:
            missing.append(name)
            continue
        matched[name] = found[0]
    if missing and args.skip_unmatched and not args.check:
        print(f"{prefix}: {len(missing)} registers, gates or macros of the new netlist left out, as asked")
        missing = []
    if missing:
        for name in missing[:40]:
            print(f"{prefix}: no single layout cell for {name} ({new.kind(name)})")
        fail(f"{len(missing)} registers, gates or macros of the new netlist have no single match in the layout")
    print(f"{prefix}: {len(matched)} registers, gates and macros matched by name")

    # the compared points: every input of the matched cells and every output port
    points = []
    for name, layout_name in sorted(matched.items()):
        kind, connections = new.cells[name]
        layout_connections = layout.cells[layout_name][1]
        for pin, bits in connections.items():
            direction = new.directions[name].get(pin, "input")
            if direction == "output" or SKIPPED_PINS.match(pin):
                continue
            for index, bit in enumerate(bits):
                layout_bits = layout_connections.get(pin, [])
                pin_name = f"{pin}[{index}]" if len(bits) > 1 else pin
                points.append((layout_name, pin_name, index, bit, layout_bits[index] if index < len(layout_bits) else None))
    for name, port in sorted(new.ports.items()):
        if port["direction"] != "output" or SKIPPED_PORTS.match(name):
            continue
        layout_port = layout.ports.get(name)
        if layout_port is None:
            fail(f"output port {name} is not in the layout")
        for index, bit in enumerate(port["bits"]):
            points.append(("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name, index, bit, layout_port["bits"][index]))

    miter = Miter(library, work)
    if args.check:
        unconnected = [point for point in points if point[4] is None]
        compared = [point for point in points if point[4] is not None]
        flags = miter.prove([(new, point[3], layout, point[4]) for point in compared], "check")
        differ = [point for point, flag in zip(compared, flags) if not flag] + unconnected
        for layout_name, pin, index, bit, layout_bit in differ:
            print(f"eco check: not proved equal {layout_name}/{pin}")
        print(f"eco check: {len(compared) - len(differ) + len(unconnected)} of {len(points)} register, gate and "
              f"macro inputs and output ports proved equal to the new netlist")
        if differ:
            fail(f"{len(differ)} points of {args.layout} are not proved equal to {args.new}")
        print("eco check: PASS")
        return
    write_plan(args, plan_path, library, layout, new, matched, points, miter)


# one plan, from the claims that are not refuted
class Refuted(Exception):
    pass


def write_plan(args, plan_path, library, layout, new, matched, points, miter):
    # index the layout's combinational outputs by hierarchy and value
    layout_outputs = {}
    for bit, (name, pin, index) in layout.drivers.items():
        if name == "port" or not layout.combinational(name):
            continue
        scope = name.rsplit("/", 1)[0] if "/" in name else ""
        layout_outputs.setdefault((scope, evaluate(layout, bit)), []).append((name, pin))
    # A buffer's output comes after the net that it buffers, so that new loads join a tree at its root.
    def buffered(entry):
        kind = layout.kind(entry[0])
        return library[kind]["functions"].get(entry[1]) in layout.cells[entry[0]][1]

    for entries in layout_outputs.values():
        entries.sort(key=lambda entry: (buffered(entry), entry))

    def layout_driver(bit):
        driver = layout.drivers.get(bit)
        if driver is None:
            return None
        name, pin, index = driver
        if name == "port":
            width = len(layout.ports[pin]["bits"])
            return ("port", f"{pin}[{index}]" if width > 1 else pin)
        return ("pin", name, pin)

    structure = {}
    for name, (kind, connections) in layout.cells.items():
        if not layout.combinational(name):
            continue
        directions = library[kind]["directions"]
        inputs = tuple(sorted((pin, layout_driver(bits[0]) if isinstance(bits[0], int) else ("constant", bits[0]))
                              for pin, bits in connections.items() if directions.get(pin) != "output"))
        for pin in connections:
            if directions.get(pin) == "output":
                structure.setdefault((family(kind), pin, inputs), (name, pin))
    held = {}
    for bit, (name, pin, index) in layout.drivers.items():
        if name != "port" and not layout.combinational(name):
            held.setdefault(evaluate(layout, bit), []).append((bit, ("pin", name, pin)))

    # Where several layout nets share a new net's values, the others are tried in the same proof, so that the
    # next attempt can take one that is proved.
    refuted = set()
    proved = set()
    for attempt in range(1, 21):
        claims = {}
        probes = {}
        result = plan_once(library, layout, new, matched, points, layout_outputs, layout_driver, structure, held,
                           refuted, proved, claims, probes)
        pending = [claim for claim in list(claims) + list(probes) if claim not in proved and claim not in refuted]
        pending = list(dict.fromkeys(pending))
        flags = miter.prove([(new, claim[0], layout, claim[1]) for claim in pending], f"claims{attempt}")
        wrong = {claim for claim, flag in zip(pending, flags) if not flag}
        proved.update(claim for claim, flag in zip(pending, flags) if flag)
        refuted.update(wrong)
        used_wrong = [claim for claim in claims if claim in wrong]
        print(f"eco plan: attempt {attempt}, {len(claims)} equalities used, {len(pending) - len(wrong)} of "
              f"{len(pending)} new ones and candidates proved, {len(used_wrong)} used ones not proved")
        for claim in used_wrong:
            print(f"eco plan: not proved, {claims[claim]}")
        if not used_wrong:
            break
    else:
        fail("the plan still rests on equalities that are not proved after 20 attempts")
    endpoints, cells, patches, boundary = result
    kinds = {}
    for endpoint in endpoints:
        kinds[endpoint[4]] = kinds.get(endpoint[4], 0) + 1
        print(f"eco plan: endpoint {endpoint[0]}/{endpoint[1]} {endpoint[4]}")
    print(f"eco plan: {len(endpoints)} endpoints change ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    constants = sorted({bit for _, connections in cells.values() for bits in connections.values() for bit in bits
                        if not isinstance(bit, int)} | {endpoint[3] for endpoint in endpoints if not isinstance(endpoint[3], int)})
    reused = sum(1 for bit in boundary if new.drivers[bit][0] != "port" and new.combinational(new.drivers[bit][0]))
    print(f"eco plan: {len(cells)} cells to copy, {len(patches)} inputs of layout cells to move, "
          f"{len(boundary)} boundary nets ({reused} taken from layout logic), "
          f"constants {constants}")

    # write the plan
    # Nets are named by their new-netlist bit, constants as const0 and const1.
    def net(bit):
        return bit if isinstance(bit, int) else f"const{bit}"

    renames = sorted((layout.original[layout_name], new.original[name]) for name, layout_name in matched.items()
                     if layout_name != name)
    with open(plan_path, "w") as out:
        out.write(f"# ECO plan from {args.layout} to {args.new}, written by flow/lib/eco_plan.py\n")
        out.write("set plan_endpoints {}\n")
        for layout_name, pin, index, bit, reason in endpoints:
            layout_name = layout.original.get(layout_name, layout_name)
            out.write(f"lappend plan_endpoints [list {{{layout_name}}} {{{pin}}} {net(bit)}]\n")
        out.write("set plan_cells {}\n")
        for name in sorted(cells):
            kind, connections = cells[name]
            pins = " ".join(f"{pin} {net(bits[0])}" for pin, bits in sorted(connections.items()))
            out.write(f"lappend plan_cells [list {{{name}}} {kind} [list {pins}]]\n")
        out.write("set plan_patches {}\n")
        for name, pin, bit in patches:
            out.write(f"lappend plan_patches [list {{{layout.original.get(name, name)}}} {pin} {net(bit)}]\n")
        out.write("set plan_boundary {}\n")
        for bit, where in sorted(boundary.items()):
            if where[0] == "pin":
                where = ("pin", layout.original.get(where[1], where[1]), where[2])
            out.write(f"dict set plan_boundary {bit} [list {' '.join('{' + str(part) + '}' for part in where)}]\n")
        out.write("set plan_renames {}\n")
        for layout_name, name in renames:
            out.write(f"lappend plan_renames [list {{{layout_name}}} {{{name}}}]\n")
    print(f"eco plan: {len(renames)} registers take the new netlist's names")
    print(f"eco plan: wrote {plan_path}")


# make the plan once
# Each equality of a new-netlist net with a layout net or a constant that the plan uses is entered in claims,
# as (new bit, layout bit or constant) with a description; none in refuted is used.
def plan_once(library, layout, new, matched, points, layout_outputs, layout_driver, structure, held, refuted, proved,
              claims, probes):
    def claim(bit, layout_bit, text):
        if (bit, layout_bit) in refuted:
            return False
        claims[(bit, layout_bit)] = text
        return True

    # the first candidate that is proved, else the first that is not refuted, with the rest tried as probes
    def choose(bit, candidates, text):
        open_ones = [(layout_bit, where) for layout_bit, where in candidates if (bit, layout_bit) not in refuted]
        for layout_bit, where in open_ones:
            if (bit, layout_bit) in proved:
                claim(bit, layout_bit, f"{text} is {where[1]}/{where[2]}")
                return where
        for layout_bit, where in open_ones[1:64]:
            probes[(bit, layout_bit)] = text
        if open_ones:
            layout_bit, where = open_ones[0]
            claim(bit, layout_bit, f"{text} is {where[1]}/{where[2]}")
            return where
        return None

    sources = {}

    def source(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in sources or not isinstance(current, int):
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None:
                fail(f"new-netlist net {new.names.get(current, current)} has no driver")
            name, pin, index = driver
            if name == "port":
                width = len(new.ports[pin]["bits"])
                sources[current] = ("port", f"{pin}[{index}]" if width > 1 else pin)
                stack.pop()
                continue
            if not new.combinational(name):
                sources[current] = ("pin", matched[name], pin)
                stack.pop()
                continue
            kind, connections = new.cells[name]
            inputs = {input_pin: bits[0] for input_pin, bits in connections.items()
                      if library[kind]["directions"].get(input_pin) != "output"}
            pending = [input_bit for input_bit in inputs.values() if isinstance(input_bit, int) and input_bit not in sources]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            sources[current] = None
            text = library[kind]["functions"].get(pin)
            if text in inputs and isinstance(inputs[text], int):
                sources[current] = sources[inputs[text]]
                continue
            value = evaluate(new, current)
            described = f"new net {new.names.get(current, current)}"
            if value in (0, MASK) and claim(current, "1" if value else "0", f"{described} is constant {1 if value else 0}"):
                sources[current] = ("constant", "1" if value else "0")
                continue
            found = choose(current, held.get(value, []), described)
            if found:
                sources[current] = found
                continue
            resolved = [(input_pin, sources[input_bit] if isinstance(input_bit, int) else ("constant", input_bit))
                        for input_pin, input_bit in inputs.items()]
            if all(where is not None for input_pin, where in resolved):
                twin = structure.get((family(kind), pin, tuple(sorted(resolved))))
                if twin:
                    sources[current] = ("pin", twin[0], twin[1])
                    continue
            if name in layout.cells and layout.combinational(name):
                layout_connections = layout.cells[name][1]
                if (pin in layout_connections and evaluate(layout, layout_connections[pin][0]) == value
                        and claim(current, layout_connections[pin][0], f"{described} is {name}/{pin}")):
                    sources[current] = ("pin", name, pin)
                    continue
            scope = name.rsplit("/", 1)[0] if "/" in name else ""
            found = choose(current, [(layout.cells[layout_name][1][layout_pin][0], ("pin", layout_name, layout_pin))
                                     for layout_name, layout_pin in layout_outputs.get((scope, value), [])], described)
            if found:
                sources[current] = found
        return sources[bit] if isinstance(bit, int) else None

    # compare every input of the matched cells and every output port
    endpoints = []
    for layout_name, pin, index, bit, layout_bit in points:
        if layout_bit is None:
            endpoints.append((layout_name, pin, index, bit, "unconnected in the layout"))
        elif (evaluate(new, bit) == evaluate(layout, layout_bit)
              and claim(bit, layout_bit, f"{layout_name}/{pin} keeps its function")):
            continue
        elif isinstance(bit, int) and source(bit) is None:
            endpoints.append((layout_name, pin, index, bit, "new logic"))
        else:
            endpoints.append((layout_name, pin, index, bit, "differs"))

    # find the stable hierarchies
    # Where four cells in five or more keep their name and kind, synthesis kept the hierarchy's structure, and a layout
    # cell of the same name is the new cell. Elsewhere names say nothing.
    kept = {}
    for bit, (name, pin, index) in new.drivers.items():
        if name == "port" or not new.combinational(name):
            continue
        scope = name.rsplit("/", 1)[0] if "/" in name else ""
        total, same = kept.get(scope, (0, 0))
        kept[scope] = (total + 1, same + (name in layout.cells and family(layout.kind(name)) == family(new.kind(name))))
    stable = {scope for scope, (total, same) in kept.items() if same >= 0.8 * total}
    if not refuted:
        print(f"eco plan: {len(stable)} of {len(kept)} hierarchies keep their structure")
        for scope, (total, same) in sorted(kept.items()):
            print(f"eco plan: hierarchy {scope or '(top)'}: {same} of {total} cells kept by name and kind")

    # decide how each net is made
    # A net is taken from the layout, made by a layout cell of a stable hierarchy edited in place (only the
    # inputs whose values change move), or made by a copied cell. A cell is edited in place only where its
    # output reaches the same pins in both netlists, buffers aside, so that no other load sees the change.
    # the pins that a net reaches, through buffers
    def loads(design, bit):
        found = set()
        queue = [bit]
        while queue:
            current = queue.pop()
            for name, pin, index in design.inputs.get(current, []):
                kind, connections = design.cells[name]
                outputs = [output for output, text in library.get(kind, {}).get("functions", {}).items() if text == pin]
                if design.combinational(name) and outputs:
                    queue.extend(connections[outputs[0]])
                else:
                    found.add((design.key(name), pin))
        return found

    # the net ahead of the buffers that drive a layout net
    def through_buffers(bit):
        while isinstance(bit, int) and bit in layout.drivers and layout.drivers[bit][0] != "port":
            name, pin, index = layout.drivers[bit]
            kind, connections = layout.cells[name]
            text = library.get(kind, {}).get("functions", {}).get(pin)
            if not layout.combinational(name) or text not in connections:
                break
            bit = connections[text][0]
        return bit

    made = {}
    sys.setrecursionlimit(100000)

    def make(bit):
        if not isinstance(bit, int):
            return ("constant", bit)
        if bit in made:
            return made[bit]
        if source(bit) is not None:
            made[bit] = source(bit)
            return made[bit]
        name, pin, index = new.drivers[bit]
        kind, connections = new.cells[name]
        text = library[kind]["functions"].get(pin)
        if text in connections:
            made[bit] = make(connections[text][0])
            return made[bit]
        scope = name.rsplit("/", 1)[0] if "/" in name else ""
        if (scope in stable and name in layout.cells and family(layout.kind(name)) == family(kind)
                and pin in layout.cells[name][1] and loads(layout, layout.cells[name][1][pin][0]) == loads(new, bit)):
            made[bit] = ("pin", name, pin)
        else:
            made[bit] = ("copy", name, pin)
        for input_pin, bits in connections.items():
            if library[kind]["directions"].get(input_pin) != "output":
                make(bits[0])
        return made[bit]

    cells = {}
    boundary = {}
    patches = []
    edited = set()
    for endpoint in endpoints:
        make(endpoint[3])
    for bit, how in sorted(made.items()):
        name, pin, index = new.drivers[bit] if new.drivers[bit][0] != "port" else (None, None, None)
        if source(bit) is not None:
            boundary[bit] = how
            continue
        kind, connections = new.cells[name]
        if how[0] == "pin":
            boundary[bit] = how
            if how[1] != name or name in edited:
                continue
            edited.add(name)
            layout_connections = layout.cells[name][1]
            for input_pin, bits in connections.items():
                if library[kind]["directions"].get(input_pin) == "output":
                    continue
                wanted = make(bits[0])
                if wanted == layout_driver(through_buffers(layout_connections[input_pin][0])):
                    continue
                if (evaluate(new, bits[0]) == evaluate(layout, layout_connections[input_pin][0])
                        and claim(bits[0], layout_connections[input_pin][0], f"{name}/{input_pin} keeps its function")):
                    continue
                patches.append((name, input_pin, bits[0]))
        else:
            cells[name] = (kind, connections)
    return endpoints, cells, patches, boundary

if __name__ == "__main__":
    main()
