Run t: release 1.1, the ring node's mend laid out
=================================================

Run t is release 1.1. It lays out both levels again for one RTL change, the
ring node's status snapshot (commit 29cc3fa): after a ring reset alone the
first ``STATUS`` and ``EPOCH`` reads served after the release returned 0,
because the snapshot's handshake and copy were cleared by the ring reset as
well as by the core reset. They are now cleared by the core reset alone.
The new bench run ``ring_reset`` fails on the ring node before the mend
(the reads at the 3rd to 6th ring edges after the release return 0) and
passes on it. The same run carries the sizes restored to twice the
requirements' estimates, with sign-off's own ratio of 1.5, under which the
top is over its bar and stands in the pending list.

Run t is one ``make -j2 signoff NUM_THREADS=8 TOP_THREADS=12
SIGNOFF_FLAGS=--record`` in a fresh clone, from an empty build folder on a
machine whose cache held no earlier build. The make started at 17:37 on 24
December with the clone at 14c822e. At 17:51, during the top's placement,
the clone was moved to 14d2e61, which adds the ``ring_reset`` run to the
bench (``tb/stibnite_cor_tb.sv``, ``mk/bench.mk``, the bench's run list in
``designs/stibnite_cor.json``) and changes three documents. None of these
files is an input of a layout stage, and the bench was first read by the
cluster's sign-off after the move, so every file that the run read is
14d2e61's.

The cluster's synthesis, floorplan, power grid and scan stages were made
from 17:33 to 17:35 by a first make of the cluster alone with the clone at
a697c6e, which was stopped during the cluster's global placement so that the
whole build could run as one make once the mend was committed. No input of
those stages differs between a697c6e and 14c822e, so the make kept them.

The cluster did not repeat run s, although no input of its stages changed
and the thread count is the same. It ends with setup +4.2 ps at the
``ret_data`` outputs where run s had +26.9 ps, and 4,926.2 um2 of cells
against 4,925.5. This machine is not the one that made runs r and s. The
cause was not looked for. The top's netlist differs from run s's through the
mend (67,274 cells at synthesis against 67,359).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Notes
   * - cluster synthesis to detailed placement
     - 17:40
     -
   * - top synthesis to detailed placement
     - 17:48
     - then waits for the cluster's final views
   * - cluster route
     - 18:27
     - 39 min at 8 threads
   * - cluster ECO
     - 19:12
     - with its reroute
   * - cluster final, GDS and views
     - 19:19
     -
   * - cluster sign-off
     - 19:32
     - ``SIGNOFF PASS``
   * - top clock tree
     - 19:32
     -
   * - top global route
     - 19:51
     - no overflow
   * - top route
     - 21:01
     - 65 min at 12 threads, peak 33.4 GB
   * - top ECO
     - 22:11
     - 696 cells added, 71 resized; reroute 62 min at 12 threads, peak 37.0 GB
   * - top trim, patch, retrim, final, GDS
     - 22:25
     -
   * - top sign-off
     - 23:03
     - ``SIGNOFF OPEN`` on size and mutants, both in the pending list; the mutants check took 2,119 s
   * - own checks, mutant traces, scan flush, four-state run
     - 23:27
     - see below
   * - hand-off views and read-back
     - 23:09
     - ``make handoff`` in the clone from 22:25, beside the top's sign-off; see below

The make's own hand-off step did not run. ``make handoff`` was started in
the clone at 22:25, once the top's GDS was written, to run beside the top's
sign-off; the hand-off reads only the final databases, the GDS and the
cluster's views. Its read-back was still running when the own checks were
under way, and the make's hand-off step would have written the same files,
so the make's recipe shell was stopped at 23:08, after it had started the
own checks and before it started the hand-off. The own checks ran on to
their end in the same sub-make. The make therefore ended with an error
(``Killed``), which is recorded here and not taken as a result.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Passes (violations after each)
     - Time
     - Peak memory
   * - top route
     - 34,432, 4,517, 3,361, 165, 3, 0
     - 65 min at 12 threads
     - 33.4 GB
   * - top ECO reroute
     - 34,219, 4,704, 3,595, 110, 6, 0
     - 62 min at 12 threads
     - 37.0 GB
   * - cluster ECO reroute
     - 11,860, 2,110, 1,590, 105, 12, 10, 10, 2, 2, 0
     - 45 min with the ECO, at 8 threads
     -

