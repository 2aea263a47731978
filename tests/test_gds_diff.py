"""The mask comparison on two small layouts: a metal-only change passes, a change on a base layer fails."""
import os
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LYP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "sg13g2.lyp")
METAL2 = (10, 0)
ACTIV = (1, 0)


def layout(path, shapes):
    design = kdb.Layout()
    design.dbu = 0.001
    top = design.create_cell("top")
    for (layer, datatype), box in shapes:
        top.shapes(design.layer(layer, datatype)).insert(kdb.Box(*box))
    design.write(str(path))
    return str(path)


def diff(before, after, *allow):
    result = subprocess.run([sys.executable, "scripts/gds_diff.py", before, after, "--lyp", LYP, "--allow", *allow],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def test_metal_only_change_passes(tmp_path):
    base = [(ACTIV, (0, 0, 1000, 1000)), (METAL2, (0, 0, 5000, 200))]
    before = layout(tmp_path / "before.gds", base)
    after = layout(tmp_path / "after.gds", base + [(METAL2, (0, 400, 5000, 600))])
    status, text = diff(before, after, "Metal2.drawing")
    assert status == 0
    assert "Metal2.drawing" in text and "GDS DIFF PASS" in text


def test_base_layer_change_fails(tmp_path):
    base = [(ACTIV, (0, 0, 1000, 1000)), (METAL2, (0, 0, 5000, 200))]
    before = layout(tmp_path / "before.gds", base)
    after = layout(tmp_path / "after.gds", [(ACTIV, (0, 0, 1000, 1200)), (METAL2, (0, 0, 5000, 200))])
    status, text = diff(before, after, "Metal2.drawing")
    assert status == 1
    assert "Activ.drawing" in text.split("FAIL")[-1]


def test_unchanged_layout_passes_with_nothing_allowed(tmp_path):
    base = [(ACTIV, (0, 0, 1000, 1000))]
    status, _ = diff(layout(tmp_path / "a.gds", base), layout(tmp_path / "b.gds", base))
    assert status == 0
