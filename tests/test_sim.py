import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = [
    KIT_LIBS / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    KIT_LIBS / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    KIT_LIBS / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]

# SMALL NETLISTS
# Chains as the flow writes them, scan flops with QN only, buffers and an inverter on the way.
# Chain 0 has an inverter between two flops, chain 1 sits behind a clock gate that only scan_en
# opens. The faulty netlist adds three chains that its table lists as sound: one with a flop whose
# SE is tied low, one behind a clock gate whose SE is tied low, and one with a link tied low.
HEADER = """module toy (clk, scan_en, d, q, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [{high}:0] scan_in;
 output [{high}:0] scan_out;

 wire n0, n1, n2, n3, n4, n5, n6, gclk, low;
 wire h0, h1, k0, k1, gclk_closed, m0, m1;

 TIELOx1_ASAP7_75t_L tie (.L(low));
"""

SOUND = """ SDFHx1_ASAP7_75t_L \\f[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_L \\f[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(n0), .QN(n1));
 INVx1_ASAP7_75t_L chain_inverter (.A(n1), .Y(n2));
 SDFHx1_ASAP7_75t_L \\f[2]  (.CLK(clk), .D(n1), .SE(scan_en), .SI(n2), .QN(n3));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(n3), .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gclk));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]), .Y(n4));
 SDFHx1_ASAP7_75t_L g0 (.CLK(gclk), .D(d), .SE(scan_en), .SI(n4), .QN(n5));
 SDFHx1_ASAP7_75t_L g1 (.CLK(gclk), .D(d), .SE(scan_en), .SI(n5), .QN(n6));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(n6), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L q_buffer (.A(n3), .Y(q));
"""

FAULTS = """ SDFHx1_ASAP7_75t_L h_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(h0));
 SDFHx1_ASAP7_75t_L h_1 (.CLK(clk), .D(d), .SE(low), .SI(h0), .QN(h1));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(h1), .Y(scan_out[2]));
 ICGx1_ASAP7_75t_R closed_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gclk_closed));
 SDFHx1_ASAP7_75t_L k_0 (.CLK(gclk_closed), .D(d), .SE(scan_en), .SI(scan_in[3]), .QN(k0));
 SDFHx1_ASAP7_75t_L k_1 (.CLK(gclk_closed), .D(d), .SE(scan_en), .SI(k0), .QN(k1));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(k1), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L m_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(m0));
 SDFHx1_ASAP7_75t_L m_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(low), .QN(m1));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(m1), .Y(scan_out[4]));
"""

BENCH = """module toy_scan_tb;
  logic       clk = 1'b0;
  logic [{high}:0] scan_in;
  logic [{high}:0] scan_out;
  logic       q;

  always #5 clk = ~clk;

  toy dut (.clk(clk), .scan_en(1'b1), .d(1'b0), .q(q), .scan_in(scan_in), .scan_out(scan_out));

  scan_flush #(.CHAINS({chains})) u_flush (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));
endmodule
"""

CHAINS = """chain clock       flops  first                                    last
0     clk            3  f\\[0\\]                                   f\\[2\\]
1     clk            2  g0                                       g1
"""

FAULT_CHAINS = """2     clk            2  h_0                                      h_1
3     clk            2  k_0                                      k_1
4     clk            2  m_0                                      m_1
"""


def scan_sim(folder, chains=CHAINS, faults=False):
    count = 5 if faults else 2
    netlist = folder / "toy.v"
    netlist.write_text(HEADER.format(high=count - 1) + SOUND + (FAULTS if faults else "") + "endmodule\n")
    bench = folder / "toy_scan_tb.sv"
    bench.write_text(BENCH.format(high=count - 1, chains=count))
    table = folder / "scan_chains.txt"
    table.write_text(chains + (FAULT_CHAINS if faults else ""))
    command = [sys.executable, str(ROOT / "scripts/scan_sim/scan_sim.py"), "--top", "toy", "--chains", str(table),
               "--netlist", str(netlist), "--liberty", *map(str, LIBERTY),
               "--models", str(ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv"),
               "--bench", str(ROOT / "tb/scan/scan_flush.sv"), str(bench), "--work", str(folder / "work"),
               "--jobs", "2"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


# SCAN SHIFT
# The sound netlist is built once: the chain table is read when the bench runs.
@pytest.fixture(scope="module")
def sound_folder(tmp_path_factory):
    return tmp_path_factory.mktemp("sound")


def test_scan_sim_passes_sound_chains(sound_folder):
    status, output = scan_sim(sound_folder)
    assert status == 0, output
    assert "SCAN PASS toy" in output
    assert "2 of 2 chains flushed" in output


def test_scan_sim_fails_on_wrong_chain_length(sound_folder):
    status, output = scan_sim(sound_folder, chains=CHAINS.replace("clk            3", "clk            4"))
    assert status == 1, output
    assert "chain table 4 from f[0] to f[2]" in output
    assert "chain 0: FAIL" in output
    assert "1 of 2 chains flushed" in output


def test_scan_sim_fails_on_faulty_chains(tmp_path):
    status, output = scan_sim(tmp_path, faults=True)
    assert status == 1, output
    assert "2 of 5 chains flushed" in output

    # A flop that doesn't shift and a closed clock gate look sound and only fail in the shift.
    for chain in (2, 3):
        assert f"chain {chain}: FAIL" in output
        assert f"scan-sim: chain {chain}:" not in output

    # A link tied low breaks the chain in the structure and in the shift.
    assert "scan-sim: chain 4: broken after m_0: 0 next stages (none)" in output
    assert "toy: 2 scan flops on no chain, first m_0" in output
    assert "chain 4: FAIL" in output


# FOUR-STATE RESET SIMULATION
# An unknown on ring_in_valid in mid-traffic must come out on ring_out_valid a ring cycle later.
FAULT = """`timescale 1ns / 1ps
module xprop_fault;
  initial begin
    #400;
    force stibnite_cor_xprop_tb.dut.ring_in_valid = 1'bx;
    #10;
    release stibnite_cor_xprop_tb.dut.ring_in_valid;
  end
endmodule
"""


def test_xprop_fails_on_forced_unknown(tmp_path):
    fault = tmp_path / "xprop_fault.sv"
    fault.write_text(FAULT)
    command = ["make", "--no-print-directory", "-s", "xprop",
               f"XPROP_BENCH=tb/xprop/stibnite_cor_xprop_tb.sv {fault}", f"XPROP_WORK={tmp_path / 'work'}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output
    assert "ring_out_valid is x" in output
    assert "XPROP FAIL" in output
