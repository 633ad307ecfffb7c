import subprocess
import sys
from pathlib import Path

TOOL = Path(__file__).resolve().parents[2] / "tools" / "plant_faults.py"

# A design whose import is its build, and a check of its behaviour
DESIGN = """TABLE = [0, 1, 1, 0]
ENTRY = TABLE[3]


def parity(value):
    return bin(value).count("1") % 2 == 1
"""

MAKEFILE = """demo-build:
\tpython3 -c "import design"

demo:
\tpython3 -c "import design; assert design.parity(7) and not design.parity(5)"
"""

ROWS = """
[[fault]]
id = "{id}"
file = "design.py"
line = {line}
original = "{original}"
operator = "{operator}"
check = "{check}"
"""


def tree(tmp_path, rows, makefile=MAKEFILE):
    root = tmp_path / "tree"
    (root / "tests" / "faults").mkdir(parents=True)
    (root / "design.py").write_text(DESIGN)
    (root / "Makefile").write_text(makefile)
    table = "# Planted faults of the demo design\n" + "".join(ROWS.format(**row) for row in rows)
    (root / "tests" / "faults" / "faults.toml").write_text(table)
    subprocess.run(["git", "init", "-q"], cwd=root, check=True)
    subprocess.run(["git", "add", "-A"], cwd=root, check=True)
    return root


def plant(root, *arguments):
    command = [sys.executable, str(TOOL), "--root", str(root), *arguments, "--workdir", str(root.parent / "work")]
    return subprocess.run(command, capture_output=True, text=True)


# The index fault makes the import fail, so its check fails too: before the build stage, that passed
# for a caught fault
INDEX = {"id": "index", "line": 2, "original": "ENTRY = TABLE[3]", "operator": "constant-plus-one", "check": "demo"}
PARITY = {"id": "parity", "line": 6, "original": 'return bin(value).count(\\"1\\") % 2 == 1',
          "operator": "equal-to-unequal", "check": "demo"}


def test_copy_that_does_not_build_is_refused(tmp_path):
    root = tree(tmp_path, [INDEX, PARITY])
    result = plant(root, "run", "--jobs", "2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "index: NOT BUILT, make demo-build failed" in result.stdout
    assert "parity: caught by make demo" in result.stdout
    assert "1 caught, 0 missed, 1 not built" in result.stdout
    assert "not built: index" in result.stdout


def test_caught_rows_pass(tmp_path):
    result = plant(tree(tmp_path, [PARITY]), "run")
    assert result.returncode == 0 and "1 caught, 0 missed, 0 not built" in result.stdout


def test_check_without_build_stage_is_refused(tmp_path):
    root = tree(tmp_path, [PARITY], makefile="demo:\n\ttrue\n")
    result = plant(root, "run")
    assert result.returncode == 1 and "demo-build is not a make target" in result.stderr


def test_retire_removes_only_a_row_that_does_not_build(tmp_path):
    root = tree(tmp_path, [INDEX, PARITY])
    refused = plant(root, "retire", "parity")
    assert refused.returncode == 1 and "the row stays" in refused.stderr
    assert plant(root, "retire", "index").returncode == 0
    table = (root / "tests" / "faults" / "faults.toml").read_text()
    assert 'id = "index"' not in table and 'id = "parity"' in table
    assert "# index (design.py, constant-plus-one on" in table


def test_build_only_reports_each_row(tmp_path):
    result = plant(tree(tmp_path, [INDEX, PARITY]), "run", "--build-only")
    assert result.returncode == 1
    assert "parity: built by make demo-build" in result.stdout and "1 built, 1 not built" in result.stdout
