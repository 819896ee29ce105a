Run e: the first clock trees and routing
========================================

``make NUM_THREADS=8`` at the commits named below: the cluster through
detailed routing, fill, GDS and its three sets of views, then a whole
``signoff run`` on it; the top through routing and GDS, then a partial
``signoff run``.

.. image:: images/cor_cluster_routed_e.png
   :width: 45%

.. image:: images/stibnite_cor_placed.png
   :width: 45%

The cluster's picture is its final DEF (cell outlines, M4 and up); the top's
is the placed picture of run d, and its routed picture is further down.

Clock trees
-----------

The tree builder alone gave the cluster's registers 371 to 481 ps at SS
(with the 73 ps of the port's driver): the ungated registers sat behind a
chain of eight delay buffers, and the engines' registers behind two levels
of clock gates with a two-level tree below each. The trim in ``cts.tcl``
took that to 415 to 446 ps with 284 leaf buffers and two delay buffers
dropped; at the top it took 387-470 ps to 422-464 ps with 468 buffers.

Hanging each SRAM clock pin straight on a leaf net (commit 5f73b45) let one
leaf drive four of the top's SRAMs over long wires, 174 ps late at FF. Hold
repair then put 11,235 buffers at the top, the worst endpoint at
-193 ps on an SRAM's write data. With a ``BUFx8`` beside each SRAM clock pin
(commit fd8ae32) the same repair found 5,891 endpoints, the worst at -82 ps
on a scan input, and added 7,405 buffers::

    sram clock u_bank_1.u_ram from clknet_leaf_21_core_clk_regs: driver at 370.0 ps, estimate 392.9 ps, target 395.6 ps
    trunk: 0 hub and 6 root delay buffers, cluster pins at 233.6 ps, target 228.3 ps (top registers 595.9, cluster 367.6)

The trunk reaches the cluster pins at 233.6 ps by the placement estimate: 57
ps in the port's driver, 45 in the ``BUFx16f`` at the pin, 86 in the hub
buffer with the 115 um climb to it, and 57 in the buffer beside each
cluster pin, which carries 21 fF of the cluster's root net. The target, the
top registers' mean less the cluster's 367.6 ps from its globally routed
views, was 81 ps, so the flow delayed the top's own tree by six buffers to
596 ps instead. The cluster's final views give 266.3 ps, not 367.6: the
estimate from global routing overstates the cluster's tree by 100 ps, so
the top is balanced against a latency that the routed cluster does not
have. Sign-off's own figure for the cluster is 410 ps at SS with the port
driver's delay.

Cluster
-------

Commit fd8ae32, ``signoff run signoff/cor_cluster.toml`` on the first final
database::

    SIGNOFF FAIL cor_cluster (not signed off): 24 passed; failed: rtl, structure, electrical, record
    setup_slack_ns=0.003648 hold_slack_ns=0.006707 power_mw=25.435 ir_drop_pct=0.316
    clock_latency_ns=0.410 clock_skew_ns=0.040 port_skew_ns=0.018 clock_slew_ps=47.0
    router_violations=0 drc_violations=0 mutants 26 of 30, control 15 of 20
    lines 100%, branches 99.6%

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run c)
     - Global route
     - Sign-off
   * - setup WNS, SS
     - +33.7 ps
     - +9.0 ps
     - +3.6 ps
   * - hold WNS, FF
     - not run
     - +6.8 ps
     - +6.7 ps
   * - cells
     - 31,683
     - 35,414
     - 35,414
   * - utilization
     - 54.5%
     - 57.5%
     - 57.5%

Global routing had no overflow on any layer (M2 40.7%, M3 35.7%, M4
24.7%, M5 8.9% of the resources), so the congestion report is empty.
Detailed routing took about an hour on eight threads, from 10,892
violations after the first pass to none after the ninth.

The misses:

- ``structure``: ``test_mode`` reaches no cell in the cluster. It is now
  listed under ``[[allow]]`` with its reason.
- ``electrical``: 11 pins over the 320 ps slew limit at SS, the worst 353.5
  ps on a placement buffer's input. An ECO stage on the routed database
  found 6 slew misses and no hold miss, added 6 buffers and marked 12 nets
  for routing, but it is not in the flow yet. With extraction in the same
  session, detailed routing reported 420,432 violations at 30% of its first
  pass, since extraction drops the router's patches from the database in
  hand. With extraction in a session of its own it started from 747
  violations, and after 20 minutes stopped on a scan-enable pin without an
  access point (DRT-1231) on a net that the ECO had not touched. Routing
  such a net again and rerunning was not tried in this run.
