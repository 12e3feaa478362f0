import argparse
import collections
import os
import re
import statistics
import sys

PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_PINS = {"CLK", "CLK_N"}
BUFFER_MASTER = re.compile(PREFIX + r"(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
FLOP_MASTER = re.compile(PREFIX + r"s?e?df\w+$")

# INFRASTRUCTURE
INFRASTRUCTURE = [
    ("taps", re.compile(PREFIX + r"tap")),
    ("fill", re.compile(PREFIX + r"fill_")),
    ("decap", re.compile(PREFIX + r"decap_")),
    ("diodes", re.compile(PREFIX + r"diode_")),
    ("macros", re.compile(r"sky130_sram_")),
]

KINDS = ["port buffers", "design repair", "clock tree", "hold buffers", "setup repair",
         "scan enable tree", "tie cells", "other", "unclassified"]

# NAMING RULES
# Each rule is a name pattern, a master pattern, a stage pattern, the kind and the detail.
# Timing-driven global placement runs repair_design alone, and that repair names its
# buffers rebuffer, so they count as design repair in that stage only.
RULES = [
    (r".*", PREFIX + r"conb_", r".*", "tie cells", "conb"),
    (r"(input|output)\d+", r".*", r".*", "port buffers", "data ports"),
    (r"scan_(in|out)_buffer_\d+", r".*", r".*", "port buffers", "scan ports"),
    (r"scan_en_buffer_\d+_\d+", r".*", r".*", "scan enable tree", "tree buffers"),
    (r"clock_(trunk|branch|tap)_.*", r".*", r".*", "clock tree", "trunk, branch and tap buffers"),
    (r"clock_gate_\w+_\d+", r".*", r".*", "clock tree", "gate copies"),
    (r"clock_delay_\d+", r".*", r".*", "clock tree", "delay buffers"),
    (r"clkbuf_.*|clkload\d+", r".*", r".*", "clock tree", "tree builder buffers"),
    (r"hold\d+", r".*", r".*", "hold buffers", "hold"),
    (r"(load_slew|max_cap|fanout|wire|max_length)\d+", r".*", r".*", "design repair", None),
    (r"rebuffer\d+", r".*", r"2_1_place_global.*", "design repair", "rebuffer in placement"),
    (r"(rebuffer|remap|split|clone|gate_clone)\d+", r".*", r".*", "setup repair", None),
    (r"antbuf\d+", r".*", r".*", "other", "antenna repeaters"),
    (r"antload\d+", r".*", r".*", "other", "antenna loads"),
]
RULES = [(re.compile(name + "$"), re.compile(master), re.compile(stage + "$"), kind, detail)
         for name, master, stage, kind, detail in RULES]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def pattern(name):
    return re.sub(r"\d+", "#", plain(name))


def infrastructure(master):
    for kind, expression in INFRASTRUCTURE:
        if expression.match(master):
            return kind
    return None


def classify(name, master, stage):
    for name_rule, master_rule, stage_rule, kind, detail in RULES:
        if name_rule.match(plain(name)) and master_rule.match(master) and stage_rule.match(stage):
            if detail is None:
                detail = re.sub(r"\d+$", "", plain(name))
            return kind, detail
    return "unclassified", pattern(name)


# READERS

def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


def read_def(path, with_nets=False):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    cells, places, nets = {}, {}, {}
    declared = None
    ended = False
    section = None
    net = None
    connecting = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                if not with_nets:
                    break
                section = None
                continue
            if words[0] == "NETS" and with_nets:
                section = "nets"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if section == "components" and words[0] == "-":
                name = plain(words[1])
                cells[name] = words[2]
                if "(" in words:
                    start = words.index("(")
                    places[name] = (int(words[start + 1]) / 1000.0, int(words[start + 2]) / 1000.0)
            elif section == "nets":
                if words[0] == "-":
                    net = plain(words[1])
                    nets[net] = []
                    connecting = True
                    words = words[2:]
                if connecting:
                    text = " ".join(words)
                    cut = min([position for position in (text.find("+"), text.find(";")) if position >= 0],
                              default=len(text))
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:cut]):
                        nets[net].append((plain(instance), plain(pin)))
                    if cut < len(text):
                        connecting = False
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if not ended:
        fail(f"COMPONENTS of {path} never end")
    if len(cells) != declared:
        fail(f"{path} declares {declared} components and lists {len(cells)}")
    if with_nets and not nets:
        fail(f"no NETS in {path}")
    return cells, places, nets


