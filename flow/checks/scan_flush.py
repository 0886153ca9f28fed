#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Flat, evaluate, kit_liberty_files, parse_expression, read_liberty, \
    read_verilog, to_verilog, variables  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush_tb.sv")


def escaped(name):
    return "\\" + name + " "


class Tracer:
    def __init__(self, flat, cells):
        self.flat = flat
        self.cells = cells
        self.trees = {}

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_expression(text)
        return self.trees[text]

    def flop_inversion(self, cell, pin):
        """1 when the scan flop's output pin gives SI inverted in shift, 0 when it gives SI."""
        state = cell.state
        following = self.tree(state["next_state"])
        output = self.tree(cell.functions[pin])
        seen = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {name: 0 for name in cell.inputs()}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                try:
                    stored = evaluate(following, values)
                    result = evaluate(output, {state["state"]: stored, state["inverse"]: 1 - stored})
                except KeyError as missing:
                    raise CheckError(f"{cell.name}: {pin} depends on {missing} in shift")
                seen.add((scan_in, result))
        if seen == {(0, 0), (1, 1)}:
            return 0
        if seen == {(0, 1), (1, 0)}:
            return 1
        raise CheckError(f"{cell.name}: {pin} does not follow SI in shift")

    def trace(self, chain, scan_in_port, scan_out_port):
        """Walks back from the chain's output port. Returns the flops in shift order and the parity."""
        flat = self.flat
        out_bit = f"{scan_out_port}[{chain}]"
        if out_bit not in flat.port_bits:
            raise CheckError(f"no port {out_bit}")
        net = flat.find(flat.port_bits[out_bit])
        flops = []
        inversions = 0
        seen = set()
        while True:
            driver = flat.drivers.get(net)
            if driver is None:
                raise CheckError(f"chain {chain} is open: net {flat.name(net)} has no driver")
            if driver[0] == "port":
                if driver[1] != f"{scan_in_port}[{chain}]":
                    raise CheckError(f"chain {chain} starts at {driver[1]}, not at {scan_in_port}[{chain}]")
                break
            index, pin = driver
            if index in seen:
                raise CheckError(f"chain {chain} loops at {flat.instances[index][0]}")
            seen.add(index)
            path, master, _connections = flat.instances[index]
            cell = self.cells[master]
            if cell.is_scan_flop():
                flops.append(index)
                inversions += self.flop_inversion(cell, pin)
                next_pin = "SI"
            else:
                inputs = cell.inputs()
                function = cell.functions.get(pin)
                if cell.state or cell.clock_gate or len(inputs) != 1 or function is None:
                    raise CheckError(f"chain {chain} passes {path} ({master}), which is neither a buffer, "
                                     f"an inverter nor a scan flop")
                tree = self.tree(function)
                response = (evaluate(tree, {inputs[0]: 0}), evaluate(tree, {inputs[0]: 1}))
                if response == (1, 0):
                    inversions += 1
                elif response != (0, 1):
                    raise CheckError(f"chain {chain} passes {path} ({master}), a constant")
                next_pin = inputs[0]
            net = flat.net_of(index, next_pin)
            if net is None:
                raise CheckError(f"chain {chain} is open at {path}/{next_pin}")
            if net in (Flat.CONST0, Flat.CONST1):
                raise CheckError(f"chain {chain} is tied off at {path}/{next_pin}")
        flops.reverse()
        return flops, inversions % 2


def segments(flat, flops):
    """Consecutive runs of flops by the top-level instance that holds them; '.' is the level's own logic."""
    runs = []
    for index in flops:
        path = flat.instances[index][0]
        scope = path.split(flat.separator)[0] if flat.separator in path else "."
        if runs and runs[-1][0] == scope:
            runs[-1][1] += 1
        else:
            runs.append([scope, 1])
    return runs


# SIMULATION MODEL

def follow_pins(cell):
    """Input pins whose values reach the outputs in shift."""
    if cell.is_scan_flop():
        clock_pins = sorted(variables(parse_expression(cell.state["clocked_on"])))
        return clock_pins + ["SI", "SE"]
    if cell.clock_gate:
        # The functional enable is cut: with the test enable high it must not matter, and an X there
        # shows a gate whose test enable is not.
        return [pin for pin in cell.inputs() if pin != "ENA"]
    return cell.inputs()


