#!/usr/bin/env python3
"""Synthesize the modules of the sized units out of context and hold each unit to its baseline."""

import argparse
import concurrent.futures
import hashlib
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BLOCK_RAM = "DP16KD"
# Cells that take no LUT position and no block RAM
UNCOUNTED = {"TRELLIS_FF"}
SUMMARY = re.compile(r"^\s+(\d+) (wires|wire bits|public wires|public wire bits|ports|port bits|cells|memories|"
                     r"memory bits|processes)$")
CELL = re.compile(r"^\s+(\d+)\s+([A-Za-z_][\w$]*)$")


class SizeError(Exception):
    pass


def parse_stat(text, module):
    # Cell counts of the one module that synthesis left, flattened. Every line must be understood.
    header = f"=== {module} ==="
    if header not in text.splitlines():
        raise SizeError(f"{module}: no statistics section")
    lines = text.splitlines()
    body = lines[lines.index(header) + 1:]
    cells = {}
    for line in body:
        if not line.strip() or line.strip().startswith(("+", "|")):
            continue
        if line.startswith("==="):
            raise SizeError(f"{module}: a second module in the statistics ({line.strip()}), so it was not flattened")
        if SUMMARY.match(line):
            continue
        match = CELL.match(line)
        if not match:
            raise SizeError(f"{module}: unparsed statistics line '{line.strip()}'")
        cells[match.group(2)] = int(match.group(1))
    if not cells:
        raise SizeError(f"{module}: no cells in the statistics")
    return cells


def positions(cells, weights, module):
    unknown = sorted(set(cells) - set(weights) - UNCOUNTED - {BLOCK_RAM})
    if unknown:
        raise SizeError(f"{module}: no weight for cell type {', '.join(unknown)}")
    return sum(weight * cells.get(name, 0) for name, weight in weights.items())


def judge(config, stats):
    # Returns the module rows, the unit rows and whether every unit is inside its limit
    weights = config["weights"]
    baseline = config["baseline"]
    percent = config["limit_percent"]
    module_rows, unit_rows, passed = [], [], True
    measured = {}
    for unit in config["units"].values():
        for module in unit["modules"] + unit.get("charged_growth", []):
            if module in measured:
                continue
            if module not in stats:
                raise SizeError(f"{module}: not synthesized")
            if module not in baseline:
                raise SizeError(f"{module}: no baseline")
            cells = stats[module]
            measured[module] = (positions(cells, weights, module), cells.get(BLOCK_RAM, 0))
            before = (positions(baseline[module], weights, module), baseline[module][BLOCK_RAM])
            module_rows.append((module, cells, measured[module], before))

    for name, unit in config["units"].items():
        base_luts = sum(positions(baseline[module], weights, module) for module in unit["modules"])
        base_rams = sum(baseline[module][BLOCK_RAM] for module in unit["modules"])
        now_luts = sum(measured[module][0] for module in unit["modules"])
        now_rams = sum(measured[module][1] for module in unit["modules"])
        # A charged module adds its growth only. It gives no credit when it shrinks.
        for module in unit.get("charged_growth", []):
            now_luts += max(0, measured[module][0] - positions(baseline[module], weights, module))
            now_rams += max(0, measured[module][1] - baseline[module][BLOCK_RAM])
        inside = now_luts * 100 <= base_luts * percent and now_rams * 100 <= base_rams * percent
        verdict = "ok" if inside else "FAIL"

        # A listed miss is taken only while the unit stays above its limit and at or below the
        # listed figure, so the listing must follow the design
        listed = config.get("listed_misses", {}).get(name)
        if listed is not None:
            if inside:
                verdict = "FAIL, listed miss now inside the limit"
            elif now_luts <= listed["positions"] and now_rams <= listed["block_rams"]:
                verdict = "listed miss"
            else:
                verdict = f"FAIL, above the listed {listed['positions']} / {listed['block_rams']}"
        passed &= verdict in ("ok", "listed miss")
        unit_rows.append((name, (base_luts, base_rams), (now_luts, now_rams),
                          (base_luts * percent // 100, base_rams * percent // 100), verdict))
    return module_rows, unit_rows, passed


def table(config, module_rows, unit_rows):
    types = list(config["weights"]) + [BLOCK_RAM]
    widths = [len(name) + 2 for name in types]
    lines = [f"{'module':<16}" + "".join(f"{name:>{width}}" for name, width in zip(types, widths))
             + f"{'positions':>11}{'baseline':>10}"]
    for module, cells, (luts, _), (base_luts, _) in module_rows:
        lines.append(f"{module:<16}" + "".join(f"{cells.get(name, 0):>{width}}" for name, width in zip(types, widths))
                     + f"{luts:>11}{base_luts:>10}")
    lines.append("")
    lines.append(f"LUT4 positions / DP16KD, limit {config['limit_percent']}% of the baseline")
    lines.append(f"{'unit':<10}{'baseline':>12}{'now':>12}{'limit':>12}  verdict")
    for name, base, now, limit, verdict in unit_rows:
        cells = [f"{luts} / {rams}" for luts, rams in (base, now, limit)]
        lines.append(f"{name:<10}" + "".join(f"{cell:>12}" for cell in cells) + f"  {verdict}")
    return "\n".join(lines) + "\n"


def synthesize(module, sources, out):
    stat = out / f"{module}.stat"
    stat.unlink(missing_ok=True)
    script = f"read_slang --top {module} {' '.join(sources)}; synth_ecp5 -nowidelut -top {module}; tee -q -o {stat} stat"
    result = subprocess.run(["yosys", "-q", "-l", str(out / f"{module}.log"), "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not stat.exists():
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise SizeError(f"{module}: yosys failed ({result.returncode}): " + " | ".join(tail))
    return module


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode() + b"\0" + (ROOT / path).read_bytes())
    return hasher.hexdigest()


def run(args):
    config = tomllib.loads(Path(args.baseline).read_text())
    modules = sorted({module for unit in config["units"].values()
                      for module in unit["modules"] + unit.get("charged_growth", [])})
    sources = [line.strip() for line in (ROOT / "flow" / "files.f").read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    out = Path(args.build)
    out.mkdir(parents=True, exist_ok=True)

    # Syntheses rerun only when the RTL, the module list or the tools change
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout
    stamp = digest(["flow/files.f", "tools/size_check.py", *sources], version + " ".join(modules))
    stamp_file = out / "stamp"
    if stamp_file.exists() and stamp_file.read_text() == stamp:
        print("size: syntheses up to date")
    else:
        stamp_file.unlink(missing_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda module: synthesize(module, sources, out), modules))
        stamp_file.write_text(stamp)

    stats = {module: parse_stat((out / f"{module}.stat").read_text(), module) for module in modules}
    module_rows, unit_rows, passed = judge(config, stats)
    report = table(config, module_rows, unit_rows)
    (out / "report.txt").write_text(report)
    print(report, end="")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baseline", default=str(ROOT / "flow" / "size_baseline.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "size"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    try:
        passed = run(args)
    except (SizeError, OSError, KeyError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        print(f"size: FAIL, {error}")
        return 1
    if not passed:
        print("size: FAIL, a unit is above its limit")
        return 1
    print("size: every unit inside its limit or at its listed miss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