# STAGE TABLE

# Buffers, inverters and delay cells of one function count as sizes of each other.
def base_cell(master):
    base = re.sub(r"_\d+$", "", master.replace(PREFIX, ""))
    if re.match(r"(clk)?buf$|bufbuf$|dlygate\w*|dlymetal\w*|clkdlybuf\w*", base):
        return "buffer"
    if re.match(r"(clk)?inv(lp)?$|bufinv$", base):
        return "inverter"
    return base


def compare(stage, before, after, origin):
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    report = {"added": collections.Counter(), "details": collections.Counter(),
              "infrastructure": collections.Counter(), "removed": collections.Counter(),
              "resized": 0, "swapped": 0, "changed": collections.Counter(), "unclassified": collections.Counter(),
              "resized by origin": collections.Counter()}
    for name in added:
        kind = infrastructure(after[name])
        if kind:
            report["infrastructure"][kind] += 1
            continue
        kind, detail = classify(name, after[name], stage)
        report["added"][kind] += 1
        report["details"][(kind, detail)] += 1
        if kind == "unclassified":
            report["unclassified"][detail] += 1
        origin[name] = (stage, kind)
    for name in removed:
        kind = infrastructure(before[name])
        if kind:
            report["infrastructure"][kind] -= 1
            continue
        report["removed"][origin.get(name, ("synthesis", "synthesis"))] += 1
    for name in after:
        if name in before and before[name] != after[name] and not infrastructure(after[name]):
            old, new = base_cell(before[name]), base_cell(after[name])
            if old == new:
                report["resized"] += 1
                report["resized by origin"][origin.get(name, ("synthesis", "synthesis"))[1]] += 1
            elif new == "s" + old:
                report["swapped"] += 1
            else:
                report["changed"][f"{old} to {new}"] += 1
    return report


def count_cells(cells):
    return sum(1 for master in cells.values() if not infrastructure(master))


def print_stage_table(names, reports, counts, final_cells, origin):
    print("CELLS BY STAGE")
    print(f"{'stage':22s} {'cells':>7s} {'added':>7s} {'removed':>7s} {'resized':>7s} {'swapped':>7s} "
          f"{'taps':>7s} {'fill':>7s} {'decap':>7s} {'diodes':>7s}")
    for name, report, count in zip(names, reports, counts):
        infra = report["infrastructure"]
        print(f"{name:22s} {count:7d} {sum(report['added'].values()):7d} {sum(report['removed'].values()):7d} "
              f"{report['resized']:7d} {report['swapped']:7d} {infra['taps']:+7d} {infra['fill']:+7d} "
              f"{infra['decap']:+7d} {infra['diodes']:+7d}")

    print("\nADDED BY KIND")
    print(f"{'stage':22s} " + " ".join(f"{kind.split()[0]:>12s}" for kind in KINDS))
    for name, report in zip(names, reports):
        print(f"{name:22s} " + " ".join(f"{report['added'][kind]:12d}" for kind in KINDS))
    kept = collections.Counter(origin[name][1] for name in final_cells if name in origin)
    total = collections.Counter()
    for report in reports:
        total.update(report["added"])
    print(f"{'added, all stages':22s} " + " ".join(f"{total[kind]:12d}" for kind in KINDS))
    print(f"{'kept in the last DEF':22s} " + " ".join(f"{kept[kind]:12d}" for kind in KINDS))

    print("\nADDED BY DETAIL")
    for name, report in zip(names, reports):
        for (kind, detail), number in sorted(report["details"].items()):
            print(f"{name:22s} {kind:18s} {detail:40s} {number:6d}")

    print("\nREMOVED BY ORIGIN")
    for name, report in zip(names, reports):
        for (stage, kind), number in sorted(report["removed"].items()):
            source = "from synthesis" if stage == "synthesis" else f"{kind}, added at {stage}"
            print(f"{name:22s} {source:58s} {number:6d}")

    print("\nRESIZED BY ORIGIN")
    for name, report in zip(names, reports):
        for kind, number in report["resized by origin"].most_common():
            print(f"{name:22s} {kind:18s} {number:6d}")

    print("\nOTHER MASTER CHANGES (same name, other function)")
    changed = False
    for name, report in zip(names, reports):
        for change, number in report["changed"].most_common(8):
            print(f"{name:22s} {change:40s} {number:6d}")
            changed = True
    if not changed:
        print("none")

    print("\nUNCLASSIFIED")
    found = False
    for name, report in zip(names, reports):
        for detail, number in report["unclassified"].most_common():
            print(f"{name:22s} {detail:60s} {number:6d}")
            found = True
    if not found:
        print("none")


