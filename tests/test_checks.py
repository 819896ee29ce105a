import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "scripts/checks"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
COPIES = [f"u_cluster_{copy}" for copy in range(4)]


def run_check(name, *arguments):
    command = [sys.executable, str(CHECKS / f"{name}.py"), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


def verdict(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert lines, result.stdout + result.stderr
    return lines[-1]


def passes(result):
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdict(result).startswith("PASS ")


def fails(result, *words):
    assert result.returncode != 0, result.stdout
    assert verdict(result).startswith("FAIL ")
    for word in words:
        assert word in result.stdout, result.stdout


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# SYNTHETIC SESSIONS
CLUSTER_INPUTS = (["rst_n", "smp_valid", "smp_first", "smp_epoch"] + bits("smp_data", 16) + ["code_valid"]
                  + bits("code_tag", 5) + bits("code_word", 64) + ["issue_valid"] + bits("issue_data", 12))
CLUSTER_OUTPUTS = ["ret_valid"] + bits("ret_data", 32)


# Tables as the flat session writes them, for a design that meets every budget: flops at 450 ps
# (270 at FF), cluster pins at 250 (150), SRAM clock pins 162 (96) after their cluster pin and
# 34 (20) ps ahead of their registers, ports well inside their budgets.
def session_tables(name):
    mode, corner = name.split("_")
    slow = corner == "ss"
    pin, offsets, bank = (250.0, [196, 199, 201, 204], 162.0) if slow else (150.0, [116, 119, 121, 124], 96.0)
    mean = pin + 200 if slow else pin + 120
    sinks = []
    registers = []
    ports = []
    port_registers = []

    def sink(kind, clock, name, middle):
        sinks.append([kind, clock, name, f"{middle - 5:.2f}", f"{middle + 5:.2f}"])

    sink("flop", "core_clk", "hub_reg/CLK", mean)
    sink("flop", "core_clk", "result_reg/CLK", mean)
    sink("flop", "ring_clk", "ring_reg/CLK", 300.0)
    for sram in range(9):
        sink("sram", "core_clk", f"u_sram_{sram}/clk", pin + bank)
        registers.append([f"u_sram_{sram}", "in", "hub_reg/CLK"])
    for copy in COPIES:
        sink("cluster_pin", "core_clk", f"{copy}/core_clk", pin)
        for index, offset in enumerate(offsets):
            sink("flop", "core_clk", f"{copy}/port_reg_{index}/CLK", pin + offset)
        for bank_index in range(4):
            sink("sram", "core_clk", f"{copy}/u_bank_{bank_index}/clk", pin + bank)
            registers.append([f"{copy}/u_bank_{bank_index}", "in", f"{copy}/port_reg_1/CLK"])
            registers.append([f"{copy}/u_bank_{bank_index}", "out", f"{copy}/port_reg_2/CLK"])
        for port in CLUSTER_INPUTS + bits("scan_in", 20):
            ports.append([copy, port, "input", 1, mean + 300, mean + 100, mean + 9000, mean + 30, 500, 20])
        for port in CLUSTER_OUTPUTS + bits("scan_out", 20):
            ports.append([copy, port, "output", 1, mean + 200, mean + 50, mean + 9000, mean - 30, 500, 20])
        for port in ["scan_en", "test_mode"]:
            ports.append([copy, port, "input", 1, "inf", "inf", "inf", "inf", "inf", "inf"])
        for port in CLUSTER_INPUTS + CLUSTER_OUTPUTS:
            port_registers.append([copy, port, f"{copy}/port_reg_0/CLK"])
            port_registers.append(["hub", f"{copy}/{port}", "hub_reg/CLK"])
    port_registers.append(["top", "result_valid", "result_reg/CLK"])
    srams = [f"u_sram_{sram}" for sram in range(9)] + [f"{copy}/u_bank_{bank}" for copy in COPIES for bank in range(4)]
    annotation = ["Found 0 unannotated drivers.", "Found 0 partially unannotated drivers."]
    return {
        "annotation": annotation,
        "summary": {"mode": mode, "corner": corner, "clocks": "propagated", "parasitics": "spef",
                    "unannotated_drivers": 0, "unclocked_registers": 0, "setup_wns": 12.5, "setup_tns": 0, "setup_failing": 0,
                    "hold_wns": 3.2, "hold_tns": 0, "hold_failing": 0, "complete": 1},
        "setup_paths": [["slack", "startpoint", "endpoint"], [12.5, "hub_reg/CLK", "u_cluster_0/port_reg_0/D"]],
        "hold_paths": [["slack", "startpoint", "endpoint"], [3.2, "hub_reg/CLK", "u_cluster_0/port_reg_0/D"]],
        "clock_sinks": [["kind", "clock", "pin", "early", "late"]] + sinks,
        "sram_inputs": [["sram", "pin", "hold_slack", "setup_slack"]]
                       + [[sram, pin_name, 6.0, 300.0] for sram in srams for pin_name in ("ce_in", "addr_in[0]")],
        "sram_registers": [["sram", "side", "register_clock_pin"]] + registers,
        "cluster_ports": [["copy", "port", "direction", "pins", "arrival_max", "arrival_min", "required_max",
                           "required_min", "setup_slack", "hold_slack"]] + ports,
        "port_registers": [["group", "port", "register_clock_pin"]] + port_registers,
    }


def write_sessions(root, change=None):
    for name in SESSIONS:
        tables = session_tables(name)
        if change:
            change(name, tables)
        folder = root / name
        folder.mkdir(parents=True, exist_ok=True)
        for table, content in tables.items():
            if table == "summary":
                (folder / "summary.txt").write_text("".join(f"{key} {value}\n" for key, value in content.items()))
            elif table == "annotation":
                (folder / "annotation.rpt").write_text("\n".join(content) + "\n")
            else:
                (folder / f"{table}.tsv").write_text("".join("\t".join(map(str, row)) + "\n" for row in content))
    return root


def judge(name, sessions, *arguments):
    return run_check(name, "--sessions", sessions, "--report", sessions.parent / f"{name}.rpt", *arguments)


def set_cell(tables, table, match, column, value):
    header = tables[table][0]
    hits = 0
    for row in tables[table][1:]:
        if match(dict(zip(header, row))):
            row[header.index(column)] = value
            hits += 1
    assert hits, f"nothing in {table} matched"


@pytest.mark.parametrize("check", ["flat_timing", "clock_tree", "cluster_budgets", "sram_hold", "boundary_hold"])
def test_synthetic_sessions_pass(tmp_path, check):
    passes(judge(check, write_sessions(tmp_path / "flat")))


# FLAT TIMING
def test_flat_timing_fails_on_setup(tmp_path):
    def change(name, tables):
        if name == "func_ss":
            tables["summary"]["setup_wns"] = -1.5
    fails(judge("flat_timing", write_sessions(tmp_path / "flat", change)), "func_ss: setup WNS -1.5")


def test_flat_timing_fails_on_unannotated_nets(tmp_path):
    def change(name, tables):
        if name == "shift_ff":
            tables["annotation"][0:1] = ["Found 1 unannotated drivers.", " u_cluster_2/u_swap_ctrl/_2960_/Y"]
    fails(judge("flat_timing", write_sessions(tmp_path / "flat", change)), "on the net of u_cluster_2/u_swap_ctrl/_2960_/Y")


def test_flat_timing_fails_on_a_net_cut_inside_a_level(tmp_path):
    def change(name, tables):
        if name == "func_ss":
            tables["annotation"] += [" sample_reg/QN", "  hub_buffer/A"]
    fails(judge("flat_timing", write_sessions(tmp_path / "flat", change)), "on the net of sample_reg/QN")


def test_flat_timing_fails_on_a_net_cut_at_a_cluster_pin(tmp_path):
    def change(name, tables):
        if name == "func_ff":
            tables["annotation"] += [" hub_buffer/Y", "  u_cluster_0/input_buffer/A"]
    fails(judge("flat_timing", write_sessions(tmp_path / "flat", change)), "func_ff: 1 nets across a cluster boundary")


def test_flat_timing_fails_on_unclocked_registers(tmp_path):
    def change(name, tables):
        if name == "shift_ss":
            tables["summary"]["unclocked_registers"] = 4119
    fails(judge("flat_timing", write_sessions(tmp_path / "flat", change)), "4119 registers get no clock edge")


def test_flat_timing_fails_without_a_session(tmp_path):
    sessions = write_sessions(tmp_path / "flat")
    shutil.rmtree(sessions / "shift_ff")
    fails(judge("flat_timing", sessions), "cannot run")


def test_flat_timing_fails_on_an_unfinished_session(tmp_path):
    sessions = write_sessions(tmp_path / "flat")
    summary = sessions / "func_ff/summary.txt"
    summary.write_text(summary.read_text().replace("complete 1", ""))
    fails(judge("flat_timing", sessions), "cannot run")


def test_flat_timing_refuses_estimates_unless_asked(tmp_path):
    def change(name, tables):
        tables["summary"]["parasitics"] = "none"
    sessions = write_sessions(tmp_path / "flat", change)
    fails(judge("flat_timing", sessions), "no extracted parasitics")
    passes(judge("flat_timing", sessions, "--allow-estimate"))


# CLOCK TREE
def test_clock_tree_fails_on_insertion(tmp_path):
    def change(name, tables):
        if name == "func_ss":
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "result_reg/CLK", "late", 650.0)
    fails(judge("clock_tree", write_sessions(tmp_path / "flat", change)), "insertion 650.0 ps")


def test_clock_tree_fails_on_a_tightened_skew_limit(tmp_path):
    fails(judge("clock_tree", write_sessions(tmp_path / "flat"), "--skew-limit", 20), "skew")


def test_clock_tree_cannot_run_on_ideal_clocks(tmp_path):
    def change(name, tables):
        tables["summary"]["clocks"] = "ideal"
    fails(judge("clock_tree", write_sessions(tmp_path / "flat", change), "--allow-estimate"), "ideal clocks")


# CLUSTER BUDGETS
def test_cluster_budgets_fail_on_an_early_input(tmp_path):
    def change(name, tables):
        if name == "func_ff":
            set_cell(tables, "cluster_ports", lambda row: row["copy"] == "u_cluster_2" and row["port"] == "smp_data[0]",
                     "arrival_min", 270 + 60)
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)), "u_cluster_2/smp_data[0]", "at least 70")


