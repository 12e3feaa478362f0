import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells_by_stage import PREFIX, base_cell, fail, infrastructure, plain

# NAMING
FLOW_NAMES = [
    ("port buffer", re.compile(r"(input|output)\d+$")),
    ("scan port buffer", re.compile(r"scan_(in|out)_buffer_\d+$")),
    ("planned scan enable", re.compile(r"scan_en_buffer_\d+_\d+$")),
    ("clock", re.compile(r"clock_(trunk|branch|tap|delay|gate)_.*|clkbuf_.*|clkload\d+")),
]
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_cap|max_length|fanout|wire|hold|split|remap|clone|gate_clone"
                         r"|antbuf|antload)\d+$")
PLANNED_NAME = re.compile(r"scan_en_buffer_(\d+)_(\d+)$")
LEAF_CLASSES = [("1", 1, 1), ("2-8", 2, 8), ("9-64", 9, 64), ("65+", 65, None)]


def is_buffer(master):
    return master.startswith(PREFIX) and base_cell(master) in ("buffer", "inverter")


def short(master):
    return master.replace(PREFIX, "")


def prefix_of(name):
    return re.sub(r"\d+$", "", name)


def stage_name(path):
    return os.path.basename(path)[:-len(".def")] if path.endswith(".def") else os.path.basename(path)


def unit_of(name):
    if name.startswith("PIN "):
        return "top level"
    match = re.match(r"(gen_lane\[\d+\]|u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top level"


def leaf_class(count):
    for label, low, high in LEAF_CLASSES:
        if count >= low and (high is None or count <= high):
            return label
    return "0"


def leaf_kind(name, cells):
    if name.startswith("PIN "):
        return "port"
    if cells[name].startswith("sky130_sram"):
        return "SRAM pin"
    return "flop pin" if re.search(r"__s?e?df", cells[name]) else "logic pin"


def median(values):
    return statistics.median(values) if values else 0.0


# READERS

def read_lef(paths):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not outputs:
        fail(f"no pin directions in {' '.join(paths)}")
    return outputs, inputs


def pin_kind(master, pin, outputs, inputs):
    if pin in outputs.get(master, ()):
        return "output"
    if pin in inputs.get(master, ()):
        return "input"
    fail(f"pin {pin} of {master} is in no LEF")


def read_synthesis(path, outputs, inputs):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    cells = {}
    loads = collections.Counter()
    master = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                master = match.group(1)
                cells[plain(match.group(2))] = master
                continue
            if master is None:
                continue
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", line):
                net = plain(net).strip()
                if "'" not in net and pin_kind(master, pin, outputs, inputs) == "input":
                    loads[net] += 1
            if ");" in line:
                master = None
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, loads


def route_length(text):
    length = 0
    text = re.sub(r"RECT\s*\([^)]*\)", " ", text)
    for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", text)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            if previous is None:
                if "*" in (x, y):
                    break
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


def read_def(path, with_nets):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    cells, ports, nets, lengths = {}, {}, {}, {}
    declared = {}
    ended = set()
    section = None
    units = 1000.0
    net = None
    connecting = False
    port = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                declared[section] = int(words[1])
                if section == "NETS" and not with_nets:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
                ended.add(words[1])
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                    ports[port] = [None, None]
                if port and "NET" in words:
                    ports[port][0] = plain(words[words.index("NET") + 1])
                if port and "DIRECTION" in words:
                    ports[port][1] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    nets[net] = []
                    lengths[net] = 0
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    continue
                if connecting:
                    cut = min([position for position in (line.find("+"), line.find(";")) if position >= 0],
                              default=len(line))
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line[:cut]):
                        nets[net].append((plain(instance), plain(pin)))
                    if cut < len(line):
                        connecting = False
                        line = line[cut:]
                    else:
                        continue
                if "(" in line:
                    lengths[net] += route_length(line if re.search(r"\b(ROUTED|FIXED|COVER|NEW)\b", line)
                                                 else "NEW " + line)
    if "COMPONENTS" not in declared:
        fail(f"no COMPONENTS section in {path}")
    if "COMPONENTS" not in ended:
        fail(f"COMPONENTS of {path} never end")
    if len(cells) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components and lists {len(cells)}")
    if "NETS" not in declared:
        fail(f"no NETS section in {path}")
    if with_nets:
        if "NETS" not in ended:
            fail(f"NETS of {path} never end")
        if len(nets) != declared["NETS"]:
            fail(f"{path} declares {declared['NETS']} nets and lists {len(nets)}")
    lengths = {name: value / units for name, value in lengths.items()}
    return cells, ports, nets, lengths


