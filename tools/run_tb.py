#!/usr/bin/env python3
"""Build the top-level testbench with Verilator and run test cases against the model."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import socket
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
CASES = ROOT / "tests" / "cases"
# Set by --fail-fast at the first failed case: cases not yet started are not run, and running
# simulations are ended. A planted-fault check needs only one failure.
STOP = threading.Event()


class Stopped(Exception):
    """The run was ended because another case failed under --fail-fast."""


def wait_process(process, deadline):
    """Exit status of process, None at the deadline; Stopped when another case failed."""
    while process.poll() is None:
        if STOP.is_set():
            raise Stopped
        if time.time() >= deadline:
            return None
        time.sleep(0.2)
    return process.returncode
TB_SOURCES = [
    "tb/top/tb_pkg.sv",
    "tb/models/sram_model.sv",
    "tb/models/pcap_writer.sv",
    "tb/models/rgmii_phy_model.sv",
    "tb/top/direction_bench.sv",
    "tb/top/host_client.sv",
    "tb/top/log_selftest.sv",
    "tb/top/capture_checker.sv",
    "tb/top/host_sequences.sv",
    "tb/top/sram_efficiency.sv",
    "tb/top/client_bridge.sv",
    "tb/top/tb_top.sv",
    "tb/top/tb_support.cpp",
]
VERILATOR_FLAGS = [
    "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "tb_top",
    "-CFLAGS", "-O1", "--output-split", "3000", "--output-split-cfuncs", "3000",
]
# One generated file holds a coroutine of some 200,000 lines that Verilator cannot split, and gcc
# spends more than 12 minutes on it at -O1 against about 2 at -O0. Generated files over 8 MB
# therefore compile at -O0, without the precompiled header, which was made for -O1.
LARGE_FILE_RULES = """\
LARGE := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +8M))
$(LARGE): CPPFLAGS += -O0
$(LARGE): VK_PCH_I_FAST = -include $(VK_PCH_H)
$(LARGE): VK_PCH_I_SLOW = -include $(VK_PCH_H)
"""
CW_DECISIONS = 2160
LANE_RATE_MHZ = 468.75
EVENT_MATCH_NS = 10.0
CLOSING = re.compile(r"^tb_top (\S+): (\d+) passed, (\d+) failed$", re.M)
FAILED_CHECK = re.compile(r"^tb_top (.+?): FAIL\b", re.M)
LISTED_MISSES = ROOT / "tests" / "listed_misses.toml"

# Checkers that probe a unit are built in once monitor_top holds its instance (and the PHY model
# can send frames, for the host port). Until then their checks fail as not built.
UNIT_DEFINES = {
    "TB_EVENT_LOG": [("rtl/top/monitor_top.sv", r"\bu_event_log\b")],
    "TB_CAPTURE": [("rtl/top/monitor_top.sv", r"\bu_capture\b"), ("rtl/top/monitor_top.sv", r"\bu_sram_controller\b")],
    "TB_HOST": [("rtl/top/monitor_top.sv", r"\bu_host_protocol\b"),
                ("tb/models/rgmii_phy_model.sv", r"\btask\b[^;]*\bsend_frame\b")],
    "TB_TRIGGERS": [("rtl/slice/slice_top.sv", r"\boutput\b[^;]*\bmatch_fire\b"),
                    ("rtl/top/monitor_top.sv", r"\bsettings_load\b")],
}


def unit_defines():
    defines = []
    for name, patterns in UNIT_DEFINES.items():
        found = True
        for path, pattern in patterns:
            text = Path(ROOT, path).read_text() if Path(ROOT, path).exists() else ""
            found &= re.search(pattern, text) is not None
        if found:
            defines.append(f"+define+{name}")
    return defines


def digest(paths, extra=""):
    """Hash of file names and contents, so that only a change of content triggers work."""
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(ROOT, path).read_bytes())
    return hasher.hexdigest()


def design_files(file_list):
    lines = Path(ROOT, file_list).read_text().splitlines()
    files = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    models = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "ecp5").glob("*.sv"))
    return models + files


def build(sources, jobs, obj, threads=0):
    binary = obj / "Vtb_top"
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True).stdout
    flags = VERILATOR_FLAGS + unit_defines() + ["-MAKEFLAGS", "-f large.mk"]
    if threads > 1:
        flags += ["--threads", str(threads)]
    stamp = digest(sources, version + " ".join(flags) + LARGE_FILE_RULES)
    if binary.exists() and (obj / "stamp").exists() and (obj / "stamp").read_text() == stamp:
        print("tb: binary up to date")
        return binary
    obj.mkdir(parents=True, exist_ok=True)
    (obj / "stamp").unlink(missing_ok=True)
    (obj / "large.mk").write_text(LARGE_FILE_RULES)
    print(f"tb: units built in: {' '.join(d.removeprefix('+define+') for d in unit_defines()) or 'none'}")
    # Sources are named from the top of the tree, so the generated C++ does not depend on where the
    # tree is and the compiler cache serves the copies of the planted faults too.
    command = ["verilator", *flags, "-j", str(jobs), "--Mdir", str(obj), "-o", "Vtb_top", *sources]
    started = time.time()
    log = obj / "build.log"
    # Verilator's make would otherwise join the job slots of a calling make and compile one file at
    # a time, so it is given its own --jobs.
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS")}
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env={**environment, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        print(log.read_text()[-6000:])
        sys.exit(f"tb: verilator failed, see {log}")
    (obj / "stamp").write_text(stamp)
    print(f"tb: built in {time.time() - started:.0f} s")
    return binary


def merged_direction(case, index):
    merged = dict(case.get("defaults", {}))
    merged.update(case.get("direction", {}).get(str(index), {}))
    return merged


def line_time_ns(merged, first_start, codeword, symbol):
    decision = first_start + codeword * CW_DECISIONS + 6 * symbol
    ui = decision // 4
    ui_ns = 1e3 / (LANE_RATE_MHZ * (1 + merged.get("ppm", 0) * 1e-6))
    return ui * ui_ns + sum(ns for stop_ui, ns in merged.get("clock_stops", []) if stop_ui < ui)


def write_events(case_path, outdir):
    """Bursts and dead stretches that hit every direction at one line time, for the stamp spread.

    The n-th burst (or dead stretch) of each direction is one event when all of them fall within
    EVENT_MATCH_NS of each other. Others, such as background errors, are left out.
    """
    case = tomllib.loads(case_path.read_text())
    directions = int(case.get("directions", 4))
    starts = []
    for direction in range(directions):
        header = (outdir / f"d{direction}.expect").read_text().splitlines()[0]
        starts.append(int(header.split()[-1]))
    lines = []
    for kind, word in (("bursts", "burst"), ("dead", "dead")):
        entries = [merged_direction(case, d).get(kind, []) for d in range(directions)]
        for slot in range(min(len(e) for e in entries)):
            times = [line_time_ns(merged_direction(case, d), starts[d], *entries[d][slot][:2])
                     for d in range(directions)]
            if max(times) - min(times) > EVENT_MATCH_NS:
                continue
            lines += [f"{word} {slot} {d} {entries[d][slot][0]} {entries[d][slot][1]}" for d in range(directions)]
    (outdir / "events.txt").write_text("".join(line + "\n" for line in lines))


def generate(name, build_root):
    case_path = CASES / f"{name}.toml"
    outdir = build_root / "cases" / name
    model = sorted((ROOT / "model" / "pcsmodel").glob("*.py")) + [ROOT / "spec" / "linkformat.toml", case_path]
    stamp = digest([p.relative_to(ROOT) for p in model])
    if (outdir / "stamp").exists() and (outdir / "stamp").read_text() == stamp:
        return outdir
    outdir.mkdir(parents=True, exist_ok=True)
    (outdir / "stamp").unlink(missing_ok=True)
    result = subprocess.run([sys.executable, "-m", "pcsmodel.case", str(case_path), str(outdir)],
                            cwd=ROOT, env={**os.environ, "PYTHONPATH": str(ROOT / "model")},
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"model failed on {name}: {result.stderr.strip()}")
    write_events(case_path, outdir)
    (outdir / "stamp").write_text(stamp)
    return outdir


def run_with_client(command, outdir, handle, client, timeout):
    """The simulation, and the PC client on the port that its bridge names in bridge_port.

    The client's resend time-out is in wall-clock seconds, and the simulation runs about 60,000
    times slower than the board, so it gets 20 s. Once it exits, the bridge is told its status.
    """
    deadline = time.time() + timeout
    port_file = outdir / "bridge_port"
    port_file.unlink(missing_ok=True)
    simulation = subprocess.Popen(command, cwd=outdir, stdout=handle, stderr=subprocess.STDOUT)
    runner = None
    try:
        while not port_file.exists() and simulation.poll() is None and time.time() < deadline:
            if STOP.is_set():
                raise Stopped
            time.sleep(0.2)
        if port_file.exists():
            port = int(port_file.read_text())
            with open(outdir / "client.txt", "w") as output, open(outdir / "client.err", "w") as errors:
                runner = subprocess.Popen([sys.executable, "-m", "pcsclient", "--monitor", f"127.0.0.1:{port}",
                                           "--bind", "127.0.0.1:0", "--timeout", "20", "--tries", "8", "--wake", "0", *client],
                                          cwd=ROOT / "client", stdout=output, stderr=errors)
                while runner.poll() is None and simulation.poll() is None and time.time() < deadline:
                    if STOP.is_set():
                        raise Stopped
                    time.sleep(0.2)
            if runner.poll() is not None:
                with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sender:
                    sender.sendto(f"end {runner.returncode}".encode(), ("127.0.0.1", port))
        return wait_process(simulation, deadline)
    finally:
        for process in (runner, simulation):
            if process is not None and process.poll() is None:
                process.kill()
                process.wait()


def run_case(binary, name, timeout, plusargs, build_root):
    started = time.time()
    if STOP.is_set():
        return name, f"tb_top {name}: not run (stopped after a failed case)", False, 0.0
    try:
        outdir = generate(name, build_root)
        client = tomllib.loads((CASES / f"{name}.toml").read_text()).get("testbench", {}).get("client")
    except (RuntimeError, OSError, tomllib.TOMLDecodeError) as error:
        return name, f"tb_top {name}: 0 passed, 1 failed ({error})", False, 0.0
    log = outdir / "tb.log"
    command = [str(binary), f"+case_dir={outdir}", f"+case_name={name}", f"+pcap={outdir / 'port.pcap'}",
               "+verilator+error+limit+1000000", *plusargs]
    try:
        with open(log, "w") as handle:
            if client:
                code = run_with_client(command, outdir, handle, client, timeout)
            else:
                simulation = subprocess.Popen(command, cwd=outdir, stdout=handle, stderr=subprocess.STDOUT)
                try:
                    code = wait_process(simulation, started + timeout)
                finally:
                    if simulation.poll() is None:
                        simulation.kill()
                        simulation.wait()
    except Stopped:
        return name, f"tb_top {name}: not finished (stopped after a failed case)", False, time.time() - started
    elapsed = time.time() - started
    text = log.read_text(errors="replace")
    closing = [m for m in CLOSING.finditer(text) if m.group(1) == name]
    if code is None:
        return name, f"tb_top {name}: 0 passed, 1 failed (time-out after {timeout} s)", False, elapsed
    if not closing:
        tail = text.strip().splitlines()[-1:] or ["no output"]
        return name, f"tb_top {name}: 0 passed, 1 failed (no closing line, exit {code}: {tail[0]})", False, elapsed
    line = closing[-1].group(0)
    ok = code == 0 and int(closing[-1].group(3)) == 0
    if code != 0 and int(closing[-1].group(3)) == 0:
        line += f" (exit {code})"
    listed = listed_misses().get(name)
    if listed is not None:
        note, ok = listed_verdict(name, text, ok, int(closing[-1].group(3)), listed)
        line += note
    return name, line, ok, elapsed


def listed_verdict(name, text, ok, failed, listed):
    """A listed case passes only when its listed checks, and nothing else, failed."""
    failed_checks = sorted(set(FAILED_CHECK.findall(text)) - {name})
    if ok:
        return " (a listed miss that now passes: take it off tests/listed_misses.toml)", False
    if failed_checks == sorted(listed["checks"]) and failed == len(listed["checks"]):
        return f" (listed miss: {', '.join(failed_checks)}, {listed['reason']})", True
    return f" (listed miss {', '.join(listed['checks'])}, but failed {', '.join(failed_checks) or 'no named check'})", False


def listed_misses():
    try:
        table = tomllib.loads(LISTED_MISSES.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"tb: cannot read {LISTED_MISSES}: {error}")
    for name, entry in table.items():
        if not entry.get("checks") or not entry.get("reason"):
            raise SystemExit(f"tb: {LISTED_MISSES}: {name} needs checks and a reason")
    return table


def case_names(selection):
    names = sorted(p.stem for p in CASES.glob("*.toml") if not p.stem.startswith("model_"))
    if selection in ("full", "long"):
        return [n for n in names if n.endswith(f"_{selection}")]
    return [n for n in names if not n.endswith(("_full", "_long"))]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: the set)")
    parser.add_argument("--set", choices=("ci", "full", "long"), default="ci")
    parser.add_argument("--jobs", type=int, default=15)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per case")
    parser.add_argument("--file-list", default="flow/files.f")
    parser.add_argument("--extra", action="append", default=[], help="more sources, ahead of the design")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to every run")
    parser.add_argument("--build", default=str(BUILD), help="build folder of the cases (and of the binary)")
    parser.add_argument("--obj", help="build folder of the binary (default: obj in the build folder)")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--fail-fast", action="store_true",
                        help="end the run at the first failed case; the cases not finished are named and fail")
    parser.add_argument("--threads", type=int, default=0,
                        help="Verilator threads per simulation, built into obj-threads-N unless --obj is given")
    args = parser.parse_args(argv)

    # the stand-in log writer probes the slices only while the event log is missing
    tb_sources = [s for s in TB_SOURCES if not (s.endswith("log_selftest.sv") and "+define+TB_EVENT_LOG" in unit_defines())]
    sources = args.extra + design_files(args.file_list) + tb_sources
    missing = [s for s in sources if not Path(ROOT, s).exists()]
    if missing:
        sys.exit(f"tb: missing sources: {' '.join(missing)}")
    build_root = Path(args.build).resolve()
    obj = build_root / (f"obj-threads-{args.threads}" if args.threads > 1 else "obj")
    binary = build(sources, args.jobs, Path(args.obj).resolve() if args.obj else obj, args.threads)
    if args.build_only:
        return 0

    names = args.cases or case_names(args.set)
    unknown = [n for n in names if not (CASES / f"{n}.toml").exists()]
    if unknown or not names:
        sys.exit(f"tb: no such case: {' '.join(unknown) or '(empty set)'}")
    results = []
    lines = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_case, binary, n, args.timeout, args.plusarg, build_root) for n in names]
        for future in concurrent.futures.as_completed(futures):
            name, line, ok, elapsed = future.result()
            print(f"{line}  [{elapsed:.0f} s]", flush=True)
            results.append(ok)
            lines.append(line)
            if args.fail_fast and not ok:
                STOP.set()
    passed = sum(results)
    listed = sum(1 for line in lines if "(listed miss:" in line)
    print(f"{passed - listed} passed, {len(results) - passed} failed, {listed} listed misses")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
