Run s: release 1.0, one clean build with the hand-off views
===========================================================

Run s is release 1.0. It is one ``make -j2 signoff NUM_THREADS=8
TOP_THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone, from an empty
build folder on a machine whose cache held no earlier build, with every
stage, both sign-offs, the own checks, the mutant traces, the scan flush,
the four-state run and the hand-off views in the same make.

The make started at 21:04 on 23 December with the clone at 4805149, which
puts the hand-off back into ``make signoff``. The clone was moved forward
twice while the build ran, to the commit that the release names:

- at 23:00, during the top's global routing, to 9bd574c: the hand-off
  sessions read the constraints less their driving cells, the abstract
  check takes a level without a notch, a floorplan document, and the text
  of the top's mutants row in ``signoff/pending``;
- at 23:52, during the top's detailed routing, to 6f831fa: the hand-off
  sessions run side by side, and a test file.

None of the files that these commits change is an input of a stage or of an
own check. The hand-off scripts are read only by the hand-off step, which
began after the own checks, and the pending list was read before the moves
only by the cluster's sign-off, which has no row of the top. Every file that
the run read is therefore 6f831fa's. The whole difference
(``git diff --stat 4805149 6f831fa``)::

    doc/floorplan.rst              |  19 ++++++--
    flow/handoff.tcl               |  17 +++++++
    flow/handoff_flat.tcl          |   3 +-
    flow/handoff_model.tcl         |   5 +-
    flow/handoff_readback.py       |   9 ++--
    mk/handoff.mk                  |  41 ++++++++++------
    signoff/pending                |   2 +-
    tests/test_handoff_readback.py | 108 +++++++++++++++++++++++++++++++++++++++++

No stage input changed since run r (aeecf11): the commits between them touch
documents, run records, the own checks' scripts, the sign-off
configurations' size ratio and the hand-off. The tools repeated run r exactly at the same thread
counts: the route's and the ECO's violation counts pass by pass, the ECO's
log, both layout pictures (byte for byte) and every figure that sign-off
writes to ``runs/signoff.csv`` are run r's, so ``--record`` left the file
unchanged.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Notes
   * - cluster synthesis to detailed placement
     - 21:09
     -
   * - top synthesis to detailed placement
     - 21:17
     - then waits for the cluster's final views
   * - cluster route
     - 21:59
     - 42 min at 8 threads
   * - cluster ECO
     - 22:37
     - with its reroute
   * - cluster final, GDS and views
     - 22:47
     -
   * - cluster sign-off
     - 22:53
     - ``SIGNOFF PASS``
   * - top clock tree
     - 22:52
     - two delay buffers ahead of the top's tree, none at the hub
   * - top global route
     - 23:09
     - no overflow
   * - top route
     - 00:11
     - 58 min at 12 threads, peak 32.4 GB
   * - top ECO
     - 01:19
     - 517 cells added, 49 resized; reroute 58 min at 12 threads, peak 35.3 GB
   * - top trim, patch, retrim, final, GDS
     - 01:31
     -
   * - top sign-off
     - 02:05
     - ``SIGNOFF OPEN`` on the mutants ``tool:`` row alone; the mutants check took 1,768 s
   * - own checks, mutant traces, scan flush, four-state run
     - 02:14
     -
   * - hand-off views and read-back
     - 02:57
     -

