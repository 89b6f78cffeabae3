#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a netlist and compare each scan_out with the chain list."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 17
CLOCK_OF_CHAIN = {number: "clk" for number in range(16)} | {16: "hclk"}
EXTRA_CYCLES = 256
TIME_LIMIT_S = 120
HEADER = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+(inverting|non-inverting)\s+(\S+)\s+(\S+)\s*$")


class CheckError(Exception):
    pass


def read_chains(path):
    """Chains by number, each with its clock, length, polarity and cells."""
    if not path.is_file():
        raise CheckError(f"chain list {path} not found")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = HEADER.match(line)
        if match:
            chain = int(match.group(1))
            if chain in chains:
                raise CheckError(f"{path}:{number}: chain {chain} listed twice")
            current = {"clock": match.group(2), "length": int(match.group(3)),
                       "inverting": match.group(4) == "inverting",
                       "ports": (match.group(5), match.group(6)), "cells": []}
            chains[chain] = current
        elif line.startswith(" ") and current is not None:
            current["cells"].append(line.strip())
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    return chains


def list_faults(chains):
    faults = []
    for chain in range(CHAINS):
        if chain not in chains:
            faults.append(f"chain {chain} is missing from the chain list")
            continue
        entry = chains[chain]
        if entry["clock"] != CLOCK_OF_CHAIN[chain]:
            faults.append(f"chain {chain} is on {entry['clock']}, expected {CLOCK_OF_CHAIN[chain]}")
        if entry["ports"] != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            faults.append(f"chain {chain} runs from {entry['ports'][0]} to {entry['ports'][1]}")
        if entry["length"] != len(entry["cells"]):
            faults.append(f"chain {chain} gives length {entry['length']} but lists {len(entry['cells'])} cells")
        if entry["length"] < 1:
            faults.append(f"chain {chain} is empty")
    for chain in sorted(set(chains) - set(range(CHAINS))):
        faults.append(f"chain {chain} is not a chain of this block")
    return faults


def expected_bit(pattern, chain, cycle, length, inverting):
    """scan_out of a chain after edge `cycle`, or None while the chain still holds its start state."""
    source = cycle - length + 1
    if source < 0:
        return None
    return pattern[source][chain] ^ int(inverting)


def best_fit(pattern, observed, chain, longest):
    """Length and polarity that explain the observed stream of a chain, if any does."""
    for length in range(1, longest + 1):
        for inverting in (False, True):
            matched = 0
            for cycle, bit in enumerate(observed):
                want = expected_bit(pattern, chain, cycle, length, inverting)
                if want is None or bit not in "01":
                    continue
                if int(bit) != want:
                    break
                matched += 1
            else:
                if matched >= 64:
                    return length, inverting
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist (3_place.v or 6_final.v)")
    parser.add_argument("--chains", type=Path, required=True, help="chain list written by the scan stitch")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {files} and {top}, as the make include gives it")
    parser.add_argument("--out", type=Path, required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        if not args.netlist.is_file():
            raise CheckError(f"netlist {args.netlist} not found")
        faults = list_faults(chains)

        # patterns and file list
        args.out.mkdir(parents=True, exist_ok=True)
        longest = max((entry["length"] for entry in chains.values()), default=1)
        cycles = longest + EXTRA_CYCLES
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
        pattern_file = args.out / "scan_patterns.txt"
        pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
        models = args.out / "cells.v"
        cell_models.write_models([args.netlist], models)
        files = [models, *sorted((ROOT / "tb/models").glob("*.sv")), args.netlist,
                 ROOT / "tb/scan/scan_shift_tb.sv"]
        file_list = args.out / "scan_files.f"
        file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))

        # shift
        command = shlex.split(args.sim.format(files=file_list, top="scan_shift_tb"))
        command += [f"+patterns={pattern_file.resolve()}", f"+cycles={cycles}"]
        log = args.out / "scan_shift.log"
        started = time.time()
        with log.open("w") as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulation ran past {TIME_LIMIT_S} s, see {log}")
            except OSError as error:
                raise CheckError(f"the simulator did not start: {error}")
        elapsed = time.time() - started
        if result.returncode != 0:
            raise CheckError(f"simulation exited with {result.returncode}, see {log}")

        # observed streams
        samples = {}
        done = False
        for line in log.read_text().splitlines():
            match = re.match(r"^SCAN (\d+) ([01xzXZ]+)$", line)
            if match:
                bits = match.group(2).lower()
                if len(bits) != CHAINS:
                    raise CheckError(f"scan_out sample of {len(bits)} bits: {line}")
                samples[int(match.group(1))] = bits
            elif line.startswith("SCAN DONE"):
                done = True
            elif line.startswith("SCAN ERROR"):
                raise CheckError(line)
        if not done or sorted(samples) != list(range(cycles)):
            raise CheckError(f"the bench did not report all {cycles} cycles, see {log}")
    except (CheckError, cell_models.ModelError) as error:
        print(f"scan_shift_check: FAIL {error}")
        return 1

    # compare
    print(f"scan_shift_check: {args.netlist}, {cycles} shift cycles in {elapsed:.1f} s")
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'polarity':>13} {'compared':>8} {'mismatches':>10} {'first known':>11}")
    for chain in range(CHAINS):
        if chain not in chains:
            continue
        entry = chains[chain]
        observed = [samples[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        compared = 0
        mismatches = []
        for cycle, bit in enumerate(observed):
            want = expected_bit(pattern, chain, cycle, entry["length"], entry["inverting"])
            if want is None:
                continue
            compared += 1
            if bit != str(want):
                mismatches.append((cycle, bit, want))
        first_known = next((cycle for cycle, bit in enumerate(observed) if bit in "01"), None)
        polarity = "inverting" if entry["inverting"] else "non-inverting"
        print(f"{chain:>5} {entry['clock']:>5} {entry['length']:>6} {polarity:>13} {compared:>8} "
              f"{len(mismatches):>10} {str(first_known):>11}")
        if mismatches:
            cycle, bit, want = mismatches[0]
            fit = best_fit(pattern, observed, chain, longest + EXTRA_CYCLES // 2)
            if fit is None:
                shape = "no chain length or polarity explains its output"
            else:
                shape = f"it shifts like {'an inverting' if fit[1] else 'a non-inverting'} chain of {fit[0]} cells"
            faults.append(f"chain {chain}: {len(mismatches)} of {compared} bits differ, first at cycle {cycle} "
                          f"(read {bit}, expected {want}); {shape}")

    for fault in faults:
        print(f"scan_shift_check: FAIL {fault}")
    if faults:
        return 1
    print(f"scan_shift_check: PASS {CHAINS} chains, {sum(entry['length'] for entry in chains.values())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