def test_cluster_budgets_fail_on_a_late_bank_clock(tmp_path):
    def change(name, tables):
        if name == "func_ss":
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "u_cluster_3/u_bank_1/clk", "late", 600.0)
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)), "u_cluster_3/u_bank_1")


def test_cluster_budgets_fail_on_a_late_hub_launch(tmp_path):
    def change(name, tables):
        if name == "func_ff":
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "hub_reg/CLK", "late", 300.0)
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)),
          "hub register hub_reg/CLK is clocked +12.5 ps from the copy's register mean")


def test_cluster_budgets_judge_the_hub_launch_at_ff_only(tmp_path):
    def change(name, tables):
        if name.endswith("_ss"):
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "hub_reg/CLK", "early", 425.0)
    passes(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)))


def test_cluster_budgets_cannot_run_without_whole_port_groups(tmp_path):
    def change(name, tables):
        tables["cluster_ports"] = [row for row in tables["cluster_ports"]
                                   if row[0] != "u_cluster_1" or not row[1].startswith(("ret_", "smp_", "issue_"))]
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)), "cannot run",
          "u_cluster_1: 0 smp_* ports measured, the cluster has 19")


def test_cluster_budgets_cannot_run_without_one_bit(tmp_path):
    def change(name, tables):
        if name == "shift_ff":
            tables["cluster_ports"] = [row for row in tables["cluster_ports"]
                                       if row[0] != "u_cluster_3" or row[1] != "code_tag[4]"]
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)), "cannot run",
          "shift_ff u_cluster_3: 69 code_* ports measured, the cluster has 70")