# HOLD ENDPOINTS

def connectivity(nets):
    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            if instance != "PIN":
                pins[instance][pin] = net
    return pins


def driver_of(net, nets):
    for instance, pin in nets.get(net, []):
        if instance != "PIN" and pin in OUTPUT_PINS:
            return instance
    return None


def output_net(instance, pins):
    return next((net for pin, net in pins[instance].items() if pin in OUTPUT_PINS), None)


# Hold buffers on input ports feed the logic ahead of a register, so the search
# goes on through a few levels of logic to the register or pin that it reaches.
def endpoints(instance, cells, nets, pins, depth=0, seen=None):
    seen = seen if seen is not None else set()
    seen.add(instance)
    found = set()
    for load, pin in nets.get(output_net(instance, pins), []):
        if load == instance or load in seen:
            continue
        if load == "PIN":
            found.add(("output port", pin))
            continue
        master = cells[load]
        if master.startswith("sky130_sram_"):
            found.add(("SRAM pin", re.sub(r"\[\d+\]$", "", pin)))
        elif FLOP_MASTER.match(master):
            kind = {"SCD": "scan shift input", "D": "functional data", "DE": "functional data"}.get(pin, "other")
            found.add((kind, pin))
        elif BUFFER_MASTER.match(master) or depth < 6:
            found |= endpoints(load, cells, nets, pins, depth + (0 if BUFFER_MASTER.match(master) else 1), seen)
    return found


def source_of(instance, cells, nets, pins):
    for _ in range(50):
        net = pins[instance].get("A")
        driver = driver_of(net, nets) if net else None
        if driver is None:
            return "port", None
        if FLOP_MASTER.match(cells[driver]):
            return "register", driver
        if re.match(r"input\d+$", driver):
            return "port", None
        if not BUFFER_MASTER.match(cells[driver]):
            return "logic", None
        instance = driver
    return "logic", None


def clock_root(net, nets, cells, pins):
    for _ in range(30):
        driver = driver_of(net, nets)
        if driver is None:
            return "port clk"
        if re.match(r"clock_tap_|clock_gate_|.*u_clock_gate\.u_cell|.*u_read_gate\.u_cell", driver):
            return driver
        net = pins[driver].get("A") or pins[driver].get("CLK")
        if net is None:
            return driver
    return "deep"


def flop_clock(flop, pins):
    return next((net for pin, net in pins[flop].items() if pin in CLOCK_PINS), None)


