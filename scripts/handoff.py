#!/usr/bin/env python3
"""Hand-off folder of one revision"""

import argparse
import collections
import concurrent.futures
import datetime
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SDC_SOURCES = {
    "ijiraq_idwt": ROOT / "flow/sdc/ijiraq_idwt.sdc",
    "idwt_engine": ROOT / "flow/sdc/idwt_engine.sdc",
}


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    say(text)
    print("HANDOFF FAIL", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return commit + (" with uncommitted changes" if changed else "")


def signoff_state(folder, gds_hash):
    report = pathlib.Path(folder) / "report.json"
    if not report.exists():
        return f"no sign-off report in {folder}, so this layout is not signed off"
    with open(report) as stream:
        verdict = json.load(stream)
    judged = gds_hash in verdict.get("inputs", {}).values()
    subject = "this GDS" if judged else "another GDS than this one"
    return f"SIGNOFF {verdict.get('verdict', 'unknown')} in {folder}, on {subject}"


def check_views(level, lef, libraries, work):
    """Read each Liberty view back into OpenSTA and compare its pins with the LEF's."""
    lef_pins = set(re.findall(r"^\s*PIN (\S+)", lef.read_text(), re.MULTILINE))
    script = work / f"{level}_views.tcl"
    script.write_text("foreach {path library} $::env(HANDOFF_LIBS) {\n"
                      "  read_liberty $path\n"
                      f"  set pins [get_lib_pins -quiet $library/{level}/*]\n"
                      "  if {[llength $pins] == 0} {\n"
                      f"    error \"$path has no cell {level}\"\n"
                      "  }\n"
                      "  puts \"$path: [llength $pins] pins\"\n"
                      "}\n")
    names = []
    for library in libraries:
        header = re.match(r"\s*library\s*\(\s*\"?([\w.]+)", library.read_text()[:200])
        if not header:
            return f"{level}: {library} does not begin with a library group"
        names += [str(library), header.group(1)]
    log = work / f"{level}_views.log"
    say(f"{level}: reading back {len(libraries)} Liberty views, log {log}")
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                env=dict(os.environ, HANDOFF_LIBS=" ".join(names)),
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        return f"{level}: sta stopped reading the Liberty views (exit {result.returncode}):\n  " + "\n  ".join(tail)
    for library in libraries:
        lib_pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', library.read_text(), re.MULTILINE))
        if lib_pins != lef_pins:
            return (f"{level}: the pins of {library.name} and {lef.name} differ ({len(lib_pins ^ lef_pins)} in all), "
                    f"for example {sorted(lib_pins ^ lef_pins)[:3]}")
    say(f"{level}: {len(libraries)} Liberty views read back, each with the {len(lef_pins)} pins of {lef.name}")
    return None


def resolve_sdc(level, mode, netlist, spef, engine_lib, work, flow_home, compare=None):
    """Write one mode's SDC from the project's, then read it back and compare."""
    base = dict(os.environ, FLOW_HOME=flow_home, HANDOFF_LEVEL=level, HANDOFF_NETLIST=str(netlist),
                HANDOFF_SPEF=str(spef), HANDOFF_ENGINE_LIB=str(engine_lib), IDWT_MODE=mode)
    for variable in ("SIGNOFF_MODE", "IDWT_ABSTRACT"):
        base.pop(variable, None)
    name = f"{level}_{mode}"
    steps = (("resolve", SDC_SOURCES[level], work / f"{name}.sdc"),
             ("readback", compare or work / f"{name}.sdc", work / f"{name}_readback.sdc"))
    for step, source, target in steps:
        env = dict(base, HANDOFF_READ=str(source), HANDOFF_WRITE=str(target),
                   HANDOFF_FIGURES=str(target.with_suffix(".txt")))
        log = work / f"{name}_{step}.log"
        say(f"{name}: {step}, log {log}")
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/handoff_sdc.tcl")],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not target.exists() or not target.with_suffix(".txt").exists():
            tail = log.read_text().splitlines()[-15:]
            return f"{name}: sta stopped in the {step} session (exit {result.returncode}):\n  " + "\n  ".join(tail)

    # The plain SDC must give back the same constraints and the same slack
    # write_sdc lists the derates of several library cells in no fixed
    # order, so the two files are compared as sets of lines with their
    # counts, not line by line.
    read = compare or work / f"{name}.sdc"
    first, second = (work / f"{name}.sdc", work / f"{name}_readback.sdc")
    first_lines, second_lines = (collections.Counter(path.read_text().splitlines()) for path in (first, second))
    if first_lines != second_lines:
        changed = sum(((first_lines - second_lines) + (second_lines - first_lines)).values())
        return f"{name}: {read} read back gives other constraints, {changed} lines differ ({first}, {second})"
    figures = [path.with_suffix(".txt").read_text().strip().replace("\n", "; ") for path in (first, second)]
    if figures[0] != figures[1]:
        return f"{name}: {read} read back gives other slack, {figures[1]} against {figures[0]}"
    say(f"{name}: {read} read back the same, {figures[0]}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=("base", "eco"), required=True)
    parser.add_argument("--top", required=True, help="flow folder of the top's final database")
    parser.add_argument("--engine", required=True, help="flow folder of the engine's final database")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the top")
    parser.add_argument("--engine-signoff", required=True, help="sign-off run folder of the engine")
    parser.add_argument("--out", required=True)
    parser.add_argument("--as-built", action="store_true", help="the files were not checked against the sources")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--compare", help="compare a plain SDC named LEVEL_MODE.sdc with the project's, and pack nothing")
    options = parser.parse_args()

    top = pathlib.Path(options.top)
    engine = pathlib.Path(options.engine)
    views = engine / "views"
    out = pathlib.Path(options.out)

    # Gather the files of both levels
    copies = {
        "ijiraq_idwt.gds": top / "final.gds",
        "ijiraq_idwt.v": top / "final.v",
        "ijiraq_idwt.spef": top / "final.spef",
        "ijiraq_idwt_scan_chains.txt": top / "scan_chains.txt",
        "ijiraq_idwt_summary.txt": top / "reports/6_summary.txt",
        "ijiraq_idwt.lef": top / "views/ijiraq_idwt.lef",
        "idwt_engine.gds": engine / "final.gds",
        "idwt_engine.lef": views / "idwt_engine.lef",
        "idwt_engine.v": engine / "final.v",
        "idwt_engine.spef": engine / "final.spef",
        "idwt_engine_scan_chains.txt": engine / "scan_chains.txt",
        "idwt_engine_summary.txt": engine / "reports/6_summary.txt",
    }
    for corner in CORNERS:
        copies[f"ijiraq_idwt_{corner}.lib"] = top / f"views/ijiraq_idwt_{corner}.lib"
        copies[f"idwt_engine_{corner}.lib"] = views / f"idwt_engine_{corner}.lib"
    missing = [str(path) for path in copies.values() if not path.is_file()]
    if options.revision == "eco" and not (top / "final.gds").is_file():
        fail(f"no ECO database at {top} (final.gds). The ECO layout stage writes it, "
             "and the ECO revision is not packed without it")
    if missing:
        fail("missing " + ", ".join(missing))
    database = top / "final.odb"
    if not database.is_file():
        fail(f"missing {database}, from which the top's views are written")
    stale = [name for name, path in copies.items()
             if name.startswith("ijiraq_idwt") and path.suffix in (".lef", ".lib")
             and path.stat().st_mtime < database.stat().st_mtime]
    if stale:
        fail(f"the top's views are older than {database}, so they were not written from it: {', '.join(stale)}")
    say(f"{options.revision} revision: top from {top}, engine from {engine}")

    # Write each level's SDC per mode, in a fresh work folder
    work = out.parent / f"{out.name}.work"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if not options.compare:
        for level in ("ijiraq_idwt", "idwt_engine"):
            libraries = [copies[f"{level}_{corner}.lib"] for corner in CORNERS]
            error = check_views(level, copies[f"{level}.lef"], libraries, work)
            if error:
                fail(error)
    sessions = []
    for level, netlist, spef in (("ijiraq_idwt", top / "final.v", top / "final.spef"),
                                 ("idwt_engine", engine / "final.v", engine / "final.spef")):
        for mode in MODES:
            sessions.append((level, mode, netlist, spef, views / "idwt_engine_SS.lib", work, options.flow_home))
    if options.compare:
        compare = pathlib.Path(options.compare).resolve()
        level, mode = compare.stem.rsplit("_", 1)
        sessions = [entry + (compare,) for entry in sessions if entry[:2] == (level, mode)]
        if not sessions:
            fail(f"{compare.name} names no level and mode (LEVEL_MODE.sdc)")
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        errors = [error for error in pool.map(lambda entry: resolve_sdc(*entry), sessions) if error]
    if errors:
        fail("\n".join(errors))
    if options.compare:
        print("HANDOFF PASS", flush=True)
        return

    # Build the folder beside the old one and swap it in at the end
    partial = out.parent / f"{out.name}.partial"
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    for name, source in copies.items():
        say(f"copying {source} to {name}")
        shutil.copy2(source, partial / name)
    header = ("# {level} constraints, {mode} mode\n"
              "# Written by scripts/handoff.py from {source} with write_sdc, on the\n"
              "# finished netlist and parasitics at SS. Times are in ps and loads in fF.\n")
    for level, mode, *_ in sessions:
        text = header.format(level=level, mode=mode, source=SDC_SOURCES[level].relative_to(ROOT))
        text += (work / f"{level}_{mode}.sdc").read_text()
        (partial / f"{level}_{mode}.sdc").write_text(text)

    # Write the README
    gds_hash = {level: sha256(partial / f"{level}.gds") for level in ("ijiraq_idwt", "idwt_engine")}
    revision = "base revision" if options.revision == "base" else "ECO revision (write-age rule)"
    rows = [
        ("ijiraq_idwt.gds", "Top layout with the four engines' layout merged. The memories' cells are empty, "
                            "because the kit ships no layout for them"),
        ("ijiraq_idwt.v", "Top netlist after routing, fill cells left out. Engines are instances of idwt_engine"),
        ("ijiraq_idwt.spef", "Top parasitics, one extraction for every corner"),
        ("ijiraq_idwt.lef", "Top abstract, M1 to M9 blocked over the whole outline, supply pins on the M9 straps"),
        ("ijiraq_idwt_SS.lib, ijiraq_idwt_TT.lib, ijiraq_idwt_FF.lib", "Top timing views of the finished block, "
                                                                      "engines included"),
        ("ijiraq_idwt_func.sdc, ijiraq_idwt_shift.sdc", "Top constraints of the functional and scan shift modes"),
        ("ijiraq_idwt_scan_chains.txt", "Top scan chains 16 to 19: clock, length, first and last flop"),
        ("ijiraq_idwt_summary.txt", "The flow's final timing and size report of the top"),
        ("idwt_engine.gds", "Engine layout"),
        ("idwt_engine.lef", "Engine abstract, M1 to M5 blocked over the whole outline"),
        ("idwt_engine_SS.lib, idwt_engine_TT.lib, idwt_engine_FF.lib", "Engine timing views of the routed block"),
        ("idwt_engine.v", "Engine netlist after routing, fill cells left out"),
        ("idwt_engine.spef", "Engine parasitics, one extraction for every corner"),
        ("idwt_engine_func.sdc, idwt_engine_shift.sdc", "Engine constraints of both modes"),
        ("idwt_engine_scan_chains.txt", "Engine scan chains 0 to 3"),
        ("idwt_engine_summary.txt", "The flow's final timing and size report of the engine"),
        ("manifest.txt", "Size and SHA-256 of every other file"),
    ]
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"# Ijiraq-IDWT hand-off, {revision}",
        "",
        f"This folder holds the finished layout of ijiraq_idwt and its engine partition idwt_engine, "
        f"packed by `make {'handoff' if options.revision == 'base' else 'handoff-eco'}` (scripts/handoff.py) "
        f"at commit {git_commit()} on {now}. The top comes from {top} and the engine from {engine}. "
        "The integration notes in the repository (Ijiraq-IDWT integration) describe the block.",
        "",
    ]
    if options.revision == "eco":
        lines += ["The ECO leaves the engine frozen, so the engine's files are those of the base revision.", ""]
    if options.as_built:
        lines += ["The files were packed as built (HANDOFF_AS_BUILT=1), so make did not check them against "
                  "the sources of this commit. The run table in runs/ gives the commit that built each level.", ""]
    lines += ["| File | Contents |", "|---|---|"] + [f"| {name} | {text} |" for name, text in rows] + [""]
    lines += [
        "## Parasitics",
        "",
        "The flow extracts each level once with OpenRCX and the kit's single set of extraction rules, so there "
        "is no SPEF per corner. Use the same file at SS, TT and FF. For flat timing, read ijiraq_idwt.spef for "
        "the top and idwt_engine.spef once for each engine copy with `read_spef -path u_engine0` to `u_engine3`. "
        "The sign-off command extracts its own parasitics from the same database.",
        "",
        "## Timing views",
        "",
        "The top's Liberty views were written by write_timing_model from the finished top and its parasitics, "
        "one corner per session, with each engine timed by the engine's view of the same corner. Port drivers, "
        "port loads and OCV derates are left out of the arcs, so apply your own derates to them. Every data "
        "input of the top carries a max_transition of 80 ps, the input slew with which its setup arcs were "
        "measured. The arcs of core_rst_n and egress_rst_n leave out the clock's insertion delay, because their "
        "constraint is a 10 ns bound and not a clock period. Every Liberty view of both levels was read back "
        "into OpenSTA and has the pins of its level's LEF.",
        "",
        "## Constraints",
        "",
        "Each SDC is the project's own (flow/sdc/) with its mode set and every Tcl expression resolved, written "
        "by OpenSTA's write_sdc on the finished netlist and parasitics with the SS libraries. The port delays "
        "count from the clock pin of the register nearest the mean clock arrival at SS, which each SDC names as "
        "its reference pin. Each file was read back into a fresh session, where it wrote the same constraints, "
        "in some order, and gave the same slack as the project's SDC. The reasons for the timing exceptions are "
        "given as comments in the project's SDC. The engine's SDC is the one its own sign-off uses, with port "
        "drivers.",
        "",
        "## Sign-off",
        "",
        f"- ijiraq_idwt: {signoff_state(options.signoff, gds_hash['ijiraq_idwt'])}",
        f"- idwt_engine: {signoff_state(options.engine_signoff, gds_hash['idwt_engine'])}",
        "",
        "Only SIGNOFF PASS on this GDS means that the level is signed off.",
        "",
    ]
    (partial / "README.md").write_text("\n".join(lines))

    # Write the manifest
    entries = []
    for path in sorted(partial.iterdir()):
        digest = gds_hash[path.stem] if path.suffix == ".gds" else sha256(path)
        entries.append(f"{digest}  {path.stat().st_size:>12}  {path.name}")
    (partial / "manifest.txt").write_text("# sha256  bytes  file\n" + "\n".join(entries) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)
    shutil.rmtree(work)
    say(f"wrote {len(entries) + 1} files to {out}")
    print("HANDOFF PASS", flush=True)


if __name__ == "__main__":
    main()