def test_cluster_budgets_cannot_run_without_hub_registers(tmp_path):
    def change(name, tables):
        if name == "func_ff":
            tables["port_registers"] = [row for row in tables["port_registers"]
                                        if row[0] != "hub" or not row[1].startswith("u_cluster_2/ret_")]
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)), "cannot run",
          "ff u_cluster_2: 0 ret_* ports with a hub register, the cluster has 33")


def test_cluster_budgets_fail_on_an_early_cluster_at_ss(tmp_path):
    def change(name, tables):
        if name.endswith("_ss"):
            for row in tables["clock_sinks"][1:]:
                if row[2].startswith("u_cluster_0/port_reg_"):
                    row[3:5] = [f"{float(value) - 5:.2f}" for value in row[3:5]]
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)),
          "ss u_cluster_0: register mean -5.0 ps from the top's, target -2.5 to +15.0")


def test_cluster_budgets_fail_when_shift_clocks_differ(tmp_path):
    def change(name, tables):
        if name == "shift_ff":
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "u_cluster_1/port_reg_2/CLK", "late", 400.0)
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)),
          "ff: 1 clock sinks differ between func and shift, worst 124.0 ps at u_cluster_1/port_reg_2/CLK")


def test_cluster_budgets_fail_on_a_sink_missing_in_shift(tmp_path):
    def change(name, tables):
        if name == "shift_ss":
            tables["clock_sinks"] = [row for row in tables["clock_sinks"] if row[2] != "u_cluster_2/port_reg_3/CLK"]
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)),
          "ss: 1 clock sinks are in one mode's table only")


def test_cluster_budgets_fail_on_a_late_shift_scan_output(tmp_path):
    def change(name, tables):
        if name == "shift_ss":
            set_cell(tables, "cluster_ports", lambda row: row["copy"] == "u_cluster_0" and row["port"] == "scan_out[7]",
                     "arrival_max", 450 + 4980)
    fails(judge("cluster_budgets", write_sessions(tmp_path / "flat", change)), "u_cluster_0/scan_out[7]", "budget 4970")


# DR-6 AND DR-7
def test_sram_hold_fails_on_one_pin(tmp_path):
    def change(name, tables):
        if name == "shift_ff":
            set_cell(tables, "sram_inputs", lambda row: row["sram"] == "u_sram_4" and row["pin"] == "ce_in",
                     "hold_slack", -0.4)
    fails(judge("sram_hold", write_sessions(tmp_path / "flat", change)), "u_sram_4/ce_in: hold slack -0.4")


