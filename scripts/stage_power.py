#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_name("stage_power.tcl")
SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"


class CheckError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*(?:\[\d+\])?|[^(){}\s]+)?\s*\)")
REFERENCE = re.compile(r"^(?:(\\\S+)|([A-Za-z_][\w$]*))\s*(\[\d+\])?$")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


def net_name(text, where):
    text = text.strip()
    if CONSTANT.match(text):
        return None
    match = REFERENCE.match(text)
    if not match:
        raise CheckError(f"{where}: cannot read net '{text}'")
    return (match.group(1)[1:] if match.group(1) else match.group(2)) + (match.group(3) or "")


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = modules[0][2]

    ports = []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            name = plain(declaration.group(5))
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports.append(name)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot read '{' '.join(statement.split())[:100]}'")
        name = plain(match.group(2))
        body_text = match.group(3)
        if CONNECTION.sub("", body_text).replace(",", "").strip():
            raise CheckError(f"{path}: cannot read the connections of {name}")
        pins = {}
        for pin, expression in CONNECTION.findall(body_text):
            if expression.startswith("{"):
                bits = expression[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit, name)
            elif expression:
                pins[pin] = net_name(expression, name)
        instances[name] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"{path}: no instances")
    return ports, instances


def write_netlist(args, folder, log):
    netlist = folder / f"{Path(args.def_file).stem}.v"
    run_layout_session(args, {"POWER_NETLIST_OUT": str(netlist)}, log)
    if not netlist.is_file():
        raise CheckError(f"no netlist written, see {log}")
    return netlist


# SIMULATION
def simulate(args, netlist, folder):
    models = Path(args.models)
    files = ["-DFUNCTIONAL", "-DUNIT_DELAY=", models / "primitives.v", models / "sky130_fd_sc_hd.v",
             Path(args.sram_model), netlist, Path(args.bench)]
    for item in files[2:]:
        if not item.is_file():
            raise CheckError(f"no file {item}")
    listing = folder / "bench.f"
    listing.write_text("".join(f"{item}\n" for item in files))

    # The command ends with the simulator's option for the activity file.
    activity = folder / "activity_nets.saif"
    if activity.exists():
        activity.unlink()
    command = shlex.split(args.simulator) + [str(activity), "-f", str(listing), "--top", args.bench_top]
    command += args.plusargs.split() + [f"+period_ns={args.period_ns}"]
    log = folder / "simulation.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.sim_timeout)
        output, errors, status = result.stdout, result.stderr, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output, errors, status = (timeout.stdout or b"").decode(errors="replace"), "", "time-out"
    log.write_text(f"{shlex.join(command)}\n{output}{errors}")

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    problem = None
    if status != 0:
        problem = f"exit status {status}"
    elif any(word in line for line in lines for word in ("BENCH FAIL", "%Error", "Assertion failed")):
        problem = "the bench reports a failure"
    elif "BENCH PASS" not in lines:
        problem = "no BENCH PASS"
    elif not activity.is_file():
        problem = "no activity file written"
    if problem:
        tail = "\n".join((output + errors).splitlines()[-15:])
        raise CheckError(f"simulation failed ({problem}), see {log}\n{tail}")
    return activity


# ACTIVITY
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')
HEADER_KEYS = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "PROGRAM_VERSION",
               "VERSION", "DIVIDER", "TIMESCALE", "DURATION", "INSTANCE"}
STATES = {"T0", "T1", "TX", "TZ", "TB", "TC", "IG", "IK"}
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_tree(path):
    tokens = TOKEN.findall(path.read_text(errors="replace"))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise CheckError(f"{path}: not a SAIF file")
    return stack[0][0]


