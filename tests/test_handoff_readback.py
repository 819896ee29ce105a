"""The hand-off read-back report on small synthetic inputs: it passes on a complete set, lists a
model miss with its cause without failing, and fails on every kind of view left unread."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow/handoff_readback.py"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

SDC = """current_design stibnite_cor
set_input_delay 560.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {sample_valid}]
set_output_delay 460.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {result_valid}]
"""

TIMING_HEADER = "port\tclock\tcheck\tedge\tps\tthrough_cluster\n"


def timing(rows):
    return TIMING_HEADER + "".join("\t".join(map(str, row)) + "\n" for row in rows)


def good_rows(shift=0.0):
    return [
        ("sample_valid", "core_clk", "setup", "rise", 40.0 + shift, 0),
        ("sample_valid", "core_clk", "hold", "rise", -5.0 + shift, 0),
        ("result_valid", "core_clk", "output_max", "rise", 300.0 + shift, 0),
    ]


def write_inputs(work):
    work.mkdir(parents=True, exist_ok=True)
    for level in ("cor_cluster", "stibnite_cor"):
        (work / f"gds_{level}.rpt").write_text(f"{level}: fine\nPASS gds read-back\n")
    for corner in CORNERS:
        (work / f"abstract_{corner}.rpt").write_text("model fine\nPASS abstract and model read-back\n")
        (work / f"model_{corner}.tsv").write_text(timing(good_rows()))
        (work / f"flat_{corner}.tsv").write_text(timing(good_rows(0.5)))
        (work / f"flat_{corner}_underated.tsv").write_text(timing(good_rows(0.2)))
        (work / f"stibnite_cor_func_{corner}.references").write_text("r/CLK\t300.00\t320.00\n")
    ports = "port\tsetup\thold\nsample_valid\t12.000\t30.000\nresult_valid\t8.000\tInf\n"
    for mode in MODES:
        (work / f"stibnite_cor_{mode}_ss.ports").write_text(ports)
        (work / f"sdc_{mode}.ports").write_text(ports)
        for name in (f"stibnite_cor_{mode}_ss.slack", f"sdc_{mode}.slack"):
            (work / name).write_text("setup_wns 8.0\nsetup_tns 0.0\nhold_wns 3.0\nhold_tns 0.0\n")
    sdc = work / "func.sdc"
    sdc.write_text(SDC)
    return sdc


def run(tmp_path, change=None):
    work = tmp_path / "work"
    sdc = write_inputs(work)
    if change:
        change(work)
    report = tmp_path / "readback.rpt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--work", str(work), "--sdc", str(sdc),
                             "--report", str(report)], capture_output=True, text=True, timeout=60)
    text = report.read_text() if report.exists() else ""
    return result.returncode, text


def test_complete_inputs_pass(tmp_path):
    code, text = run(tmp_path)
    assert code == 0, text
    assert text.rstrip().endswith("PASS hand-off read-back: every view was read")
    assert "ss: 3 figures, 3 within 2.0 ps, 0 misses" in text


def test_a_model_miss_is_listed_with_its_cause_and_does_not_fail(tmp_path):
    def derated(work):
        rows = good_rows(0.5)
        rows[0] = rows[0][:4] + (47.0, 0)
        (work / "flat_ss.tsv").write_text(timing(rows))
    code, text = run(tmp_path, derated)
    assert code == 0, text
    assert "ss misses, on-chip variation: the model carries no derate: 1, largest 7.00 ps" in text


def test_a_missing_flat_corner_fails(tmp_path):
    code, text = run(tmp_path, lambda work: (work / "flat_tt.tsv").unlink())
    assert code == 1
    assert "FAIL flat_tt.tsv: not written, see its log" in text
    assert text.rstrip().endswith("FAIL hand-off read-back: a view could not be read")


def test_a_failed_gds_read_back_fails(tmp_path):
    def bad_gds(work):
        (work / "gds_stibnite_cor.rpt").write_text("FAIL 2 cells are neither a LEF macro nor a via\nFAIL gds read-back\n")
    code, text = run(tmp_path, bad_gds)
    assert code == 1
    assert "FAIL gds_stibnite_cor.rpt: 2 cells are neither a LEF macro nor a via" in text


def test_a_report_without_a_verdict_fails(tmp_path):
    code, text = run(tmp_path, lambda work: (work / "abstract_ff.rpt").write_text("model fine\n"))
    assert code == 1
    assert "FAIL abstract_ff.rpt: no verdict" in text


def test_an_sdc_that_reads_back_with_another_slack_fails(tmp_path):
    def changed(work):
        (work / "sdc_shift.ports").write_text("port\tsetup\thold\nsample_valid\t12.000\t25.000\nresult_valid\t8.000\tInf\n")
    code, text = run(tmp_path, changed)
    assert code == 1
    assert "FAIL stibnite_cor_shift.sdc: 1 port slacks differ, first sample_valid hold 30.0 against 25.0" in text
