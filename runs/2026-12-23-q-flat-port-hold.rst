Run q: the top's ECO with hold at the flat mean on the input ports
==================================================================

Run p's flat timing (``make checks``) missed hold on seven input port
paths, worst -6.8 ps at FF, while sign-off passed them. This run takes the
top again from its ECO, with the step of c38b3c1 (``flow/stibnite_cor_eco.tcl``),
through sign-off and the project's checks. Everything before the top's ECO,
and the whole cluster, is run p's database, in the same build folder. We
ran ``make -j2 signoff NUM_THREADS=8 TOP_THREADS=12 SIGNOFF_FLAGS=--record``
at c38b3c1 from 10:38; the make rebuilt the top's ECO and every later stage,
ran the cluster's sign-off again beside the ECO, and ended at 12:19
(1 h 41 min).

Why the flat check differed
---------------------------

Both sign-off and the flat session take each input delay from the register
nearest the mean clock arrival of all registers in the session. Sign-off
times the top with the cluster as a Liberty view, so its mean covers the
top's 14,193 core-clock registers only. The flat session reads the
cluster's netlist four times, and its mean counts the 17,644 cluster
registers as well. Run p's flat clock tables (``clock_sinks.tsv`` of
``make checks``, midway between early and late arrival) give:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers
     - cluster registers
     - flat mean
   * - SS
     - 483.1 ps
     - 471.2 ps
     - 476.5 ps
   * - FF
     - 300.0 ps
     - 279.2 ps
     - 288.5 ps

So the flat session launches the core clock's input ports 11.5 ps earlier
at FF than sign-off does, and 6.6 ps earlier at SS. Run p's record
compared the flat reference register's early arrival (269.0 ps) with
sign-off's midway mean (300.0 ps) and gave the difference as 31 ps; the
comparable figure is the 11.5 ps above.

The change
----------

The top's ECO now, once the route's extraction is read and before its
repairs, estimates the flat mean at each corner from the top's registers
and, for each cluster, its clock pin's arrival plus the cluster's mean
internal latency from the views' latency file, times the cluster netlist's
register count. It then lowers the minimum input delay of every input port
timed on ``core_clk`` by the largest lead of the budget's reference register
over that mean, at either corner. The maximum delays, the other ports and
all later stages keep the specification's budgets. From the ECO's log::

    eco: core_clk mean at ss: 482.1 ps over the top's 14193 registers, 475.5 ps flat over 31837
    eco: core_clk mean at ff: 299.5 ps over the top's 14193 registers, 288.7 ps flat over 31837
    eco: 151 core_clk input ports repaired for hold 17.0 ps before the budget's reference u_sample_buffer/buffer[5][10]$_DFFE_PP_/CLK

The estimate came within 1 ps of run p's flat table. The ECO reads its
constraints before the extraction, so its reference register was chosen on
arrivals without wires; with the wires it sits 6.2 ps after the top's mean
at FF and 10.0 ps at SS (a session outside the build on the same
database), and the 17.0 ps covers that too. On run p's routed database, a
trial session of the same step (outside the build) put ten core-clock ports
under hold, worst ``scan_in[19]`` at -44.8 ps (SS).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - ECO, its repairs
     - on the route's extraction, setup -18.1 ps (SS), hold -44.8 ps (SS) / -34.0 ps (FF) with the ports' earlier launch, 69 slew violations; 192 tie cells, 11 buffers for slew and 306 hold buffers put in (run p: 283), 115 cells resized; 256 hold endpoints
   * - ECO, routing
     - every signal net (81,391) routed again on its guides: 0 violations after 6 passes (30,539, 4,571, 3,431, 108, 4, 0), 46 min, peak 35.5 GB; stage 57 min
   * - ECO, on its own extraction
     - setup -9.2 ps (SS, scheduler search), hold +1.8 ps (FF), 3 slew violations
   * - trim, patch, retrim
     - 10 swaps for slew, 11 for setup and 5 for hold on the ECO's extraction: setup -9.2 to +3.1 ps (SS), hold +1.8 to +3.1 ps (FF), slew violations 3 to 0; no patch endpoint; the retrim swapped nothing
   * - final, GDS
     - 80,882 cells, 12,063.9 um2
   * - sign-off
     - 26 min (DRC 1,548 s the longest)

The global route was not run again, so run p's congestion table stands
(no overflow, M2 at 31.35%).

Sign-off
--------