def test_sram_hold_reports_a_late_sram_clock_without_judging_it(tmp_path):
    def change(name, tables):
        if name == "func_ff":
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "u_sram_7/clk", "early", 265.0)
            set_cell(tables, "clock_sinks", lambda row: row["pin"] == "u_sram_7/clk", "late", 275.0)
    result = judge("sram_hold", write_sessions(tmp_path / "flat", change))
    passes(result)
    assert "+0.0 to +24.0 ps at FF" in verdict(result)


def test_sram_hold_fails_without_the_register_table(tmp_path):
    sessions = write_sessions(tmp_path / "flat")
    (sessions / "func_ss" / "sram_registers.tsv").unlink()
    fails(judge("sram_hold", sessions), "cannot run", "sram_registers.tsv")


def test_boundary_hold_fails_in_one_copy(tmp_path):
    def change(name, tables):
        if name == "func_ss":
            set_cell(tables, "cluster_ports", lambda row: row["copy"] == "u_cluster_3" and row["port"] == "code_word[0]",
                     "hold_slack", -1.0)
    fails(judge("boundary_hold", write_sessions(tmp_path / "flat", change)), "u_cluster_3/code_word[0]")


# FLAT SESSION
# A small two-level design on a few cells of its own, timed like the real one: four cluster
# copies, 25 SRAMs, both clocks. Delays in ps.
LIBRARY_HEAD = """library ({name}) {{
  delay_model : table_lookup; time_unit : "1ps"; capacitive_load_unit (1, ff); voltage_unit : "1V";
  current_unit : "1mA"; pulling_resistance_unit : "1kohm"; leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50; output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50; slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;
"""


def arc(related, kind, values):
    if kind in ("setup_rising", "hold_rising"):
        tables = ("rise_constraint", "fall_constraint")
    else:
        tables = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
    body = " ".join(f'{table} (scalar) {{ values ("{value}"); }}' for table, value in zip(tables, values))
    sense = "timing_sense : positive_unate; " if kind == "combinational" else ""
    return f'timing () {{ related_pin : "{related}"; timing_type : {kind}; {sense}{body} }}'


def small_libraries():
    cells = LIBRARY_HEAD.format(name="small_cells") + f"""
  cell (BUFx2_ASAP7_75t_R) {{ area : 0.0729;
    pin (A) {{ direction : input; capacitance : 0.5; }}
    pin (Y) {{ direction : output; function : "A"; {arc("A", "combinational", (20, 20, 10, 10))} }} }}
  cell (DFFHQNx1_ASAP7_75t_R) {{ area : 0.2916;
    ff (IQ, IQN) {{ clocked_on : "CLK"; next_state : "D"; }}
    pin (CLK) {{ direction : input; clock : true; capacitance : 0.5; }}
    pin (D) {{ direction : input; capacitance : 0.5; {arc("CLK", "setup_rising", (20, 20))} {arc("CLK", "hold_rising", (10, 10))} }}
    pin (QN) {{ direction : output; function : "IQN"; {arc("CLK", "rising_edge", (40, 40, 10, 10))} }} }}
}}
"""
    macros = {}
    for size in (64, 128):
        macros[size] = LIBRARY_HEAD.format(name=f"fakeram_256x{size}") + f"""
  cell (fakeram_256x{size}) {{ area : 702;
    pin (clk) {{ direction : input; clock : true; capacitance : 1; }}
    pin (ce_in) {{ direction : input; capacitance : 1; {arc("clk", "setup_rising", (30, 30))} {arc("clk", "hold_rising", (50, 50))} }}
    pin (rd_out) {{ direction : output; {arc("clk", "rising_edge", (200, 200, 10, 10))} }} }}
}}
"""
    return cells, macros


# A clock gate as the kit's sequential libraries write it: its falling clock arc to GCLK carries
# the condition that the flat session takes off.
def gate_library(name, condition='when : "(ENA) + (!ENA * SE)";'):
    return LIBRARY_HEAD.format(name=name) + f"""
  cell (ICGx1_ASAP7_75t_R) {{ area : 0.2916; clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {{ direction : input; clock : true; clock_gate_clock_pin : true; capacitance : 0.5; }}
    pin (ENA) {{ direction : input; clock_gate_enable_pin : true; capacitance : 0.5; }}
    pin (SE) {{ direction : input; clock_gate_test_pin : true; capacitance : 0.5; }}
    pin (GCLK) {{ direction : output; clock_gate_out_pin : true; function : "CLK & (ENA | SE)";
      timing () {{ related_pin : "CLK"; timing_sense : positive_unate; timing_type : combinational_fall;
        {condition}
        cell_fall (scalar) {{ values ("20"); }} fall_transition (scalar) {{ values ("10"); }} }}
      timing () {{ related_pin : "CLK"; timing_sense : positive_unate; timing_type : combinational_rise;
        cell_rise (scalar) {{ values ("20"); }} rise_transition (scalar) {{ values ("10"); }} }} }} }}
}}
"""


