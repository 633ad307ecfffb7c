"""Pin and bank tables: the committed document is current, and bad or stale input is refused."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "pin_table.py"
LPF = ROOT / "constraints" / "pins.lpf"
DOCUMENT = ROOT / "doc" / "pins_and_banks.rst"


def run(tmp_path, lpf=LPF, document=DOCUMENT):
    output = tmp_path / "pins_and_banks.rst"
    result = subprocess.run([sys.executable, str(TOOL), "--lpf", str(lpf), "--document", str(document),
                             "--output", str(output), "--top", str(ROOT / "rtl" / "top" / "monitor_top.sv")],
                            capture_output=True, text=True, cwd=ROOT)
    return result, output


def test_committed_document_is_current(tmp_path):
    result, output = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert output.read_text() == DOCUMENT.read_text()


def test_moved_ball_changes_the_table(tmp_path):
    lpf = tmp_path / "moved.lpf"
    lpf.write_text(LPF.read_text().replace('SITE "N3"', 'SITE "C5"'))
    result, output = run(tmp_path, lpf=lpf)
    assert result.returncode == 0, result.stderr
    assert "rx_data_p[0]   C5" in output.read_text()
    assert output.read_text() != DOCUMENT.read_text()


def test_refusals(tmp_path):
    text = LPF.read_text()
    cases = {
        "unparsed": (text + 'IOBUF PORT "led[0]" IO_TYPE=LVCMOS25 DRIVE 8;\n', "unparsed statement"),
        "missing": ("".join(line for line in text.splitlines(True) if "led[3]" not in line), "led[3] has no LOCATE"),
        "twice": (text.replace('SITE "K6"', 'SITE "K2"'), "already taken"),
        "no bank": (text.replace("BANK 7 VCCIO 2.5 V;\n", ""), "no BANK VCCIO"),
    }
    for name, (content, message) in cases.items():
        lpf = tmp_path / ("%s.lpf" % name.replace(" ", "_"))
        lpf.write_text(content)
        result, output = run(tmp_path, lpf=lpf)
        assert result.returncode == 1, name
        assert message in result.stderr, (name, result.stderr)


def test_document_without_markers_is_refused(tmp_path):
    document = tmp_path / "plain.rst"
    document.write_text("Pins\n====\n")
    result, _ = run(tmp_path, document=document)
    assert result.returncode == 1
    assert "marker" in result.stderr
