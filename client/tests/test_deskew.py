import time

import numpy as np
import pytest

from fake_monitor import CORE_BASE, DIRECTION_BASE, RECEIVE_BASE, FakeMonitor
from lane_model import UI_PS, Lanes
from pcsclient import deskew
from pcsclient.__main__ import main

SIMULATED = deskew.Settings(dwell=8, final_dwell=32, common_step=8, lane_step=16, eye_taps=85)
# the skews of the testbench case deskew_full, lane 6 beyond the range
CASE_SKEWS = [-1500, -1200, -300, -900, -1600, -700, 250, -1150]
# the front end's data and clock jitter of the LVDS budget, peak to peak, and the skews of the
# testbench cases deskew_lanes and deskew_jitter_full, four lanes slipped at 0 taps
JITTER_PS = (250, 100)
JITTER_SKEWS = [-1150, -1250, -1000, -900, -1350, -1000, -500, -1100]
# lanes within the budget's static skew of +-250 ps
BUDGET_SKEWS = [-1000, -1180, -850, -920, -1210, -1050, -960, -1100]


def drive(models, settings, start=None):
    start = start or {d: [0] * deskew.LANES for d in models}
    probes = []

    def probe(steps):
        probes.append({d: list(step.taps) for d, step in steps.items()})
        return {d: deskew.Outcome(models[d].clean(step.taps), "model") for d, step in steps.items()}

    return deskew.run(probe, start, settings), probes


def drive_dwells(models, settings, seed, start=None):
    """The procedure against lanes that give counters codeword by codeword, judged as on the board."""
    rng = np.random.default_rng(seed)
    start = start or {d: [0] * deskew.LANES for d in models}

    def probe(steps):
        outcomes = {}
        for d, step in steps.items():
            dwell = settings.final_dwell if step.final else settings.dwell
            delta, locked = models[d].dwell(step.taps, dwell, rng)
            outcomes[d] = deskew.judge(delta, locked, dwell, settings.line_errors)
        return outcomes

    return deskew.run(probe, start, settings)


def offsets(model, result):
    """Distance of every lane from its centre in the alignment of the final taps, lanes reported
    beyond the range or without an edge left out."""
    shift = model.alignment([lane.tap for lane in result.lanes])
    assert shift is not None
    return {lane.lane: abs(lane.tap - model.centre(lane.lane, shift)) for lane in result.lanes
            if lane.status not in ("below", "above", "no_edge")}


def test_case_skews_centred_and_one_lane_below():
    model = Lanes(CASE_SKEWS)
    assert not model.clean([0] * 8)
    results, probes = drive({1: model}, SIMULATED)
    result = results[1]
    assert result.status == "done" and result.failed
    assert result.reference == 28 and result.eye in (85, 86) and result.eye_lanes == 4
    final = [lane.tap for lane in result.lanes]
    shift = model.alignment(final)
    assert shift == 0
    for lane in result.lanes:
        ideal = model.centre(lane.lane, shift)
        if lane.lane == 6:
            assert lane.status == "below" and lane.tap == 0 and abs(lane.beyond + ideal) <= 2
        else:
            assert lane.status in ("centred", "from_upper") and abs(lane.tap - ideal) <= 2
    assert {lane.lane for lane in result.lanes if lane.status == "centred"} == {0, 1, 4, 7}
    assert len(probes) == result.probes < 140


def test_every_lane_centred_when_the_skews_fit():
    skews = [-1500, -1200, -300, -900, -1600, -700, -150, -1150]
    results, _ = drive({0: Lanes(skews)}, SIMULATED)
    result = results[0]
    assert not result.failed
    final = [lane.tap for lane in result.lanes]
    shift = Lanes(skews).alignment(final)
    assert shift is not None
    assert all(abs(lane.tap - Lanes(skews).centre(lane.lane, shift)) <= 1.5 for lane in result.lanes)


def test_late_data_takes_the_next_bit():
    """Data a nanosecond behind the clock is centred one UI later, where the range has room."""
    model = Lanes([1000] * 8)
    results, _ = drive({2: model}, SIMULATED)
    result = results[2]
    assert not result.failed
    final = [lane.tap for lane in result.lanes]
    assert model.alignment(final) == 1
    assert all(abs(tap - model.centre(0, 1)) <= 1 for tap in final)


