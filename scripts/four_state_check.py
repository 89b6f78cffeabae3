#!/usr/bin/env python3
"""Four-state run of the RTL and of a netlist after reset: no control output may be unknown."""

import argparse
import itertools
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
TIME_LIMIT_S = 100

# The AHB slave's reset branch clears early and early_held only over two
# edges, and holds hreadyout while early is set. From any 0/1 start the three
# settle within two edges of hresetn, but four-state simulation keeps them
# unknown through the whole reset. The netlist is therefore run once from each
# of their eight start values, and every run must be clean.
START_REGISTERS = ["u_ahb.early", "u_ahb.early_held", "u_ahb.hreadyout"]


class CheckError(Exception):
    pass


def rtl_files():
    package = ROOT / "rtl/psb_pkg.sv"
    if not package.is_file():
        raise CheckError(f"{package} not found")
    return [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)


def register_instances(netlist_text, names):
    """Netlist instance of each register, found by its synthesized name."""
    instances = []
    for name in names:
        pattern = re.compile(r"^\s*\w+\s+\\(" + re.escape(name) + r"\$\S*)\s+\(", re.MULTILINE)
        found = pattern.findall(netlist_text)
        if len(found) != 1:
            raise CheckError(f"register {name} found {len(found)} times in the netlist")
        instances.append(found[0])
    return instances


def start_value_module(instances, values, path):
    # The cell model keeps its state on int_fwire_IQN, the complement of the
    # register. It is forced across the first hclk edge, where hresetn is
    # already low, and released after it.
    lines = ["module four_state_start;", "  four_state_tb bench ();", "", "  initial begin", "    #0.05;"]
    for instance, value in zip(instances, values):
        lines.append(f"    force bench.dut.\\{instance} .int_fwire_IQN = 1'b{1 - value};")
    lines.append("    #1.25;")
    for instance in instances:
        lines.append(f"    release bench.dut.\\{instance} .int_fwire_IQN;")
    lines += ["  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(sim, name, files, top, folder):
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
    return judge(name, log, status, time.time() - started)


def judge(name, log, status, elapsed):
    first_seen = {}
    episodes = {}
    errors = []
    done = False
    for line in log.read_text().splitlines():
        if line.startswith("FOUR_STATE UNKNOWN"):
            match = re.match(r"FOUR_STATE UNKNOWN (\w+) edge (\d+) time \S+ step (\w+) output (.+)$", line)
            if not match:
                errors.append(f"line not understood: {line}")
            else:
                output = match.group(4)
                if output not in first_seen:
                    first_seen[output] = f"{match.group(1)} edge {match.group(2)} ({match.group(3)})"
                    episodes[output] = 0
                episodes[output] += 1
        elif line.startswith("FOUR_STATE ERROR"):
            errors.append(line[len("FOUR_STATE ERROR "):])
        elif line.startswith("FOUR_STATE DONE"):
            done = True
    if status != 0:
        errors.append(f"simulator ended with {status}")
    if not done and not errors:
        errors.append("the sequence did not finish")
    unknown = [f"{output} from {first_seen[output]}, {episodes[output]} times" for output in first_seen]
    return {"name": name, "log": log, "unknown": unknown, "errors": errors, "seconds": elapsed}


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
    args = parser.parse_args()

    runs = []
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        models = sorted((ROOT / "tb/models").glob("*.sv"))
        rtl = args.rtl or rtl_files()
        rtl_cells = args.out / "rtl_cells.v"
        cell_models.write_models(rtl, rtl_cells)
        runs.append(("rtl", [rtl_cells, *rtl, *models, BENCH], "four_state_tb"))

        for index, netlist in enumerate(args.netlist):
            if not netlist.is_file():
                raise CheckError(f"netlist {netlist} not found")
            cells = args.out / f"netlist{index}_cells.v"
            cell_models.write_models([netlist], cells)
            files = [cells, netlist, *models, BENCH]
            instances = register_instances(netlist.read_text(), START_REGISTERS)
            runs.append((f"netlist{index}_unknown_start", files, "four_state_tb"))
            for values in itertools.product((0, 1), repeat=len(instances)):
                tag = "".join(str(value) for value in values)
                probe = args.out / f"netlist{index}_start_{tag}.sv"
                start_value_module(instances, values, probe)
                runs.append((f"netlist{index}_start_{tag}", [*files, probe], "four_state_start"))
    except (CheckError, cell_models.ModelError) as error:
        print(f"four_state_check: FAIL {error}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(args.sim, run[0], run[1], run[2], args.out), runs))

    # verdict
    # The run from unknown start values is reported, not judged, because of
    # the registers above. Every other run must be clean.
    failed = False
    for number, netlist in enumerate([None, *args.netlist]):
        label = "RTL" if netlist is None else str(netlist)
        print(f"four_state_check: {label}")
        prefix = "rtl" if netlist is None else f"netlist{number - 1}"
        for result in results:
            if result["name"] != prefix and not result["name"].startswith(prefix + "_"):
                continue
            judged = not result["name"].endswith("_unknown_start")
            clean = not result["unknown"] and not result["errors"]
            verdict = "clean" if clean else ("FAIL" if judged else "unknown outputs, not judged")
            print(f"  {result['name']:<26} {result['seconds']:5.1f} s  {verdict}")
            for item in result["unknown"][:12]:
                print(f"      unknown: {item}")
            if len(result["unknown"]) > 12:
                print(f"      ... {len(result['unknown']) - 12} more in {result['log']}")
            for item in result["errors"]:
                print(f"      error: {item}")
            if judged and not clean:
                failed = True

    if failed:
        print("four_state_check: FAIL")
        return 1
    print("four_state_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
