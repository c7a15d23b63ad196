# tools/drop_bound.py on drop_hops.py results

import copy
import json
import subprocess
import sys

import pytest

from conftest import ROOT

TOOL = ROOT / "tools" / "drop_bound.py"
CAUSES = ("insertion", "removal", "rebalance", "reorder", "open_group", "hold_move")


def result(entries, insertions=2, removal_runs=1, chains_over_target=0):
    bound = insertions + max(removal_runs, chains_over_target, min(insertions, 1))
    return {"changed_hops": len(entries), "lower_bound": bound,
            "lower_bound_terms": {"insertions": insertions, "removal_runs": removal_runs,
                                  "chains_over_target": chains_over_target},
            "over_bound": len(entries) - bound,
            "changed_hops_by_cause": {cause: sum(1 for entry in entries if entry["cause"] == cause)
                                      for cause in CAUSES},
            "changed_hop_list": entries, "fresh_stitch": {"path": "fresh.map.csv", "changed_hops": 120}}


def hop(chain, source, target, cause, step="stitch"):
    return {"chain": chain, "from": source, "to": target, "cause": cause, "step": step}


GOOD = [hop(0, "a", "n0", "insertion"), hop(0, "n0", "b", "insertion"), hop(1, "c", "e", "removal"),
        hop(1, "e", "f", "hold_move", "holdfix")]


def run(tmp_path, data):
    path = tmp_path / "drop_hops.json"
    path.write_text(json.dumps(data) if not isinstance(data, str) else data)
    done = subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)
    print(done.stdout, done.stderr)
    return done


def test_a_count_over_the_bound_with_causes_passes(tmp_path):
    done = run(tmp_path, result(GOOD))
    assert done.returncode == 0
    assert "4 changed hops against a lower bound of 3 (I 2, R 1, E 0), 1 over it" in done.stdout
    assert "a fresh stitch of the same start changes 120 hops" in done.stdout


def test_a_count_under_the_bound_fails(tmp_path):
    data = result(GOOD[:2])
    done = run(tmp_path, data)
    assert done.returncode == 1
    assert "2 changed hops are fewer than the lower bound 3" in done.stdout


@pytest.mark.parametrize("fault, message", [
    ("cause", "has cause 'moved'"),
    ("count", "changed_hops is 5 but the list holds 4 hops"),
    ("bound", "lower bound 2 is not I + max(R, E, min(I, 1)) = 3"),
    ("causes", "is not the list's"),
])
def test_an_inconsistent_result_fails(tmp_path, fault, message):
    data = copy.deepcopy(result(GOOD))
    if fault == "cause":
        data["changed_hop_list"][1]["cause"] = "moved"
    elif fault == "count":
        data["changed_hops"] = 5
        data["over_bound"] = 2
    elif fault == "bound":
        data["lower_bound"] = 2
        data["over_bound"] = 2
    else:
        data["changed_hops_by_cause"]["removal"] = 0
    done = run(tmp_path, data)
    assert done.returncode == 1
    assert message in done.stdout


def test_an_unreadable_result_is_refused(tmp_path):
    done = run(tmp_path, "{not json")
    assert done.returncode == 2
    assert "drop_bound: error: cannot read" in done.stdout
