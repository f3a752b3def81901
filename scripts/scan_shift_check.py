#!/usr/bin/env python3
# ==============================================================================
# scan_shift_check.py: shift record compared with the traced chains
# ==============================================================================

import argparse
import json
import sys

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]

# Fewest shifted bits a delay is judged on; a wrong delay matches 256 random
# bits by chance with probability 2^-256.
MIN_COMPARED = 256


def read_record(path, width):
    outputs = [[] for _ in range(width)]
    inputs = [[] for _ in range(width)]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width:
                raise ValueError(f"bad record line: {line.strip()}")
            for chain in range(width):
                outputs[chain].append(fields[0][width - 1 - chain])
                inputs[chain].append(fields[1][width - 1 - chain])
    return outputs, inputs


# Every (delay, polarity) under which scan_out repeats scan_in
def matches(output, stimulus):
    found = []
    cycles = len(output)
    for delay in range(cycles - MIN_COMPARED + 1):
        if output[delay] not in "01" or stimulus[0] not in "01":
            continue
        polarity = int(output[delay]) ^ int(stimulus[0])
        expected = "10" if polarity else "01"
        if all(output[t] == expected[int(stimulus[t - delay])] for t in range(delay, cycles)):
            found.append((delay, polarity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain table from scan_chain_trace.py")
    parser.add_argument("--record", required=True, help="shift record from scan_shift_tb")
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    if len(chains) != len(CHAIN_CLOCKS):
        print(f"scan_shift_check: FAIL: {len(chains)} chains, {len(CHAIN_CLOCKS)} expected")
        return 1
    try:
        outputs, inputs = read_record(args.record, len(chains))
    except (OSError, ValueError) as error:
        print(f"scan_shift_check: FAIL: {error}")
        return 1

    cycles = len(outputs[0])
    failures = 0
    for chain in chains:
        index = chain["chain"]
        traced = (chain["flops"], chain["polarity"])
        found = matches(outputs[index], inputs[index])
        compared = cycles - chain["flops"]
        if compared < MIN_COMPARED:
            verdict = f"FAIL only {compared} bits shifted through"
        elif found == [traced]:
            verdict = "PASS"
        elif not found:
            verdict = "FAIL scan_out never repeats scan_in"
        else:
            verdict = "FAIL shifts as " + ", ".join(f"{d} polarity {p}" for d, p in found)
        failures += not verdict.startswith("PASS")
        shifted = " ".join(f"{d}/{p}" for d, p in found) or "none"
        print(f"chain {index}  {CHAIN_CLOCKS[index]:<4}  traced {traced[0]:>5} flops polarity {traced[1]}"
              f"  simulated {shifted:<8}  compared {max(compared, 0):>4} bits  {verdict}")
    print(f"scan_shift_check: {len(chains) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
