"""Command line of the monitor client: python3 -m pcsclient COMMAND."""

import argparse
import sys

from . import capture as ring
from . import commands
from . import decode as traffic_decode
from . import deskew as lane_deskew
from . import logrecords
from . import protocol as p
from . import registers as regs
from . import triggers
from .session import MonitorError, MonitorTimeout, Session, SessionLost


def endpoint(text, default_port):
    host, _, port = text.partition(":")
    return host, int(port) if port else default_port


def number(text):
    return int(text, 0)


def lane_list(text):
    lanes = tuple(sorted({int(item) for item in text.split(",")}))
    if not all(0 <= lane < lane_deskew.LANES for lane in lanes):
        raise argparse.ArgumentTypeError(f"lanes lie in 0..{lane_deskew.LANES - 1}")
    return lanes


def parser():
    top = argparse.ArgumentParser(prog="pcsclient", description="Lab PC client of the backbone PCS monitor.")
    top.add_argument("--monitor", default=f"{p.MONITOR_ADDRESS}:{p.MONITOR_PORT}",
                     help="monitor address and port (default %(default)s)")
    top.add_argument("--bind", default="0.0.0.0:0", help="local address and port")
    top.add_argument("--timeout", type=float, default=0.25, help="resend time-out in seconds")
    top.add_argument("--tries", type=int, default=8, help="sends of one request before giving up")
    top.add_argument("--wake", type=float, default=2.0,
                     help="seconds of 20 ms resends at a stall, for a receive delay search (0 for none)")
    commands_parser = top.add_subparsers(dest="command", required=True)

    commands_parser.add_parser("open", help="open a session and show epoch and open number")

    read = commands_parser.add_parser("read", help="read registers by name or address")
    read.add_argument("register")
    read.add_argument("--count", type=int, default=1)

    write = commands_parser.add_parser("write", help="write registers by name or address")
    write.add_argument("register")
    write.add_argument("values", type=number, nargs="+")

    counters = commands_parser.add_parser("counters", help="take a snapshot and read every counter")
    counters.add_argument("--clear", action="store_true", help="clear the snapshot afterwards")

    commands_parser.add_parser("status", help="lock state of every direction and the clocks")

    log = commands_parser.add_parser("log", help="read the event log")
    log.add_argument("--stream", type=float, default=0.0, metavar="SECONDS",
                     help="collect stream packets this long before reading what is missing")
    log.add_argument("--first", type=number, help="first absolute index (default R)")
    log.add_argument("--count", type=int, help="words to read (default up to W)")
    log.add_argument("--release", action="store_true", help="release what was read")
    log.add_argument("--output", help="write the lines to this file")

    capture = commands_parser.add_parser("capture", help="arm, trigger, wait for the freeze and read the ring")
    capture.add_argument("--link", type=int, choices=(0, 1), default=0)
    capture.add_argument("--post", type=number, default=0x10_0000, help="post-trigger words")
    capture.add_argument("--no-trigger", action="store_true", help="wait for an external or event trigger")
    capture.add_argument("--read-only", action="store_true", help="only read the frozen capture")
    capture.add_argument("--wait", type=float, default=10.0, help="seconds to wait for the freeze")
    capture.add_argument("--pcap", default="capture.pcapng", help="output file of the frames")
    capture.add_argument("--summary", help="write the summary here as well")

    decode = commands_parser.add_parser("decode", help="decode a recorded pcap of the port's traffic")
    decode.add_argument("traffic")
    decode.add_argument("--log", help="write the log lines here")
    decode.add_argument("--pcap", help="write the frames of the captures read here")
    decode.add_argument("--summary", help="write the capture summary here")
    decode.add_argument("--quiet", action="store_true", help="leave out the packet lines")

    defaults = lane_deskew.Settings()
    deskew = commands_parser.add_parser("deskew", help="centre the DELAYF taps of every lane of the directions")
    deskew.add_argument("directions", type=int, nargs="+", choices=range(regs.DIRECTIONS))
    deskew.add_argument("--dwell", type=int, default=defaults.dwell, help="codewords per probe")
    deskew.add_argument("--final-dwell", type=int, default=defaults.final_dwell,
                        help="codewords of the probe at the centres")
    deskew.add_argument("--common-step", type=int, default=defaults.common_step,
                        help="taps between the probes of the common sweep")
    deskew.add_argument("--lane-step", type=int, default=defaults.lane_step,
                        help="taps between the probes of a lane before the bisection")
    deskew.add_argument("--eye-taps", type=int, default=defaults.eye_taps,
                        help="eye width when no lane of a direction shows both edges")
    deskew.add_argument("--lanes", type=lane_list, default=defaults.lanes,
                        help="lanes to centre, for example 0,5 (the others stay at the reference)")
    deskew.add_argument("--line-errors", type=float, default=defaults.line_errors,
                        help="symbol error rate that the line may carry by itself")
    deskew.add_argument("--output", help="write the lines to this file")

    trigger = commands_parser.add_parser("trigger", help="OAM match and indicator threshold settings")
    trigger_commands = trigger.add_subparsers(dest="trigger_command", required=True)
    show = trigger_commands.add_parser("show", help="staged and active settings, sources and the last commit")
    show.add_argument("directions", type=int, nargs="*", choices=range(regs.DIRECTIONS))
    match = trigger_commands.add_parser("match", help="stage the OAM match of a direction")
    match.add_argument("direction", type=int, choices=range(regs.DIRECTIONS))
    match.add_argument("terms", nargs="*", metavar="FIELD=VALUE[/MASK]",
                       help="type, length or body0 to body9, for example body2=0x5A/0xF0")
    match.add_argument("--value", help="head bytes from the type on in hex, x for a free nibble (10:xx:5a)")
    match.add_argument("--mask", help="hex mask over the bytes of --value")
    match.add_argument("--keep", action="store_true", help="change only the bytes named, keep the other staged ones")
    status_group = match.add_mutually_exclusive_group()
    status_group.add_argument("--any-status", dest="any_status", action="store_true", default=None)
    status_group.add_argument("--ok-only", dest="any_status", action="store_false")
    threshold = trigger_commands.add_parser("threshold", help="stage the indicator threshold of a direction")
    threshold.add_argument("direction", type=int, choices=range(regs.DIRECTIONS))
    threshold.add_argument("--level", type=number)
    threshold.add_argument("--run", type=number, help="samples in a row beyond the level (1 to 255)")
    sense_group = threshold.add_mutually_exclusive_group()
    sense_group.add_argument("--below", dest="above", action="store_false", default=None)
    sense_group.add_argument("--above", dest="above", action="store_true")
    threshold.add_argument("--off", action="store_true", help="stop the threshold (run length 0)")
    trigger_commands.add_parser("commit", help="load the staged settings of every direction (outside ARMED)")
    for name in ("enable", "disable"):
        sources = trigger_commands.add_parser(name, help=f"{name} trigger sources in TRIGGER_MASK")
        sources.add_argument("direction", type=int, choices=range(regs.DIRECTIONS))
        sources.add_argument("sources", nargs="+", choices=list(triggers.SOURCES))

    commands_parser.add_parser("registers", help="list the register map")
    return top


