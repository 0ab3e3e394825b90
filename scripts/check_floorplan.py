#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("FLOW_PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
SLVT_LIMIT = 0.32
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BACKSLASH = "\\"
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# TARGETS BY LEVEL
TARGETS = {
    "slice": {
        "utilization": {"A": 0.63, "B": 0.66},
        "north_keepout": {"A": 0.025, "B": 0.0},
        "pins": [(r".*", "south", {"M3", "M5"}, None)],
        "signal_top": "M6",
        "supply_top": "M6",
        "chains": 8,
        "macro": "fakeram_256x128",
        "macros": ["fakeram_256x128"],
        "rows": [["MY", "R0", "MY", "R0"], ["R180", "MX", "R180", "MX"]],
    },
    "top": {
        "utilization": None,
        "north_keepout": None,
        "band_height": 71.0,
        "pins": [
            (r"dm_.*", "west", {"M4"}, "band"),
            (r"dec_.*", "west", {"M6"}, "band"),
            (r"(enc|mod)_.*", "east", {"M4", "M6"}, "band"),
            (r"(spill|fill)_.*", "north", {"M7"}, None),
            (r"(desc|apb)_.*|clk|pclk|rst_n|presetn|scan_.*", "south", None, None),
        ],
        "signal_top": "M7",
        "supply_top": "M9",
        "chains": 41,
        "channel": 12.0,
        "macros": ["harq_slice", "fakeram_256x64"],
    },
}


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + extra_lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    section = None
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in box.groups()]
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2]}
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if place:
                component["at"] = (int(place.group(2)) / design["units"], int(place.group(3)) / design["units"])
                component["orient"] = DEF_ORIENT[place.group(4)]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][words[1]] = {
                "net": words[4] if words[2] == "+" and words[3] == "NET" else words[1],
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / design["units"], int(place.group(3)) / design["units"]) if place else None,
            }
        elif section == "NETS" and words[0] == "-":
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            design["nets"][words[1]] = [(instance, pin) for instance, pin in pins]
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        elif section == "SPECIALNETS" and words[0] == "-":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def above(layer, limit):
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)


def pin_edge(at, die):
    x, y = at
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_utilization(design, sizes, targets, revision, failures, figures):
    die = design["die"]
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            failures.append(f"utilization: no LEF size for {master}")
            return
        width, height = sizes[master]
        used += width * height
    # The core lies a row and a few sites inside the die; its area comes from the rows' extent.
    rows = design.get("rows")
    if rows:
        core_area = (rows[2] - rows[0]) * (rows[3] - rows[1])
    utilization = used / core_area
    figures["utilization_pct"] = round(100 * utilization, 2)
    limit = targets["utilization"]
    if limit is not None and utilization > limit[revision] + 1e-9:
        failures.append(f"utilization: {100 * utilization:.2f}% over the target of {100 * limit[revision]:.0f}%")


def check_thresholds(design, failures, figures):
    flavors = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"])
        if match and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    share = flavors["SL"] / cells if cells else 0.0
    figures["slvt_pct"] = round(100 * share, 2)
    if share > SLVT_LIMIT:
        failures.append(f"thresholds: {100 * share:.2f}% of the cells are SLVT, over {100 * SLVT_LIMIT:.0f}%")


def check_macros(design, settings, targets, revision, failures, figures):
    die = design["die"]
    height = die[3] - die[1]
    macros = [(name, c) for name, c in design["components"].items() if c["master"] == targets.get("macro")]
    keepout = targets["north_keepout"]
    sizes = lef_sizes()
    if targets.get("macro"):
        if len(macros) != 8:
            failures.append(f"macros: {len(macros)} of {targets['macro']}, the floorplan has places for 8")
            return
        for name, component in macros:
            if "at" not in component:
                failures.append(f"macros: {name} is not placed")
                return
        width, tall = sizes[targets["macro"]]
        top = max(c["at"][1] + tall for _, c in macros)
        if keepout and keepout[revision]:
            # The cut die keeps the core margin, on the row grid, and the macros keep their halo inside it.
            rows = design.get("rows")
            if not rows:
                failures.append("keep-out: the DEF has no rows")
                return
            cut = die[3] - keepout[revision] * height
            margin = die[3] - rows[3]
            last_row = rows[1] + int((cut - margin - rows[1]) / design["row_height"] + 1e-6) * design["row_height"]
            limit = last_row - float(settings.get("macro_halo", 0))
            figures["macro_top_um"] = round(top, 3)
            figures["keepout_limit_um"] = round(limit, 3)
            if top > limit + 1e-6:
                failures.append(f"keep-out: macros reach {top:.3f} um, above {limit:.3f} um, where their halo "
                                f"would pass the last row of the die cut at {cut:.3f} um")
        rows = {}
        for name, component in macros:
            rows.setdefault(round(component["at"][1], 3), []).append(component)
        if len(rows) != 2:
            failures.append(f"macros: {len(rows)} rows of macros, the floorplan has 2")
            return
        for expected, y in zip(targets["rows"], sorted(rows)):
            found = [c["orient"] for c in sorted(rows[y], key=lambda c: c["at"][0])]
            if found != expected:
                failures.append(f"orientation: row at {y} um is {','.join(found)}, the floorplan wants {','.join(expected)}")


