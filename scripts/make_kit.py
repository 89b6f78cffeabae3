#!/usr/bin/env python3
"""Build the ASAP7 set-up in build/kit from the installed platform, without the withdrawn 256x128 macro."""

import argparse
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
MACROS = ["fakeram_256x64", "fakeram7_256x32"]
FLAVOURS = ["R", "L", "SL"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SITE = "asap7sc7p5t"

# Liberty groups and their release dates, as the platform names them
LOGIC_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
SEQ_DATE = "220123"

# Flops, latches and clock gates come in RVT only.
SEQ_FLAVOUR = "R"


def copy_text(source, target, replace=None):
    text = source.read_text()
    for old, new in (replace or {}).items():
        text = text.replace(old, new)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return target


def copy_liberty(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    opener = gzip.open if source.name.endswith(".gz") else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)
    return target


def need(path):
    if not path.is_file():
        sys.exit(f"make_kit: missing {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    platform = args.platform.resolve()
    final = args.out.resolve()

    # Build beside the old kit and swap at the end, so that a run reading the
    # old kit never sees it half written.
    out = final.with_name(final.name + ".staging")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # LEF views
    tech_lef = copy_text(need(platform / "lef" / "asap7_tech_1x_201209.lef"), out / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = []
    for flavour in FLAVOURS:
        name = f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        cell_lefs.append(copy_text(need(platform / "lef" / name), out / "lef" / name))
    macro_lefs = [copy_text(need(platform / "lef" / f"{macro}.lef"), out / "lef" / f"{macro}.lef") for macro in MACROS]

    # Liberty by corner, macros last
    macro_libs = [copy_text(need(platform / "lib" / "NLDM" / f"{macro}.lib"), out / "lib" / "macros" / f"{macro}.lib")
                  for macro in MACROS]
    libs = {}
    for role, corner in CORNERS.items():
        files = []
        for flavour in FLAVOURS:
            for group, date in LOGIC_GROUPS.items():
                name = f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{date}.lib"
                files.append(copy_liberty(need(platform / "lib" / "NLDM" / f"{name}.gz"), out / "lib" / corner / name))
        name = f"asap7sc7p5t_SEQ_{SEQ_FLAVOUR}VT_{corner}_nldm_{SEQ_DATE}.lib"
        files.append(copy_liberty(need(platform / "lib" / "NLDM" / name), out / "lib" / corner / name))
        libs[role] = files + macro_libs

    # layout views; the fakerams ship no GDS
    gds = []
    for flavour in FLAVOURS:
        name = f"asap7sc7p5t_28_{flavour}_220121a.gds"
        target = out / "gds" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(platform / "gds" / name), target)
        gds.append(target)
    # The stream merge reads the DEF with every LEF of the kit.
    lef_lines = "</lef-files>\n   <lef-files>".join(
        str(final / "lef" / path.name) for path in [tech_lef] + cell_lefs + macro_lefs)
    lyt = copy_text(need(platform / "KLayout" / "asap7.lyt"), out / "klayout" / "asap7.lyt",
                    {"./platforms/asap7/lef/asap7_tech_1x_201209.lef": lef_lines})
    lyp = copy_text(need(platform / "KLayout" / "asap7.lyp"), out / "klayout" / "asap7.lyp")

    # RC, extraction and tracks as shipped
    setrc = copy_text(need(platform / "setRC.tcl"), out / "setRC.tcl")
    rcx = copy_text(need(platform / "rcx_patterns.rules"), out / "rcx_patterns.rules")
    tracks = copy_text(need(platform / "openRoad" / "make_tracks.tcl"), out / "make_tracks.tcl")

    def final_path(path):
        return str(final / Path(path).relative_to(out))

    kit = {
        "tech_lef": final_path(tech_lef),
        "cell_lefs": [final_path(path) for path in cell_lefs],
        "macro_lefs": [final_path(path) for path in macro_lefs],
        "libs_slow": [final_path(path) for path in libs["slow"]],
        "libs_typical": [final_path(path) for path in libs["typical"]],
        "libs_fast": [final_path(path) for path in libs["fast"]],
        "gds": [final_path(path) for path in gds],
        "setrc": final_path(setrc),
        "rcx_rules": final_path(rcx),
        "tracks": final_path(tracks),
        "lyt": final_path(lyt),
        "lyp": final_path(lyp),
        "site": SITE,
    }
    (out / "kit.json").write_text(json.dumps(kit, indent=2) + "\n")
    lines = []
    for key, value in kit.items():
        if isinstance(value, list):
            lines.append(f"set ::kit_{key} [list \\\n" + "".join(f"  {item} \\\n" for item in value) + "]")
        else:
            lines.append(f"set ::kit_{key} {value}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")

    # Stop here rather than hand on a kit that still names the withdrawn macro.
    pattern = re.compile(WITHDRAWN.encode())
    for path in sorted(out.rglob("*")):
        if path.is_file() and (WITHDRAWN in path.name or pattern.search(path.read_bytes())):
            sys.exit(f"make_kit: {path} names {WITHDRAWN}")

    count = sum(1 for path in out.rglob("*") if path.is_file())
    retired = final.with_name(final.name + ".retired")
    if retired.exists():
        shutil.rmtree(retired)
    if final.exists():
        final.rename(retired)
    out.rename(final)
    if retired.exists():
        shutil.rmtree(retired)
    print(f"make_kit: {count} files in {final}, without {WITHDRAWN}")


if __name__ == "__main__":
    main()
