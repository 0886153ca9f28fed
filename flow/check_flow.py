#!/usr/bin/env python3
"""Fails a placed level on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, from the log of flow/openroad/check_flow.tcl."""
import argparse
import os
import re
import subprocess
import sys


def run_openroad(level, odb, sdc_files):
    environment = dict(os.environ, DESIGN=f"mlse_{level}", BUILD=f"build/{level}",
                       PLATFORM=os.environ.get("PLATFORM", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")),
                       CHECK_ODB=odb, CHECK_SDC=" ".join(sdc_files))
    command = ["openroad", "-exit", "-no_init", "-threads", "4", "flow/openroad/check_flow.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def judge(log):
    faults = []
    section = None
    sections_seen = set()
    macro_count = supply_count = None
    for line in log.splitlines():
        marker = re.match(r"CHECK (sdc|setup) (begin|end)", line)
        if marker:
            section = marker.group(1) if marker.group(2) == "begin" else None
            sections_seen.add(marker.group(1) + marker.group(2))
            continue
        if line.startswith("CHECK macros "):
            macro_count = int(line.split()[2])
        elif line.startswith("CHECK supply pins "):
            supply_count = int(line.split()[3])
        elif line.startswith("CHECK macro ") or line.startswith("CHECK supply "):
            faults.append(line[6:])
        elif section == "sdc" and re.search(r"\b(Warning|WARNING|Error|ERROR)\b", line):
            faults.append(f"constraint: {line.strip()}")
        elif section == "setup" and line.strip():
            faults.append(f"timing setup: {line.strip()}")
        elif re.match(r"\[ERROR", line) or line.startswith("Error"):
            faults.append(f"tool: {line.strip()}")
    for needed in ("sdcbegin", "sdcend", "setupbegin", "setupend"):
        if needed not in sections_seen:
            faults.append(f"report section {needed} missing")
    if "CHECK done" not in log:
        faults.append("the check did not finish")
    if not macro_count:
        faults.append("no macro found")
    if not supply_count:
        faults.append("no supply pin found")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--log", help="judge this log instead of running OpenROAD")
    arguments = parser.parse_args()
    if arguments.log:
        code, log = 0, open(arguments.log).read()
    else:
        code, log = run_openroad(arguments.level, arguments.odb, arguments.sdc)
        os.makedirs(f"build/{arguments.level}/reports", exist_ok=True)
        with open(f"build/{arguments.level}/reports/check_flow.log", "w") as file:
            file.write(log)
    faults = judge(log)
    if code != 0:
        faults.append(f"openroad exited with {code}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS flow checks on {arguments.odb}")


if __name__ == "__main__":
    main()