def test_narrow_eye():
    """With the budget's eye of 53 taps every lane shows both edges."""
    model = Lanes([-900, -950, -1000, -920, -880, -990, -940, -960], eye_ps=1333)
    settings = deskew.Settings(dwell=8, final_dwell=32, common_step=4, lane_step=8)
    results, _ = drive({3: model}, settings)
    result = results[3]
    assert not result.failed and result.eye in (53, 54) and result.eye_lanes == 8
    for lane in result.lanes:
        assert lane.status == "centred" and abs(lane.tap - model.centre(lane.lane, 0)) <= 1


def test_nominal_width_without_both_edges():
    """No lane shows its upper edge, so the centres come from the lower edges and --eye-taps, and a
    nominal width that is wrong moves them by half the error."""
    model = Lanes([-20, 10, 0, 15, -5, 20, -10, 5])
    for eye_taps, error in ((85, 1.5), (53, 17.5)):
        settings = deskew.Settings(dwell=8, final_dwell=32, common_step=8, lane_step=16, eye_taps=eye_taps)
        results, _ = drive({3: model}, settings)
        result = results[3]
        assert not result.failed and result.eye == eye_taps and result.eye_lanes == 0
        for lane in result.lanes:
            offset = abs(lane.tap - model.centre(lane.lane, 1))
            assert lane.status == "from_lower" and (offset <= 1.5 if error < 2 else 14.5 <= offset <= error)


def test_directions_side_by_side_share_probes():
    models = {0: Lanes([0] * 8), 1: Lanes(CASE_SKEWS)}
    results, probes = drive(models, SIMULATED)
    assert results[0].probes < results[1].probes == len(probes)
    # a clean direction at 0 taps is centred one UI later, where both ends of its eye are in range
    final = [lane.tap for lane in results[0].lanes]
    assert models[0].alignment(final) == 1 and all(abs(tap - models[0].centre(0, 1)) <= 1 for tap in final)
    alone, _ = drive({1: Lanes(CASE_SKEWS)}, SIMULATED)
    assert [lane.tap for lane in alone[1].lanes] == [lane.tap for lane in results[1].lanes]


def test_a_lane_a_whole_ui_away_never_locks():
    skews = [0, 0, 0, 0, 0, 0, 0, 0]
    skews[3] = -1.2 * UI_PS - 400
    model = Lanes(skews, eye_ps=1333)
    start = {0: [5, 6, 7, 8, 9, 10, 11, 12]}
    results, probes = drive({0: model}, SIMULATED, start)
    assert results[0].status == "never_locked" and results[0].failed
    assert len(probes) == 129 and probes[-1][0] == start[0]


def test_final_dwell_failure_restores_the_reference():
    model = Lanes(CASE_SKEWS)
    calls = []

    def probe(steps):
        calls.append(steps)
        final = any(step.final for step in steps.values())
        return {d: deskew.Outcome(model.clean(step.taps) and not final, "spoiled") for d, step in steps.items()}

    results = deskew.run(probe, {1: [0] * 8}, SIMULATED)
    result = results[1]
    assert result.status == "final_not_clean" and result.failed
    assert calls[-1][1].taps == [result.reference] * 8
    assert all(lane.tap == result.reference for lane in result.lanes)


def test_lanes_subset_leaves_the_others_at_the_reference():
    settings = deskew.Settings(**{**SIMULATED.__dict__, "lanes": (2, 6)})
    results, probes = drive({1: Lanes(CASE_SKEWS)}, settings)
    result = results[1]
    assert [lane.lane for lane in result.lanes] == [2, 6]
    final = probes[-1][1]
    assert [final[i] for i in (0, 1, 3, 4, 5, 7)] == [result.reference] * 6
    assert result.lanes[1].status == "below"


@pytest.mark.parametrize("skews, status", [([-3400] * 8, "from_lower"), ([2400] * 8, "from_upper")])
def test_edges_near_the_range_ends(skews, status):
    model = Lanes(skews)
    results, _ = drive({0: model}, SIMULATED)
    final = [lane.tap for lane in results[0].lanes]
    assert all(lane.status in ("centred", status) for lane in results[0].lanes)
    shift = model.alignment(final)
    assert shift is not None and all(abs(tap - model.centre(0, shift)) <= 1.5 for tap in final)


# The command through the port, against the fake monitor with lanes behind its registers

