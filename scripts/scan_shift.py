#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

BENCH = "tests/scan/scan_shift_tb.sv"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


# CHAINS
def next_stage(design, net, out_ports):
    # Repair may put buffers and inverters anywhere along a chain.
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_ports:
            found.append(("port", out_ports[current], inversions))
        for cell, pin in design.loads.get(current, []):
            if pin == "SI":
                found.append(("flop", cell, inversions))
            elif pin == "A" and cell["master"].startswith(BUFFERS + INVERTERS) and "Y" in cell["pins"]:
                inverting = cell["master"].startswith(INVERTERS)
                frontier.append((design.find(cell["pins"]["Y"]), inversions + inverting))
    return found


def trace_chains(design):
    scan_in = list(reversed(design.port_bits("scan_in")))
    scan_out = list(reversed(design.port_bits("scan_out")))
    out_ports = {net: index for index, net in enumerate(scan_out)}
    chains, failures, on_chain = [], [], set()
    for index, net in enumerate(scan_in):
        flops, inversions = [], 0
        while True:
            found = next_stage(design, net, out_ports)
            if len(found) != 1:
                targets = ", ".join(f["name"] if kind == "flop" else f"scan_out[{f}]" for kind, f, _ in found)
                failures.append(f"chain {index}: after {len(flops)} flops, net {net} reaches "
                                f"{len(found)} scan inputs or outputs ({targets or 'none'})")
                break
            kind, target, through = found[0]
            inversions += through
            if kind == "port":
                if target != index:
                    failures.append(f"chain {index}: from scan_in[{index}] ends at scan_out[{target}]"
                                    f" after {len(flops)} flops")
                break
            if not target["master"].startswith("SDFH"):
                failures.append(f"chain {index}: {target['name']} is a {target['master']}, not a rising-edge scan flop")
                break
            if target["name"] in on_chain:
                failures.append(f"chain {index}: {target['name']} is reached twice")
                break
            on_chain.add(target["name"])
            flops.append(target["name"])
            inversions += 1
            if "QN" not in target["pins"]:
                failures.append(f"chain {index}: {target['name']} has no QN net")
                break
            net = design.find(target["pins"]["QN"])
        chains.append({"index": index, "flops": flops, "inverting": inversions % 2})
    scan_flops = [cell["name"] for cell in design.cells if "SI" in cell["pins"]]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain and not failures:
        failures.append(f"{len(off_chain)} scan flops are on no chain, such as {', '.join(off_chain[:3])}")
    return chains, failures, len(scan_flops)


