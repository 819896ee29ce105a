Run p: a clean build of both levels
===================================

The machine was replaced again, with an empty build folder. We cloned
d6e0714 and ran ``make -j2 signoff NUM_THREADS=8 TOP_THREADS=12`` from
04:34. The cluster's stages took 8 threads as before, and the top's took
12 (d6e0714), since the top's routing runs alone once the cluster is done.
Two later commits changed the sign-off target (dfcb9c8, b713adc), and the
build took them up when it was restarted during the top's trim (below).
The others changed documents only.

The cluster
-----------

The cluster was built from synthesis to its GDS in 1 h 27 min and through
its sign-off in 1 h 39 min,
with the top's synthesis and placement beside it. Every stage repeated run
n's second build to the figure: global route at +1.3 ps, the ECO at +15.8
ps (SS) and +0.2 ps (FF) with 351 cells added, the trim's 3 swaps for
hold, no patch endpoint, and final views at 281.9 ps from the pin at SS.
Its sign-off ended::

    PASS  slack        36 of 36 items passed, 83 s
    PASS  clocks       10 of 10 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 670 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS cor_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with setup +4.2 ps (SS, ``ret_data[3]``), hold +3.2 ps (FF), port skew
23.8 ps, clock slew 37.4 ps, IR drop 0.361% and 28 of 30 mutants caught
(15 of 20 in the control draw), as recorded in run n.

The top
-------

