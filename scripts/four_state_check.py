#!/usr/bin/env python3
"""Four-state run of the RTL and of a netlist after reset: no control output may be unknown."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/four_state/four_state_tb.sv"
GATE_MONITOR = ROOT / "scripts/four_state_gates.sv"
TIME_LIMIT_S = 100
LINE = re.compile(r"FOUR_STATE (UNKNOWN|KNOWN) (\w+) edge (\d+) time \S+ step (\w+) output (.+)$")
GATE_LINE = re.compile(r"FOUR_STATE GATE (UNKNOWN|KNOWN) (\S+) (enable|clock) edge (\d+) level (high|low) "
                       r"time \S+ step (\w+)$")
GATE_END = re.compile(r"FOUR_STATE GATE END edge (\d+) samples (\d+)$")
DONE = re.compile(r"FOUR_STATE DONE clk edge (\d+) ")

# ahb_hreadyout and ahb_hresp are held to 1 and 0 only from the second hclk
# edge of a reset. A slave that keeps an address phase across its reset needs
# state for that, so from an unknown start they can be unknown after the first
# edge. Such an output is let off only when it is known again at edge 2.
FIRST_EDGE_OUTPUTS = {"ahb_hreadyout", "ahb_hresp"}

# SRAM wrappers whose clock gate and macro the gate monitor reads
MACROS = [
    *(f"u_queue.u_pool.g_bank[{bank}].u_low" for bank in range(4)),
    *(f"u_queue.u_pool.g_bank[{bank}].u_high" for bank in range(4)),
    "u_queue.u_table.u_low",
    "u_queue.u_table.u_high",
    "u_calendar.u_param",
    "u_calendar.u_calendar",
]

# Gate enables must be known from the first clk edge of a core reset, where
# queue_init_done and the calendar state are reset and their decodes open
# every gate. The gate's latch closed on that edge with the enable from before
# it, so a macro clock pin is let off for the high level that follows.
ENABLE_KNOWN_EDGE = 1


class CheckError(Exception):
    pass


def rtl_files():
    package = ROOT / "rtl/psb_pkg.sv"
    if not package.is_file():
        raise CheckError(f"{package} not found")
    return [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)


def missing_instances(netlist):
    text = Path(netlist).read_text()
    wanted = [f"\\{macro}.{cell} " for macro in MACROS for cell in ("u_gate.u_icg", "u_macro")]
    return [name for name in wanted if name not in text]


def simulate(sim, name, files, top, folder, gates):
    file_list = folder / f"{name}.f"
    file_list.write_text("".join(f"{Path(item).resolve()}\n" for item in files))
    command = shlex.split(sim.format(files=file_list, top=top))
    log = folder / f"{name}.log"
    started = time.time()
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"no simulator ({error})"
    return judge(name, log, status, time.time() - started, gates)


def judge(name, log, status, elapsed, gates):
    first_seen = {}
    episodes = {}
    first_edge = {}
    notes = []
    errors = []
    done = False
    done_edge = None
    gate_lines = []
    watched = set()
    gate_end = None

    def count(output, where):
        if output not in first_seen:
            first_seen[output] = where
            episodes[output] = 0
        episodes[output] += 1

    for line in log.read_text().splitlines():
        if line.startswith(("FOUR_STATE UNKNOWN", "FOUR_STATE KNOWN")):
            match = LINE.match(line)
            if not match:
                errors.append(f"line not understood: {line}")
                continue
            kind, domain, edge, step, output = match.groups()
            where = f"{domain} edge {edge} ({step})"
            if kind == "UNKNOWN":
                if domain == "hclk" and edge == "1" and step == "reset" and output in FIRST_EDGE_OUTPUTS:
                    first_edge[output] = where
                else:
                    count(output, where)
            elif output in first_edge:
                if domain == "hclk" and edge == "2":
                    notes.append(f"{output} unknown after hclk edge 1 of the reset, known from edge 2")
                else:
                    count(output, first_edge[output])
                del first_edge[output]
        elif line.startswith("FOUR_STATE GATE WATCH "):
            watched.add(line[len("FOUR_STATE GATE WATCH "):])
        elif line.startswith("FOUR_STATE GATE END"):
            match = GATE_END.match(line)
            if not match:
                errors.append(f"line not understood: {line}")
                continue
            gate_end = int(match.group(1))
        elif line.startswith("FOUR_STATE GATE"):
            match = GATE_LINE.match(line)
            if not match:
                errors.append(f"line not understood: {line}")
                continue
            gate_lines.append(match.groups())
        elif line.startswith("FOUR_STATE ERROR"):
            errors.append(line[len("FOUR_STATE ERROR "):])
        elif line.startswith("FOUR_STATE DONE"):
            done = True
            match = DONE.match(line)
            done_edge = int(match.group(1)) if match else None
    for output, where in first_edge.items():
        count(output, where)
    if status != 0:
        errors.append(f"simulator ended with {status}")
        errors.extend(simulator_errors(log))
    if not done and not errors:
        errors.append("the sequence did not finish")
    unknown = [f"{output} from {first_seen[output]}, {episodes[output]} times" for output in first_seen]

    # gate monitor
    if gates and not errors:
        if watched != set(MACROS):
            missing = sorted(set(MACROS) - watched)
            extra = sorted(watched - set(MACROS))
            errors.append(f"gate monitor watched {len(watched)} of the {len(MACROS)} macros"
                          + (f", not {', '.join(missing)}" if missing else "")
                          + (f", and also {', '.join(extra)}" if extra else ""))
        if gate_end is None:
            errors.append("gate monitor did not report its end")
        elif gate_end != done_edge:
            errors.append(f"gate monitor ended at clk edge {gate_end}, the sequence at {done_edge}")
        unknown.extend(judge_gates(gate_lines))
    return {"name": name, "log": log, "unknown": unknown, "notes": notes, "errors": errors, "seconds": elapsed}


def simulator_errors(log):
    lines = [line.strip() for line in log.read_text().splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    return lines[:3]


def judge_gates(gate_lines):
    """Unknown gate enables and macro clock pins from their judged edge on.

    Both levels of clk are sampled, so sample (edge, level) has the index
    2 * edge when high and 2 * edge + 1 when low. A signal is unknown from
    its UNKNOWN line up to the sample before its KNOWN line.
    """
    start = {"enable": 2 * ENABLE_KNOWN_EDGE, "clock": 2 * ENABLE_KNOWN_EDGE + 1}
    since = {}
    first_seen = {}
    episodes = {}

    def count(key, began, step, known):
        first = max(began, start[key[1]])
        if known is not None and first >= known:
            return
        first_seen.setdefault(key, f"clk edge {first // 2} ({'low' if first % 2 else 'high'}, {step})")
        episodes[key] = episodes.get(key, 0) + 1

    for kind, macro, signal, edge, level, step in gate_lines:
        key = (macro, signal)
        index = 2 * int(edge) + (level == "low")
        if kind == "UNKNOWN":
            since[key] = (index, step)
        elif key in since:
            count(key, *since.pop(key), index)
    for key, (began, step) in since.items():
        count(key, began, step, None)
    return [f"{macro} {signal} from {where}, {episodes[(macro, signal)]} times"
            for (macro, signal), where in first_seen.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist to run beside the RTL (repeatable)")
    parser.add_argument("--rtl", type=Path, action="append",
                        help="RTL files in place of rtl/*.sv (for the check's own bad inputs)")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {files} and {top}, as the make include gives it")
    parser.add_argument("--out", type=Path, required=True, help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--ports-only", action="store_true",
                        help="leave out the gate monitor (for stand-in tops that have no SRAM macros)")
    args = parser.parse_args()
    gates = not args.ports_only
    monitor = [GATE_MONITOR] if gates else []

    runs = []
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        flat_names = args.out / "flat_names.sv"
        flat_names.write_text("`define FOUR_STATE_FLAT\n")
        models = sorted((ROOT / "tb/models").glob("*.sv"))
        rtl = args.rtl or rtl_files()
        rtl_cells = args.out / "rtl_cells.v"
        cell_models.write_models(rtl, rtl_cells)
        runs.append(("rtl", [rtl_cells, *rtl, *models, BENCH, *monitor]))

        for index, netlist in enumerate(args.netlist):
            if not netlist.is_file():
                raise CheckError(f"netlist {netlist} not found")
            cells = args.out / f"netlist{index}_cells.v"
            cell_models.write_models([netlist], cells)
            missing = missing_instances(netlist) if gates else []
            if missing:
                raise CheckError(f"netlist {netlist} has no instance {missing[0]}"
                                 + (f" and {len(missing) - 1} more of the gates and macros" if len(missing) > 1 else ""))
            runs.append((f"netlist{index}", [cells, netlist, *models, BENCH, flat_names, *monitor]))
    except (CheckError, cell_models.ModelError) as error:
        print(f"four_state_check: FAIL {error}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(args.sim, *run, "four_state_tb", args.out, gates), runs))

    # verdict
    failed = False
    for result, netlist in zip(results, [None, *args.netlist]):
        label = "RTL" if netlist is None else str(netlist)
        clean = not result["unknown"] and not result["errors"]
        print(f"four_state_check: {label}  {result['seconds']:5.1f} s  {'clean' if clean else 'FAIL'}")
        for item in result["unknown"][:12]:
            print(f"      unknown: {item}")
        if len(result["unknown"]) > 12:
            print(f"      ... {len(result['unknown']) - 12} more in {result['log']}")
        for item in result["notes"]:
            print(f"      let off: {item}")
        for item in result["errors"]:
            print(f"      error: {item}")
        if not clean:
            failed = True

    if failed:
        print("four_state_check: FAIL")
        return 1
    print("four_state_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
