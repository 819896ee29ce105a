Run g: repair on the routed databases
=====================================

Run f's routed databases of both levels went through the new ECO stage
(``flow/eco.tcl``, commit 7edd69b), and then through fill and GDS again. Its
first session reads the routed database with its own extraction, splits a
clock leaf whose outlying sinks are over 80 ps of slew at SS onto a copy of
its driver, repairs slew, capacitance, setup and hold with small margins,
legalizes only the new and resized cells, and routes every signal net again
on its guides. The cluster's timing views are now written with the final
stage's extracted wires (commit 00bf0fa), which run f's views lacked. The ECO,
fill, views and GDS stages were run with the Makefile's recipe lines by hand,
because the cluster's earlier stage files still came from run f's abandoned
second pass; the top's layout up to detailed routing is run f's.

.. image:: images/cor_cluster_routed_g.png
   :width: 45%

The picture is the cluster's final DEF (cell outlines, M4 and up).

Cluster views without wires
---------------------------

``flow/views.tcl`` extracted the final database but never read the SPEF back,
so ``write_timing_model`` and the latency file saw no wires. Read with the
extraction, the cluster's registers sit 352.1 ps after its pin at SS (run f's
views: 275.4 ps), 213.2 ps at FF (160.7) and 264.0 ps at TT (202.1); the clock
pin's capacitance is 13.1 fF (2.3 fF), and the hold constraint at
``scan_in[3]`` grows from 220.4 to 313.3 ps at SS for rising data (229.6
to 325.7 ps for falling). Run f's top was balanced to
the short figure, and its sign-off on those views saw none of the hold misses
at the clusters' scan inputs that the flat check reported.

The flat check had its own fault: it read the top's SPEF again after the
cluster copies, which rebuilt the 448 nets that cross a cluster pin from the
top's half alone. With the SPEF read once and the corrected views, flat and
view-based hold at ``u_cluster_0/scan_in[3]`` on run f's layout agree within
about 3 ps: -4.3 ps at SS on the views against -1.9 ps flat with the same
reference register.

Cluster
-------

The ECO stage added 8 cells: a copy of the trim buffer ``clock_trim_202104``
now drives ``g_engine[0].u_engine/u_nco/rate_3[1]``, which sat 40 um from the
seven other sinks of that leaf, six buffers mend slew, and one buffer mends a
hold endpoint below the 5 ps margin. Detailed routing of all 35,991 signal nets
on their guides went 12,219, 2,342, 1,923 and on to 2, 2 and 0 violations in
1 h 53 min at eight threads (peak 15.3 GB). The stage's own extraction gave::

    before the eco, on route.spef:
      corner ss: setup wns 5.9 ps hold wns 14.5 ps
      corner ff: setup wns 121.6 ps hold wns 5.8 ps
      slew violations 1, capacitance violations 0, worst clock slew 120.4 ps at SS
    after the eco, on eco.spef:
      corner ss: setup wns 6.3 ps hold wns 13.3 ps
      corner ff: setup wns 124.4 ps hold wns 5.8 ps
      slew violations 0, capacitance violations 0, worst clock slew 70.0 ps at SS

A first try of the stage kept the unchanged nets' wires and routed only the
changed ones. The router still swept the whole block on every pass (12 minutes
each), left 645 and then 513 violations, mostly M1 and M2 spacing, and
stopped on a pin without an access point (DRT-1231) on the scan enable; the
retry, with that net's wires removed, doubled the M1 and M2 spacing
violations. It was stopped.

``signoff run signoff/cor_cluster.toml --record``::

    SIGNOFF PASS cor_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.019676 hold_slack_ns=0.005802 power_mw=25.451 ir_drop_pct=0.340
    clock_latency_ns=0.407 clock_skew_ns=0.049 port_skew_ns=0.016 clock_slew_ps=49.9
    drc_violations=0 mutants 26 of 30, control 15 of 20; lines 100%, branches 99.6%

- ``clocks``: clock slew 49.9 ps at TT on
  ``g_engine[2].u_engine/u_correlator/wiped_first`` against 60 ps (run f:
  99.6 ps on one pin).
- ``electrical``: worst slew 280.7 ps at SS against 320 ps, worst
  capacitance 16.9 fF against 23.0 fF (run f: one pin at 324.9 ps).
- ``slack``: setup +19.7 ps at SS (``ret_data[5]`` to its port), hold
  +5.8 ps at FF.
- ``drc`` (11,815 markers of stock-block rules not judged), ``lvs``,
  ``equiv``, ``rtl``, ``gatesim``, ``coverage``, ``mutants``, ``ir`` (0.34%)
  and the rest pass.

Top
---

