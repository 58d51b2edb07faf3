import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SEEDS = ("3", "1", "5", "6")


# STAND-INS
# Every script of the full run but io_timing.py passes without reading its
# inputs, and ecppack writes nothing, so the run's outcome is that of the
# I/O timing check alone. With PASS_IO set the check passes too.
def stand_ins(tmp_path):
    tools = tmp_path / "tools"
    tools.mkdir()
    python = tools / "python"
    python.write_text("#!/bin/sh\n"
                      "case \"$1\" in\n"
                      "  *io_timing.py) [ -n \"${PASS_IO:-}\" ] && { echo 'io_timing: stand-in pass'; exit 0; }\n"
                      "                 exec %s \"$@\" ;;\n"
                      "  *) echo \"stand-in $1\"; exit 0 ;;\n"
                      "esac\n" % sys.executable)
    ecppack = tools / "ecppack"
    ecppack.write_text("#!/bin/sh\nexit 0\n")
    for tool in (python, ecppack):
        tool.chmod(0o755)
    return tools


# ROUTED DESIGN
# The stamps are made by make itself, and every output is newer than them,
# so neither synthesis nor place and route runs again.
def routed_build(tmp_path, routed_text):
    build = tmp_path / "build"
    subprocess.run(["make", "-s", "BUILD=%s" % build, "%s/stamps/synth.sha" % build, "%s/stamps/pnr.sha" % build],
                   cwd=ROOT, check=True, capture_output=True, timeout=120)
    (build / "synth").mkdir()
    (build / "synth" / "rtt_top.json").write_text("{}\n")
    (build / "synth" / "yosys.log").write_text("")
    for seed in SEEDS:
        pnr = build / "pnr" / ("seed" + seed)
        pnr.mkdir(parents=True)
        for name in ("nextpnr.log", "report.json", "routed.sdf", "rtt_top.config"):
            (pnr / name).write_text("")
        (pnr / "routed.json").write_text(routed_text)
    return build


def run_make(tmp_path, target, build, **environment):
    tools = stand_ins(tmp_path)
    return subprocess.run(["make", "BUILD=%s" % build, "PYTHON=%s" % (tools / "python"), "SEED=3",
                           "OTHER_SEEDS=1 5 6", target], cwd=ROOT, capture_output=True, text=True, timeout=300,
                          env=dict(os.environ, PATH="%s:%s" % (tools, os.environ["PATH"]), **environment))


def test_io_timing_fails_on_an_unreadable_routed_design(tmp_path):
    build = routed_build(tmp_path, "{")
    result = run_make(tmp_path, "io-timing", build)
    assert result.returncode != 0
    assert "io_timing: cannot read the routed design" in result.stdout
    assert "io-timing: the I/O timing check failed with exit 1" in result.stderr


def test_io_timing_passes_when_the_check_passes(tmp_path):
    build = routed_build(tmp_path, "{")
    result = run_make(tmp_path, "io-timing", build, PASS_IO="1")
    assert result.returncode == 0, result.stderr
    assert "io_timing: stand-in pass" in result.stdout


def test_full_fails_on_an_unreadable_routed_design(tmp_path):
    build = routed_build(tmp_path, "{")
    result = run_make(tmp_path, "full", build)
    assert result.returncode != 0
    assert "io_timing: cannot read the routed design" in result.stdout
    assert "full: the I/O timing check failed with exit 1" in result.stderr
    assert "nextpnr-ecp5" not in result.stdout


def test_full_passes_when_the_check_passes(tmp_path):
    build = routed_build(tmp_path, "{")
    result = run_make(tmp_path, "full", build, PASS_IO="1")
    assert result.returncode == 0, result.stderr
    assert "full: seeds that close: 3 1 5 6" in result.stdout


# A case whose runner never starts has no result line, which fails tb-all
def test_tb_all_fails_when_a_case_does_not_run(tmp_path):
    result = subprocess.run(["make", "tb-all", "TB_CASES=smoke", "TB_JOBS=none", "TB_BUILD=%s" % (tmp_path / "tb")],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "tb: smoke did not run" in result.stderr