def emit(lines, path=None):
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as file:
            file.write(text)
    sys.stdout.write(text)


def run_decode(arguments):
    traffic = traffic_decode.decode(arguments.traffic)
    if not arguments.quiet:
        emit(traffic.lines)
    records = traffic.log_records()
    if records:
        lines = [logrecords.format_record(record) for record in logrecords.sort_by_stamp(records)]
        emit(lines, arguments.log)
    summaries = []
    for capture_number in sorted(traffic.rings):
        walk, freeze, trigger, written = traffic.capture(capture_number)
        summaries.append(ring.summary(walk, freeze, trigger, written, capture_number))
        if arguments.pcap:
            path = arguments.pcap if len(traffic.rings) == 1 else f"{arguments.pcap}.{capture_number}"
            commands.write_frames(path, walk.records)
    if summaries:
        emit(["".join(summaries).rstrip("\n")], arguments.summary)
    for problem in traffic.problems:
        print(f"problem: {problem}", file=sys.stderr)
    return 1 if traffic.problems else 0


def run_trigger(session, arguments):
    action = arguments.trigger_command
    if action == "show":
        return triggers.show(session, arguments.directions or range(regs.DIRECTIONS))
    if action == "commit":
        return [f"commit {triggers.commit(session)}: staged settings of every direction loaded"]
    if action in ("enable", "disable"):
        names = arguments.sources
        mask = triggers.set_sources(session, arguments.direction, *((names, ()) if action == "enable" else ((), names)))
        return [f"direction {arguments.direction} sources {triggers.source_text(mask)}"]
    staged = triggers.read_settings(session, arguments.direction)
    if action == "match":
        settings = triggers.apply_match(staged, arguments.value, arguments.mask, arguments.terms, arguments.keep)
        if arguments.any_status is not None:
            settings.any_status = arguments.any_status
    else:
        settings = triggers.apply_threshold(staged, arguments.level, 0 if arguments.off else arguments.run,
                                            arguments.above)
    triggers.write_settings(session, arguments.direction, settings)
    lines = [f"direction {arguments.direction} staged {settings.match_text()}, {settings.threshold_text()}"]
    if settings.never_matches():
        lines.append(f"direction {arguments.direction} staged never matches: {settings.never_matches()}")
    return lines