# BENCH FILES
def write_level(folder, design, chains, clocks):
    count = len(chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverting = ", ".join(str(chain["inverting"]) for chain in chains)
    with open(os.path.join(folder, "scan_chains.sv"), "w") as package:
        package.write("// Written by scripts/scan_shift.py from the netlist's chains.\n")
        package.write("package scan_chains;\n")
        package.write(f"  localparam int CHAINS = {count};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit INVERTING [CHAINS] = '{{{inverting}}};\n")
        package.write("endpackage\n")

    # Every input but the clocks and the scan ports is unknown, because a shift must not
    # depend on it.
    module = design.modules[design.top]
    lines = []
    for port in module["ports"]:
        direction = module["directions"][port]
        bits = module["ranges"].get(port)
        width = abs(bits[0] - bits[1]) + 1 if bits else 1
        if port in clocks:
            lines.append(f"    .{port}(clk)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            lines.append(f"    .{port}({port})")
        elif direction == "input":
            lines.append(f"    .{port}({width}'bx)")
        else:
            lines.append(f"    .{port}()")
    with open(os.path.join(folder, "scan_dut.sv"), "w") as wrapper:
        wrapper.write("// Written by scripts/scan_shift.py from the netlist's ports.\n")
        wrapper.write("module scan_dut (\n  input logic clk,\n  input logic scan_en,\n")
        wrapper.write(f"  input logic [{count - 1}:0] scan_in,\n  output logic [{count - 1}:0] scan_out\n);\n\n")
        wrapper.write(f"  {design.top} u_level (\n" + ",\n".join(lines) + "\n  );\n\nendmodule\n")


# RUN
def run_check(arguments, netlist, folder, failures_seen):
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    design = gate_netlist.Design([netlist] + arguments.block)
    chains, failures, scan_flops = trace_chains(design)
    print(f"netlist: {netlist}, top {design.top}, {len(design.cells)} cells, {scan_flops} scan flops "
          f"({time.time() - started:.1f} s to trace)")
    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")
    if not chains:
        failures.append("the netlist has no scan_in port")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        failures_seen.extend(failures)
        return False

    models = gate_netlist.kit_models(os.path.join(arguments.out, "models"))
    write_level(folder, design, chains, arguments.clock)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as files:
        for path in models + arguments.model + [netlist] + arguments.block:
            files.write(os.path.abspath(path) + "\n")
        for name in ("scan_chains.sv", "scan_dut.sv"):
            files.write(os.path.abspath(os.path.join(folder, name)) + "\n")
        files.write(os.path.abspath(BENCH) + "\n")
    log = os.path.join(folder, "sim.log")
    started = time.time()
    status = subprocess.run([arguments.simulator, file_list, "scan_shift_tb", log]).returncode
    lines = [line.rstrip() for line in open(log)] if os.path.exists(log) else []
    for line in lines:
        if line.startswith(("chain", "FAIL", "SCAN")):
            print(line)
        if line.startswith("FAIL "):
            failures_seen.append(line[5:])
    print(f"simulation: exit {status}, {time.time() - started:.1f} s, log {log}")
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    return status == 0 and verdicts == ["SCAN PASS"] and lines[-1:] == ["SCAN PASS"]


# BROKEN COPIES
def broken_copy(arguments, folder):
    design = gate_netlist.Design([arguments.netlist] + arguments.block)
    chains, failures, _ = trace_chains(design)
    if failures or len(chains) < 2:
        raise gate_netlist.NetlistError("the netlist's own chains must trace before a copy is broken")
    text = open(arguments.netlist).read()
    # Only flops of the level's own netlist are broken; a block's chains pass through flops
    # that the copy does not hold.
    own = [chain for chain in chains if chain["flops"][len(chain["flops"]) // 2] in design.own_cells]
    if len(own) < 2:
        raise gate_netlist.NetlistError("fewer than two chains have flops in the level's own netlist")
    first_chain, second_chain = own[0], own[1]
    first = first_chain["flops"][len(first_chain["flops"]) // 2]
    if arguments.broken == "enable_cut":
        text = gate_netlist.rewire(text, first, "SE", "")
        expected = f"chain {first_chain['index']}: first wrong or unknown bit"
        print(f"broken copy: scan enable of {first} (chain {first_chain['index']}, "
              f"flop {len(first_chain['flops']) // 2 + 1}) left open")
    else:
        second = second_chain["flops"][len(second_chain["flops"]) // 2]
        first_net = gate_netlist.connection(text, first, "SI")
        second_net = gate_netlist.connection(text, second, "SI")
        text = gate_netlist.rewire(text, first, "SI", second_net)
        text = gate_netlist.rewire(text, second, "SI", first_net)
        expected = (f"chain {first_chain['index']}: from scan_in[{first_chain['index']}] "
                    f"ends at scan_out[{second_chain['index']}]")
        print(f"broken copy: scan inputs of {first} (chain {first_chain['index']}) and {second} "
              f"(chain {second_chain['index']}) swapped")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "broken.v")
    with open(path, "w") as copy:
        copy.write(text)
    return path, expected


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("--level", required=True, help="name of the level, for the log")
    parser.add_argument("--netlist", required=True, help="the level's netlist with its chains stitched")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at the shift clock")
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator on a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--broken", choices=["enable_cut", "swap"],
                        help="pass only if the check fails on a copy of the netlist broken this way")
    arguments = parser.parse_args()
    arguments.clock = arguments.clock or ["clk"]

    print(f"level: {arguments.level}")
    failures = []
    try:
        if arguments.broken:
            folder = os.path.join(arguments.out, arguments.broken)
            netlist, expected = broken_copy(arguments, folder)
            passed = run_check(arguments, netlist, folder, failures)
        else:
            passed = run_check(arguments, arguments.netlist, arguments.out, failures)
    except (gate_netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not arguments.broken:
        print("scan shift: PASS" if passed else "scan shift: FAIL")
        return 0 if passed else 1
    caught = not passed and any(failure.startswith(expected) for failure in failures)
    print(f"scan shift on the broken copy: {'caught' if caught else 'NOT CAUGHT'} (expected: {expected})")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
