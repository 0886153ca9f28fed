#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
PARTITIONS = ["u_dim_xi", "u_dim_xq", "u_dim_yi", "u_dim_yq"]


def defaults(level, corner, mode):
    suffix = "" if mode == "func" else "_shift"
    # The table macro has a typical view only, which the SDC's derate widens at both corners.
    macro_liberty = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")
    if level == "top":
        spefs = [f".=build/top/final_{corner}.spef"] + [f"{name}=build/dim/final_{corner}.spef" for name in PARTITIONS]
        return {"design": "mlse_top", "netlists": ["build/top/final.v", "build/dim/final.v"], "spefs": spefs,
                "sdc": f"constraints/mlse_top{suffix}.sdc", "instances": PARTITIONS,
                "liberty": [macro_liberty, f"views/mlse_pll_{corner}.lib"]}
    return {"design": "mlse_dim", "netlists": ["build/dim/final.v"], "spefs": [f".=build/dim/final_{corner}.spef"],
            "sdc": f"constraints/mlse_dim{suffix}.sdc", "instances": [], "liberty": [macro_liberty]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "dim"], default="top")
    parser.add_argument("--corner", choices=["ss", "ff"], required=True)
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--out", help="report folder, build/checks/flat/LEVEL_CORNER_MODE by default")
    parser.add_argument("--netlist", action="append", help="replaces the level's netlists, repeatable")
    parser.add_argument("--spef", action="append", help="INSTANCE=FILE, '.' for the level itself; replaces the list")
    parser.add_argument("--sdc")
    parser.add_argument("--allow-setup", type=float, default=0.0, help="ps of negative setup slack accepted")
    parser.add_argument("--allow-hold", type=float, default=0.0, help="ps of negative hold slack accepted")
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--unconstrained-limit", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    setup = defaults(args.level, args.corner, args.mode)
    netlists = args.netlist or setup["netlists"]
    spefs = args.spef or setup["spefs"]
    sdc = args.sdc or setup["sdc"]
    out = args.out or f"build/checks/flat/{args.level}_{args.corner}_{args.mode}"
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")

    failures = []
    if shutil.which("sta") is None:
        failures.append("sta is not installed")
    pairs = []
    for item in spefs:
        path, separator, spef = item.partition("=")
        if not separator:
            failures.append(f"--spef {item} is not INSTANCE=FILE")
        pairs += [path, spef]
    for path in netlists + pairs[1::2] + [sdc] + setup["liberty"]:
        if not os.path.exists(path):
            failures.append(f"missing {path}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        os.remove(os.path.join(out, name))
    environment = dict(os.environ, PLATFORM=platform, FLAT_CORNER=args.corner, FLAT_MODE=args.mode, FLAT_OUT=out,
                       FLAT_DESIGN=setup["design"], FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SPEFS=" ".join(pairs), FLAT_SDC=sdc, FLAT_INSTANCES=" ".join(setup["instances"]),
                       FLAT_LIBERTY=" ".join(setup["liberty"]))
    start = time.time()
    with open(os.path.join(out, "sta.log"), "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", SCRIPT], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"FAIL sta ran past {args.timeout} s")
            return 1
    with open(os.path.join(out, "sta.log")) as file:
        log_lines = file.read().splitlines()
    errors = [line for line in log_lines if line.startswith(("Error", "FLAT ERROR")) or "Creating black box" in line]

    # SUMMARY
    summary_path = os.path.join(out, "summary.txt")
    lines = open(summary_path).read().splitlines() if os.path.exists(summary_path) else []
    sections = {"unlinked": [], "unannotated": [], "forwarded": [], "unconstrained": [], "setup": [], "hold": [],
                "boundary": [], "end": []}
    for line in lines:
        key = line.split(" ", 1)[0]
        if key not in sections:
            failures.append(f"unread summary line: {line}")
            continue
        sections[key].append(line)
    for line in errors:
        failures.append(f"sta: {line}")
    if status != 0:
        failures.append(f"sta exited with {status}")
    for key, found in sections.items():
        if not found and not (key == "boundary" and not setup["instances"]):
            failures.append(f"no {key} section in {summary_path}")

    report = [f"{args.level} {args.corner} {args.mode}: {' '.join(netlists)}, {sdc}, {time.time() - start:.0f} s"]
    for line in sections["unlinked"]:
        count = int(line.split()[1])
        report.append(f"unlinked instances: {count}")
        if count:
            failures.append(f"unlinked instances: {line.split(' ', 2)[2]}")
    for line in sections["unannotated"]:
        fields = line.split()
        count = int(fields[1])
        report.append(f"unannotated drivers: {count} (and {fields[3]} without loads)")
        if count > args.unannotated_limit:
            failures.append(f"{count} unannotated drivers, above {args.unannotated_limit}: {' '.join(fields[4:])}")

    for line in sections["forwarded"]:
        report.append(f"forwarded clock ports, not counted as endpoints: {' '.join(line.split()[2:]) or 'none'}")
    for line in sections["unconstrained"]:
        count = int(line.split()[1])
        report.append(f"unconstrained endpoints: {count}")
        if count > args.unconstrained_limit:
            failures.append(f"{count} unconstrained endpoints, above {args.unconstrained_limit}: "
                            f"{' '.join(line.split()[2:])}")

    worst = {"setup": None, "hold": None}
    pattern = re.compile(r"^(setup|hold) \{(.*)\} wns (\S+) tns (\S+) failing (\d+)$")
    for line in sections["setup"] + sections["hold"]:
        match = pattern.match(line)
        if not match:
            failures.append(f"unread summary line: {line}")
            continue
        check, group, wns, tns, failing = match.groups()
        wns = float(wns)
        worst[check] = wns if worst[check] is None else min(worst[check], wns)
        report.append(f"{check:<5} {group:<14} WNS {wns:9.2f} ps  TNS {float(tns):10.2f} ps  failing {failing}")
    for line in sections["boundary"]:
        fields = line.split()
        report.append(f"boundary {fields[1]} {fields[2]:<3} setup {fields[4]:>9} ps  hold {fields[6]:>9} ps")
        for check, value in ((fields[3], fields[4]), (fields[5], fields[6])):
            if value != "none":
                worst[check] = float(value) if worst[check] is None else min(worst[check], float(value))
    for check, allowance in (("setup", args.allow_setup), ("hold", args.allow_hold)):
        if worst[check] is not None and worst[check] < -allowance:
            failures.append(f"worst {check} slack {worst[check]:.2f} ps is below -{allowance:g} ps")

    with open(os.path.join(out, "flat_summary.rpt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS flat timing {args.level} {args.corner} {args.mode}: setup {worst['setup']} ps, hold {worst['hold']} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
