Run v: the top's ECO again, each window buffer driving a share of its wire
==========================================================================

Run v lays the top out again from its ECO on, on run t's routed database,
to mend run u's sign-off failure. The cluster is run t's: none of its
stages ran again, and its sign-off (``SIGNOFF PASS``) is run t's.

In run u sign-off failed on signal slew at SS at two delay buffers of the
ECO's cluster port windows (333.7 and 323.5 ps against 320). Each was the
only buffer of its chain, on a ``scan_in`` pin of ``u_cluster_2``, and
``spread_chain`` placed a chain's buffer k, counted from 0 at the pin, at
k/n of the way to the far end, so a chain of one stayed at the pin and its
input took the whole wire from the port's input buffer, about 150 um. Run
u's flat check also found the windows' estimates optimistic: scan inputs
up to 42.9 ps past their latest bound at SS, and return outputs needed up
to 10.5 ps past their earliest bound at FF.

Changes
-------

- 7bf217a (``flow/stibnite_cor_eco.tcl``, Cluster port windows): buffer k
  of a chain of n, counted from 1 at the pin, sits k/(n+1) of the way to
  the far end, so the driver and every buffer take an equal share of the
  wire. The late margin at SS goes from 15 to 60 ps and the output margin
  from 10 to 25 ps, the gaps that run u's flat check found. The hook alone,
  run by hand in a scratch session on run t's retrimmed database before
  the run, put 791 buffers in 65 s.
- a81e2df: the documents cite each other by title, not by file name. No
  build input changed.

The run
-------

The run used the clone of run u at 7bf217a, whose build folder holds run
t's build with run u's top stages from the ECO on: ``make
LEVEL=stibnite_cor gds NUM_THREADS=8 TOP_THREADS=12`` from 05:55 to 07:13
on 25 December (1 h 18 min). Only the top's ECO and the stages after it
ran. The top's sign-off (``signoff run signoff/stibnite_cor.toml -j 8
--record``) and ``make handoff`` ran beside each other from 07:14; ``make
checks`` once the sign-off's netlist and extraction were written, ``make
scan-sim xprop`` after it, and ``make checks`` again once the sign-off's
report existed, for ``ir_shares``.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Notes
   * - top ECO
     - 07:01
     - 1,488 cells added (792 of them the window buffers), 71 resized, 2 removed; reroute of 82,830 nets, violations after each pass 34,897, 4,963, 3,552, 166, 4, 3, 0
   * - top trim, patch, retrim, final, GDS
     - 07:13
     - trim: 10 swaps for slew, 5 for setup, 3 for hold; patch: none; retrim: none
   * - top sign-off
     - 07:45
     - ``SIGNOFF OPEN``: size and mutants
   * - own checks, scan flush, four-state run
     - 07:50
     - ``make checks`` from 07:20 to 07:23, the scan flush and four-state run from 07:23 to 07:36, ``make checks`` again at 07:50
   * - hand-off views and read-back
     - 07:51
     - ``make handoff`` from 07:14, beside the top's sign-off
   * - mutant traces
     - 07:53
     - ``make mutant-traces`` on the survivors of this sign-off

From the ECO's log and report::

    eco: cluster port windows, round 0: 769 delay buffers at 281 pins, 761 spread along their wires
    eco: cluster port windows, round 1: 23 delay buffers at 23 pins, 784 spread along their wires
    eco: cluster port windows, round 2: 0 delay buffers at 0 pins, 784 spread along their wires
    eco: 792 delay buffers at cluster ports, see build/stibnite_cor/eco_windows.rpt
    before the eco, on route.spef:
      corner ss: setup wns -81.4 ps hold wns 8.4 ps
      corner ff: setup wns 185.8 ps hold wns -6.3 ps
    after the eco, on eco.spef:
      corner ss: setup wns -13.1 ps hold wns 11.3 ps
      corner ff: setup wns 182.5 ps hold wns 2.9 ps
      slew violations 1, capacitance violations 0, worst clock slew 62.4 ps at SS