The make ended at 02:57, 5 h 53 min after it started, with a largest
resident set of 36,122,604 kB in one process (``/usr/bin/time -v``; the
router's own log gives the top ECO's peak as 35,276 MB), and exited with an error only because
the cluster budget check fails. Run r took 5 h 04 min without the hand-off;
this machine routed the cluster more slowly (the top waited for the
cluster's final views from 21:17 to 22:47).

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
     - 58 min at 12 threads
     - 32.4 GB
   * - top ECO reroute
     - 30,700, 4,317, 3,412, 92, 11, 11, 0
     - 58 min at 12 threads
     - 35.3 GB

Global-route congestion of the top (``global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              860249        270146           31.40%             0 /  0 /  0
    M3             1167528        460895           39.48%             0 /  0 /  0
    M4              894252        190918           21.35%             0 /  0 /  0
    M5              955801        184600           19.31%             0 /  0 /  0
    M6             1162369         99030            8.52%             0 /  0 /  0
    M7             1664452         32412            1.95%             0 /  0 /  0
    Total          6704651       1238001           18.46%             0 /  0 /  0

The global route's own timing estimate was +17.5 ps of setup at SS and
+4.5 ps of hold at FF.

From the ECO's log::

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

The trim closed setup to +3.3 ps at SS.

Sign-off
--------

::

    SIGNOFF PASS cor_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN stibnite_cor (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``lock`` check is not applicable in this clone, which has no lock to
compare; CI compares it. The top's only open item is the mutants ``tool:``
row: 25 of 30 caught, the same five survivors undecided as in every earlier
attempt.

Worst items of each class (``report.json``)::

    cor_cluster output_setup/func/SS 0.026947 ns, g_engine[1].u_engine/u_correlator/held_sums[11]$_DFF_P_/QN to scan_out[0]
    cor_cluster setup/func/SS 0.11922 ns, result_beat[2]$_DFF_P_/QN to ret_data[9]$_SDFF_PN0_/D
    cor_cluster hold/func/FF 0.003506 ns, g_engine[1].u_engine/u_correlator/sums[109]$_DFF_P_/QN to .../sums[111]$_DFF_P_/SI
    cor_cluster output_hold/func/FF 0.037752 ns, ret_data[31]$_SDFF_PN0_/QN to ret_data[31]
    cor_cluster slew/func/SS 0 pins over; worst u_swap_ctrl/_2212_/A 0.2797 ns (at most 0.32)
    cor_cluster port_skew/func/SS/core_clk 0.021783 ns (at most 0.050913)
    cor_cluster clock slew/func/TT 38.091 ps (at most 60)
    stibnite_cor setup/func/SS 0.003268 ns, u_scheduler/job_select[0]$_SDFF_PN0_/QN to u_scheduler/g_search[1].u_search/stage_index[126]$_DFF_P_/D
    stibnite_cor output_setup/func/SS 0.030011 ns, u_scheduler/pick_word[9]$_DFF_P_/QN to scan_out[9]
    stibnite_cor hold/func/FF 0.003893 ns, u_result_collector/g_slot[7].u_slot/beats[76]$_DFF_P_/QN to .../g_slot[23].u_slot/beats[108]$_DFF_P_/SI
    stibnite_cor output_hold/func/FF 0.044091 ns, u_result_collector/u_low/half[14]$_SDFF_PN0_/QN to result_data[14]
    stibnite_cor slew/func/SS 0 pins over; worst u_spine/_3333_/Y 0.3103 ns (at most 0.32)
    stibnite_cor port_skew/func/SS/core_clk 0.034176 ns (at most 0.050913); ring_clk 0.016275 ns (at most 0.5)
    stibnite_cor clock slew/func/TT 35.072 ps (at most 60)

Every figure equals run r's, so the comparison with run q in run r's record
holds for run s unchanged.

.. image:: images/stibnite_cor_routed_s.png
   :width: 45%

.. image:: images/cor_cluster_routed_s.png
   :width: 45%

The pictures are drawn from the final databases, each cluster shown as its
abstract at the top (``make routed_image`` for each level, run in the clone
after the top's GDS, outside the make).

Own checks
----------

The own checks ran with the scripts of the run's commit, in the same make,
and ended at 02:14::

    PASS flat_timing: setup WNS +3.3 ps (func_ss), hold WNS +3.2 ps (shift_ff)
    PASS clock_tree: insertion up to 561.0 ps, skew up to 75.3 ps
    FAIL cluster_budgets: 1298 misses; 112 port groups in 4 sessions; ss window 75.3 ps, latest late 561.0 ps, pins within 1.7 ps, shift within 0.0 ps of func; ff window 74.4 ps, latest late 362.1 ps, pins within 1.8 ps, shift within 0.0 ps of func
    PASS sram_hold: worst SRAM input hold slack +5.2 ps (func_ff, u_sample_buffer/g_sram[1].u_sram.u_ram); clock leads -30.1 to +20.7 ps at SS, -27.1 to +15.5 ps at FF, not judged
    PASS boundary_hold: worst boundary hold slack +13.3 ps (func_ff, u_cluster_1)
    PASS layout_counts: hold buffers 3.41% (cluster), 5.62% (top); SLVT 0.57% flat; cluster utilization 58.5%
    PASS ir_shares: top plus cluster 2.419% of 3.0%
    PASS mutant_traces: 108 of 108 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 6 runs and 3 seeds
    XPROP PASS
    SCAN PASS cor_cluster (172 s)
    SCAN PASS stibnite_cor (368 s)

The cluster budgets fail as in run r, with the same 1,298 misses: every
cluster's register mean lies 14.8 to 16.9 ps before the top's at SS and 23.8
to 25.8 ps before it at FF, the hub registers are clocked 16.1 to 45.8 ps
after the copy's mean at FF, 476 return output bits and 214 scan input bits
leave their windows, and one register of each copy lies 26.8 to 30.4 ps
after its mean (integration notes, Run s against the windows, which counts
every class of miss from a full listing made by the same check outside the
build). The miss stays in ``signoff/pending``. The next fix is in the notes
(Cluster ports, Next fix), and it needs a rebuild of both levels.

The clock arrival table (``make clock-table CLOCK_TABLE_RUN=s``, run in the
clone after the own checks) was regenerated from this run's tables; its
figures are those of run r.

Hand-off views
--------------

``make handoff`` ran last in the make, from 02:14 to 02:57, and wrote
``build/handoff/MANIFEST``::

    commit 6f831fa5e8d53fa48ef9d40b078b384d6ded592b
    file                     view        written by
    stibnite_cor.gds         layout      flow/gds.py (KLayout): the routed top with the cluster's layout in all four copies
    stibnite_cor.lef         abstract    flow/handoff.tcl (OpenROAD write_abstract_lef), obstructions set per layer
    stibnite_cor_ss.lib      ss          flow/handoff.tcl (OpenSTA write_timing_model), func constraints
    stibnite_cor_tt.lib      tt          flow/handoff.tcl (OpenSTA write_timing_model), func constraints
    stibnite_cor_ff.lib      ff          flow/handoff.tcl (OpenSTA write_timing_model), func constraints
    stibnite_cor_func.sdc    func        flow/handoff.tcl (OpenSTA write_sdc) at ss
    stibnite_cor_shift.sdc   shift       flow/handoff.tcl (OpenSTA write_sdc) at ss
    stibnite_cor.v           netlist     flow/handoff_netlist.tcl (OpenROAD write_verilog)
    stibnite_cor.spef        ss tt ff    flow/finish.tcl (OpenROAD extract_parasitics)
    cor_cluster.gds          layout      flow/gds.py (KLayout)
    cor_cluster.lef          abstract    flow/views.tcl (OpenROAD write_abstract_lef) on the placed database
    cor_cluster_ss.lib       ss          flow/views.tcl (OpenSTA write_timing_model), as the top reads it
    cor_cluster_tt.lib       tt          flow/views.tcl (OpenSTA write_timing_model), as the top reads it
    cor_cluster_ff.lib       ff          flow/views.tcl (OpenSTA write_timing_model), as the top reads it
    cor_cluster.v            netlist     flow/handoff_netlist.tcl (OpenROAD write_verilog)
    cor_cluster.spef         ss tt ff    flow/finish.tcl (OpenROAD extract_parasitics)
    readback.rpt             read-back   flow/handoff_readback.py
    
    Each level has one extraction, with the kit's single set of RC rules, and the same SPEF is read for every corner.
    The SRAMs (fakeram_256x64, fakeram_256x128) are empty cells in both GDS: the kit gives only their abstracts.
    The timing models carry no on-chip variation derate; readback.rpt compares them with flat timing.
    The top's SDCs and timing models carry no driving cell on any pin, since the chip drives them with its own cells; sign-off timed the block with a BUFx2_ASAP7_75t_R at every input.
    The cluster's timing views leave only its clock pin undriven, as the top reads them.
    Fill, decap and tap cells are left out of the netlists.

The read-back ended ``PASS hand-off read-back: every view was read``. Both
GDS files, the top's abstract and each corner's model, and both SDC files
read back clean; the SDC files give every one of the 459 ports the writing
session's slack within 0.000 ps. The models against flat timing::

    ss: 1816 figures, 20 within 2.0 ps, 1796 misses; against flat timing without derates the largest difference is 84.02 ps
    tt: 1816 figures, 56 within 2.0 ps, 1760 misses; against flat timing without derates the largest difference is 56.83 ps
    ff: 1816 figures, 125 within 2.0 ps, 1691 misses; against flat timing without derates the largest difference is 41.62 ps
    ff misses, not explained by derate or cluster view: 329, largest 21.66 ps
    ff misses, on-chip variation: the model carries no derate: 496, largest 23.35 ps
    ff misses, path through a cluster: its timing view against its netlist: 366, largest 52.19 ps
    ff misses, the model has one clock-to-output arc, the late one: 500, largest 64.91 ps
    ss misses, not explained by derate or cluster view: 335, largest 31.16 ps
    ss misses, on-chip variation: the model carries no derate: 496, largest 35.51 ps
    ss misses, path through a cluster: its timing view against its netlist: 465, largest 82.89 ps
    ss misses, the model has one clock-to-output arc, the late one: 500, largest 120.24 ps
    tt misses, not explained by derate or cluster view: 340, largest 25.10 ps
    tt misses, on-chip variation: the model carries no derate: 496, largest 27.88 ps
    tt misses, path through a cluster: its timing view against its netlist: 424, largest 66.58 ps
    tt misses, the model has one clock-to-output arc, the late one: 500, largest 85.09 ps

Every miss is listed with its figures in ``readback.rpt``. The one late
clock-to-output arc of each output overstates its earliest change (up to
120.2 ps at SS), the models carry no derate, the paths through a cluster
rest on its timing view, and 329 to 340 misses a corner are explained by
neither (up to 31.2 ps at SS); those were not investigated.

The read-back's own checks were seen to fail on bad inputs: the abstract
check on the cluster's final database before its notch fix (every shape
"in the notch"), the GDS check on the cluster's GDS with the SLVT cell LEF
left out (4 cells neither a LEF macro nor a via), and the report on the
synthetic inputs of ``tests/test_handoff_readback.py``. The top's view
sessions were also tried once on the final database at 01:34, outside the
make, before the make's own hand-off step; that trial's results are not used.

What failed or went unchecked
-----------------------------

- The cluster budgets: 1,298 misses, in ``signoff/pending``.
- The top's mutants stay a ``tool:`` row: 25 of 30 in the run's sign-off
  (1,768 s), and 25 of 30 again with ``--only mutants`` beside the build at
  4805149 (1,353 s), the same five undecided.
- The margin fixes named for the closure rebuild (a job select copy per
  search group, a designed buffer tree for the sample broadcast, the return
  port registers at their pins) were not built.
- The band's extra M8 straps, which the power grid script asks for, are not
  built (floorplan notes, Top, Power grid).
- DRC ran on the windows that sign-off draws, as in run r.
- The clock table leaves out the registers behind the top's reset and scan
  ports.
