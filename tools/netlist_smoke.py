#!/usr/bin/env python3
"""Top-level testbench on the synthesized netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import run_tb  # noqa: E402

BUILD = ROOT / "build" / "netlist"
TESTBENCHES = sorted((ROOT / "tb" / "top").glob("*.sv"))
PROBE = re.compile(r"\bdut\.([A-Za-z_][\w.\[\]]*)")
DIRECTIONS = 4

MODULE = re.compile(r"^module\s+(\\?\S+?)\s*[(#;].*?^endmodule\b", re.M | re.S)


class SmokeError(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-15:]
        raise SmokeError(f"{command[0]} failed, see {log}\n" + "\n".join(tail))


def probes():
    """Every net of the design that the testbench reads, as flat names of the netlist."""
    names = set()
    for path in PROBE.findall("".join(bench.read_text() for bench in TESTBENCHES)):
        # A part select such as [47:32] stops the match at the colon, so drop an open bracket too
        path = re.sub(r"\[[^\]]*\]?$", "", path)
        for direction in range(DIRECTIONS):
            names.add(path.replace("gen_direction[d]", f"gen_direction[{direction}]"))
    return sorted(names)


def synthesize(outdir, nets):
    """flow/synth.sh with keep on the probed nets, so that abc9 does not absorb them into LUTs."""
    outdir.mkdir(parents=True, exist_ok=True)
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    keep = " ".join("w:" + re.sub(r"[\[\]]", "?", net) for net in nets)
    script = f"""
      read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh
      read_slang -v {cells}/ecp5/cells_bb.v -f flow/files.f --top monitor_top
      synth_ecp5 -nowidelut -top monitor_top -run :coarse
      proc -latches warn
      flatten
      select -set probes {keep}
      setattr -set keep 1 @probes
      tee -q -o {outdir}/probes.txt select -list @probes
      synth_ecp5 -nowidelut -top monitor_top -run coarse: -json {outdir}/monitor_top.json
      tee -q -o {outdir}/utilization.txt stat
    """
    script = "\n".join(line.strip() for line in script.strip().splitlines()) + "\n"

    # Rerun only when the script, the tools or a source changed
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout
    sources = [line.strip() for line in (ROOT / "flow" / "files.f").read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    stamp = run_tb.digest(["flow/files.f", *sources], script + version)
    netlist = outdir / "monitor_top.json"
    if netlist.exists() and (outdir / "stamp").exists() and (outdir / "stamp").read_text() == stamp:
        print("netlist: synthesis up to date")
        return netlist
    (outdir / "stamp").unlink(missing_ok=True)
    (outdir / "synth.ys").write_text(script)
    started = time.time()
    run(["yosys", "-q", "-l", str(outdir / "synth.log"), "-s", str(outdir / "synth.ys")], outdir / "yosys.out")
    (outdir / "stamp").write_text(stamp)
    print(f"netlist: synthesized in {time.time() - started:.0f} s")
    return netlist


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def declaration(netname):
    width = len(netname["bits"])
    offset = netname.get("offset", 0)
    if width == 1 and offset == 0:
        return ""
    low, high = offset, offset + width - 1
    return f"[{low}:{high}] " if netname.get("upto") else f"[{high}:{low}] "


def write_shim(netlist, nets, path):
    """monitor_top around the netlist, with the testbench's probes in the RTL hierarchy."""
    module = netlist["modules"]["monitor_top"]
    missing = [net for net in nets if net not in module["netnames"]]
    if missing:
        raise SmokeError(f"{len(missing)} probed nets are not in the netlist: {' '.join(missing[:8])}")

    lines = ["// monitor_top around the synthesized netlist, written by tools/netlist_smoke.py", "module monitor_top ("]
    ports = []
    for name, port in module["ports"].items():
        kind = {"input": "input  wire", "output": "output wire", "inout": "inout  wire"}[port["direction"]]
        ports.append(f"  {kind} {declaration(module['netnames'][name])}{name}")
    lines += [",\n".join(ports), ");", "", "  monitor_top_netlist netlist (.*);", ""]

    # Scope tree of the probes, with the direction index taken out. A probe is a copy, so a force
    # on it never reaches the netlist, and cases that force a reset request fail here.
    tree = {}
    for net in nets:
        parts = net.split(".")
        direction = None
        match = re.fullmatch(r"gen_direction\[(\d+)\]", parts[0])
        if match:
            direction = int(match.group(1))
            parts[0] = "gen_direction"
        node = tree
        for scope in parts[:-1]:
            node = node.setdefault(scope, {})
        node.setdefault(parts[-1], []).append((direction, net))

    def emit(node, indent, in_loop):
        pad = "  " * indent
        for name, child in node.items():
            if isinstance(child, list):
                netname = module["netnames"][child[0][1]]
                lines.append(f"{pad}wire {declaration(netname)}{name};")
                if not in_loop:
                    lines.append(f"{pad}assign {name} = netlist.{escaped(child[0][1])};")
                    continue
                lines.append(f"{pad}case (d)")
                for direction, net in sorted(child):
                    lines.append(f"{pad}  {direction}: assign {name} = netlist.{escaped(net)};")
                lines.append(f"{pad}  default: ;")
                lines.append(f"{pad}endcase")
            elif name == "gen_direction":
                lines.append(f"{pad}for (genvar d = 0; d < {DIRECTIONS}; d++) begin : gen_direction")
                emit(child, indent + 1, True)
                lines.append(f"{pad}end")
            else:
                lines.append(f"{pad}if (1) begin : {name}")
                emit(child, indent + 1, in_loop)
                lines.append(f"{pad}end")

    emit(tree, 1, False)
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def cell_library(path):
    """The yosys simulation models of the fabric cells, less those that sim/ecp5 models itself."""
    library = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip()) / "ecp5"
    project = {model.stem for model in (ROOT / "sim" / "ecp5").glob("*.sv")}
    modules = {}
    for source in ("common_sim.vh", "ccu2c_sim.vh"):
        for match in MODULE.finditer((library / source).read_text()):
            name = match.group(1).lstrip("\\")
            if name not in project:
                modules[name] = match.group(0)
    if not {"LUT4", "TRELLIS_FF", "CCU2C"} <= set(modules):
        raise SmokeError(f"the yosys library in {library} lacks LUT4, TRELLIS_FF or CCU2C")
    path.write_text("\n\n".join(modules.values()) + "\n")
    return project, set(modules)