CLUSTER_NETLIST = """module cor_cluster (core_clk, smp_valid, ret_valid);
  input core_clk;
  input smp_valid;
  output ret_valid;
  wire smp_buffered, port_q, bank_feed, bank_in, ret_q;
  wire [3:0] bank_out;
  BUFx2_ASAP7_75t_R input_buffer (.A(smp_valid), .Y(smp_buffered));
  DFFHQNx1_ASAP7_75t_R port_reg (.CLK(core_clk), .D(smp_buffered), .QN(port_q));
  BUFx2_ASAP7_75t_R bank_delay_a (.A(port_q), .Y(bank_feed));
  BUFx2_ASAP7_75t_R bank_delay_b (.A(bank_feed), .Y(bank_in));
""" + "".join(f"  fakeram_256x64 u_bank_{bank} (.clk(core_clk), .ce_in(bank_in), .rd_out(bank_out[{bank}]));\n"
              for bank in range(4)) + """  DFFHQNx1_ASAP7_75t_R ret_reg (.CLK(core_clk), .D(bank_out[0]), .QN(ret_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(ret_q), .Y(ret_valid));
endmodule
"""

TOP_NETLIST = """module stibnite_cor (core_clk, ring_clk, sample_valid, result_valid, ring_in_valid, ring_out_valid);
  input core_clk;
  input ring_clk;
  input sample_valid;
  output result_valid;
  input ring_in_valid;
  output ring_out_valid;
  wire sample_q, hub_out, sram_feed, sram_in;
  wire [3:0] returns;
  wire [3:0] returned;
  wire [8:0] sram_out;
  DFFHQNx1_ASAP7_75t_R sample_reg (.CLK(core_clk), .D(sample_valid), .QN(sample_q));
  BUFx2_ASAP7_75t_R hub_buffer (.A(sample_q), .Y(hub_out));
  BUFx2_ASAP7_75t_R sram_delay_a (.A(sample_q), .Y(sram_feed));
  BUFx2_ASAP7_75t_R sram_delay_b (.A(sram_feed), .Y(sram_in));
""" + "".join(f"  cor_cluster u_cluster_{copy} (.core_clk(core_clk), .smp_valid(hub_out), .ret_valid(returns[{copy}]));\n"
              f"  DFFHQNx1_ASAP7_75t_R return_reg_{copy} (.CLK(core_clk), .D(returns[{copy}]), .QN(returned[{copy}]));\n"
              for copy in range(4)) \
    + "".join(f"  fakeram_256x128 u_sram_{sram} (.clk(core_clk), .ce_in(sram_in), .rd_out(sram_out[{sram}]));\n"
              for sram in range(9)) + """  DFFHQNx1_ASAP7_75t_R result_reg (.CLK(core_clk), .D(sram_out[0]), .QN(result_valid));
  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(ring_clk), .D(ring_in_valid), .QN(ring_out_valid));
endmodule
"""

CONSTRAINTS = """create_clock -name core_clk -period 1018.25 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock core_clk -max 560 [get_ports sample_valid]
set_input_delay -clock core_clk -min 30 [get_ports sample_valid]
set_output_delay -clock core_clk -max 460 [get_ports result_valid]
set_output_delay -clock core_clk -min 0 [get_ports result_valid]
set_input_delay -clock ring_clk -max 4000 [get_ports ring_in_valid]
set_input_delay -clock ring_clk -min 30 [get_ports ring_in_valid]
set_output_delay -clock ring_clk -max 4000 [get_ports ring_out_valid]
set_output_delay -clock ring_clk -min 0 [get_ports ring_out_valid]
"""


@pytest.fixture
def small_kit(tmp_path):
    lib_dir = tmp_path / "lib"
    macro_dir = tmp_path / "flow/platforms/asap7/lib/NLDM"
    lib_dir.mkdir()
    macro_dir.mkdir(parents=True)
    cells, macros = small_libraries()
    for size, text in macros.items():
        (macro_dir / f"fakeram_256x{size}.lib").write_text(text)
    names = [f"asap7sc7p5t_{group % vt}.lib" for vt in ("LVT", "RVT", "SLVT")
             for group in ("AO_%s_SS_nldm_211120", "INVBUF_%s_SS_nldm_220122", "OA_%s_SS_nldm_211120",
                           "SIMPLE_%s_SS_nldm_211120", "SEQ_%s_SS_nldm_220123")]
    (lib_dir / names[0]).write_text(cells)
    for index, name in enumerate(names[1:]):
        if "_SEQ_" in name:
            (lib_dir / name).write_text(gate_library(f"gates_{index}"))
        else:
            (lib_dir / name).write_text(f'library (spare_{index}) {{ time_unit : "1ps"; capacitive_load_unit (1, ff); }}\n')
    (tmp_path / "cor_cluster.v").write_text(CLUSTER_NETLIST)
    (tmp_path / "stibnite_cor.v").write_text(TOP_NETLIST)
    (tmp_path / "flat.sdc").write_text(CONSTRAINTS)
    return tmp_path


