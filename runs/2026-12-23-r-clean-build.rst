Run r: clean build with the ECO's reference chosen on the route's extraction
============================================================================

Run r is one clean ``make signoff`` of both levels at aeecf11, from an
empty build folder in a fresh clone, with every stage rerun. Two changes
went into it against run q:

- The specification's limits corrected at RTL freeze (top 62,000 cells
  planned, cluster 35,000, and the cluster's die-area goal of 13,650 to
  13,930 um2).
- The ECO reads its constraints again after the route's extraction, so it
  picks the port budgets' reference register on wired arrivals, as
  sign-off does. The top's flat port hold step now runs after that
  reading. On run q's routed database this moved the top's reference from
  ``u_sample_buffer/buffer[5][10]`` to
  ``u_scheduler/u_entries/g_entry[930].code_stored[0]`` and cut the hold
  lead on the flat mean from 17.0 to 10.7 ps (trial session, 145 s).

We ran ``make -j2 signoff NUM_THREADS=8 TOP_THREADS=12
SIGNOFF_FLAGS=--record`` from 15:13. The cluster passed sign-off during the
top's routing, the top's GDS was written at 19:27, and the top's sign-off
ended at 20:04 (4 h 51 min). The own checks, the scan flush, the
four-state run and the mutant traces followed in the same make.

The margin fixes named for this build (a copy of the one-hot job select
register for each search group, a designed buffer tree for the spine's
sample broadcast, and the return port registers at their pins) were not
put in. Each changes the RTL or the cluster's placement, and none could be
written and tested before the build had to start to end inside the
working day. They stay the next margin fixes.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Passes (violations after each)
     - Time
     - Peak memory
   * - top route
     - 30,559, 4,398, 3,318, 104, 2, 1, 1, 0
     - 56 min at 12 threads
     - 31.9 GB
   * - top ECO reroute (81,784 nets)
     - 30,700, 4,317, 3,412, 92, 11, 11, 0
     - 1 h 03 min at 12 threads
     - 36.0 GB

The top's global route had no overflow. From the ECO's log::

    eco: core_clk mean at ss: 488.1 ps over the top's 14193 registers, 477.4 ps flat over 31837
    eco: core_clk mean at ff: 305.4 ps over the top's 14193 registers, 290.9 ps flat over 31837
    eco: 151 core_clk input ports repaired for hold 14.7 ps before the budget's reference u_scheduler/u_entries/g_entry[1014].code_stored[1]$_DFF_P_/CLK
    eco: 517 cells added, 49 resized (11 upsizing steps for slew), 2 removed, 0 clock leaves split, 0 early leaves delayed, 0 leaves balanced, 957 nets changed
    before the eco, on route.spef:
      corner ss: setup wns -12.9 ps hold wns -26.5 ps
      corner ff: setup wns 184.1 ps hold wns -26.1 ps
    after the eco, on eco.spef:
      corner ss: setup wns 2.9 ps hold wns 9.8 ps
      corner ff: setup wns 183.1 ps hold wns 3.9 ps

The trim made 8 swaps for slew and 1 for setup (setup +3.3 ps), the patch
found nothing to do, and the retrim made no swap.

Sign-off
--------