def check_top_macros(design, sizes, targets, failures, figures):
    die = design["die"]
    slices = sorted((c for c in design["components"].values() if c["master"] == "harq_slice"), key=lambda c: c["at"][0])
    if len(slices) != 4:
        failures.append(f"slices: {len(slices)} placed, the floorplan has 4")
        return
    width, height = sizes["harq_slice"]
    edges = [die[0]] + [edge for c in slices for edge in (c["at"][0], c["at"][0] + width)] + [die[2]]
    channels = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
    figures["channels_um"] = [round(channel, 3) for channel in channels]
    for channel in channels:
        if channel > targets["channel"] + 1e-6:
            failures.append(f"channels: {channel:.3f} um between slices or at the die edge, over {targets['channel']} um")
    for component in slices:
        if die[3] - (component["at"][1] + height) > targets["channel"] + 1e-6:
            failures.append("slices: a slice stands off the north edge by more than a channel")
    for component in design["components"].values():
        if component["master"] == "fakeram_256x64":
            tall = sizes["fakeram_256x64"][1] if component["orient"] in ("R0", "R180", "MX", "MY") else sizes["fakeram_256x64"][0]
            if component["at"][1] + tall > die[1] + targets["band_height"] + 1e-6:
                failures.append("context macros: a macro reaches above the south band")


def check_pins(design, targets, failures):
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["layer"] in ("M8", "M9") or name in ("VDD", "VSS"):
            continue
        port = name.replace("\\", "")
        for pattern, edge, layers, span in targets["pins"]:
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port)):
                break
        else:
            failures.append(f"pins: {port} has no side in the floorplan")
            continue
        if pin["at"] is None:
            failures.append(f"pins: {port} is not placed")
            continue
        found = pin_edge(pin["at"], die)
        if found != edge:
            failures.append(f"pins: {port} is on the {found} edge, the floorplan puts it {edge}")
        if layers and pin["layer"] not in layers:
            failures.append(f"pins: {port} is on {pin['layer']}, the floorplan wants {'/'.join(sorted(layers))}")
        if span == "band" and pin["at"][1] > die[1] + targets["band_height"]:
            failures.append(f"pins: {port} at y {pin['at'][1]:.3f} um lies above the south band")


