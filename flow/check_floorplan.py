#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
START_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.75
PIN_EDGE = "east"
PIN_LAYERS = {"M4", "M6"}
PIN_GROUPS = [
    ["det_*"],
    ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*", "cfg_*", "tbl_*", "stat_*"],
    ["upd_*"],
]
MACRO_COUNT = 8
MACROS_PER_ROW = 4
ROW_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
TAP_ROW_MIN = 14.0  # um, a shorter row beside a macro gets no tap
FLUSH_TOLERANCE = 0.048  # um, one M4 pitch: the rows move inward to put the macro pins on tracks
SCAN_CHAINS = 8
LIMITS = Path("signoff/mlse_dim.limits.toml")

LAYER_LEVEL = {f"M{n}": n for n in range(1, 10)}


def unescape(name):
    return name.replace("\\", "")


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def glob_match(pattern, text):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None


def layer_range(text):
    low, high = text.split("-")
    return LAYER_LEVEL[low], LAYER_LEVEL[high]


class Report:
    def __init__(self, path):
        self.settings = {}
        self.values = {}
        self.macros = []
        self.pins = []
        self.supplies = {}
        self.supply_pins = {}
        self.chains = []
        self.ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip():
                continue
            self.parse(number, line.split())
        if not self.ended:
            raise ValueError("report has no end line, so it is incomplete")

    def parse(self, number, words):
        key, rest = words[0], words[1:]
        if self.ended:
            raise ValueError(f"line {number}: text after the end line")
        if key == "setting" and rest:
            self.settings[rest[0]] = rest[1:]
        elif key in ("die", "core") and len(rest) == 4:
            self.values[key] = [float(value) for value in rest]
        elif key in ("start_utilization", "placed_utilization") and len(rest) == 1:
            self.values[key] = float(rest[0])
        elif key in ("rows_in_keepout", "cells_in_keepout", "unplaced_cells", "scan_flops",
                     "unchained") and len(rest) == 1:
            self.values[key] = int(rest[0])
        elif key == "macro" and len(rest) == 7:
            name, orientation, status = rest[:3]
            self.macros.append((unescape(name), orientation, status, [float(v) for v in rest[3:]]))
        elif key == "pin" and len(rest) == 6:
            self.pins.append((unescape(rest[0]), rest[1], [float(v) for v in rest[2:]]))
        elif key == "supply" and rest:
            self.supplies[rest[0]] = rest[1:]
        elif key == "supply_pins" and rest:
            self.supply_pins[rest[0]] = rest[1:]
        elif key == "chain" and len(rest) == 6:
            index, length, start, end, fault, last = rest
            self.chains.append((int(index), int(length), start, end, fault, unescape(last)))
        elif key == "end" and not rest:
            self.ended = True
        else:
            raise ValueError(f"line {number}: cannot read '{' '.join(words)}'")

    def need(self, *keys):
        for key in keys:
            if key not in self.values:
                raise ValueError(f"report has no '{key}' line")


def check_settings(report, limits, fail):
    settings = report.settings
    for name in ("utilization", "halo", "pin_edge", "pin_layers", "signal_layers", "clock_layers",
                 "supply_pin_layer", "scan_chains", "scan_forbidden_last"):
        if name not in settings:
            raise ValueError(f"report has no setting '{name}'")
    if abs(float(settings["utilization"][0]) - START_UTILIZATION) > 1e-9:
        fail(f"flow utilization {settings['utilization'][0]}, target {START_UTILIZATION}")
    if settings["pin_edge"] != [PIN_EDGE]:
        fail(f"flow pin edge {settings['pin_edge']}, target {PIN_EDGE}")
    if set(settings["pin_layers"]) != PIN_LAYERS:
        fail(f"flow pin layers {settings['pin_layers']}, target {sorted(PIN_LAYERS)}")
    if int(settings["scan_chains"][0]) != SCAN_CHAINS:
        fail(f"flow scan chains {settings['scan_chains'][0]}, target {SCAN_CHAINS}")
    top = LAYER_LEVEL[limits["routing"]["top_layer"]]
    top_supply = LAYER_LEVEL[limits["routing"]["top_supply_layer"]]
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[name][0])
        if low < 1 or high > top:
            fail(f"flow {name} {settings[name][0]} above the limit M{top}")
    if LAYER_LEVEL[settings["supply_pin_layer"][0]] > top_supply:
        fail(f"supply pins on {settings['supply_pin_layer'][0]}, above the limit M{top_supply}")


def check_utilization(report, fail):
    report.need("start_utilization", "placed_utilization")
    start = report.values["start_utilization"]
    if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"start utilization {start:.4f}, target {START_UTILIZATION} within {UTILIZATION_TOLERANCE}")
    placed = report.values["placed_utilization"]
    if placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {placed:.4f} over {PLACED_UTILIZATION_MAX}")


