Run f: the second routed pass of both levels
============================================

``make NUM_THREADS=8`` on both levels, with the changes that run e's sign-off
called for: the correlator's constant bit no longer registered, repair keeping
a slew and capacitance margin, the top's M8 and M9 straps at half the pitch,
the top's tree balanced against the cluster's final views, the crossing entry
for the merged Gray registers, and the GDS assembly reading the cluster's LEF
by absolute path. The cluster was built at commit f08d623's flow; the top's
clock tree and later stages add the trunk's stop rule of commit 05aa678.
Commit 12218da builds both.

.. image:: images/cor_cluster_routed_f.png
   :width: 45%

The picture is the cluster's final DEF (cell outlines, M4 and up).

Cluster
-------

After the tree the cluster held 35,277 cells at 57.8% of its core with setup
at +9.9 ps and hold at +7.2 ps (FF). Global routing had no overflow and left
35,675 cells, setup +10.7 ps and hold +7.9 ps. Detailed routing went 12,101,
2,133, 1,901, 279, 103, 51, 23, 11, 7, 7, 6, 6 and 0 violations in 13 passes
and 101 minutes, sharing the machine with the top's placement and an ECO
trial (peak 13.7 GB). The final stage's own extraction gave setup +5.9 ps and
hold +5.8 ps, and the views put the cluster's mean register arrival 275.4 ps
after its pin at SS (160.7 ps at FF).

``signoff run signoff/cor_cluster.toml --record``::

    SIGNOFF FAIL cor_cluster (not signed off): 24 passed; failed: rtl, clocks; open: electrical
    setup_slack_ns=0.019646 hold_slack_ns=0.005821 power_mw=25.449 ir_drop_pct=0.339
    clock_latency_ns=0.408 clock_skew_ns=0.055 port_skew_ns=0.016 clock_slew_ps=99.6
    drc_violations=0 mutants 26 of 30, control 15 of 20; lines 100%, branches 99.6%

- ``rtl`` passed 7 of its 8 items; the eighth failed because the
  ``cor_cluster:rtl`` row in signoff/pending no longer had a miss under it.
  The row is gone.
- ``clocks``: one clock pin, ``g_engine[0].u_engine/u_nco/rate_3[1]``, at
  99.6 ps of slew at TT against 60 ps. Its leaf is a gated net of eight
  registers, 21 fF of wire and 25 fF in all, driven by a ``BUFx4`` that the
  skew trim put ahead of it.
- ``electrical``: one pin over the 320 ps slew limit at SS, a scan input at
  324.9 ps, against 11 pins in run e. Repair had kept a 20% margin on the
  estimated wires.
- ``lvs``, ``drc``, ``equiv``, ``gatesim``, ``coverage``, ``bench``,
  ``crossings``, ``ir`` and ``mutants`` pass.

A second pass of the cluster with a ``BUFx8`` as trim buffer and a 30% slew
margin ended global route with setup at +0.3 ps and one hold miss of -13.4 ps
at FF on an SRAM's write data: that SRAM's own clock buffer now hung on an
upper tree net, 90.8 ps from it at FF over a long wire, and hold repair left
the endpoint. That pass was stopped in detailed routing, and the flow keeps
the first pass's settings.

``make scan-sim SCAN_SIM_LEVELS=cor_cluster`` flushed 20 of 20 chains on the
routed netlist (64 s), and ``make xprop`` passed (1,409 core cycles).

Top
---

The trunk reached the cluster pins at 221.6 ps by the placement estimate,
48 ps later than the top registers' mean (449.1 ps) less the cluster's 275.4
ps. Two delay buffers ahead of the top's own tree brought the registers to
506.8 ps and the target to 231.4 ps, 9.8 ps from the pins, within half a
delay buffer's step. The first try of this run, with a 6 ps tolerance,
alternated hub and root delay buffers eight times and ended with the top's
registers at 573.7 ps; it was stopped before global route.

After the tree the top held 79,474 cells (17,732 buffers, 7,551 of them for
hold) at 79.7% of its core, with setup at +1.8 ps and hold at +2.4 ps (FF).
Global routing had no overflow (M2 31.5%, M3 39.5%, M4 21.5%, M5 18.7%, M6
8.3%, M7 1.9%) and, with its 20 ps setup margin, left setup at +16.1 ps and
hold at +4.1 ps with 81,510 cells and no slew or capacitance miss.

