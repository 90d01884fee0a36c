"""Tests of scripts/layout_mend.py on small hand-made inputs; the cell layouts come from the kit."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "layout_mend.py")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_GDS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")
O21AI = "sky130_fd_sc_hd__o21ai_1"
AND2 = "sky130_fd_sc_hd__and2_0"


def run(tmp_path, what, lines, *options):
    source = tmp_path / "in.txt"
    source.write_text("dbu 1000\n" + "".join(line + "\n" for line in lines))
    out = tmp_path / "out.txt"
    flag = "--cells" if what == "npc" else "--shapes"
    subprocess.run([sys.executable, SCRIPT, what, flag, str(source), "--out", str(out), *options], check=True)
    return [line.split() for line in out.read_text().splitlines() if line]


@pytest.fixture(autouse=True)
def kit():
    if not os.path.exists(CELL_GDS):
        pytest.fail("the kit's cell layouts are missing: %s" % CELL_GDS)


def npc(tmp_path, lines):
    return run(tmp_path, "npc", lines, "--gds", CELL_GDS)


def test_npc_pair_of_run_r23(tmp_path):
    # the pair that broke npc.2 in run R23, as placed there
    pairs = npc(tmp_path, ["a %s 2645920 552160 MX" % O21AI, "b %s 2647760 552160 MX" % AND2])
    assert [pair[:2] for pair in pairs] == [["a", "b"]]
    assert pairs[0][4] == "cells"


def test_npc_pair_a_site_apart(tmp_path):
    assert npc(tmp_path, ["a %s 2645920 552160 MX" % O21AI, "b %s 2648220 552160 MX" % AND2]) == []


def test_npc_cells_alone(tmp_path):
    assert npc(tmp_path, ["a %s 0 0 R0" % O21AI, "b %s 10000 0 MY" % AND2]) == []


def test_npc_unknown_cell(tmp_path):
    with pytest.raises(subprocess.CalledProcessError):
        npc(tmp_path, ["a no_such_cell 0 0 R0"])


def ring(net, x1, y1, x2, y2, width=300):
    """Four met3 wires round the hole (x1, y1)-(x2, y2)."""
    return ["%s met3 %d %d %d %d" % (net, x1 - width, y1 - width, x2 + width, y1),
            "%s met3 %d %d %d %d" % (net, x1 - width, y2, x2 + width, y2 + width),
            "%s met3 %d %d %d %d" % (net, x1 - width, y1, x1, y2),
            "%s met3 %d %d %d %d" % (net, x2, y1, x2 + width, y2)]


def holes(tmp_path, lines):
    return run(tmp_path, "holes", lines, "--limit", "met3=0.2", "--limit", "met2=0.14")


def test_small_hole(tmp_path):
    found = holes(tmp_path, ring("n1", 0, 0, 340, 300))
    assert found == [["n1", "met3", "0", "0", "340", "300", "1"]]


def test_large_hole(tmp_path):
    assert holes(tmp_path, ring("n1", 0, 0, 500, 500)) == []


def test_hole_on_a_layer_without_limit(tmp_path):
    lines = [line.replace("met3", "met4") for line in ring("n1", 0, 0, 340, 300)]
    assert holes(tmp_path, lines) == []


def test_unreadable_line(tmp_path):
    with pytest.raises(subprocess.CalledProcessError):
        holes(tmp_path, ["n1 met3 0 0 100"])
