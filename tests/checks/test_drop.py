import json
import os
import sys

from check_runner import ROOT

sys.path.insert(0, os.path.join(ROOT, "checks", "targets"))
import targets  # noqa: E402

VOLTAGES = """Instance,Terminal,Layer,X location,Y location,Voltage
FILLER_0_1,VDD,M1,1.0000,0.2700,0.680000
u_bank2,VDD,M6,170.0000,200.0000,0.690200
u_bank5,VDD,M6,90.0000,60.0000,0.689500
u_bank5,VSS,M6,90.0000,61.0000,0.004200
"""


def signoff_folder(root, bank_vdd):
    (root / "dsu_top" / "ir").mkdir(parents=True)
    (root / "dsu_top" / "ir" / "VDD.voltage.csv").write_text(VOLTAGES)
    (root / "dsu_top" / "ir" / "VSS.voltage.csv").write_text(VOLTAGES)
    (root / "dsu_bank").mkdir()
    report = {"checks": {"ir": {"items": [
        {"name": "drop/VDD", "status": "pass", "text": "%s %% (at most 1), 5.65 mV" % bank_vdd},
        {"name": "drop/VSS", "status": "pass", "text": "0.6 % (at most 1), 4.24 mV"}]}}}
    (root / "dsu_bank" / "report.json").write_text(json.dumps(report))
    return root


def test_drop_adds_bank_pins_and_bank(tmp_path):
    table = targets.Table()
    targets.check_drop(table, str(signoff_folder(tmp_path, 0.8)))
    vdd, vss = table.rows
    assert vdd[2] == "2.30%" and vdd[4] == "pass" and "u_bank5" in vdd[5]
    assert vss[2] == "1.20%" and vss[4] == "pass"
    assert not table.failures()


def test_drop_over_the_limit_fails(tmp_path):
    table = targets.Table()
    targets.check_drop(table, str(signoff_folder(tmp_path, 1.6)))
    assert table.rows[0][2] == "3.10%" and table.rows[0][4] == "FAIL"


def test_missing_top_map_fails(tmp_path):
    root = signoff_folder(tmp_path, 0.8)
    os.remove(root / "dsu_top" / "ir" / "VSS.voltage.csv")
    table = targets.Table()
    targets.check_drop(table, str(root))
    assert table.rows[1][4] == "FAIL" and table.unread == 1
