#!/usr/bin/env python3
# Hand-off view comparison

import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SESSIONS = ("func", "shift", "arcs", "model")

# The read-back times the same netlist, parasitics, libraries and timer settings as the sign-off run. Only the
# budget reference differs: the hand-off SDC has one register for every corner, where the sign-off picks the one
# nearest the mean arrival at each corner. That moves a port path by the difference of the two registers' arrivals,
# which the reference lines below print and which stays under 1 ps on e5.
SLACK_TOLERANCE_PS = 2.0

# A timing model is characterized from the flat timing graph. Its constraints are scalars and its output delays
# are interpolated along the load axis, so an arc may differ from the flat figure by the interpolation error.
ARC_TOLERANCE_PS = 2.0

NAME = "rotary_attention"
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", re.MULTILINE)

failures = []
endpoints = {}

# The sign-off lists every timed endpoint, and the read-back must time the same ones.
ENDPOINT_TOLERANCE = 0

# The mean clock arrival is the mean, over the registers of a clock, of the midpoint between the early and the
# late arrival with the grade, as the sign-off reports it. Both sessions time the same graph.
ARRIVAL_TOLERANCE_PS = 0.5


def say(text):
    print(f"compare_views: {text}", flush=True)


def check(passed, text):
    say(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def read_session(folder, session, corner):
    log = folder / f"readback_{session}_{corner}.log"
    if not log.is_file():
        check(False, f"no log {log}")
        return None
    figures = {}
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        match = re.match(r"^readback: figure (\S+) (-?[0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("readback: FAIL"):
            check(False, f"{log.name}: {line}")
    finished = any(line == "readback: DONE" for line in lines)
    check(finished, f"session {session} at {corner} ran to its end ({len(figures)} figures)")
    figures["_lines"] = lines
    return figures if finished else None


def signoff_slacks(signoff):
    report = signoff / "report.json"
    if not report.is_file():
        check(False, f"no sign-off report {report}")
        return None, None
    try:
        data = json.loads(report.read_text())
        figures = data["figures"]
    except (ValueError, KeyError) as error:
        check(False, f"cannot read {report}: {error}")
        return None, None
    say(f"sign-off run {signoff}: verdict {data.get('verdict')}")
    slacks = {}
    endpoints.clear()
    for mode in MODES:
        for corner in CORNERS:
            for check_name in ("setup", "hold"):
                key = f"{check_name}_slack_{mode}_{corner.upper()}_ns"
                if key not in figures:
                    check(False, f"{report} has no figure {key}")
                    continue
                slacks[(check_name, mode, corner)] = 1000.0 * figures[key]
            table = signoff / "timing" / mode / corner.upper() / "sta.tsv"
            if not table.is_file():
                say(f"note: no slack table {table}; {report.name} alone gives mode {mode} at {corner}")
                continue
            worst = {}
            ends = {"max": 0, "min": 0}
            for line in table.read_text(errors="replace").splitlines():
                fields = line.split("\t")
                if fields[0] == "worst" and len(fields) == 3:
                    worst[fields[1]] = 1000.0 * float(fields[2])
                elif fields[0] == "slack" and fields[1] in ends:
                    ends[fields[1]] += 1
            endpoints[(mode, corner, "setup")] = ends["max"]
            endpoints[(mode, corner, "hold")] = ends["min"]
            for side, check_name in (("max", "setup"), ("min", "hold")):
                if side not in worst:
                    check(False, f"{table} has no worst {side} slack")
                    continue
                known = slacks.get((check_name, mode, corner))
                check(known is not None and abs(worst[side] - known) < 0.01,
                      f"{table.parent.name} {mode} {check_name} {worst[side]:.1f} ps in sta.tsv agrees with report.json")
    return data, slacks


def references(signoff, session_logs):
    # Print how far the hand-off reference register lies from the sign-off's at each corner
    for mode in MODES:
        for corner in CORNERS:
            table = signoff / "timing" / mode / corner.upper() / "sta.tsv"
            figures = session_logs.get((mode, corner))
            if not table.is_file() or figures is None:
                continue
            for line in table.read_text(errors="replace").splitlines():
                fields = line.split("\t")
                if fields[0] != "reference" or len(fields) != 4:
                    continue
                clock, arrival = fields[1], 1000.0 * float(fields[3])
                late = figures.get(f"reference_{clock}_late")
                early = figures.get(f"reference_{clock}_early")
                if late is None or early is None:
                    check(False, f"{mode} {corner}: no arrival at the reference of {clock}")
                    continue
                say(f"reference {mode} {corner} {clock}: {(early + late) / 2:.1f} ps here, {arrival:.1f} ps at "
                    f"{fields[2]} in the sign-off")


def check_views(views, signoff, data, final_odb):
    # Check that the views and the sign-off run come from one database
    inputs = data.get("inputs", {}) if data else {}
    for suffix, path in (("6_final.odb", final_odb), ("6_final.gds", views / f"{NAME}.gds")):
        recorded = [value for key, value in inputs.items() if key.endswith(suffix)]
        if not recorded:
            check(False, f"the sign-off report records no {suffix}")
        elif not path.is_file():
            check(False, f"no file {path}")
        else:
            check(sha256(path) == recorded[0], f"{path.name} is the {suffix} that the sign-off run judged")

    # Check that the parasitics are whole copies of the sign-off's
    for corner in CORNERS:
        view = views / f"{NAME}_{corner}.spef"
        source = signoff / "parasitics" / f"{corner.upper()}.spef"
        if not view.is_file() or not source.is_file():
            check(False, f"no {view} or no {source}")
            continue
        check(view.stat().st_size == source.stat().st_size and sha256(view) == sha256(source),
              f"{view.name} equals {source}")

    # Check the netlist for physical-only cells
    netlist = views / f"{NAME}.v"
    text = netlist.read_text(errors="replace") if netlist.is_file() else ""
    found = PHYSICAL_ONLY.findall(text)
    check(bool(text) and not found, f"{netlist.name} holds no tap, fill or decap ({len(found)} found)")

    # Check that the constraints of each mode and corner stand alone and hold the grade
    for mode in MODES:
        for corner in CORNERS:
            sdc = views / f"{NAME}_{mode}_{corner}.sdc"
            text = sdc.read_text(errors="replace") if sdc.is_file() else ""
            reads = re.findall(r"^\s*(?:source|read_\w+|include)\s.*$|/opt/|constraints/", text, re.MULTILINE)
            derates = len(re.findall(r"^set_timing_derate ", text, re.MULTILINE))
            check(bool(text) and not reads and derates >= 8,
                  f"{sdc.name} stands alone ({len(reads)} reads of other files) and holds {derates} derates")

    # Check the abstract's supply pins
    lef = views / f"{NAME}.lef"
    text = lef.read_text(errors="replace") if lef.is_file() else ""
    for supply in ("VDD", "VSS"):
        match = re.search(rf"PIN {supply}\n(.*?)END {supply}\n", text, re.DOTALL)
        shapes = len(re.findall(r"RECT", match.group(1))) if match else 0
        layers = set(re.findall(r"LAYER (\w+)", match.group(1))) if match else set()
        check(shapes > 0 and layers == {"M9"}, f"{lef.name} pin {supply}: {shapes} shapes on {sorted(layers)}")


def check_gds(views, model_figures):
    gds = views / f"{NAME}.gds"
    try:
        import klayout.db as db
    except ImportError:
        check(False, "cannot check the GDS: the klayout Python module is missing")
        return
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [NAME], f"{gds.name} has the one top cell {NAME} ({tops})")
    if tops != [NAME]:
        return
    top = layout.cell(NAME)
    box = top.dbbox()
    say(f"{gds.name}: {layout.cells()} cells, outline {box.width():.3f} x {box.height():.3f} um")
    width = model_figures.get("lef_width_um") if model_figures else None
    height = model_figures.get("lef_height_um") if model_figures else None
    check(width is not None and abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01,
          f"{gds.name} outline matches the abstract ({width} x {height} um)")
    # The kit has no layout of its fakeram macros, so their cells stay empty, and every other cell must be drawn
    used = set(top.called_cells())
    macros = ("fakeram_256x128", "fakeram7_256x32")
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    cells = [name for name in empty if name not in macros]
    check(not cells, f"every standard cell under {NAME} has its layout ({len(used)} cells, empty: {cells[:5]})")
    for macro in macros:
        index = layout.cell_by_name(macro) if layout.has_cell(macro) else None
        check(index is not None and index in used, f"{gds.name} places the macro {macro}")
        if macro in empty:
            say(f"note: {gds.name} holds {macro} as an empty cell, since the kit has no layout of it")


def main():
    if len(sys.argv) != 5:
        say("usage: compare_views.py VIEW_DIR READBACK_DIR SIGNOFF_DIR FINAL_ODB")
        say("FAIL wrong arguments")
        return 1
    views, readback, signoff, final_odb = (Path(argument) for argument in sys.argv[1:])

    sessions = {}
    for corner in CORNERS:
        for session in SESSIONS:
            sessions[(session, corner)] = read_session(readback, session, corner)

    data, slacks = signoff_slacks(signoff)
    check_views(views, signoff, data, final_odb)
    check_gds(views, sessions.get(("model", "ss")))

    # Check the sessions' own conditions
    for (session, corner), figures in sessions.items():
        if figures is None:
            continue
        for key in ("unannotated_loaded_drivers", "partially_unannotated_drivers", "unclocked_register_pins",
                    "ports_without_pin"):
            if key in figures:
                check(figures[key] == 0, f"{session} {corner}: {key} {figures[key]:.0f}")

    # Compare the worst slacks with the sign-off run
    say(f"worst slacks against the sign-off, tolerance {SLACK_TOLERANCE_PS} ps")
    if slacks is not None:
        for mode in MODES:
            for corner in CORNERS:
                figures = sessions.get((mode, corner))
                for check_name in ("setup", "hold"):
                    known = slacks.get((check_name, mode, corner))
                    mine = figures.get(f"{check_name}_wns") if figures else None
                    if known is None or mine is None:
                        check(False, f"{check_name} {mode} {corner}: a figure is missing")
                        continue
                    check(abs(mine - known) <= SLACK_TOLERANCE_PS,
                          f"{check_name} {mode} {corner}: {mine:.1f} ps here, {known:.1f} ps in the sign-off")
    references(signoff, sessions)

    # Compare the timed endpoints with the sign-off run
    for mode in MODES:
        for corner in CORNERS:
            figures = sessions.get((mode, corner))
            for check_name in ("setup", "hold"):
                known = endpoints.get((mode, corner, check_name))
                mine = figures.get(f"{check_name}_endpoints") if figures else None
                if known is None or mine is None:
                    check(False, f"{check_name} endpoints {mode} {corner}: a count is missing")
                    continue
                check(abs(mine - known) <= ENDPOINT_TOLERANCE,
                      f"{check_name} endpoints {mode} {corner}: {mine:.0f} here, {known} in the sign-off")

    # Compare the timing models with the flat netlist
    # The model holds one clock-to-output table for both analyses, so the minimum at an output is shown, not held
    # to the flat figure. At the budgets' load the model misses the delay that the load adds along the pin's wire.
    say(f"timing model arcs against the flat netlist at zero load, tolerance {ARC_TOLERANCE_PS} ps")
    for corner in CORNERS:
        flat = sessions.get(("arcs", corner))
        model = sessions.get(("model", corner))
        if flat is None or model is None:
            check(False, f"arcs at {corner}: a session is missing")
            continue
        judged = sorted(key for key in flat
                        if key.startswith("arc_input_") or key.startswith("arc_output_max_"))
        if not judged:
            check(False, f"arcs at {corner}: no arc was timed")
        worst = (0.0, "")
        for key in judged:
            if key not in model:
                check(False, f"{corner} {key}: the model session has no figure")
                continue
            difference = model[key] - flat[key]
            worst = max(worst, (abs(difference), key[4:]))
            if abs(difference) > ARC_TOLERANCE_PS:
                check(False, f"{corner} {key[4:]}: model slack {model[key]:.1f} ps, flat {flat[key]:.1f} ps")
        check(worst[0] <= ARC_TOLERANCE_PS,
              f"{corner}: {len(judged)} arc slacks of the model within {worst[0]:.2f} ps ({worst[1]})")

        # Show the differences that the model cannot carry
        for label, text in (("arc_output_min_", "minimum clock to output, zero load"),
                            ("loaded_output_max_", "clock to output at 10 fF"),
                            ("loaded_output_min_", "minimum clock to output at 10 fF"),
                            ("graded_input_", "input checks with the grade"),
                            ("graded_output_max_", "clock to output at 10 fF with the grade")):
            differences = [(model[key] - flat[key], key[len(label):]) for key in flat
                           if key.startswith(label) and key in model]
            if differences:
                high, port = max(differences, key=lambda item: abs(item[0]))
                say(f"note: {corner} {text}: model slack differs by up to {high:+.1f} ps ({port})")

    # Print the clock arrivals of the functional mode
    for corner in CORNERS:
        figures = sessions.get(("func", corner))
        if figures is None:
            check(False, f"clock arrivals at {corner}: the session of mode func is missing")
            continue
        for label in ("arrival", "ungraded"):
            for clock in ("clk", "axi_clk"):
                key = f"{label}_{clock}"
                if f"{key}_mean" in figures:
                    say(f"{label} {corner} {clock}: mean {figures[key + '_mean']:.1f}, min {figures[key + '_min']:.1f}, "
                        f"max {figures[key + '_max']:.1f} ps over {figures[key + '_registers']:.0f} registers")
        sram = [f"{key[5:]} {figures[key]:.1f}" for key in sorted(figures) if key.startswith("sram_")]
        say(f"estimate {corner}, worst slack of paths at an SRAM (ps): {', '.join(sram)}")
        for clock in ("clk", "axi_clk"):
            key = f"clock_arrival_{clock}_func_{corner.upper()}_ns"
            late = figures.get(f"arrival_{clock}_mean")
            early = figures.get(f"arrival_{clock}_early_mean")
            if not data or key not in data["figures"] or late is None or early is None:
                check(False, f"mean clock arrival of {clock} at {corner}: a figure is missing")
                continue
            known = 1000.0 * data["figures"][key]
            mine = (early + late) / 2
            check(abs(mine - known) <= ARRIVAL_TOLERANCE_PS,
                  f"mean clock arrival of {clock} at {corner}: {mine:.1f} ps here, {known:.1f} ps in the sign-off")

    if failures:
        say(f"FAIL {len(failures)} checks failed")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
