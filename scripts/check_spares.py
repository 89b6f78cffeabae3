#!/usr/bin/env python3
"""Hold the final layout's spare cells to the specification (Spare cells).

Reads the final DEF and the kit's cell LEFs. Reports the count of each kind,
every spare's tie-offs and the largest distance from a standard-cell row to
the nearest spare of each kind, and fails on any departure from the
specification's figures. Spares that a metal-only change description names
(--eco) are held to the change in place of the tie-off rules.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "spare_"
ISLANDS = 24
# kind: (master, count)
MIX = {
    "sdfh": ("SDFHx1_ASAP7_75t_R", 48),
    "ao32": ("AO32x1_ASAP7_75t_R", 48),
    "nand2": ("NAND2x1_ASAP7_75t_R", 48),
    "nor2": ("NOR2x1_ASAP7_75t_R", 48),
    "inv": ("INVx1_ASAP7_75t_R", 72),
    "xor2": ("XOR2x2_ASAP7_75t_R", 24),
    "xnor2": ("XNOR2x2_ASAP7_75t_R", 24),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 24),
    "oai22": ("OAI22x1_ASAP7_75t_R", 24),
    "buf": ("BUFx2_ASAP7_75t_R", 24),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 24),
    "tielo": ("TIELOx1_ASAP7_75t_R", 48),
}
# Largest distance in um from any point of a standard-cell row to the
# centre of the nearest spare of a kind
MAX_DISTANCE = 30.0
ROW_STEP = 1.0
TIE_MASTERS = {"TIELOx1_ASAP7_75t_R"}
CLOCK_PIN = "CLK"


class Failure(Exception):
    pass


def read_lef(paths, wanted):
    """Size and pin directions of the wanted masters."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                pin = None
                name = words[1] if words[1] in wanted else None
                if name:
                    masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] != "INOUT":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    missing = sorted(set(wanted) - set(masters))
    if missing:
        raise Failure(f"no LEF for {', '.join(missing)}")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    rows = []
    components = {}
    nets = {}
    special = set()
    section = None
    text = Path(path).read_text()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        # a section's END shares the statement that follows it
        while len(words) >= 2 and words[0] == "END" and words[1] != "DESIGN":
            if words[1] == section:
                section = None
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if head == "UNITS" and section is None:
            units = int(words[3])
        elif head == "ROW" and section is None:
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
            section = head
        elif section == "COMPONENTS" and head == "-":
            name, master = unescape(words[1]), words[2]
            status = None
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    status = word
                    location = (int(words[index + 2]), int(words[index + 3]))
            components[name] = (master, status, location)
        elif section in ("NETS", "SPECIALNETS") and head == "-":
            name = unescape(words[1])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets[name] = [(unescape(inst), pin) for inst, pin in pins if inst != "*"]
            if section == "SPECIALNETS" or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                special.add(name)
    if units is None or not rows or not components:
        raise Failure(f"{path}: no UNITS, ROW or COMPONENTS")
    return units, rows, components, nets, special


def kind_of(name):
    match = re.fullmatch(rf"{PREFIX}(c\d+r\d+)_([a-z0-9]+)_\w+", name)
    if not match:
        return None, None
    return match.group(1), match.group(2)


def read_changes(paths):
    """Pins named by the change descriptions: (instance, pin) -> (line, reference, net)."""
    named = {}
    problems = []
    for path in paths:
        seen = set()
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path} line {number}"
            verb = words[0]
            if verb not in ("connect", "reconnect"):
                problems.append(f"{where}: '{verb}' is neither connect nor reconnect")
                continue
            inst, _, pin = words[1].rpartition("/") if len(words) > 1 else ("", "", "")
            if len(words) != 4 or words[2] not in ("net", "new") or not inst or not pin:
                problems.append(f"{where}: expected '{verb} CELL/PIN net NAME' or '{verb} CELL/PIN new NAME'")
                continue
            inst = unescape(inst)
            if verb == "connect" and not inst.startswith(PREFIX):
                problems.append(f"{where}: connect names {inst}, which is not a spare cell")
                continue
            if (inst, pin) in seen:
                problems.append(f"{where}: {inst}/{pin} is named twice")
                continue
            seen.add((inst, pin))
            # a later description holds over an earlier one
            named[(inst, pin)] = (where, f"{words[2]} {unescape(words[3])}", unescape(words[3]))
    return named, problems