The top's placement, clock tree and global route gave the same figures at
12 threads as run o's at 8:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - detailed placement
     - 69,369 cells, utilization 78.7%, setup -3.4 ps (scheduler search)
   * - clock tree
     - 78,993 cells, utilization 79.7%, setup +1.9 ps; trunk with 2 root delay buffers, cluster pins at 229.4 ps against a target of 221.7 ps
   * - global route
     - 80,375 cells, setup +19.4 ps, no overflow, 854,922 um
   * - detailed route
     - 0 violations after 7 passes (31,583, 4,420, 3,529, 150, 4, 1, 0), as in run o, in 1 h 01 min at 12 threads (run o: 2 h 29 min at 8, beside bench runs), peak 31.9 GB
   * - ECO, its repairs
     - on the route's extraction, setup -18.1 ps (119 endpoints, scheduler search) and hold -27.8 ps (SS) / -17.0 ps (FF), 69 slew violations; 192 tie cells, 11 buffers for slew and 283 hold buffers put in, 115 cells resized, as in run o
   * - ECO, routing
     - every signal net (81,405) routed again on its guides: 0 violations after 8 passes (30,584, 4,698, 3,382, 137, 15, 5, 5, 0), 50 min, peak 35.1 GB; stage 58 min
   * - ECO, on its own extraction
     - setup -6.4 ps (SS, 18 endpoints, the scheduler's search from ``job_select[4]``), hold +3.3 ps (FF), 3 slew violations
   * - trim
     - 12 swaps for slew, 9 for setup and 2 for hold on the ECO's extraction: setup -6.4 to +3.6 ps (SS), hold -0.1 to +3.3 ps (FF), slew violations 3 to 0
   * - patch
     - no endpoint under its hold margin, so the trim's database passed through
   * - retrim, final
     - no swap; 80,859 cells before fill, setup +3.6 ps (SS), hold +3.3 ps (FF) by the final stage's report

The clean build reached the top's GDS at 08:40, 4 h 06 min after it
started. The ECO added the same cells as in run o, and its reroute found
the scheduler's search from ``job_select[4]`` 6.4 ps short at SS, which
the trim closed with 9 threshold-voltage swaps. The patch found nothing to
mend.

.. image:: images/stibnite_cor_routed_p.png

The picture is drawn from the final database, with each cluster shown as
its abstract.

Global-route congestion (``global_route.log``), the same as run o's::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              860249        269702           31.35%             0 /  0 /  0
    M3             1167528        460845           39.47%             0 /  0 /  0
    M4              894252        191376           21.40%             0 /  0 /  0
    M5              955801        184761           19.33%             0 /  0 /  0
    M6             1162369         98984            8.52%             0 /  0 /  0
    M7             1664452         32402            1.95%             0 /  0 /  0
    Total          6704651       1238070           18.47%             0 /  0 /  0

Worst setup paths of the final stage (SS)::

    slack    depth   startpoint                                                   endpoint
     3.6 18      u_scheduler/job_select[4]$_SDFF_PN0_/QN                      u_scheduler/g_search[1].u_search/last_class[83]$_DFF_P_/D
     4.2 19      u_scheduler/job_select[4]$_SDFF_PN0_/QN                      u_scheduler/g_search[1].u_search/stage_class[70]$_DFF_P_/D
     4.4 20      u_scheduler/job_select[1]$_SDFF_PN0_/QN                      u_scheduler/g_search[0].u_search/stage_index[132]$_DFF_P_/D
     4.5 20      u_scheduler/job_select[7]$_SDFF_PN0_/QN                      u_scheduler/g_search[0].u_search/stage_index[102]$_DFF_P_/D

Sign-off
--------

The Makefile's sign-off ran with ``SIGNOFF_FLAGS=--record`` (b713adc),
since the top's layout is new since run j. We stopped the build during the
top's trim to pass the flag, and the trim ran again to the same result.
The cluster's run again ended ``SIGNOFF PASS cor_cluster: 26 passed`` with
the figures above. The top's ended::

    PASS  slack        36 of 36 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 668 s
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  size         1 of 2 items passed, 40 s
            fail cells: 61738 cells (at most 45000), buffers and ties aside; 30000 planned
    SIGNOFF OPEN stibnite_cor (not signed off): 26 passed; open: mutants, size; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the release clone, which has no locked
limits beside it; CI compares them on every landing.

.. list-table::
   :header-rows: 1

   * - Top sign-off figure
     - Run j
     - Run p
   * - setup (SS) / hold (FF)
     - +7.2 / +3.0 ps
     - +3.6 / +3.3 ps
   * - worst setup path
     - ``job_select[5]`` to ``g_search[1].u_search/last_class[85]``
     - ``job_select[4]`` to ``g_search[1].u_search/last_class[83]``
   * - worst hold path (FF)
     - scan path between two result collector slots
     - scan path between two scheduler entries, ``g_entry[384]`` to ``g_entry[372]``
   * - register skew (SS, ``clock_skew_ns``)
     - 60.0 ps
     - 72.7 ps, mean register arrival 483.1 ps
   * - port skew (SS, core_clk)
     - 20.7 ps
     - 37.9 ps (limit 50.9)
   * - clock slew (TT)
     - 45.5 ps
     - 35.1 ps
   * - worst signal slew (SS)
     - 313.4 ps
     - 305.5 ps
   * - IR drop (VDD)
     - 2.04%
     - 2.049%
   * - cell area
     - 12,228.3 um2
     - 12,062.3 um2
   * - routed wire length
     - 726,373 um
     - 725,279 um
   * - mutants caught, all / control
     - 83% / 95%
     - 83% / 95%
   * - DRC
     - clean on 238 of 1,190 windows
     - clean on 238 of 1,190 windows, 153,933 markers of stock-block rules not judged

The project's checks
--------------------

``make signoff`` then ran the own checks, the mutant traces, the scan flush
and the four-state run (09:10 to 09:24), and failed on three checks::

    FAIL flat_timing: 2 misses; setup WNS +3.6 ps (func_ss), hold WNS -6.8 ps (func_ff)
    PASS clock_tree: insertion up to 558.2 ps, skew up to 72.7 ps
    FAIL cluster_budgets: 1554 misses; 112 port groups in 4 sessions; cluster pins spread ss 1.3 ps, ff 1.3 ps
    FAIL sram_hold: 50 misses; worst SRAM input hold slack +4.4 ps (func_ff, u_scheduler/u_table.u_ram)
    PASS boundary_hold: worst boundary hold slack +15.6 ps (func_ff, u_cluster_1)
    PASS layout_counts: hold buffers 3.43% (cluster), 5.44% (top); SLVT 0.58% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.410% of 3.0%
    PASS mutant_traces: 108 of 108 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 6 runs and 3 seeds
    SCAN PASS cor_cluster (141 s)
    SCAN PASS stibnite_cor (294 s)
    XPROP PASS

- **Flat hold is new.** Run j's flat hold was +3.0 ps. Here seven endpoints
  miss at FF in func, all from input ports: the functional scan inputs into
  scan flops' SI pins (``scan_in[25]`` and ``scan_in[40]`` at -6.8 ps,
  ``scan_in[35]`` at -4.2 ps) and ``result_ready`` into the collector's
  ``result_valid`` (-4.5 ps). ``scan_in[35]`` also misses at SS by 0.6 ps.
  Every register-to-register path meets hold flat (worst +1.7 ps at FF, a
  cluster's return into the spine). Sign-off times the same port paths and
  passes them: its worst hold at SS is the ``scan_in[35]`` path at +6.4 ps.
  The two checks differ in the register that each input delay counts from.
  Both take the register nearest the mean clock arrival of every register
  in the session, so the flat session's mean includes the 17,644 cluster
  registers, and sign-off's does not. In the flat path from ``scan_in[25]``
  the input delay counts from a register clocked at 269.0 ps at FF, where
  sign-off's mean is 300.0 ps, and the captured register is clocked at
  329.6 ps::

                        269.0  269.0   clock network delay (propagated)
                          0.0  269.0 v input external delay
       1    0.7    5.2    1.1  270.1 v scan_in[25] (in)
       1    0.6    5.0   11.6  281.7 v hold11103/Y (BUFx2_ASAP7_75t_R)
       1   17.3   51.8   19.6  301.3 v input124/Y (BUFx2_ASAP7_75t_R)
                 107.2   30.0  331.3 v u_scheduler/g_search[0].u_search/stage_class[69]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                        329.6  329.6   clock network delay (propagated)
                               -6.8   slack (VIOLATED)

  Run j's flat check had the same difference in reference and passed, on a
  top whose port registers spread less (port skew 20.7 ps against 37.9). We did not change either reference,
  and the flow's repairs were judged on sign-off's. The fix is a hold
  margin on the top's input ports in the ECO, equal to the difference
  between the two references at FF, and it needs the top's ECO and all later
  stages again.
- The clock tree passes with more room than in run j: insertion 558.2 ps
  (run j: 599.1) and skew 72.7 ps (93.3), both at SS.
- The cluster budgets miss in the same way as in run j, now measured on run
  n's cluster: its registers sit 276.7 ps after its pin at SS against the
  200 ps budget and spread over 43.7 ps against 16, its banks lead their
  registers by 2.8 to 9.0 ps against 30 to 45, and the return outputs and
  the functional scan inputs leave the port windows. The four cluster pins
  are within 1.3 ps of each other (budget 4 ps).
- DR-6 misses in the same way: every SRAM input meets hold (worst +4.4 ps
  at FF, the scheduler's table), but 50 SRAM clock pins lead their
  interface registers by less than the planned 30 ps at SS.

What was not run
----------------

- The flat hold miss was found at the end of the session and has not been
  repaired. The size and mutant rows were not worked on in this run, apart
  from the retry of the top's mutants at d6e0714 (the same five survivors,
  each proof ending at the command's 20 s CPU limit).
- The build ran alone on the machine but for that mutant retry during the
  cluster's placement. We did not time the stages at 8 threads on this
  machine, so the route's 1 h 01 min is not a measure of the thread count
  alone.