def check_revision(design, reference, targets, failures, figures):
    """Revision B against revision A: pins of the west, east and south edges and every macro
    in the same place, and the north pins in the same order."""
    die, reference_die = design["die"], reference["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    reference_pins = {name: pin for name, pin in reference["pins"].items() if name not in ("VDD", "VSS")}
    for name in sorted(set(reference_pins) ^ set(signal_pins)):
        side = "revision A" if name in reference_pins else "revision B"
        failures.append(f"pin set: {name.replace(BACKSLASH, '')} is only in {side}")
    north, reference_north, compared = [], [], 0
    for name in sorted(set(reference_pins) & set(signal_pins)):
        pin, before = signal_pins[name], reference_pins[name]
        port = name.replace(BACKSLASH, "")
        if pin["at"] is None or before["at"] is None:
            failures.append(f"pin moved: {port} is not placed in both revisions")
            continue
        edge, reference_edge = pin_edge(pin["at"], die), pin_edge(before["at"], reference_die)
        if reference_edge == "north":
            reference_north.append((before["at"][0], port))
            if edge == "north":
                north.append((pin["at"][0], port))
            else:
                failures.append(f"pin moved: {port} left the north edge for the {edge} edge")
            continue
        compared += 1
        if pin["at"] != before["at"] or pin["layer"] != before["layer"]:
            failures.append(f"pin moved: {port} is at ({pin['at'][0]:.3f}, {pin['at'][1]:.3f}) um on {pin['layer']}, "
                            f"at ({before['at'][0]:.3f}, {before['at'][1]:.3f}) um on {before['layer']} in revision A")
    order = [port for _, port in sorted(north)]
    reference_order = [port for _, port in sorted(reference_north)]
    if order != reference_order:
        first = next((a, b) for a, b in zip(order + [None], reference_order + [None]) if a != b)
        failures.append(f"pin order: the north edge has {first[0]} where revision A has {first[1]}")
    figures["fixed_pins_compared"] = compared
    figures["north_pins_compared"] = len(reference_order)

    for name, component in sorted(reference["components"].items()):
        if component["master"] not in targets["macros"]:
            continue
        now = design["components"].get(name)
        if now is None or now.get("at") != component.get("at") or now.get("orient") != component.get("orient"):
            where = f"({now['at'][0]:.3f}, {now['at'][1]:.3f}) um {now['orient']}" if now and now.get("at") else "nowhere"
            failures.append(f"macro moved: {name} is at {where}, at ({component['at'][0]:.3f}, "
                            f"{component['at'][1]:.3f}) um {component['orient']} in revision A")


def check_layers(design, settings, targets, failures):
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            failures.append(f"layers: the settings give no {key}")
            continue
        top = settings[key].split("-")[-1]
        if above(top, targets["signal_top"]):
            failures.append(f"layers: {key} reaches {top}, above {targets['signal_top']}")
    for name, pin in design["pins"].items():
        if pin["layer"] and above(pin["layer"], targets["supply_top"] if name in ("VDD", "VSS") else targets["signal_top"]):
            failures.append(f"layers: pin {name} on {pin['layer']}")
    for layer in design["wire_layers"]:
        if above(layer, targets["signal_top"]):
            failures.append(f"layers: signal wires on {layer}, above {targets['signal_top']}")
    for layer in design["special_layers"]:
        if above(layer, targets["supply_top"]):
            failures.append(f"layers: supply wires on {layer}, above {targets['supply_top']}")


def check_chains(design, targets, failures, figures):
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    out_nets = {pin["net"]: name for name, pin in design["pins"].items() if name.startswith("scan_out")}

    def next_stage(net):
        # Repair may put buffers and inverter pairs anywhere along a chain.
        frontier, visited = [net], set()
        while frontier:
            current = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            if current in out_nets and current != net:
                return current, None
            for instance, pin_name in loads.get(current, []):
                master = design["components"].get(instance, {}).get("master", "")
                if pin_name == "SI" and master.startswith("SDFH"):
                    return pins_of.get((instance, "QN")), instance
                if pin_name.startswith("scan_in") and master == "harq_slice":
                    return pins_of.get((instance, pin_name.replace("scan_in", "scan_out"))), instance
                if pin_name == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    following = pins_of.get((instance, "Y"))
                    if following:
                        frontier.append(following)
        return None, None

    chains = 0
    for name, pin in sorted(design["pins"].items()):
        if not name.startswith("scan_in"):
            continue
        net, seen, last = pin["net"], set(), None
        while net and net not in out_nets and net not in seen:
            seen.add(net)
            net, instance = next_stage(net)
            last = instance or last
        if net in out_nets:
            chains += 1
            if last and re.search(r"g_stage\\?\[0\\?\]", last):
                failures.append(f"scan: the chain from {name} ends on a synchronizer's first stage")
    figures["scan_chains"] = chains
    for instance, component in design["components"].items():
        if component["master"].startswith("SDFH") and re.search(r"g_stage\\?\[", instance):
            failures.append(f"scan: synchronizer flop {instance} is a scan flop")
    if chains != targets["chains"]:
        failures.append(f"scan: {chains} chains run from scan_in to scan_out, the plan has {targets['chains']}")


def main():
    global extra_lefs
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--revision", choices=["A", "B"], default="A")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--reference", help="revision A's DEF, against which revision B's pins and macros are held")
    arguments = parser.parse_args()
    extra_lefs = arguments.lef

    targets = TARGETS[arguments.level]
    design = read_def(arguments.def_file)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(arguments.def_file).read(), re.M)
    if rows:
        units = design["units"]
        xs = [int(r[0]) for r in rows] + [int(r[0]) + int(r[2]) * int(r[3]) for r in rows]
        ys = [int(r[1]) for r in rows]
        pitch = sorted(set(ys))
        row_height = (pitch[1] - pitch[0]) if len(pitch) > 1 else 0
        design["rows"] = [min(xs) / units, min(ys) / units, max(xs) / units, (max(ys) + row_height) / units]
        design["row_height"] = row_height / units
    settings = read_settings(arguments.settings)
    sizes = lef_sizes()
    failures, figures = [], {}

    if targets["utilization"]:
        check_utilization(design, sizes, targets, arguments.revision, failures, figures)
    if arguments.level == "slice":
        check_macros(design, settings, targets, arguments.revision, failures, figures)
    else:
        check_top_macros(design, sizes, targets, failures, figures)
    check_pins(design, targets, failures)
    check_thresholds(design, failures, figures)
    check_layers(design, settings, targets, failures)
    check_chains(design, targets, failures, figures)
    if arguments.revision == "B":
        if arguments.reference:
            check_revision(design, read_def(arguments.reference), targets, failures, figures)
        else:
            failures.append("revision: revision B is held to revision A's DEF, and none was given")

    for key, value in figures.items():
        print(f"FIGURE {key} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN " + ("FAIL" if failures else "PASS") + f" {arguments.level} {arguments.def_file}")
    return 1 if failures else 0


extra_lefs = []

if __name__ == "__main__":
    sys.exit(main())