def change_fault(pin_path, net, loads, output, named, tie_nets, special):
    """Why a pin that a description names is not wired as it says, or None."""
    where, reference, expected = named
    if net is None:
        return f"{pin_path} is on no net, where {where} connects it to {reference}"
    if net in tie_nets:
        return f"{pin_path} is still on the tie-off {net}, where {where} connects it to {reference}"
    if net in special:
        return f"{pin_path} is on the rail {net}, where {where} connects it to {reference}"
    if net != expected:
        return f"{pin_path} is on {net}, where {where} connects it to {reference}"
    if output and not loads:
        return f"{pin_path} drives no pin, where {where} connects it to {reference}"
    return None


def clock_driven(net, name, nets, components):
    return any(inst != name and components.get(inst, ("",))[0].startswith("BUF") for inst, _ in nets[net])


def farthest_point(points, centres):
    """Largest distance from a point to its nearest centre, and that point."""
    worst = 0.0
    worst_point = None
    for px, py in points:
        nearest = min((px - cx) ** 2 + (py - cy) ** 2 for cx, cy in centres)
        if worst_point is None or nearest > worst:
            worst, worst_point = nearest, (px, py)
    return math.sqrt(worst), worst_point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--kit", type=Path, required=True, help="generated kit folder (kit.json)")
    parser.add_argument("--eco", type=Path, action="append", default=[],
                        help="change description whose named spares are used (may be repeated)")
    args = parser.parse_args()
    eco = bool(args.eco)

    failures = []
    try:
        kit = json.loads((args.kit / "kit.json").read_text())
        units, rows, components, nets, special = read_def(args.def_path)
        masters = read_lef(kit["cell_lefs"], {master for master, _ in MIX.values()})
        named, problems = read_changes(args.eco)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_spares: FAIL {error}")
        return 1
    if eco and not named and not problems:
        problems.append(f"{', '.join(map(str, args.eco))} names no pin")

    # pin -> net, and each net's pins
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
    by_kind = defaultdict(list)
    islands = set()
    for name, (master, status, location) in sorted(spares.items()):
        island, kind = kind_of(name)
        if kind not in MIX:
            failures.append(f"{name}: not a spare of the specification's mix")
            continue
        if master != MIX[kind][0]:
            failures.append(f"{name}: {master}, where the mix has {MIX[kind][0]}")
            continue
        if status != "FIXED":
            failures.append(f"{name}: {status or 'unplaced'}, not fixed")
        islands.add(island)
        by_kind[kind].append(name)
    in_mix = {name for kind in MIX for name in by_kind[kind]}

    # Spares that the change uses
    used = set()
    change_failures = [f"change description {problem}" for problem in problems]
    for (inst, pin), (where, reference, expected) in sorted(named.items()):
        if inst in in_mix:
            if pin not in masters[spares[inst][0]]["pins"]:
                change_failures.append(f"{where} names {inst}/{pin}, and {spares[inst][0]} has no signal pin {pin}")
            else:
                used.add(inst)
        elif inst.startswith(PREFIX):
            change_failures.append(f"{where} names {inst}, which is no spare of the layout")
        elif inst not in components:
            change_failures.append(f"{where} names {inst}, which is no cell of the layout")
        else:
            net = pin_net.get((inst, pin))
            fault = change_fault(f"{inst}/{pin}", net, [], False, named[(inst, pin)], {}, special)
            if fault:
                change_failures.append(fault)

    # Tie-offs: every input on a net that a spare TIELO drives, or a flop's
    # clock on the tree; every output unloaded
    pin_failures = []
    tie_nets = {}
    for name in by_kind["tielo"]:
        if (name, "L") in named:
            continue
        net = pin_net.get((name, "L"))
        if net is None:
            pin_failures.append(f"{name}: output L on no net")
        else:
            tie_nets[net] = name
    listing = []
    dirty = set()
    for kind, (master, _) in MIX.items():
        for name in by_kind[kind]:
            ties = []
            outputs = []
            for pin, direction in sorted(masters[master]["pins"].items()):
                net = pin_net.get((name, pin))
                loads = [entry for entry in nets.get(net, []) if entry != (name, pin)]
                faults = []
                if (name, pin) in named:
                    fault = change_fault(f"{name}/{pin}", net, loads, direction == "OUTPUT",
                                         named[(name, pin)], tie_nets, special)
                    if fault:
                        pin_failures.append(fault)
                    elif kind == "sdfh" and pin == CLOCK_PIN and not clock_driven(net, name, nets, components):
                        pin_failures.append(f"{name}/{pin} is on {net}, which no clock buffer drives")
                    if direction == "OUTPUT":
                        outputs.append(f"{pin} drives {len(loads)} pins (named)")
                    else:
                        ties.append(f"{pin} -> {net or 'no net'} (named)")
                    continue
                if direction == "OUTPUT":
                    if kind in ("tielo",):
                        outputs.append(f"{pin} ties {len(loads)} pins")
                        continue
                    if loads:
                        faults.append(f"{name}/{pin} drives {len(loads)} pins, a spare's output must be unloaded")
                    outputs.append(f"{pin} open" if not loads else f"{pin} LOADED")
                elif net is None:
                    faults.append(f"{name}/{pin} is on no net")
                    ties.append(f"{pin} open")
                elif net in special:
                    faults.append(f"{name}/{pin} is on the rail {net}, not behind a tie cell")
                    ties.append(f"{pin} -> rail {net}")
                elif kind == "sdfh" and pin == CLOCK_PIN:
                    if not clock_driven(net, name, nets, components):
                        faults.append(f"{name}/{pin} is on {net}, which no clock buffer drives")
                    ties.append(f"{pin} -> clock {net}")
                elif net in tie_nets:
                    ties.append(f"{pin} -> {tie_nets[net]}")
                else:
                    faults.append(f"{name}/{pin} is on {net}, which no spare TIELO drives")
                    ties.append(f"{pin} -> {net}")
                if faults:
                    pin_failures.extend(faults)
                    dirty.add(name)
            mark = "used: " if name in used else ""
            listing.append(f"{name:28} {mark}{', '.join(ties) or '-'}; {', '.join(outputs)}")

    # A spare that the change does not name must still be a clean spare
    unused = in_mix - used - dirty
    if eco:
        for name in sorted(dirty - used):
            pin_failures.append(f"{name} is wired, but no change description names it")

    print(f"check_spares: {len(spares)} spare cells in {len(islands)} islands (specification {sum(c for _, c in MIX.values())} in {ISLANDS})")
    if len(islands) != ISLANDS:
        failures.append(f"{len(islands)} islands, the specification has {ISLANDS}")
    if eco:
        print("kind     master                  placed  specified  used  unused")
    else:
        print("kind     master                  count  specified")
    for kind, (master, count) in MIX.items():
        found = len(by_kind[kind])
        if eco:
            taken = sum(1 for name in by_kind[kind] if name in used)
            left = sum(1 for name in by_kind[kind] if name in unused)
            print(f"{kind:8} {master:23} {found:6}  {count:9}  {taken:4}  {left:6}")
            if left != count - taken:
                failures.append(f"{left} unused spare {kind} cells, the specification's {count} less {taken} used leaves {count - taken}")
        else:
            print(f"{kind:8} {master:23} {found:5}  {count:9}")
        if found != count:
            failures.append(f"{found} spare {kind} cells, the specification has {count}")
    failures.extend(change_failures)
    failures.extend(pin_failures)

    if eco:
        by_island = defaultdict(list)
        for name in used:
            island, kind = kind_of(name)
            by_island[island].append(name[len(f"{PREFIX}{island}_"):])
        print(f"\nused spares by island ({len(used)} named in {', '.join(map(str, args.eco))})")
        for island in sorted(by_island):
            print(f"{island:8} {len(by_island[island]):3}  {' '.join(sorted(by_island[island]))}")
        print("rules for the pins that a description names:")
        print("  skipped  input on the island's TIELO net, since the change moves the pin to its own net")
        print("  skipped  output unloaded, since the change gives the output its loads")
        print("  checked  the pin is on the net that its line names, and that net is no tie-off or rail")
        print("  checked  a named output drives at least one pin")
        print("  checked  a used flip-flop's CLK is on a net that a clock buffer drives, as for every spare")
        print("  kept     every rule on the pins that no line names, and on every unused spare")

    print("\nspare    tie-offs (pin -> tie cell), outputs")
    for line in listing:
        print(line)

    # Islands' extents
    extents = {}
    for name, (master, status, location) in spares.items():
        island, kind = kind_of(name)
        if kind not in MIX or location is None:
            continue
        width, height = masters[master]["size"]
        x0, y0 = location[0] / units, location[1] / units
        box = extents.get(island, (x0, y0, x0 + width, y0 + height))
        extents[island] = (min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + height))
    print("\nisland   lower left (um)      upper right (um)")
    for island, (x0, y0, x1, y1) in sorted(extents.items(), key=lambda item: (item[1][1], item[1][0])):
        print(f"{island:8} ({x0:7.3f}, {y0:7.3f})  ({x1:7.3f}, {y1:7.3f})")

    # Distance from the rows to the nearest spare of each kind
    # The limit holds for the spares as placed. Once a change uses an
    # island's only cell of a kind, the rows around it are farther from an
    # unused one, which is reported but not held to the limit.
    if spares:
        centres = defaultdict(list)
        unused_centres = defaultdict(list)
        for kind in MIX:
            for name in by_kind[kind]:
                master, _, location = spares[name]
                width, height = masters[master]["size"]
                if location is not None:
                    centre = (location[0] / units + width / 2, location[1] / units + height / 2)
                    centres[kind].append(centre)
                    if name in unused:
                        unused_centres[kind].append(centre)
        row_height = min(masters[m]["size"][1] for m, _ in MIX.values())
        points = []
        for x0, y, x1 in rows:
            x = x0 / units
            while x <= x1 / units:
                points.append((x, y / units + row_height / 2))
                x += ROW_STEP
        print(f"\nlargest distance from a row point to the nearest spare ({len(points)} points every {ROW_STEP} um)")
        if eco:
            print(f"kind     all spares, limit {MAX_DISTANCE} um       unused spares, reported only")
        for kind in MIX:
            if not centres[kind]:
                failures.append(f"no placed spare {kind}")
                continue
            worst, worst_point = farthest_point(points, centres[kind])
            figure = f"{worst:6.1f} um at ({worst_point[0]:.1f}, {worst_point[1]:.1f})"
            if eco and unused_centres[kind]:
                spare_worst, spare_point = farthest_point(points, unused_centres[kind])
                print(f"{kind:8} {figure:31} {spare_worst:6.1f} um at ({spare_point[0]:.1f}, {spare_point[1]:.1f})")
            elif eco:
                print(f"{kind:8} {figure:31} no unused spare left")
            else:
                print(f"{kind:8} {figure}")
            if worst > MAX_DISTANCE:
                failures.append(f"a row point lies {worst:.1f} um from the nearest spare {kind}, over {MAX_DISTANCE} um")
    else:
        failures.append("the layout has no spare cells")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_spares: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