def read_activity(path, scope):
    """Net name -> (T0, T1, TX, TC) for the nets of the scope, with the run's length and time unit."""
    tree = read_tree(path)
    timescale = duration = None
    found = {}

    def visit(entry, trail):
        names = [item for item in entry[1:] if isinstance(item, str)]
        if not names:
            raise CheckError(f"{path}: an instance without a name")
        trail = trail + [re.sub(r"\\(.)", r"\1", names[-1])]
        for item in entry[1:]:
            if isinstance(item, str):
                continue
            if item and item[0] == "INSTANCE":
                visit(item, trail)
            elif item and item[0] in ("NET", "PORT"):
                if trail == scope:
                    for net in item[1:]:
                        found[re.sub(r"\\(.)", r"\1", net[0])] = durations(net)
            else:
                raise CheckError(f"{path}: cannot read {str(item)[:80]} in {'/'.join(trail)}")

    def durations(net):
        if isinstance(net, str) or len(net) < 2 or not isinstance(net[0], str):
            raise CheckError(f"{path}: cannot read {str(net)[:80]}")
        values = {}
        for state in net[1:]:
            if isinstance(state, str) or len(state) != 2 or state[0] not in STATES or not state[1].isdigit():
                raise CheckError(f"{path}: cannot read {state} of {net[0]}")
            values[state[0]] = int(state[1])
        if "T1" not in values or "TC" not in values:
            raise CheckError(f"{path}: no T1 or TC for {net[0]}")
        return tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))

    for entry in tree[1:]:
        if isinstance(entry, str) or not entry or entry[0] not in HEADER_KEYS:
            raise CheckError(f"{path}: cannot read {str(entry)[:80]}")
        if entry[0] == "TIMESCALE":
            match = re.match(r"^(\d+)\s*([munpf]?s)$", "".join(entry[1:]))
            if not match:
                raise CheckError(f"{path}: cannot read the timescale {entry[1:]}")
            timescale = int(match.group(1)) * UNITS[match.group(2)]
        elif entry[0] == "DURATION":
            duration = int(entry[1])
        elif entry[0] == "INSTANCE":
            visit(entry, [])
    if timescale is None or not duration:
        raise CheckError(f"{path}: no timescale or duration")
    if not found:
        raise CheckError(f"{path}: no nets under {'/'.join(scope)}")
    return found, duration, timescale


def escape(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def write_pin_activity(ports, instances, nets, duration, timescale, scope, path):
    """Each pin takes the activity of its net. Nets that stayed unknown the whole run give none."""
    known = {name: values for name, values in nets.items() if values[2] < duration}
    counts = {"written": 0, "open": 0, "unknown": 0, "missing": 0}

    def entry(pin, net):
        if net is None:
            counts["open"] += 1
            return None
        if net not in known:
            counts["unknown" if net in nets else "missing"] += 1
            return None
        counts["written"] += 1
        t0, t1, tx, tc = known[net]
        return f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n"

    unit = {1.0: "s", 1e-3: "ms", 1e-6: "us", 1e-9: "ns", 1e-12: "ps", 1e-15: "fs"}
    scale = min(unit, key=lambda value: abs(value - timescale))
    with gzip.open(path, "wt", compresslevel=3) as output:
        output.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE {round(timescale / scale)} {unit[scale]})\n(DURATION {duration})\n")
        output.write("".join(f"(INSTANCE {escape(name)}\n" for name in scope))
        output.write("(NET\n" + "".join(filter(None, (entry(port, port) for port in ports))) + ")\n")
        for name, (_, pins) in instances.items():
            lines = [line for line in (entry(pin, net) for pin, net in pins.items()) if line]
            if lines:
                output.write(f"(INSTANCE {escape(name)}\n(NET\n{''.join(lines)}))\n")
        output.write(")" * (len(scope) + 1) + "\n")
    return counts


# LAYOUT POWER
def run_layout_session(args, extra, log):
    environment = dict(os.environ)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.update({
        "QT_QPA_PLATFORM": "offscreen",
        "POWER_SETTINGS": str(SETTINGS),
        "PLATFORM_DIR": args.platform,
        "POWER_LEFS": " ".join(args.lef),
        "POWER_LIBS": " ".join(args.lib),
        "POWER_DEF": args.def_file,
        "POWER_SDC": args.sdc,
        "POWER_SPEF": args.spef or "",
        "POWER_SRAM": args.sram,
        "POWER_SCOPE": "/".join(args.scope),
        "POWER_NETLIST_OUT": "",
        "POWER_ACTIVITY": "",
    })
    environment.update(extra)
    command = [args.timer, "-no_splash", "-exit", "-threads", str(args.threads), str(SCRIPT)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timer_timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the layout session timed out after {args.timer_timeout} s, see {log}")
    errors = [line for line in Path(log).read_text().splitlines() if line.startswith("[ERROR") or
              line.startswith("Error:")]
    if status != 0 or errors:
        raise CheckError(f"the layout session failed (exit {status}), see {log}\n" + "\n".join(errors[:5]))


NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
GROUP_LINE = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+"
                        rf"{NUMBER}(?:\s+{NUMBER}%)?$")
