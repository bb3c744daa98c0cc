"""scripts/power/dut_scope.awk keeps the dump of dut alone, so that read_vcd never meets a bench real"""

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power" / "dut_scope.awk"
CASE = ROOT / "tests" / "cases" / "power" / "bench_reals.vcd"


def cut(text):
    return subprocess.run(["awk", "-f", str(SCRIPT)], input=text, capture_output=True, text=True)


def test_keeps_dut_and_drops_the_bench():
    result = cut(CASE.read_text())
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "$comment dut alone, by dut_scope.awk $end"
    declared = [line.split()[3] for line in lines if line.split()[:1] == ["$var"]]
    assert declared == ["!", '"', "$"]
    body = lines[lines.index("$enddefinitions $end") + 1:]
    assert body == ["", "", "#175000", "0!", '1"', "b0010 $", "#175421", "1!", "b0011 $", "#175842", "0!", '0"']
    # no value change whose identifier could be read as a time stamp
    assert not any(line.startswith(("r", "1&", "b0000 %", "b0001 %")) for line in body)


def test_fails_without_dut():
    text = CASE.read_text().replace("$scope module dut $end", "$scope module other $end")
    result = cut(text)
    assert result.returncode != 0
    assert "no variable under lucerne_gme_tb.dut" in result.stderr


def test_fails_on_a_cut_header():
    text = CASE.read_text().split("$enddefinitions")[0]
    result = cut(text)
    assert result.returncode != 0
    assert "no $enddefinitions" in result.stderr
