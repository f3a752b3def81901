#!/usr/bin/env python3
# ==============================================================================
# scan_chain_trace.py: scan chains traced through the gate netlist
# ==============================================================================

import argparse
import json
import re
import sys

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]

STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                names = set()
                for declaration in OUTPUT.finditer(match.group(3)):
                    names.update(name.strip() for name in declaration.group(1).split(","))
                outputs[match.group(1)] = names
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    start = text.find("module ")
    header_end = text.find(");", start)
    body = text[header_end + 2:text.rfind("endmodule")]

    ports = {}
    cells = {}
    drivers = {}
    unknown = set()

    def drive(net, source):
        if net in drivers:
            raise TraceError(f"net {net} has two drivers")
        drivers[net] = source

    for statement in body.split(";"):
        if not statement.strip() or statement.lstrip().startswith("wire"):
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = direction
                if direction == "input":
                    drive(bit, ("port", bit))
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drive(net_name(assign.group(1)), ("assign", net_name(assign.group(2))))
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            raise TraceError(f"cannot read netlist statement: {statement.strip()[:120]}")
        master, name = instance.group(1), net_name(instance.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3)) if net.strip()}
        cells[name] = (master, pins)
        if master not in outputs:
            unknown.add(master)
            continue
        for pin in outputs[master]:
            if pin in pins:
                drive(pins[pin], ("cell", name, pin))
    if unknown:
        raise TraceError(f"no model for cells: {' '.join(sorted(unknown))}")
    return ports, cells, drivers


def clock_root(cells, drivers, flop):
    net = cells[flop][1].get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        if source[0] == "assign":
            net = source[1]
            continue
        master, pins = cells[source[1]]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|HB|INV)", master):
            net = pins.get("A")
        else:
            return None
    return None


def trace_chain(index, cells, drivers):
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    repeaters = 0
    latches = 0
    seen = set()
    while net != start:
        if net in seen:
            raise TraceError(f"chain {index}: loop at net {net}")
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            raise TraceError(f"chain {index}: net {net} has no driver")
        if source[0] == "port":
            raise TraceError(f"chain {index}: reaches input {source[1]}")
        if source[0] == "assign":
            net = source[1]
            continue
        name = source[1]
        master, pins = cells[name]
        if master.startswith("SDFH") and source[2] == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif re.match(r"(BUF|HB)", master):
            repeaters += 1
            net = pins.get("A")
        elif master.startswith("INV"):
            repeaters += 1
            inverters += 1
            net = pins.get("A")
        elif re.match(r"(DLL|DHL)", master):
            latches += 1
            net = pins.get("D")
        else:
            raise TraceError(f"chain {index}: passes through {master} {name}")
        if net is None:
            raise TraceError(f"chain {index}: {name} has an open scan input")
    flops.reverse()
    return {
        "chain": index,
        "flops": len(flops),
        "inversions": len(flops) + inverters,
        "polarity": (len(flops) + inverters) % 2,
        "repeaters": repeaters,
        "latches": latches,
        "first": flops[0] if flops else "",
        "last": flops[-1] if flops else "",
        "members": flops,
    }


def trace(netlist, models):
    ports, cells, drivers = read_netlist(netlist, read_outputs(models))
    chain_count = sum(1 for port in ports if port.startswith("scan_out["))
    if chain_count != len(CHAIN_CLOCKS):
        raise TraceError(f"{chain_count} scan outputs, {len(CHAIN_CLOCKS)} expected")

    all_flops = [name for name, (master, _) in cells.items() if master.startswith("SDFH")]
    other = sorted({master for master, _ in cells.values() if re.match(r"(DFF|SDF|DHL|DLL)", master)
                    and not master.startswith("SDFH")})
    if other:
        raise TraceError(f"sequential cells that cannot be scanned: {' '.join(other)}")

    domain = {}
    for flop in all_flops:
        domain[flop] = clock_root(cells, drivers, flop)
        if domain[flop] not in ("clk", "pclk"):
            raise TraceError(f"{flop} is not clocked from clk or pclk")

    chains = [trace_chain(index, cells, drivers) for index in range(chain_count)]

    owner = {}
    errors = []
    for chain in chains:
        for flop in chain["members"]:
            if flop in owner:
                errors.append(f"{flop} is on chains {owner[flop]} and {chain['chain']}")
            owner[flop] = chain["chain"]
            if domain[flop] != CHAIN_CLOCKS[chain["chain"]]:
                errors.append(f"chain {chain['chain']}: {flop} is clocked from {domain[flop]}")
    missing = [flop for flop in all_flops if flop not in owner]
    if missing:
        errors.append(f"{len(missing)} flip-flops on no chain, first {missing[0]}")

    # Every flip-flop of a clock must sit on that clock's chains
    counts = {}
    for clock in ("clk", "pclk"):
        in_netlist = sum(1 for flop in all_flops if domain[flop] == clock)
        on_chains = sum(c["flops"] for c in chains if CHAIN_CLOCKS[c["chain"]] == clock)
        counts[clock] = {"netlist": in_netlist, "chains": on_chains}
        if in_netlist != on_chains:
            errors.append(f"{clock}: {in_netlist} flip-flops in the netlist, {on_chains} on its chains")
    if errors:
        raise TraceError("; ".join(errors[:10]))
    return {"flops": len(all_flops), "counts": counts, "chains": chains}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="chain table (JSON)")
    args = parser.parse_args()
    try:
        result = trace(args.netlist, args.models)
    except TraceError as error:
        print(f"scan_chain_trace: FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"{'chain':<6} {'clock':<5} {'flops':>6} {'inversions':>10} {'polarity':>8} {'repeaters':>9} {'latches':>7}")
    for chain in result["chains"]:
        print(f"{chain['chain']:<6} {CHAIN_CLOCKS[chain['chain']]:<5} {chain['flops']:>6} {chain['inversions']:>10} "
              f"{chain['polarity']:>8} {chain['repeaters']:>9} {chain['latches']:>7}")
    for clock, count in result["counts"].items():
        print(f"{clock}: {count['netlist']} flip-flops in the netlist, {count['chains']} on its chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
