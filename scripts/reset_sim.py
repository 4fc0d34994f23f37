#!/usr/bin/env python3
"""Four-state reset simulation of a gate-level netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLOP_TYPE = re.compile(r"^(SDF|DFF)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Delay every flop output by this much (ns). The clock gates have no delay but add delta cycles, so a flop behind a
# gate could otherwise take the new value of a flop on the ungated clock.
CLOCK_TO_Q = 0.02
started = time.time()


def say(message):
    print(f"reset_sim: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"reset_sim: FAIL cannot run: {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("netlist", help="gate-level Verilog netlist, flat")
    parser.add_argument("--top", default="rotary_attention")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/reset_sim"))
    parser.add_argument("--cell-models", default=os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--force-x", type=int, help="force control output N unknown after the release")
    return parser.parse_args()


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def model_modules(files):
    names = {}
    for path in files:
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?", open(path).read(), re.M):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            names[match.group(1)] = ports
    return names


def read_vcd_values(path):
    """Values of the scalar and vector signals in the first dump of a VCD."""
    codes = {}
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$var":
                # $var wire WIDTH CODE NAME [RANGE] $end
                name = " ".join(fields[4:-1])
                codes.setdefault(fields[3], []).append((verilog_name(name), int(fields[2])))
            elif fields[0][0] in "01xzXZ" and len(fields) == 1:
                for name, _ in codes.get(fields[0][1:], []):
                    values[name] = fields[0][0].lower()
            elif fields[0][0] in "bB" and len(fields) == 2:
                for name, width in codes.get(fields[1], []):
                    bits = fields[0][1:].lower().rjust(width, "0")
                    base = name.split(" ")[0]
                    for index, bit in enumerate(reversed(bits)):
                        values[f"{base}[{index}]"] = bit
    return values


def main():
    arguments = parse_arguments()
    sys.stdout.reconfigure(line_buffering=True)
    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} not found")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    text = open(arguments.netlist).read()
    modules = re.findall(r"^\s*module\s+(\\\S+|[\w$]+)", text, re.M)
    if [verilog_name(name) for name in modules] != [arguments.top]:
        fail(f"{arguments.netlist} holds modules {', '.join(modules[:5])}, expected only {arguments.top}")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            instances[verilog_name(match.group(2))] = match.group(1)
    say(f"{len(instances)} instances in {arguments.netlist}")

    # Map every cell to a kit model
    # The kit ships RVT models only, so every threshold voltage is simulated with them. Flops are wrapped to add the
    # clock-to-output delay.
    cell_files = [os.path.join(arguments.cell_models, name) for name in CELL_MODEL_FILES]
    sim_folder = os.path.join(REPOSITORY, "sim")
    macro_models = [os.path.join(sim_folder, name) for name in sorted(os.listdir(sim_folder))
                    if name.startswith("fakeram") and name.endswith(".v")]
    models = model_modules(cell_files + macro_models)
    wrappers = {}
    renames = {}
    missing = set()
    for cell in sorted(set(instances.values())):
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in models:
            missing.add(cell)
            continue
        if FLOP_TYPE.match(cell):
            wrapper = "reset_sim_" + base
            renames[cell] = wrapper
            if wrapper in wrappers:
                continue
            pins = models[base]
            outputs = [pin for pin in pins if pin.startswith("Q")]
            inputs = [pin for pin in pins if pin not in outputs]
            lines = [f"module {wrapper} ({', '.join(pins)});"]
            lines += [f"  input {pin};" for pin in inputs]
            lines += [f"  output {pin};" for pin in outputs]
            lines += [f"  wire {pin}_cell;" for pin in outputs]
            lines += [f"  assign #{CLOCK_TO_Q} {pin} = {pin}_cell;" for pin in outputs]
            connections = ", ".join(f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in pins)
            lines += [f"  {base} kit_cell ({connections});", "endmodule", ""]
            wrappers[wrapper] = "\n".join(lines)
        elif base != cell:
            renames[cell] = base
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    netlist_copy = os.path.join(work, "netlist.v")
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(cell) for cell in renames) + r")(\s)", re.M)
    with open(netlist_copy, "w") as stream:
        stream.write(pattern.sub(lambda match: match.group(1) + renames[match.group(2)] + match.group(3), text)
                     if renames else text)
    wrapper_file = os.path.join(work, "flop_wrappers.v")
    with open(wrapper_file, "w") as stream:
        stream.write("`timescale 1ns/10ps\n" + "\n".join(wrappers.values()))

    # Compile
    image = os.path.join(work, "reset_sim.vvp")
    bench = os.path.join(REPOSITORY, "tb/reset_sim_tb.sv")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb", bench, wrapper_file, netlist_copy]
    command += cell_files + macro_models
    say("compiling with Icarus")
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "ifnone" not in line]
        print("\n".join(messages[:40]))
        fail("the netlist does not compile")

    # Run
    say("running")
    run = ["vvp", "-n", image]
    if arguments.force_x is not None:
        run.append(f"+force_x={arguments.force_x}")
    vcd = os.path.join(work, "reset_sim_state.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    output = []
    with open(os.path.join(work, "simulation.log"), "w") as log:
        simulation = subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        for line in simulation.stdout:
            log.write(line)
            output.append(line.rstrip("\n"))
            if line.startswith("reset_sim"):
                print(line, end="", flush=True)
        simulation.wait()
    counts = {fields[1]: int(fields[2]) for fields in (line.split() for line in output)
              if len(fields) == 3 and fields[0] == "CONTROL"}
    if simulation.returncode != 0 or not any(line.startswith("reset_sim: done") for line in output) \
            or len(counts) != 9:
        fail(f"the simulation did not finish, see {work}/simulation.log")

    # Count the flops that reset leaves unknown, by unit
    flop_outputs = []
    for match in re.finditer(r"^\s*(?:SDF|DFF)\w*\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        output_pin = re.search(r"\.QN?\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(2))
        if output_pin:
            unit = verilog_name(match.group(1)).split(".")[0] if "." in match.group(1) else "top"
            flop_outputs.append((unit, verilog_name(output_pin.group(1).strip())))
    if os.path.isfile(vcd):
        values = read_vcd_values(vcd)
        units = {}
        for unit, net in flop_outputs:
            total, unknown = units.get(unit, (0, 0))
            units[unit] = (total + 1, unknown + (values.get(net) not in ("0", "1")))
        unknown = sum(count for _, count in units.values())
        print(f"reset_sim: {unknown} of {len(flop_outputs)} flops hold x after reset and the idle cycles "
              f"(flops without reset)")
        for unit, (total, count) in sorted(units.items()):
            print(f"reset_sim:   {unit:20s} {count:6d} of {total:6d} unknown")

    # Judge
    bad = {name: count for name, count in counts.items() if count > 0}
    for name, count in counts.items():
        print(f"reset_sim: {name:14s} {'known' if count == 0 else f'unknown in {count} samples'}")
    if bad:
        print(f"reset_sim: FAIL control outputs unknown after reset: {', '.join(sorted(bad))}", flush=True)
        return 1
    say("done")
    print("reset_sim: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
