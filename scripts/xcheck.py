#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# Outputs that carry a handshake, a credit, a link state, a count of finished work or a
# stream's framing; data, tags and scan outputs are left out.
CONTROL = re.compile(r"(valid|ready|credit|_up$|^up$|done|tlast|tuser|slverr|pready)")
BUFFERS = ("BUF", "HB", "INV", "CKINV")


def port_bits(design, port):
    bits = design.modules[design.top]["ranges"].get(port)
    return gate_netlist.declared_bits(port, bits)[::-1] if bits else [port]


def control_outputs(design, sideband=()):
    names = []
    for port in design.ports("output"):
        if CONTROL.search(port) and port not in sideband:
            names.extend(port_bits(design, port))
    return names


# A sideband output, such as a stream's tuser, only has to be known while its valid is high.
def sideband_outputs(design, sideband):
    outputs = design.ports("output")
    pairs = []
    for port, valid in sideband.items():
        if port not in outputs or valid not in outputs:
            raise ValueError(f"--sideband {port}:{valid} names a port that the netlist lacks")
        pairs.extend((bit, valid) for bit in port_bits(design, port))
    return pairs


# BENCH FILES
def write_level(folder, design, control, sideband):
    with open(os.path.join(folder, "xcheck_control.sv"), "w") as package:
        package.write("// Written by scripts/xcheck.py from the netlist's outputs.\n")
        package.write("package xcheck_control;\n")
        package.write(f"  localparam int CONTROL_BITS = {len(control)};\n")
        names = ",\n    ".join(f'"{name}"' for name in control)
        package.write(f"  localparam string CONTROL_NAMES [CONTROL_BITS] = '{{\n    {names}\n  }};\n")
        if sideband:
            package.write(f"  localparam int SIDEBAND_BITS = {len(sideband)};\n")
            names = ",\n    ".join(f'"{name}"' for name, _ in sideband)
            package.write(f"  localparam string SIDEBAND_NAMES [SIDEBAND_BITS] = '{{\n    {names}\n  }};\n")
        package.write("endpackage\n")

    module = design.modules[design.top]
    declarations, connections = [], []
    for port in module["ports"]:
        bits = module["ranges"].get(port)
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"  {module['directions'][port]} logic {width}{port}")
        connections.append(f"    .{port}({port})")
    declarations.append(f"  output logic [{len(control) - 1}:0] control")
    if sideband:
        declarations.append(f"  output logic [{len(sideband) - 1}:0] sideband")
        declarations.append(f"  output logic [{len(sideband) - 1}:0] sideband_valid")
    with open(os.path.join(folder, "xcheck_dut.sv"), "w") as wrapper:
        wrapper.write("// Written by scripts/xcheck.py from the netlist's ports.\n")
        wrapper.write("module xcheck_dut (\n" + ",\n".join(declarations) + "\n);\n\n")
        wrapper.write(f"  {design.top} u_level (\n" + ",\n".join(connections) + "\n  );\n\n")
        for index, name in enumerate(control):
            wrapper.write(f"  assign control[{index}] = {name};\n")
        for index, (name, valid) in enumerate(sideband):
            wrapper.write(f"  assign sideband[{index}] = {name};\n")
            wrapper.write(f"  assign sideband_valid[{index}] = {valid};\n")
        wrapper.write("\nendmodule\n")


# RUN
def run_check(arguments, netlist, folder, models, failures_seen):
    os.makedirs(folder, exist_ok=True)
    design = gate_netlist.Design([netlist] + arguments.block)
    control = control_outputs(design, arguments.sideband)
    sideband = sideband_outputs(design, arguments.sideband)
    print(f"netlist: {netlist}, top {design.top}, {len(design.cells)} cells")
    ports = sorted({name.split("[")[0] for name in control})
    print(f"control outputs: {len(control)} bits of {', '.join(ports)}")
    for port, valid in arguments.sideband.items():
        print(f"sideband: {port} while {valid} is high")
    others = [port for port in design.ports("output") if not CONTROL.search(port)]
    print(f"not checked: {', '.join(others) or 'none'}")
    if not control:
        print("FAIL the netlist has no control output")
        failures_seen.append("the netlist has no control output")
        return False

    write_level(folder, design, control, sideband)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as files:
        for path in models + arguments.model + [netlist] + arguments.block:
            files.write(os.path.abspath(path) + "\n")
        for name in ("xcheck_control.sv", "xcheck_dut.sv"):
            files.write(os.path.abspath(os.path.join(folder, name)) + "\n")
        for path in arguments.bench_source + [arguments.bench]:
            files.write(os.path.abspath(path) + "\n")
    log = os.path.join(folder, "sim.log")
    started = time.time()
    top = os.path.splitext(os.path.basename(arguments.bench))[0]
    status = subprocess.run([arguments.simulator, file_list, top, log]).returncode
    lines = [line.rstrip() for line in open(log)] if os.path.exists(log) else []
    for line in lines:
        if line.startswith(("FAIL", "XCHECK", "reset", "requests", "control")):
            print(line)
        if line.startswith("FAIL "):
            failures_seen.append(line[5:])
    print(f"simulation: exit {status}, {time.time() - started:.1f} s, log {log}")
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    return status == 0 and verdicts == ["XCHECK PASS"] and lines[-1:] == ["XCHECK PASS"]