def check_cells(netlist, project, library):
    types = {cell["type"] for cell in netlist["modules"]["monitor_top"]["cells"].values()} - {"$scopeinfo"}
    unknown = sorted(types - project - library)
    if unknown:
        raise SmokeError(f"no simulation model for {' '.join(unknown)}")
    return sorted(types & project), sorted(types & library)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["basic"])
    parser.add_argument("--netlist", help="JSON netlist to test instead of synthesizing one with probes kept")
    parser.add_argument("--build", default=str(BUILD), help="work folder")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds per case")
    parser.add_argument("--jobs", type=int, default=15)
    args = parser.parse_args(argv)

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        nets = probes()
        if args.netlist:
            source = Path(args.netlist).resolve()
        else:
            source = synthesize(build / "synth", nets)
        try:
            netlist = json.loads(source.read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise SmokeError(f"cannot read {source}: {error}") from error
        if "monitor_top" not in netlist.get("modules", {}):
            raise SmokeError(f"{source} has no module monitor_top")
        project, library = cell_library(build / "yosys_cells.v")
        from_project, from_library = check_cells(netlist, project, library)
        print(f"netlist: {len(netlist['modules']['monitor_top']['cells'])} cells, {len(nets)} probed nets")
        print(f"netlist: models from sim/ecp5: {' '.join(from_project)}")
        print(f"netlist: models from yosys: {' '.join(from_library)}")

        verilog = build / "monitor_top_netlist.v"
        run(["yosys", "-q", "-p", f"read_json {source}; rename monitor_top monitor_top_netlist; "
             f"select monitor_top_netlist; write_verilog -noattr -selected {verilog}"], build / "write_verilog.log")
        write_shim(netlist, nets, build / "monitor_top_shim.sv")
        # The testbench imports the RTL packages, which the netlist no longer carries
        packages = [str(ROOT / line.strip()) for line in (ROOT / "flow" / "files.f").read_text().splitlines()
                    if line.strip().endswith("_pkg.sv") and not line.startswith("#")]
        (build / "files.f").write_text("\n".join([*packages, str(build / "yosys_cells.v"), str(verilog),
                                                  str(build / "monitor_top_shim.sv")]) + "\n")

        # The runner keeps its case folders in build/tb, so we move them to ours
        run_tb.BUILD = build
        try:
            status = run_tb.main(["--file-list", str(build / "files.f"), "--obj", str(build / "obj"),
                                  "--timeout", str(args.timeout), "--jobs", str(args.jobs), *args.cases])
        except SystemExit as stop:
            raise SmokeError(str(stop.code)) from stop
        print(f"netlist: {time.time() - started:.0f} s in all")
        if status != 0:
            raise SmokeError("the testbench failed on the netlist")
    except SmokeError as error:
        print(f"netlist: FAIL ({error})")
        return 1
    print(f"netlist: pass ({' '.join(args.cases)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
