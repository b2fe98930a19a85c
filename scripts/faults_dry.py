#!/usr/bin/env python3
"""Dry run of every fault patch"""

import argparse
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

# Patch chain of each current configuration's copies, in the Makefile's order
RELEASE_1_5 = ["eco/status/rtl.patch", "eco/status/testbench.patch", "eco/status/model.patch",
               "eco/access_error/rtl.patch", "eco/access_error/testbench.patch", "eco/access_error/model.patch"]
CHAINS = {}
for name in ("fixes_120", "fixes_150", "square_v2", "square_150_v1"):
    CHAINS[name] = RELEASE_1_5 + ["eco/fixes/rtl.patch", f"eco/{name}/rtl.patch", f"eco/{name}/testbench.patch"]

# Copy that a fault's build line makes, from its selection with the Makefile's defaults for what the line leaves out
SELECTED_TARGETS = ("fixes-sources",)
SELECTION_DEFAULTS = {"SQUARE": "0", "FIXES": "1", "GRADE": "120"}
SELECTED_COPIES = {
    ("0", "1", "120"): "fixes_120",
    ("0", "1", "150"): "fixes_150",
    ("2", "1", "120"): "square_v2",
    ("2", "1", "150"): "square_150_v1",
}


class Failure(Exception):
    pass


def say(text):
    print(f"faults-dry: {text}", flush=True)


def apply_patch(patch, root, dry_run=False):
    if not Path(patch).is_file():
        raise Failure(f"{patch} is missing")
    command = ["patch", "-p1", "-f", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-", "-d", str(root)]
    if dry_run:
        command.append("--dry-run")
    with open(patch) as handle:
        done = subprocess.run(command, stdin=handle, capture_output=True, text=True)
    output = done.stdout + done.stderr
    if done.returncode != 0:
        raise Failure(f"{patch} does not apply: {' '.join(output.split())[:400]}")
    return re.findall(r"Hunk #\d+ succeeded at \d+ \(offset -?\d+ lines?\)", output)


# Files that a unified diff changes
def patch_targets(patch):
    try:
        lines = Path(patch).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{patch} cannot be read: {error}")
    targets = [line[4:].split("\t")[0].strip() for line in lines if line.startswith("+++ ")]
    if not targets:
        raise Failure(f"{patch} holds no unified diff")
    return [target.split("/", 1)[1] if "/" in target else target for target in targets]


# Copy of rtl/, tb/ and model/ at root, and each configuration's copies under root/build/NAME_sources
def make_base(root):
    shutil.rmtree(root, ignore_errors=True)
    root.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(folder, root / folder)


def make_sources(root, name):
    target = root / "build" / f"{name}_sources"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(root / folder, target / folder)
    for patch in CHAINS[name]:
        apply_patch(patch, target)


def place_of(patch):
    places = set()
    for target in patch_targets(patch):
        parts = target.split("/")
        if parts[0] in ("rtl", "tb", "model"):
            places.add("base")
        elif parts[0] == "build" and len(parts) > 2 and parts[1].endswith("_sources") \
                and parts[1][:-len("_sources")] in CHAINS:
            places.add(parts[1][:-len("_sources")])
        else:
            raise Failure(f"{patch} changes {target}, outside rtl/, tb/, model/ and the copies")
    if len(places) != 1:
        raise Failure(f"{patch} changes more than one copy ({', '.join(sorted(places))})")
    return places.pop()


def build_copy(line):
    words = line.split()
    selection = dict(SELECTION_DEFAULTS)
    selection.update(word.split("=", 1) for word in words if "=" in word)
    for word in words:
        if word in SELECTED_TARGETS:
            key = tuple(selection[variable] for variable in SELECTION_DEFAULTS)
            if key not in SELECTED_COPIES:
                raise Failure(f"build line '{line}' selects no configuration's copy")
            return SELECTED_COPIES[key]
    if words:
        raise Failure(f"build line '{line}' makes no current configuration's copy")
    return None


def check_fault(fault, work, copies):
    patch = fault["patch"]
    place = place_of(patch)
    offsets = apply_patch(patch, copies, dry_run=True)
    note = f" ({'; '.join(offsets)})" if offsets else ""
    if place != "base":
        return f"{patch} applies to the {place} copy{note}"
    build = build_copy(fault.get("build", ""))
    if not build:
        return f"{patch} applies to rtl/, tb/ and model/{note}"

    # Plant it and make the build's copy on top, as the faults check does
    planted = work / "planted"
    make_base(planted)
    apply_patch(patch, planted)
    make_sources(planted, build)
    shutil.rmtree(planted)
    return f"{patch} applies to rtl/, tb/ and model/, and the {build} patches apply on top{note}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/faults_dry")
    parser.add_argument("files", nargs="+", help="faults files")
    args = parser.parse_args()
    work = Path(args.work)
    files = [Path(name) for name in args.files]

    # Make every configuration's copies once
    copies = work / "copies"
    say(f"copies of rtl/, tb/ and model/ in {copies}")
    try:
        make_base(copies)
        for name in CHAINS:
            make_sources(copies, name)
            say(f"{name} copy made with {len(CHAINS[name])} patches")
    except Failure as error:
        say(f"FAIL copies: {error}")
        return 1

    seen = failed = 0
    for path in files:
        try:
            faults = tomllib.loads(path.read_text()).get("fault", [])
        except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
            say(f"FAIL {path}: cannot be read: {error}")
            failed += 1
            continue
        for fault in faults:
            seen += 1
            name = fault.get("name", "unnamed")
            patch = fault.get("patch")
            if not patch:
                say(f"skip {path.name} {name}: no patch")
                continue
            if not patch.endswith(".patch"):
                say(f"skip {path.name} {name}: {patch} is a script")
                continue
            try:
                say(f"PASS {path.name} {name}: {check_fault(fault, work, copies)}")
            except Failure as error:
                say(f"FAIL {path.name} {name}: {error}")
                failed += 1

    if seen == 0:
        say("FAIL no [[fault]] found")
        return 1
    say(f"{seen} faults, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