def is_black_box(cell):
    return not cell.functions and cell.state is None and cell.clock_gate is None


def cone(flat, cells, start):
    kept = set()
    ports = set()
    boxes = set()
    visited = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in visited or net in (Flat.CONST0, Flat.CONST1):
            continue
        visited.add(net)
        driver = flat.drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            ports.add(driver[1])
            continue
        index = driver[0]
        if index in kept:
            continue
        master = flat.instances[index][1]
        cell = cells[master]
        if is_black_box(cell):
            boxes.add(flat.instances[index][0])
            continue
        kept.add(index)
        for pin in follow_pins(cell):
            for pin_net in flat.instances[index][2].get(pin, []):
                if pin_net is not None:
                    stack.append(flat.find(pin_net))
    return kept, ports, boxes


# The state changes 1 ps after the edge, so that every flop behind a zero-delay clock tree samples its
# neighbour's old value. An unknown clock edge or asynchronous control, or both controls at once, make
# the state unknown.
PRIMITIVES = """primitive scan_flush_ff (state, clock, data);
  output state;
  reg state;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (01) x : ? : x;
    (0x) ? : ? : x;
    (1x) ? : ? : x;
    (x1) ? : ? : x;
    (?0) ? : ? : -;
    ?    * : ? : -;
  endtable
endprimitive

primitive scan_flush_ff_clear (state, clock, data, clear, preset);
  output state;
  reg state;
  input clock, data, clear, preset;
  table
    ?    ? 1 1 : ? : x;
    ?    ? 1 0 : ? : 0;
    ?    ? 0 1 : ? : 1;
    ?    ? x ? : ? : x;
    ?    ? ? x : ? : x;
    (01) 0 0 0 : ? : 0;
    (01) 1 0 0 : ? : 1;
    (01) x 0 0 : ? : x;
    (0x) ? 0 0 : ? : x;
    (1x) ? 0 0 : ? : x;
    (x1) ? 0 0 : ? : x;
    (?0) ? 0 0 : ? : -;
    ?    * 0 0 : ? : -;
    ?    ? (?0) 0 : ? : -;
    ?    ? 0 (?0) : ? : -;
  endtable
endprimitive
"""