def print_hold(stage, hold_cells, cells, places, nets):
    pins = connectivity(nets)
    hold_set = set(hold_cells)
    kinds = collections.Counter()
    sram_pins = collections.Counter()
    for buffer in hold_cells:
        found = endpoints(buffer, cells, nets, pins)
        names = sorted({kind for kind, _ in found}) or ["no load"]
        source, _ = source_of(buffer, cells, nets, pins)
        kind = names[0] if len(names) == 1 else "mixed: " + ", ".join(names)
        if kind == "other":
            kind = "other: " + ", ".join(sorted({pin for _, pin in found}))
        kinds[(kind, source)] += 1
        sram_pins.update(pin for kind, pin in found if kind == "SRAM pin")
    print(f"\nHOLD BUFFERS OF {stage} BY ENDPOINT")
    print(f"{'stage':22s} {'endpoint':45s} {'fed by':10s} {'count':>6s}")
    for (kind, source), number in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{stage:22s} {kind:45s} {source:10s} {number:6d}")
    if sram_pins:
        print(f"{stage:22s} SRAM pins reached: " + ", ".join(f"{pin} {number}" for pin, number in sorted(sram_pins.items())))

    roots = {}

    def root_of(net):
        if net not in roots:
            roots[net] = clock_root(net, nets, cells, pins)
        return roots[net]

    groups = {True: [], False: []}
    for net, members in nets.items():
        for instance, pin in members:
            if pin != "SCD" or instance == "PIN" or not FLOP_MASTER.match(cells[instance]):
                continue
            driver = driver_of(net, nets)
            held = False
            while driver and BUFFER_MASTER.match(cells[driver]):
                held |= driver in hold_set
                driver = driver_of(pins[driver].get("A"), nets)
            if driver and FLOP_MASTER.match(cells[driver]):
                groups[held].append((instance, driver))
    for held, label in ((True, "scan links with hold buffers"), (False, "scan links without")):
        pairs = groups[held]
        if not pairs:
            print(f"{stage:22s} {label}: none")
            continue
        leaf = sum(flop_clock(receiver, pins) != flop_clock(sender, pins) for receiver, sender in pairs)
        branch = sum(root_of(flop_clock(receiver, pins)) != root_of(flop_clock(sender, pins))
                     for receiver, sender in pairs)
        distances = [abs(places[receiver][0] - places[sender][0]) + abs(places[receiver][1] - places[sender][1])
                     for receiver, sender in pairs]
        print(f"{stage:22s} {label}: {len(pairs)}, on different leaf nets {leaf} ({100.0 * leaf / len(pairs):.0f}%), "
              f"under different taps or gates {branch} ({100.0 * branch / len(pairs):.0f}%), "
              f"distance median {statistics.median(distances):.0f} um, max {max(distances):.0f} um")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--no-hold", action="store_true")
    args = parser.parse_args()

    paths = [os.path.join(args.folder, name) for name in args.defs]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing DEF {path}")

    before = read_netlist(args.netlist)
    names = ["synthesis"]
    counts = [count_cells(before)]
    reports = []
    origin = {}
    hold_stages = []
    for path in paths:
        stage = os.path.basename(path)[:-len(".def")] if path.endswith(".def") else os.path.basename(path)
        after, _, _ = read_def(path)
        report = compare(stage, before, after, origin)
        if report["added"]["hold buffers"]:
            hold_stages.append((stage, path, [name for name in after if name not in before
                                              and classify(name, after[name], stage)[0] == "hold buffers"]))
        names.append(stage)
        counts.append(count_cells(after))
        reports.append(report)
        before = after
    print_stage_table(names[1:], reports, counts[1:], before, origin)
    print(f"\nsynthesized netlist: {counts[0]} standard cells; last DEF: {counts[-1]}")

    if args.no_hold:
        return
    for stage, path, hold_cells in hold_stages:
        cells, places, nets = read_def(path, with_nets=True)
        print_hold(stage, hold_cells, cells, places, nets)


if __name__ == "__main__":
    main()