class LaneMonitor(FakeMonitor):
    """Directions with lane models. Taps apply at once and settle two stepper rounds later, and the
    counters rise by the model's dwell over the codewords that passed. A direction whose lanes
    disagree stays LOCKED and fails every codeword, as a slipped lane does when its marker decisions
    still match."""

    def __init__(self, models, seed=1):
        self.models = models
        self.changed = {d: 0 for d in models}
        self.counted = {d: 0 for d in models}
        self.rng = np.random.default_rng(seed)
        super().__init__()

    # The lane model draws every codeword that passes, so its timebase runs at a tenth of the core
    # clock. At the full rate the draws took over half a core, and on a loaded machine they fell
    # behind the wall clock for good and the client timed out.
    def timebase(self):
        return self.timebase_start + int((time.monotonic() - self.clock_origin) * 9.375e6)

    def taps(self, d):
        return [self.plain.get(DIRECTION_BASE + 0x1000 * d + 0x20 + 4 * i, 0) & 0x7F for i in range(8)]

    def advance(self):
        now = self.timebase()
        for d, model in self.models.items():
            codewords = (now - self.counted[d]) // 108
            self.counted[d] += codewords * 108
            if codewords > 0:
                delta, _ = model.dwell(self.taps(d), codewords, self.rng)
                for counter, rise in enumerate(delta):
                    self.counters[d][counter] += rise

    def register_read(self, address):
        self.advance()
        d = (address - RECEIVE_BASE) >> 8
        if RECEIVE_BASE <= address < 0x40400 and d in self.models:
            offset = address & 0xFF
            if offset == 0:
                return (self.timebase() > self.changed[d] + 128) | 2
            if 4 <= offset <= 0x20:
                return self.taps(d)[(offset - 4) >> 2]
        return super().register_read(address)

    def register_write(self, address, value):
        self.advance()
        d = (address - DIRECTION_BASE) >> 12
        if DIRECTION_BASE <= address < CORE_BASE and 0x20 <= address & 0xFFF <= 0x3C and d in self.models:
            self.changed[d] = self.timebase()
        return super().register_write(address, value & 0x7F if d in self.models else value)


def test_deskew_command_through_the_port(capsys, tmp_path):
    monitor = LaneMonitor({1: Lanes(CASE_SKEWS), 2: Lanes([-1500, -1200, -300, -900, -1600, -700, -150, -1150])})
    monitor.lock_state = [2, 2, 2, 2]
    output = tmp_path / "deskew.txt"
    try:
        code = main(["--monitor", f"127.0.0.1:{monitor.address[1]}", "--bind", "127.0.0.1:0", "--timeout", "1.0",
                     "deskew", "1", "2", "--dwell", "8", "--final-dwell", "32", "--common-step", "8",
                     "--eye-taps", "85", "--output", str(output)])
    finally:
        monitor.close()
    out = capsys.readouterr().out
    assert code == 5 and output.read_text() == out
    lines = {tuple(line.split()[:4]): line.split() for line in out.splitlines() if " lane " in line}
    assert lines[("direction", "1", "lane", "6")][5:] == ["0", "clean", "0", "32", "below", "10"]
    for d, skews in ((1, CASE_SKEWS), (2, monitor.models[2].skews)):
        taps = [int(lines[("direction", str(d), "lane", str(lane))][5]) for lane in range(8)]
        assert taps == monitor.taps(d) and monitor.models[d].alignment(taps) == 0
        for lane in range(8):
            if (d, lane) != (1, 6):
                assert abs(taps[lane] - monitor.models[d].centre(lane, 0)) <= 2
    assert "direction 2 final clean" in out and "direction 1 final clean" in out


def test_deskew_command_under_jitter_and_line_errors(capsys):
    monitor = LaneMonitor({1: Lanes(JITTER_SKEWS, jitter_ps=JITTER_PS, symbol_errors=1e-3)})
    monitor.lock_state = [2, 2, 2, 2]
    try:
        code = main(["--monitor", f"127.0.0.1:{monitor.address[1]}", "--bind", "127.0.0.1:0", "--timeout", "1.0",
                     "deskew", "1", "--dwell", "2000", "--final-dwell", "8000", "--common-step", "8",
                     "--line-errors", "1e-3"])
    finally:
        monitor.close()
    out = capsys.readouterr().out
    assert code == 0, out
    model = monitor.models[1]
    taps = monitor.taps(1)
    assert model.alignment(taps) == 0
    assert all(abs(taps[lane] - model.centre(lane, 0)) <= 2 for lane in range(8))
    assert "direction 1 final clean" in out and "symbols corrected" in out


