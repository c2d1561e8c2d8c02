"""The stage check fails on figures under their targets and on a log without a total."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_stage.py")


def run(*arguments):
    return subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True)


def figures(tmp_path, setup, hold):
    path = tmp_path / "timing.rpt"
    path.write_text(f"setup_wns_ns {setup}\nsetup_tns_ns 0.000\nhold_wns_ns {hold}\n")
    return str(path)


def test_setup_floor(tmp_path):
    assert run("--timing", figures(tmp_path, -0.109, 0.6), "--setup-floor", "-0.5").returncode == 0
    assert run("--timing", figures(tmp_path, -0.6, 0.6), "--setup-floor", "-0.5").returncode == 1
    assert run("--timing", figures(tmp_path, -0.109, 0.6)).returncode == 1


def test_hold_held_to_zero(tmp_path):
    assert run("--timing", figures(tmp_path, 0.1, -0.01), "--setup-floor", "-0.5").returncode == 1


def test_missing_figure(tmp_path):
    path = tmp_path / "timing.rpt"
    path.write_text("setup_wns_ns 0.1\n")
    assert run("--timing", str(path)).returncode != 0


def test_overflow(tmp_path):
    log = tmp_path / "groute.log"
    log.write_text("Total          1501885        912611           60.76%            11 /  8 / 34118\n")
    result = run("--route-log", str(log))
    assert result.returncode == 1 and "34118" in result.stdout
    log.write_text("Total          1501885        912611           60.76%             0 /  0 / 0\n")
    assert run("--route-log", str(log)).returncode == 0
    log.write_text("no table\n")
    assert run("--route-log", str(log)).returncode != 0
