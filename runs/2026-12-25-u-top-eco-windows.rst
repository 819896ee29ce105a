Run u: the top's ECO again, with delay buffers at the cluster ports
===================================================================

Run u lays the top out again from its ECO on, on run t's routed database, for
two findings about run t's own checks. The cluster is run t's: none of its
stages ran again, and its sign-off (``SIGNOFF PASS``) is run t's.

- **Flat hold in shift mode** on ``ring_in_data[5]`` and ``ring_in_data[9]``
  (-1.9 ps at FF in run t) came from the flat sessions, not from the layout.
  They read the constraints with ``scan_en`` held at 1 by case analysis, and
  OpenSTA then passes no rising edge through a clock gate, whose clock arc to
  ``GCLK`` carries the condition ``(ENA) + (!ENA * SE)``. The constraints
  choose each clock's port reference, the register nearest its mean arrival,
  while they are read, so in shift they chose it from the ungated registers
  alone: at FF, ``ring_clk``'s mean over 129 of its 737 registers (121.0 ps),
  and the ring inputs counted from ``u_ring_node/snapshot[24]`` at 113.1 ps.
  Sign-off reads the same libraries with that condition taken off, and
  counts them from ``u_ring_node/u_code_fifo.storage[4][15]``, about 30 ps
  later. Both put a BUFx2 on every input; run t's record named the missing
  driver as the cause, which was wrong. The session moved the case analysis
  to the scan flops only after the constraints had been read.
- **The cluster budgets' port misses** come from the top's side of the
  boundary: inputs that arrive before their window opens, and return
  outputs that the hub needs later than the window's earliest launch.
  Sign-off times the top against the cluster's Liberty view and cannot see
  the windows, so nothing in the flow aimed at them.

Changes
-------

- ff39604: the flat sessions read a copy of each sequential library with the
  condition taken off the clock gates' ``GCLK`` arc, and leave the case
  analysis on the ports as the SDC writes it. 6b6e279 adds each clock's
  reference register to the sessions' summary, and two tests: a register
  behind a clock gate in shift is chosen as its clock's reference (the test
  fails on the session before ff39604, with no reference chosen and hold at
  -9 ps), and a library whose gate lacks the condition stops the session.
- 6b6e279 and 9b5d12b: the top's ECO hook (``flow/stibnite_cor_eco.tcl``,
  Cluster port windows) puts a chain of BUFx2 delay buffers on the top's side
  of each cluster pin whose window the top misses, after the ECO's own
  repairs and before its legalization. ``layout_counts`` counts them, and the
  hold patch's buffers, as hold buffers.

The mended sessions on run t's databases (sessions of the committed script
run by hand on run t's build, outside any make)::

    shift_ff: hold WNS -1.87 -> +3.13 ps, 7 -> 0 failing endpoints; reference_ring_clk u_ring_node/u_code_fifo.storage[4][15]$_DFFE_PP_/CLK
    shift_ss: hold WNS -1.15 -> +11.35 ps, 1 -> 0 failing endpoints; reference_ring_clk u_ring_node/u_request_fifo.storage[2][1]$_DFFE_PP_/CLK
    ring_in_data[5] to storage[2][5], shift_ss: +11.4 ps (sign-off, run t: +11.4 ps); to storage[3][5], shift_ff: +5.7 ps
    func_ss, func_ff: unchanged (setup +4.02 ps, hold +3.13 ps)

The ``ring_clk`` references are now the ones sign-off chose in run t at both
corners. ``flat_timing`` passes on run t's databases with the mend. The
cluster budget check on the same sessions counts 1,349 misses, not 1,324:
the scan inputs' early misses in shift (61 at FF, 37 at SS) now equal
func's (69 and 54).

First try
---------

The first try ran the top's ECO at 6b6e279 in a clone whose build folder was
a copy of run t's, from 00:48 to 02:16 on 25 December (``make LEVEL=stibnite_cor
gds NUM_THREADS=8 TOP_THREADS=12``, 1 h 27 min, 37.0 GB at most). Only the
top's ECO and the stages after it ran. The hook put 915 buffers at 237 pins,
each chain heaped at its cluster pin, and timed its rounds on the extraction
that the ECO had opened. After the trim, setup was +4.5 ps at SS and hold
+3.0 ps at FF in the flow's own report.