def test_deskew_command_needs_a_receive_clock(capsys):
    monitor = LaneMonitor({0: Lanes([0] * 8)})
    monitor.in_reset.add(0)
    try:
        code = main(["--monitor", f"127.0.0.1:{monitor.address[1]}", "--bind", "127.0.0.1:0", "--timeout", "1.0",
                     "deskew", "0"])
    finally:
        monitor.close()
    assert code == 4 and "direction 0 has no receive clock" in capsys.readouterr().err


def test_a_stop_part_way_puts_the_starting_taps_back(capsys, monkeypatch):
    monitor = LaneMonitor({1: Lanes(CASE_SKEWS)})
    monitor.lock_state = [2, 2, 2, 2]
    for lane in range(8):
        monitor.register_write(DIRECTION_BASE + 0x1000 + 0x20 + 4 * lane, 5)
    probe_call = deskew.MonitorProbe.__call__
    calls = []

    def failing(self, steps):
        calls.append(1)
        if len(calls) == 6:
            raise RuntimeError("receive domain in reset")
        return probe_call(self, steps)

    monkeypatch.setattr(deskew.MonitorProbe, "__call__", failing)
    try:
        code = main(["--monitor", f"127.0.0.1:{monitor.address[1]}", "--bind", "127.0.0.1:0", "--timeout", "1.0",
                     "deskew", "1", "--dwell", "8", "--common-step", "8", "--eye-taps", "85"])
    finally:
        monitor.close()
    assert code != 0 and "receive domain in reset" in capsys.readouterr().err
    assert monitor.taps(1) == [5] * 8


# Verdicts from the counters

def quiet_delta(codewords, corrected=0):
    delta = [0] * 11
    delta[0] = codewords
    delta[1] = min(codewords, corrected)
    delta[3] = corrected
    return delta


def test_corrections_up_to_the_line_rate_are_clean():
    bound = deskew.corrected_bound(10_000, 1e-3)
    assert 3600 + 5 * 60 < bound < 3600 + 5 * 61 + 5
    assert deskew.judge(quiet_delta(10_000, int(bound)), True, 10_000, 1e-3).clean
    outcome = deskew.judge(quiet_delta(10_000, int(bound) + 1), True, 10_000, 1e-3)
    assert not outcome.clean and outcome.quiet and "symbols corrected" in outcome.detail
    # a line without errors of its own still allows five corrections
    assert deskew.judge(quiet_delta(8, 5), True, 8, 0).clean and not deskew.judge(quiet_delta(8, 6), True, 8, 0).clean


def test_missed_markers_pass_and_failures_and_lock_events_do_not():
    delta = quiet_delta(10_000, 3000)
    delta[5] = 20
    assert deskew.judge(delta, True, 10_000, 1e-3).clean
    for counter in deskew.QUIET_COUNTERS:
        spoiled = list(delta)
        spoiled[counter] = 1
        outcome = deskew.judge(spoiled, True, 10_000, 1e-3)
        assert not outcome.clean and not outcome.quiet
    assert not deskew.judge(delta, False, 10_000, 1e-3).clean
    assert not deskew.judge(quiet_delta(9_998), True, 10_000, 1e-3).clean


# Jitter and the line's own errors

@pytest.mark.parametrize("line_errors", [0, 1e-5, 1e-3])
def test_jitter_and_line_errors_default_settings(line_errors):
    """Lanes within the budget's skews, the front end's jitter and a line that corrects up to 0.36
    symbols per codeword: every lane within 2 taps of its centre and a clean final dwell."""
    for seed in range(3):
        model = Lanes(BUDGET_SKEWS, jitter_ps=JITTER_PS, symbol_errors=line_errors)
        result = drive_dwells({0: model}, deskew.Settings(), seed)[0]
        assert result.status == "done" and not result.failed, result.lines()
        assert result.final.startswith("clean")
        assert max(offsets(model, result).values()) <= 2


def test_jitter_and_line_errors_settings_of_the_testbench():
    """The skews and settings of the testbench cases under jitter and a symbol error rate of 1e-3,
    over many seeds: lane 6 from its upper edge and the eye of the others."""
    model = Lanes(JITTER_SKEWS, jitter_ps=JITTER_PS, symbol_errors=1e-3)
    settings = deskew.Settings(dwell=8, final_dwell=32, common_step=8, lane_step=16, eye_taps=85)
    widths = set()
    for seed in range(40):
        result = drive_dwells({1: model}, settings, seed)[1]
        assert not result.failed, result.lines()
        assert max(offsets(model, result).values()) <= 2
        assert result.lanes[6].status == "from_upper" and result.eye_lanes in (6, 7)
        widths.add(result.eye)
    # the jitter closes the 85-tap UI by 14 taps at most
    assert min(widths) >= 71 and max(widths) <= 75


