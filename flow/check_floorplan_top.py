#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# TARGETS
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 12.0  # um, plain channel between the north and the south partition
PLACED_UTILIZATION_MAX = 0.75
PIN_LAYERS = {"M5", "M7"}
SOUTH_PINS = ["det_*", "upd_*", "clk_core_out"]
NORTH_PINS = ["s_axi_*", "clk_axi_out", "ref_clk", "rst_core_n", "rst_axi_n", "test_mode", "scan_*"]
SOUTH_GROUPS = [  # west to east, with the order of the pins inside each group
    (["det_yi_*", "upd_yi_*"], "ascending"),
    (["det_xi_*", "upd_xi_*"], "ascending"),
    (["clk_core_out"], "ascending"),
    (["det_xq_*", "upd_xq_*"], "descending"),
    (["det_yq_*", "upd_yq_*"], "descending"),
]
PARTITION = "mlse_dim"
PARTITIONS = {  # instance, then row, side and orientation
    "u_dim_xi": ("north", "west", "R0"),
    "u_dim_xq": ("north", "east", "MY"),
    "u_dim_yi": ("south", "west", "R0"),
    "u_dim_yq": ("south", "east", "MY"),
}
PLL = "mlse_pll"
PLL_KEEPOUT = 10.0  # um
SUPPLY_LAYERS = {"VDD": {"M7", "M8", "M9"}, "VSS": {"M7", "M8", "M9"}, "VDDA": {"M7", "M8", "M9"}}
SCAN_CHAINS = 8
SCAN_ORDER = ["top", "u_dim_xi", "u_dim_xq", "u_dim_yi", "u_dim_yq"]
LIMITS = Path("signoff/mlse_top.limits.toml")

LAYER_LEVEL = {f"M{n}": n for n in range(1, 10)}
EPSILON = 1e-3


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
        self.blockages = []
        self.pins = []
        self.supplies = {}
        self.low_supply = {}
        self.chains = []
        self.ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if line.strip():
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
        elif key == "placed_utilization" and len(rest) == 1:
            self.values[key] = float(rest[0])
        elif key in ("cells_in_keepout", "rows_in_keepout", "unplaced_cells", "scan_flops",
                     "unchained") and len(rest) == 1:
            self.values[key] = int(rest[0])
        elif key == "supply_below_m7" and len(rest) == 2:
            self.low_supply[unescape(rest[0])] = int(rest[1])
        elif key == "macro" and len(rest) == 8:
            name, master, orientation, status = rest[:4]
            self.macros.append((unescape(name), master, orientation, status, [float(v) for v in rest[4:]]))
        elif key == "blockage" and len(rest) == 5:
            self.blockages.append((rest[0], [float(v) for v in rest[1:]]))
        elif key == "pin" and len(rest) == 6:
            self.pins.append((unescape(rest[0]), rest[1], [float(v) for v in rest[2:]]))
        elif key == "supply" and rest:
            self.supplies[rest[0]] = rest[1:]
        elif key == "chain" and len(rest) == 6:
            index, length, start, end, fault, path = rest
            self.chains.append((int(index), int(length), start, end, fault, path.split(",")))
        elif key == "end" and not rest:
            self.ended = True
        else:
            raise ValueError(f"line {number}: cannot read '{' '.join(words)}'")

    def need(self, *keys):
        for key in keys:
            if key not in self.values:
                raise ValueError(f"report has no '{key}' line")

    def setting(self, name):
        if name not in self.settings:
            raise ValueError(f"report has no setting '{name}'")
        return self.settings[name]


def check_settings(report, limits, fail):
    if abs(float(report.setting("aspect_ratio")[0]) - ASPECT_RATIO) > 1e-9:
        fail(f"flow aspect ratio {report.setting('aspect_ratio')[0]}, target {ASPECT_RATIO}")
    if float(report.setting("pll_keepout")[0]) < PLL_KEEPOUT:
        fail(f"flow PLL keep-out {report.setting('pll_keepout')[0]} um, target {PLL_KEEPOUT}")
    if set(report.setting("pin_layers")) != PIN_LAYERS:
        fail(f"flow pin layers {report.setting('pin_layers')}, target {sorted(PIN_LAYERS)}")
    if int(report.setting("scan_chains")[0]) != SCAN_CHAINS:
        fail(f"flow scan chains {report.setting('scan_chains')[0]}, target {SCAN_CHAINS}")
    top = LAYER_LEVEL[limits["routing"]["top_layer"]]
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(report.setting(name)[0])
        if low < 1 or high > top:
            fail(f"flow {name} {report.setting(name)[0]} above the limit M{top}")