Global-route congestion of the top (``global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              860099        272982           31.74%             0 /  0 /  0
    M3             1167528        463935           39.74%             0 /  0 /  0
    M4              894252        193740           21.67%             0 /  0 /  0
    M5              955801        185660           19.42%             0 /  0 /  0
    M6             1162369        101810            8.76%             0 /  0 /  0
    M7             1664452         32983            1.98%             0 /  0 /  0

The global route's own timing estimate was +18.2 ps of setup at SS and
+4.4 ps of hold at FF.

From the ECO's log and report::

    eco: core_clk mean at ss: 494.5 ps over the top's 14193 registers, 480.3 ps flat over 31837
    eco: core_clk mean at ff: 308.5 ps over the top's 14193 registers, 292.3 ps flat over 31837
    eco: 151 core_clk input ports repaired for hold 16.2 ps before the budget's reference u_spine/g_return[0].u_return/beat_data[22]$_DFF_P_/CLK
    eco: 696 cells added, 71 resized (7 upsizing steps for slew), 2 removed, 0 clock leaves split, 0 early leaves delayed, 0 leaves balanced, 1370 nets changed
    before the eco, on route.spef:
      corner ss: setup wns -81.4 ps hold wns 8.4 ps
      corner ff: setup wns 185.8 ps hold wns -6.3 ps
    after the eco, on eco.spef:
      corner ss: setup wns -7.7 ps hold wns 11.3 ps
      corner ff: setup wns 183.5 ps hold wns 1.9 ps

Before the ECO, setup at SS was short by 81.4 ps and pins of the spine's
broadcast nets were over the 320 ps slew limit (up to 378.0 ps at
``u_spine/code_valid[2]``, ``eco_before_drv.rpt``). Which paths made up the
setup miss was not read. After the ECO's repairs and reroute, six paths
from the scheduler's ``job_select`` into the searches were short by up to
7.7 ps (``eco.rpt``), and the trim closed setup to +4.0 ps at SS.

Sign-off
--------

::

    SIGNOFF PASS cor_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN stibnite_cor (not signed off): 26 passed; open: mutants, size; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``lock`` check is not applicable in this clone, which has no lock to
compare; CI compares it. Both open items of the top stand in the pending
list:

- ``size``: 61,641 cells (at most 45,000), buffers and ties aside; 30,000
  planned. The cluster's size check passes with 32,660 cells against 69,000.
- ``mutants``: 25 of 30 caught, with the same five survivors undecided as in
  every earlier attempt (7, 10, 14, 19 and 26); control 19 of 20.

The bench ran all seven runs, ``ring_reset`` among them, on the RTL and on
both netlists of the top (``gatesim``, four starting states each).

Worst items of each class (``report.json``)::

    cor_cluster output_setup/func/SS 0.004191 ns, ret_data[3]$_SDFF_PN0_/QN to ret_data[3]
    cor_cluster setup/func/SS 0.10733 ns, result_beat[2]$_DFF_P_/QN to ret_data[9]$_SDFF_PN0_/D
    cor_cluster hold/func/FF 0.003227 ns, g_engine[0].u_engine/energy[28]$_DFFE_PP_/QN to g_engine[0].u_engine/retired_energy[28]$_DFFE_PP_/D
    cor_cluster output_hold/func/FF 0.039235 ns, ret_data[31]$_SDFF_PN0_/QN to ret_data[31]
    cor_cluster slew/func/SS 0 pins over; worst u_swap_ctrl/_2224_/A 0.2753 ns (at most 0.32)
    cor_cluster port_skew/func/SS/core_clk 0.023775 ns (at most 0.050913)
    cor_cluster clock slew/func/TT 37.363 ps (at most 60)
    stibnite_cor setup/func/SS 0.004023 ns, u_scheduler/job_select[2]$_SDFF_PN0_/QN to u_scheduler/g_search[0].u_search/stage_class[9]$_DFF_P_/D
    stibnite_cor output_setup/func/SS 0.048038 ns, u_scheduler/u_post/context_data[80]$_DFFE_PP_/QN to scan_out[13]
    stibnite_cor hold/func/FF 0.003131 ns, u_result_collector/lane_word[95]$_DFF_P_/QN to u_result_collector/g_slot[5].u_slot/beat_out[24]$_DFF_P_/SI
    stibnite_cor output_hold/func/FF 0.038948 ns, u_ring_node/ring_out_data[45]$_DFF_P_/QN to ring_out_data[45]
    stibnite_cor slew/func/SS 0 pins over; worst u_spine/_3328_/Y 0.3134 ns (at most 0.32)
    stibnite_cor port_skew/func/SS/core_clk 0.026304 ns (at most 0.050913); ring_clk 0.021191 ns (at most 0.5)
    stibnite_cor clock slew/func/TT 46.383 ps (at most 60)

Against run s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s
     - Run t
   * - cluster setup (SS)
     - +26.9 ps
     - +4.2 ps
   * - cluster hold (FF)
     - +3.5 ps
     - +3.2 ps
   * - top setup (SS)
     - +3.3 ps
     - +4.0 ps
   * - top hold (FF)
     - +3.9 ps
     - +3.1 ps
   * - top signal slew (SS)
     - 310.3 ps
     - 313.4 ps
   * - top clock slew (TT)
     - 35.1 ps
     - 46.4 ps
   * - top port skew
     - 34.2 ps
     - 26.3 ps
   * - top cells by sign-off
     - 61,738
     - 61,641
   * - top IR drop
     - 2.049%
     - 2.049%
   * - top verdict
     - OPEN: mutants (size judged against a raised ceiling)
     - OPEN: mutants, size

.. image:: images/stibnite_cor_routed_t.png
   :width: 45%

.. image:: images/cor_cluster_routed_t.png
   :width: 45%

The pictures are drawn from the final databases, each cluster shown as its
abstract at the top (``make routed_image`` for each level, run in the clone
after the top's GDS, outside the make).

Own checks
----------

The make's own checks ran their four flat sessions from 23:03 to 23:08:37
and printed their verdicts only when the sub-make ended, at 23:27, after
the scan flush, the four-state run and the mutant traces. ``make checks``
was also run in the clone at 23:12, on the same flat sessions, before those
verdicts appeared, and gave the same lines::

    FAIL flat_timing: 2 misses; setup WNS +4.0 ps (func_ss), hold WNS -1.9 ps (shift_ff)
    PASS clock_tree: insertion up to 556.5 ps, skew up to 71.1 ps
    FAIL cluster_budgets: 1324 misses; 112 port groups in 4 sessions; ss window 71.1 ps, latest late 556.5 ps, pins within 1.7 ps, shift within 0.0 ps of func; ff window 70.7 ps, latest late 357.8 ps, pins within 1.7 ps, shift within 0.0 ps of func
    PASS sram_hold: worst SRAM input hold slack +4.8 ps (func_ff, u_scheduler/u_table.u_ram); clock leads -8.8 to +26.4 ps at SS, -16.5 to +27.7 ps at FF, not judged
    PASS boundary_hold: worst boundary hold slack +30.0 ps (func_ff, u_cluster_0)
    PASS layout_counts: hold buffers 3.43% (cluster), 6.44% (top); SLVT 0.60% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.410% of 3.0%

Flat hold fails in shift mode on two ring inputs into the ring node's code
FIFO (``flat_timing.rpt``)::

    worst hold paths, shift_ff
    slack ps  startpoint       endpoint
        -1.9  ring_in_data[5]  u_ring_node/u_code_fifo.storage[3][5]$_DFFE_PP_/D
        -1.8  ring_in_data[5]  u_ring_node/u_code_fifo.storage[4][5]$_DFFE_PP_/D
        -1.7  ring_in_data[5]  u_ring_node/u_code_fifo.storage[7][5]$_DFFE_PP_/D
        -1.6  ring_in_data[5]  u_ring_node/u_code_fifo.storage[2][5]$_DFFE_PP_/D
        -1.5  ring_in_data[5]  u_ring_node/u_code_fifo.storage[6][5]$_DFFE_PP_/D
        -0.8  ring_in_data[5]  u_ring_node/u_code_fifo.storage[0][5]$_DFFE_PP_/D
        -0.2  ring_in_data[9]  u_ring_node/u_code_fifo.storage[1][9]$_DFFE_PP_/D
    worst hold paths, shift_ss
        -1.1  ring_in_data[5]  u_ring_node/u_code_fifo.storage[2][5]$_DFFE_PP_/D

The ring inputs have a minimum input delay of 0 ps against ``ring_clk``.
Sign-off times the same paths with a BUFx2 driving every input and passes
them (``hold/shift/SS`` +11.4 ps on ``ring_in_data[5]`` to
``storage[2][5]``); the flat sessions read the constraints with no driving
cell. (Run u found this cause wrong: both read the same BUFx2. The flat
sessions chose the ring inputs' reference register while the shift mode's
case analysis left every gated register without a clock, about 30 ps
earlier than sign-off's; see run u's record.) In run s the flat hold was +3.2 ps. The miss was found after the
layout and the routed top was not repaired: the fix is hold delay on the
ring inputs at the top's ECO, judged against the flat sessions, which
needs a new top layout. The miss stands in ``signoff/pending``.

The cluster budgets fail with 1,324 misses (run s: 1,298). The misses were
not counted by class in this run; the integration notes count run s's. The
miss stays in ``signoff/pending``.

The scan flush, the four-state run and the mutant traces, in the same
sub-make::

    SCAN PASS cor_cluster (162 s)
    SCAN PASS stibnite_cor (451 s)
    XPROP PASS
    PASS mutant_traces: 126 of 126 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 7 runs and 3 seeds

The make took 5 h 47 min (``/usr/bin/time -v``), with a largest resident
set of 37,925,692 kB, and exited with status 2: its recipe shell was
stopped at 23:08, and the checks step fails on flat timing and the cluster
budgets.

Hand-off views
--------------

``make handoff`` ran in the clone from 22:25 to 23:09, beside the top's
sign-off, and ended ``PASS hand-off read-back: every view was read``. Its
manifest names ``commit 14d2e61..., with uncommitted changes``: the only
change is ``runs/signoff.csv``, which ``--record`` had rewritten. Both GDS
files, the top's abstract and each corner's model, and both SDC files read
back clean; the SDC files give every one of the 459 ports the writing
session's slack within 0.000 ps. The models against flat timing::

    ss: 1816 figures, 23 within 2.0 ps, 1793 misses; against flat timing without derates the largest difference is 84.48 ps
    tt: 1816 figures, 57 within 2.0 ps, 1759 misses; against flat timing without derates the largest difference is 57.57 ps
    ff: 1816 figures, 122 within 2.0 ps, 1694 misses; against flat timing without derates the largest difference is 42.04 ps
    ss misses, not explained by derate or cluster view: 339, largest 30.53 ps
    ss misses, on-chip variation: the model carries no derate: 496, largest 35.75 ps
    ss misses, path through a cluster: its timing view against its netlist: 458, largest 85.27 ps
    ss misses, the model has one clock-to-output arc, the late one: 500, largest 120.19 ps

The causes are those of run s. The misses not explained by derate or
cluster view (326 to 340 a corner) were not investigated.

What failed or went unchecked
-----------------------------

- The top's size: 61,641 cells against 45,000, in ``signoff/pending``.
- Flat hold in shift mode on ``ring_in_data[5]`` and ``ring_in_data[9]``:
  -1.9 ps at FF, not repaired, in ``signoff/pending``.
- The cluster budgets: 1,324 misses, in ``signoff/pending``.
- The top's mutants stay a ``tool:`` row: 25 of 30 in the run's sign-off
  (2,119 s), the same five undecided.
- The cluster did not repeat run s with unchanged inputs; the cause was not
  looked for.
- The make's hand-off step was stopped, and the hand-off ran beside the
  top's sign-off instead.
- The margin fixes named for the closure rebuild were not built, and the
  band's extra M8 straps are not built.
- DRC ran on the windows that sign-off draws (238 of the top's 1,190).
- The clock arrival table and the integration notes' figures are still run
  s's.