Sign-off failed its electrical check, and was stopped at 02:58 during its
mutants check, once the cause was read::

    FAIL  electrical   9 of 13 items passed, 442 s
        fail slew/func/SS: 2 pins over; worst budget_hold_53814734/A 0.3655 ns (at most 0.32), budget_hold_55014746/A 0.3407 ns (at most 0.32)

Both pins are first buffers of chains on ``scan_in`` ports, fed straight
from the port's input buffer (``input83``, ``input204``) over the whole
wire up the spine. Every other check that had ended passed, ``slack``
among them; ``size`` stood open. The own checks on that layout (``make
checks``, 02:53 to 03:01)::

    PASS flat_timing: setup WNS +4.5 ps (func_ss), hold WNS +3.0 ps (func_ff)
    PASS clock_tree: insertion up to 557.3 ps, skew up to 69.3 ps
    FAIL cluster_budgets: 625 misses; ...
    PASS sram_hold: worst SRAM input hold slack +3.1 ps (func_ff, u_sample_buffer/g_sram[1].u_sram.u_ram); ...
    PASS boundary_hold: worst boundary hold slack +61.6 ps (func_ff, u_cluster_2)
    PASS layout_counts: hold buffers 3.43% (cluster), 6.95% (top); SLVT 0.60% flat; cluster utilization 58.5%

Of the 625 misses, 68 were new: scan inputs arriving up to 812.7 ps after
the mean at SS, against 730. The hook had let them past its late bound
because it timed its rounds on the extraction that the ECO opened, which
does not describe the nets that the buffers split. The second try
(9b5d12b) spreads each chain along its wire and times every round on
placement estimates.

Second try
----------

The second try is run u. It ran the top's ECO at 9b5d12b in the same clone,
from 03:10 to 04:37 (``make LEVEL=stibnite_cor gds NUM_THREADS=8
TOP_THREADS=12``, 1 h 26 min, 37.2 GB at most). The top's sign-off
(``signoff run signoff/stibnite_cor.toml -j 8 --record``) ran from 04:38,
``make handoff`` beside it, and ``make checks``, ``make scan-sim`` and
``make xprop`` once the sign-off's netlist and extraction were written.
The cluster's stages, views and sign-off are run t's, untouched in the copy.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Notes
   * - top ECO
     - 04:25
     - 1,439 cells added (743 of them the window buffers), 71 resized; reroute of 82,794 nets, violations after each pass 34,901, 4,899, 3,694, 129, 0
   * - top trim, patch, retrim, final, GDS
     - 04:37
     - trim: 13 swaps for slew, 9 for setup, 1 for hold; patch: none
   * - top sign-off
     - 05:12
     - ``SIGNOFF FAIL`` on slew; open on size and mutants
   * - own checks, scan flush, four-state run
     - 05:17
     -
   * - hand-off views and read-back
     - 05:19
     - ``make handoff`` in the clone from 04:37, beside the top's sign-off

From the ECO's log and report::

    eco: cluster port windows, round 0: 731 delay buffers at 317 pins, 727 spread along their wires
    eco: cluster port windows, round 1: 12 delay buffers at 12 pins, 739 spread along their wires
    eco: cluster port windows, round 2: 0 delay buffers at 0 pins, 739 spread along their wires
    eco: 743 delay buffers at cluster ports, see build/stibnite_cor/eco_windows.rpt
    before the eco, on route.spef:
      corner ss: setup wns -81.4 ps hold wns 8.4 ps
      corner ff: setup wns 185.8 ps hold wns -6.3 ps
    after the eco, on eco.spef:
      corner ss: setup wns -5.1 ps hold wns 11.6 ps
      corner ff: setup wns 183.8 ps hold wns 2.4 ps
      slew violations 5, capacitance violations 0, worst clock slew 62.5 ps at SS

After the retrim the flow's report gave setup +3.8 ps at SS, hold +3.2 ps at
FF and two slew violations, at the same two pins that sign-off then failed
(``retrim_drv.rpt``: 333.73 and 323.53 ps). The trim had moved the two
scan inputs' port buffers (``input84``, ``input73``) to SLVT for slew, which
was not enough. The routing and the stages after it were not held up for
those two pins: the fix is in the ECO's spreading, and the ECO takes
1 h 15 min.

Sign-off
--------

::

    SIGNOFF FAIL stibnite_cor (not signed off): 25 passed; failed: electrical; open: mutants, size; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed, 320 s
        fail slew/func/SS: 2 pins over; worst budget_hold_59214788/A 0.3337 ns (at most 0.32), budget_hold_60114797/A 0.3235 ns (at most 0.32)
        fail slew/shift/SS: the same two pins
    OPEN  mutants      1 of 2 items passed, 1735 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  size         1 of 2 items passed, 48 s

