#!/usr/bin/env python3
"""Line coverage of the RTL from the top-level testbench."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import run_tb  # noqa: E402

BUILD = ROOT / "build" / "cov"
TARGET = 90.0
POINT = re.compile(r"^C '(.*)' (\d+)$")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")
FUNCTION = re.compile(r"^\s*function\b.*?(\w+)\s*\(")


class CoverageError(Exception):
    pass


def parse_points(path):
    """The line coverage points of one Verilator coverage file as (file, lines, count)."""
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise CoverageError(f"{path}: cannot read ({error.strerror})") from error
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path}: not a Verilator coverage file")
    points = []
    for number, line in enumerate(lines[1:], start=2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line: {line[:80]}")
        fields = {}
        for item in match.group(1).split("\x01"):
            key, _, value = item.partition("\x02")
            if key:
                fields[key] = value
        if "f" not in fields or "l" not in fields or "page" not in fields:
            raise CoverageError(f"{path}:{number}: point without file, line or page")
        if not fields["page"].startswith(("v_line/", "v_branch/")):
            continue
        covered_lines = set()
        for part in (fields.get("S") or fields["l"]).split(","):
            span = RANGE.match(part)
            if not span:
                raise CoverageError(f"{path}:{number}: unparsed line range {part!r}")
            first = int(span.group(1))
            covered_lines.update(range(first, int(span.group(2) or first) + 1))
        points.append((fields["f"], covered_lines, int(match.group(2))))
    if not points:
        raise CoverageError(f"{path}: no line coverage points")
    return points


def relative(name):
    path = Path(name)
    if path.is_absolute():
        try:
            return str(path.resolve().relative_to(ROOT))
        except ValueError:
            return str(path)
    return str(path)


# A line counts as run when any point that spans it has a count, so the line of an if is run
# whenever its block is, whichever branch was taken
def line_table(paths):
    """Per source file, the set of coverable lines and the set of lines run at least once."""
    coverable = defaultdict(set)
    hit = defaultdict(set)
    for path in paths:
        for name, lines, count in parse_points(path):
            name = relative(name)
            coverable[name] |= lines
            if count > 0:
                hit[name] |= lines
    return coverable, hit


def report(paths, uncovered_out=None):
    coverable, hit = line_table(paths)
    rtl_files = sorted(name for name in coverable if name.startswith("rtl/"))
    if not rtl_files:
        raise CoverageError("no RTL file in the coverage data")
    expected = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").rglob("*.sv"))
    silent = [name for name in expected if name not in coverable]

    directories = defaultdict(lambda: [0, 0])
    uncovered = []
    for name in rtl_files:
        missed = sorted(coverable[name] - hit[name])
        directory = str(Path(name).parent)
        directories[directory][0] += len(coverable[name]) - len(missed)
        directories[directory][1] += len(coverable[name])
        uncovered.append((name, missed))

    print(f"{'directory':<14} {'lines':>7} {'covered':>8} {'percent':>8}")
    total_hit = total_lines = 0
    for directory in sorted(directories):
        lines_hit, lines = directories[directory]
        total_hit += lines_hit
        total_lines += lines
        print(f"{directory:<14} {lines:>7} {lines_hit:>8} {100.0 * lines_hit / lines:>7.1f}%")
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':<14} {total_lines:>7} {total_hit:>8} {percent:>7.1f}%")
    for name in silent:
        print(f"no coverage points: {name}")

    if uncovered_out:
        with open(uncovered_out, "w") as handle:
            for name, missed in sorted(uncovered, key=lambda item: -len(item[1])):
                for first, last in spans(missed):
                    handle.write(f"{name}:{first}-{last} {last - first + 1} {enclosing(name, first)}\n")
    return percent


def spans(numbers):
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


def enclosing(name, line):
    """The function around a line, if any, because a function that only constants call never runs."""
    source = (ROOT / name).read_text().splitlines()
    for number in range(min(line, len(source)) - 1, -1, -1):
        text = source[number]
        if re.match(r"^\s*endfunction\b", text) and number < line - 1:
            return "-"
        match = FUNCTION.match(text)
        if match:
            return f"function {match.group(1)}"
    return "-"


# The runner takes no Verilator flags, so we reuse its build and its case runs with the flag added
# and their folders moved to build/cov
def build(jobs):
    run_tb.BUILD = BUILD
    run_tb.VERILATOR_FLAGS = [*run_tb.VERILATOR_FLAGS, "--coverage-line"]
    sources = run_tb.design_files("flow/files.f") + run_tb.TB_SOURCES
    return run_tb.build(sources, jobs, BUILD / "obj")


def run_cases(binary, names, jobs, timeout):
    """Runs each case in its own folder and returns the coverage files and the failed cases."""
    files, failed = [], []

    def one(name):
        data = BUILD / "cases" / name / "coverage.dat"
        data.unlink(missing_ok=True)
        result = run_tb.run_case(binary, name, timeout, [f"+verilator+coverage+file+{data}"], BUILD)
        return result, data

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for (name, line, ok, elapsed), data in pool.map(one, names):
            print(f"{line}  [{elapsed:.0f} s]", flush=True)
            if not ok:
                failed.append(name)
            files.append(data)
    return files, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: the set)")
    parser.add_argument("--set", choices=("ci", "full", "all"), default="ci")
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--timeout", type=int, default=14400, help="seconds per case")
    parser.add_argument("--target", type=float, default=TARGET, help="percent of RTL lines")
    parser.add_argument("--report", nargs="+", metavar="DAT", help="only report on these coverage files")
    parser.add_argument("--build", default=str(ROOT / "build" / "cov"), help="build folder of the binary and the cases")
    args = parser.parse_args(argv)

    global BUILD
    BUILD = Path(args.build).resolve()

    problems = []
    try:
        if args.report:
            files = [Path(p) for p in args.report]
        else:
            started = time.time()
            binary = build(args.jobs)
            if args.cases:
                names = args.cases
            elif args.set == "all":
                names = run_tb.case_names("ci") + run_tb.case_names("full")
            else:
                names = run_tb.case_names(args.set)
            unknown = [n for n in names if not (run_tb.CASES / f"{n}.toml").exists()]
            if unknown:
                raise CoverageError(f"no such case: {' '.join(unknown)}")
            files, failed = run_cases(binary, names, args.jobs, args.timeout)
            print(f"coverage: {len(files)} cases run in {time.time() - started:.0f} s")

            # A case that stops on $fatal writes no coverage file
            if failed:
                problems.append(f"{len(failed)} cases failed: {' '.join(failed)}")
            missing = [str(f) for f in files if not f.exists()]
            if missing:
                problems.append(f"coverage file missing: {' '.join(missing)}")
            files = [f for f in files if f.exists()]
            if not files:
                raise CoverageError("; ".join(problems))
            merged = BUILD / "merged.dat"
            subprocess.run(["verilator_coverage", "--write", str(merged), *map(str, files)], check=True)
            subprocess.run(["verilator_coverage", "--annotate", str(BUILD / "annotated"), "--annotate-min", "1",
                            str(merged)], check=True, stdout=subprocess.DEVNULL)
        percent = report(files, None if args.report else BUILD / "uncovered.txt")
    except (CoverageError, subprocess.CalledProcessError) as error:
        print(f"coverage: FAIL ({error})")
        return 1

    if percent < args.target:
        problems.append(f"{percent:.1f}% of RTL lines, target {args.target:.0f}%")
    if problems:
        print(f"coverage: FAIL ({'; '.join(problems)})")
        return 1
    print(f"coverage: pass ({percent:.1f}% of RTL lines, target {args.target:.0f}%)")
    return 0

if __name__ == "__main__":
    sys.exit(main())
