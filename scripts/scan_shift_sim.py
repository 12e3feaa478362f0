#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")
PORT = re.compile(r"^\s*output\s+\[(\d+):(\d+)\]\s+scan_out\s*;", re.M)
CHAIN_LINE = re.compile(r"SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)")
FAULTS = ("cut", "bypass", "extra", "swap")


class CheckError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append(re.sub(r"\\(.)", r"\1", fields[1].strip()))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to N-1")
    return [chains[index] for index in range(len(chains))]


def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins, match.start(3), match.end(3))
    if not instances:
        raise CheckError(f"{path}: no cell instances found")
    return text, instances


# STRUCTURE
def check_structure(netlist_text, instances, chains):
    port = PORT.search(netlist_text)
    if not port:
        raise CheckError("the netlist has no scan_out bus")
    width = abs(int(port.group(1)) - int(port.group(2))) + 1
    if width != len(chains):
        raise CheckError(f"scan_out has {width} bits, the chain file {len(chains)} chains")

    scan_flops = {name for name, (_, pins, _, _) in instances.items() if "SCD" in pins}
    listed = [name for chain in chains for name in chain]
    if len(set(listed)) != len(listed):
        raise CheckError("a flop appears twice in the chain file")
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        raise CheckError(f"{len(missing)} chain flops are not scan flops of the netlist, first {missing[0]}")
    unchained = scan_flops - set(listed)
    if unchained:
        raise CheckError(f"{len(unchained)} scan flops are on no chain, first {sorted(unchained)[0]}")
    return len(scan_flops)


# FAULTS
def set_pin(text, instances, name, pin, net, edits):
    _, pins, start, end = instances[name]
    body = text[start:end]
    new_body, count = re.subn(rf"\.{pin}\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        raise CheckError(f"{name} has no single {pin} pin")
    edits.append((start, end, new_body))
    return pins[pin]


def make_fault(text, instances, chains, kind, chain):
    cells = chains[chain]
    if len(cells) < 4:
        raise CheckError(f"chain {chain} is too short for a fault")
    middle = len(cells) // 2
    target = cells[middle]
    edits = []
    extra = ""

    if kind == "cut":
        set_pin(text, instances, target, "SCD", "", edits)
        note = f"chain {chain} open at SCD of {target}"
    elif kind == "bypass":
        before = instances[cells[middle - 1]][1]["SCD"]
        set_pin(text, instances, target, "SCD", before, edits)
        note = f"chain {chain} skips {cells[middle - 1]}"
    elif kind == "extra":
        before = instances[target][1]["SCD"]
        extra = (f" wire scan_fault_extra_q;\n"
                 f" sky130_fd_sc_hd__sdfxtp_1 scan_fault_extra (.CLK(clk), .D(1'b0), .SCD({before}),"
                 f" .SCE(scan_en), .Q(scan_fault_extra_q));\n")
        set_pin(text, instances, target, "SCD", "scan_fault_extra_q", edits)
        note = f"chain {chain} gains a flop before {target}"
    elif kind == "swap":
        other = (chain + 1) % len(chains)
        partner = chains[other][min(middle, len(chains[other]) - 1)]
        net = instances[target][1]["SCD"]
        set_pin(text, instances, target, "SCD", instances[partner][1]["SCD"], edits)
        set_pin(text, instances, partner, "SCD", net, edits)
        note = f"chains {chain} and {other} crossed at {target}"
    else:
        raise CheckError(f"unknown fault {kind}")

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    if extra:
        position = text.rindex("endmodule")
        text = text[:position] + extra + text[position:]
    return text, note


# SIMULATION
def simulate(args, netlist, lengths, folder, label):
    folder.mkdir(parents=True, exist_ok=True)
    models = Path(args.models)
    files = ["-DFUNCTIONAL", "-DUNIT_DELAY=", models / "primitives.v", models / "sky130_fd_sc_hd.v",
             args.sram_model, netlist, args.bench]
    for item in files[2:]:
        if not Path(item).is_file():
            raise CheckError(f"no file {item}")
    listing = folder / f"{label}.f"
    listing.write_text("".join(f"{item}\n" for item in files))

    command = shlex.split(args.simulator) + ["-f", str(listing), "--top", "scan_shift_tb"]
    command += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    log = folder / f"{label}.log"
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started
    text = log.read_text()
    if status != 0 or "SCAN DONE" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"simulation of {label} did not finish (exit {status}), see {log}\n{tail}")

    results = {int(found[0]): tuple(int(value) for value in found[1:]) for found in CHAIN_LINE.findall(text)}
    if sorted(results) != list(range(len(lengths))):
        raise CheckError(f"{log}: chain results missing")
    for index, length in enumerate(lengths):
        if results[index][0] != length or results[index][1] < 64:
            raise CheckError(f"{log}: chain {index} was not compared as asked")
    cycles = int(re.search(r"SCAN DONE cycles (\d+)", text).group(1))
    return results, cycles, seconds


