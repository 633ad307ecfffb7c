"""Floorplan picture: unit colours, a readable PNG, and refusal of missing or empty input."""

import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import placement_png  # noqa: E402

TOOL = ROOT / "tools" / "placement_png.py"


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    offset = 8
    chunks = {}
    while offset < len(data):
        length = struct.unpack(">I", data[offset:offset + 4])[0]
        kind = data[offset + 4:offset + 8]
        body = data[offset + 8:offset + 8 + length]
        crc = struct.unpack(">I", data[offset + 8 + length:offset + 12 + length])[0]
        assert crc == zlib.crc32(kind + body) & 0xFFFFFFFF
        chunks[kind] = chunks.get(kind, b"") + body
        offset += 12 + length
    width, height = struct.unpack(">II", chunks[b"IHDR"][:8])
    raw = zlib.decompress(chunks[b"IDAT"])
    rows = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, width + 1)
    assert not rows[:, 0].any()
    palette = numpy.frombuffer(chunks[b"PLTE"], dtype=numpy.uint8).reshape(-1, 3)
    return palette[rows[:, 1:]]


def write_cells(path, cells, grid=(20, 10)):
    lines = ["# grid %d %d" % grid, "cell\ttype\tx\ty\tz"]
    lines += ["%s\tTRELLIS_FF\t%d\t%d\t0" % cell for cell in cells]
    path.write_text("\n".join(lines) + "\n")


def pixel_colour(image, x, y):
    top = (placement_png.GLYPH_HEIGHT + 3) * placement_png.SCALE + 4
    return tuple(image[top + y * placement_png.TILE + 1, x * placement_png.TILE + 1])


def test_units_get_their_colours(tmp_path):
    cells = [("gen_direction[2].u_slice.u_rs.syndrome_TRELLIS_FF_Q", 3, 4),
             ("gen_direction[2].u_slice.u_align.offset_TRELLIS_FF_Q", 5, 4),
             ("gen_direction[1].u_rx.gear_TRELLIS_FF_Q", 7, 4),
             ("u_event_log.head_TRELLIS_FF_Q", 9, 4),
             ("$nextpnr_CCU2C_3$CCU2_COMB1", 11, 4)]
    write_cells(tmp_path / "cells.tsv", cells)
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "cells.tsv"), str(tmp_path / "plan.png")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    image = read_png(tmp_path / "plan.png")
    expected = {label: placement_png.colour(colour) for _, label, colour in placement_png.UNITS}
    assert pixel_colour(image, 3, 4) == expected["DIR 2 RS DECODER"]
    assert pixel_colour(image, 5, 4) == expected["DIR 2 SLICE OTHER"]
    assert pixel_colour(image, 7, 4) == expected["DIR 1 RECEIVE"]
    assert pixel_colour(image, 9, 4) == expected["EVENT LOG"]
    assert pixel_colour(image, 11, 4) == placement_png.colour(placement_png.OTHER[1])
    assert pixel_colour(image, 1, 1) == placement_png.colour(placement_png.DIE)


def test_every_unit_colour_differs():
    colours = [colour for _, _, colour in placement_png.UNITS] + [placement_png.OTHER[1], placement_png.DIE]
    assert len(set(colours)) == len(colours)


def test_full_device_picture_is_small(tmp_path):
    cells = [("gen_direction[%d].u_slice.u_rs.cell%d" % (index % 4, index), index % 126, (index // 126) % 95)
             for index in range(40000)]
    write_cells(tmp_path / "cells.tsv", cells, grid=(127, 96))
    assert placement_png.main([str(tmp_path / "cells.tsv"), str(tmp_path / "plan.png")]) == 0
    assert (tmp_path / "plan.png").stat().st_size < 150 * 1024


def test_missing_input_fails(tmp_path):
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "none.tsv"), str(tmp_path / "plan.png")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert not (tmp_path / "plan.png").exists()


def test_empty_input_fails(tmp_path):
    (tmp_path / "empty.tsv").write_text("")
    assert placement_png.main([str(tmp_path / "empty.tsv"), str(tmp_path / "plan.png")]) == 1
    write_cells(tmp_path / "header.tsv", [])
    assert placement_png.main([str(tmp_path / "header.tsv"), str(tmp_path / "plan.png")]) == 1
    assert not (tmp_path / "plan.png").exists()


def test_malformed_line_fails(tmp_path):
    (tmp_path / "cells.tsv").write_text("cell\ttype\tx\ty\tz\nname\tTRELLIS_FF\tten\t2\t0\n")
    assert placement_png.main([str(tmp_path / "cells.tsv"), str(tmp_path / "plan.png")]) == 1


def test_cell_outside_grid_fails(tmp_path):
    write_cells(tmp_path / "cells.tsv", [("u_capture.word", 30, 2)])
    assert placement_png.main([str(tmp_path / "cells.tsv"), str(tmp_path / "plan.png")]) == 1


def test_spread_gives_the_middle_of_each_unit():
    cells = [("u_event_log.cell%d" % index, "TRELLIS_COMB", index, 50 + index % 3) for index in range(11)]
    cells.append(("u_capture.cell", "TRELLIS_FF", 7, 8))
    rows = {row[0]: row[1:] for row in placement_png.spread(cells)}
    assert rows["EVENT LOG"] == (11, 1, 9, 50, 52)
    assert rows["CAPTURE"] == (1, 7, 7, 8, 8)
