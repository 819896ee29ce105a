Run i: hold patch at the top
============================

Run h's top went through the new patch stage, and then through fill, GDS
and the whole sign-off again. The ECO and the trim were not run again: the
patch starts from run h's trim database. The cluster stays at run g; its
patch finds no endpoint and passes its trim database through, so its final
database, GDS and views were not made again. The patch, fill and GDS stages
were run with the Makefile's recipe lines by hand, at eight threads.

What changed
------------

- **Patch stage** (``flow/patch.tcl``, Makefile stage ``patch`` between the
  trim and fill; commit 19bf0c6). It reads the trim's database with the
  ECO's extraction, read for each corner before the constraints, and lists
  the endpoints under 3 ps of hold margin at either corner. Each one whose
  setup slack is at least 50 ps gets a ``BUFx2_ASAP7_75t_R``, the ECO's hold
  buffer, ahead of the capturing pin and beside it. The stage repeats this
  up to three rounds. Only the new buffers move in legalization. Incremental
  global routing gives the changed nets guides and keeps the others', and
  every signal net is then routed again on its guides. The stage fails on
  more than 40 such endpoints, on any routing violation and on any net
  without wires. With no endpoint, it writes the trim's database unchanged.
  The endpoint guard was seen to fail on a bad input: given run h's ECO
  database in place of the trim's, in a scratch folder, the stage stopped
  with ``patch: 75 hold endpoints under 3 ps, more than a patch should
  mend``.
- **Shared procedures** (``flow/routed.tcl``, commit bd443c7). The ECO, the
  trim and the patch now share the session opening, the summary, the
  legalization, the wire clearing, the extraction and the routing guard.
  The trim rerun on run h's ECO database in a scratch folder wrote the same
  report and the same swaps, and the cluster's patch wrote the same report.
- **Trim report** (commit 16ce4da). The trim stage's report line
  ``setup wns -1291.5 ps`` (run h) came from the timer's incremental worst
  slack. A probe on run h's ECO database read -1291.5 ps after the swaps
  and +7.7 ps once timing was found again in full, with the same swaps. The
  trim now does that before it writes its reports. Run h's trim database was
  not made again, so its report still has the old line.

First try
---------

The first try kept the wires of every net but the three changed ones. The
detailed router's first pass still swept the whole block and ended with 412
violations: 136 M1 and 267 M2 metal spacing, 6 shorts and 1 cut spacing. The
second pass left 406, the same M1 and M2 spacing, and the run was stopped.
The ECO had met the same behaviour in an earlier trial, so the patch now
routes every signal net again on its guides, as the ECO does.

The patch
---------

On run h's trim database, the patch found one endpoint under the margin,
``u_scheduler/g_search[0].u_search/stage_class[66]/SI``, at -3.95 ps (FF,
on eco.spef), with +310.7 ps of setup slack at SS. Its report::

    patch: 2 hold buffers (BUFx2_ASAP7_75t_R), 3 nets changed, 84354 nets routed again, routing violations 0
    before the patch, on eco.spef:
      corner ss: setup wns 7.7 ps hold wns 7.3 ps
      corner ff: setup wns 175.8 ps hold wns -3.9 ps
    after the patch, on patch.spef:
      corner ss: setup wns 7.2 ps hold wns 11.4 ps
      corner ff: setup wns 177.8 ps hold wns 1.3 ps
    buffers (name, endpoint, hold slack before, estimate after):
      patch_hold_013973 .../stage_class[66]$_DFF_P_/SI -3.95 -8.49
      patch_hold_113974 .../stage_class[66]$_DFF_P_/SI -8.49 3.34

The first buffer's estimate was worse than the slack before it. The net that
it splits loses its extracted wire in the timer, so the timer saw the input
buffer's long wire as gone. The second round then added a second buffer. On
the patch's own extraction, the endpoint has +28.2 ps at FF. The input
buffer's long wire now loads the first patch buffer, which takes 46.2 ps::

    scan_in[18] (in)                         287.49
    hold7174/Y (BUFx2_ASAP7_75t_R)           299.39
    input116/Y (BUFx2_ASAP7_75t_R)           320.71
    patch_hold_013973/Y (BUFx2_ASAP7_75t_R)  366.89
    patch_hold_113974/Y (BUFx2_ASAP7_75t_R)  379.28
    .../stage_class[66]$_DFF_P_/SI           379.34   data arrival
    clock at the register 336.06, uncertainty 8.00, hold 7.06 -> required 351.11, slack +28.23

The worst hold at FF is now +1.27 ps, on a scan path inside the result
collector (``g_slot[19].u_slot/beats[110]`` to
``g_slot[12].u_slot/beats[46]/SI``, through the ECO's hold buffer
``hold5347``). On eco.spef, every endpoint but the patched one read at least
+3.0 ps at FF, so the new routing of every net moved this one by at least
1.7 ps.

Detailed routing of 84,354 nets went 28,437, 4,308, 3,515, 100, 20, 14, 14
and 0 violations. It took 1 h 12 min of the router's wall time, in a stage
of 1 h 19 min with a 33.9 GB peak. The final stage's own extraction, with
both corners loaded, read setup +7.2 ps and hold +12.7 ps at SS, and setup
+178.4 ps and hold +1.3 ps at FF. So the ``slack`` row was taken out of
signoff/pending before the sign-off run.

