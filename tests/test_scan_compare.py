"""The scan comparison must pass a metal-only fix and fail a moved flop, a rewired SI, a rewired SE and a bad record."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(final, start="scan_pair_start.v", order="scan_pair_order.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "scan_compare.py"), "--start", str(CASES / start),
               "--final", str(CASES / final), "--chains", str(CASES / "scan_pair_chains.txt"),
               "--order", str(CASES / order)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=60)
    return result.returncode, result.stdout.splitlines()


def failed(lines, name, detail=""):
    return any(line.startswith(f"FAIL {name}") and detail in line for line in lines)


def test_metal_only_fix_keeps_the_chains():
    code, lines = run_check("scan_pair_eco.v")
    assert code == 0, lines
    assert "PASS final netlist traced: 2 chains, 5 flops" in lines
    assert "PASS start chains as the record, flop by flop" in lines
    assert "PASS the scan flops off the chains as the start's" in lines
    assert "    0    clk      3      3" in lines
    assert "    1    clk      2      2" in lines


def test_flop_moved_between_chains_fails():
    code, lines = run_check("scan_pair_moved.v")
    assert code == 1
    assert failed(lines, "final chains as the start's", "chain 0 (3 flops, now 2) differs from position 1: "
                  "u_drain.count_q[1]$_DFF_P_, now u_drain.count_q[2]$_DFF_P_")
    assert failed(lines, "final chains as the start's", "chain 1 (2 flops, now 3)")
    assert failed(lines, "final chains invert as the start's", "chain 0, chain 1")


def test_rewired_scan_input_fails():
    code, lines = run_check("scan_pair_rewired.v")
    assert code == 1
    assert failed(lines, "final netlist traced", "chain 0 after u_drain.count_q[0]$_DFF_P_ reaches")
    assert failed(lines, "final chains as the start's", "chain 0")


def test_rewired_scan_enable_fails(tmp_path):
    final = tmp_path / "scan_pair_enable.v"
    final.write_text((CASES / "scan_pair_eco.v").read_text().replace(
        ".D(chain0_2), .SE(se), .SI(scan_in[1])", ".D(chain0_2), .SE(low), .SI(scan_in[1])"))
    code, lines = run_check(final)
    assert code == 1
    assert failed(lines, "final chain flops enabled by scan_en",
                  "u_error_log.command_ack_q$_SDFFE_PP0P_ from ('spare_00_tie_low/L', 0)")
    assert failed(lines, "every chain flop's scan enable as the start's", "1 flops")


def test_record_out_of_order_fails(tmp_path):
    order = tmp_path / "order.txt"
    text = (CASES / "scan_pair_order.txt").read_text()
    order.write_text(text.replace("0 1 u_drain.count_q[1]", "0 9 u_drain.count_q[1]")
                     .replace("0 2 u_drain.count_q[2]", "0 1 u_drain.count_q[2]"))
    code, lines = run_check("scan_pair_eco.v", order=order)
    assert code == 1
    assert failed(lines, "start chains as the record", "chain 0 (3 flops, now 3) differs from position 1")


def test_unread_netlist_fails(tmp_path):
    final = tmp_path / "broken.v"
    final.write_text((CASES / "scan_pair_eco.v").read_text().replace("BUFx2_ASAP7_75t_R output1 (", "output1 ("))
    code, lines = run_check(final)
    assert code == 1
    assert failed(lines, "the check could run", "cannot read")