def flat_session(kit, mode, sdc, **settings):
    environment = dict(os.environ, SIGNOFF_MODE=mode, CHECKS_CORNER="ss", CHECKS_CLOCKS="ideal",
                       CHECKS_TOP_NETLIST=str(kit / "stibnite_cor.v"), CHECKS_CLUSTER_NETLIST=str(kit / "cor_cluster.v"),
                       CHECKS_SDC=str(sdc), CHECKS_LIB_DIR=str(kit / "lib"), FLOW_HOME=str(kit / "flow"),
                       CHECKS_OUT=str(kit / "flat" / f"{mode}_ss"))
    environment.update(settings)
    return subprocess.run(["sta", "-no_init", "-exit", str(CHECKS / "flat_session.tcl")], cwd=ROOT, env=environment,
                          capture_output=True, text=True, timeout=120)


def test_flat_session_fails_without_a_netlist(small_kit):
    result = flat_session(small_kit, "func", small_kit / "flat.sdc", CHECKS_CLUSTER_NETLIST=str(small_kit / "none.v"))
    assert result.returncode != 0
    assert "FAIL flat session func_ss: no file" in result.stdout
    assert not (small_kit / "flat/func_ss/summary.txt").exists()


def test_flat_session_fails_with_one_spef(small_kit):
    result = flat_session(small_kit, "func", small_kit / "flat.sdc", CHECKS_TOP_SPEF=str(small_kit / "top.spef"))
    assert result.returncode != 0
    assert "both levels' SPEF or neither" in result.stdout


def test_flat_session_fails_on_a_clock_gate_without_its_condition(small_kit):
    seq = small_kit / "lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    seq.write_text(gate_library("gates_plain", condition=""))
    result = flat_session(small_kit, "shift", small_kit / "flat.sdc")
    assert result.returncode != 0
    assert "0 conditional clock arcs on 1 clock gates" in result.stdout
    assert not (small_kit / "flat/shift_ss/summary.txt").exists()


def test_flat_session_clocks_a_gated_register_in_shift(small_kit):
    # The ring register behind a clock gate whose test enable the shift mode holds at 1.
    gated = TOP_NETLIST.replace("ring_out_valid);\n  input core_clk;", "ring_out_valid, scan_en);\n  input scan_en;\n  input core_clk;") \
        .replace("DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(ring_clk)",
                 "ICGx1_ASAP7_75t_R ring_gate (.CLK(ring_clk), .ENA(ring_in_valid), .SE(scan_en), .GCLK(ring_gclk));\n"
                 "  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(ring_gclk)")
    assert "ring_gate" in gated and "input scan_en" in gated
    (small_kit / "gated.v").write_text(gated)
    # The ring ports count from the register nearest the ring clock's mean arrival, as the top's
    # constraints write them; the gated register is the only one, so it must be chosen.
    referenced = CONSTRAINTS.replace("set_input_delay -clock ring_clk -max 4000 [get_ports ring_in_valid]\n"
                                     "set_input_delay -clock ring_clk -min 30 [get_ports ring_in_valid]\n",
                                     "source /opt/signoff/sdc.tcl\n"
                                     "set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 [get_ports ring_in_valid]\n"
                                     "set_input_delay {*}[at_mean_arrival ring_clk] -min 30 [get_ports ring_in_valid]\n")
    assert "at_mean_arrival" in referenced
    (small_kit / "shift.sdc").write_text("set_case_analysis 1 [get_ports scan_en]\n" + referenced)
    result = flat_session(small_kit, "shift", small_kit / "shift.sdc", CHECKS_TOP_NETLIST=str(small_kit / "gated.v"),
                          CHECKS_CLOCKS="propagated")
    assert result.returncode == 0, result.stdout + result.stderr
    summary = (small_kit / "flat/shift_ss/summary.txt").read_text()
    assert "unclocked_registers 0\n" in summary
    assert "reference_ring_clk ring_reg/CLK\n" in summary
    sinks = (small_kit / "flat/shift_ss/clock_sinks.tsv").read_text()
    assert "flop\tring_clk\tring_reg/CLK" in sinks


