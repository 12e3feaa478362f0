#!/usr/bin/env python3
"""Where the power goes: sign-off's per-instance power by group, unit, register group and clock part.

Reads three files of a sign-off run's power step and the routed netlist:
  --power     the per-instance table (instance, cell, internal_w, switching_w, leakage_w, total_w)
  --activity  the activity that the power step annotated (set "::so::activity(PIN)" {RATE DUTY})
  --netlist   the routed Verilog netlist, for the clock network and the cones of unnamed cells
  --clock-mhz the clock frequency of the workload, for the share of cycles in which a register loads

Groups follow sign-off's power figures: SRAM (macros), registers (flip-flops), clock (every cell that
the clock reaches before a register or macro clock pin: trunk, taps, gates, delay and leaf buffers),
combinational (the rest, with taps, fill, decaps and diodes). A cell belongs to the unit in its
instance name; a cell without one (repair and layout buffers, flattened logic) belongs to the unit
that most of the registers and macros at the end of its output cone belong to.

A register loads a new value in the cycles where its output changes, so its load share is the
output's toggle rate over the clock frequency. A register sits behind a gate when a clock gate lies
between it and the clock port.

Any line that can't be read, an instance that the netlist lacks, a netlist cell without a known
output pin, or a register without annotated output activity stops the script with exit 1.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "SUM", "COUT"}
MACRO_OUTPUTS = re.compile(r"^dout\d")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp|buf|inv)")
UNITS = ["u_ingress", "gen_lane[0]", "gen_lane[1]", "gen_lane[2]", "gen_lane[3]", "u_token_queue",
         "u_tile_writer", "u_tile_buffer", "u_rotator", "u_band_placer", "u_input_skid", "u_output_skid",
         "u_reset_sync"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_power(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {head}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows[plain(fields[0])] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unread line")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        fail(f"{path}: no activity for the clock port")
    return rates


IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(sky130_\w+|\w+)\s+" + IDENT + r"\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def connections(text):
    """Pin -> net, with a concatenation on a bus pin split into its bits, the first being the highest."""
    pins = {}
    for pin, net in CONNECTION.findall(text):
        if net.startswith("{"):
            bits = [plain(bit) for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = plain(net or "")
    return pins


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and nets as name -> (driver pins, load pins)."""
    text = open(path).read()
    body = text.split(");", 1)[1] if text.lstrip().startswith("//") or "module" in text else text
    instances = {}
    statement = []
    for line in body.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith(("input", "output", "wire", "inout", "//", "module",
                                                "endmodule", "assign")):
            if statement:
                fail(f"{path}: statement cut by '{stripped[:40]}'")
            if stripped.startswith("assign"):
                fail(f"{path}: assign statements are not read")
            continue
        statement.append(line)
        if stripped.endswith(");"):
            match = INSTANCE.match(" ".join(statement))
            if not match:
                fail(f"{path}: unread statement '{' '.join(statement)[:80]}'")
            pins = connections(match.group(3))
            instances[plain(match.group(2))] = (match.group(1), pins)
            statement = []
    if not instances:
        fail(f"{path}: no instances")
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        is_macro = not cell.startswith("sky130_fd_sc_hd__")
        has_output = False
        for pin, net in pins.items():
            output = pin in OUTPUT_PINS or (is_macro and MACRO_OUTPUTS.match(pin))
            has_output = has_output or bool(output)
            if not net:
                continue
            if output:
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
        # The layout's antenna loads (antload*) leave their outputs open and unnamed.
        if not has_output and not PHYSICAL.search(cell) and pins and not name.startswith("antload"):
            fail(f"{path}: {name} ({cell}) has no known output pin")
    return instances, drivers, loads


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return "gen_lane[*]" if unit.startswith("gen_lane") else unit
    return None


