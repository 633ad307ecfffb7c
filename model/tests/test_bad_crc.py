import pytest

from pcsmodel import case
from pcsmodel.crc import ethernet_fcs

CASE = """
seed = 9
codewords = 12

[defaults.frames]
min_length = 64
max_length = 64
gap_blocks = 0
fill = "random"
bad_crc = {bad_crc}
"""


def frames_of(tmp_path, bad_crc):
    folder = tmp_path / str(bad_crc).lower()
    folder.mkdir()
    (folder / "case.toml").write_text(CASE.format(bad_crc=str(bad_crc).lower()))
    case.generate(folder / "case.toml", folder / "out")
    return [line.split() for line in (folder / "out" / "d0.frames").read_text().splitlines()]


def test_bad_crc_frames_fail_their_crc_only(tmp_path):
    good = frames_of(tmp_path, False)
    bad = frames_of(tmp_path, True)
    assert len(good) == len(bad) > 20

    # the same content, with the FCS inverted, and crc_error the only status bit
    for plain, spoiled in zip(good, bad):
        assert plain[:4] == spoiled[:4] and plain[5] == spoiled[5]
        assert int(plain[4], 16) == 0 and int(spoiled[4], 16) == 0x01
        content = bytes.fromhex(spoiled[6])[:-4]
        fcs = bytes.fromhex(spoiled[6])[-4:]
        assert content == bytes.fromhex(plain[6])[:-4]
        assert fcs == bytes(byte ^ 0xFF for byte in ethernet_fcs(content))


@pytest.mark.parametrize("value", ['"yes"', "1"])
def test_bad_crc_takes_true_or_false(tmp_path, value, capsys):
    (tmp_path / "bad.toml").write_text(CASE.replace("{bad_crc}", value))
    assert case.main([str(tmp_path / "bad.toml"), str(tmp_path / "out")]) == 1
    assert "bad_crc" in capsys.readouterr().err
