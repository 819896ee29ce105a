import argparse
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "scripts/checks"
sys.path.insert(0, str(CHECKS))

import mutant_traces  # noqa: E402
from tables import Report  # noqa: E402

HEADER = "number,draw,verdict,run,change\n"
ROWS = [
    '0,all,caught,test=workload,"rtl/a.sv:1: x stuck at 0"\n',
    '7,all,survived,,"rtl/b.sv:2: y stuck at 1"\n',
    '103,control,survived,,"rtl/c.sv:3: bit 2 of a constant inverted"\n',
    '104,control,equivalent,,rtl/d.sv:4: z inverted\n',
]
SELECTOR = ('module signoff_select(output [149:0] on);\n  function automatic int chosen();\n'
            '    if (!$value$plusargs("signoff_mutant=%d", chosen)) chosen = 150;\n  endfunction\nendmodule\n')


def mutants_folder(root, rows=ROWS, header=HEADER, netlist=SELECTOR):
    folder = root / "mutants"
    folder.mkdir()
    (folder / "mutants.csv").write_text(header + "".join(rows))
    (folder / "models.v").write_text("")
    (folder / "nets.v").write_text("`default_nettype wire\n")
    if netlist is not None:
        (folder / "mutated.v").write_text(netlist)
    return folder


def run_check(*arguments):
    command = [sys.executable, str(CHECKS / "mutant_traces.py"), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def fails(result, *words):
    assert result.returncode != 0, result.stdout
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert verdict and verdict[-1].startswith("FAIL mutant_traces"), result.stdout + result.stderr
    for word in words:
        assert word in result.stdout, result.stdout


# INPUTS THAT STOP THE CHECK
def test_missing_folder_fails(tmp_path):
    fails(run_check("--mutants", tmp_path / "absent", "--report", tmp_path / "report.rpt"),
          "cannot run", "no mutants folder")
    assert "FAIL mutant_traces" in (tmp_path / "report.rpt").read_text()


def test_missing_table_fails(tmp_path):
    folder = mutants_folder(tmp_path)
    (folder / "mutants.csv").unlink()
    fails(run_check("--mutants", folder, "--report", ""), "no ", "mutants.csv")


@pytest.mark.parametrize("header, rows, words", [
    ("number,draw,run,change\n", ROWS, ["lacks the columns verdict"]),
    (HEADER, ["seven,all,survived,,x\n"], ["'seven' is not a number"]),
    (HEADER, ["7,all,escaped,,x\n"], ["unknown verdict 'escaped'"]),
    (HEADER, ["7,all,survived,,x\n", "7,all,caught,test=gps,x\n"], ["listed twice"]),
    (HEADER, ["7,all,survived\n"], ["does not have 5 fields"]),
    (HEADER, [], ["lists no mutant"]),
])
def test_unreadable_table_fails(tmp_path, header, rows, words):
    folder = mutants_folder(tmp_path, rows=rows, header=header)
    fails(run_check("--mutants", folder, "--report", ""), "cannot run", *words)


def test_missing_netlist_fails(tmp_path):
    folder = mutants_folder(tmp_path, netlist=None)
    fails(run_check("--mutants", folder, "--report", ""), "mutated.v")


def test_netlist_without_selector_fails(tmp_path):
    folder = mutants_folder(tmp_path, netlist="module stibnite_cor; endmodule\n")
    fails(run_check("--mutants", folder, "--report", ""), "no mutant selector")


def test_unknown_extra_mutant_fails(tmp_path):
    folder = mutants_folder(tmp_path)
    fails(run_check("--mutants", folder, "--also", 55, "--report", ""), "mutant 55 is not in")


def test_no_survivor_passes_without_simulation(tmp_path):
    folder = mutants_folder(tmp_path, rows=ROWS[:1])
    result = run_check("--mutants", folder, "--report", "")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS mutant_traces: no survivor to compare" in result.stdout


# COMPARISON, WITH A STAND-IN BENCH
# A script in place of the built bench prints the trace lines that the port trace module would.
# Mutant 0 changes the core trace from edge 8192 on, and mutant 103 fails the gps run.
FAKE_BENCH = r'''#!/usr/bin/env python3
import sys
options = dict(word[1:].split("=", 1) for word in sys.argv[1:] if "=" in word)
mutant, test = int(options["signoff_mutant"]), options["test"]
if mutant == 103 and test == "gps":
    print("BENCH FAIL gps: 1 errors")
    sys.exit(0)
seed = [word for word in sys.argv[1:] if word.startswith("+verilator+seed+")][0]
print("case " + test)
print("TRACE edge 4096 409 00000000000000aa 00000000000000bb")
later = "00000000000000cc" if mutant != 0 else "00000000000000cd"
print("TRACE edge 8192 819 " + later + " 00000000000000dd")
print("BENCH PASS")
print("TRACE final 9000 900 " + later + " " + seed[-1].rjust(16, "0"))
print("- Verilator: $finish at 9us")
'''


def comparison(tmp_path, monkeypatch, also=(), rows=ROWS):
    folder = mutants_folder(tmp_path, rows=rows)
    bench = tmp_path / "bench"
    bench.write_text(FAKE_BENCH)
    bench.chmod(0o755)
    monkeypatch.setattr(mutant_traces, "build", lambda *unused: (bench, "stand-in"))
    arguments = argparse.Namespace(mutants=str(folder), design=str(ROOT / "designs/stibnite_cor.json"),
                                   trace=mutant_traces.TRACE_FILE, work=str(tmp_path / "work"), seeds=2,
                                   runs=["test=workload", "test=gps"], also=list(also), jobs=3, run_seconds=30)
    report = Report("mutant_traces", None)
    summary = mutant_traces.body(arguments)(report)
    status = report.finish(summary)
    return status, "\n".join(report.lines)


def test_caught_mutant_is_named(tmp_path, monkeypatch):
    status, text = comparison(tmp_path, monkeypatch, also=[0])
    assert status == 1
    assert "mutant 0, test=workload seed 1: differs by core edge 8192" in text
    assert "mutant 103, test=gps seed 2: run failed: BENCH FAIL gps: 1 errors" in text
    assert "mutant 7, " not in text
    assert text.splitlines()[-1].startswith("FAIL mutant_traces: 6 misses")


def test_equal_traces_pass(tmp_path, monkeypatch):
    status, text = comparison(tmp_path, monkeypatch, rows=[row for row in ROWS if not row.startswith("103")])
    assert status == 0, text
    assert "mutant 7 (all draw, survived)" in text
    assert text.splitlines()[-1] == ("PASS mutant_traces: 4 of 4 traces of mutants 7 equal the unmutated "
                                     "design's over 2 runs and 2 seeds")


def test_first_difference():
    reference = [["edge", "4096", "1", "a", "b"], ["final", "5000", "2", "a", "b"]]
    assert mutant_traces.first_difference([list(line) for line in reference], reference) is None
    assert mutant_traces.first_difference([reference[0], ["final", "5000", "2", "a", "c"]], reference) \
        == "differs at the end"
    assert mutant_traces.first_difference([["edge", "4096", "1", "x", "b"]] + reference[1:], reference) \
        == "differs by core edge 4096"
    assert "differs in length" in mutant_traces.first_difference(reference[:1], reference)


def test_design_runs_are_read():
    bench, runs, period = mutant_traces.bench_settings(ROOT / "designs/stibnite_cor.json")
    assert bench["top"] == "stibnite_cor_tb"
    assert "test=workload" in runs and runs["test=workload"] == ["+test=workload"]
    assert period == json.loads((ROOT / "designs/stibnite_cor.json").read_text())["clocks"][0]["period_ns"]