def report(label, results):
    failed = []
    for index, (length, compared, mismatches, first) in sorted(results.items()):
        if mismatches:
            failed.append(index)
            print(f"  {label}: chain {index} length {length}: {mismatches} of {compared} bits wrong, "
                  f"first at cycle {first}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="folder of the cell library's Verilog models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""))
    parser.add_argument("--out", default="build/checks/scan-sim")
    parser.add_argument("--fault", choices=FAULTS, help="simulate only a copy with this fault")
    parser.add_argument("--self-test", default="", help="faults, comma separated, that must fail after the pass")
    parser.add_argument("--fault-chain", type=int, default=3)
    args = parser.parse_args()

    try:
        if not args.simulator:
            raise CheckError("no simulator command (SIM_RUN)")
        out = Path(args.out)
        chains = read_chains(Path(args.chains))
        lengths = [len(chain) for chain in chains]
        text, instances = read_netlist(Path(args.netlist))
        flops = check_structure(text, instances, chains)
        if not 0 <= args.fault_chain < len(chains):
            raise CheckError(f"no chain {args.fault_chain}")

        # FAULT ONLY
        if args.fault:
            faulty, note = make_fault(text, instances, chains, args.fault, args.fault_chain)
            copy = out / f"fault_{args.fault}.v"
            copy.write_text(faulty)
            results, cycles, seconds = simulate(args, copy, lengths, out, f"fault_{args.fault}")
            failed = report(args.fault, results)
            verdict = "FAIL" if failed else "PASS"
            print(f"scan-sim: {verdict} on a copy with {note}, chains wrong {failed}, "
                  f"{cycles} cycles, {seconds:.1f} s")
            return 1 if failed else 0

        # NETLIST
        results, cycles, seconds = simulate(args, Path(args.netlist), lengths, out, "netlist")
        failed = report("netlist", results)

        # SELF TEST
        missed = []
        caught = []
        for kind in [item for item in args.self_test.split(",") if item]:
            if kind not in FAULTS:
                raise CheckError(f"unknown fault {kind}")
            faulty, note = make_fault(text, instances, chains, kind, args.fault_chain)
            copy = out / f"fault_{kind}.v"
            copy.write_text(faulty)
            fault_results, _, _ = simulate(args, copy, lengths, out, f"fault_{kind}")
            wrong = [index for index, values in fault_results.items() if values[2]]
            (caught if wrong else missed).append(kind)
            print(f"  fault {kind} ({note}): chains wrong {wrong}")
            copy.unlink()

        compared = sum(values[1] for values in results.values())
        verdict = "PASS" if not failed and not missed else "FAIL"
        print(f"scan-sim: {verdict} {Path(args.netlist).name}, {len(chains)} chains, {flops} flops, "
              f"lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles, {compared} bits compared, "
              f"chains wrong {failed}, faults caught {caught or 'none run'}, missed {missed or 'none'}, "
              f"{seconds:.1f} s")
        return 0 if verdict == "PASS" else 1
    except CheckError as error:
        print(f"scan-sim: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