def register_group(name):
    group = re.sub(r"\$.*$", "", name)
    group = re.sub(r"\[\d+\]", "[]", group)
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-mhz", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_power(args.power)
    rates = read_activity(args.activity)
    instances, drivers, loads = read_netlist(args.netlist)
    # The netlist leaves out cells without logic (fill, taps, decaps, diodes); they count as combinational.
    missing = [name for name in power if name not in instances and not PHYSICAL.search(power[name][0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")
    clock_hz = args.clock_mhz * 1e6

    def is_register(cell):
        return re.search(r"__(s?df|dlx|edf)", cell) is not None

    def is_macro(cell):
        return not cell.startswith("sky130_fd_sc_hd__")

    # CLOCK NETWORK: every cell reached from the clock port before a register or macro clock pin
    clock_cells = {}
    gated = set()
    frontier = [("clk", None)]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            cell = instances[inst][0]
            if is_register(cell) or is_macro(cell):
                if gate is not None and is_register(cell):
                    gated.add(inst)
                continue
            if cell.startswith("sky130_fd_sc_hd__diode"):
                # An antenna diode on a clock net is a load of the network, with leakage alone.
                clock_cells[inst] = "antenna diodes"
                continue
            if not CLOCK_CELL.search(cell):
                fail(f"{inst} ({cell}) on the clock network is neither a clock cell nor a sink")
            if "sdlclkp" in cell or "dlclkp" in cell:
                if pin != "CLK":
                    continue
                clock_cells[inst] = "gates"
                below = gate or inst
            else:
                below = gate
            if inst not in clock_cells:
                if inst.startswith("clock_trunk") or inst.startswith("clock_branch"):
                    clock_cells[inst] = "trunk and branches"
                elif inst.startswith("clock_tap"):
                    clock_cells[inst] = "taps"
                elif inst.startswith("clock_delay"):
                    clock_cells[inst] = "delay buffers"
                else:
                    clock_cells[inst] = "tree buffers"
            for pin_out, net_out in instances[inst][1].items():
                if pin_out in OUTPUT_PINS and net_out:
                    frontier.append((net_out, below))

    # UNITS OF UNNAMED CELLS: the registers and macros at the end of the output cone
    def sinks_of(inst):
        found = collections.Counter()
        stack = [inst]
        visited = {inst}
        while stack and len(visited) < 2000:
            current = stack.pop()
            for pin, net in instances[current][1].items():
                if pin not in OUTPUT_PINS or not net:
                    continue
                for load, _ in loads.get(net, []):
                    cell = instances[load][0]
                    if is_register(cell) or is_macro(cell):
                        found[unit_of(load) or "top"] += 1
                    elif load not in visited:
                        visited.add(load)
                        stack.append(load)
        return found

    totals = collections.Counter()
    parts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    registers = {}
    clock_parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in instances:
            group = "combinational"
            totals[group] += total
            by_unit["physical cells"][group] += total
            continue
        if is_macro(cell):
            group = "SRAM"
        elif name in clock_cells:
            group = "clock"
            part = clock_parts[clock_cells[name]]
            part[0] += 1
            part[1] += internal
            part[2] += switching
            part[3] += leakage
        elif is_register(cell):
            group = "registers"
            pin = f"{name}.Q"
            if pin not in rates:
                fail(f"no activity for {pin}")
            registers[name] = (cell, total, rates[pin] / clock_hz, name in gated)
        else:
            group = "combinational"
        totals[group] += total
        unit = unit_of(name)
        if unit is None:
            if group == "clock":
                unit = "clock network"
            else:
                cone = sinks_of(name)
                unit = cone.most_common(1)[0][0] if cone else "top"
                if unit != "top":
                    unit = unit + " (cone)"
        by_unit[unit.replace(" (cone)", "")][group] += total
        parts[(unit, group)] += total

    lines = []
    overall = sum(totals.values())
    lines.append(f"Power by group (W -> mW), {len(power)} instances, total {overall * 1e3:.2f} mW")
    for group in ["SRAM", "registers", "clock", "combinational"]:
        lines.append(f"  {group:<14} {totals[group] * 1e3:9.2f}")
    lines.append("")
    lines.append("Power by unit and group (mW); unnamed cells by the unit of their output cone")
    lines.append(f"  {'unit':<16} {'SRAM':>8} {'registers':>10} {'clock':>8} {'comb':>8} {'total':>8}")
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        row = by_unit[unit]
        lines.append(f"  {unit:<16} {row['SRAM'] * 1e3:8.2f} {row['registers'] * 1e3:10.2f} "
                     f"{row['clock'] * 1e3:8.2f} {row['combinational'] * 1e3:8.2f} "
                     f"{sum(row.values()) * 1e3:8.2f}")
    lines.append("")
    lines.append("Clock network by part: cells, internal, switching (its nets), leakage, total (mW)")
    for part in ["trunk and branches", "taps", "gates", "delay buffers", "tree buffers"]:
        count, internal, switching, leakage = clock_parts[part]
        lines.append(f"  {part:<20} {count:6d} {internal * 1e3:8.2f} {switching * 1e3:8.2f} "
                     f"{leakage * 1e3:8.4f} {(internal + switching + leakage) * 1e3:8.2f}")
    lines.append("")
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, total, share, is_gated) in registers.items():
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += is_gated
        group[2] += total
        group[3] += share
    lines.append(f"Register groups: flops, behind a gate, power (mW), mean share of cycles with a new value; "
                 f"{len(registers)} flops, {sum(1 for r in registers.values() if r[3])} behind a gate")
    for name, (count, behind, total, share) in sorted(groups.items(), key=lambda item: -item[1][2]):
        lines.append(f"  {count:6d} {behind:6d} {total * 1e3:8.3f} {share / count:8.4f}  {name}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text[:3000])


if __name__ == "__main__":
    main()
