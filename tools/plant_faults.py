#!/usr/bin/env python3
"""Draw, apply and run planted faults against copies of the tree."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = Path("tests") / "faults" / "faults.toml"

# Fixed operator list: name -> (pattern, replacement)
OPERATORS = {
    "equal-to-unequal": (r"==", "!="),
    "unequal-to-equal": (r"!=", "=="),
    "less-to-greater-equal": (r"(?<![<=!])<(?![<=])", ">="),
    "greater-to-less-equal": (r"(?<![->=])>(?![>=])", "<="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "xor-to-or": (r"\^(?!=)", "|"),
    "plus-to-minus": (r"(?<![+])\+(?![+=:])", "-"),
    "invert-not": (r"!(?!=)", ""),
    "constant-plus-one": (r"(?<![\w'.])(\d+)(?![\w'.])", lambda m: str(int(m.group(1)) + 1)),
    "io-type-swap": (r"IO_TYPE=LVDS25", "IO_TYPE=LVCMOS25"),
    "frequency-halve": (r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHz",
                        lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHz"),
    "site-swap": (r'SITE "([A-Z]+)(\d+)"', lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
}

COMMENT = {".sv": "//", ".py": "#", ".lpf": "#", ".toml": "#"}


def code_lines(path):
    marker = COMMENT.get(path.suffix, "#")
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        body = text.split(marker, 1)[0]
        if body.strip() and not body.lstrip().startswith(("import", "from", "`", "localparam", "parameter")):
            yield number, text, body


def applicable(body, operators):
    return [name for name in operators if re.search(OPERATORS[name][0], body)]


def mutate(text, operator):
    pattern, replacement = OPERATORS[operator]
    return re.sub(pattern, replacement, text, count=1)


def draw(args):
    root = Path(args.root)
    rng = random.Random(args.seed)
    rows = []
    for group in args.group:
        name, check, operators, files = group.split(":", 3)
        operators = operators.split(",")
        candidates = []
        for pattern in files.split(","):
            # PATTERN@REV draws only from the lines added since REV
            pattern, _, since = pattern.partition("@")
            for path in sorted(root.glob(pattern)):
                added = added_lines(root, path, since) if since else None
                for number, text, body in code_lines(path):
                    usable = applicable(body, operators)
                    if usable and (added is None or number in added):
                        candidates.append((path, number, text, usable))
        if not candidates:
            raise SystemExit(f"group {name}: no candidate line")
        path, number, text, usable = rng.choice(candidates)
        operator = rng.choice(usable)
        rows.append((name, path.relative_to(root), number, text, operator, check))
    with open(root / TABLE, "a") as table:
        for name, path, number, text, operator, check in rows:
            table.write(f'\n[[fault]]\nid = "{name}"\nfile = "{path}"\nline = {number}\n')
            table.write(f"original = {toml_string(text.strip())}\noperator = \"{operator}\"\ncheck = \"{check}\"\n")
            print(f"{name}: {path}:{number} {operator}")


def added_lines(root, path, since):
    diff = subprocess.run(["git", "-C", str(root), "diff", "-U0", since, "--", str(path.relative_to(root))],
                          capture_output=True, text=True, check=True).stdout
    added = set()
    for start, count in re.findall(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, flags=re.M):
        added.update(range(int(start), int(start) + int(count or 1)))
    return added


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def load_table(root):
    with open(root / TABLE, "rb") as handle:
        return tomllib.load(handle).get("fault", [])


def locate(root, fault):
    path = root / fault["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, text in enumerate(lines) if text.strip() == fault["original"]]
    if not hits:
        raise SystemExit(f"{fault['id']}: line not found in {fault['file']}; update the row to follow it")
    index = min(hits, key=lambda i: abs(i + 1 - fault["line"]))
    return path, lines, index


def apply(root, fault):
    path, lines, index = locate(root, fault)
    marker = COMMENT.get(path.suffix, "#")
    code, sep, comment = lines[index].partition(marker)
    changed = mutate(code, fault["operator"])
    if changed == code:
        raise SystemExit(f"{fault['id']}: operator {fault['operator']} does not apply")
    lines[index] = changed + sep + comment
    path.write_text("".join(lines))
    return lines[index].strip()


def copy_tree(root, destination):
    # The copy holds what the main build reads: tracked files as they are now, and new files that
    # are not ignored. A tracked file deleted from the tree stays out.
    listing = ["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"]
    files = subprocess.run(listing, cwd=root, capture_output=True, check=True).stdout
    for name in sorted(set(files.decode().split("\0"))):
        if name and (root / name).is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(root / name, target)


def failed_targets(output):
    return [line.strip() for line in output.splitlines() if "*** [" in line]


def planted_copy(args, fault):
    root = Path(args.root)
    work = Path(tempfile.mkdtemp(prefix=f"fault-{fault['id']}-", dir=args.workdir))
    copy_tree(root, work)
    if args.seed_build:
        # Stages redo their work only when their inputs' content changes, so an untouched
        # netlist is reused and a fault in its sources still forces a new one.
        seed = Path(args.seed_build).resolve()
        target = work / "build" / seed.relative_to(root.resolve() / "build")
        shutil.copytree(seed, target)
    changed = apply(work, fault)
    return work, changed


def make(args, work, target, log):
    # The copy's make runs on its own, without the job slots or the command-line variables (such as
    # BUILD) of a calling make. It runs in a session of its own, so that a time-out stops the
    # compilers and simulators under make as well.
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "w") as handle:
        process = subprocess.Popen(["make", "-C", str(work), target], env=environment, text=True,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return process.returncode


def run_one(args, fault):
    started = time.time()
    work, changed = planted_copy(args, fault)
    lines = [f"{fault['id']}: {fault['file']}: {changed}"]
    stages = [("build", f"{fault['check']}-build"), ("check", fault["check"])][:1 if args.build_only else 2]
    for stage, target in stages:
        log = work / f"fault-{stage}.log"
        status = make(args, work, target, log)
        output = log.read_text()
        if status == 0 and stage == "build":
            if args.build_only:
                lines.append(f"{fault['id']}: built by make {target} in {time.time() - started:.0f} s")
                shutil.rmtree(work, ignore_errors=True)
                return fault["id"], "built", lines
            continue
        if status is None:
            verdict = "NOT BUILT" if stage == "build" else "MISSED"
            lines.append(f"{fault['id']}: {verdict}, make {target} timed out after {args.timeout} s")
        elif stage == "build":
            verdict = "NOT BUILT"
            lines.append(f"{fault['id']}: NOT BUILT, make {target} failed; the row leaves the table "
                         f"(plant_faults.py retire {fault['id']}) and a new row is drawn")
        else:
            verdict = "caught" if status != 0 else "MISSED"
            lines.append(f"{fault['id']}: {verdict} by make {target} in {time.time() - started:.0f} s")
        lines += [f"{fault['id']}:   {line}" for line in failed_targets(output)[:2]]
        lines.append(f"{fault['id']}:   log {log}")
        if verdict == "caught" and not args.keep:
            shutil.rmtree(work, ignore_errors=True)
            lines.pop()
        return fault["id"], verdict, lines


def selected(args, fault):
    if args.only and fault["id"] not in args.only:
        return False
    if args.check and fault["check"] not in args.check:
        return False
    return fault["check"] not in args.not_check


def make_targets(root, checks):
    # A target that make does not know would fail in every copy and look like a caught fault
    for target in checks:
        question = subprocess.run(["make", "-q", "-C", str(root), target], capture_output=True, text=True)
        if question.returncode not in (0, 1):
            raise SystemExit(f"{target} is not a make target: {question.stderr.strip()}")


def run(args):
    root = Path(args.root)
    faults = [f for f in load_table(root) if selected(args, f)]
    if not faults:
        raise SystemExit("no row of the table is selected")
    if args.workdir:
        Path(args.workdir).mkdir(parents=True, exist_ok=True)
    # Every row is located before any copy is made, so a stale row fails at once. A row shown to be
    # equivalent stays in the table with its reason and is not run.
    for fault in faults:
        locate(root, fault)

    checks = sorted({fault["check"] for fault in faults})
    make_targets(root, [name for check in checks for name in (f"{check}-build", check)])
    for fault in faults:
        if "equivalent" in fault:
            print(f"{fault['id']}: equivalent, not run: {fault['equivalent']}", flush=True)
    faults = [fault for fault in faults if "equivalent" not in fault]
    if not faults:
        raise SystemExit("every fault in the table is marked equivalent")
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for fault_id, verdict, lines in pool.map(lambda fault: run_one(args, fault), faults):
            print("\n".join(lines), flush=True)
            verdicts[fault_id] = verdict
    if args.build_only:
        unbuilt = [name for name, verdict in verdicts.items() if verdict != "built"]
        print(f"{len(verdicts) - len(unbuilt)} built, {len(unbuilt)} not built")
        return 1 if unbuilt else 0
    caught = [name for name, verdict in verdicts.items() if verdict == "caught"]
    missed = [name for name, verdict in verdicts.items() if verdict == "MISSED"]
    unbuilt = [name for name, verdict in verdicts.items() if verdict == "NOT BUILT"]
    print(f"{len(caught)} caught, {len(missed)} missed, {len(unbuilt)} not built")
    for name in unbuilt:
        print(f"not built: {name}")
    for name in missed:
        print(f"missed: {name}")
    return 0 if len(caught) == len(verdicts) else 1


def retire(args):
    # A row leaves the table only when its copy does not build. The build stage is run again here,
    # and the row is replaced by a comment that keeps its line and operator.
    root = Path(args.root)
    rows = {fault["id"]: fault for fault in load_table(root)}
    if args.id not in rows:
        raise SystemExit(f"{args.id}: no such row")
    fault = rows[args.id]
    target = f"{fault['check']}-build"
    make_targets(root, [target])
    if args.workdir:
        Path(args.workdir).mkdir(parents=True, exist_ok=True)
    work, _ = planted_copy(args, fault)
    status = make(args, work, target, work / "fault-build.log")
    if status == 0:
        raise SystemExit(f"{args.id}: make {target} passes on its copy, so the row stays")
    if status is None:
        raise SystemExit(f"{args.id}: make {target} timed out on its copy, so the row stays")
    blocks = re.split(r"(?m)^(?=\[\[fault\]\]$)", (root / TABLE).read_text())
    note = (f"# {fault['id']} ({fault['file']}, {fault['operator']} on \"{fault['original']}\") left the table: "
            f"make {target} fails on its copy\n\n")
    kept = [note if tomllib.loads(block).get("fault", [{}])[0].get("id") == args.id else block
            for block in blocks]
    (root / TABLE).write_text("".join(kept))
    shutil.rmtree(work, ignore_errors=True)
    print(f"{args.id}: not built, removed from {TABLE}; draw a new row for it")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(ROOT), help="top of the tree that holds the table")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw", help="append new rows to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--group", action="append", required=True,
                             help="NAME:CHECK:OPERATOR,...:GLOB,...")
    run_parser = sub.add_parser("run", help="plant each fault in a copy and run its check")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--check", action="append", default=[], help="run only the rows with this check")
    run_parser.add_argument("--not-check", action="append", default=[], help="leave out the rows with this check")
    run_parser.add_argument("--workdir", default=None)
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--build-only", action="store_true", help="run the build stage alone, e.g. on new rows")
    run_parser.add_argument("--jobs", type=int, default=1, help="faults run side by side")
    run_parser.add_argument("--seed-build", help="build folder to copy into each copy, e.g. build/top/synth")
    retire_parser = sub.add_parser("retire", help="remove a row whose copy does not build")
    retire_parser.add_argument("id")
    retire_parser.add_argument("--workdir", default=None)
    retire_parser.add_argument("--timeout", type=int, default=1800)
    retire_parser.add_argument("--seed-build", help="build folder to copy into the copy")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "retire":
        return retire(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