The top's ECO read run f's routed database against the corrected cluster
views, on which it started at setup -12.1 ps and hold -13.0 ps at SS (-9.3 ps
at FF), the worst hold at ``u_cluster_0/scan_in[17]``, with 44 slew misses and
one capacitance miss. Repair inserted 14 buffers and resized 6 cells for slew
and capacitance, resized 28 cells for setup (+10.5 ps on its estimate, against
the 10 ps margin) and inserted 260 hold buffers. Detailed routing of all
82,721 signal nets on their guides went 27,814, 4,468, 3,210, 135, 4 and 0
violations in 1 h 48 min (peak 33.3 GB); the cluster's two sign-off runs shared
the machine with its first 48 minutes. The top's routing was held until the
cluster's had ended, for memory, so the whole stage took 3 h 50 min, 1 h 47 min
of it waiting. Its own
extraction gave::

    before the eco, on route.spef:
      corner ss: setup wns -12.1 ps hold wns -13.0 ps
      corner ff: setup wns 178.9 ps hold wns -9.3 ps
      slew violations 44, capacitance violations 1, worst clock slew 64.9 ps at SS
    after the eco, on eco.spef:
      corner ss: setup wns -7.6 ps hold wns 5.4 ps
      corner ff: setup wns 177.3 ps hold wns 1.7 ps
      slew violations 41, capacitance violations 0, worst clock slew 64.8 ps at SS

Hold is met, and the capacitance miss is gone. Setup improved by 4.5 ps but
does not meet: routing every net again moved the scheduler's paths by more
than the repair's 10 ps margin had kept. The slew misses remain, about 330 ps
at the loads of the scheduler's post logic and up to 336.6 ps in the spine:
repair saw 35 of the 44, since it times the nets that it changes with wire
load models (EST-0027).

.. image:: images/stibnite_cor_routed_g.png
   :width: 45%

``signoff run signoff/stibnite_cor.toml``, the whole run, on the top's final
database and GDS with the cluster's run g GDS and views::

    SIGNOFF FAIL stibnite_cor (not signed off): 25 passed; failed: record; open: mutants, size, slack, electrical
    OPEN  slack       setup/func/SS: -0.007558 ns, u_scheduler/job_select[1] to u_scheduler/g_search[1].u_search/stage_class[60]; 7 of 31684 endpoints miss
                      hold/func/SS: -0.001983 ns, scan_in[79] to u_cluster_1/scan_in[3]; 1 endpoint
                      hold/func/FF: -0.002159 ns, scan_in[25] to u_scheduler/g_search[0].u_search/stage_class[69]/SI; 1 endpoint
    OPEN  electrical  slew/func/SS: 4 pins over; worst u_spine/_3369_/Y 0.3366 ns; slew/func/FF: 37 pins over, worst 0.3308 ns
    OPEN  size        61738 cells (at most 45000), buffers and ties aside
    OPEN  mutants     all: 25 of 30 caught (83%); control: 19 of 20
    PASS  drc, lvs, routing, ir, clocks, power, gatesim, equiv, rtl, coverage, bench, crossings, levels and the rest

- ``record`` failed only because runs/signoff.csv had no row for the top. A
  second whole run with ``--record`` gave the same results, wrote the top's
  14 figures, and ended::

      SIGNOFF OPEN stibnite_cor (not signed off): 25 passed; open: mutants, size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- IR drop 2.04% on VDD and 1.85% on VSS against 2.4%; power 179.8 mW; clock
  latency 484 ps with the port driver, skew 76 ps, port skew 30 ps, clock
  slew 45.3 ps at TT.
- ``drc`` passed on the 238 of 1,190 windows that the deck drew (153,684
  markers of stock-block rules not judged); ``lvs`` found no short and no
  open among 83,366 nets; ``levels`` passed on the cluster's run.
- Mutants: the five survivors of the draw are those of the earlier
  ``--only mutants`` run. ``make mutant-traces`` on this run's mutant
  netlist::

      PASS mutant_traces: 108 of 108 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 6 runs and 3 seeds

Own checks
----------

``make checks -j 4`` on both levels' sign-off folders of run g::

    FAIL flat_timing: 1 miss; setup WNS -7.6 ps (func_ss), hold WNS +1.7 ps (func_ff)
    FAIL clock_tree: 1 miss; insertion up to 599.5 ps, skew up to 112.1 ps
    FAIL cluster_budgets: 1395 misses; 112 port groups in 4 sessions; cluster pins spread ss 4.1 ps, ff 4.0 ps
    FAIL sram_hold: 49 misses; worst SRAM input hold slack +3.9 ps (func_ff, u_code_feeder/g_memory[2].u_sram.u_ram)
    PASS boundary_hold: worst boundary hold slack +13.7 ps (func_ff, u_cluster_0)
    PASS layout_counts: hold buffers 4.53% (cluster), 5.83% (top); SLVT 0.70% flat; cluster utilization 57.7%
    PASS ir_shares: top plus cluster 2.378% of 3.0%

The flat sessions now stop on any net that lacks parasitics at some of its
loads, and none did. Flat hold is met; sign-off's two one-endpoint hold misses
are judged against the top's own registers as port reference, which on run
f's layout sat 24 ps earlier at SS than the flat reference over all
registers. The
clock misses follow from the top's tree, balanced to run f's views: the
cluster registers arrive up to 561.3 ps at SS against the top's 449.2 ps, so
core skew is 112.1 ps against 100. The SRAM hold misses are the planned
clock advance only: every SRAM input meets hold, but 49 SRAM clock pins lead
their interface registers by less than 30 ps at SS, and the scheduler's table
is 16.0 ps behind them. Each miss stands in signoff/pending.

``make scan-sim`` flushed 20 of 20 cluster chains (81 s) and 136 of 136 top
chains through the routed netlists of both levels (452 s), and ``make xprop``
passed (1,409 core cycles).
