#!/usr/bin/env python3
# ==============================================================================
# gate_netlist_fault.py: netlist copies with one known defect
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_chain_trace  # noqa: E402

# Faults that the gate-level checks must catch
#   swap     scan inputs of two flip-flops on chains 0 and 1 exchanged
#   break    one flip-flop's scan input tied low
#   enable   one flip-flop's scan enable tied low, so it captures D in shift
#   gate     one clock gate's test enable tied low
#   reset    the register behind one output port fed from its own QN, so
#            that no reset clears it
FAULTS = ["swap", "break", "enable", "gate", "reset"]


def instance_span(text, name):
    pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s+\(")
    match = pattern.search(text)
    if not match:
        sys.exit(f"gate_netlist_fault: no instance {name}")
    return match.start(), text.index(";", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"gate_netlist_fault: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"gate_netlist_fault: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def first_instance(text, master, skip=0):
    names = re.findall(r"^\s*" + master + r"\w*\s+(\\\S+|\w+)\s*\(", text, re.M)
    if len(names) <= skip:
        sys.exit(f"gate_netlist_fault: no {master} instance")
    return names[skip].lstrip("\\")


# The flip-flop behind an output port, through buffers and inverters only
def port_register(netlist, models, port):
    _, cells, drivers = scan_chain_trace.read_netlist(netlist, scan_chain_trace.read_outputs(models))
    net = port
    while True:
        source = drivers.get(net)
        if source is None or source[0] == "port":
            sys.exit(f"gate_netlist_fault: {port} is not driven by a register")
        if source[0] == "assign":
            net = source[1]
            continue
        master, pins = cells[source[1]]
        if master.startswith("SDFH"):
            return source[1]
        if not re.match(r"(BUF|HB|INV)", master):
            sys.exit(f"gate_netlist_fault: {port} is driven through {master} {source[1]}")
        net = pins["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--chains", help="chain table of the good netlist (swap, break, enable)")
    parser.add_argument("--port", default="host_req_ready", help="output port for the reset fault")
    parser.add_argument("--models", nargs="+", help="cell and macro models (reset)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.fault in ("swap", "break", "enable"):
        if not args.chains:
            sys.exit("gate_netlist_fault: --chains is needed for this fault")
        with open(args.chains) as handle:
            chains = json.load(handle)["chains"]
        first = chains[0]["members"][100]
        second = chains[1]["members"][100]

    if args.fault == "swap":
        first_net = pin_net(text, first, "SI")
        second_net = pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        changed = f"{first} and {second}: SI exchanged"
    elif args.fault == "break":
        text = set_pin(text, first, "SI", "1'b0")
        changed = f"{first}: SI tied low"
    elif args.fault == "enable":
        text = set_pin(text, first, "SE", "1'b0")
        changed = f"{first}: SE tied low"
    elif args.fault == "gate":
        gate = first_instance(text, "ICGx")
        text = set_pin(text, gate, "SE", "1'b0")
        changed = f"{gate}: SE tied low"
    else:
        if not args.models:
            sys.exit("gate_netlist_fault: --models is needed for the reset fault")
        register = port_register(args.netlist, args.models, args.port)
        text = set_pin(text, register, "D", pin_net(text, register, "QN"))
        changed = f"{register} (behind {args.port}): D fed from its own QN"

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"gate_netlist_fault: {args.fault}: {changed} -> {args.out}")


if __name__ == "__main__":
    main()
