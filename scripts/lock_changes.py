#!/usr/bin/env python3
"""Trial of the testbench and model lock changes"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

WORK = Path("build/lock_changes")
SOURCES = WORK / "sources"

# ECO and derivative patches in the Makefile's order, with the kinds that each release carries
ECO_KINDS = {
    "status": ("rtl", "testbench", "model"),
    "access_error": ("rtl", "testbench", "model"),
    "square": ("rtl", "testbench"),
    "square_v1": ("rtl", "testbench"),
    "square_150": ("rtl", "testbench"),
}
CHAINS = {
    "release": (),
    "status": ("status",),
    "access_error": ("status", "access_error"),
    "square": ("status", "access_error", "square"),
    "square_v1": ("status", "access_error", "square_v1"),
    "square_150": ("status", "access_error", "square_150"),
}
REGULAR_TARGETS = {
    "status": ["status-sources"],
    "access_error": ["access-error-sources"],
    "square": ["square-sources", "SQUARE=1"],
    "square_v1": ["square-sources", "SQUARE=2", "GRADE=120"],
    "square_150": ["square-sources", "SQUARE=2", "GRADE=150"],
}

# Bench configurations: label, sources, grade, design description, sign-off name
CONFIGURATIONS = [
    ("release-120", "release", 120, "designs/rbs_top_120.json", "rbs_top-120-lock-changes"),
    ("release-150", "release", 150, "designs/rbs_top_150.json", "rbs_top-150-lock-changes"),
    ("status-120", "status", 120, "designs/rbs_top_status_120.json", "rbs_top-120-status-lock-changes"),
    ("status-150", "status", 150, "designs/rbs_top_status_150.json", "rbs_top-150-status-lock-changes"),
    ("access-error-120", "access_error", 120, "designs/rbs_top_access_error_120.json",
     "rbs_top-120-access-error-lock-changes"),
    ("access-error-150", "access_error", 150, "designs/rbs_top_access_error_150.json",
     "rbs_top-150-access-error-lock-changes"),
    ("square-120", "square", 120, "designs/rbs_top_square_120.json", "rbs_top-120-square-lock-changes"),
    ("square-v1-120", "square_v1", 120, "designs/rbs_top_square_v1_120.json", "rbs_top-120-square-v1-lock-changes"),
    ("square-150", "square_150", 150, "designs/rbs_top_square_150.json", "rbs_top-150-square-lock-changes"),
]

# Folders of the regular sources targets, which fault patches name
SOURCE_FOLDERS = {f"build/{name}_sources": name for name in CHAINS if name != "release"}
BUILD_TARGETS = [
    (re.compile(r"\bstatus-sources\b"), "status"),
    (re.compile(r"\baccess-error-sources\b"), "access_error"),
    (re.compile(r"\bsquare-sources\b.*\bSQUARE=1\b"), "square"),
    (re.compile(r"\bsquare-sources\b(?=.*\bSQUARE=2\b)(?=.*\bGRADE=120\b)"), "square_v1"),
    (re.compile(r"\bsquare-sources\b(?=.*\bSQUARE=2\b)(?=.*\bGRADE=150\b)"), "square_150"),
]

DIGEST = re.compile(r"stimulus digest (?:0x)?([0-9a-fA-F]+)\b")
RUN_TIMEOUT_S = 3600

output_lock = threading.Lock()
results = []


class Failure(Exception):
    pass


def say(text):
    with output_lock:
        print(f"lock-changes: {text}", flush=True)


def record(status, item, text):
    with output_lock:
        results.append((status, item, text))
        print(f"lock-changes: {status} {item}: {text}", flush=True)


# Run one piece of work, so that a crash fails its item and the others still run
def guarded(item, work, *args):
    try:
        return work(*args)
    except Exception as error:
        record("FAIL", item, f"crashed: {error!r}")
        return None


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def need(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    return Path(path)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Files that a unified diff changes, as repository paths
def patch_targets(path):
    targets = []
    lines = need(path).read_text(errors="replace").splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("+++ "):
            continue
        name = line[4:].split("\t")[0].strip()
        if name == "/dev/null" and number > 0:
            name = lines[number - 1][4:].split("\t")[0].strip()
        targets.append(name.split("/", 1)[1] if "/" in name else name)
    return targets


def apply_patch(patch, root, dry_run=False):
    command = ["patch", "-p1", "-s", "-f", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-", "-d", str(root)]
    if dry_run:
        command.append("--dry-run")
    with open(need(patch)) as handle:
        done = subprocess.run(command, stdin=handle, capture_output=True, text=True)
    if done.returncode != 0:
        message = " ".join((done.stdout + done.stderr).split())
        raise Failure(f"{patch} does not apply: {message[:300]}")


# Where a patch lands: the base copies, or one configuration's copies
def patch_place(path):
    targets = patch_targets(path)
    if not targets:
        raise Failure(f"{path} is not a unified diff")
    places = set()
    for target in targets:
        if target.split("/")[0] in ("rtl", "tb", "model"):
            places.add("base")
            continue
        folder = "/".join(target.split("/")[:2])
        if folder not in SOURCE_FOLDERS:
            raise Failure(f"{path} changes {target}, outside the copies")
        places.add(SOURCE_FOLDERS[folder])
    if len(places) != 1:
        raise Failure(f"{path} changes files of more than one copy ({', '.join(sorted(places))})")
    return places.pop()


class Changes:
    def __init__(self, folder):
        self.folder = Path(folder)

    def lock_patch(self, kind):
        return need(self.folder / f"{kind}.patch")

    # Take a rebased testbench or model patch where one stands; the RTL patches stay as committed
    def eco_patch(self, eco, kind):
        rebased = self.folder / "eco" / eco / f"{kind}.patch"
        if kind == "rtl" and rebased.is_file():
            raise Failure(f"{rebased} stands, but the RTL patches must stay as committed")
        return rebased if rebased.is_file() else Path("eco") / eco / f"{kind}.patch"

    def fault_patch(self, patch):
        remade = self.folder / "faults" / Path(patch).name
        return remade if remade.is_file() else Path(patch)

    def model_case(self):
        remade = self.folder / "cases" / "model_placement_mix.sv"
        return remade if remade.is_file() else Path("tests/cases/model_placement_mix.sv")


def chain_patches(changes, name):
    return [changes.eco_patch(eco, kind) for eco in CHAINS[name] for kind in ECO_KINDS[eco]]


def sources_dir(root, name):
    return root if name == "release" else root / "build" / f"{name}_sources"


# Copy the base files of a tree and apply a configuration's patches on top
# Every copy stands at its repository path under one root, so that fault patches and design paths only take a prefix.
def make_sources(changes, root, name):
    target = sources_dir(root, name)
    if name == "release":
        return target
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(root / folder, target / folder)
    for patch in chain_patches(changes, name):
        apply_patch(patch, target)
    return target


def copy_base(root):
    root.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(SOURCES / folder, root / folder)


def file_hashes(folder):
    return {str(path.relative_to(folder)): sha256(path) for path in sorted(Path(folder).rglob("*")) if path.is_file()}


def compare_rtl(copy, regular):
    ours, theirs = file_hashes(copy), file_hashes(regular)
    if not theirs:
        raise Failure(f"{regular} holds no files")
    if ours.keys() != theirs.keys():
        raise Failure(f"{copy} and {regular} hold different files: {sorted(ours.keys() ^ theirs.keys())}")
    differ = [name for name in ours if ours[name] != theirs[name]]
    if differ:
        raise Failure(f"{copy} differs from {regular} in {', '.join(differ)}")
    return len(ours)


# Write a design description whose sources are the copies under root, and a bench-only sign-off configuration
def relocate(path, root):
    first = path.split("/")[0]
    folder = "/".join(path.split("/")[:2])
    if first in ("rtl", "tb", "model") or folder in SOURCE_FOLDERS:
        moved = f"{root}/{path}"
        if not glob.glob(moved):
            raise Failure(f"{moved} is missing")
        return moved
    return path


def write_configuration(design_json, root, label, name, plusargs=None):
    design = json.loads(need(design_json).read_text())
    for key in ("files", "inc"):
        design[key] = [relocate(path, root) for path in design.get(key) or []]
    if design.get("model"):
        design["model"] = relocate(design["model"], root)
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [relocate(path, root) for path in bench.get(key) or []]
    if plusargs is not None:
        bench["plusargs"] = plusargs
    design_path = WORK / "designs" / f"{label}.json"
    design_path.parent.mkdir(parents=True, exist_ok=True)
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    config_path = WORK / "configs" / f"{label}.toml"
    config_path.parent.mkdir(parents=True, exist_ok=True)
    config_path.write_text(
        f"# Bench of {label} on the lock changes' copies, written by make lock-changes\n"
        'include = ["signoff/rbs_top.limits.toml", "signoff/rbs_top.common.toml"]\n'
        f'name = "{name}"\n'
        f'design = "{design_path}"\n')
    return config_path, bench["plusargs"]


# Run the bench check of one configuration and read its report
def run_bench(args, label, config, grade, jobs):
    out = WORK / "signoff" / label
    command = [args.signoff, "run", str(config), "-D", f"grade={grade}", "--only", "bench", "-j", str(jobs),
               "--out", str(out)]
    say(f"{label}: bench started ({' '.join(command)})")
    log = WORK / "logs" / f"{label}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"the sign-off command timed out after {RUN_TIMEOUT_S} s, log in {log}")
    seconds = time.monotonic() - start
    report = out / "report.json"
    if not report.is_file():
        raise Failure(f"no report.json, log in {log}")
    try:
        bench = json.loads(report.read_text())["checks"]["bench"]
        items = {item["name"]: item for item in bench["items"]}
        status = bench["status"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report} has no bench check that can be read ({error})")
    say(f"{label}: bench {status} in {seconds:.0f} s")
    return out, status, items, bench.get("seconds")


def run_seconds(out, name):
    log = out / "bench" / f"run.{name}.log"
    command = Path(f"{log}.cmd")
    if not log.is_file() or not command.is_file():
        return None
    return log.stat().st_mtime - command.stat().st_mtime


def digest(out, name):
    log = out / "bench" / f"run.{name}.log"
    if not log.is_file():
        return None
    found = DIGEST.findall(log.read_text(errors="replace"))
    return found[-1].lower() if found else None


# Step 1: base copies with the lock changes
def make_base(changes):
    say("step 1: base copies of rtl/, tb/ and model/ with the lock changes")
    SOURCES.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(folder, SOURCES / folder)
    for kind, folder in (("testbench", "tb"), ("model", "model")):
        patch = changes.lock_patch(kind)
        outside = [target for target in patch_targets(patch) if target.split("/")[0] != folder]
        if not patch_targets(patch):
            raise Failure(f"{patch} is not a unified diff")
        if outside:
            raise Failure(f"{patch} changes files outside {folder}/: {', '.join(outside)}")
        apply_patch(patch, SOURCES)
    tb_hash, model_hash = sha256(SOURCES / "tb/rbs_tb.sv"), sha256(SOURCES / "model/rbs_model.sv")
    record("PASS", "base copies",
           f"{changes.lock_patch('testbench')} and {changes.lock_patch('model')} applied; new tb/rbs_tb.sv sha256 "
           f"{tb_hash}, new model/rbs_model.sv sha256 {model_hash}")


# Step 2: each configuration's copies, and their RTL against the regular sources targets
def make_configuration_sources(args, changes):
    say("step 2: each configuration's copies, with the ECO and derivative patches in the Makefile's order")
    built = {"release"}
    try:
        count = compare_rtl(SOURCES / "rtl", "rtl")
        record("PASS", "rtl check release", f"the base copy's rtl/ equals rtl/ ({count} files, sha256)")
    except Failure as error:
        record("FAIL", "rtl check release", str(error))
    for name in CHAINS:
        if name == "release":
            continue
        try:
            make_sources(changes, SOURCES, name)
            built.add(name)
            rebased = [str(patch) for patch in chain_patches(changes, name) if not str(patch).startswith("eco/")]
            record("PASS", f"sources {name}",
                   f"{len(chain_patches(changes, name))} patches applied"
                   + (f", rebased: {', '.join(rebased)}" if rebased else ", none rebased"))
        except Failure as error:
            record("FAIL", f"sources {name}", str(error))
            continue
        if not args.compare:
            continue
        try:
            command = [args.make, "--no-print-directory"] + REGULAR_TARGETS[name]
            say(f"{name}: {' '.join(command)}")
            done = subprocess.run(command, capture_output=True, text=True)
            if done.returncode != 0:
                raise Failure(f"{' '.join(command)} failed: {(done.stdout + done.stderr).strip()[-300:]}")
            count = compare_rtl(sources_dir(SOURCES, name) / "rtl", f"build/{name}_sources/rtl")
            record("PASS", f"rtl check {name}",
                   f"the copy's rtl/ equals build/{name}_sources/rtl from make {' '.join(REGULAR_TARGETS[name])} "
                   f"({count} files, sha256)")
        except Failure as error:
            record("FAIL", f"rtl check {name}", str(error))
    say("the STATUS and access error copies serve both grades, since their patches do not depend on the grade")
    return built


# Step 3: every bench run of every configuration
def configuration_job(args, label, source, grade, design_json, name, jobs):
    try:
        config, plusargs = write_configuration(design_json, SOURCES, label, name)
        out, status, items, seconds = run_bench(args, label, config, grade, jobs)
        runs = [run_name(entry) for entry in plusargs]
        missing = [run for run in runs if f"run/{run}" not in items]
        failed = [item for item in items.values() if item.get("status") != "pass"]
        seconds_of = {run: run_seconds(out, run) for run in runs}
        times = ", ".join(f"{run} {seconds_of[run]:.1f} s" if seconds_of[run] is not None else f"{run} (no time)"
                          for run in runs)
        if status != "pass" or missing or failed:
            problems = [f"{item['name']}: {item.get('text', '')}" for item in failed]
            problems += [f"run/{run} missing from the report" for run in missing]
            raise Failure(f"bench {status}: " + "; ".join(problems)[:600])
        spares = " (the spares configuration uses the same design and bench)" if source == "status" else ""
        record("PASS", f"bench {label}",
               f"{len(runs)} of {len(runs)} runs passed, bench check {seconds} s{spares}: {times}")
        return out
    except Failure as error:
        record("FAIL", f"bench {label}", str(error))
        return None


# Step 4: every fault patch of every faults file, dry-run against the new files
def dry_run_faults(changes):
    say("step 4: fault patches of every faults file against the new files")
    files = sorted(Path("signoff").glob("*.toml"))
    seen = 0
    for path in files:
        try:
            faults = tomllib.loads(path.read_text()).get("fault", [])
        except tomllib.TOMLDecodeError as error:
            record("FAIL", f"faults of {path}", f"cannot be read: {error}")
            continue
        for fault in faults:
            seen += 1
            name = fault.get("name") or fault.get("patch", "unnamed")
            item = f"fault {path.name} {name}"
            if not fault.get("patch"):
                record("N/A", item, f"no patch (build: {fault.get('build', 'none')})")
                continue
            if fault["patch"].endswith(".py"):
                record("N/A", item, f"{fault['patch']} is a script, not a patch")
                continue
            try:
                record("PASS", item, dry_run_fault(changes, fault))
            except Failure as error:
                record("FAIL", item, str(error))
    if seen == 0:
        record("FAIL", "faults", "no [[fault]] found in signoff/*.toml")


def dry_run_fault(changes, fault):
    patch = changes.fault_patch(fault["patch"])
    remade = " (remade)" if patch != Path(fault["patch"]) else ""
    place = patch_place(patch)
    apply_patch(patch, SOURCES, dry_run=True)
    if place != "base":
        return f"{patch}{remade} applies to the {place} copy"
    builds = [name for pattern, name in BUILD_TARGETS if pattern.search(fault.get("build", ""))]
    if not builds:
        return f"{patch}{remade} applies to the base copies"

    # Plant it in a copy and make the build's copies from there, as the faults check does
    root = WORK / "faults" / "planted"
    shutil.rmtree(root, ignore_errors=True)
    copy_base(root)
    apply_patch(patch, root)
    make_sources(changes, root, builds[0])
    shutil.rmtree(root)
    return f"{patch}{remade} applies to the base copies, and the {builds[0]} patches apply on top"


# Step 5: plants, each in its own copies with one bench run
def load_plants(changes):
    table = need(changes.folder / "plants.toml")
    try:
        rows = tomllib.loads(table.read_text()).get("plant", [])
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{table} cannot be read: {error}")
    if not rows:
        raise Failure(f"{table} has no [[plant]] row")
    plants = []
    for number, row in enumerate(rows, 1):
        keys = {"patch", "configuration", "grade", "run", "says"}
        if set(row) != keys:
            raise Failure(f"{table} row {number} must have exactly the keys {', '.join(sorted(keys))}")
        match = [entry for entry in CONFIGURATIONS if entry[1] == row["configuration"] and entry[2] == row["grade"]]
        if not match:
            raise Failure(f"{table} row {number}: no configuration {row['configuration']} at grade {row['grade']}")
        plants.append((row, match[0]))
    return plants


def prepare_plant(changes, patch, source, plant_root):
    shutil.rmtree(plant_root, ignore_errors=True)
    copy_base(plant_root)
    place = patch_place(patch)
    if place not in ("base", source):
        raise Failure(f"{patch} changes the {place} copy, not the {source} copy")
    if place == "base":
        apply_patch(patch, plant_root)
    make_sources(changes, plant_root, source)
    if place != "base":
        apply_patch(patch, plant_root)


def plant_job(args, changes, row, configuration, jobs):
    label, source, grade, design_json, name = configuration
    run = run_name(row["run"])
    plant = re.sub(r"[^\w.-]+", "-", f"plant-{Path(row['patch']).stem}-{label}-{run}")
    patch = changes.fault_patch(row["patch"]) if row["patch"].startswith("tests/faults/") else Path(row["patch"])
    item = f"plant {patch} {label} {run}"
    try:
        root = WORK / "plants" / plant
        prepare_plant(changes, patch, source, root)
        config, _ = write_configuration(design_json, root, plant, f"{name}-{plant}", [row["run"]])
        out, status, items, _ = run_bench(args, plant, config, grade, jobs)
        result = items.get(f"run/{run}")
        if result is None:
            raise Failure(f"not caught: run/{run} is missing from the report (bench {status})")
        if result.get("status") == "pass":
            raise Failure(f"not caught: {run} passed")
        log = out / "bench" / f"run.{run}.log"
        if not log.is_file() or row["says"] not in log.read_text(errors="replace"):
            raise Failure(f"{run} failed, but its log does not say \"{row['says']}\"")
        line = next(line for line in log.read_text(errors="replace").splitlines() if row["says"] in line)
        record("PASS", item, f"caught: {line.strip()[:200]}")
    except Failure as error:
        record("FAIL", item, str(error))


# Seeding: two seeds of the random run give two stimulus digests
def seeding_check(label, out):
    first, second = digest(out, "test=random,seed=1"), digest(out, "test=random,seed=2")
    if first is None or second is None:
        record("FAIL", f"seeding {label}", "a random run's log has no 'stimulus digest' line")
    elif first == second:
        record("FAIL", f"seeding {label}", f"seeds 1 and 2 give the same stimulus digest {first}")
    else:
        record("PASS", f"seeding {label}", f"seeds 1 and 2 give stimulus digests {first} and {second}")


def seeding_plant_job(args, changes, jobs):
    label, source, grade, design_json, name = CONFIGURATIONS[0]
    patch = changes.folder / "plants" / "seed_ignored.patch"
    item = f"plant {patch} {label} seeding"
    try:
        root = WORK / "plants" / "plant-seed_ignored"
        prepare_plant(changes, need(patch), source, root)
        config, _ = write_configuration(design_json, root, "plant-seed_ignored", f"{name}-plant-seed-ignored",
                                        ["+test=random +seed=1", "+test=random +seed=2"])
        out, _, items, _ = run_bench(args, "plant-seed_ignored", config, grade, jobs)
        first, second = digest(out, "test=random,seed=1"), digest(out, "test=random,seed=2")
        if first is None or second is None:
            raise Failure("not caught as planted: a random run's log has no 'stimulus digest' line")
        if first != second:
            raise Failure(f"not caught: seeds 1 and 2 still give digests {first} and {second}")
        record("PASS", item, f"caught: seeds 1 and 2 give the same stimulus digest {first}")
    except Failure as error:
        record("FAIL", item, str(error))


# Step 6: the model's placement-mix case on each model copy, clean and with model_any_mix
def model_case(args, case, root, name, folder):
    sources = sources_dir(root, name)
    out = WORK / "model_cases" / folder
    command = [args.make, "--no-print-directory", "model-cases", "FROZEN=1", f"RTL_DIR={sources / 'rtl'}",
               f"MODEL_DIR={sources / 'model'}", f"MODEL_CASE={case}", f"MODEL_CASES_DIR={out}"]
    done = subprocess.run(command, capture_output=True, text=True)
    log = out / "model_mix.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    verdict = re.findall(r"^model_placement_mix: (PASS|FAIL)\b.*$", text, re.MULTILINE)
    return done.returncode, verdict[-1] if verdict else None, log


def model_cases(args, changes):
    say("step 6: the model's placement-mix case")
    case = need(changes.model_case())
    fault = changes.fault_patch("tests/faults/model_any_mix.patch")
    models = {}
    for name in CHAINS:
        path = sources_dir(SOURCES, name) / "model" / "rbs_model.sv"
        if path.is_file():
            models.setdefault(sha256(path), []).append(name)
    for names in models.values():
        name = names[0]
        item = f"model case {'/'.join(names)}"
        try:
            code, verdict, log = model_case(args, case, SOURCES, name, name)
            if code != 0 or verdict != "PASS":
                raise Failure(f"{case} does not pass on the new model (verdict {verdict}, log in {log})")
            root = WORK / "model_cases" / f"{name}_planted"
            shutil.rmtree(root, ignore_errors=True)
            copy_base(root)
            apply_patch(fault, root)
            make_sources(changes, root, name)
            code, verdict, log = model_case(args, case, root, name, f"{name}_planted_run")
            if code == 0 or verdict != "FAIL":
                raise Failure(f"{case} passes on the new model, but {fault} does not fail it (verdict {verdict}, "
                              f"log in {log})")
            record("PASS", item, f"{case} passes on the new model and fails with {fault}")
        except Failure as error:
            record("FAIL", item, str(error))


# Order of the summary: by step, and the benches by configuration
def summary_order(result):
    item = result[1]
    steps = ("base", "remaining", "sources", "rtl check", "bench", "fault", "plant", "seeding", "model case")
    step = next((number for number, prefix in enumerate(steps) if item.startswith(prefix)), len(steps))
    labels = [configuration[0] for configuration in CONFIGURATIONS]
    words = item.split() + ["", ""]
    label = words[2] if item.startswith("rtl check") else words[1]
    if item.startswith(("bench", "seeding")) and label in labels:
        return step, labels.index(label)
    if item.startswith(("sources", "rtl check")):
        return 2, list(CHAINS).index(label) if label in CHAINS else 0
    return step, 0


def write_summary(args, changes, seconds):
    counts = {status: sum(1 for result in results if result[0] == status) for status in ("PASS", "FAIL", "N/A")}
    lines = [f"Lock changes of {changes.folder}, make {'lock-changes-dry' if args.dry else 'lock-changes'}, "
             f"commit {git_commit()}", ""]
    lines += [f"{status:5} {item}: {text}" for status, item, text in sorted(results, key=summary_order)]
    lines += ["", f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['N/A']} not applicable, "
              f"wall time {seconds // 60:.0f} min {seconds % 60:.0f} s"]
    (WORK / "summary.txt").write_text("\n".join(lines) + "\n")
    return counts


def git_commit():
    done = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return done.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", default="signoff/lock_changes")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--make", default="make")
    parser.add_argument("--dry", action="store_true", help="copies, fault patches and the model case only")
    parser.add_argument("--no-compare", dest="compare", action="store_false")
    args = parser.parse_args()
    start = time.monotonic()
    changes = Changes(args.changes)

    # Empty the work folder
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)

    try:
        make_base(changes)
    except Failure as error:
        record("FAIL", "base copies", str(error))
    if (SOURCES / "tb").is_dir() and not any(result[0] == "FAIL" for result in results):
        built = guarded("sources", make_configuration_sources, args, changes) or set()
        guarded("faults", dry_run_faults, changes)
        guarded("model case", model_cases, args, changes)
        if not args.dry:
            guarded("bench runs", run_signoff_steps, args, changes, built)
    else:
        record("FAIL", "remaining steps", "not run, since the base copies could not be made")

    seconds = time.monotonic() - start
    counts = write_summary(args, changes, seconds)
    say(f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['N/A']} not applicable in "
        f"{seconds // 60:.0f} min {seconds % 60:.0f} s; summary in {WORK / 'summary.txt'}")
    return 1 if counts["FAIL"] else 0


# Steps 3 and 5: bench runs side by side, about three threads each
def run_signoff_steps(args, changes, built):
    lanes = max(1, args.threads // 3)
    jobs = max(1, args.threads // lanes)
    say(f"steps 3 and 5: bench runs, {lanes} side by side at -j {jobs}")
    try:
        plants = load_plants(changes)
    except Failure as error:
        record("FAIL", "plants", str(error))
        plants = []

    with concurrent.futures.ThreadPoolExecutor(max_workers=lanes) as pool:
        benches = {configuration[0]: pool.submit(guarded, f"bench {configuration[0]}", configuration_job, args,
                                                 *configuration, jobs)
                   for configuration in CONFIGURATIONS if configuration[1] in built}
        for configuration in CONFIGURATIONS:
            if configuration[0] not in benches:
                record("FAIL", f"bench {configuration[0]}", "not run, since its copies could not be made")
        planted = [pool.submit(guarded, f"plant {row['patch']}", plant_job, args, changes, row, configuration, jobs)
                   for row, configuration in plants]
        planted.append(pool.submit(guarded, "plant seed_ignored", seeding_plant_job, args, changes, jobs))
        for label, future in benches.items():
            out = future.result()
            if out is not None:
                seeding_check(label, out)
            else:
                record("FAIL", f"seeding {label}", "not checked, since the bench did not pass")
        for future in planted:
            future.result()


if __name__ == "__main__":
    sys.exit(main())