POWER_FILLER = [re.compile(pattern) for pattern in (
    r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$",
    r"^Power\s+Power\s+Power\s+Power\s+\(Watts\)$",
    r"^-+$",
    rf"^{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$")]


def read_session(log):
    result = {"groups": {}, "annotation": {}, "warnings": []}
    section = None
    for line in Path(log).read_text().splitlines():
        line = line.strip()
        words = line.split()
        if line in ("ANNOTATION BEGIN", "POWER BEGIN"):
            section = words[0]
            result[section] = True
            continue
        if line in ("ANNOTATION END", "POWER END"):
            result[f"{section} END"] = True
            section = None
            continue
        if section and line.startswith("[WARNING"):
            result["warnings"].append(line)
            continue
        if section == "ANNOTATION":
            match = re.match(r"^(\w+)\s+(\d+)$", line)
            if not match:
                raise CheckError(f"{log}: cannot read '{line}' in the annotation report")
            result["annotation"][match.group(1)] = int(match.group(2))
        elif section == "POWER":
            if not line or any(pattern.match(line) for pattern in POWER_FILLER):
                continue
            match = GROUP_LINE.match(line)
            if not match:
                raise CheckError(f"{log}: cannot read '{line}' in the power report")
            result["groups"][match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:5]]
        elif words and words[0] in ("CLOCKS", "PARASITICS") and len(words) == 2:
            result[words[0].lower()] = words[1]
        elif words and words[0] in ("SRAM_INSTANCES", "INSTANCES") and len(words) == 2 and words[1].isdigit():
            result["srams" if words[0] == "SRAM_INSTANCES" else "instances"] = int(words[1])
        elif words and words[0] == "Annotated" and len(words) == 4 and words[1].isdigit():
            result["read"] = int(words[1])
    for key in ("ANNOTATION", "ANNOTATION END", "POWER", "POWER END", "clocks", "parasitics", "srams",
                "instances"):
        if key not in result:
            raise CheckError(f"{log}: no {key.lower()} section or line")
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
               if group not in result["groups"]]
    if missing:
        raise CheckError(f"{log}: no {', '.join(missing)} line in the power report")
    if "saif" not in result["annotation"] or "unannotated" not in result["annotation"]:
        raise CheckError(f"{log}: the annotation report has no saif or unannotated count")
    return result