# CONNECTIVITY

class Layout:
    def __init__(self, cells, ports, nets, lengths, outputs, inputs):
        self.cells = cells
        self.nets = nets
        self.lengths = lengths
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_net = collections.defaultdict(dict)
        self.input_net = collections.defaultdict(dict)
        port_direction = {name: direction for name, (_, direction) in ports.items()}
        for net, members in nets.items():
            drivers = []
            for instance, pin in members:
                if instance == "PIN":
                    if port_direction.get(pin) == "INPUT":
                        drivers.append(("PIN " + pin, pin))
                    else:
                        self.loads[net].append(("PIN " + pin, pin))
                    continue
                if instance not in cells:
                    fail(f"net {net} names {instance}, which is not a component")
                if pin_kind(cells[instance], pin, outputs, inputs) == "output":
                    drivers.append((instance, pin))
                    self.output_net[instance][pin] = net
                else:
                    self.loads[net].append((instance, pin))
                    self.input_net[instance][pin] = net
            if len(drivers) > 1:
                self.driver[net] = None
            elif drivers:
                self.driver[net] = drivers[0]

    def out_net(self, instance):
        nets = list(self.output_net.get(instance, {}).values())
        return nets[0] if nets else None

    def in_net(self, instance):
        nets = list(self.input_net.get(instance, {}).values())
        return nets[0] if nets else None


def classify(name, master, synthesized):
    if infrastructure(master) or not is_buffer(master):
        return None
    if name in synthesized:
        return "synthesis"
    for kind, expression in FLOW_NAMES:
        if expression.match(name):
            return kind
    if REPAIR_NAME.match(name):
        return "repair"
    fail(f"cannot classify buffer {name} ({short(master)})")


# REPAIR TREES

def build_tree(layout, root, pin, net, repair):
    tree = {"root": root, "pin": pin, "net": net, "buffers": [], "leaves": [], "depth": 0, "wire": 0.0}
    stack = [(net, 0, None)]
    seen = set()
    while stack:
        current, level, parent = stack.pop()
        if current in seen:
            fail(f"repair tree from {root} loops at net {current}")
        seen.add(current)
        tree["wire"] += layout.lengths.get(current, 0.0)
        for load, load_pin in layout.loads.get(current, []):
            if load in repair:
                tree["buffers"].append(load)
                tree["depth"] = max(tree["depth"], level + 1)
                output = layout.out_net(load)
                if output is not None:
                    stack.append((output, level + 1, load))
            else:
                tree["leaves"].append((load, load_pin, parent))
    return tree


# REPORTS

