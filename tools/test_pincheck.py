import copy
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pincheck  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "constraints" / "mimo.lpf"
DOC = ROOT / "doc" / "pins.rst"


@pytest.fixture(scope="module")
def plan():
    doc_pins, doc_banks = pincheck.read_pin_doc(DOC)
    locate, iotype, clocks = pincheck.read_lpf(LPF)
    device = pincheck.read_iodb(pincheck.DEFAULT_IODB)
    return doc_pins, doc_banks, locate, iotype, clocks, device


def run_check(plan, change):
    doc_pins, doc_banks, locate, iotype, clocks, device = copy.deepcopy(plan)
    change(doc_pins, doc_banks, locate, iotype, clocks, device)
    return pincheck.check(doc_pins, doc_banks, locate, iotype, clocks, device)


def move_both(doc_pins, locate, device, port, pin):
    """Move a port in the table and the constraints together."""
    site = device[pin]
    row = doc_pins[port]
    row["Pin"], row["Bank"], row["PIO"] = pin, str(site["bank"]), site["pio"]
    if row["Standard"] == "LVDS" and site["complement"]:
        row["Pair"] = f"{site['complement']} ({device[site['complement']]['pio']})"
    locate[port] = pin


# PLAN AS COMMITTED

def test_committed_plan_passes(plan):
    assert run_check(plan, lambda *a: None) == []


def test_every_port_has_a_pin(plan):
    doc_pins, _, locate, iotype, _, _ = plan
    assert len(doc_pins) == 61
    assert set(doc_pins) == set(locate) == set(iotype)


def test_twenty_output_pairs_on_the_right(plan):
    doc_pins, _, _, _, _, device = plan
    outputs = [p for p, r in doc_pins.items() if r["Standard"] == "LVDS" and r["Dir"] == "out"]
    right_true = [pin for pin, s in device.items() if s["side"] == "right" and s["letter"] == "A"]
    assert len(outputs) == 20
    assert sorted(doc_pins[p]["Pin"] for p in outputs) == sorted(right_true)


# FAULTS

def test_moved_pin_fails(plan):
    def change(doc_pins, doc_banks, locate, *rest):
        locate["radio_tx_data[3]"] = "P21"
    assert any("constraint pin P21" in e for e in run_check(plan, change))


def test_changed_standard_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, *rest):
        iotype["rgmii_txd[0]"] = "LVCMOS33"
    assert any("constraint IO_TYPE" in e for e in run_check(plan, change))


def test_missing_port_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, *rest):
        del locate["led[2]"]
        del iotype["led[2]"]
    assert any("has no LOCATE" in e for e in run_check(plan, change))


def test_extra_port_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, *rest):
        locate["spare"] = "B8"
        iotype["spare"] = "LVCMOS33"
    assert any("not in the pin table" in e for e in run_check(plan, change))


def test_lvds_output_on_c_pin_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, clocks, device):
        move_both(doc_pins, locate, device, "radio_tx_data[4]", "P21")
    assert any("true outputs are on A pins" in e for e in run_check(plan, change))


def test_lvds_on_top_bank_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, clocks, device):
        move_both(doc_pins, locate, device, "frame_trig", "B17")
    errors = run_check(plan, change)
    assert any("not on the left or right side" in e for e in errors)


def test_complement_pin_taken_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, clocks, device):
        move_both(doc_pins, locate, device, "led[0]", "W24")
    assert any("also used by" in e for e in run_check(plan, change))


def test_mixed_vccio_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, *rest):
        doc_pins["led[1]"]["Standard"] = "LVCMOS25"
        doc_pins["led[1]"]["VCCIO"] = "2.5"
        iotype["led[1]"] = "LVCMOS25"
    assert any("more than one VCCIO" in e for e in run_check(plan, change))


def test_clock_on_plain_pin_fails(plan):
    def change(doc_pins, doc_banks, locate, iotype, clocks, device):
        move_both(doc_pins, locate, device, "osc_clk", "B8")
    assert any("no PCLK or PLL input" in e for e in run_check(plan, change))


def test_wrong_bank_in_table_fails(plan):
    def change(doc_pins, *rest):
        doc_pins["mdc"]["Bank"] = "0"
    assert any("device bank 1" in e for e in run_check(plan, change))


# COMMAND LINE

def test_missing_database_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "tools" / "pincheck.py"), str(LPF), str(DOC),
         "--iodb", "/nonexistent/iodb.json"],
        capture_output=True, text=True)
    assert result.returncode == 2
    assert "cannot read the I/O database" in result.stdout


def test_unknown_statement_fails(tmp_path):
    bad = tmp_path / "bad.lpf"
    bad.write_text(LPF.read_text() + '\nLOCATE COMP "led[0]" SITE "A10" EXTRA;\n')
    result = subprocess.run(
        [sys.executable, str(ROOT / "tools" / "pincheck.py"), str(bad), str(DOC)],
        capture_output=True, text=True)
    assert result.returncode == 2