The electrical failure is the only one. Both pins are the input of a chain
of one buffer on ``u_cluster_2``'s ``scan_in`` pins (``scan_in[111]`` and
``scan_in[101]`` at the top's ports). ``spread_chain`` places a chain's
buffer k, counted from the pin, at k/n of the way to the far end, so a
chain of one stays at the pin, and its input takes the whole wire up the
spine from the port's input buffer, about 150 um. Placing buffer k at
(k+1)/(n+1) would give every first buffer a share of the wire. That change
is not made in this run; 40 of the 80 scan-input chains have one buffer.

Worst items of each class (``report.json``)::

    stibnite_cor setup/func/SS 0.003839 ns, u_scheduler/job_select[3]$_SDFF_PN0_/QN to u_scheduler/g_search[0].u_search/last_class[88]$_DFF_P_/D
    stibnite_cor output_setup/func/SS 0.052444 ns, u_scheduler/u_post/context_data[80]$_DFFE_PP_/QN to scan_out[13]
    stibnite_cor hold/func/FF 0.003234 ns, u_result_collector/g_slot[16].u_slot/beats[91]$_DFF_P_/QN to u_result_collector/g_slot[1].u_slot/beats[123]$_DFF_P_/SI
    stibnite_cor output_hold/func/FF 0.038864 ns, u_ring_node/ring_out_data[45]$_DFF_P_/QN to ring_out_data[45]
    stibnite_cor electrical slew/func/SS 2 pins over; worst budget_hold_59214788/A 0.3337 ns (at most 0.32), budget_hold_60114797/A 0.3235 ns (at most 0.32)
    stibnite_cor clocks port_skew/func/SS/core_clk 0.025884 ns (at most 0.050913), u_scheduler/g_search[1].u_search/stage_class[7]$_DFF_P_/CLK at 0.4698, mean 0.4957; 0 of 187 port registers over
    stibnite_cor clocks port_skew/func/SS/ring_clk 0.021112 ns (at most 0.5), u_ring_node/ring_out_data[22]$_DFF_P_/CLK at 0.2114, mean 0.2325; 0 of 590 port registers over
    stibnite_cor clock slew/func/TT 45.625 ps (at most 60), u_result_collector/g_slot[18].u_slot