# BROKEN COPY
def reset_nets(design, outputs, port):
    # Through buffers, inverters and the registers that carry the reset.
    nets = set()
    frontier = list(design.port_bits(port))
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        for cell, pin in design.loads.get(net, []):
            master = cell["master"]
            if pin == "A" and master.startswith(BUFFERS):
                frontier.append(design.find(cell["pins"]["Y"]))
            elif pin in ("D", "RESETN", "SETN") and "CLK" in cell["pins"]:
                # a synchronizer cleared by the reset carries it too
                for output in outputs.get(master, ()):
                    frontier.append(design.find(cell["pins"][output]))
    return nets


def reset_pin_of(design, outputs, drivers, resets, output, through_gate=False):
    # The input nearest to the output's register that takes the reset, or with through_gate
    # the input of a gate between the register and the output.
    net = design.find(output)
    while net in drivers and drivers[net]["master"].startswith(BUFFERS):
        net = design.find(drivers[net]["pins"]["A"])
    flop = drivers.get(net)
    if flop is None:
        return None
    if "CLK" in flop["pins"]:
        start = design.find(flop["pins"]["D"])
    elif through_gate:
        start = net
    else:
        return None
    frontier, seen = [(start, 0)], set()
    while frontier:
        net, depth = frontier.pop(0)
        cell = drivers.get(net)
        if cell is None or cell["name"] in seen or "CLK" in cell["pins"] or depth > 4:
            continue
        seen.add(cell["name"])
        for pin, pin_net in sorted(cell["pins"].items()):
            if pin in outputs.get(cell["master"], ()):
                continue
            if design.find(pin_net) in resets:
                return cell["name"], pin
            frontier.append((design.find(pin_net), depth + 1))
    return None


def broken_copy(arguments, folder, models):
    design = gate_netlist.Design([arguments.netlist] + arguments.block)
    outputs = gate_netlist.model_outputs(models + arguments.model)
    drivers = {}
    for cell in design.cells:
        for pin in outputs.get(cell["master"], ()):
            if pin in cell["pins"]:
                drivers[design.find(cell["pins"][pin])] = cell
    resets = reset_nets(design, outputs, arguments.reset)
    candidates = control_outputs(design, arguments.sideband)
    if arguments.break_output:
        candidates = [name for name in candidates if name.split("[")[0] == arguments.break_output]
        if not candidates:
            raise gate_netlist.NetlistError(f"{arguments.break_output} is not a control output")
    for output in candidates:
        found = reset_pin_of(design, outputs, drivers, resets, output, bool(arguments.break_output))
        if found:
            break
    else:
        raise gate_netlist.NetlistError(f"no control output's register takes {arguments.reset}")
    instance, pin = found
    text = gate_netlist.rewire(open(arguments.netlist).read(), instance, pin, "")
    print(f"broken copy: pin {pin} of {instance}, which takes the reset on the way to {output}, left open")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "broken.v")
    with open(path, "w") as copy:
        copy.write(text)
    return path, output


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a level is unknown after reset.")
    parser.add_argument("--level", required=True, help="name of the level, for the log")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--bench", required=True, help="the level's four-state bench")
    parser.add_argument("--bench-source", action="append", default=[], help="package that the bench imports")
    parser.add_argument("--reset", default="rst_n", help="reset port that the broken copy cuts")
    parser.add_argument("--sideband", action="append", default=[], metavar="PORT:VALID",
                        help="output checked only while the valid output is high")
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator on a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-output", metavar="PORT",
                        help="control output whose reset the broken copy cuts, through a gate if need be")
    parser.add_argument("--broken", choices=["reset_cut"],
                        help="pass only if the check fails on a copy of the netlist broken this way")
    arguments = parser.parse_args()
    arguments.sideband = dict(pair.split(":", 1) for pair in arguments.sideband)

    print(f"level: {arguments.level}")
    failures = []
    try:
        models = gate_netlist.kit_models(os.path.join(arguments.out, "models"))
        if arguments.broken:
            folder = os.path.join(arguments.out, arguments.broken)
            netlist, expected = broken_copy(arguments, folder, models)
            passed = run_check(arguments, netlist, folder, models, failures)
        else:
            passed = run_check(arguments, arguments.netlist, arguments.out, models, failures)
    except (gate_netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not arguments.broken:
        print("x check: PASS" if passed else "x check: FAIL")
        return 0 if passed else 1
    caught = not passed and any(f": {expected} is " in failure for failure in failures)
    print(f"x check on the broken copy: {'caught' if caught else 'NOT CAUGHT'} (expected: {expected} unknown)")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