# REPORT
def report(args, netlist, written_netlist, result, counts, cycles, seconds):
    groups = result["groups"]
    allowance = result["srams"] * args.sram_extra_mw
    annotated = result["annotation"]["saif"]
    pins = sum(result["annotation"].values())
    share = annotated / pins if pins else 0.0
    total = groups["Total"][3] + allowance
    parasitics = {"extracted": f"extracted, {args.spef}", "placement": "estimated from placement"}.get(
        result["parasitics"], result["parasitics"])

    lines = [f"Stage power of {Path(args.def_file).name} on the workload's activity", ""]
    lines += [f"{'Layout':14}{args.def_file}",
              f"{'Netlist':14}{netlist}{' (written from the layout)' if written_netlist else ''}",
              f"{'Parasitics':14}{parasitics}",
              f"{'Clocks':14}{result['clocks']}",
              f"{'Activity':14}{args.plusargs} +period_ns={args.period_ns}, {cycles} cycles simulated",
              f"{'Pins':14}{annotated} of {pins} got activity from the simulation ({100 * share:.2f} %, "
              f"limit {100 * args.min_share:.0f} %)",
              f"{'':14}{counts['open']} pins open, {counts['unknown']} on nets unknown for the whole run, "
              f"{counts['missing']} on nets the simulation did not record", ""]
    lines.append(f"{'Group':28}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Total':>10}{'Share':>8}")
    lines.append(f"{'':28}{'mW':>10}{'mW':>11}{'mW':>10}{'mW':>10}{'%':>8}")
    rows = [("Clock network", groups["Clock"]), ("Sequential", groups["Sequential"]),
            ("Combinational", groups["Combinational"]), ("Macro, Liberty", groups["Macro"])]
    if groups["Pad"][3]:
        rows.append(("Pad", groups["Pad"]))
    for label, values in rows:
        lines.append(f"{label:28}{values[0]:10.3f}{values[1]:11.3f}{values[2]:10.3f}{values[3]:10.3f}"
                     f"{100 * values[3] / total:8.1f}")
    label = f"Macro, {result['srams']} x {args.sram_extra_mw} mW"
    lines.append(f"{label:28}{'':31}{allowance:10.3f}{100 * allowance / total:8.1f}")
    lines.append(f"{'Macro':28}{'':31}{groups['Macro'][3] + allowance:10.3f}"
                 f"{100 * (groups['Macro'][3] + allowance) / total:8.1f}")
    lines.append(f"{'Total':28}{'':31}{total:10.3f}{100.0:8.1f}")
    lines += ["", f"Each SRAM is given {args.sram_extra_mw} mW on top of its Liberty power, as the specification's "
              "power section asks, and the macro group and the total include it. The SRAM has a typical view only, "
              "so the macro figures are estimates."]
    if result["warnings"]:
        lines.append(f"The timer warned {len(result['warnings'])} times, first: {result['warnings'][0]}")
    lines += ["", "Run times: " + ", ".join(f"{step} {value:.0f} s" for step, value in seconds.items())]
    return lines, share, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="the stage's netlist, else one is written from the layout")
    parser.add_argument("--spef", help="extracted parasitics in place of estimates")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True, help="platform folder that holds the flow's wire RC")
    parser.add_argument("--sram", required=True, help="the SRAM macro's cell name")
    parser.add_argument("--sram-extra-mw", type=float, default=6.0)
    parser.add_argument("--models", required=True, help="folder of the cell library's Verilog models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", default="tile_engine_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--plusargs", default="+test=workload +case=workload")
    parser.add_argument("--period-ns", type=float, default=12.5)
    parser.add_argument("--simulator", default=os.environ.get("POWER_SIM_RUN", ""),
                        help="simulator command ending with its option for the activity file")
    parser.add_argument("--activity", help="reuse the nets' activity of an earlier run in place of a simulation")
    parser.add_argument("--min-share", type=float, default=0.95)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sim-timeout", type=int, default=900)
    parser.add_argument("--timer-timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.scope = [args.bench_top, args.dut]

    try:
        for path in [args.def_file, args.sdc, *args.lef, *args.lib, args.spef, args.netlist,
                     args.activity]:
            if path and not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        if not args.simulator and not args.activity:
            raise CheckError("no simulator command for activity (POWER_SIM_RUN)")
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        seconds = {}

        # NETLIST
        started = time.monotonic()
        netlist = Path(args.netlist) if args.netlist else write_netlist(args, folder, folder / "netlist.log")
        ports, instances = read_netlist(netlist)
        seconds["netlist"] = time.monotonic() - started

        # SIMULATION
        started = time.monotonic()
        activity = Path(args.activity) if args.activity else simulate(args, netlist, folder)
        seconds["simulation"] = time.monotonic() - started

        # PIN ACTIVITY
        nets, duration, timescale = read_activity(activity, args.scope)
        pin_activity = folder / "activity_pins.saif.gz"
        counts = write_pin_activity(ports, instances, nets, duration, timescale, args.scope, pin_activity)
        cycles = round(duration * timescale / (args.period_ns * 1e-9))

        # LAYOUT POWER
        started = time.monotonic()
        log = folder / "power.log"
        run_layout_session(args, {"POWER_ACTIVITY": str(pin_activity)}, log)
        result = read_session(log)
        seconds["power"] = time.monotonic() - started

        lines, share, total = report(args, netlist, not args.netlist, result, counts, cycles, seconds)
        problems = []
        if share < args.min_share:
            problems.append(f"only {100 * share:.2f} % of pins got activity, under {100 * args.min_share:.0f} %")
        if result.get("read") != counts["written"]:
            problems.append(f"{counts['written']} pin activities written, the timer found {result.get('read')}")
        if result["instances"] != len(instances):
            problems.append(f"{result['instances']} cells in the layout, {len(instances)} in the netlist")
        srams = sum(1 for cell, _ in instances.values() if cell == args.sram)
        if result["srams"] == 0 or result["srams"] != srams:
            problems.append(f"{result['srams']} SRAMs in the layout, {srams} in the netlist")
        for problem in problems:
            lines.append(f"FAIL {problem}")
        lines.append(f"stage power: {'FAIL' if problems else 'PASS'} {Path(args.def_file).name}, "
                     f"total {total:.2f} mW")
        (folder / "power.rpt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1 if problems else 0
    except CheckError as error:
        print(f"stage power: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