def test_placed_netlist_fails_without_a_database(tmp_path):
    environment = dict(os.environ, CHECKS_DATABASE=str(tmp_path / "none.odb"), CHECKS_NETLIST=str(tmp_path / "none.v"))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(CHECKS / "write_netlist.tcl")], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "FAIL write_netlist: no database" in result.stdout


def test_flat_session_tables_and_a_late_cluster_clock(small_kit):
    for mode in ("func", "shift"):
        result = flat_session(small_kit, mode, small_kit / "flat.sdc")
        assert result.returncode == 0, result.stdout + result.stderr
    sessions = small_kit / "flat"
    summary = (sessions / "func_ss/summary.txt").read_text()
    assert "complete 1" in summary and "parasitics none" in summary
    sinks = (sessions / "func_ss/clock_sinks.tsv").read_text()
    assert sinks.count("\nsram\t") == 25 and sinks.count("\ncluster_pin\t") == 4
    assert "\nflop\tcore_clk\tu_cluster_0/u_bank_0/clk" not in sinks
    ports = (sessions / "func_ss/cluster_ports.tsv").read_text()
    assert all(f"{copy}\tsmp_valid\tinput" in ports for copy in COPIES)
    report = sessions.parent / "boundary_hold.rpt"
    result = run_check("boundary_hold", "--sessions", sessions, "--report", report, "--allow-estimate")
    fails(result, "cannot run")       # the fast-corner sessions are missing

    # Copy the slow sessions in as the fast ones, then clock one copy's port register late.
    for mode in ("func", "shift"):
        shutil.copytree(sessions / f"{mode}_ss", sessions / f"{mode}_ff")
    passes(run_check("boundary_hold", "--sessions", sessions, "--report", report, "--allow-estimate"))
    late = small_kit / "late.sdc"
    late.write_text(CONSTRAINTS + "set_clock_latency 120 [get_pins u_cluster_1/port_reg/CLK]\n")
    result = flat_session(small_kit, "func", late)
    assert result.returncode == 0, result.stdout + result.stderr
    fails(run_check("boundary_hold", "--sessions", sessions, "--report", report, "--allow-estimate"),
          "func_ss u_cluster_1/smp_valid")


# Parasitics of the sample net across the boundary: a short top half to each copy's pin, and an
# inner half of 5 kohm and 10 fF from the pin to the input buffer, about 50 ps of wire.
SPEF_HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

TOP_SPEF = SPEF_HEAD.format(design="stibnite_cor") + """*D_NET hub_out 0.005
*CONN
*I hub_buffer:Y O
""" + "".join(f"*I u_cluster_{copy}:smp_valid I\n" for copy in range(4)) + """*CAP
1 hub_out:1 0.001
*RES
1 hub_buffer:Y hub_out:1 10
""" + "".join(f"{copy + 2} hub_out:1 u_cluster_{copy}:smp_valid 10\n" for copy in range(4)) + """*END
"""

CLUSTER_SPEF = SPEF_HEAD.format(design="cor_cluster") + """*D_NET smp_valid 0.01
*CONN
*P smp_valid I
*I input_buffer:A I
*CAP
1 smp_valid:1 0.01
*RES
1 smp_valid smp_valid:1 2500
2 smp_valid:1 input_buffer:A 2500
*END
"""


def port_row(session, copy, port):
    for line in (session / "cluster_ports.tsv").read_text().splitlines()[1:]:
        row = line.split("\t")
        if row[0] == copy and row[1] == port:
            return row
    raise AssertionError(f"no row for {copy}/{port}")


def test_flat_session_keeps_both_halves_of_a_boundary_net(small_kit):
    (small_kit / "top.spef").write_text(TOP_SPEF)
    (small_kit / "cluster.spef").write_text(CLUSTER_SPEF)
    result = flat_session(small_kit, "func", small_kit / "flat.sdc", CHECKS_TOP_SPEF=str(small_kit / "top.spef"),
                          CHECKS_CLUSTER_SPEF=str(small_kit / "cluster.spef"))
    assert result.returncode == 0, result.stdout + result.stderr
    session = small_kit / "flat/func_ss"
    assert "Found 0 partially unannotated drivers." in (session / "annotation.rpt").read_text()

    # Clock to QN and the hub buffer give 57 ps early, and the inner half adds about 26 more.
    for copy in COPIES:
        arrival_min = float(port_row(session, copy, "smp_valid")[5])
        assert arrival_min > 75, arrival_min


