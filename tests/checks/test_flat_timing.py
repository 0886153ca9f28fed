#!/usr/bin/env python3
import os
import re
import subprocess
import sys

WORK = "build/checks/selftest/flat"
NETLIST = "build/dim/final.v"
SPEF = "build/dim/final_ss.spef"
SDC = "constraints/mlse_dim.sdc"


def main():
    for path in (NETLIST, SPEF, SDC):
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1
    os.makedirs(WORK, exist_ok=True)

    # BAD INPUTS
    unlinked = os.path.join(WORK, "unlinked.v")
    with open(NETLIST) as source, open(unlinked, "w") as target:
        target.write(re.sub(r"^ INVx1_ASAP7_75t_R ", " INVx1_NOWHERE ", source.read(), count=1, flags=re.M))
    fast_clock = os.path.join(WORK, "fast_clock.sdc")
    with open(SDC) as source, open(fast_clock, "w") as target:
        target.write(source.read().replace("-period 941.176", "-period 700"))

    cases = [
        ("missing_spef", ["--spef", f".={WORK}/no_such.spef"], r"FAIL missing .*no_such\.spef"),
        ("wrong_path", ["--spef", f"u_nowhere={SPEF}"], r"FAIL (sta: .*u_nowhere|\d+ unannotated drivers)"),
        ("unlinked", ["--netlist", unlinked], r"FAIL (unlinked instances: .*INVx1_NOWHERE|sta: .*INVx1_NOWHERE)"),
        ("fast_clock", ["--sdc", fast_clock], r"FAIL worst setup slack -\d+"),
    ]
    processes = []
    for name, options, expected in cases:
        command = [sys.executable, "flow/checks/flat_timing.py", "--level", "dim", "--corner", "ss", "--mode", "func",
                   "--out", os.path.join(WORK, name)] + options
        log = open(os.path.join(WORK, f"{name}.log"), "w")
        processes.append((name, expected, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    results = []
    for name, expected, process in processes:
        status = process.wait()
        output = open(os.path.join(WORK, f"{name}.log")).read()
        caught = status != 0 and re.search(expected, output)
        first = next((line for line in output.splitlines() if line.startswith("FAIL")), "no FAIL line")
        print(f"{'caught' if caught else 'MISSED'} {name}: {first}")
        results.append(bool(caught))
    if all(results):
        print(f"PASS flat timing failed on all {len(results)} bad inputs")
        return 0
    print("FAIL flat timing passed a bad input")
    return 1


if __name__ == "__main__":
    sys.exit(main())
