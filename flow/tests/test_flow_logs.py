import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"


def report(log, *options):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "report.py"), "--nextpnr", str(log)] + list(options),
                          cwd=ROOT, capture_output=True, text=True)


def variant(tmp_path, case, edit):
    path = tmp_path / ("variant_" + case)
    path.write_text(edit((CASES / case).read_text()))
    return path


# COMMITTED CASES
def test_clean_log_passes():
    result = report(CASES / "flow_clean.log", "--require-pass")
    assert result.returncode == 0, result.stderr
    assert "| Hold/min time violations | 0 |" in result.stdout
    assert "| eng_clk | 95.02 | 93.76 | PASS |" in result.stdout


def test_hold_violation_fails(tmp_path):
    figures = tmp_path / "seed.json"
    result = report(CASES / "flow_hold_violation.log", "--require-pass", "--json", str(figures))
    assert result.returncode == 1, result.stderr
    assert "2 hold/min time violations" in result.stderr
    assert "clocks below target" not in result.stderr
    assert "| Hold/min time violations | 2 |" in result.stdout
    assert "| tap_rxc[3] | tap_rxc[3] | port[3].unit.rgmii.rise_TRELLIS_FF_Q_2.Q" in result.stdout
    hold = json.loads(figures.read_text())["hold"]
    assert hold["violations"] == 2
    assert [path["total"] for path in hold["worst"]] == [-0.61, -0.22]


def test_hold_violation_reported_without_require_pass():
    result = report(CASES / "flow_hold_violation.log")
    assert result.returncode == 0, result.stderr
    assert "| Hold/min time violations | 2 |" in result.stdout


def test_truncated_log_fails():
    result = report(CASES / "flow_truncated.log")
    assert result.returncode == 2
    assert "cut short" in result.stderr


# DERIVED LOGS
def test_missing_log_fails(tmp_path):
    assert report(tmp_path / "absent.log").returncode == 2


def test_log_without_final_line_fails(tmp_path):
    log = variant(tmp_path, "flow_clean.log", lambda text: text.replace("Info: Program finished normally.\n", ""))
    assert report(log).returncode == 2


def test_unrouted_log_fails(tmp_path):
    log = variant(tmp_path, "flow_clean.log", lambda text: text.replace("Info: Routing complete.\n", ""))
    result = report(log)
    assert result.returncode == 2
    assert "routing did not complete" in result.stderr


def test_allow_fail_warning_fails(tmp_path):
    def allow_fail(text):
        text = text.replace("ERROR: Hold/min", "Warning: Hold/min").replace("0 warnings, 2 errors", "2 warnings, 0 errors")
        return text
    log = variant(tmp_path, "flow_hold_violation.log", allow_fail)
    result = report(log)
    assert result.returncode == 2
    assert "hold line not understood" in result.stderr


def test_count_and_listed_paths_must_agree(tmp_path):
    log = variant(tmp_path, "flow_hold_violation.log",
                  lambda text: text.replace("Info: 2 Hold/min", "Info: 3 Hold/min"))
    result = report(log)
    assert result.returncode == 2
    assert "3 hold violations counted and 2 paths listed" in result.stderr


def test_error_count_must_match(tmp_path):
    log = variant(tmp_path, "flow_hold_violation.log", lambda text: text.replace("0 warnings, 2 errors\n", ""))
    result = report(log)
    assert result.returncode == 2
    assert "counts 0 errors and the log has 2" in result.stderr


def test_other_error_fails(tmp_path):
    def routing_error(text):
        return text.replace("Info: Program finished normally.",
                            "ERROR: Failed to route arc 3 of net 'eng_clk'.\n0 warnings, 1 error\n\nInfo: Program finished normally.")
    result = report(variant(tmp_path, "flow_clean.log", routing_error))
    assert result.returncode == 2
    assert "Failed to route" in result.stderr


def test_related_clock_path_form(tmp_path):
    def related(text):
        return text.replace("ERROR: Hold/min time violation for clock 'posedge $glbnet$sys_clk':",
                            "ERROR: Hold/min time violation for path 'posedge $glbnet$sys_clk' -> 'posedge sys_clk_late':")
    result = report(variant(tmp_path, "flow_hold_violation.log", related), "--require-pass")
    assert result.returncode == 1
    assert "| sys_clk | sys_clk_late | mgmt_tx.shift_TRELLIS_FF_Q_1.Q |" in result.stdout