- ``rtl``: 54 of 4,536 registers' next states differ from the RTL, all in
  the correlators' ``held_sums`` (bits 1 to 6 of the Q sums differ, and some
  I-sum bits are undecided), and 12 RTL registers (``window_quarter[3:0]`` of
  each engine's NCO) have no partner in the netlist. Those 12 are
  unobservable, since the steps of 16,368 quarter chips leave the low four
  bits and their carries alone, and synthesis removed them. The netlist
  holds only 16 of each correlator's 20 ``held_q`` flops: bit 0 of each
  wiped-off Q sample is always 1, because one of its two products is doubled
  and the other is odd, so synthesis replaced those flops by a constant. The
  comparison starts the RTL's copies from any value, and a 0 there changes
  the Q sums, which are the bits that differ. The same holds for ``held_i``
  in the RTL, whose flops synthesis kept, and the I sums are the undecided
  ones. The netlist and the synthesized netlist are equivalent, and all six
  testbench runs pass on both from random starts with bit-exact energies.
  Not registering the constant bit in the RTL would remove the difference.
- ``record``: the run was not made with ``--record``.

After the ``[[allow]]`` entry, the same database's run with ``--record``
(figures in runs/signoff.csv) ended::

    SIGNOFF OPEN cor_cluster (not signed off): 25 passed; open: rtl, electrical

The scan flush passes on the routed netlist (``make scan-sim-cor_cluster``:
20 of 20 chains, 89 s), and the hold-buffer count gives 4.16% of the
cluster's cell area (2,705 ``BUFx2``) against 8%; at the top's global route
it is 5.46% (8,967) against 10%, and SLVT is 0.56% of all cells flat.

Top
---

Commit fd8ae32. After the clock tree the top held 78,827 cells (17,085
buffers) at 79.6% of its core, with setup at -1.6 ps. Global routing had no
overflow (M2 29.6%, M3 37.3%, M4 20.5%, M5 18.3%, M6 8.3%, M7 2.0%) and left
setup at -3.7 ps and TNS -10.4 ps in the scheduler's search, and hold at
+4.1 ps after 1,562 more buffers. Detailed routing found 27,600 violations after its first pass, against
10,892 in the cluster, and 4,196 after its second. In its third pass, at
2,831 violations and 70%, the kernel killed it for memory: it held 29.5 GB
while the cluster's ECO trial and sign-off ran beside it on the 48 GB
machine. Rerun alone, it went 27,600, 4,196, 3,027, 142, 9, 6, 6 and 0 in
eight passes and 92 minutes (peak 30.4 GB). The final stage's own extraction
then gave setup -28.4 ps (the scheduler's search and the feeder's hold from
the hub) and hold -9.5 ps.

.. image:: images/stibnite_cor_routed_e.png
   :width: 45%

``signoff run`` on the top without drc, mutants, coverage, bench, gatesim,
equiv and rtl (``--only``, out folder ``stibnite_cor_partial``), as far as it
had come when this record was written::

    OPEN  size         61738 cells (at most 45000), buffers and ties aside
    FAIL  crossings    10 crossings with no [[crossing]] entry: u_ring_node.u_code_fifo.release_binary[3] (core_clk) to ...u_release_sync.stage1[3] (ring_clk) ...
    FAIL  electrical   slew/func/SS: 192 pins over; worst u_code_feeder/_2949_/A 0.4403 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.028428 ns, 182 of 31684 endpoints miss
                       hold/func/SS: -0.1258 ns (at least 0), u_cluster_0/ret_data[16] to u_spine/g_return[0].u_return/beat_data[16]$_DFF_P_/D; 142 of 31658 endpoints miss
    FAIL  lvs          u_cluster_1 (cor_cluster) is not at its place in the GDS, u_cluster_2 ..., u_cluster_3 ...
    FAIL  ir           drop/VDD: 2.775 % (at most 2.4), 19.4 mV at u_cluster_0 (64.752, 55.104)
    PASS  placement, grid, design, structure, macros, parasitics, corners, power

The partial run ended ``SIGNOFF FAIL stibnite_cor (not signed off): 14
passed; failed: crossings, ir, lvs, slack, electrical, goals; open: size,
levels``. Its clocks check passed (16 of 16), ``goals`` failed only because
the bench was left out of this run, and ``levels`` is open with the cluster's
OPEN verdict. Power came to 179.7 mW.

- The hold misses at the cluster outputs, up to 126 ps, come from the
  latency mismatch above: the top was balanced to the globally routed
  views' 367.6 ps, so the cluster's registers launch about 100 ps before the
  top's capture registers.
- In the final netlist the top bit of each FIFO's binary release count and
  of its Gray copy were merged by synthesis, so the crossings no longer
  start from the Gray registers that the ``[[crossing]]`` entries name. The
  early run on the synthesized netlist passed.
- The assembled GDS has the three mirrored cluster copies at the wrong
  place: ``gds.py`` transforms them about their DEF location rather than
  their outline, which the cluster alone, with no mirrored macro, did not
  show.

Own checks
----------

``make checks -j 4 CHECKS_TOP_OUT=build/signoff/stibnite_cor_partial`` on both
final netlists and the sign-off SPEFs (every boundary net lacks the short
wire inside the cluster pin)::

    FAIL flat_timing: 29 misses; setup WNS -28.4 ps (func_ss), hold WNS -70.4 ps (func_ff)
    FAIL clock_tree: 3 misses; insertion up to 659.8 ps, skew up to 150.6 ps
    FAIL cluster_budgets: 1613 misses; 112 port groups in 4 sessions; cluster pins spread ss 0.8 ps, ff 0.7 ps
    FAIL sram_hold: 126 misses; worst SRAM input hold slack -9.5 ps (func_ff, u_code_feeder/g_memory[2].u_sram.u_ram)
    FAIL boundary_hold: 5 misses; worst boundary hold slack -3.3 ps (func_ff, u_cluster_1)
    PASS layout_counts: hold buffers 4.16% (cluster), 5.46% (top); SLVT 0.56% flat; cluster utilization 57.1%
    FAIL ir_shares: cannot run, no sign-off report build/signoff/stibnite_cor_partial/report.json

The four cluster pins arrive within 1 ps of each other, but the latest
sink, a sample buffer SRAM clock pin, is 659.8 ps from the clock pin. Each
miss stands in signoff/pending.

Not run or not measured
-----------------------

- The top's drc, gatesim, equiv, rtl, routing, ir and clocks checks, and a
  whole sign-off run of the top.
- DR-8's share check, which needs a whole top run's report.
- The scan shift simulation on the routed cluster netlist.
- The per-corner lines at the end of the flow's stage reports are wrong:
  the path search by scene returns a path of another group (5,090 ps of
  setup slack at SS). The total lines below them are right.