.. image:: images/stibnite_cor_routed_i.png
   :width: 45%

The picture is the top's final DEF (cell outlines, M4 and up). Global
routing inside the patch was incremental and wrote no congestion report.
The top's congestion map is run f's global route, in run f's record.

Top sign-off
------------

``signoff run signoff/stibnite_cor.toml -j 8 --record``, the whole run, on
the top's final database and GDS of this run, with the cluster's run g GDS
and views. It took 30 minutes, beside the release run's cluster routing.
Its verdict line, with the items of its log and report.json that changed or
stay open, shortened::

    SIGNOFF OPEN stibnite_cor (not signed off): 27 passed; open: mutants, size; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack       36 of 36 items passed
                      setup/func/SS 0.007193 ns, u_scheduler/job_select[5]$_SDFF_PN0_/QN to
                      u_scheduler/g_search[1].u_search/last_class[85]$_DFF_P_/D
                      hold/func/FF and hold/shift/FF 0.00127 ns, u_result_collector/g_slot[19].u_slot/beats[110]$_DFF_P_/QN
                      to u_result_collector/g_slot[12].u_slot/beats[46]$_DFF_P_/SI
    PASS  electrical  0 pins over at every corner; worst slew u_spine/_3354_/Y 0.3134 ns at SS
    PASS  clocks      port skew 0.020729 ns (core_clk, SS); clock slew 45.454 ps at TT
    PASS  ir          VDD 2.0383 %, VSS 1.8477 % (at most 2.4)
    PASS  drc         the deck ran on 238 of the die's 1190 windows; 154763 markers in 19 stock-block rules not judged
    OPEN  size        61738 cells (at most 45000), buffers and ties aside
    OPEN  mutants     all: 25 of 30 caught (83%); control: 19 of 20
    figures: setup_slack_ns=0.007193 hold_slack_ns=0.00127 power_mw=179.79 cell_area_um2=12228 wire_length_um=7.2637e+05

- Hold is met at every corner in both modes, where run h missed by 2.35 ps
  at FF. The worst is +1.27 ps at FF and +12.7 ps at SS.
- Setup is +7.2 ps at SS (run h: +7.7 ps), on the scheduler's search from
  ``job_select``.
- Slew, capacitance, clock slew, port skew (20.7 ps), clock skew (60.0 ps,
  sign-off's ``clock_skew_ns``), IR drop, parasitics, routing, LVS, DRC,
  gatesim, equiv, rtl and coverage pass. Power is 179.8 mW.
- The ``size`` and ``mutants`` rows stay in signoff/pending. A separate
  ``signoff run --only mutants`` at the start of this session (out folder
  ``stibnite_cor_mutants_i``) again caught 25 of 30 and proved none of the
  survivors equivalent, so the ``tool:`` row stays. ``make mutant-traces``
  on this run's mutant netlists::

      PASS mutant_traces: 108 of 108 traces of mutants 7, 10, 14, 19, 26, 103 equal the unmutated design's over 6 runs and 3 seeds

Own checks
----------

``make checks -j 4``, on the top's sign-off folder of run i and the
cluster's of run g::

    PASS flat_timing: setup WNS +7.2 ps (func_ss), hold WNS +1.3 ps (func_ff)
    PASS clock_tree: insertion up to 599.1 ps, skew up to 93.3 ps
    FAIL cluster_budgets: 1350 misses; 112 port groups in 4 sessions; cluster pins spread ss 4.1 ps, ff 3.9 ps
    FAIL sram_hold: 49 misses; worst SRAM input hold slack +4.7 ps (func_ff, u_code_feeder/g_memory[2].u_sram.u_ram)
    PASS boundary_hold: worst boundary hold slack +15.8 ps (func_ff, u_cluster_0)
    PASS layout_counts: hold buffers 4.53% (cluster), 6.06% (top); SLVT 0.70% flat; cluster utilization 57.7%
    PASS ir_shares: top plus cluster 2.378% of 3.0%

- Flat hold (+1.3 ps) now agrees with sign-off's (+1.27 ps) on the same
  kind of path. Both now bind on a register-to-register path, so the two
  checks' different port references no longer decide it.
- ``cluster_budgets`` and ``sram_hold`` stay open, with run i's figures in
  signoff/pending. The scheduler's table SRAM clock pin is 16.0 ps behind
  its interface registers at SS (run h: 14.6 ps).
- ``make scan-sim``: 136 of 136 top chains flushed through the routed
  netlists (234 s), and 20 of 20 cluster chains (52 s). ``make xprop`` passed, with
  1,409 core cycles checked.

What was not run
----------------

- The cluster's ECO, trim, patch, fill, views and GDS were not made again.
  Its patch, run by hand on run g's trim database, found no endpoint.
- This run's ECO and trim are run h's. The patch, final and GDS stages were
  run by hand with the Makefile's recipe lines, not by ``make``.
- A clean ``make signoff`` from an empty build folder started in this
  session, at commit 4976baf for the stages up to the cluster's global route
  and at commit 16ce4da from the cluster's detailed route on. It had not
  reached the top when this record was written, and its figures are not
  used here.