Against run t:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run t
     - Run u
   * - top setup (SS)
     - +4.0 ps
     - +3.8 ps
   * - top hold (FF)
     - +3.1 ps
     - +3.2 ps
   * - top signal slew (SS)
     - 313.4 ps
     - 333.7 ps, two pins over 320
   * - top clock slew (TT)
     - 46.4 ps
     - 45.6 ps
   * - top port skew
     - 26.3 ps
     - 25.9 ps
   * - top cells placed (sign-off's count, buffers aside)
     - 82,906 (61,641)
     - 83,649 (61,641)
   * - top IR drop
     - 2.049%
     - 2.049%
   * - top verdict
     - OPEN: size, mutants
     - FAIL: electrical; OPEN: size, mutants

.. image:: images/stibnite_cor_routed_u.png
   :width: 45%

The picture is drawn from the final database, each cluster shown as its
abstract (``make LEVEL=stibnite_cor routed_image`` in the clone, after the
GDS, outside the make).

Own checks
----------

``make checks`` in the clone (flat sessions from 04:39 to 04:47, the sign-off-reading checks again at 05:17 once its report was written)::

    PASS flat_timing: setup WNS +3.8 ps (func_ss), hold WNS +3.2 ps (func_ff)
    PASS clock_tree: insertion up to 557.6 ps, skew up to 69.6 ps
    FAIL cluster_budgets: 690 misses; 112 port groups in 4 sessions; ss window 69.6 ps, latest late 557.6 ps, pins within 1.2 ps, shift within 0.0 ps of func; ff window 67.9 ps, latest late 356.7 ps, pins within 1.2 ps, shift within 0.0 ps of func
    PASS sram_hold: worst SRAM input hold slack +3.4 ps (func_ff, u_scheduler/u_table.u_ram); clock leads -7.8 to +26.4 ps at SS, -15.5 to +26.0 ps at FF, not judged
    PASS boundary_hold: worst boundary hold slack +63.6 ps (func_ff, u_cluster_2)
    PASS layout_counts: hold buffers 3.43% (cluster), 6.85% (top); SLVT 0.60% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.410% of 3.0%

Flat hold passes in both modes. The ring inputs now count from the
registers that sign-off chooses (``reference_ring_clk`` in the sessions'
summaries), and the worst shift hold at SS is ``ring_in_data[5]`` into
``u_ring_node/u_code_fifo.storage[2][5]`` at +11.8 ps.

The cluster budgets, by class, from a listing of every miss made by the
same check outside the build:

.. list-table::
   :header-rows: 1

   * - Miss
     - Run t (mended sessions)
     - Run u
   * - hub register outside 0 to 10 ps at FF
     - 544
     - 544
   * - cluster register mean outside its range
     - 8
     - 8
   * - the top's register mean over 490 ps at SS
     - 1
     - 1
   * - ``ret_*`` needs the output after 20 ps (func and shift)
     - 468
     - 98
   * - ``scan_in`` before 70 ps
     - 246
     - 0
   * - ``scan_in`` after 730 ps at SS
     - 0
     - 39
   * - ``issue_*``, ``code_valid`` before 70 ps at FF
     - 66
     - 0
   * - ``rst_n`` after 450 ps at SS
     - 4
     - 0
   * - total
     - 1,349
     - 690

The scan flush and the four-state run (``make scan-sim xprop`` in the clone,
04:48 to 05:02)::

    SCAN PASS cor_cluster (68 s)
    SCAN PASS stibnite_cor (307 s)
    XPROP PASS

The mutant traces (``make mutant-traces`` in the clone, 05:17 to 05:22, on
the survivors of run u's sign-off)::

    PASS mutant_traces: 126 of 126 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 7 runs and 3 seeds

Hand-off views
--------------

``make handoff`` ran in the clone from 04:37 to 05:19, beside the top's
sign-off, and ended ``PASS hand-off read-back: every view was read``. Its
manifest names ``commit 9b5d12b..., with uncommitted changes``: the changed
files in the clone were ``runs/signoff.csv``, which ``--record`` rewrote,
and the clock table that ``make clock-table`` wrote, neither of them read
by the hand-off. Both GDS files, the top's abstract and each corner's
model, and both SDC files read back clean; the SDC files give every one of
the 459 ports the writing session's slack within 0.000 ps (func: setup
+3.839 ps, hold +12.130 ps at SS; shift: +829.665 ps and +19.729 ps). The
models against flat timing::

    ss: 1816 figures, 4 within 2.0 ps, 1812 misses; against flat timing without derates the largest difference is 84.92 ps
    tt: 1816 figures, 18 within 2.0 ps, 1798 misses; against flat timing without derates the largest difference is 57.53 ps
    ff: 1816 figures, 84 within 2.0 ps, 1732 misses; against flat timing without derates the largest difference is 42.08 ps
    ss misses, not explained by derate or cluster view: 339, largest 30.50 ps
    ss misses, on-chip variation: the model carries no derate: 564, largest 36.89 ps
    ss misses, path through a cluster: its timing view against its netlist: 409, largest 43.30 ps
    ss misses, the model has one clock-to-output arc, the late one: 500, largest 120.69 ps

The misses within 2 ps fell (ss: 23 in run t, 4 in run u), and more misses
are now classed as on-chip variation (564 against 496 at SS) and fewer as
paths through a cluster (409 against 458). The delay buffers at the
cluster pins lengthen the top's part of those paths, which would shift
them so; that was not checked path by path. The misses not explained by derate or cluster view (329 to 340
a corner) were not investigated.

What failed or went unchecked
-----------------------------

- Sign-off fails on signal slew at two of the ECO's delay buffers (333.7
  and 323.5 ps at SS against 320); the top is not signed off, and no
  pending row covers it. The spreading fix is not made.
- The cluster budgets: 690 misses, in ``signoff/pending``.
- The top's size: 61,641 cells against 45,000, in ``signoff/pending``.
- The top's mutants stay a ``tool:`` row: 25 of 30 in the run's sign-off (1,735 s), the same five undecided.
- The ECO's windows were timed on placement estimates, which left 98
  return-output and 39 scan-input misses that the extraction shows.
- The cluster was not laid out, and its sign-off was not run again; its
  figures are run t's.
- The first try's sign-off was stopped during its mutants check, after its
  electrical failure had been read.
- The mended flat sessions on run t's databases ran by hand, outside any
  make, from the committed script.
- DRC ran on the windows that sign-off draws.