def check_outline(report, fail):
    report.need("die", "core", "placed_utilization")
    die = report.values["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if height >= width:
        fail(f"die {width:.3f} x {height:.3f} um has its wide side upright")
    elif abs(width / height - ASPECT_RATIO) > ASPECT_TOLERANCE:
        fail(f"die ratio {width / height:.4f}, target {ASPECT_RATIO} within {ASPECT_TOLERANCE}")
    placed = report.values["placed_utilization"]
    if placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {placed:.4f} of the top's rows over {PLACED_UTILIZATION_MAX}")


def check_partitions(report, fail):
    core = report.values["core"]
    partitions = {m[0]: m for m in report.macros if m[1] == PARTITION}
    if set(partitions) != set(PARTITIONS):
        fail(f"partitions {sorted(partitions)}, expected {sorted(PARTITIONS)}")
        return None
    for name, (row, side, orientation) in PARTITIONS.items():
        _, _, placed_orientation, status, box = partitions[name]
        if placed_orientation != orientation:
            fail(f"{name} is {placed_orientation}, expected {orientation}")
        if status not in ("FIRM", "LOCKED"):
            fail(f"{name} is {status}, not fixed")
        edge = core[0] if side == "west" else core[2]
        if abs((box[0] if side == "west" else box[2]) - edge) > EPSILON:
            fail(f"{name} is not flush with the {side} core edge")
    for side in ("west", "east"):
        north = next(partitions[n][4] for n, s in PARTITIONS.items() if s[:2] == ("north", side))
        south = next(partitions[n][4] for n, s in PARTITIONS.items() if s[:2] == ("south", side))
        channel = north[1] - south[3]
        if channel < -EPSILON or channel > CHANNEL_MAX + EPSILON:
            fail(f"{side} channel between the partitions is {channel:.3f} um, limit {CHANNEL_MAX}")
    west = max(m[4][2] for m in partitions.values() if PARTITIONS[m[0]][1] == "west")
    east = min(m[4][0] for m in partitions.values() if PARTITIONS[m[0]][1] == "east")
    if east - west < float(report.setting("spine_width")[0]) - 0.1:
        fail(f"spine {east - west:.3f} um, narrower than {report.setting('spine_width')[0]}")
    return west, east


def check_pll(report, spine, fail):
    report.need("cells_in_keepout", "rows_in_keepout", "unplaced_cells")
    core = report.values["core"]
    plls = [m for m in report.macros if m[1] == PLL]
    if len(plls) != 1:
        fail(f"{len(plls)} PLL instances, expected 1")
        return
    box = plls[0][4]
    if plls[0][3] not in ("FIRM", "LOCKED"):
        fail(f"PLL is {plls[0][3]}, not fixed")
    if spine and (box[0] - PLL_KEEPOUT < spine[0] - EPSILON or box[2] + PLL_KEEPOUT > spine[1] + EPSILON):
        fail("PLL and its keep-out do not fit inside the spine")
    if core[3] - box[3] > PLL_KEEPOUT + 1.0:
        fail(f"PLL stands {core[3] - box[3]:.3f} um below the north core edge, not at the spine's north end")
    wanted = [box[0] - PLL_KEEPOUT, box[1] - PLL_KEEPOUT, box[2] + PLL_KEEPOUT, min(box[3] + PLL_KEEPOUT, core[3])]
    covered = any(kind == "hard" and all(abs(a - b) < EPSILON for a, b in zip(area, wanted))
                  for kind, area in report.blockages)
    if not covered:
        fail(f"no hard placement blockage of {PLL_KEEPOUT} um around the PLL")
    for key in ("cells_in_keepout", "rows_in_keepout", "unplaced_cells"):
        if report.values[key]:
            fail(f"{report.values[key]} {key.replace('_', ' ')}")


def check_pins(report, spine, fail):
    die = report.values["die"]
    if not report.pins:
        fail("no signal pins in the report")
        return
    centre = {}
    for name, layer, box in report.pins:
        base = port_key(name)[0]
        if layer not in PIN_LAYERS:
            fail(f"pin {name} on {layer}")
        south = any(glob_match(p, base) for p in SOUTH_PINS)
        north = any(glob_match(p, base) for p in NORTH_PINS)
        if south == north:
            fail(f"pin {name} belongs to no edge")
        elif south and abs(box[1] - die[1]) > EPSILON:
            fail(f"pin {name} is not on the south edge")
        elif north and abs(box[3] - die[3]) > EPSILON:
            fail(f"pin {name} is not on the north edge")
        elif north and spine and not (spine[0] <= box[0] and box[2] <= spine[1]):
            fail(f"north pin {name} lies outside the spine")
        centre[name] = (box[0] + box[2]) / 2
    order = []
    for patterns, direction in SOUTH_GROUPS:
        members = []
        for pattern in patterns:
            members.extend(sorted((n for n in centre if glob_match(pattern, port_key(n)[0])), key=port_key))
        order.extend(reversed(members) if direction == "descending" else members)
    south_names = [n for n in centre if any(glob_match(p, port_key(n)[0]) for p in SOUTH_PINS)]
    if sorted(order) != sorted(south_names):
        fail("south pins and south groups differ")
    for before, after in zip(order, order[1:]):
        if centre[after] <= centre[before]:
            fail(f"south pin {after} is not east of {before}")
            break
    if spine and order:
        middle = (centre[order[0]] + centre[order[-1]]) / 2
        if abs(middle - (spine[0] + spine[1]) / 2) > 2.0:
            fail(f"south pins are centred at {middle:.3f} um, the spine at {(spine[0] + spine[1]) / 2:.3f}")


def check_supplies(report, limits, fail):
    macros = {m[0] for m in report.macros}
    if set(report.low_supply) != macros:
        fail(f"supply layers reported over {sorted(report.low_supply)}, macros are {sorted(macros)}")
    for name, count in sorted(report.low_supply.items()):
        if count:
            fail(f"{count} supply wires below M7 over {name}")
    top_supply = LAYER_LEVEL[limits["routing"]["top_supply_layer"]]
    for net, wanted in SUPPLY_LAYERS.items():
        layers = set(report.supplies.get(net, []))
        if not layers:
            fail(f"no supply wires on {net}")
            continue
        if max(LAYER_LEVEL[layer] for layer in layers) > top_supply:
            fail(f"{net} wires on {sorted(layers)}, limit M{top_supply}")
        if not wanted <= layers:
            fail(f"{net} has no wires on {sorted(wanted - layers)}")


def check_chains(report, fail):
    report.need("scan_flops", "unchained")
    chains = report.chains
    if [chain[0] for chain in chains] != list(range(SCAN_CHAINS)):
        fail(f"chains {[chain[0] for chain in chains]}, expected 0 to {SCAN_CHAINS - 1}")
    for index, length, start, end, fault, path in chains:
        if fault != "ok":
            fail(f"chain {index} is broken ({fault}) after {length} top flops")
        if start != f"scan_in[{index}]" or end != f"scan_out[{index}]":
            fail(f"chain {index} runs from {start} to {end}")
        if path != SCAN_ORDER:
            fail(f"chain {index} passes {path}, expected {SCAN_ORDER}")
    lengths = [chain[1] for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"top segments of {min(lengths)} to {max(lengths)} flops are unbalanced")
    if report.values["scan_flops"] == 0 or sum(lengths) != report.values["scan_flops"]:
        fail(f"chains hold {sum(lengths)} of {report.values['scan_flops']} scan flops")
    if report.values["unchained"]:
        fail(f"{report.values['unchained']} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed top level.")
    parser.add_argument("--report", type=Path, default=Path("build/top/reports/floorplan_check.rpt"))
    parser.add_argument("--limits", type=Path, default=LIMITS)
    arguments = parser.parse_args()

    failures = []
    try:
        limits = tomllib.loads(arguments.limits.read_text())
        report = Report(arguments.report)
        check_settings(report, limits, failures.append)
        check_outline(report, failures.append)
        spine = check_partitions(report, failures.append)
        check_pll(report, spine, failures.append)
        check_pins(report, spine, failures.append)
        check_supplies(report, limits, failures.append)
        check_chains(report, failures.append)
    except (OSError, ValueError, KeyError, IndexError, StopIteration, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"top floorplan check FAILED ({len(failures)})")
        return 1
    die = report.values["die"]
    print(f"top floorplan check passed: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{len(report.pins)} pins, {len(report.chains)} chains of {report.values['scan_flops']} top flops, "
          f"placed utilization {report.values['placed_utilization']:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