Detailed routing went 27,569, 4,382, 3,497, 176, 3 and 0 violations in six
passes and 99 minutes, alone on the machine but for light jobs (peak 30.9
GB). The final stage's own extraction gave setup -12.1 ps (TNS -82.2 ps) at
SS and hold -9.3 ps at FF (TNS -38.4 ps), with 42 pins over the slew limit,
the worst at 395.2 ps in the code feeder and the spine; run e's final stage
had given setup -28.4 ps. The top's cts, global_route, route and finish
stages and its GDS were run with the Makefile's recipe lines by hand: the
second cluster pass had left the cluster's stage files newer than its final
views, so make would have rebuilt the cluster first.

.. image:: images/stibnite_cor_routed_f.png
   :width: 45%

``signoff run`` on the top with placement, grid, design, structure, macros,
parasitics, corners, power, slack, electrical, clocks, crossings, lvs, ir,
routing, size, bench and levels (``--only``, out folder
``stibnite_cor_partial``; drc, gatesim, equiv, rtl, mutants and coverage were
left out for time)::

    SIGNOFF FAIL stibnite_cor (not signed off): 11 passed; failed: ir, lvs, levels; open: size, crossings, slack, electrical
    OPEN  slack        setup/func/SS: -0.012103 ns, u_scheduler/job_select[3] to u_scheduler/g_search[1].u_search/last_class[85]; 15 of 31684 endpoints miss
                       hold/func/FF: -0.013219 ns, scan_in[35] to u_spine/g_return[0].u_return/beat_data[19]/SI; 26 of 31658 endpoints miss
    OPEN  electrical   slew/func/SS: 8 pins over; worst u_code_feeder/_3643_/B2 0.3952 ns (at most 0.32); 33 at FF; one pin at 30.6 fF (at most 23.04)
    PASS  clocks       16 of 16 items passed
    PASS  placement, grid, design, structure, bench, macros, parasitics, corners, power, routing

- ``ir``, ``lvs`` and ``crossings`` failed only on their pending rows, which
  had no miss left under them and are gone. IR drop is 2.04% on VDD (14.3 mV
  at u_cluster_1's supply) and 1.85% on VSS against 2.4%, with the straps on
  M8 and M9 at half the pitch and 345 bump feed points; run e had 2.78%.
  LVS passed with the four cluster copies in place. The crossing entries for
  the write pointers still named the Gray registers, which synthesis had
  renamed; with the entries as now committed, ``--only crossings`` passed.
- ``levels`` fails because the cluster's own run failed.
- Setup misses by 12.1 ps on 15 endpoints in the scheduler's search, against
  28.4 ps on 182 in run e; hold misses by up to 13.2 ps at FF on 26 endpoints
  behind scan inputs, against 125.8 ps on 142 at the cluster outputs.
- Power came to 179.8 mW; the clock figures were 483 ps of latency with the
  port driver, 76 ps of skew, 31 ps of port skew and 45 ps of clock slew.

Own checks
----------

``make checks -j 3 CHECKS_TOP_OUT=build/signoff/stibnite_cor_partial`` on both
final netlists and the sign-off SPEFs, then ``make checks-ir-shares`` once the
top's report was written::

    FAIL flat_timing: 29 misses; setup WNS -12.1 ps (func_ss), hold WNS -33.3 ps (func_ss)
    PASS clock_tree: insertion up to 575.8 ps, skew up to 90.2 ps
    FAIL cluster_budgets: 1491 misses; 112 port groups in 4 sessions; cluster pins spread ss 3.4 ps, ff 3.4 ps
    FAIL sram_hold: 51 misses; worst SRAM input hold slack -3.7 ps (func_ff, u_scheduler/u_table.u_ram)
    FAIL boundary_hold: 59 misses; worst boundary hold slack -33.3 ps (func_ss, u_cluster_0)
    PASS layout_counts: hold buffers 4.52% (cluster), 5.69% (top); SLVT 0.69% flat; cluster utilization 57.6%
    PASS ir_shares: top plus cluster 2.378% of 3.0%

The flat hold misses are all at the clusters' scan inputs, up to 33.3 ps at
SS in func and 11.8 ps in shift, which the top's sign-off on the cluster's
views does not see. Why the views and the flat netlist differ by that much
at those pins has not been traced; the views' hold arcs there are the first
thing to compare. The ir_shares check had read sign-off's figure records as
missing figures; it was fixed and its tests now use that form. Each miss
stands in signoff/pending.

``make scan-sim-stibnite_cor`` on the top's final database with the routed
cluster netlist in its four copies flushed 136 of 136 chains from the top's
scan ports (376 s).

``signoff run --only drc`` on the top (out folder ``stibnite_cor_drc``, 1,445
s) passed: no wire, via, pin or cell of the database missing from the GDS, and
no violation of the deck's 258 rules on the 238 of 1,190 windows that it drew;
153,435 markers in 19 rules that stock blocks break too are not judged.