The one slew violation after the ECO (``u_spine/_3325_/Y``, 326.9 ps) was
mended by the trim's swaps; the retrim's report gives setup +3.6 ps at SS,
hold +3.3 ps at FF and no slew violation. The final stage's own report
gives hold -0.0 ps at FF, as its report did in run t (+1.6 ps there,
against sign-off's +3.1): it is not sign-off's timing, which follows.

``eco_windows.rpt`` lists 40 scan inputs of ``u_cluster_2`` and
``u_cluster_3`` with no buffer and "room 0": their late arrival at SS
already lay within 60 ps of the 730 ps bound on the estimates, so the
wider late margin left them short of 70 ps at FF.

Sign-off
--------

::

    SIGNOFF OPEN stibnite_cor (not signed off): 26 passed; open: mutants, size; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  electrical   13 of 13 items passed, 294 s
    OPEN  mutants      1 of 2 items passed, 1652 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  size         1 of 2 items passed, 34 s
        fail cells: 61641 cells (at most 45000), buffers and ties aside; 30000 planned

Both open items are the pending rows of run t and run u. Worst items of
each class (``report.json``)::

    stibnite_cor setup/func/SS 0.003645 ns, u_scheduler/job_select[0]$_SDFF_PN0_/QN to u_scheduler/g_search[0].u_search/stage_class[52]$_DFF_P_/D
    stibnite_cor output_setup/func/SS 0.05866 ns, u_scheduler/u_post/context_data[80]$_DFFE_PP_/QN to scan_out[13]
    stibnite_cor hold/func/FF 0.003267 ns, u_result_collector/g_slot[16].u_slot/beats[163]$_DFF_P_/QN to u_result_collector/g_slot[17].u_slot/beats[163]$_DFF_P_/SI
    stibnite_cor output_hold/func/FF 0.038836 ns, u_ring_node/ring_out_data[45]$_DFF_P_/QN to ring_out_data[45]
    stibnite_cor electrical slew/func/SS 0 pins over; worst u_spine/_3321_/Y 0.3094 ns (at most 0.32)
    stibnite_cor clocks port_skew/func/SS/core_clk 0.026087 ns (at most 0.050913), u_scheduler/g_search[1].u_search/stage_class[7]$_DFF_P_/CLK at 0.47, mean 0.496; 0 of 187 port registers over
    stibnite_cor clocks port_skew/func/SS/ring_clk 0.021343 ns (at most 0.5), u_ring_node/ring_out_data[22]$_DFF_P_/CLK at 0.2114, mean 0.2328; 0 of 590 port registers over
    stibnite_cor clocks slew/func/TT 45.711 ps (at most 60), u_result_collector/g_slot[18].u_slot/beats[32]$_DFF_P_/CLK; 0 of 14930 pins over
    stibnite_cor ir drop/VDD 2.0491 % (at most 2.4), 14.3 mV at u_cluster_1 (265.296, 55.104)
    drc: the deck ran on 238 of the die's 1190 windows; 155189 markers lie in 19 rules that stock blocks break too, and are not judged

Against run t and run u:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run t
     - Run u
     - Run v
   * - top setup (SS)
     - +4.0 ps
     - +3.8 ps
     - +3.6 ps
   * - top hold (FF)
     - +3.1 ps
     - +3.2 ps
     - +3.3 ps
   * - top signal slew (SS)
     - 313.4 ps
     - 333.7 ps, two pins over 320
     - 309.4 ps
   * - top clock slew (TT)
     - 46.4 ps
     - 45.6 ps
     - 45.7 ps
   * - top port skew
     - 26.3 ps
     - 25.9 ps
     - 26.1 ps
   * - top cells placed (sign-off's count, buffers aside)
     - 82,906 (61,641)
     - 83,649 (61,641)
     - 83,698 (61,641)
   * - top IR drop
     - 2.049%
     - 2.049%
     - 2.049%
   * - top verdict
     - OPEN: size, mutants
     - FAIL: electrical; OPEN: size, mutants
     - OPEN: size, mutants

.. image:: images/stibnite_cor_routed_v.png
   :width: 45%

The picture is drawn from the final database, each cluster shown as its
abstract (``make LEVEL=stibnite_cor routed_image NUM_THREADS=8
TOP_THREADS=12`` in the clone, after the hand-off, outside the make of the
run).

Own checks
----------

``make checks`` in the clone (flat sessions from 07:20 to 07:23, the
sign-off-reading check again at 07:50 once its report was written)::

    PASS flat_timing: setup WNS +3.6 ps (func_ss), hold WNS +3.2 ps (func_ff)
    PASS clock_tree: insertion up to 555.6 ps, skew up to 67.9 ps
    FAIL cluster_budgets: 657 misses; 112 port groups in 4 sessions; ss window 67.2 ps, latest late 555.6 ps, pins within 0.4 ps, shift within 0.0 ps of func; ff window 67.9 ps, latest late 357.1 ps, pins within 0.5 ps, shift within 0.0 ps of func
    PASS sram_hold: worst SRAM input hold slack +4.4 ps (func_ff, u_scheduler/u_table.u_ram); clock leads -8.9 to +26.3 ps at SS, -16.4 to +27.1 ps at FF, not judged
    PASS boundary_hold: worst boundary hold slack +38.0 ps (func_ff, u_cluster_2)
    PASS layout_counts: hold buffers 3.43% (cluster), 6.88% (top); SLVT 0.60% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.410% of 3.0%

Flat timing by session (``flat_timing.rpt``)::

    session   setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    func_ff           -          -        -      +3.2      +0.0        0
    func_ss        +3.6       +0.0        0     +11.2      +0.0        0
    shift_ff          -          -        -      +3.2      +0.0        0
    shift_ss     +763.5       +0.0        0     +11.2      +0.0        0

The worst shift hold at SS is ``ring_in_data[5]`` into
``u_ring_node/u_code_fifo.storage[2][5]`` at +11.2 ps, the path that run
t's flat check failed.

The cluster budgets, by class, from a listing of every miss made by the
same check outside the build:

.. list-table::
   :header-rows: 1

   * - Miss
     - Run u
     - Run v
   * - hub register outside 0 to 10 ps at FF (15.8 to 38.7 ps in run v)
     - 544
     - 544
   * - cluster register mean outside its range (-23.1 to -22.5 ps at SS, -29.1 to -28.4 ps at FF)
     - 8
     - 8
   * - the top's register mean over 490 ps at SS (496.0 ps in run v)
     - 1
     - 1
   * - ``ret_*`` needs the output after 20 ps (func and shift)
     - 98
     - 0
   * - ``scan_in`` after 730 ps at SS
     - 39
     - 0
   * - ``scan_in`` before 70 ps at FF (41.0 to 69.2 ps, func and shift)
     - 0
     - 60
   * - ``scan_in`` before 70 ps at SS (53.0 to 69.5 ps, func and shift)
     - 0
     - 40
   * - ``rst_n`` after 450 ps at SS (465.9 and 468.9 ps, ``u_cluster_1`` and ``u_cluster_3``, func and shift)
     - 0
     - 4
   * - total
     - 690
     - 657

The 100 early scan inputs are the 20 scan inputs of each of ``u_cluster_2``
and ``u_cluster_3`` that got no buffer (see above), counted at both
corners and in both modes where they miss. The two late ``rst_n`` pins got
no buffer in either run; their arrival moved with the new placement and
routing of the reset's own tree, which the hook does not judge when an
input needs no buffer.

The scan flush and the four-state run (``make scan-sim xprop`` in the
clone, 07:23 to 07:36)::

    SCAN PASS cor_cluster (64 s)
    SCAN PASS stibnite_cor (287 s)
    XPROP PASS

The mutant traces (``make mutant-traces`` in the clone, 07:50 to 07:53, on
the survivors of run v's sign-off)::

    PASS mutant_traces: 126 of 126 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 7 runs and 3 seeds

Hand-off views
--------------

``make handoff`` ran in the clone from 07:14 to 07:51, beside the top's
sign-off, and ended ``PASS hand-off read-back: every view was read``. Its
manifest names ``commit 7bf217a..., with uncommitted changes``: the changed
file in the clone was ``runs/signoff.csv``, which ``--record`` rewrote, and
which the hand-off does not read. The SDC files give every one of the 459
ports the writing session's slack within 0.000 ps (func: setup +3.645 ps,
hold +11.794 ps at SS; shift: +830.561 ps and +19.812 ps). The models
against flat timing::

    ss: 1816 figures, 16 within 2.0 ps, 1800 misses; against flat timing without derates the largest difference is 84.61 ps
    tt: 1816 figures, 37 within 2.0 ps, 1779 misses; against flat timing without derates the largest difference is 57.44 ps
    ff: 1816 figures, 106 within 2.0 ps, 1710 misses; against flat timing without derates the largest difference is 42.04 ps
    ss misses, not explained by derate or cluster view: 339, largest 30.51 ps
    ss misses, on-chip variation: the model carries no derate: 557, largest 35.83 ps
    ss misses, path through a cluster: its timing view against its netlist: 404, largest 84.51 ps
    ss misses, the model has one clock-to-output arc, the late one: 500, largest 120.44 ps

The misses not explained by derate or cluster view (328 to 340 a corner)
were not investigated.

What failed or went unchecked
-----------------------------

- The top is not signed off: size (61,641 cells against 45,000) and the
  mutants ``tool:`` row stand open, both in ``signoff/pending``.
- The cluster budgets: 657 misses, in ``signoff/pending``. The ECO's
  margins trade the scan inputs' late misses at SS for early ones at FF:
  their window is narrower than the spread between their early and late
  arrivals through the top.
- The top's mutants: 25 of 30 in the run's sign-off (1,652 s), the same
  five undecided.
- The cluster was not laid out, and its sign-off was not run again; its
  figures are run t's.
- The hook's trial on run t's retrimmed database ran by hand, outside any
  make, from the committed script.
- DRC ran on the windows that sign-off draws.
- A first start of ``make routed_image`` in the clone, at 08:06, omitted
  the thread counts, so its stage hashes differed and it began the
  synthesis of both levels again; it was stopped within a minute, before
  any database was written. The hash files were written again by the
  make's own rules with the run's thread counts, their dates set back, and
  the synthesis logs, netlists and ABC constraints that it had begun to
  write were copied back from run t's build, from which the clone's build
  was made and whose synthesis run v did not repeat. Every figure above
  was taken before that start, except the picture, which reads only the
  final DEF and the abstracts.