def run_live(arguments):
    code = 0
    if arguments.command in ("read", "write"):
        regs.lookup(arguments.register)
    if arguments.command == "deskew":
        settings = lane_deskew.Settings(arguments.dwell, arguments.final_dwell, arguments.common_step,
                                        arguments.lane_step, arguments.eye_taps, arguments.lanes, arguments.line_errors)
        if min(settings.dwell, settings.final_dwell, settings.common_step, settings.lane_step, settings.eye_taps) < 1:
            raise ValueError("dwells, steps and the eye width must be at least 1")
        if not 0 <= settings.line_errors <= 0.01:
            raise ValueError("the line's symbol error rate must lie in 0 to 0.01")
    monitor = endpoint(arguments.monitor, p.MONITOR_PORT)
    with Session(monitor, arguments.timeout, arguments.tries, endpoint(arguments.bind, 0),
                 wake_seconds=arguments.wake) as session:
        opened = session.open()
        if arguments.command == "open":
            print(f"session 0x{session.session:04X} open, epoch 0x{opened.epoch:08X}, open number now "
                  f"{opened.open_number}, log generation {opened.generation}")
        elif arguments.command == "read":
            emit(commands.read_register(session, arguments.register, arguments.count))
        elif arguments.command == "write":
            register = commands.write_register(session, arguments.register, arguments.values)
            print(f"{register.full_name}: {len(arguments.values)} written")
        elif arguments.command == "counters":
            emit(commands.format_counters(commands.counters(session, arguments.clear)))
        elif arguments.command == "status":
            emit(commands.status(session))
        elif arguments.command == "log":
            result = commands.read_log(session, arguments.stream, arguments.first, arguments.count,
                                       arguments.release)
            emit(commands.format_log(result), arguments.output)
        elif arguments.command == "capture":
            if arguments.read_only:
                capture_number = None
            else:
                capture_number = commands.arm(session, arguments.link, arguments.post)
                print(f"capture {capture_number} armed on link {arguments.link}, {arguments.post} post-trigger words")
                if not arguments.no_trigger:
                    commands.trigger(session, capture_number)
                commands.wait_frozen(session, capture_number, arguments.wait)
            result = commands.read_capture(session, capture_number)
            frames = commands.write_frames(arguments.pcap, result.walk.records)
            summary = ring.summary(result.walk, result.freeze_address, result.trigger_address, result.written,
                                   result.number)
            emit([summary.rstrip("\n"), f"{frames} frames written to {arguments.pcap}"], arguments.summary)
        elif arguments.command == "trigger":
            emit(run_trigger(session, arguments))
        elif arguments.command == "deskew":
            results, cycles = lane_deskew.calibrate(session, sorted(set(arguments.directions)), settings)
            emit(lane_deskew.format_results(results, cycles), arguments.output)
            if any(result.failed for result in results.values()):
                code = 5
        if session.epoch_changed:
            print("note: the epoch changed, so captures, counters and the log of the earlier power-on are gone",
                  file=sys.stderr)
    return code


def parse(argv):
    """Arguments, with match terms taken after options too, since argparse ends a positional list
    at the first option."""
    top = parser()
    arguments, extra = top.parse_known_args(argv)
    if extra and getattr(arguments, "trigger_command", None) == "match" and not any(
            item.startswith("-") or "=" not in item for item in extra):
        arguments.terms += extra
    elif extra:
        top.error(f"unrecognized arguments: {' '.join(extra)}")
    return arguments


def main(argv=None):
    arguments = parse(argv)
    try:
        if arguments.command == "registers":
            emit([f"0x{r.address:05X} {r.access:<8} {r.cleared:<2} {r.full_name}" for r in regs.REGISTERS])
            return 0
        if arguments.command == "decode":
            return run_decode(arguments)
        return run_live(arguments)
    except SessionLost as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    except MonitorTimeout as error:
        print(f"error: {error}", file=sys.stderr)
        return 3
    except KeyError as error:
        print(f"error: {error.args[0]}", file=sys.stderr)
        return 4
    except (MonitorError, RuntimeError, TimeoutError, ValueError, p.ProtocolError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 4


if __name__ == "__main__":
    sys.exit(main())