def cell_model(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if cell.clock_gate:
        if not cell.clock_gate.startswith("latch_posedge") or "CLK" not in inputs:
            raise CheckError(f"{cell.name}: clock gate type {cell.clock_gate} has no model here")
        internal = [pin for pin, direction in cell.directions.items() if direction == "internal"]
        state = internal[0] if internal else "IQ"
        enables = " | ".join(pin for pin in inputs if pin != "CLK")
        lines += [f"  reg {state};",
                  f"  always @(CLK or {' or '.join(pin for pin in inputs if pin != 'CLK')})",
                  f"    if (CLK === 1'b0) {state} = {enables};",
                  f"    else if (CLK !== 1'b1) {state} = 1'bx;"]
    elif cell.state is not None and cell.state["kind"] == "ff":
        state, inverse = cell.state["state"], cell.state["inverse"]
        clock = to_verilog(parse_expression(cell.state["clocked_on"]))
        following = to_verilog(parse_expression(cell.state["next_state"]))
        lines += [f"  wire {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  wire clock = {clock};",
                  f"  wire following = {following};"]
        if "clear" in cell.state or "preset" in cell.state:
            clear = to_verilog(parse_expression(cell.state.get("clear", "0")))
            preset = to_verilog(parse_expression(cell.state.get("preset", "0")))
            lines += [f"  wire clear = {clear};",
                      f"  wire preset = {preset};",
                      f"  scan_flush_ff_clear #1 u_state ({state}, clock, following, clear, preset);"]
        else:
            lines.append(f"  scan_flush_ff #1 u_state ({state}, clock, following);")
    elif cell.state is not None and cell.state["kind"] == "latch":
        state, inverse = cell.state["state"], cell.state["inverse"]
        enable = to_verilog(parse_expression(cell.state["enable"]))
        data = to_verilog(parse_expression(cell.state["data_in"]))
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(inputs)})",
                  f"    if ({enable} === 1'b1) {state} = {data};",
                  f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} = 1'bx;"]
    for pin in outputs:
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_expression(cell.functions[pin]))};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_model(flat, cells, kept, chains, clock_port, holds, scan_in_port, scan_out_port, path):
    used = set()
    lines = []
    for index in sorted(kept):
        name, master, connections = flat.instances[index]
        pins = []
        for pin in cells[master].inputs() + cells[master].outputs():
            nets = connections.get(pin)
            if not nets or nets[0] is None:
                pins.append(f".{pin}()")
                continue
            net = flat.find(nets[0])
            if net == Flat.CONST0:
                pins.append(f".{pin}(1'b0)")
            elif net == Flat.CONST1:
                pins.append(f".{pin}(1'b1)")
            elif pin in cells[master].inputs() and pin not in follow_pins(cells[master]):
                pins.append(f".{pin}()")
            else:
                used.add(net)
                pins.append(f".{pin}({escaped('n' + str(net))})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(pins)});")

    header = ["`timescale 1ps/1ps", "module scan_flush_dut (shift_clock, chain_in, chain_out);",
              "  input shift_clock;", f"  input [{chains - 1}:0] chain_in;",
              f"  output [{chains - 1}:0] chain_out;"]
    header += [f"  wire {escaped('n' + str(net))};" for net in sorted(used)]

    def port_net(bit):
        if bit not in flat.port_bits:
            raise CheckError(f"no port {bit}")
        return flat.find(flat.port_bits[bit])

    clock = port_net(clock_port)
    if clock not in used:
        raise CheckError(f"no scan flop is clocked from {clock_port}")
    header.append(f"  assign {escaped('n' + str(clock))}= shift_clock;")
    for port, value in holds.items():
        net = port_net(port)
        if net in used:
            header.append(f"  assign {escaped('n' + str(net))}= 1'b{value};")
    for chain in range(chains):
        net = port_net(f"{scan_in_port}[{chain}]")
        if net in used:
            header.append(f"  assign {escaped('n' + str(net))}= chain_in[{chain}];")
        net = port_net(f"{scan_out_port}[{chain}]")
        if net in used:
            header.append(f"  assign chain_out[{chain}] = {escaped('n' + str(net))};")
    with open(path, "w") as file:
        file.write("\n".join(header + lines + ["endmodule", ""]))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="macro Liberty, repeatable")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--clock", required=True, help="port that clocks the chains in shift")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in shift, repeatable")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--order", default="", help="instances that every chain passes after the own segment")
    parser.add_argument("--margin", type=int, default=200, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulations")
    args = parser.parse_args()

    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold {item}: the value must be 0 or 1")
        holds[port] = value
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    start = time.time()
    cells = read_liberty(kit_liberty_files(args.platform) + args.liberty)
    modules = read_verilog(args.netlist)
    flat = Flat(modules, args.top, cells)
    print(f"netlist: {len(flat.instances)} cells below {args.top}, read in {time.time() - start:.0f} s")

    # CHAINS
    chains = len(flat.top.bits(args.scan_out)) if args.scan_out in flat.top.directions else 0
    if chains == 0 or len(flat.top.bits(args.scan_in)) != chains:
        raise CheckError(f"{args.top} has {chains} {args.scan_out} bits and no matching {args.scan_in}")
    tracer = Tracer(flat, cells)
    traced = []
    failures = []
    expected_order = ["."] + [name for name in args.order.split(",") if name]
    for chain in range(chains):
        try:
            flops, parity = tracer.trace(chain, args.scan_in, args.scan_out)
        except CheckError as error:
            failures.append(str(error))
            traced.append(None)
            continue
        runs = segments(flat, flops)
        detail = ", ".join(f"{'own' if scope == '.' else scope} {count}" for scope, count in runs)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'} ({detail})")
        if not flops:
            failures.append(f"chain {chain} has no flop")
        if args.order and [scope for scope, _count in runs] != expected_order:
            failures.append(f"chain {chain} passes {[scope for scope, _count in runs]}, not {expected_order}")
        traced.append((flops, parity))

    chained = {index for entry in traced if entry for index in entry[0]}
    loose = [flat.instances[index][0] for index, (_path, master, _pins) in enumerate(flat.instances)
             if master in cells and cells[master].is_scan_flop() and index not in chained]
    if loose and all(traced):
        failures.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # SIMULATION
    # The chains are shared out among a few simulations, each with the cone of its own chains.
    os.makedirs(args.work, exist_ok=True)
    for name in os.listdir(args.work):
        os.remove(os.path.join(args.work, name))
    groups = [list(range(chains))[job::args.jobs] for job in range(min(args.jobs, chains))]
    cones = []
    for group in groups:
        starts = [flat.find(flat.port_bits[f"{args.scan_out}[{chain}]"]) for chain in group]
        kept, ports, boxes = cone(flat, cells, starts)
        free = sorted(ports - set(holds) - {args.clock} - {f"{args.scan_in}[{chain}]" for chain in range(chains)})
        print(f"model of chains {', '.join(map(str, group))}: {len(kept)} cells; "
              f"inputs left unknown: {', '.join(free) or 'none'}; macros reached: {len(boxes)}")
        cones.append(kept)

    masters = sorted({flat.instances[index][1] for kept in cones for index in kept})
    with open(os.path.join(args.work, "cells.v"), "w") as file:
        file.write("`timescale 1ps/1ps\n" + PRIMITIVES + "\n" +
                   "\n\n".join(cell_model(cells[master]) for master in masters) + "\n")

    longest = max(len(flops) for flops, _parity in traced)
    cycles = 2 * longest + args.margin
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _chain in range(chains)] for _cycle in range(cycles)]
    pattern_file = os.path.join(args.work, "patterns.mem")
    with open(pattern_file, "w") as file:
        for row in patterns:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")

    processes = []
    for job, kept in enumerate(cones):
        dut = os.path.join(args.work, f"dut_{job}.v")
        write_model(flat, cells, kept, chains, args.clock, holds, args.scan_in, args.scan_out, dut)
        simulation = os.path.join(args.work, f"flush_{job}.vvp")
        results = os.path.join(args.work, f"results_{job}.txt")
        log = os.path.join(args.work, f"simulation_{job}.log")
        script = (f"iverilog -g2012 -o {simulation} -Pscan_flush_tb.CHAINS={chains} "
                  f"-Pscan_flush_tb.CYCLES={cycles} {BENCH} {args.work}/cells.v {dut} && "
                  f"vvp -n {simulation} +patterns={pattern_file} +results={results}")
        processes.append((subprocess.Popen(["sh", "-c", script], stdout=open(log, "w"),
                                           stderr=subprocess.STDOUT), results, log))

    rows_of = {}
    deadline = time.time() + args.timeout
    for job, (process, results, log) in enumerate(processes):
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            for other, _results, _log in processes:
                other.kill()
            raise CheckError(f"the simulations ran past {args.timeout} s")
        if status != 0 or not os.path.exists(results):
            raise CheckError(f"simulation {job} failed, see {log}")
        with open(results) as file:
            rows = [line.strip() for line in file if line.strip()]
        if len(rows) != cycles:
            raise CheckError(f"simulation {job} wrote {len(rows)} of {cycles} cycles")
        for chain in groups[job]:
            rows_of[chain] = rows

    for chain, (flops, parity) in enumerate(traced):
        rows = rows_of[chain]
        length = len(flops)
        column = chains - 1 - chain
        unknown = [cycle for cycle in range(length, cycles) if rows[cycle][column] not in "01"]
        wrong = [cycle for cycle in range(length, cycles) if rows[cycle][column] in "01"
                 and int(rows[cycle][column]) != patterns[cycle - length][chain] ^ parity]
        compared = cycles - length
        if unknown:
            failures.append(f"chain {chain}: {len(unknown)} of {compared} bits unknown, first at cycle {unknown[0]}")
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {compared} bits wrong, first at cycle {wrong[0]}")
        if not unknown and not wrong:
            print(f"chain {chain}: {compared} bits returned after {length} cycles")
    print(f"shifted {cycles} cycles in {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {chains} chains of {min(len(f) for f, _p in traced)} to {longest} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
