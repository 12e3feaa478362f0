import argparse
import concurrent.futures
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock.tcl")


def run_session(corner, mode, args, libraries, spef, sdc, folder):
    environment = dict(os.environ)
    environment.update({
        "CHECK_LEFS": " ".join(args.lef),
        "CHECK_LIBS": " ".join(libraries),
        "CHECK_DEF": args.def_file,
        "CHECK_SPEF": spef,
        "CHECK_SDC": sdc,
        "CHECK_EXTRA_SDC": args.extra_sdc or "",
    })
    log = os.path.join(folder, f"clock_{mode}_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.run([args.timer, "-exit", "-no_splash", "-threads", "2", SCRIPT],
                                stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    result = {"corner": corner, "mode": mode, "status": status, "log": log, "untimed": 0, "unloaded": 0}
    with open(log) as output:
        for line in output:
            words = line.split()
            if not words:
                continue
            if words[0] in ("LATEST", "EARLIEST", "SLEW", "SINK_SLEW") and len(words) >= 3:
                result[words[0].lower()] = (float(words[1]), words[2])
            elif words[0] in ("SINKS", "TREE_PINS"):
                result[words[0].lower()] = int(words[1])
            elif words[0] == "SLEW_LIMIT":
                result["slew_limit"] = float(words[1]) if len(words) > 1 else None
            elif words[0] == "UNTIMED":
                result["untimed"] += 1
            elif words[0] == "UNLOADED":
                result["unloaded"] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBRARIES", "SPEF"),
                        help="corner name, its Liberty files separated by spaces, and its SPEF")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--extra-sdc")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spefs = [spef for _, _, spef in args.corner]
    for path in [args.def_file, *spefs, *args.lef] + [sdc for _, sdc in args.mode]:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for corner, libraries, spef in args.corner:
            for mode, sdc in args.mode:
                jobs.append(pool.submit(run_session, corner, mode, args, libraries.split(), spef, sdc, args.out))
    results = [job.result() for job in jobs]

    # LIMITS
    failures = 0
    print("times in ns; slew is the worst over every tree pin and over the sinks alone")
    print(f"{'mode':8} {'corner':14} {'sinks':>6} {'insertion':>9} {'earliest':>9} {'skew':>6} {'tree':>6} "
          f"{'sink':>6} {'limit':>6}")
    for result in results:
        problems = []
        if result["status"] != 0 or any(key not in result for key in ("latest", "earliest", "slew", "sink_slew")):
            problems.append(f"session failed, see {result['log']}")
        elif result["sinks"] == 0:
            problems.append("no clock sinks found")
        else:
            insertion = result["latest"][0]
            skew = insertion - result["earliest"][0]
            slew = result["slew"][0]
            limit = result.get("slew_limit")
            print(f"{result['mode']:8} {result['corner']:14} {result['sinks']:6d} {insertion:9.3f} "
                  f"{result['earliest'][0]:9.3f} {skew:6.3f} {slew:6.3f} {result['sink_slew'][0]:6.3f} "
                  f"{limit if limit is not None else '-':>6}")
            if result["unloaded"]:
                print(f"note {result['mode']} {result['corner']}: {result['unloaded']} clock cells drive no net")
            if result["untimed"]:
                problems.append(f"{result['untimed']} sinks without a clock arrival")
            if insertion > args.max_insertion:
                problems.append(f"insertion {insertion:.3f} ns over {args.max_insertion} at {result['latest'][1]}")
            if skew > args.max_skew:
                problems.append(f"skew {skew:.3f} ns over {args.max_skew}, "
                                f"{result['earliest'][1]} to {result['latest'][1]}")
            if limit is not None and slew > limit:
                problems.append(f"clock slew {slew:.3f} ns over {limit} at {result['slew'][1]}")
        for problem in problems:
            print(f"FAIL {result['mode']} {result['corner']}: {problem}")
        failures += len(problems)

    if failures:
        print(f"clock check: {failures} failed")
        return 1
    print("clock check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