def test_ten_paths_shown_of_more(tmp_path):
    def twelve(text):
        start = text.index("ERROR: Hold/min time violation for clock 'posedge $glbnet$sys_clk'")
        end = text.index("\nInfo: Max frequency")
        block = text[start:end]
        text = text[:start] + block + ("\n" + block) * 8 + text[end:]
        return text.replace("Info: 2 Hold/min", "Info: 12 Hold/min").replace("0 warnings, 2 errors", "0 warnings, 10 errors")
    result = report(variant(tmp_path, "flow_hold_violation.log", twelve), "--require-pass")
    assert result.returncode == 1
    assert "| Hold/min time violations | 12 |" in result.stdout


def test_missed_frequency_fails(tmp_path):
    def missed(text):
        text = text.replace("Info: Max frequency for clock                  '$glbnet$eng_clk': 95.02 MHz (PASS",
                            "ERROR: Max frequency for clock                  '$glbnet$eng_clk': 81.43 MHz (FAIL")
        return text.replace("Info: Program finished normally.", "0 warnings, 1 error\n\nInfo: Program finished normally.")
    result = report(variant(tmp_path, "flow_clean.log", missed), "--require-pass")
    assert result.returncode == 1
    assert "clocks below target: eng_clk" in result.stderr
    assert "hold" not in result.stderr


# PLACE AND ROUTE SCRIPT
STUB = """#!/bin/sh
while [ $# -gt 0 ]; do
    case $1 in
        -l) log=$2; shift ;;
        --textcfg) config=$2; shift ;;
    esac
    shift
done
cp "$CASE_LOG" "$log"
echo routed > "$config"
sleep "${CASE_SLEEP:-0}"
exit $CASE_STATUS
"""


def run_pnr(tmp_path, log, status, extra=None):
    tools = tmp_path / "tools"
    tools.mkdir(exist_ok=True)
    stub = tools / "nextpnr-ecp5"
    stub.write_text(STUB)
    stub.chmod(0o755)
    out = tmp_path / "seed1"
    environment = dict(os.environ, PATH="%s:%s" % (tools, os.environ["PATH"]), CASE_LOG=str(log), CASE_STATUS=str(status))
    environment.update(extra or {})
    result = subprocess.run(["bash", str(ROOT / "flow" / "pnr.sh"), "netlist.json", "1", "static", str(out)],
                            cwd=ROOT, env=environment, capture_output=True, text=True)
    return result, out


def test_pnr_records_hold(tmp_path):
    result, out = run_pnr(tmp_path, CASES / "flow_hold_violation.log", 1)
    assert result.returncode == 0, result.stderr
    assert not (out / "timing_missed").exists()
    lines = (out / "hold_violations").read_text().splitlines()
    assert lines[0] == "Info: 2 Hold/min time violations (showing 10 worst paths):"
    assert len(lines) == 3


def test_pnr_clean_records_nothing(tmp_path):
    result, out = run_pnr(tmp_path, CASES / "flow_clean.log", 0)
    assert result.returncode == 0, result.stderr
    assert not (out / "timing_missed").exists()
    assert not (out / "hold_violations").exists()


@pytest.mark.parametrize("edit", [
    lambda text: text.replace("Info: Program finished normally.", "ERROR: Failed to route arc 3.\n0 warnings, 1 error"),
    lambda text: text,
])
def test_pnr_fails_on_other_errors(tmp_path, edit):
    log = variant(tmp_path, "flow_clean.log", edit)
    result, out = run_pnr(tmp_path, log, 1)
    assert result.returncode == 1
    assert "pnr:" in result.stderr


def test_pnr_fails_when_cut_off(tmp_path):
    result, out = run_pnr(tmp_path, CASES / "flow_clean.log", 0, {"PNR_TIMEOUT": "1", "CASE_SLEEP": "5"})
    assert result.returncode == 1
    assert "cut off after 1 s" in result.stderr
