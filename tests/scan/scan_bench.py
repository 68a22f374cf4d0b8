#!/usr/bin/env python3
import glob
import json
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 10
EXTRA_SHIFTS = 128
CLOCK_PORTS = ("clk_core", "clk_fabric")
MACROS = ("fakeram_256x128", "fakeram7_64x256")


class ScanError(Exception):
    pass


def read_order(path):
    if not os.path.isfile(path):
        raise ScanError(f"order file {path} not found")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "inverted"]:
        raise ScanError(f"{path}: header line is not 'chain position instance inverted'")
    chains = {}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if (len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit()
                or fields[3] not in ("0", "1")):
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, instance, inverted = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        if instance in seen:
            raise ScanError(f"{path}:{number}: {instance} listed twice")
        seen.add(instance)
        chains.setdefault(chain, {})
        if position in chains[chain]:
            raise ScanError(f"{path}:{number}: chain {chain} position {position} listed twice")
        chains[chain][position] = (instance, inverted)
    order = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ScanError(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
        order[chain] = [positions[p] for p in range(len(positions))]
    return order


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not os.path.isfile(path):
        raise ScanError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+biau\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ScanError(f"{path}: module biau not found")
    body = match.group(2)

    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for chunk in body.split(";"):
        found = statement.match(chunk)
        if not found or found.group(1) in ("input", "output", "wire", "assign", "reg"):
            continue
        cell, name, connections = found.groups()
        pins = {p: re.sub(r"\s+", " ", n).strip() for p, n in pin.findall(connections)}
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise ScanError(f"{path}: no cell instances found")
    return ports, instances


def net_key(net):
    return unescape(net).replace(" ", "")


def liberty_files():
    root = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            candidates = sorted(glob.glob(f"{root}/asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not candidates:
                raise ScanError(f"no {group} {threshold} TT Liberty file under {root}")
            files.append(candidates[0])
    return files


def icg_model(cell):
    # enable is latched while CLK is low, scan enable forces the clock through
    return (f"module {cell}(CLK, ENA, SE, GCLK);\n"
            "  input CLK, ENA, SE;\n"
            "  output GCLK;\n"
            "  reg enable;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n\n")


def write_models(instances, work):
    used = sorted({cell for cell, _ in instances.values()})
    gates = [cell for cell in used if cell.startswith("ICG")]
    library = [cell for cell in used if cell not in gates and cell not in MACROS]

    with open(os.path.join(work, "icg_cells.v"), "w") as handle:
        for cell in gates:
            handle.write(icg_model(cell))

    script = "".join(f"read_liberty -ignore_miss_func {f}; " for f in liberty_files())
    script += "select " + " ".join(library) + "; write_verilog -noattr -selected " + \
        os.path.join(work, "cells.v")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ScanError(f"yosys could not build cell models, see {log}")

    with open(os.path.join(work, "cells.v")) as handle:
        models = handle.read()
    directions = {}
    for name, header, body in re.findall(r"module\s+(\S+?)\s*\((.*?)\);(.*?)endmodule", models, re.S):
        directions[name] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))

    # fillers, taps and decaps have no function and no pins
    empty = []
    for cell in library:
        if cell in directions:
            continue
        if any(c == cell and pins for c, pins in instances.values()):
            raise ScanError(f"no functional model for cell {cell}")
        empty.append(cell)
    with open(os.path.join(work, "cells.v"), "a") as handle:
        for cell in empty:
            handle.write(f"module {cell}();\nendmodule\n")
    for cell in gates:
        directions[cell] = {"GCLK"}
    for cell in MACROS:
        directions[cell] = {"rd_out"}
    return directions


def trace_back(net, drivers, instances, stop):
    # walk through single-input cells until a port or a cell in stop is reached
    inversions = 0
    path = []
    for _ in range(1000):
        source = drivers.get(net_key(net))
        if source is None:
            return None, inversions, path, f"net {net} has no driver"
        kind, name, pin = source
        if kind == "port" or stop(name, pin):
            return source, inversions, path, None
        cell, pins = instances[name]
        inputs = [p for p in pins if p not in ("Y",)]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif pin == "Y" and inputs == ["A"]:
            if re.match(r"(CK)?INV", cell):
                inversions += 1
            net = pins["A"]
        else:
            return source, inversions, path, f"passes through {cell} {name}"
        path.append(name)
    return None, inversions, path, "loop"


def prepare(netlist, order_path, work, seed):
    order = read_order(order_path)
    ports, instances = read_netlist(netlist)
    os.makedirs(work, exist_ok=True)
    directions = write_models(instances, work)

    if "scan_in" not in ports or "scan_out" not in ports:
        raise ScanError("netlist has no scan_in or scan_out port")
    chain_count = ports["scan_in"][1]
    problems = []
    for chain in sorted(order):
        if chain >= chain_count:
            problems.append(f"order file names chain {chain}, the netlist has {chain_count} chains")
    for chain in range(chain_count):
        if chain not in order:
            problems.append(f"chain {chain} has no flops in the order file")
    listed = {}
    for chain, flops in order.items():
        for position, (instance, _) in enumerate(flops):
            listed[instance] = (chain, position)
            if instance not in instances:
                problems.append(f"chain {chain} position {position}: {instance} is not in the netlist")
            elif "SI" not in instances[instance][1]:
                problems.append(f"chain {chain} position {position}: {instance} "
                                f"({instances[instance][0]}) has no SI pin")
    unlisted = [name for name, (cell, pins) in instances.items()
                if "SI" in pins and name not in listed]
    for name in unlisted[:10]:
        problems.append(f"scan flop {name} is in no chain of the order file")
    if len(unlisted) > 10:
        problems.append(f"{len(unlisted) - 10} more scan flops are in no chain")
    if problems:
        raise ScanError("\n".join(problems))

    drivers = {}
    for name, (direction, width) in ports.items():
        if direction == "input":
            for bit in range(width):
                drivers[f"{name}[{bit}]" if width > 1 else name] = ("port", name, bit)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in directions.get(cell, ()) and net and not net.startswith("{"):
                drivers[net_key(net)] = ("cell", name, pin_name)

    # structural trace of every chain against the order file
    structure = {}
    is_flop_output = lambda name, pin: pin == "QN" and "SI" in instances[name][1]
    for chain, flops in order.items():
        notes = []
        parity = None
        clocks = set()
        for position, (instance, inverted) in enumerate(flops):
            pins = instances[instance][1]
            source, inversions, _, error = trace_back(pins["SI"], drivers, instances, is_flop_output)
            if error:
                notes.append(f"position {position} SI {error}")
                break
            if position == 0:
                expected = ("port", "scan_in", chain)
                parity = inversions % 2
            else:
                expected = ("cell", flops[position - 1][0], "QN")
                parity = (parity + 1 + inversions) % 2
            if source != expected:
                notes.append(f"position {position} {instance}: SI is driven by "
                             f"{source[1]}{'[%d]' % source[2] if source[0] == 'port' else ''}, "
                             f"order file implies {expected[1]}")
                break
            if parity != inverted:
                notes.append(f"position {position} {instance}: netlist gives inverted={parity}, "
                             f"order file says {inverted}")
                break
            clock, _, _, _ = trace_back(pins["CLK"], drivers, instances, lambda n, p: False)
            clocks.add(clock[1] if clock and clock[0] == "port" else "?")
        structure[chain] = {"notes": notes, "clock": ",".join(sorted(clocks)) or "?"}
    check_outputs(order, instances, drivers, structure)

    longest = max(len(flops) for flops in order.values())
    load = longest + EXTRA_SHIFTS
    cycles = load + 1
    generator = random.Random(seed)
    stimulus = [generator.getrandbits(chain_count) for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.hex"), "w") as handle:
        handle.write("".join(f"{word:0{(chain_count + 3) // 4}x}\n" for word in stimulus))

    write_testbench(os.path.join(work, "biau_scan_tb.v"), ports, order, chain_count, load, cycles)
    with open(os.path.join(work, "plan.json"), "w") as handle:
        json.dump({"chains": chain_count, "load": load, "cycles": cycles,
                   "order": {str(c): f for c, f in order.items()}, "structure": structure,
                   "stimulus": stimulus}, handle)


def check_outputs(order, instances, drivers, structure):
    # scan_out path: buffers and one AND with test_mode back to the last flop
    for chain, flops in order.items():
        net = f"scan_out[{chain}]"
        last = flops[-1][0]
        found = None
        inversions = 0
        frontier = [(net, 0)]
        for _ in range(200):
            if not frontier:
                break
            net, count = frontier.pop()
            source = drivers.get(net_key(net))
            if source is None or source[0] == "port":
                continue
            _, name, pin = source
            cell, pins = instances[name]
            if pin == "QN":
                if name == last:
                    found, inversions = name, count
                continue
            if pin != "Y":
                continue
            step = 1 if re.match(r"(CK)?INV", cell) else 0
            if re.match(r"(CK)?INV|BUF|HB|AND2", cell):
                frontier += [(n, count + step) for p, n in pins.items() if p != "Y"]
        if found is None:
            structure[chain]["notes"].append(f"scan_out[{chain}] is not reached from the last flop {last}")
        elif inversions:
            structure[chain]["notes"].append(f"scan_out[{chain}] path from {last} inverts")


def write_testbench(path, ports, order, chain_count, load, cycles):
    lines = ["`timescale 1ns/1ps", "module biau_scan_tb;"]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "fabric_rst_n": "1'b1"}
    lines += [f"  reg {name} = 1'b0;" for name in CLOCK_PORTS]
    lines += [f"  always #{PERIOD_NS / 2:g} {name} = ~{name};" for name in CLOCK_PORTS]
    lines += [f"  reg [{chain_count - 1}:0] scan_in = 0;",
              f"  wire [{chain_count - 1}:0] scan_out;",
              f"  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle, trace, flops;", ""]
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCK_PORTS or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, f'{width}' + chr(39) + 'b0')})")
    lines.append("  biau dut (" + ",\n    ".join(connections) + ");")
    lines += ["", "  initial begin",
              '    $readmemh("stimulus.hex", stimulus);',
              '    trace = $fopen("scan_out.txt", "w");',
              '    flops = $fopen("flops.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              '      $fdisplay(trace, "%b", scan_out);',
              f"      if (cycle == {load}) dump_flops;",
              "      scan_in = stimulus[cycle];",
              "      @(negedge clk_core);",
              "    end",
              "    $fclose(trace);",
              "    $fclose(flops);",
              "    $finish;",
              "  end", "",
              "  task dump_flops;", "  begin"]
    for chain in sorted(order):
        for instance, _ in order[chain]:
            lines.append(f'    $fdisplay(flops, "%b", dut.\\{instance} .QN);')
    lines += ["  end", "  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulated_length(inputs, outputs, limit):
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(1, limit):
        tail = outputs[delay:]
        if tail == inputs[:len(tail)] or tail == flipped[:len(tail)]:
            return delay
    return None


def check(work):
    with open(os.path.join(work, "plan.json")) as handle:
        plan = json.load(handle)
    chains, load, cycles = plan["chains"], plan["load"], plan["cycles"]
    order = {int(c): f for c, f in plan["order"].items()}
    stimulus = plan["stimulus"]
    try:
        with open(os.path.join(work, "scan_out.txt")) as handle:
            trace = handle.read().split()
        with open(os.path.join(work, "flops.txt")) as handle:
            flop_values = handle.read().split()
    except OSError as error:
        print(f"simulation output missing: {error}")
        return False
    if len(trace) != cycles or any(len(word) != chains for word in trace):
        print(f"scan_out trace has {len(trace)} samples, {cycles} expected")
        return False
    if len(flop_values) != sum(len(f) for f in order.values()):
        print(f"flop dump has {len(flop_values)} values, {sum(len(f) for f in order.values())} expected")
        return False

    print(f"{'chain':>5}  {'length':>6}  {'clock':<10}  result")
    passed = True
    offset = 0
    for chain in range(chains):
        flops = order[chain]
        length = len(flops)
        inputs = "".join(str(stimulus[c] >> chain & 1) for c in range(cycles))
        # sample c is taken after c shifts, scan_out is the QN of the last flop
        outputs = "".join(trace[c][chains - 1 - chain] for c in range(cycles))
        polarity = 1 - flops[-1][1]
        faults = list(plan["structure"][str(chain)]["notes"])

        unknown = [c for c in range(length, cycles) if outputs[c] not in "01"]
        if unknown:
            faults.append(f"{len(unknown)} X or Z samples at scan_out after shift {length}, "
                          f"first after shift {unknown[0]}")
        mismatches = [c for c in range(length, cycles)
                      if outputs[c] in "01" and int(outputs[c]) != int(inputs[c - length]) ^ polarity]
        if mismatches:
            faults.append(f"{len(mismatches)} of {cycles - length} scan_out samples wrong, "
                          f"first after shift {mismatches[0]}")
        if unknown or mismatches:
            delay = simulated_length(inputs, outputs.replace("x", "?").replace("z", "?"), cycles - 64)
            faults.append(f"simulated length {delay if delay else 'not found'}, order file {length}")

        wrong = []
        for position, (instance, inverted) in enumerate(flops):
            stored = int(inputs[load - 1 - position]) ^ inverted
            if flop_values[offset + position] != str(1 - stored):
                wrong.append((position, instance, flop_values[offset + position], 1 - stored))
        offset += length
        if wrong:
            position, instance, seen, expected = wrong[0]
            faults.append(f"{len(wrong)} flops hold the wrong value after loading, first at position "
                          f"{position} {instance} (QN {seen}, expected {expected})")

        clock = plan["structure"][str(chain)]["clock"]
        result = "pass" if not faults else "FAIL: " + "; ".join(faults)
        passed = passed and not faults
        print(f"{chain:>5}  {length:>6}  {clock:<10}  {result}")
    return passed


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("prepare", "check"):
        sys.exit("usage: scan_bench.py prepare NETLIST ORDER WORK SEED | check WORK")
    try:
        if sys.argv[1] == "prepare":
            prepare(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]))
            return
        sys.exit(0 if check(sys.argv[2]) else 1)
    except ScanError as error:
        print(error)
        sys.exit(1)


if __name__ == "__main__":
    main()