::

    SIGNOFF PASS cor_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN stibnite_cor (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``lock`` check is not applicable in this clone, which has no lock to
compare; CI compares it. The top's only open item is the mutants
``tool:`` row (25 of 30 caught, the same five survivors undecided at the
proof's 20 s CPU limit). Size now passes (61,738 cells). This run's
configuration still multiplied the ceiling by sign-off's 1.5; the size
ratio of 1.0 came in later (ce8b720), and ``signoff run --only size`` at
that setting passed both levels on the same synthesis (61,738 of 124,000
and 32,660 of 70,000).

Worst paths::

    cor_cluster setup/func/SS 0.026947 ns, g_engine[1].u_engine/u_correlator/held_sums[11]$_DFF_P_/QN to scan_out[0]
    cor_cluster hold/func/FF 0.003506 ns, g_engine[1].u_engine/u_correlator/sums[109]$_DFF_P_/QN to .../sums[111]$_DFF_P_/SI
    stibnite_cor setup/func/SS 0.003268 ns, u_scheduler/job_select[0]$_SDFF_PN0_/QN to u_scheduler/g_search[1].u_search/stage_index[126]$_DFF_P_/D
    stibnite_cor hold/func/FF 0.003893 ns, u_result_collector/g_slot[7].u_slot/beats[76]$_DFF_P_/QN to .../g_slot[23].u_slot/beats[108]$_DFF_P_/SI
    stibnite_cor electrical slew/func/SS 0 pins over; worst u_spine/_3333_/Y 0.3103 ns (at most 0.32)

.. list-table:: Run q against run r, from sign-off
   :header-rows: 1

   * - Figure
     - Run q
     - Run r
   * - cluster setup (SS)
     - +4.2 ps (``ret_data`` outputs)
     - +26.9 ps (``scan_out[0]``)
   * - cluster hold (FF)
     - +3.2 ps
     - +3.5 ps
   * - cluster port skew (SS)
     - 23.8 ps
     - 21.8 ps
   * - top setup (SS)
     - +3.1 ps
     - +3.3 ps
   * - top hold (FF)
     - +3.1 ps
     - +3.9 ps
   * - top port skew, ``core_clk`` (SS)
     - 39.7 ps
     - 34.2 ps
   * - top signal slew (SS)
     - 313.2 ps
     - 310.3 ps
   * - top clock slew (TT)
     - 35.2 ps
     - 35.1 ps
   * - top IR drop
     - 2.049%
     - 2.049%
   * - top cells, cell area
     - 80,882, 12,063.9 um2
     - 81,195, 12,085.4 um2
   * - top power (TT, workload)
     - 179.4 mW
     - 179.4 mW
   * - top sign-off verdict
     - OPEN: size, mutants
     - OPEN: mutants

The cluster's setup margin grew most. Its ECO now counts the return
outputs' budget from the same register as sign-off, and the rebuilt
cluster came out of its route at +2.5 ps before the ECO (run n's: -17.0 ps).
We did not separate the two effects.

Own checks
----------

The make ran the checks with the scripts of aeecf11 and ended at 20:17
(5 h 04 min in all) with an error, because two of them failed::

    PASS flat_timing: setup WNS +3.3 ps (func_ss), hold WNS +3.2 ps (shift_ff)
    PASS clock_tree: insertion up to 561.0 ps, skew up to 75.3 ps
    FAIL cluster_budgets: 1514 misses; 112 port groups in 4 sessions; cluster pins spread ss 1.7 ps, ff 1.8 ps
    FAIL sram_hold: 50 misses; worst SRAM input hold slack +5.2 ps (func_ff, u_sample_buffer/g_sram[1].u_sram.u_ram)
    PASS boundary_hold: worst boundary hold slack +13.3 ps (func_ff, u_cluster_1)
    PASS layout_counts: hold buffers 3.41% (cluster), 5.62% (top); SLVT 0.57% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.419% of 3.0%
    PASS mutant_traces: 108 of 108 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 6 runs and 3 seeds
    XPROP PASS
    SCAN PASS cor_cluster (170 s)
    SCAN PASS stibnite_cor (342 s)

Both failing checks were restated while the build ran: the cluster budgets
derived again from the flat limits (integration notes, Clock latency and
Cluster ports) and the SRAM hold check of DR-6 at closure. We ran the
restated checks, and the clock table, on run r's flat sessions at the
landing commit::

    FAIL cluster_budgets: 1298 misses; 112 port groups in 4 sessions; ss window 75.3 ps, latest late 561.0 ps, pins within 1.7 ps, shift within 0.0 ps of func; ff window 74.4 ps, latest late 362.1 ps, pins within 1.8 ps, shift within 0.0 ps of func
    PASS sram_hold: worst SRAM input hold slack +5.2 ps (func_ff, u_sample_buffer/g_sram[1].u_sram.u_ram); clock leads -30.1 to +20.7 ps at SS, -27.1 to +15.5 ps at FF, not judged

The flat window (75.3 ps), insertion (561.0 ps) and the four pins (within
1.7 ps) meet their targets. The misses are the ones the notes predict from
run q's tree, which run r repeats: each cluster's mean sits 14.8 to
16.9 ps before the top's at SS (target -2.5 to +15) and 23.8 to 25.8 ps
before it at FF (±15), the hub registers arrive 16.1 to 45.8 ps after the
copy's mean at FF (0 to 10), so the return outputs need more than the
20 ps minimum on the top's side, and the scan inputs and some issue inputs
arrive before 70 ps. Run q gave 1,339 misses with the same check. The next
fix is in the notes (Cluster ports, Next fix): trunk tuning to the SS
offset range, the hub's leaves and delay cells sized against the windows,
delay cells on the scan inputs, and the cluster SDC's corrected output
delays. It needs a rebuild of both levels.

.. image:: images/stibnite_cor_routed_r.png
   :width: 45%

.. image:: images/cor_cluster_routed_r.png
   :width: 45%

What failed or went unchecked
-----------------------------

- The top's mutants stay a ``tool:`` row. The same proof, tried at
  3e141d0 with patience raised from 4 to 48 (``--only mutants``, 641 s),
  still ran each survivor's proof under the 20 s CPU limit, so patience
  does not lengthen it, and the five stayed undecided.
- The hand-off views (``make handoff``) were not part of this run.
- DRC ran on 238 of the top's 1,190 windows and 36 of the cluster's 143, as
  sign-off draws them.
