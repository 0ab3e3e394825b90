#!/usr/bin/env python3
import argparse
import datetime
import functools
import hashlib
import json
import os
import sys
import tomllib

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DESIGNS = {"slice": "harq_slice", "top": "harq_top"}
SIGNOFF_FILES = {
    ("A", "slice"): ("harq_slice.toml", "harq_slice.limits.toml"),
    ("A", "top"): ("harq_top.toml", "harq_top.limits.toml"),
    ("B", "slice"): ("harq_slice_revb.toml", "harq_slice.limits.toml"),
    ("B", "top"): ("harq_top_revb.toml", "harq_top.limits.toml"),
}
MACROS = {"slice": "fakeram_256x128", "top": "fakeram_256x64"}
ESTIMATE = ("the SRAMs have a typical Liberty view only, so their arcs at this corner are the typical "
            "ones under the constraints' 10% derate")


class HandoffError(Exception):
    pass


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_time(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


class Level:
    def __init__(self, text, commit):
        self.commit = commit
        fields = text.split(",")
        if len(fields) < 4 or fields[1] not in DESIGNS:
            raise HandoffError(f"unreadable --level {text}")
        self.revision, self.level, self.build = fields[:3]
        self.design = DESIGNS[self.level]
        self.keys = dict(field.split("=", 1) for field in fields[3:])
        if "final" not in self.keys or "gds" not in self.keys or (self.level == "slice" and "abstract" not in self.keys):
            raise HandoffError(f"--level {text} lacks a stage key")

    def stage(self, name):
        key = self.keys[name]
        stamp = os.path.join(self.build, "stamps", f"{name}.{key}")
        if not os.path.exists(stamp):
            raise HandoffError(f"no stamp {stamp}: the {name} stage of key {key} has not run in {self.build}")
        # The key is a hash of the stage's sources, so it names the stage as committed here.
        return {"stage": name, "key": key, "commit": self.commit, "stamp": stamp, "stamp_time": stamp_time(stamp)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--changed-files", type=int, required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--top-signoff", action="append", default=[])
    parser.add_argument("--flat-slice", action="append", default=[])
    args = parser.parse_args()
    try:
        manifest = write(args)
    except HandoffError as error:
        print(f"handoff manifest: {error}")
        return 1
    print(f"handoff manifest: {len(manifest['files'])} files, {len(manifest['estimates'])} of them estimates, "
          f"{len(manifest['slice_views_read'])} slice views held to the files that the top reads")
    return 0


def write(args):
    if not args.commit:
        raise HandoffError("no commit: the hand-off must be made in a clone of the repository")
    levels = [Level(text, args.commit) for text in args.level]
    found = {(level.revision, level.level) for level in levels}
    if found != set(SIGNOFF_FILES):
        raise HandoffError(f"levels {sorted(found)} given, {sorted(SIGNOFF_FILES)} expected")
    repository = {"stage": "repository", "commit": args.commit}
    handoff_stage = {"stage": "handoff", "script": "flow/common/handoff.tcl",
                     "script_sha256": sha256("flow/common/handoff.tcl"), "commit": args.commit}
    kit = os.path.join(args.platform, "lib", "NLDM")
    cell_gds = [os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]

    # EXPECTED FILES
    entries = []
    for level in levels:
        folder = f"{level.revision}/{level.design}"
        final = level.stage("final")
        database = [{"file": os.path.join(level.build, "final.odb"), **final}]
        parasitics = database + [{"file": os.path.join(level.build, "final.spef"), **final}]
        sram_view = {"file": os.path.join(kit, f"{MACROS[level.level]}.lib"), "note": "typical view only"}
        slice_folder = f"{level.revision}/harq_slice"

        def add(name, kind, made_by, rests_on, source=None, corner=None, mode=None, estimate=None):
            entries.append({"path": f"{folder}/{name}", "revision": level.revision, "level": level.design,
                            "kind": kind, "corner": corner, "mode": mode, "made_by": made_by,
                            "copied_from": source, "rests_on": rests_on, "estimate": estimate})

        gds_inputs = [{"file": os.path.join(level.build, "final.def"), **final}, {"file": "flow/common/gds.py"}]
        gds_inputs += [{"file": path} for path in cell_gds]
        if level.level == "top":
            gds_inputs.append({"file": f"{slice_folder}/harq_slice.gds", "note": "the slices' own GDS"})
        add(f"{level.design}.gds", "layout", level.stage("gds"), gds_inputs, os.path.join(level.build, "final.gds"))
        add(f"{level.design}.v", "routed netlist", final, database, os.path.join(level.build, "final.v"))
        for corner in CORNERS:
            add(f"{level.design}_{corner}.spef", "parasitics", final,
                database + [{"file": os.path.join(args.platform, "rcx_patterns.rules"),
                             "note": "one corner: every corner's SPEF is the same extraction"}],
                os.path.join(level.build, "final.spef"), corner=corner)

        constraints = {"file": f"constraints/{level.design}.sdc"}
        if level.level == "slice":
            abstract = level.stage("abstract")
            add(f"{level.design}.lef", "abstract", abstract, database, os.path.join(level.build, f"{level.design}.lef"))
        else:
            add(f"{level.design}.lef", "abstract", handoff_stage, database + [{"file": f"{slice_folder}/harq_slice.lef"}])
        for corner in CORNERS:
            inputs = parasitics + [dict(constraints, note="func mode, without the port driver"),
                                   {"file": f"{kit}/asap7sc7p5t_*_{CORNER_TAGS[corner]}_nldm_*.lib*"}, sram_view]
            estimate = ESTIMATE if corner != "typical" else None
            if level.level == "slice":
                add(f"{level.design}_{corner}.lib", "timing view", abstract, inputs,
                    os.path.join(level.build, f"{level.design}_{corner}.lib"), corner=corner, estimate=estimate)
            else:
                inputs.append({"file": f"{slice_folder}/harq_slice_{corner}.lib"})
                add(f"{level.design}_{corner}.lib", "timing view", handoff_stage, inputs, corner=corner, estimate=estimate)
        for mode in MODES:
            inputs = parasitics + [dict(constraints, note=f"{mode} mode, with the port driver"),
                                   {"file": "/opt/signoff/sdc.tcl", "note": "picks the register that the port budgets count from"},
                                   {"file": f"{kit}/asap7sc7p5t_*_{{SS,FF}}_nldm_*.lib*"}]
            if level.level == "top":
                inputs += [{"file": f"{slice_folder}/harq_slice_{corner}.lib"} for corner in ("slow", "fast")]
            add(f"{level.design}_{mode}.sdc", "constraints", handoff_stage, inputs, mode=mode)
        add(f"{level.design}.pins", "pin order", repository, [], f"flow/{level.level}/{level.design}.pins")
        for name in SIGNOFF_FILES[(level.revision, level.level)]:
            add(f"signoff/{name}", "sign-off configuration", repository, [], f"signoff/{name}")

    # FILES
    for entry in entries:
        path = os.path.join(args.handoff, entry["path"])
        if not os.path.isfile(path):
            raise HandoffError(f"missing {path}")
        if os.path.getsize(path) == 0:
            raise HandoffError(f"empty {path}")
        entry["bytes"] = os.path.getsize(path)
        entry["sha256"] = sha256(path)
        source = entry["copied_from"]
        if source:
            if not os.path.isfile(source):
                raise HandoffError(f"missing {source}, the source of {path}")
            if sha256(source) != entry["sha256"]:
                raise HandoffError(f"{path} differs from its source {source}")
            stamp = entry["made_by"].get("stamp")
            if stamp and os.path.getmtime(source) > os.path.getmtime(stamp):
                entry["note"] = f"{source} was written after the stamp of its stage ({stamp_time(source)})"
                print(f"handoff manifest: WARNING {entry['note']}")
        for item in entry["rests_on"]:
            if item["file"].startswith(args.build) and "*" not in item["file"]:
                item["sha256"] = sha256(item["file"]) if os.path.isfile(item["file"]) else None
                if item["sha256"] is None:
                    raise HandoffError(f"missing {item['file']}, on which {path} rests")

    # SLICE VIEWS READ ELSEWHERE
    # The top's sign-off names the slice's views, with paths from the project's root, and the
    # flat timing reads the slice's netlist and SPEF.
    by_path = {entry["path"]: entry for entry in entries}
    compared = []

    def hold(revision, reader, path, handoff_name):
        handoff_entry = by_path[f"{revision}/harq_slice/{handoff_name}"]
        if not os.path.isfile(path):
            raise HandoffError(f"missing {path}, which {reader} reads")
        same = sha256(path) == handoff_entry["sha256"]
        compared.append({"revision": revision, "reader": reader, "file": path, "handoff": handoff_entry["path"], "same": same})
        if not same:
            raise HandoffError(f"{path}, which {reader} reads, differs from {handoff_entry['path']}")

    revisions = {"A", "B"}
    for text in args.top_signoff:
        revision, config = text.split(",", 1)
        revisions.discard(revision)
        with open(config, "rb") as stream:
            settings = tomllib.load(stream)
        macros = [macro for macro in settings.get("macro", []) if macro.get("name") == "harq_slice"]
        if len(macros) != 1:
            raise HandoffError(f"{config} has {len(macros)} harq_slice macros, 1 expected")
        macro = macros[0]
        views = [("lef", macro.get("lef"), "harq_slice.lef"), ("gds", macro.get("gds"), "harq_slice.gds")]
        views += [(f"lib {corner}", macro.get("lib", {}).get(corner), f"harq_slice_{corner}.lib") for corner in CORNERS]
        for key, path, handoff_name in views:
            if not path:
                raise HandoffError(f"{config} names no {key} for harq_slice")
            if path.startswith("build/"):
                path = os.path.join(args.build, path[len("build/"):])
            hold(revision, f"{config} ({key})", path, handoff_name)
    if revisions:
        raise HandoffError(f"no top sign-off configuration given for revision {', '.join(sorted(revisions))}")

    revisions = {"A", "B"}
    for text in args.flat_slice:
        revision, folder = text.split(",", 1)
        revisions.discard(revision)
        hold(revision, "flat timing (netlist)", os.path.join(folder, "final.v"), "harq_slice.v")
        for corner in CORNERS:
            hold(revision, "flat timing (SPEF)", os.path.join(folder, "final.spef"), f"harq_slice_{corner}.spef")
    if revisions:
        raise HandoffError(f"no flat timing slice given for revision {', '.join(sorted(revisions))}")

    # FIGURES
    # The final stage's worst slack at each corner that it times, all of it resting on the SRAMs'
    # typical views at the slow and fast corners.
    figures = []
    for level in levels:
        log = os.path.join(level.build, "final.log")
        if not os.path.isfile(log):
            raise HandoffError(f"missing {log}")
        with open(log) as stream:
            lines = [line.strip() for line in stream]
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                prefix = f"final {corner} {check}: worst slack "
                values = [line[len(prefix):] for line in lines if line.startswith(prefix)]
                if len(values) != 1 or not values[0].endswith(" ps"):
                    raise HandoffError(f"no single '{prefix}' line in {log}")
                try:
                    value = float(values[0][:-3])
                except ValueError:
                    raise HandoffError(f"unreadable slack '{values[0]}' in {log}")
                figures.append({"revision": level.revision, "level": level.design, "figure": f"{corner} {check} worst slack",
                                "value_ps": value, "source": log, **level.stage("final"), "estimate": ESTIMATE})

    manifest = {
        "commit": args.commit,
        "changed_files": args.changed_files,
        "build": args.build,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"),
        "files": entries,
        "estimates": [entry["path"] for entry in entries if entry["estimate"]],
        "figures": figures,
        "slice_views_read": compared,
    }
    if args.changed_files:
        print(f"handoff manifest: WARNING {args.changed_files} tracked files differ from commit {args.commit}")
    with open(os.path.join(args.handoff, "manifest.json.part"), "w") as stream:
        json.dump(manifest, stream, indent=1)
    os.replace(os.path.join(args.handoff, "manifest.json.part"), os.path.join(args.handoff, "manifest.json"))
    write_table(manifest, os.path.join(args.handoff, "manifest.txt"))
    return manifest


def write_table(manifest, path):
    rows = [("file", "made by", "estimate")]
    for entry in manifest["files"]:
        made_by = entry["made_by"]
        if made_by["stage"] == "repository":
            origin = f"repository at {made_by['commit'][:12]}"
        elif made_by["stage"] == "handoff":
            origin = f"handoff ({made_by['script']}) at {made_by['commit'][:12]}"
        else:
            origin = f"{made_by['stage']} stage, key {made_by['key']} at {made_by['commit'][:12]}"
        rows.append((entry["path"], origin, "estimate" if entry["estimate"] else ""))
    width = [max(len(row[column]) for row in rows) for column in range(2)]
    with open(path, "w") as stream:
        stream.write(f"Hand-off from {manifest['build']} at commit {manifest['commit']}"
                     f" ({manifest['changed_files']} tracked files changed), written {manifest['written']}\n\n")
        for row in rows:
            stream.write(f"{row[0]:<{width[0]}}  {row[1]:<{width[1]}}  {row[2]}".rstrip() + "\n")
        stream.write(f"\nAn estimate: {ESTIMATE}.\n")
        notes = [f"{entry['path']}: {entry['note']}" for entry in manifest["files"] if entry.get("note")]
        if notes:
            stream.write("\nNotes:\n" + "".join(f"- {note}\n" for note in notes))
        stream.write("\n")
        for figure in manifest["figures"]:
            stream.write(f"{figure['revision']} {figure['level']} final {figure['figure']}: {figure['value_ps']:+.1f} ps "
                         f"(key {figure['key']}, estimate)\n")


if __name__ == "__main__":
    sys.exit(main())