def test_flat_session_fails_on_a_boundary_net_without_its_inner_half(small_kit):
    (small_kit / "top.spef").write_text(TOP_SPEF)
    inner_only = CLUSTER_SPEF.replace("smp_valid", "bank_feed").replace("input_buffer:A", "bank_delay_b:A")
    (small_kit / "cluster.spef").write_text(inner_only.replace("*P bank_feed I", "*I bank_delay_a:Y O"))
    result = flat_session(small_kit, "func", small_kit / "flat.sdc", CHECKS_TOP_SPEF=str(small_kit / "top.spef"),
                          CHECKS_CLUSTER_SPEF=str(small_kit / "cluster.spef"))
    assert result.returncode != 0
    assert "nets lack parasitics at some loads, first hub_buffer/Y" in result.stdout
    assert not (small_kit / "flat/func_ss/summary.txt").exists()


# LAYOUT COUNTS
def placed_def(name, cells):
    """A small placed level: 20 rows of 100 sites, its cells all at one spot."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 7560 7560 ) ;"]
    for row in range(20):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {'FS' if row % 2 else 'N'} DO 100 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for instance, master in cells:
        lines.append(f"- {instance} {master} + PLACED ( 1080 1080 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def level_cells(regular, slvt, hold):
    cells = [(f"logic_{index}", "BUFx2_ASAP7_75t_R") for index in range(regular)]
    cells += [(f"fast_{index}", "BUFx2_ASAP7_75t_SL") for index in range(slvt)]
    cells += [(f"u_swap_ctrl/hold{index}", "BUFx2_ASAP7_75t_R") for index in range(hold)]
    return cells


def layout_counts(tmp_path, cluster, top):
    (tmp_path / "cluster.def").write_text(placed_def("cor_cluster", cluster))
    (tmp_path / "top.def").write_text(placed_def("stibnite_cor", top))
    command = ["openroad", "-python", str(CHECKS / "layout_counts.py"), "--cluster", str(tmp_path / "cluster.def"),
               "--top", str(tmp_path / "top.def"), "--report", str(tmp_path / "layout_counts.rpt")]
    for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
        command += ["--lef", str(LEF_DIR / lef)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


# 212 cells of 0.0729 um2 fill 53% of the 29.16 um2 core.
def test_layout_counts_pass(tmp_path):
    passes(layout_counts(tmp_path, level_cells(180, 20, 12), level_cells(90, 10, 8)))


def test_layout_counts_fail_on_cluster_hold_buffers(tmp_path):
    fails(layout_counts(tmp_path, level_cells(172, 20, 20), level_cells(90, 10, 8)), "cor_cluster: hold buffers")


def test_layout_counts_fail_on_slvt(tmp_path):
    fails(layout_counts(tmp_path, level_cells(180, 20, 12), level_cells(60, 40, 8)), "stibnite_cor: SLVT")


def test_layout_counts_fail_without_a_database(tmp_path):
    result = subprocess.run(["openroad", "-python", str(CHECKS / "layout_counts.py"), "--cluster", str(tmp_path / "none.odb"),
                             "--top", str(tmp_path / "none.odb"), "--report", str(tmp_path / "layout_counts.rpt")],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    fails(result, "cannot run")


# IR SHARES
def signoff_report(path, figure, early=False):
    path.write_text(json.dumps({
        "early": early, "not_run": [],
        "checks": {"ir": {"status": "pass",
                          "figures": {"ir_drop_pct": {"value": figure, "recorded": False, "scale": None},
                                      "ir_drop_mv": {"value": figure * 7, "recorded": False, "scale": None}},
                          "items": [{"name": "VDD", "status": "pass", "text": f"{figure}%"}]}}}))
    return path


def ir_shares(tmp_path, top_figure, cluster_figure, sources=True, early=False):
    top_config = tmp_path / "stibnite_cor.toml"
    top_config.write_text('[power]\nsources.VDD = [["M9", 20.0, 40.0], ["M9", 20.0, 60.0]]\n'
                          'sources.VSS = [["M9", 30.0, 40.0]]\n' if sources else "[power]\n")
    cluster_config = tmp_path / "cor_cluster.toml"
    cluster_config.write_text("[power]\n")
    return run_check("ir_shares", "--top-report", signoff_report(tmp_path / "top.json", top_figure, early),
                     "--cluster-report", signoff_report(tmp_path / "cluster.json", cluster_figure),
                     "--top-config", top_config, "--cluster-config", cluster_config,
                     "--report", tmp_path / "ir_shares.rpt")


def test_ir_shares_pass(tmp_path):
    result = ir_shares(tmp_path, 2.1, 0.4)
    passes(result)
    assert "VDD at 2 points on M9" in result.stdout


def test_ir_shares_fail_over_the_top_share(tmp_path):
    fails(ir_shares(tmp_path, 2.6, 0.3), "stibnite_cor: 2.600% is over its share")


def test_ir_shares_fail_on_the_default_feed(tmp_path):
    fails(ir_shares(tmp_path, 0.8, 0.3, sources=False), "fed over all its block pins")


def test_ir_shares_fail_on_an_early_report(tmp_path):
    fails(ir_shares(tmp_path, 2.1, 0.4, early=True), "cannot run")
