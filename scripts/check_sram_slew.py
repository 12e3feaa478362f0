import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_sram_slew.tcl")
TOOL_MESSAGE = re.compile(r"\[INFO [A-Z]+-\d+\]")
SHOWN = 10


def run_session(corner, mode, libraries, spef, sdc, args):
    environment = dict(os.environ)
    environment.update({
        "QT_QPA_PLATFORM": "offscreen",
        "CHECK_LEFS": " ".join(args.lef),
        "CHECK_LIBS": " ".join(libraries),
        "CHECK_DEF": args.def_file,
        "CHECK_SPEF": spef,
        "CHECK_SDC": sdc,
        "CHECK_SRAM": args.sram,
    })
    log = os.path.join(args.out, f"sram_slew_{mode}_{corner}.log")
    with open(log, "w") as output:
        try:
            status = subprocess.run([args.timer, "-exit", "-no_splash", "-threads", "1", SCRIPT],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timed out"
    return parse_log(corner, mode, status, log)


def parse_log(corner, mode, status, log):
    result = {"corner": corner, "mode": mode, "log": log, "problems": [], "slews": {}, "instances": [],
              "master_pins": None, "count": None}
    problems = result["problems"]
    if status != 0:
        problems.append(f"session ended with {status}")

    with open(log) as output:
        for number, line in enumerate(output, 1):
            words = line.split()
            if not words or TOOL_MESSAGE.match(line):
                continue
            if words[0] == "MASTER" and len(words) >= 3 and words[2].isdigit():
                result["master_pins"] = words[3:]
                if int(words[2]) != len(words) - 3:
                    problems.append(f"master line lists {len(words) - 3} pins, counts {words[2]}")
            elif words[0] == "INSTANCE" and len(words) == 2:
                result["instances"].append(words[1])
            elif words[0] == "SLEW" and len(words) == 7:
                try:
                    worst, rise, fall = (float(word) for word in words[1:4])
                except ValueError:
                    problems.append(f"line {number} not understood: {line.strip()}")
                    continue
                if abs(worst - max(rise, fall)) > 1e-4:
                    problems.append(f"line {number} worst slew is not the larger of rise and fall")
                if words[4] != "1":
                    problems.append(f"{words[5]} driver {words[6]} has no extracted parasitics")
                if words[5] in result["slews"]:
                    problems.append(f"{words[5]} reported twice")
                result["slews"][words[5]] = (worst, words[6])
            elif words[0] in ("NO_PIN", "NO_NET") and len(words) == 2:
                problems.append(f"{words[1]} has no {'pin' if words[0] == 'NO_PIN' else 'net'}")
            elif words[0] == "DRIVERS" and len(words) == 3:
                problems.append(f"{words[2]} has {words[1]} drivers where one cell output is expected")
            elif words[0] == "PINS" and len(words) == 2 and words[1].isdigit() and result["count"] is None:
                result["count"] = int(words[1])
            else:
                problems.append(f"line {number} not understood: {line.strip()[:120]}")

    # COMPLETENESS
    # The timer ends with status 0 after an error in the script, so the count line and the pin
    # set, not the status, tell a complete report from a cut one.
    if result["master_pins"] is None:
        problems.append("no master line")
    elif not result["master_pins"]:
        problems.append("the master has no input pins")
    if not result["instances"]:
        problems.append("no SRAM instance found")
    if result["count"] is None:
        problems.append("no count line, the report is cut")
    elif result["count"] != len(result["slews"]):
        problems.append(f"count line gives {result['count']} pins, {len(result['slews'])} reported")
    expected = {f"{instance}/{pin}" for instance in result["instances"] for pin in result["master_pins"] or []}
    missing = sorted(expected - set(result["slews"]))
    extra = sorted(set(result["slews"]) - expected)
    if missing:
        problems.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins not of an SRAM instance, first {extra[0]}")
    if not result["slews"]:
        problems.append("no pin reported")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True, help="SRAM master name")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBRARIES", "SPEF"),
                        help="corner name, its Liberty files separated by spaces, and its SPEF")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--limit", type=float, default=0.20, help="SRAM input slew limit, ns")
    parser.add_argument("--limit-corner", default="ss_100C_1v60", help="corner held to the limit")
    parser.add_argument("--instances", type=int, help="expected number of SRAM instances")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = [name for name, _, _ in args.corner]
    if args.limit_corner not in corners:
        print(f"FAIL limit corner {args.limit_corner} is not among the corners {' '.join(corners)}")
        return 1
    inputs = [args.def_file, *args.lef] + [sdc for _, sdc in args.mode]
    for _, libraries, spef in args.corner:
        inputs += libraries.split() + [spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing input {path}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        for corner, libraries, spef in args.corner:
            for mode, sdc in args.mode:
                jobs.append(pool.submit(run_session, corner, mode, libraries.split(), spef, sdc, args))
    results = [job.result() for job in jobs]

    # AGREEMENT BETWEEN SESSIONS
    pin_sets = {frozenset(result["slews"]) for result in results if not result["problems"]}
    if len(pin_sets) > 1:
        for result in results:
            result["problems"].append("pin set differs from another session's")
    for result in results:
        if args.instances is not None and len(result["instances"]) != args.instances:
            result["problems"].append(f"{len(result['instances'])} SRAM instances, {args.instances} expected")

    # SUMMARY
    lines = [f"SRAM input slew, limit {args.limit:.3f} ns at {args.limit_corner}, master {args.sram}", ""]
    lines.append(f"{'corner':14} {'mode':8} {'pins':>5} {'worst':>6} {'over':>5}  worst pin")
    over_pins = set()
    failures = 0
    for result in results:
        slews = result["slews"]
        if slews:
            worst_pin = max(slews, key=lambda pin: slews[pin][0])
            over = [pin for pin in slews if slews[pin][0] > args.limit]
            lines.append(f"{result['corner']:14} {result['mode']:8} {len(slews):5d} {slews[worst_pin][0]:6.3f} "
                         f"{len(over):5d}  {worst_pin}")
        else:
            lines.append(f"{result['corner']:14} {result['mode']:8} {'-':>5} {'-':>6} {'-':>5}")
        if result["corner"] == args.limit_corner:
            over_pins.update(pin for pin in slews if slews[pin][0] > args.limit)
    lines.append("")
    lines.append(f"Only {args.limit_corner} is held to the limit. The other corners are shown for information.")

    # WORST PINS
    shown = {}
    for result in results:
        slews = result["slews"]
        if not slews:
            continue
        worst = [(pin, slews[pin]) for pin in sorted(slews, key=lambda pin: -slews[pin][0])[:SHOWN]]
        lines.append("")
        same = [mode for mode, pins in shown.get(result["corner"], []) if pins == worst]
        if same:
            lines.append(f"Worst {SHOWN} pins, {result['corner']} {result['mode']}: as in {same[0]}")
            continue
        shown.setdefault(result["corner"], []).append((result["mode"], worst))
        lines.append(f"Worst {SHOWN} pins, {result['corner']} {result['mode']}")
        lines.append(f"{'slew':>6}  {'pin':60} driver")
        for pin, (slew, driver) in worst:
            lines.append(f"{slew:6.3f}  {pin:60} {driver}")

    # RESULT
    lines.append("")
    for result in results:
        for problem in result["problems"]:
            lines.append(f"FAIL {result['corner']} {result['mode']}: {problem} (see {result['log']})")
            failures += 1
    if over_pins:
        lines.append(f"FAIL {len(over_pins)} SRAM input pins over {args.limit:.3f} ns at {args.limit_corner} "
                     "in at least one mode")
        failures += 1
    lines.append(f"SRAM input slew check: {'failed' if failures else 'passed'}")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "sram_slew.rpt"), "w") as output:
        output.write(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