``cor_cluster`` passed again, unchanged (``SIGNOFF PASS cor_cluster: 26
passed``; the record check is not applicable with ``--record``). The top::

    OPEN  size         1 of 2 items passed, 31 s
            fail cells: 61738 cells (at most 45000), buffers and ties aside; 30000 planned
    PASS  electrical   13 of 13 items passed, 269 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  ir           2 of 2 items passed, 557 s
    PASS  clocks       16 of 16 items passed, 581 s
    OPEN  mutants      1 of 2 items passed, 1321 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1548 s
    SIGNOFF OPEN stibnite_cor (not signed off): 26 passed; open: mutants, size; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +3.1 ps at SS (``u_scheduler/job_select[4]`` to
``g_search[1].u_search/last_class[83]``, as in run p), hold +3.1 ps at FF
(``u_scheduler/epoch_last[9]`` to ``u_spine/latch_epoch[9]``) and +9.2 ps
at SS, clock skew 75.4 ps, port skew 39.7 ps (limit 50.9), clock slew
35.2 ps, worst signal slew 313.2 ps at SS against 320 (``u_spine/smp_data[2]``; run p: 305.5), IR drop 2.049% (VDD) and 1.857% (VSS) against 2.4%, 80,882 placed
cells and 725,228 um of wire. The figures are in runs/signoff.csv.

The project's checks
--------------------

``make -k checks scan-sim xprop mutant-traces`` after the sign-off::

    PASS mutant_traces: 108 of 108 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 6 runs and 3 seeds
    PASS flat_timing: setup WNS +3.1 ps (func_ss), hold WNS +2.8 ps (func_ff)
    PASS clock_tree: insertion up to 560.7 ps, skew up to 75.4 ps
    FAIL cluster_budgets: 1562 misses; 112 port groups in 4 sessions; cluster pins spread ss 1.0 ps, ff 1.1 ps
    FAIL sram_hold: 49 misses; worst SRAM input hold slack +6.5 ps (func_ff, u_sample_buffer/g_sram[1].u_sram.u_ram)
    PASS boundary_hold: worst boundary hold slack +13.6 ps (func_ff, u_cluster_1)
    PASS layout_counts: hold buffers 3.43% (cluster), 5.45% (top); SLVT 0.58% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.410% of 3.0%
    SCAN PASS cor_cluster (130 s)
    SCAN PASS stibnite_cor (242 s)
    XPROP PASS

The flat table::

    session   setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    func_ff           -          -        -      +2.8      +0.0        0
    func_ss        +3.1       +0.0        0      +9.2      +0.0        0
    shift_ff          -          -        -      +2.8      +0.0        0
    shift_ss     +761.9       +0.0        0      +9.2      +0.0        0

No input port is among the ten worst hold paths at either corner now; the
worst flat hold path is a cluster's return into the spine
(``u_cluster_0/ret_valid`` to ``g_return[0].u_return/port_valid``, +2.8 ps
at FF), and the worst at SS is inside the scheduler's pick (+9.2 ps).
Worst setup paths at SS, flat::

    +3.1  u_scheduler/job_select[4]$_SDFF_PN0_/QN  u_scheduler/g_search[1].u_search/last_class[83]$_DFF_P_/D
    +3.6  u_scheduler/job_select[6]$_SDFF_PN0_/QN  u_scheduler/g_search[0].u_search/stage_index[132]$_DFF_P_/D
    +4.3  u_scheduler/job_select[3]$_SDFF_PN0_/QN  u_scheduler/g_search[0].u_search/stage_class[69]$_DFF_P_/D

The cluster budgets and DR-6 miss as in run p, with figures that moved by
the top's new routing: 1,562 misses (run p: 1,554), the cluster's registers
276.6 to 276.9 ps after its pin at SS (budget 200), spread 43.7 ps (16),
banks 2.8 to 9.0 ps ahead of their registers (30 to 45); 49 SRAM
clock-advance misses (run p: 50), every SRAM input meeting hold, worst
+6.5 ps at FF.

.. image:: images/stibnite_cor_routed_q.png

The picture is ``make LEVEL=stibnite_cor routed_image`` on this run's final
database.

What was not run
----------------

- The cluster was not rebuilt, and the top's stages before the ECO were
  not run again.
- The top's mutants were tried once more with ``--only mutants`` at
  6be2489 before this run (616 s) and again inside this sign-off: the same
  25 of 30 and the same five survivors undecided at the proof's CPU limit.
- The ECO still reads its constraints before the route's extraction, so
  its repairs of the other port budgets count from a reference register
  chosen on arrivals without wires (6.2 ps after the top's mean at FF here).
  Trim and patch read the extraction first and choose as sign-off does.
  Changing the ECO's order would change the cluster's ECO too and rebuild
  both levels, and was not done in this run.
