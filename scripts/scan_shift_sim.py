#!/usr/bin/env python3
"""Scan shift simulation."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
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

# Delay every flop output by this much (ns). The clock buffers and gates have no delay, so the flops of one clock
# switch in different delta cycles, and a flop on a deeper branch could otherwise take its neighbour's new value.
CLOCK_TO_Q = 0.02
PERIOD = 10.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="gate-level Verilog netlist (placed or final)")
    parser.add_argument("chain_file", help="chain description written by scan_stitch.tcl")
    parser.add_argument("--top", default="rotary_attention")
    parser.add_argument("--chains", type=int, default=8, help="number of chains that must be present")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (default clk and axi_clk)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="constant input, repeatable (test_mode, scan_en, rst_n and axi_rst_n are set)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra-cycles", type=int, default=100, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cell-models", default=os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", action="append",
                        help="macro model, repeatable (default the fakeram models in sim/)")
    parser.add_argument("--work", help="folder for the generated files (default a temporary folder)")
    return parser.parse_args()


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3:
                sys.exit(f"scan_shift_sim: {path}:{number}: expected chain, position and instance")
            chain, position = int(fields[0]), int(fields[1])
            clock = fields[3] if len(fields) > 3 else ""
            # The database escapes brackets that are part of a name.
            name = fields[2].replace("\\[", "[").replace("\\]", "]")
            chains.setdefault(chain, []).append((position, name, clock))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            sys.exit(f"scan_shift_sim: chain {chain} has gaps or repeats in its positions")
    return chains


def verilog_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)endmodule", text, re.S | re.M):
        modules[verilog_name(match.group(1))] = match.group(2)
    if top not in modules:
        sys.exit(f"scan_shift_sim: module {top} is not in {path}")
    if len(modules) > 1:
        sys.exit(f"scan_shift_sim: {path} holds {len(modules)} modules, expected one flat module")
    body = modules[top]

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[verilog_name(name.strip())] = (match.group(1), width)

    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if match.group(1) not in KEYWORDS:
            instances[verilog_name(match.group(2))] = match.group(1)
    return text, ports, instances


def model_modules(files):
    names = {}
    for path in files:
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?", open(path).read(), re.M):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            names[match.group(1)] = ports
    return names


def main():
    arguments = parse_arguments()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()
    clocks = arguments.clock or ["clk", "axi_clk"]
    holds = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "axi_rst_n": 1}
    for entry in arguments.hold:
        port, _, value = entry.partition("=")
        holds[port] = int(value, 0)
    macro_models = arguments.macro_model or [
        os.path.join(REPOSITORY, "sim", name) for name in sorted(os.listdir(os.path.join(REPOSITORY, "sim")))
        if name.startswith("fakeram") and name.endswith(".v")]
    cell_files = [os.path.join(arguments.cell_models, name) for name in CELL_MODEL_FILES]

    # Read the chains and the netlist
    chains = read_chains(arguments.chain_file)
    text, ports, instances = read_netlist(arguments.netlist, arguments.top)
    print(f"scan_shift_sim: {len(instances)} instances in {arguments.netlist}, {len(chains)} chains in "
          f"{arguments.chain_file}")
    problems = []
    for chain in range(arguments.chains):
        if chain not in chains:
            problems.append(f"chain {chain} is missing from the chain file")
    for chain in chains:
        if chain >= arguments.chains:
            problems.append(f"chain {chain} is beyond the {arguments.chains} expected")
    for name in [arguments.scan_in, arguments.scan_out] + clocks + list(holds):
        if name not in ports:
            problems.append(f"port {name} is not in the netlist")
    for name in (arguments.scan_in, arguments.scan_out):
        if name in ports and ports[name][1] < arguments.chains:
            problems.append(f"port {name} has {ports[name][1]} bits for {arguments.chains} chains")

    # Check that every flop sits in exactly one chain
    flops = {name for name, cell in instances.items() if FLOP_TYPE.match(cell)}
    listed = {}
    for chain, members in chains.items():
        for position, name, _ in members:
            if name in listed:
                problems.append(f"{name} is listed twice")
            listed[name] = (chain, position)
            if name not in instances:
                problems.append(f"chain {chain} position {position}: {name} is not in the netlist")
            elif name not in flops:
                problems.append(f"chain {chain} position {position}: {name} is a {instances[name]}, not a flop")
    for name in sorted(flops - set(listed)):
        problems.append(f"flop {name} ({instances[name]}) is in no chain")
    if problems:
        for problem in problems[:40]:
            print(f"scan_shift_sim: {problem}")
        print(f"scan_shift_sim: FAIL, {len(problems)} problems before simulation")
        return 1
    print(f"scan_shift_sim: every one of {len(flops)} flops is in a chain")

    # Map every cell to a model
    # The kit ships RVT models only, so every threshold voltage is simulated with them. Flops are wrapped to add the
    # clock-to-output delay.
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
            wrapper = "scan_sim_" + base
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
            lines += [f"  {base} model ({connections});", "endmodule", ""]
            wrappers[wrapper] = "\n".join(lines)
        elif base != cell:
            renames[cell] = base
    if missing:
        print(f"scan_shift_sim: FAIL, no model for {', '.join(sorted(missing))}")
        return 1

    work = arguments.work or tempfile.mkdtemp(prefix="scan_shift_sim_")
    os.makedirs(work, exist_ok=True)
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(cell) for cell in renames) + r")(\s)", re.M)
    netlist_copy = os.path.join(work, "netlist.v")
    with open(netlist_copy, "w") as stream:
        stream.write(pattern.sub(lambda match: match.group(1) + renames[match.group(2)] + match.group(3), text)
                     if renames else text)
    wrapper_file = os.path.join(work, "flop_wrappers.v")
    with open(wrapper_file, "w") as stream:
        stream.write("`timescale 1ns/10ps\n" + "\n".join(wrappers.values()))

    # Draw the patterns
    generator = random.Random(arguments.seed)
    longest = max(len(members) for members in chains.values())
    cycles = longest + arguments.extra_cycles
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}

    # Write the testbench
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {holds.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    lines += [f"  {arguments.top} dut (\n    {connections}\n  );", ""]
    lines += [f"  always #{PERIOD / 2} {clock} = ~{clock};" for clock in clocks]
    lines += ["", "  integer cycle;", "  integer checked [0:%d];" % (arguments.chains - 1),
              "  integer wrong [0:%d];" % (arguments.chains - 1),
              "  integer first_wrong [0:%d];" % (arguments.chains - 1),
              "  integer flops_wrong [0:%d];" % (arguments.chains - 1),
              "  integer first_flop [0:%d];" % (arguments.chains - 1)]
    for chain, bits in sorted(patterns.items()):
        length = len(chains[chain])
        expected = [bits[cycle - length + 1] ^ (length & 1) if cycle >= length - 1 else 0 for cycle in range(cycles)]
        for label, vector in (("pattern", bits), ("expected", expected)):
            literal = "".join(str(bit) for bit in reversed(vector))
            lines.append(f"  reg [{cycles - 1}:0] {label}_{chain} = {cycles}'b{literal};")
    lines += ["", "  task check_flop(input integer chain, input integer position, input value, input expected);",
              "    if (value !== expected) begin",
              "      if (flops_wrong[chain] == 0) first_flop[chain] = position;",
              "      flops_wrong[chain] = flops_wrong[chain] + 1;",
              "    end",
              "  endtask", "",
              "  initial begin"]
    for chain in sorted(chains):
        lines.append(f"    checked[{chain}] = 0; wrong[{chain}] = 0; first_wrong[{chain}] = -1; "
                     f"flops_wrong[{chain}] = 0; first_flop[{chain}] = -1;")
    lines += [f'    $display("scan_shift_sim: shifting {cycles} cycles at {PERIOD} ns");', "    $fflush;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for chain in sorted(chains):
        lines.append(f"      {arguments.scan_in}[{chain}] = pattern_{chain}[cycle];")
    lines += [f"      @(posedge {clocks[0]});", "      #1;"]
    for chain in sorted(chains):
        length = len(chains[chain])
        lines += [f"      if (cycle >= {length - 1}) begin",
                  f"        checked[{chain}] = checked[{chain}] + 1;",
                  f"        if ({arguments.scan_out}[{chain}] !== expected_{chain}[cycle]) begin",
                  f"          if (wrong[{chain}] == 0) first_wrong[{chain}] = cycle;",
                  f"          wrong[{chain}] = wrong[{chain}] + 1;",
                  "        end",
                  "      end"]
    lines += ["      if (cycle % 500 == 499) begin",
              "        $display(\"scan_shift_sim: cycle %0d of %0d\", cycle + 1, " + str(cycles) + ");",
              "        $fflush;",
              "      end",
              "    end"]

    # The flop at position p holds the bit shifted in p cycles before the last, inverted p + 1 times.
    for chain in sorted(chains):
        for position, name, _ in chains[chain]:
            expected = patterns[chain][cycles - 1 - position] ^ ((position + 1) & 1)
            lines.append(f"    check_flop({chain}, {position}, dut.\\{name} .QN, 1'b{expected});")
    for chain in sorted(chains):
        lines.append(f'    $display("CHAIN {chain} %0d %0d %0d %0d %0d", checked[{chain}], wrong[{chain}], '
                     f'first_wrong[{chain}], flops_wrong[{chain}], first_flop[{chain}]);')
    lines += ["    $display(\"scan_shift_sim: done\");", "    $finish;", "  end", "endmodule", ""]
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as stream:
        stream.write("\n".join(lines))

    # Compile and run
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, wrapper_file, netlist_copy]
    command += cell_files + macro_models
    print(f"scan_shift_sim: compiling in {work}")
    compiled = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "ifnone" not in line]
    if compiled.returncode != 0:
        print("\n".join(messages[:40]))
        print("scan_shift_sim: FAIL, the netlist does not compile")
        return 1
    print(f"scan_shift_sim: running ({time.time() - started:.0f} s so far)")
    simulation = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = []
    for line in simulation.stdout:
        output.append(line.rstrip("\n"))
        if not line.startswith("CHAIN ") and "$finish" not in line:
            print(line, end="", flush=True)
    simulation.wait()
    results = {int(fields[0]): [int(field) for field in fields[1:]]
               for fields in (line.split()[1:] for line in output if line.startswith("CHAIN "))}

    # Judge the chains
    failed = []
    for chain in sorted(chains):
        members = chains[chain]
        if chain not in results:
            print(f"chain {chain}: FAIL, no result")
            failed.append(chain)
            continue
        checked, wrong, first_wrong, flops_wrong, first_flop = results[chain]
        verdict = "PASS" if checked > 0 and wrong == 0 and flops_wrong == 0 else "FAIL"
        report = (f"chain {chain} on {members[0][2] or 'its clock'}, {len(members)} flops: {verdict}, "
                  f"scan_out {checked - wrong} of {checked} bits right, "
                  f"flops {len(members) - flops_wrong} of {len(members)} right")
        if wrong:
            report += f", first scan_out miss at cycle {first_wrong}"
        if flops_wrong:
            report += f", first wrong flop at position {first_flop} ({members[first_flop][1]})"
        print(report)
        if verdict == "FAIL":
            failed.append(chain)
    if "scan_shift_sim: done" not in output or simulation.returncode != 0:
        failed = failed or ["simulation"]
    if not arguments.work and not failed:
        shutil.rmtree(work)
    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    if failed:
        print(f"scan_shift_sim: FAIL in chains {', '.join(str(chain) for chain in failed)} (lengths {lengths}), "
              f"files kept in {work}")
        return 1
    print(f"scan_shift_sim: PASS, {len(chains)} chains (lengths {lengths}), {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
