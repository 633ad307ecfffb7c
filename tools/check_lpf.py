#!/usr/bin/env python3
"""Check the LPF constraints against the synthesized top level and the Trellis I/O database."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
LVDS_PAIRS = 36
TERMINATED_BANKS = {2, 3, 6, 7}
SUPPLY = {"LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5",
          "LVCMOS12": "1.2"}
# Clock rates of the specification, MHz; a constraint must not ask for less
REQUIRED_MHZ = [
    (r"osc_in", 25.0),
    (r"core_clk", 93.75),
    (r"sram_clk", 150.0),
    (r"host_clk", 125.0),
    (r"rgmii_rxc", 125.0),
    (r"rx_clock_p\[[0-3]\]", 234.375),
    (r"gen_direction\[[0-3]\]\.u_rx\.eclk", 234.375),
    (r"gen_direction\[[0-3]\]\.u_rx\.sclk", 117.1875),
]
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "SCLK", "ECLK", "CLKI", "ECLKI", "CLK0", "CLK1",
              "CLK2", "CLK3"}


def strip_comments(text):
    lines = []
    for line in text.splitlines():
        line = line.split("//")[0].split("#")[0]
        lines.append(line)
    return "\n".join(lines)


def parse_lpf(path, errors):
    locate, iobuf, frequency, banks = {}, {}, [], {}
    with open(path) as handle:
        text = strip_comments(handle.read())
    statements = [statement.strip() for statement in text.split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    for statement in statements:
        flat = " ".join(statement.split())
        if not flat:
            continue
        where = "%s: '%s'" % (path, flat)
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', flat)
        if match:
            if match.group(1) in locate:
                errors.append("%s: %s located twice" % (path, match.group(1)))
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+)', flat)
        if match:
            if match.group(1) in iobuf:
                errors.append("%s: %s has two IOBUF lines" % (path, match.group(1)))
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', flat, re.IGNORECASE)
        if match:
            frequency.append((match.group(1).upper(), match.group(2), float(match.group(3))))
            continue
        match = re.fullmatch(r"BANK (\d) VCCIO ([0-9.]+) V", flat)
        if match:
            banks[int(match.group(1))] = match.group(2)
            continue
        errors.append("unparsed statement %s" % where)
    return locate, iobuf, frequency, banks


def load_sites(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    sites = {}
    for site, place in database["packages"][PACKAGE].items():
        entry = metadata[(place["row"], place["col"], place["pio"])]
        sites[site] = (entry["bank"], place["row"], place["col"], place["pio"])
    return sites


def bit_labels(name, entry):
    bits = entry["bits"]
    if len(bits) == 1:
        return [(name, bits[0])]
    offset = entry.get("offset", 0)
    return [("%s[%d]" % (name, offset + index), bit) for index, bit in enumerate(bits)]


def load_netlist(path, top):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    port_bits = {}
    for name, port in module["ports"].items():
        port_bits.update(bit_labels(name, port))
    nets = defaultdict(set)
    for name, net in module["netnames"].items():
        for label, bit in bit_labels(name, net):
            nets[label].add(bit)
            nets[name].add(bit)
    clocks = set()
    buffers = {}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if pin in CLOCK_PINS and cell.get("port_directions", {}).get(pin) == "input":
                clocks.update(bit for bit in bits if isinstance(bit, int))
        if cell["type"] == "DCCA":
            buffers[cell["connections"]["CLKO"][0]] = cell["connections"]["CLKI"][0]
    return list(port_bits), nets, clocks, port_bits, buffers


def check(args):
    errors = []
    locate, iobuf, frequency, banks = {}, {}, [], {}
    for path in args.lpf:
        more_locate, more_iobuf, more_frequency, more_banks = parse_lpf(path, errors)
        for name in set(locate) & set(more_locate):
            errors.append("%s located in more than one file" % name)
        locate.update(more_locate)
        iobuf.update(more_iobuf)
        frequency += more_frequency
        banks.update(more_banks)
    sites = load_sites(args.database)
    ports, nets, clocks, port_bits, buffers = load_netlist(args.netlist, args.top)

    # Every port placed once with an I/O standard
    for port in ports:
        if port not in locate:
            errors.append("%s has no LOCATE" % port)
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append("%s has no IOBUF IO_TYPE" % port)
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append("%s is constrained but is not a port of %s" % (name, args.top))

    # Sites, pairs and standards
    owner = {}
    supply = defaultdict(dict)
    lvds = 0
    for port in ports:
        site = locate.get(port)
        settings = iobuf.get(port, {})
        standard = settings.get("IO_TYPE")
        if site is None or standard is None:
            continue
        if site not in sites:
            errors.append("%s: site %s is not a %s pin" % (port, site, PACKAGE))
            continue
        bank, row, column, pio = sites[site]
        claimed = [site]
        differential = re.fullmatch(r".*_p(\[\d+\])?", port) is not None
        if differential:
            lvds += 1
            if standard != "LVDS":
                errors.append("%s: IO_TYPE=%s, the pair needs LVDS" % (port, standard))
            if settings.get("DIFFRESISTOR") != "100":
                errors.append("%s: DIFFRESISTOR=100 missing" % port)
            if pio != "A":
                errors.append("%s: %s is pin %s of its PIO, an LVDS input needs the A/B pair" % (port, site, pio))
            else:
                complement = [name for name, place in sites.items() if place == (bank, row, column, "B")]
                if not complement:
                    errors.append("%s: %s has no B pin" % (port, site))
                claimed += complement
            if bank not in TERMINATED_BANKS:
                errors.append("%s: bank %d has no on-chip differential termination" % (port, bank))
            supply[bank][port] = "2.5"
        else:
            if standard != "LVCMOS25":
                errors.append("%s: IO_TYPE=%s, expected LVCMOS25" % (port, standard))
            if "DIFFRESISTOR" in settings:
                errors.append("%s: DIFFRESISTOR on a single-ended pin" % port)
            if standard in SUPPLY:
                supply[bank][port] = SUPPLY[standard]
            else:
                errors.append("%s: no VCCIO known for IO_TYPE=%s" % (port, standard))
        for pin in claimed:
            if pin in owner:
                errors.append("%s: pin %s already used by %s" % (port, pin, owner[pin]))
            owner[pin] = port
    if lvds != LVDS_PAIRS:
        errors.append("%d LVDS pairs found, %d expected" % (lvds, LVDS_PAIRS))

    # One VCCIO per bank, and the declared one
    for bank, users in sorted(supply.items()):
        voltages = set(users.values())
        if len(voltages) > 1:
            errors.append("bank %d mixes VCCIO %s" % (bank, ", ".join(sorted(voltages))))
        if bank not in banks:
            errors.append("bank %d has no BANK VCCIO line" % bank)
        elif voltages != {banks[bank]}:
            errors.append("bank %d is declared %s V but its pins need %s V" % (bank, banks[bank],
                                                                              ", ".join(sorted(voltages))))

    # Clock constraints
    constrained = set()
    for kind, name, value in frequency:
        if value <= 0:
            errors.append("FREQUENCY %s %s is not positive" % (kind, name))
        required = [mhz for pattern, mhz in REQUIRED_MHZ if re.fullmatch(pattern, name)]
        if not required:
            errors.append("FREQUENCY %s %s is not a clock of the specification" % (kind, name))
        elif value < required[0]:
            errors.append("FREQUENCY %s %s is %g MHz, the specification needs %g" % (kind, name, value,
                                                                                    required[0]))
        if kind == "PORT":
            if name not in port_bits:
                errors.append("FREQUENCY PORT %s is not a port" % name)
            else:
                constrained.add(port_bits[name])
        elif name not in nets:
            errors.append("FREQUENCY NET %s is not a net of the netlist" % name)
        else:
            constrained.update(nets[name])
    # A clock buffer passes its input's constraint on, as nextpnr does
    constrained.update(output for output, source in buffers.items() if source in constrained)
    for bit in sorted(clocks - constrained):
        names = sorted(name for name, bits in nets.items() if bits == {bit})
        errors.append("clock net %s has no FREQUENCY" % (names[0] if names else "bit %d" % bit))
    return errors, len(ports), lvds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="yosys JSON of the synthesized top level")
    parser.add_argument("--parse-only", action="store_true", help="only parse the LPF statements")
    parser.add_argument("--top", default="monitor_top")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", DATABASE))
    parser.add_argument("lpf", nargs="+")
    args = parser.parse_args()
    if args.parse_only:
        errors = []
        for path in args.lpf:
            parse_lpf(path, errors)
        for error in errors:
            print("check_lpf: %s" % error, file=sys.stderr)
        print("check_lpf: %s, %d unparsed statements" % (" ".join(args.lpf), len(errors)))
        return 1 if errors else 0
    if not args.netlist:
        parser.error("--netlist is required")
    try:
        errors, ports, lvds = check(args)
    except (OSError, KeyError, ValueError) as error:
        print("check_lpf: cannot run: %s" % error, file=sys.stderr)
        return 2
    for error in errors:
        print("check_lpf: %s" % error, file=sys.stderr)
    if errors:
        print("check_lpf: FAIL, %d problems" % len(errors), file=sys.stderr)
        return 1
    print("check_lpf: %d ports placed, %d LVDS pairs, every clock constrained" % (ports, lvds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
