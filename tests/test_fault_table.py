# Planted-fault table against the tree

import shutil
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "tools"))
import faults  # noqa: E402

ROWS = faults.read_rows_skipping_comment()


def copy_file(row, tree):
    target = tree / row["file"]
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(ROOT / row["file"], target)
    return target


# A row whose line was rewritten must follow it, or CI's fault run stops on this row.
@pytest.mark.parametrize("row", ROWS, ids=[row["id"] for row in ROWS])
def test_every_row_plants_on_the_present_tree(row, tmp_path):
    target = copy_file(row, tmp_path)
    before = target.read_text()
    faults.plant(row, tmp_path)
    after = target.read_text()
    print(f"{row['id']}: planted {row['operator']} in {row['file']}")
    assert after != before
    assert row["mutated"] in [line.strip() for line in after.splitlines()]


def test_a_row_whose_line_is_gone_is_refused(tmp_path):
    row = dict(ROWS[0], original="this line is in no file", occurrence="1")
    copy_file(row, tmp_path)
    with pytest.raises(RuntimeError, match="line not found"):
        faults.plant(row, tmp_path)


def test_table_is_not_empty():
    assert len(ROWS) >= 3
