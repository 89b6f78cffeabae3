#!/usr/bin/env python3
"""Register writes met by an AHB reset, with per-bit delays on the request and payload into clk."""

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
sys.path.insert(0, str(ROOT / "model"))
import psb_model  # noqa: E402

BENCH = ROOT / "tb/crossing/crossing_tb.sv"
DELAY = ROOT / "tb/crossing/crossing_delay.sv"
TIME_LIMIT_S = 300
DELAYED = {"xreq": "", "xaddr": "[13:2] ", "xwrite": "", "xwdata": "[31:0] "}
WIDTHS = {"xreq": 1, "xaddr": 12, "xwrite": 1, "xwdata": 32}
REPORTED = 20

# the bench's accesses: writes to STA_REQ, to station 11's AGREE and to STATUS, and a read of STATUS,
# and in the init sweep the two global writes
ACCESSES = {
    "access": {(0x01C, True), (0x2160, True), (0x00C, False), (0x00C, True)},
    "init": {(0x01C, True), (0x00C, True)},
}

# The judge leaves out SCHED [9:0] and [11] and all of WAKEPOS. The calendar
# engine sets them after an enable, for the slot chain that the station joins
# and the place of its wake, and no write names them. The enable itself is
# judged by SCHED.ENABLED.
SCHED_KEPT = psb_model.SCHED_ENABLED

LINE = {
    "TRANSPORT": re.compile(r"delay (\d+) pulse (\d+) rise (-?\d+) fall (-?\d+)$"),
    "WRITE": re.compile(r"([0-9a-f]{4}) ([0-9a-f]{8}) (\w+)$"),
    "ENQUEUE": re.compile(r"(\d+) (\d+)$"),
    "LATE_ARM": re.compile(r"(\d+)$"),
    "READ": re.compile(r"(\w+) ([0-9a-f]{4}) ([0-9a-fxz]{8}) (\w+)$"),
    "STEP": re.compile(r"(\d+) (access|init) period (\d+) phase (\d+) draw (\d+) cycle (-?\d+) seed (\d+) "
                       r"(write|read) ([0-9a-f]{4}) data ([0-9a-f]{8})$"),
    "RESULT": re.compile(r"(\d+) (\w+) ([0-9a-fxz]{8}) edges (\d+) phase (\d+) reset edge (-?\d+)$"),
    "DONE": re.compile(r"(\d+) steps$"),
    "ERROR": re.compile(r"(.*)$"),
}


class CheckError(Exception):
    pass


def kept_bits(address):
    if address & psb_model.STATION_BASE:
        offset = address & 0x1C
        if offset == psb_model.SCHED:
            return SCHED_KEPT
        if offset == psb_model.WAKEPOS:
            return 0
    return 0xFFFF_FFFF


def rtl_files():
    package = ROOT / "rtl/psb_pkg.sv"
    if not package.is_file():
        raise CheckError(f"{package} not found")
    return [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)


def delayed_top(source, out):
    """A copy of the top in which u_regs takes the request and payload through crossing_delay."""
    text = source.read_text()
    instances = list(re.finditer(r"^  psb_core_regs\b.*?^  \);\n", text, re.MULTILINE | re.DOTALL))
    if len(instances) != 1:
        raise CheckError(f"{source}: found {len(instances)} instances of psb_core_regs, not 1")
    instance = instances[0].group(0)
    for name in DELAYED:
        port = re.compile(rf"(\.{name}\s*)\({name}\)")
        if len(port.findall(instance)) != 1:
            raise CheckError(f"{source}: u_regs does not take {name} by name")
        instance = port.sub(rf"\g<1>({name}_delayed)", instance)

    lines = ["  // Written by scripts/crossing_check.py: per-bit delays into the register block"]
    lines += [f"  logic {DELAYED[name]}{name}_delayed;" for name in DELAYED]
    for name in DELAYED:
        lines += ["", f"  crossing_delay #(.WIDTH ({WIDTHS[name]})) u_delay_{name} (",
                  f"    .d ({name}),", f"    .q ({name}_delayed)", "  );"]
    lines.append("\n")
    text = text[:instances[0].start()] + "\n".join(lines) + instance + text[instances[0].end():]
    out.write_text(text)


