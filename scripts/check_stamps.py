#!/usr/bin/env python3
# Stage stamp inputs
#
# Usage: scripts/check_stamps.py [--makefile FILE]
# Every script that a level's flow runs at a stage, through a hook variable in flow/common.mk or
# the level's config.mk, and every script that one sources by path, must be hashed by the stamp
# of that stage or of an earlier one, so that an edit to it rebuilds the stage.
import argparse
import re
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "final"]

HOOK_STAGE = {
    "PRE_FLOORPLAN_TCL": "floorplan", "FOOTPRINT_TCL": "floorplan", "POST_FLOORPLAN_TCL": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan", "PDN_TCL": "floorplan", "POST_PDN_TCL": "floorplan",
    "PRE_GLOBAL_PLACE_TCL": "place", "POST_GLOBAL_PLACE_TCL": "place", "PRE_RESIZE_TCL": "place",
    "POST_RESIZE_TCL": "place", "PRE_DETAIL_PLACE_TCL": "place", "POST_DETAIL_PLACE_TCL": "place",
    "PRE_CTS_TCL": "cts", "POST_CTS_TCL": "cts", "CDEP_FEED_TCL": "cts",
    "PRE_GLOBAL_ROUTE_TCL": "grt", "POST_GLOBAL_ROUTE_TCL": "grt",
    "PRE_DETAIL_ROUTE_TCL": "route", "POST_DETAIL_ROUTE_TCL": "route",
    "PRE_FILLCELL_TCL": "route", "POST_FILLCELL_TCL": "route",
    "CDEP_ECO_TCL": "eco",
    "PRE_DENSITY_FILL_TCL": "final", "POST_DENSITY_FILL_TCL": "final",
    "PRE_FINAL_REPORT_TCL": "final", "POST_FINAL_REPORT_TCL": "final",
}

LEVELS = {"TILE": "cdep_tile", "TOP": "cdep_top"}


def fail(message):
    print(f"stamps FAIL: {message}")
    sys.exit(1)


def stamp_inputs(makefile, prefix, level):
    """Return {stage: set of files} hashed by each stamp rule of a level."""
    text = makefile.read_text()
    lines = text.replace("\\\n", " ").splitlines()
    inputs = {stage: set() for stage in STAGES}
    rule = re.compile(r"^\$\$?\(+(\$\(1\)|%s)_WORK\)+/(\w+)\.stamp:" % prefix)
    for index, line in enumerate(lines):
        match = rule.match(line)
        if not match or match.group(2) not in inputs:
            continue
        recipe = lines[index + 1] if index + 1 < len(lines) else ""
        if "$(HASH)" not in recipe and "$$(HASH)" not in recipe:
            fail(f"stamp rule {match.group(2)} of {level} has no hash recipe")
        recipe = recipe.replace("$$(", "$(")
        recipe = recipe.replace("$($(1)_CONFIG)", f"flow/{level}/config.mk")
        recipe = recipe.replace(f"$({prefix}_CONFIG)", f"flow/{level}/config.mk")
        for word in recipe.replace('"', " ").split():
            inputs[match.group(2)].add(word.split("@")[0])
    if not any(inputs.values()):
        fail(f"no stamp rules of {level} found in {makefile}")
    return inputs


def hooks(config_files, level):
    """Return [(variable, script)] for the hook variables set in the level's configuration."""
    found = []
    assignment = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+\.tcl)\s*$")
    for config in config_files:
        for line in Path(config).read_text().splitlines():
            match = assignment.match(line)
            if not match:
                continue
            variable, value = match.groups()
            path = value.replace("$(FLOW_DIR)", "flow").replace("$(LEVEL_DIR)", f"flow/{level}")
            if variable not in HOOK_STAGE:
                if variable.endswith("_TCL"):
                    fail(f"{config}: hook {variable} has no known stage")
                continue
            found.append((variable, path))
    return found


def sourced(script, seen):
    """Return the scripts that a script sources by a path within flow/, recursively."""
    result = []
    text = Path(script).read_text()
    here = Path(script).parent
    for match in re.finditer(r"source \[file join \[file dirname \[info script\]\] ([^\]]+)\]", text):
        path = (here / Path(*match.group(1).split())).resolve().relative_to(Path.cwd())
        result.append(str(path))
    for match in re.finditer(r"source \$::env\(CDEP_FLOW_DIR\)/(\S+\.tcl)", text):
        result.append(f"flow/{match.group(1)}")
    out = []
    for path in result:
        if path in seen:
            continue
        if not Path(path).is_file():
            fail(f"{script} sources {path}, which is missing")
        seen.add(path)
        out.append(path)
        out.extend(sourced(path, seen))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--makefile", default="Makefile")
    arguments = parser.parse_args()
    makefile = Path(arguments.makefile)
    if not makefile.is_file():
        fail(f"no {makefile}")

    missing = []
    checked = 0
    for prefix, level in LEVELS.items():
        inputs = stamp_inputs(makefile, prefix, level)
        configs = ["flow/common.mk", f"flow/{level}/config.mk"]
        for variable, script in hooks(configs, level):
            stage = HOOK_STAGE[variable]
            if not Path(script).is_file():
                fail(f"{level}: {variable} names {script}, which is missing")
            scripts = [script] + sourced(script, {script})
            hashed = set().union(*(inputs[s] for s in STAGES[: STAGES.index(stage) + 1]))
            for path in scripts:
                checked += 1
                state = "hashed" if path in hashed else "NOT HASHED"
                print(f"stamps: {level} {stage:9s} {variable:22s} {path:40s} {state}")
                if path not in hashed:
                    missing.append(f"{level} {stage} {path}")

    print(f"stamps: {checked} scripts checked against {makefile}")
    if missing:
        fail("not in the stamp of their stage or an earlier one: " + ", ".join(missing))
    print("stamps PASS")


if __name__ == "__main__":
    main()
