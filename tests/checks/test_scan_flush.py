#!/usr/bin/env python3
import os
import re
import subprocess
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/dim/final.v"
WORK = "build/checks/selftest/scan"
FLOW_HOME = os.environ.get("FLOW_HOME", "")
COMMAND = [sys.executable, "flow/checks/scan_flush.py", "--top", "mlse_dim", "--clock", "clk", "--hold", "scan_en=1",
           "--liberty", f"{FLOW_HOME}/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"]

INSTANCE = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", re.M | re.S)


def instances(text, master_pattern):
    return [match for match in INSTANCE.finditer(text) if re.match(master_pattern, match.group(1))]


def replace_pin(text, match, pin, value):
    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", match.group(3), count=1)
    return text[:match.start(3)] + body + text[match.end(3):]


def pin_value(match, pin):
    return re.search(rf"\.{pin}\(([^()]*)\)", match.group(3)).group(1)


# BAD COPIES
def swapped_scan_inputs(text):
    flops = instances(text, r"SDFH")
    first, second = flops[0], flops[len(flops) // 2]
    first_value, second_value = pin_value(first, "SI"), pin_value(second, "SI")
    text = replace_pin(text, second, "SI", first_value)
    return replace_pin(text, first, "SI", second_value)


def flop_enable_low(text):
    flops = instances(text, r"SDFH")
    return replace_pin(text, flops[len(flops) // 3], "SE", "1'b0")


def gate_enable_low(text):
    gates = instances(text, r"ICG")
    return replace_pin(text, gates[0], "SE", "1'b0")


def broken_chain(text):
    flops = instances(text, r"SDFH")
    return replace_pin(text, flops[len(flops) // 4], "SI", "")


CASES = [
    ("swapped", swapped_scan_inputs, r"FAIL chain \d+ (starts at|loops)|FAIL \d+ scan flops are on no chain"),
    ("flop_enable_low", flop_enable_low, r"FAIL chain \d+: \d+ of \d+ bits (unknown|wrong)"),
    ("gate_enable_low", gate_enable_low, r"FAIL chain \d+: \d+ of \d+ bits (unknown|wrong)"),
    ("broken", broken_chain, r"FAIL chain \d+ is open"),
]


def run(name, netlist, expected):
    log = os.path.join(WORK, f"{name}.log")
    with open(log, "w") as file:
        status = subprocess.run(COMMAND + ["--netlist", netlist, "--work", os.path.join(WORK, name)],
                                stdout=file, stderr=subprocess.STDOUT).returncode
    output = open(log).read()
    caught = status != 0 and re.search(expected, output)
    first = next((line for line in output.splitlines() if line.startswith("FAIL")), "no FAIL line")
    print(f"{'caught' if caught else 'MISSED'} {name}: {first}")
    return bool(caught)


def main():
    if not os.path.exists(NETLIST):
        print(f"FAIL missing {NETLIST}")
        return 1
    os.makedirs(WORK, exist_ok=True)
    text = open(NETLIST).read()
    results = []
    for name, damage, expected in CASES:
        path = os.path.join(WORK, f"{name}.v")
        with open(path, "w") as file:
            file.write(damage(text))
        results.append(run(name, path, expected))
    results.append(run("missing", os.path.join(WORK, "no_such_netlist.v"), r"FAIL missing netlist"))
    if all(results):
        print(f"PASS the scan flush failed on all {len(results)} bad inputs")
        return 0
    print("FAIL the scan flush passed a bad input")
    return 1


if __name__ == "__main__":
    sys.exit(main())
