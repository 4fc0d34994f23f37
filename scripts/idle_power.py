#!/usr/bin/env python3
"""Idle power against full load."""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_FOLDER = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBRARY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
WINDOW_EDGE = re.compile(r"^idle_power: (\w+) window (opened|closed) at (\d+) ps")
started = time.time()


def say(message):
    print(f"idle_power: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"idle_power: FAIL cannot run: {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the standard-cell power of the idle gap with full load.")
    parser.add_argument("--odb", required=True, help="placed, clock-tree or routed database")
    parser.add_argument("--sdc", help="constraints of the database (default: the flow's file beside it)")
    parser.add_argument("--spef", help="parasitics of a routed database (default: estimated from placement)")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/power"))
    parser.add_argument("--limit-pct", type=float, default=15.0, help="highest idle power in percent of load")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0,
                        help="lowest share of nets that must take their activity from the simulation")
    parser.add_argument("--plusargs", default="+test=workload", help="testbench run that gives the windows")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corner", default="SS", help="library corner of the standard cells")
    return parser.parse_args()


def run_logged(command, log_path, environment=None, echo=None):
    """Run a tool, keep its output in a log and echo the lines that match."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, cwd=REPOSITORY)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo and echo(line):
                print(line, end="", flush=True)
        process.wait()
    return process.returncode, lines


def default_sdc(odb):
    # The flow writes 3_place.sdc beside 3_place.odb and 6_final.sdc beside 6_final.odb, but 4_cts.sdc beside
    # 4_1_cts.odb, so the last constraints of the same stage stand in.
    folder, name = os.path.split(odb)
    same = os.path.join(folder, name[:-len(".odb")] + ".sdc")
    if os.path.isfile(same):
        return same
    stage = name.split("_")[0]
    candidates = sorted(entry for entry in os.listdir(folder) if entry.startswith(stage + "_")
                        and entry.endswith(".sdc"))
    if not candidates:
        fail(f"no constraints beside {odb}; give POWER_SDC")
    return os.path.join(folder, candidates[-1])


def liberty_files(corner):
    files = []
    for family in LIBRARY_FAMILIES:
        for threshold in THRESHOLDS:
            pattern = re.compile(rf"^asap7sc7p5t_{family}_{threshold}_{corner}_nldm_\d+\.lib(\.gz)?$")
            matches = sorted(entry for entry in os.listdir(LIBRARY_FOLDER) if pattern.match(entry))
            if not matches:
                fail(f"no {family} {threshold} {corner} library in {LIBRARY_FOLDER}")
            files.append(os.path.join(LIBRARY_FOLDER, matches[0]))
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# Liberty functions use ! * + & | ^ and parentheses, which map one to one onto Verilog.
def verilog_function(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_models(libraries, wanted):
    """Write a two-state Verilog model of every wanted cell from its Liberty function."""
    models = {}
    for path in libraries:
        text = read_text(path)
        headers = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in models:
                continue
            body = text[header.end():headers[index + 1].start() if index + 1 < len(headers) else len(text)]
            models[name] = cell_model(name, body)
    return models


def cell_model(name, body):
    pins = []
    pin_headers = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for index, header in enumerate(pin_headers):
        end = pin_headers[index + 1].start() if index + 1 < len(pin_headers) else len(body)
        block = body[header.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block)
        function = re.search(r"\b(?:state_)?function\s*:\s*\"([^\"]*)\"", block)
        pins.append((header.group(1), direction.group(1) if direction else "", function.group(1) if function else None))
    ports = [(pin, direction, function) for pin, direction, function in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in ports]

    # Sequential state
    gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
    latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
    if gating:
        if not gating.group(1).startswith("latch_posedge"):
            fail(f"cell {name}: clock gate of kind {gating.group(1)} has no model")
        enables = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_(?:enable|test)_pin\s*:\s*true",
                             body)
        clock = re.search(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin\s*:\s*true", body)
        clock_pin = clock.group(1) if clock else "CLK"
        lines += ["  reg IQ;", f"  always_latch if (!{clock_pin}) IQ = {' | '.join(enables)};"]
    elif flop:
        state, inverse, attributes = flop.groups()
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", attributes).group(1).strip()
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", attributes).group(1)
        if re.search(r"\b(clear|preset)\s*:", attributes):
            fail(f"cell {name}: flops with asynchronous clear or preset have no model")
        edge = f"negedge {clocked[1:]}" if clocked.startswith("!") else f"posedge {clocked}"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= {verilog_function(next_state)};"]
    elif latch:
        state, inverse, attributes = latch.groups()
        enable = re.search(r"enable\s*:\s*\"([^\"]*)\"", attributes).group(1)
        data = re.search(r"data_in\s*:\s*\"([^\"]*)\"", attributes).group(1)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({verilog_function(enable)}) {state} = {verilog_function(data)};"]
    elif re.search(r"\bstatetable\s*\(", body):
        fail(f"cell {name}: state table without a known kind has no model")

    for pin, direction, function in ports:
        if direction == "output":
            if function is None:
                fail(f"cell {name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_function(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def netlist_cells(path):
    text = open(path).read()
    cells = set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_\w+)\s", text, re.M))
    return text, cells


def digest(paths):
    value = hashlib.sha1()
    for path in paths:
        with open(path, "rb") as stream:
            value.update(stream.read())
    return value.hexdigest()


def bench_figures(lines):
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    return figures


SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")


def net_activity(path, start_path, scope):
    """High time and toggles of each net in the design's scope.

    Verilator counts a net that is high when the file opens as one toggle, and the record of the start values
    gives that toggle back. Its high time starts with the file, although it writes T0 and the duration from time
    zero.
    """
    lines = open(path).read().splitlines()
    start_lines = open(start_path).read().splitlines()
    if len(lines) != len(start_lines) or not any(line.startswith("(DURATION") for line in lines):
        fail(f"{path} and {start_path} do not match")
    activity = {}
    groups = []
    for line, start_line in zip(lines, start_lines):
        stripped = line.strip()
        match = SAIF_NET.match(line)
        if match:
            start = SAIF_NET.match(start_line)
            if not start or start.group(1) != match.group(1):
                fail(f"{path} and {start_path} differ at net {match.group(1)}")
            if groups == scope + ["NET"]:
                toggles = int(match.group(4)) - int(start.group(4))
                activity[match.group(1).replace("\\", "")] = (int(match.group(3)), toggles)
        elif stripped.startswith("(INSTANCE "):
            groups.append(stripped.split()[1])
        elif stripped == "(NET":
            groups.append("NET")
        elif stripped == ")" and groups:
            groups.pop()
    if not activity:
        fail(f"{path} has no nets in scope {'/'.join(scope)}")
    return activity


def write_pin_saif(path, scope, duration, activity, ports, instances):
    """Give every cell pin the activity of its net, in the instance scopes that OpenSTA reads."""
    def entry(name, net, indent):
        high, toggles = activity[net]
        return f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})"]
    for depth, name in enumerate(scope):
        lines.append(" " * (depth + 1) + f"(INSTANCE {name}")
    indent = " " * (len(scope) + 1)
    lines.append(indent + "(NET")
    for port in ports:
        if port in activity:
            lines.append(entry(port.replace("[", "\\[").replace("]", "\\]"), port, indent + " "))
    lines.append(indent + ")")
    pins = 0
    for instance, connections in instances:
        known = [(pin, net) for pin, net in connections if net in activity]
        if not known:
            continue
        lines += [indent + f"(INSTANCE {instance}", indent + " (NET"]
        lines += [entry(pin, net, indent + "  ") for pin, net in known]
        lines += [indent + " )", indent + ")"]
        pins += len(known)
    for depth in reversed(range(len(scope))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return pins


def netlist_connections(text):
    """Instances with their single-net pin connections; buses of macro pins are left out."""
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        connections = [(pin, net.strip().lstrip("\\")) for pin, net in CONNECTION.findall(match.group(3))]
        instances.append((match.group(2).lstrip("\\"), connections))
    return instances


def port_bits(text):
    bits = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text, re.M):
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                bits += [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                bits.append(name)
    return bits


def main():
    arguments = parse_arguments()
    sys.stdout.reconfigure(line_buffering=True)
    odb = os.path.abspath(arguments.odb)
    if not os.path.isfile(odb):
        fail(f"database {odb} not found")
    sdc = os.path.abspath(arguments.sdc) if arguments.sdc else default_sdc(odb)
    if not os.path.isfile(sdc):
        fail(f"constraints {sdc} not found")
    spef = os.path.abspath(arguments.spef) if arguments.spef else ""
    if spef and not os.path.isfile(spef):
        fail(f"parasitics {spef} not found")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    say(f"database {odb}, constraints {sdc}, parasitics {spef or 'estimated from placement'}")

    # Write the netlist of the database
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{odb}}}\nwrite_verilog -remove_cells {{{PHYSICAL_CELLS}}} {{{netlist}}}\n")
    code, _ = run_logged(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"))
    if code != 0 or not os.path.isfile(netlist):
        fail("the netlist could not be written from the database")
    text, cells = netlist_cells(netlist)
    instances = len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    say(f"netlist of {instances} instances and {len(cells)} cell types")

    # Model the cells from the corner's libraries
    libraries = liberty_files(arguments.corner)
    models = cell_models(libraries, cells)
    missing = sorted(cells - set(models))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    model_file = os.path.join(work, "cell_models.v")
    with open(model_file, "w") as stream:
        stream.write("\n".join(models[name] for name in sorted(models)))

    # Build the testbench around the netlist
    design = json.load(open(os.path.join(REPOSITORY, "design.json")))
    bench_files = [os.path.join(REPOSITORY, path) for path in design["bench"]["files"]]
    sim_folder = os.path.join(REPOSITORY, "sim")
    sram_models = [os.path.join(sim_folder, name) for name in sorted(os.listdir(sim_folder)) if name.endswith(".v")]
    main_file = os.path.join(REPOSITORY, "scripts/idle_power_main.cpp")
    sources = bench_files + [netlist, model_file] + sram_models
    build = os.path.join(work, "obj_dir")
    binary = os.path.join(build, "power_sim")
    stamp = os.path.join(build, "sources.sha1")

    # Trace the nets of the netlist, most of whose names begin with an underscore, and nothing inside the cells
    # and macros.
    trace_config = os.path.join(work, "trace.vlt")
    with open(trace_config, "w") as stream:
        stream.write("`verilator_config\n")
        for path in [model_file] + sram_models:
            stream.write(f'tracing_off -file "{path}"\n')
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(arguments.threads), "--top-module", design["bench"]["top"], "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "0", "--x-initial", "0", "-CFLAGS", "-O1",
               "--Mdir", build, "-o", "power_sim", trace_config] + sources + [main_file]
    source_digest = digest(sources + [main_file]) + " " + " ".join(command)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == source_digest:
        say("gate-level model is up to date")
    else:
        say("building the gate-level model with Verilator")
        code, lines = run_logged(command, os.path.join(work, "verilator.log"),
                                 echo=lambda line: "%Error" in line)
        if code != 0 or not os.path.isfile(binary):
            fail(f"Verilator could not build the gate-level model, see {work}/verilator.log")
        with open(stamp, "w") as stream:
            stream.write(source_digest)
        say("gate-level model built")

    # Find the windows in a first run
    plusargs = arguments.plusargs.split()
    period = design["clocks"][0]["period_ns"]
    run_arguments = plusargs + [f"+period_ns={period}"]
    say(f"first run {' '.join(run_arguments)} finds the windows")
    echo = lambda line: line.startswith(("FIGURE", "BENCH", "idle_power"))
    code, lines = run_logged([binary] + run_arguments, os.path.join(work, "first_run.log"), echo=echo)
    figures = bench_figures(lines)
    if code != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the testbench does not pass on the netlist, see {work}/first_run.log")
    windows = {}
    for name in ("load", "idle"):
        start, end = figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")
        if start is None or end is None or end <= start:
            fail(f"no {name} window in the figures of the run")
        windows[name] = (start, end)
    say("windows " + ", ".join(f"{name} {start} to {end} ns" for name, (start, end) in windows.items()))

    # Collect the activity of both windows in a second run
    for name in windows:
        for saif in [os.path.join(work, f"{name}{suffix}.saif") for suffix in ("", "_start", "_pins")]:
            if os.path.exists(saif):
                os.remove(saif)
    window_arguments = [f"+power_{name}={start}:{end}" for name, (start, end) in windows.items()]
    window_arguments.append(f"+power_folder={work}")
    say("second run collects the activity")
    code, lines = run_logged([binary] + run_arguments + window_arguments, os.path.join(work, "second_run.log"),
                             echo=echo)
    again = bench_figures(lines)
    for name in ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"):
        if again.get(name) != figures.get(name):
            fail(f"the second run gives {name} {again.get(name)} against {figures.get(name)}")
    edges = {}
    for line in lines:
        match = WINDOW_EDGE.match(line)
        if match:
            edges[(match.group(1), match.group(2))] = int(match.group(3))
    durations = {}
    activity = {}
    scope = ["TOP", design["bench"]["top"], "dut"]
    connections = netlist_connections(text)
    ports = port_bits(text)
    for name in windows:
        saif = os.path.join(work, f"{name}.saif")
        if code != 0 or (name, "opened") not in edges or (name, "closed") not in edges or not os.path.isfile(saif):
            fail(f"the {name} window was not recorded, see {work}/second_run.log")
        durations[name] = edges[(name, "closed")] - edges[(name, "opened")]
        activity[name] = net_activity(saif, os.path.join(work, f"{name}_start.saif"), scope)
        pins = write_pin_saif(os.path.join(work, f"{name}_pins.saif"), scope, durations[name], activity[name],
                              ports, connections)
        say(f"{name} window: {len(activity[name])} nets, {pins} cell pins")
    say(", ".join(f"{name} window {duration / 1000:.0f} ns" for name, duration in durations.items()))

    # Check that the root clock gates are off in the gap
    gate_outputs = {}
    for match in re.finditer(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.GCLK\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(3))
        if output:
            gate_outputs[match.group(2).lstrip("\\")] = output.group(1).strip().lstrip("\\")
    if not gate_outputs:
        fail("the netlist has no clock gates")
    open_gates = []
    for instance, net in sorted(gate_outputs.items()):
        counts = [activity[name].get(net, (0, None))[1] for name in windows]
        if None in counts:
            fail(f"gated clock {net} of {instance} has no activity in the simulation")
        print(f"idle_power: clock gate {instance}: {counts[0]} toggles under load, {counts[1]} in the gap")
        if instance.startswith("u_gate_") and counts[1] > 0:
            open_gates.append(instance)

    # Measure the power of both windows, one OpenROAD run each
    macro_libraries = [os.path.join(LIBRARY_FOLDER, f"{name}.lib") for name in design["macros"]]
    for path in macro_libraries:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
    say("measuring power in OpenROAD")
    runs = {}
    threads = max(1, arguments.threads // len(windows))
    for name in windows:
        environment = dict(os.environ, POWER_ODB=odb, POWER_SDC=sdc, POWER_SPEF=spef,
                           POWER_LIBS=" ".join(libraries + macro_libraries), POWER_WINDOW=name,
                           POWER_SAIF=os.path.join(work, f"{name}_pins.saif"),
                           POWER_MACROS=" ".join(design["macros"]), POWER_SCOPE=f"TOP/{design['bench']['top']}/dut")
        log = open(os.path.join(work, f"power_{name}.log"), "w")
        command = ["openroad", "-no_init", "-threads", str(threads), "-exit",
                   os.path.join(REPOSITORY, "scripts/idle_power.tcl")]
        runs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       cwd=work), log)
    results = {}
    gate_pattern = re.compile(r"^idle_power: window (\w+) gate (\S+) density (\S+) origin (\w+)")
    stray_gates = []
    pattern = re.compile(r"^idle_power: window (\w+) total (\S+) macro (\S+) pad (\S+) clock (\S+) "
                         r"sequential (\S+) combinational (\S+) leakage (\S+) annotated (\d+) of (\d+)")
    for name, (process, log) in runs.items():
        process.wait()
        log.close()
        for line in open(os.path.join(work, f"power_{name}.log")):
            match = pattern.match(line)
            gate = gate_pattern.match(line)
            if gate and gate.group(4) != "saif":
                stray_gates.append(f"{gate.group(2)} in the {name} window ({gate.group(4)})")
            if match and match.group(1) == name:
                results[name] = [float(value) for value in match.groups()[1:8]] + \
                    [int(match.group(9)), int(match.group(10))]
            elif (line.startswith("idle_power") and not gate) or "ERROR" in line:
                print(line, end="", flush=True)
        if process.returncode != 0 or name not in results:
            fail(f"the power of the {name} window could not be read, see {work}/power_{name}.log")

    # Judge the ratio
    failures = []
    cells_power = {}
    print("idle_power: window  cells mW  sequential  combinational  clock  leakage  macros left out  annotated")
    for name, (total, macro, pad, clock, sequential, combinational, leakage, annotated, pins) in results.items():
        cells_power[name] = total - macro - pad
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"idle_power: {name:6s} {cells_power[name] * 1e3:9.3f} {sequential * 1e3:11.3f} "
              f"{combinational * 1e3:14.3f} {clock * 1e3:6.3f} {leakage * 1e3:8.3f} {macro * 1e3:16.3f} "
              f"{share:9.1f}%")
        if share < arguments.min_annotated_pct:
            failures.append(f"only {share:.1f}% of the pins take their activity from the {name} window")
    if cells_power["load"] <= 0:
        fail("the load window has no standard-cell power")
    ratio = 100.0 * cells_power["idle"] / cells_power["load"]
    print(f"idle_power: idle {cells_power['idle'] * 1e3:.3f} mW is {ratio:.2f}% of load "
          f"{cells_power['load'] * 1e3:.3f} mW (at most {arguments.limit_pct:g}%)")
    if ratio > arguments.limit_pct:
        failures.append(f"idle power is {ratio:.2f}% of load, over {arguments.limit_pct:g}%")
    if stray_gates:
        failures.append(f"clock gate outputs without simulated activity: {', '.join(stray_gates)}")
    if open_gates:
        failures.append(f"root clock gates toggle in the gap: {', '.join(open_gates)}")
    if failures:
        for failure in failures:
            print(f"idle_power: {failure}")
        print(f"idle_power: FAIL ({len(failures)} failed)", flush=True)
        return 1
    say("done")
    print("idle_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