def check_macros(report, fail):
    report.need("core", "rows_in_keepout", "cells_in_keepout", "unplaced_cells")
    core = report.values["core"]
    halo = float(report.settings["halo"][0])
    macros = report.macros
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros, expected {MACRO_COUNT}")
        return
    for name, orientation, status, box in macros:
        if status not in ("FIRM", "LOCKED"):
            fail(f"macro {name} is {status}, not fixed")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"macro {name} lies outside the core")
    north = sorted((m for m in macros if abs(m[3][3] - core[3]) < FLUSH_TOLERANCE), key=lambda m: m[3][0])
    south = sorted((m for m in macros if abs(m[3][1] - core[1]) < FLUSH_TOLERANCE), key=lambda m: m[3][0])
    for label, row in (("north", north), ("south", south)):
        if len(row) != MACROS_PER_ROW:
            fail(f"{len(row)} macros flush with the {label} core edge, expected {MACROS_PER_ROW}")
            continue
        orientations = [m[1] for m in row]
        if orientations != ROW_ORIENTATIONS:
            fail(f"{label} row orientations {orientations}, expected {ROW_ORIENTATIONS}")
        if abs(row[0][3][0] - core[0]) > 1e-3:
            fail(f"{label} row does not start at the west core edge")
        for left, right in zip(row, row[1:]):
            gap = right[3][0] - left[3][2]
            facing = left[1] == "MY" and right[1] == "R0"
            if facing and gap - 2 * halo < TAP_ROW_MIN:
                fail(f"channel {left[0]} to {right[0]} is {gap:.3f} um, rows under {TAP_ROW_MIN} um get no tap")
            if not facing and gap > 1e-3 and gap - 2 * halo < TAP_ROW_MIN:
                fail(f"gap {left[0]} to {right[0]} is {gap:.3f} um, neither closed nor wide enough for taps")
    for key in ("rows_in_keepout", "cells_in_keepout", "unplaced_cells"):
        if report.values[key]:
            fail(f"{report.values[key]} {key.replace('_', ' ')}")


def check_pins(report, fail):
    report.need("die")
    die = report.values["die"]
    if not report.pins:
        fail("no signal pins in the report")
        return
    for name, layer, box in report.pins:
        if layer not in PIN_LAYERS:
            fail(f"pin {name} on {layer}")
        if abs(box[2] - die[2]) > 1e-3:
            fail(f"pin {name} is not on the {PIN_EDGE} edge")
    order = []
    names = [name for name, _, _ in report.pins]
    for group in PIN_GROUPS:
        members = []
        for pattern in group:
            matched = [n for n in names if glob_match(pattern, port_key(n)[0]) and n not in order and n not in members]
            members.extend(sorted(matched, key=port_key))
        order.extend(members)
    missing = set(names) - set(order)
    if missing:
        fail(f"pins in no group: {sorted(missing)[:5]}")
    height = {name: (box[1] + box[3]) / 2 for name, _, box in report.pins}
    for before, after in zip(order, order[1:]):
        if height[after] <= height[before]:
            fail(f"pin {after} is not north of {before}")
            break


def check_supplies(report, limits, fail):
    top_supply = LAYER_LEVEL[limits["routing"]["top_supply_layer"]]
    wanted = report.settings["supply_pin_layer"][0]
    for net in ("VDD", "VSS"):
        if net not in report.supplies:
            fail(f"no supply net {net}")
            continue
        layers = report.supplies[net]
        if not layers or max(LAYER_LEVEL[layer] for layer in layers) > top_supply:
            fail(f"{net} wires on {layers}, limit M{top_supply}")
        if report.supply_pins.get(net) != [wanted]:
            fail(f"{net} pins on {report.supply_pins.get(net)}, expected {wanted}")


def check_chains(report, fail):
    report.need("scan_flops", "unchained")
    chains = report.chains
    if [chain[0] for chain in chains] != list(range(SCAN_CHAINS)):
        fail(f"chains {[chain[0] for chain in chains]}, expected 0 to {SCAN_CHAINS - 1}")
    forbidden = report.settings["scan_forbidden_last"][1:]
    for index, length, start, end, fault, last in chains:
        if fault != "ok":
            fail(f"chain {index} is broken ({fault}) after {length} flops")
        if start != f"scan_in[{index}]" or end != f"scan_out[{index}]":
            fail(f"chain {index} runs from {start} to {end}")
        if any(glob_match(pattern, last) for pattern in forbidden):
            fail(f"chain {index} ends on {last}, a synchronizer first stage")
    lengths = [chain[1] for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} are unbalanced")
    if report.values["scan_flops"] == 0 or sum(lengths) != report.values["scan_flops"]:
        fail(f"chains hold {sum(lengths)} of {report.values['scan_flops']} scan flops")
    if report.values["unchained"]:
        fail(f"{report.values['unchained']} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed partition.")
    parser.add_argument("--report", type=Path, default=Path("build/dim/reports/floorplan_check.rpt"))
    parser.add_argument("--limits", type=Path, default=LIMITS)
    arguments = parser.parse_args()

    failures = []
    try:
        limits = tomllib.loads(arguments.limits.read_text())
        report = Report(arguments.report)
        check_settings(report, limits, failures.append)
        check_utilization(report, failures.append)
        check_macros(report, failures.append)
        check_pins(report, failures.append)
        check_supplies(report, limits, failures.append)
        check_chains(report, failures.append)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"floorplan check FAILED ({len(failures)})")
        return 1
    print(f"floorplan check passed: {len(report.pins)} pins, {len(report.macros)} macros, "
          f"{len(report.chains)} chains of {report.values['scan_flops']} flops, "
          f"start utilization {report.values['start_utilization']:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