def print_table(title, header, rows, widths):
    print(f"\n{title}")
    print(" ".join(f"{text:>{width}s}" if index else f"{text:{width}s}"
                   for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print(" ".join(f"{str(text):>{width}s}" if index else f"{str(text):{width}s}"
                       for index, (text, width) in enumerate(zip(row, widths))))


def print_counts_by_master(repair, cells):
    by_prefix = collections.Counter(prefix_of(name) for name in repair)
    rows = [(prefix, number) for prefix, number in by_prefix.most_common()]
    rows.append(("all", len(repair)))
    print_table("1. REPAIR BUFFERS IN THE FINAL LAYOUT BY PREFIX", ["prefix", "cells"], rows, [14, 7])

    print("\nBY PREFIX AND MASTER")
    for prefix, _ in by_prefix.most_common():
        masters = collections.Counter(short(cells[name]) for name in repair if prefix_of(name) == prefix)
        print(f"{prefix:14s} " + ", ".join(f"{master} {number}" for master, number in masters.most_common()))


def print_stage_history(stages, presence, repair_by_stage, repair, cells, synthesized):
    names = [stage for stage, _ in stages]
    first = {}
    reused = []
    for name in repair:
        seen = [index for index, stage in enumerate(names) if name in presence[stage]]
        first[name] = names[seen[0]]
        if seen != list(range(seen[0], len(names))):
            reused.append((name, [names[index] for index in seen]))
    prefixes = sorted({prefix_of(name) for name in repair})
    rows = []
    for stage in names:
        row = [stage] + [sum(1 for name in repair if first[name] == stage and prefix_of(name) == prefix)
                         for prefix in prefixes]
        rows.append(row + [sum(row[1:])])
    rows.append(["all"] + [sum(1 for name in repair if prefix_of(name) == prefix) for prefix in prefixes]
                + [len(repair)])
    print_table("2. FINAL REPAIR BUFFERS BY STAGE OF FIRST APPEARANCE", ["stage"] + prefixes + ["all"], rows,
                [20] + [10] * (len(prefixes) + 1))
    print(f"\nnames that appear, vanish and appear again: {len(reused)}")
    for name, seen in reused[:20]:
        print(f"  {name:24s} present in {', '.join(seen)}")
    changed = [name for name in repair if base_cell(cells[name]) != base_cell(presence[first[name]][name])]
    print(f"final repair buffers whose function changed since first appearance: {len(changed)}")
    for name in changed[:10]:
        print(f"  {name:24s} {short(presence[first[name]][name])} at {first[name]}, now {short(cells[name])}")

    # Buffers added and removed at each stage, all kinds
    print("\nBUFFERS ADDED AND REMOVED AT EACH STAGE, BY KIND AND PREFIX (names not in synthesis)")
    print(f"{'stage':20s} {'kind':20s} {'prefix':16s} {'added':>7s} {'removed':>7s} {'kept to the end':>16s}")
    final_stage = names[-1]
    for before, after in zip(names, names[1:]):
        added = collections.Counter()
        removed = collections.Counter()
        kept = collections.Counter()
        for name, master in presence[after].items():
            if name not in presence[before] and is_buffer(master):
                key = (repair_by_stage.get((after, name), "other"), group_prefix(name))
                added[key] += 1
                if name in presence[final_stage]:
                    kept[key] += 1
        for name, master in presence[before].items():
            if name not in presence[after] and is_buffer(master):
                kind = "synthesis" if name in synthesized else repair_by_stage.get((before, name), "other")
                removed[(kind, group_prefix(name))] += 1
        for key in sorted(set(added) | set(removed)):
            print(f"{after:20s} {key[0]:20s} {key[1]:16s} {added[key]:7d} {removed[key]:7d} {kept[key]:16d}")
    return first


def group_prefix(name):
    planned = PLANNED_NAME.match(name)
    if planned:
        return f"scan_en_buffer_{planned.group(1)}"
    if REPAIR_NAME.match(name):
        return prefix_of(name)
    return re.sub(r"\d+", "#", name)[:16]


def print_trees(trees, synthesized_loads, first, cells, layout):
    rows = []
    for tree in sorted(trees, key=lambda item: (-len(item["buffers"]), item["root"])):
        root = tree["root"]
        master = "port" if root.startswith("PIN ") else short(cells[root])
        fanout = synthesized_loads.get(tree["net"], "-")
        stages = collections.Counter(first[name] for name in tree["buffers"])
        rows.append((root, tree["pin"], master, tree["net"][:28], len(tree["buffers"]), tree["depth"], len(tree["leaves"]), fanout,
                     f"{tree['wire']:.0f}", " ".join(f"{stage[:3]}:{number}" for stage, number in sorted(stages.items()))))
    print_table("3. REPAIR TREES (root not a repair buffer; wire is routed length of all nets in the tree, um)",
                ["root", "pin", "master", "net", "buffers", "depth", "leaves", "synth fanout", "wire", "first stages"],
                rows, [52, 4, 12, 28, 7, 5, 6, 12, 8, 30])


def walk_cone(layout, net, kinds, logic_levels):
    cone = {"repair": [], "parent": {}, "count": {}, "leaves": [], "logic": [], "seen": set()}
    stack = [(net, None, 0, 0, 0, "root", False)]
    while stack:
        current, parent, repairs, logic, inverters, feeder, planned_above = stack.pop()
        # Logic may reconverge, so a second visit is an error only in a cone of buffers alone.
        if current in cone["seen"]:
            if logic_levels == 0:
                fail(f"cone loops at net {current}")
            continue
        cone["seen"].add(current)
        for load, pin in layout.loads.get(current, []):
            kind = kinds.get(load)
            master = layout.cells.get(load, "")
            output = None if load.startswith("PIN ") else layout.out_net(load)
            buffer = kind in ("repair", "planned scan enable", "port buffer", "synthesis")
            passable = output is not None and kind != "clock" and not re.search(r"__s?e?df|__s?dl|sky130_sram", master)
            if passable and (buffer or logic < logic_levels):
                count = repairs + (kind == "repair")
                if kind == "repair":
                    cone["repair"].append(load)
                if not buffer:
                    cone["logic"].append(load)
                cone["parent"][load] = parent
                cone["count"][load] = count
                stack.append((output, load, count, logic + (not buffer), inverters + (base_cell(master) == "inverter"),
                              kind if buffer else "logic", planned_above or kind == "planned scan enable"))
                continue
            cone["leaves"].append({"load": load, "pin": pin, "feeder": feeder, "parent": parent,
                                   "planned above": planned_above, "inverted": inverters % 2 == 1,
                                   "repairs": repairs})
    return cone


def leaf_label(leaf, kinds, cells):
    load = leaf["load"]
    if load.startswith("PIN "):
        return f"port {leaf['pin']}"
    if kinds.get(load):
        return f"{leaf['pin']} of a {kinds[load]} buffer"
    return f"{leaf['pin']} of a {'clock gate' if 'dlclkp' in cells[load] else leaf_kind(load, cells)}"


def print_path(cone, first, kinds, cells, layout):
    if not cone["count"]:
        return
    last = max(cone["count"], key=lambda name: (cone["count"][name], name))
    path = []
    while last is not None:
        path.append(last)
        last = cone["parent"][last]
    print(f"  path with the most repair buffers ({cone['count'][path[0]]}), {len(path)} cells:")
    print(f"  {'step':>4s} {'cell':40s} {'master':12s} {'kind':20s} {'first stage':18s} {'loads':>5s} {'wire um':>8s}")
    for step, name in enumerate(path[::-1], 1):
        net = layout.out_net(name)
        print(f"  {step:4d} {name:40s} {short(cells[name]):12s} {kinds.get(name) or 'logic':20s} "
              f"{first.get(name, '-'):18s} {len(layout.loads.get(net, [])):5d} {layout.lengths.get(net, 0):8.0f}")


def print_scan_enable(layout, kinds, first, port, cells, trees):
    print(f"\n3a. SCAN ENABLE FROM PORT {port} (through buffers and inverters of any origin)")
    nets = [net for net, driver in layout.driver.items() if driver and driver[0] == "PIN " + port]
    if len(nets) != 1:
        fail(f"port {port} drives {len(nets)} nets")
    cone = walk_cone(layout, nets[0], kinds, 0)
    sce = [leaf for leaf in cone["leaves"] if leaf["pin"] == "SCE"]
    planned_all = [name for name, kind in kinds.items() if kind == "planned scan enable"]
    planned_feeders = collections.Counter(kinds.get(cone["parent"][name]) or "port"
                                          for name in planned_all if name in cone["parent"])
    port_buffers = [name for name, parent in cone["parent"].items() if parent is None]
    port_tree = next((tree for tree in trees if port_buffers and tree["root"] == port_buffers[0]), None)
    feeders = collections.Counter(leaf["feeder"] for leaf in sce)
    rows = [
        ("cells right after the port", ", ".join(f"{name} {short(cells[name])} ({kinds.get(name)})"
                                                  for name in port_buffers)),
        ("repair buffers in the cone", len(cone["repair"])),
        ("most repair buffers on one path", max(cone["count"].values(), default=0)),
        ("synthesized buffers and inverters passed", sum(1 for name in cone["parent"] if kinds[name] == "synthesis")),
        ("SCE pins reached", len(sce)),
        ("SCE pins driven directly by a repair buffer", feeders["repair"]),
        ("SCE pins driven directly by a planned buffer", feeders["planned scan enable"]),
        ("SCE pins driven directly by a synthesized inverter", feeders["synthesis"]),
        ("SCE pins with a planned buffer on the path", sum(leaf["planned above"] for leaf in sce)),
        ("SCE pins that see scan enable inverted", sum(leaf["inverted"] for leaf in sce)),
        ("planned buffers in the final layout", len(planned_all)),
        ("planned buffers reached from the port", sum(planned_feeders.values())),
    ]
    rows += [(f"planned buffers fed by a {kind} cell", number) for kind, number in planned_feeders.most_common()]
    for label, value in rows:
        print(f"  {label:52s} {value}")
    leaves = collections.Counter(leaf_label(leaf, kinds, cells) for leaf in cone["leaves"])
    print("  leaf pins of the cone: " + ", ".join(f"{label} {number}" for label, number in leaves.most_common()))
    if port_tree:
        labels = collections.Counter()
        for load, pin, _ in port_tree["leaves"]:
            kind = kinds.get(load)
            labels[f"{pin} of a {kind} cell" if kind else f"{pin} of a {leaf_kind(load, cells)}"] += 1
        print(f"  repair tree from {port_tree['root']}/{port_tree['pin']}: {len(port_tree['buffers'])} buffers, "
              f"depth {port_tree['depth']}, leaves " + ", ".join(f"{label} {number}" for label, number in labels.most_common()))
    stages = collections.Counter((first[name], prefix_of(name)) for name in cone["repair"])
    print("  repair buffers of the cone by first stage and prefix: " +
          ", ".join(f"{stage} {prefix} {number}" for (stage, prefix), number in sorted(stages.items())))
    masters = collections.Counter(short(cells[name]) for name in cone["repair"])
    print("  by master: " + ", ".join(f"{master} {number}" for master, number in masters.most_common()))
    members = set(cone["repair"])
    other = [tree for tree in trees if members.intersection(tree["buffers"]) and tree is not port_tree]
    print(f"  other repair trees in the cone: {len(other)}, {sum(len(tree['buffers']) for tree in other)} buffers, "
          "roots " + ", ".join(f"{tree['root']} {len(tree['buffers'])}" for tree in other[:40]))
    print_path(cone, first, kinds, cells, layout)
    return members


def print_reset(layout, kinds, first, root, cells, trees, logic_levels):
    print(f"\n3b. RESET FROM {root}/Q (through buffers, inverters and {logic_levels} level of logic)")
    net = layout.output_net.get(root, {}).get("Q")
    if net is None:
        fail(f"{root} has no Q net")
    cone = walk_cone(layout, net, kinds, logic_levels)
    leaves = collections.Counter(leaf_label(leaf, kinds, cells) for leaf in cone["leaves"])
    print(f"  repair buffers {len(cone['repair'])}, most on one path {max(cone['count'].values(), default=0)}, "
          f"leaf pins {len(cone['leaves'])} (" + ", ".join(f"{label} {number}" for label, number in leaves.most_common()) + ")")
    print("  logic passed: " + ", ".join(f"{name} {short(cells[name])}" for name in cone["logic"]))
    members = set(cone["repair"])
    for tree in trees:
        if members.intersection(tree["buffers"]):
            print(f"  tree from {tree['root']}/{tree['pin']} net {tree['net']}: {len(tree['buffers'])} buffers, "
                  f"depth {tree['depth']}, {len(tree['leaves'])} leaves, root net {layout.lengths.get(tree['net'], 0):.0f} um,"
                  f" tree wire {tree['wire']:.0f} um")
    stages = collections.Counter((first[name], prefix_of(name), short(cells[name])) for name in cone["repair"])
    print("  by first stage, prefix and master: " +
          ", ".join(f"{stage} {prefix} {master} {number}" for (stage, prefix, master), number in sorted(stages.items())))
    print_path(cone, first, kinds, cells, layout)
    for leaf in cone["leaves"]:
        print(f"  leaf {leaf['load']}/{leaf['pin']} after {leaf['repairs']} repair buffers")


def print_groups(trees, first, cells, layout, cone):
    histogram = collections.Counter()
    tree_histogram = collections.Counter()
    for tree in trees:
        if tree["buffers"]:
            histogram[leaf_class(len(tree["leaves"]))] += len(tree["buffers"])
            tree_histogram[leaf_class(len(tree["leaves"]))] += 1
    rows = [(label, tree_histogram[label], histogram[label]) for label, _, _ in LEAF_CLASSES + [("0", 0, 0)]]
    print_table("3c. REPAIR BUFFERS BY THE LEAF-LOAD COUNT OF THEIR TREE", ["leaves", "trees", "buffers"], rows,
                [8, 7, 8])

    units = collections.defaultdict(list)
    for tree in trees:
        units[unit_of(tree["root"])].append(tree)
    rows = []
    for unit, group in sorted(units.items(), key=lambda item: -sum(len(tree["buffers"]) for tree in item[1])):
        buffers = [name for tree in group for name in tree["buffers"]]
        scan = sum(1 for name in buffers if name in cone)
        rows.append((unit, len(group), len(buffers), scan,
                     " ".join(f"{label}:{sum(len(tree['buffers']) for tree in group if leaf_class(len(tree['leaves'])) == label)}"
                              for label, _, _ in LEAF_CLASSES)))
    print_table("3d. REPAIR BUFFERS BY UNIT OF THE ROOT DRIVER", ["unit", "trees", "buffers", "scan en", "by leaf class"],
                rows, [20, 6, 8, 8, 40])

    # Group detail for the reasons
    print("\nGROUP DETAIL: prefix and first stage; output net loads and routed length of each buffer")
    groups = collections.defaultdict(list)
    for tree in trees:
        unit = unit_of(tree["root"])
        for name in tree["buffers"]:
            if name in cone:
                group = "scan enable"
            elif len(tree["leaves"]) == 1:
                group = "single-load trees"
            else:
                group = f"{unit}, {leaf_class(len(tree['leaves']))} leaves"
            groups[group].append((name, tree))
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        stages = collections.Counter((first[name][:3], prefix_of(name)) for name, _ in members)
        loads = [len(layout.loads.get(layout.out_net(name), [])) for name, _ in members]
        wires = [layout.lengths.get(layout.out_net(name), 0.0) for name, _ in members]
        print(f"{group:32s} {len(members):5d}  loads median {median(loads):.0f} max {max(loads)}, "
              f"wire median {median(wires):.0f} um, 90th {sorted(wires)[int(0.9 * (len(wires) - 1))]:.0f} um, "
              f"max {max(wires):.0f} um")
        print(f"{'':32s}        " + ", ".join(f"{stage} {prefix} {number}"
                                              for (stage, prefix), number in stages.most_common(8)))

    single = [tree for tree in trees if tree["buffers"] and len(tree["leaves"]) == 1 and
              not cone.intersection(tree["buffers"])]
    if single:
        spans = [tree["wire"] / len(tree["buffers"]) for tree in single]
        chains = collections.Counter(len(tree["buffers"]) for tree in single)
        leaves = collections.Counter(leaf_kind(tree["leaves"][0][0], cells) for tree in single)
        print(f"\nSINGLE-LOAD TREES: {len(single)} trees; buffers per tree " +
              ", ".join(f"{count}: {number}" for count, number in sorted(chains.items())))
        print(f"  tree wire per buffer median {median(spans):.0f} um, max {max(spans):.0f} um; "
              f"root wire median {median([layout.lengths.get(tree['net'], 0.0) for tree in single]):.0f} um")
        print("  leaf kinds: " + ", ".join(f"{kind} {number}" for kind, number in leaves.most_common()))
        roots = collections.Counter(short(cells[tree["root"]]) if not tree["root"].startswith("PIN ") else "port"
                                    for tree in single)
        print("  root masters: " + ", ".join(f"{master} {number}" for master, number in roots.most_common(10)))


def print_planned(stages, presence, scan_layout, final_layout, kinds, port):
    print(f"\n4. PLANNED SCAN ENABLE TREE AS BUILT AND WHERE ITS BUFFERS GO")
    planned = sorted((name for name in scan_layout.cells if PLANNED_NAME.match(name)),
                     key=lambda name: tuple(int(part) for part in PLANNED_NAME.match(name).groups()))
    if not planned:
        fail("no planned scan enable buffers in the scan stitch DEF")
    names = [stage for stage, _ in stages]
    start = names.index(scan_layout.stage)
    gone = {}
    back = 0
    for name in planned:
        later = names[start + 1:]
        missing = [stage for stage in later if name not in presence[stage]]
        gone[name] = missing[0] if missing else None
        if missing and name in presence[names[-1]]:
            back += 1
    levels = sorted({int(PLANNED_NAME.match(name).group(1)) for name in planned})
    rows = []
    for level in levels:
        members = [name for name in planned if int(PLANNED_NAME.match(name).group(1)) == level]
        fanouts = [len(scan_layout.loads.get(scan_layout.out_net(name), [])) for name in members]
        final_fanouts = [len(final_layout.loads.get(final_layout.out_net(name), [])) for name in members
                         if name in final_layout.cells]
        removed = collections.Counter(gone[name] for name in members if gone[name])
        rows.append((level, len(members), short(scan_layout.cells[members[0]]),
                     f"{min(fanouts)}/{median(fanouts):.0f}/{max(fanouts)}",
                     len(final_fanouts), f"{min(final_fanouts, default=0)}/{median(final_fanouts):.0f}/"
                                         f"{max(final_fanouts, default=0)}",
                     " ".join(f"{stage}:{number}" for stage, number in sorted(removed.items())) or "-"))
    print_table(f"levels from the leaves in {scan_layout.stage}",
                ["level", "buffers", "master", "fanout min/med/max", "final", "final fanout", "gone at"],
                rows, [5, 7, 8, 18, 6, 14, 40])
    print(f"  names that disappear and are present again at the end: {back}")
    top = [name for name in planned if int(PLANNED_NAME.match(name).group(1)) == levels[-1]]
    root_net = scan_layout.in_net(top[0])
    print(f"  top buffer {top[0]} is fed by net {root_net} from "
          f"{scan_layout.driver.get(root_net, ('none', ''))[0]}")
    final_planned = [name for name in planned if name in final_layout.cells]
    feeders = collections.Counter()
    for name in final_planned:
        driver = final_layout.driver.get(final_layout.in_net(name))
        feeders[kinds.get(driver[0], "port") if driver else "none"] += 1
    print("  final drivers of the planned buffers still present: " +
          ", ".join(f"{kind} {number}" for kind, number in feeders.most_common()))


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Trace the buffers that repair commands added to a layout, stage by stage and net by net.")
    parser.add_argument("--folder", required=True, help="folder of the stage and final DEFs")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final DEF, inside the folder")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros, for pin directions")
    parser.add_argument("--scan-stage", default="2_2_scan_stitch", help="stage that builds the scan enable tree")
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--reset-root", default="u_reset_sync.stage[1]", help="cell name before the $ suffix")
    parser.add_argument("--reset-logic", type=int, default=1, help="levels of logic the reset trace passes")
    parser.add_argument("stages", nargs="+", help="stage DEFs in flow order, inside the folder")
    args = parser.parse_args()

    paths = [os.path.join(args.folder, name) for name in args.stages]
    final_path = os.path.join(args.folder, args.final)
    if final_path not in paths:
        paths.append(final_path)
    for path in paths + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if args.scan_stage not in [stage_name(path) for path in paths]:
        fail(f"scan stage {args.scan_stage} is not among the DEFs")

    outputs, inputs = read_lef(args.lef)
    synthesized, synthesized_loads = read_synthesis(args.netlist, outputs, inputs)

    # Stage presence
    stages = []
    presence = {}
    repair_by_stage = {}
    scan_layout = None
    for path in paths:
        stage = stage_name(path)
        with_nets = stage == args.scan_stage or path == final_path
        cells, ports, nets, lengths = read_def(path, with_nets)
        presence[stage] = {name: master for name, master in cells.items() if not infrastructure(master)}
        for name, master in presence[stage].items():
            kind = classify(name, master, synthesized)
            if kind:
                repair_by_stage[(stage, name)] = kind
        if stage == args.scan_stage:
            scan_layout = Layout(cells, ports, nets, lengths, outputs, inputs)
            scan_layout.stage = stage
        if path == final_path:
            final = Layout(cells, ports, nets, lengths, outputs, inputs)
        stages.append((stage, path))
        print(f"read {stage}: {len(presence[stage])} cells without taps, fill, decaps and diodes")

    cells = final.cells
    kinds = {name: classify(name, master, synthesized) for name, master in cells.items()}
    repair = {name for name, kind in kinds.items() if kind == "repair"}
    if not repair:
        fail("no repair buffers in the final layout")
    print(f"synthesized netlist: {sum(1 for master in synthesized.values() if not infrastructure(master))} cells")

    print_counts_by_master(repair, cells)
    first = print_stage_history(stages, presence, repair_by_stage, repair, cells, synthesized)

    # Trees from every driver that is not a repair buffer
    trees = []
    clock_roots = 0
    for net, driver in final.driver.items():
        if driver is None:
            if any(load in repair for load, _ in final.loads.get(net, [])):
                fail(f"net {net} has more than one driver and feeds repair buffers")
            continue
        root, pin = driver
        if root in repair or not any(load in repair for load, _ in final.loads.get(net, [])):
            continue
        if kinds.get(root) == "clock":
            clock_roots += 1
        trees.append(build_tree(final, root, pin, net, repair))
    covered = [name for tree in trees for name in tree["buffers"]]
    if len(covered) != len(set(covered)) or set(covered) != repair:
        fail(f"trees cover {len(set(covered))} of {len(repair)} repair buffers")
    print(f"\ntrees: {len(trees)}, repair buffers covered {len(covered)}, trees rooted at clock cells {clock_roots}")
    print_trees(trees, synthesized_loads, first, cells, final)

    cone = print_scan_enable(final, kinds, first, args.scan_port, cells, trees)

    roots = [name for name in cells if name.split("$")[0] == args.reset_root]
    if len(roots) != 1:
        fail(f"{len(roots)} cells named {args.reset_root}")
    print_reset(final, kinds, first, roots[0], cells, trees, args.reset_logic)

    print_groups(trees, first, cells, final, cone)
    print_planned(stages, presence, scan_layout, final, kinds, args.scan_port)


if __name__ == "__main__":
    main()