def simulate(sim, run, folder):
    name, files, plusargs = run
    file_list = folder / f"{name}.f"
    file_list.write_text("".join(f"{Path(item).resolve()}\n" for item in files))
    command = shlex.split(sim.format(files=file_list, top="crossing_tb")) + plusargs
    log = folder / f"{name}.log"
    started = time.time()
    with log.open("w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {TIME_LIMIT_S} s"
        except OSError as error:
            status = f"no simulator ({error})"
    return name, log, status, time.time() - started


def hex_word(value):
    return f"0x{value:08x}"


def word_label(address):
    return f"{psb_model.word_name(address)} (0x{address:04x})"


class Judge:
    """Follows the register words through one run's log and lists every fault."""

    def __init__(self, name, sweep):
        self.name = name
        self.sweep = sweep
        self.words = psb_model.reset_words()
        self.faults = []
        self.steps = []
        self.step = None
        self.reads = {}
        self.final = {}
        self.done = None
        self.transport = None
        self.late_arm = False

    def fault(self, text):
        self.faults.append(text)

    def compare(self, address, value, expected, where):
        kept = kept_bits(address)
        if (value & kept) != (expected & kept):
            self.fault(f"{word_label(address)} reads {hex_word(value)} {where}, expected "
                       f"{hex_word(expected)} under mask {hex_word(kept)}")

    def read(self, tag, address, text, result):
        if result != "OKAY" or not re.fullmatch(r"[0-9a-f]{8}", text):
            self.fault(f"read of {word_label(address)} ({tag}) gave {text}, {result}")
            return
        value = int(text, 16)
        if tag == "setup":
            self.compare(address, value, self.words[address], "after the setup")
        elif tag == "final":
            self.final[address] = value
        elif self.step is not None and tag == self.step["number"]:
            self.reads[address] = value
        else:
            self.fault(f"read tagged {tag} outside its step")

    def close_step(self):
        if self.step is None:
            return
        step = self.step
        self.step = None
        address, data = step["target"], step["data"]
        if step["result"] is None:
            self.fault(f"{access(step)} gave no result {describe(step)}")
            return
        if step["result"] not in ("OKAY", "ABORTED"):
            self.fault(f"{access(step)} answered {step['result']} {describe(step)}")
        if not step["write"] and step["result"] == "OKAY":
            self.compare(address, int(step["rdata"], 16), self.words[address], f"in the read {describe(step)}")
        if not self.reads:
            self.fault(f"no words read after the {access(step)} {describe(step)}")
            return
        outcomes = psb_model.access_at_ahb_reset(self.words, step["write"], address, data,
                                                 answered=step["result"] == "OKAY")
        for outcome in outcomes:
            if all((value ^ outcome[word]) & kept_bits(word) == 0 for word, value in self.reads.items()):
                self.words = outcome
                return

        # Name the words that match no allowed outcome.
        untouched = self.words
        written = psb_model.register_write(self.words, address, data) if step["write"] else untouched
        named = False
        for word, value in self.reads.items():
            kept = kept_bits(word)
            if (value ^ untouched[word]) & kept == 0:
                continue
            if step["result"] != "OKAY" and (value ^ written[word]) & kept == 0:
                continue
            named = True
            if word == address:
                change = f"left {word_label(word)} at {hex_word(value)}, neither {hex_word(untouched[word])} " \
                         f"nor the write's {hex_word(written[word])}"
            else:
                change = f"changed {word_label(word)} from {hex_word(untouched[word])} to {hex_word(value)}"
            self.fault(f"{access(step)} {change} {describe(step)}")
        if not named:
            self.fault(f"{access(step)} was done only in part {describe(step)}")
        # Carry on from what was read, so that one fault is not reported again at every step.
        for word, value in self.reads.items():
            self.words[word] = (self.words[word] & ~kept_bits(word)) | (value & kept_bits(word))

    def take(self, kind, match):
        # A step's reads follow its STEP and RESULT lines, and any other line ends it.
        if kind not in ("READ", "RESULT") or (kind == "READ" and match.group(1) == "final"):
            self.close_step()
        if kind == "TRANSPORT":
            self.transport = tuple(int(field) for field in match.groups())
        elif kind == "WRITE":
            address, data, result = int(match.group(1), 16), int(match.group(2), 16), match.group(3)
            if result != "OKAY":
                self.fault(f"setup write of {hex_word(data)} to {word_label(address)} answered {result}")
            self.words = psb_model.register_write(self.words, address, data)
        elif kind == "ENQUEUE":
            self.words = psb_model.enqueue_words(self.words, int(match.group(1)), 0, int(match.group(2)))
        elif kind == "LATE_ARM":
            # The setup's single SP arms late, and its station is disabled once it is armed.
            self.words[psb_model.REG_STATUS] |= psb_model.STATUS_LATE_ARM
            sched = psb_model.station_word(int(match.group(1)), psb_model.SCHED)
            self.words[sched] &= ~psb_model.SCHED_ENABLED
            self.late_arm = True
        elif kind == "STEP":
            fields = match.groups()
            self.step = {"number": fields[0], "sweep": fields[1], "period": int(fields[2]), "phase": int(fields[3]),
                         "draw": int(fields[4]), "cycle": int(fields[5]), "seed": int(fields[6]),
                         "write": fields[7] == "write", "target": int(fields[8], 16), "data": int(fields[9], 16),
                         "result": None}
            self.reads = {}
            self.steps.append(self.step)
            if self.step["sweep"] != self.sweep:
                self.fault(f"step {fields[0]} belongs to the {fields[1]} sweep in a run of the {self.sweep} sweep")
            # Each step of the init sweep begins with a core reset.
            if self.step["sweep"] == "init":
                self.words = psb_model.reset_words()
        elif kind == "RESULT":
            if self.step is None or match.group(1) != self.step["number"]:
                self.fault(f"result of step {match.group(1)} outside its step")
            else:
                self.step["result"], self.step["rdata"] = match.group(2), match.group(3)
                placed = int(match.group(5)), int(match.group(6))
                if placed != (self.step["phase"], self.step["cycle"]):
                    if self.step["sweep"] == "init":
                        came = f"the AHB reset's first hclk edge came at init_done's rise {placed[1]:+d} clk cycles " \
                               f"+ {placed[0]} ps"
                    else:
                        came = f"the address phase came at hclk phase {placed[0]} ps and the reset at edge {placed[1]}"
                    self.fault(f"{came}, where the step asked for {describe(self.step)}")
        elif kind == "READ":
            tag = match.group(1)
            self.read(tag, int(match.group(2), 16), match.group(3), match.group(4))
        elif kind == "DONE":
            self.done = int(match.group(1))
        elif kind == "ERROR":
            self.fault(f"bench: {match.group(1)}")

    def finish(self):
        self.close_step()
        if self.transport is None:
            self.fault("the transport probe did not report")
        else:
            delay, pulse, rise, fall = self.transport
            if pulse >= delay or (rise, fall) != (delay, delay + pulse):
                self.fault(f"a {pulse} ps pulse through a {delay} ps delay rose at {rise} ps and fell at "
                           f"{fall} ps, so the simulator does not keep transport delays")
        if self.sweep == "access" and not self.late_arm:
            self.fault("the setup did not report its late arm")
        if self.done is None:
            self.fault("the run did not finish")
        elif self.done != len(self.steps) or self.done == 0:
            self.fault(f"the bench counted {self.done} steps, the log holds {len(self.steps)}")
        addresses = psb_model.word_addresses()
        missing = [address for address in addresses if address not in self.final]
        if self.done is not None and missing:
            self.fault(f"the final read left out {len(missing)} words, such as {word_label(missing[0])}")
        for address in addresses:
            if address in self.final:
                self.compare(address, self.final[address], self.words[address], "at the final read")


def access(step):
    if step["write"]:
        return f"write of {hex_word(step['data'])} to {word_label(step['target'])}"
    return f"read of {word_label(step['target'])}"


def describe(step):
    if step["sweep"] == "init":
        return (f"(clk {step['period']} ps, AHB reset's first hclk edge at init_done's rise {step['cycle']:+d} clk "
                f"cycles + {step['phase']} ps, delay seed {step['seed']})")
    return (f"(clk {step['period']} ps, hclk phase {step['phase']} ps, reset at hclk edge {step['cycle']} "
            f"of the access, delay seed {step['seed']})")


def judge_log(name, sweep, log, status):
    judge = Judge(name, sweep)
    unknown = []
    messages = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("CROSSING "):
            kind, _, rest = line[len("CROSSING "):].partition(" ")
            match = LINE[kind].match(rest) if kind in LINE else None
            if match is None:
                unknown.append(line)
                continue
            judge.take(kind, match)
        elif re.search(r"\b(error|assert\w*|fatal)\b", line, re.IGNORECASE):
            messages.append({"text": line.strip(), "step": judge.steps[-1] if judge.steps else None, "scope": None})
        elif messages and messages[-1]["scope"] is None and "crossing_tb.dut." in line:
            messages[-1]["scope"] = re.search(r"crossing_tb\.dut\.([\w.\[\]]+)", line).group(1)
        elif line.strip():
            unknown.append(line)

    # A message in a step follows its STEP line, and an assertion names its scope on the next line.
    # Each kind is reported once, with the number of steps that gave it.
    judge.finish()
    kinds = {}
    for message in messages:
        what = message["scope"] or message["text"]
        if "assert" in message["text"].lower() and message["scope"]:
            what = f"assertion {message['scope']}"
        kinds.setdefault(what, []).append(message["step"])
    for what, steps in kinds.items():
        first = steps[0]
        where = f"after the {access(first)} {describe(first)}" if first else "in the setup"
        count = len({step["number"] for step in steps if step})
        judge.fault(f"simulator: {what} failed {len(steps)} times in {count} steps, first {where}")
    for line in unknown[:3]:
        judge.fault(f"line not understood: {line}")
    if status != 0:
        judge.fault(f"the simulator ended with {status}")
    return judge


def coverage(judges, sweeps, periods, phases, draws, init_cycles):
    """Every access is swept at every period, phase and draw: in the access sweep from the first
    reset cycle to one after the access had ended, in the init sweep over every cycle asked for."""
    lives = {}
    for judge in judges:
        for step in judge.steps:
            lives.setdefault((step["sweep"], step["period"], step["phase"], step["target"], step["write"],
                              step["draw"]), []).append(step)
    faults = []
    for (sweep, period, phase, target, write, draw), steps in sorted(lives.items()):
        cycles = [step["cycle"] for step in steps]
        if sweep == "init":
            complete = cycles == list(range(init_cycles[0], init_cycles[1] + 1))
        else:
            complete = cycles == list(range(1, len(cycles) + 1)) and steps[-1]["result"] != "ABORTED"
        if not complete:
            faults.append(f"the {sweep} sweep of the {access(steps[0])} at clk {period} ps, phase {phase} ps, "
                          f"draw {draw} ran reset cycles {cycles[0]} to {cycles[-1]} and ended {steps[-1]['result']}")
    wanted = {(sweep, period, (2 * index + 1) * period // (2 * phases), target, write, draw)
              for sweep in sweeps for period in periods for index in range(phases)
              for target, write in ACCESSES[sweep] for draw in range(draws)}
    if set(lives) != wanted:
        missing = sorted(wanted - set(lives))
        faults.append(f"{len(missing)} sweeps are missing, such as the {missing[0][0]} sweep at clk {missing[0][1]} ps, "
                      f"phase {missing[0][2]} ps at {word_label(missing[0][3])}" if missing
                      else f"{len(set(lives) - wanted)} sweeps were not asked for")
    return lives, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, nargs="+", help="RTL files in place of rtl/*.sv")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {files} and {top}, as the make include gives it")
    parser.add_argument("--out", type=Path, required=True, help="scratch folder")
    parser.add_argument("--periods", type=int, nargs="+", default=[1111, 1250], help="clk periods in ps")
    parser.add_argument("--phases", type=int, default=16, help="hclk phases across one clk period")
    parser.add_argument("--runs", type=int, default=4, help="simulations per clk period, each with part of the phases")
    parser.add_argument("--draws", type=int, default=8, help="delay draws for each phase and reset cycle")
    parser.add_argument("--sweeps", nargs="+", choices=["access", "init"], default=["access", "init"],
                        help="access: the reset at every hclk edge of an access; init: a write that waits for "
                             "init_done after a core reset, the reset around init_done's rise")
    parser.add_argument("--init-cycles", type=int, nargs=2, default=[-3, 2], metavar=("FIRST", "LAST"),
                        help="clk cycles of the AHB reset's first edge against init_done's rise")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        rtl = args.rtl or rtl_files()
        tops = [path for path in rtl if path.name == "gunnison_psb.sv"]
        if len(tops) != 1:
            raise CheckError(f"the RTL list holds {len(tops)} copies of gunnison_psb.sv, not 1")
        for path in [*rtl, BENCH, DELAY]:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        top = args.out / "gunnison_psb.sv"
        delayed_top(tops[0], top)
        cells = args.out / "cells.v"
        cell_models.write_models(rtl, cells)
        models = sorted((ROOT / "tb/models").glob("*.sv"))
        files = [cells, *[top if path in tops else path for path in rtl], *models, DELAY, BENCH]
    except (CheckError, cell_models.ModelError) as error:
        print(f"crossing_check: FAIL {error}")
        return 1

    for old in [*args.out.glob("clk*.log"), *args.out.glob("clk*.faults")]:
        old.unlink()
    runs = []
    sweeps = {}
    for sweep in dict.fromkeys(args.sweeps):
        for period in args.periods:
            for part in range(args.runs):
                first = part * args.phases // args.runs
                last = (part + 1) * args.phases // args.runs - 1
                if first > last:
                    continue
                name = f"clk{period}_{sweep}_phases{first}to{last}"
                sweeps[name] = sweep
                runs.append((name, files,
                             [f"+sweep={sweep}", f"+period_ps={period}", f"+phases={args.phases}",
                              f"+phase_first={first}", f"+phase_last={last}", f"+draws={args.draws}",
                              f"+init_first={args.init_cycles[0]}", f"+init_last={args.init_cycles[1]}",
                              f"+seed={args.seed}"]))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(args.sim, run, args.out), runs))

    # verdict
    judges = []
    failed = False
    for name, log, status, seconds in results:
        judge = judge_log(name, sweeps[name], log, status)
        judges.append(judge)
        listing = args.out / f"{name}.faults"
        listing.write_text("".join(f"FAIL {fault}\n" for fault in judge.faults))
        print(f"crossing_check: {name}  {seconds:5.1f} s  {len(judge.steps)} steps  "
              f"{'clean' if not judge.faults else f'{len(judge.faults)} faults'}")
        for fault in judge.faults[:REPORTED]:
            print(f"crossing_check: FAIL {fault}")
        if len(judge.faults) > REPORTED:
            print(f"crossing_check: ... {len(judge.faults) - REPORTED} more in {listing}")
        failed |= bool(judge.faults)
    lives, faults = coverage(judges, args.sweeps, args.periods, args.phases, args.draws, args.init_cycles)
    for fault in faults:
        print(f"crossing_check: FAIL {fault}")
    failed |= bool(faults)

    steps = sum(len(judge.steps) for judge in judges)
    print(f"crossing_check: {steps} steps, {len(lives)} accesses swept in the {' and '.join(args.sweeps)} sweeps, "
          f"clk {' and '.join(map(str, args.periods))} ps, {args.phases} hclk phases, {args.draws} delay draws, "
          f"{time.time() - started:.0f} s")
    if failed or steps == 0:
        print("crossing_check: FAIL")
        return 1
    print("crossing_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