def test_procedure_before_the_line_rate_rule_fails_on_background():
    """Counted as before, every correction spoiling a probe, no common tap is clean on a line that
    corrects one symbol in 10^5, so the direction is reported as never locked."""
    def strict(delta, locked, dwell, line_errors):
        return deskew.Outcome(locked and delta[0] >= dwell - 1 and not any(delta[i] for i in (1, 2, 4, 5, 7, 8, 9, 10)))

    model = Lanes(BUDGET_SKEWS, jitter_ps=JITTER_PS, symbol_errors=1e-5)
    rng = np.random.default_rng(1)
    settings = deskew.Settings()

    def probe(steps):
        return {d: strict(*model.dwell(step.taps, settings.dwell, rng), settings.dwell, 0) for d, step in steps.items()}

    assert deskew.run(probe, {0: [0] * 8}, settings)[0].status == "never_locked"


def test_skews_wider_than_the_jittered_eye_never_lock():
    """The skews of deskew_full spread over 1,850 ps, which the ideal eye takes but the front end's
    jitter leaves only 1,783 ps of. Short dwells can miss the failures and see only the corrections."""
    model = Lanes(CASE_SKEWS, jitter_ps=JITTER_PS, symbol_errors=1e-3)
    assert drive_dwells({1: model}, deskew.Settings(), 1)[1].status == "never_locked"
    for seed in range(4):
        result = drive_dwells({1: model}, SIMULATED, seed)[1]
        assert result.status in ("never_locked", "noisy") and result.failed


def test_a_line_noisier_than_allowed_is_reported():
    model = Lanes(BUDGET_SKEWS, jitter_ps=JITTER_PS, symbol_errors=3e-3)
    result = drive_dwells({0: model}, deskew.Settings(line_errors=1e-4), 1)[0]
    assert result.status == "noisy" and result.failed
    line, = result.lines()
    assert "noisy" in line and 1.0 < result.best_rate < 1.2
    assert drive_dwells({0: model}, deskew.Settings(line_errors=3e-3), 1)[0].status == "done"


def test_above_with_taps_smaller_than_assumed():
    """With 16 ps taps the range is less than a UI. Lane 5 needs 150 taps, beyond the range, and
    is reported above from its lower edge and the eye of the others."""
    skews = [-900, -1000, -1120, -880, -950, -2400, -1050, -1100]
    model = Lanes(skews, jitter_ps=JITTER_PS, symbol_errors=1e-3, tap_ps=16)
    for seed in range(3):
        result = drive_dwells({0: model}, deskew.Settings(), seed)[0]
        assert result.status == "done" and result.failed
        lane = result.lanes[5]
        assert lane.status == "above" and lane.tap == 127
        assert abs(lane.beyond - (model.centre(5, 0) - 127)) <= 2
        assert "above" in result.lines()[6]
        assert max(offsets(model, result).values()) <= 2


def test_no_edge_with_taps_much_smaller_than_assumed():
    """With 12 ps taps the jittered eye is 149 taps, so lanes near the middle never meet an edge and
    stay at the reference."""
    model = Lanes([-720, -700, -760, -740, -690, -710, -730, -750], jitter_ps=JITTER_PS, symbol_errors=1e-3, tap_ps=12)
    result = drive_dwells({0: model}, deskew.Settings(), 1)[0]
    assert result.status == "done" and result.failed
    for lane in result.lanes:
        assert lane.status == "no_edge" and lane.tap == result.reference and (lane.low, lane.high) == (0, 127)


def test_no_lane_beyond_the_range_with_skews_within_the_budget():
    """With 25 ps taps the neighbouring alignment offers a run nearer the middle whenever a lane
    would end beyond the range, unless the skews spread over most of the jittered eye. Directions
    with skews spread up to twice the budget's 500 ps end every lane inside the range."""
    rng = np.random.default_rng(5)
    settings = deskew.Settings(dwell=8, final_dwell=32, eye_taps=71)
    for _ in range(200):
        skews = rng.uniform(-3000, 3000) + rng.uniform(0, 1000, 8)
        model = Lanes(skews, eye_ps=UI_PS - sum(JITTER_PS))
        results, _ = drive({0: model}, settings)
        assert not any(lane.status in ("below", "above") for lane in results[0].lanes), results[0].lines()
        assert max(offsets(model, results[0]).values()) <= 1
