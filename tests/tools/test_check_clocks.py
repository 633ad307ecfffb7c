import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))

import check_clocks  # noqa: E402

SPEC = """Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (net)
     - Source
     - Frequency
   * - ``osc_clk``
     - pin
     - 25 MHz
   * - ``gen_direction[d].u_rx.sclk`` (rx_sclk[d])
     - CLKDIVF
     - 117.1875 MHz

That is all.
"""

GOOD = "".join(f'FREQUENCY NET "gen_direction[{d}].u_rx.sclk" 117.1875 MHz;\n' for d in range(4))
GOOD += 'FREQUENCY PORT "osc_in" 25 MHz;\n'


def test_matching_constraints_pass():
    problems, count = check_clocks.check(GOOD, SPEC)
    assert problems == [] and count == 5


def test_halved_frequency_fails():
    problems, _ = check_clocks.check(GOOD.replace("25 MHz", "12.5 MHz"), SPEC)
    assert problems == ["line 5: osc_clk at 12.5 MHz, the clock table gives 25 MHz"]


def test_missing_and_unknown_constraints_fail():
    text = GOOD.replace('"gen_direction[3].u_rx.sclk"', '"gen_direction[3].u_rx.eclk"')
    problems, _ = check_clocks.check(text, SPEC)
    assert "line 4: gen_direction[3].u_rx.eclk is missing from the clock table" in problems
    assert "gen_direction[3].u_rx.sclk: no FREQUENCY constraint" in problems


def test_unparsed_line_and_missing_table_fail():
    problems, _ = check_clocks.check(GOOD + "FREQUENCY NET core_clk 93.75 MHz;\n", SPEC)
    assert problems and problems[0].startswith("line 6: cannot parse")
    try:
        check_clocks.check(GOOD, "Clocks\n------\n\nNo table.\n")
    except check_clocks.ClockError:
        return
    raise AssertionError("a specification without the clock table passed")
