Run j: the trim again after the patch
=====================================

Run i's patch routed every signal net of the top again, and its worst hold
at FF fell to +1.27 ps in sign-off, under the flow's 3 ps margin. The new
retrim stage runs the trim once more on the patch's database and extraction.
Run i's top database went through the retrim, fill, GDS and the whole
sign-off again. The ECO, the trim and the patch are run h's and run i's, not
made again. The cluster stays at run g: its patch and retrim, run by hand on
run g's trim database, change nothing, so its final database, GDS and views
were not made again. The retrim, fill and GDS stages were run with the
Makefile's recipe lines by hand, at eight threads.

What changed
------------

- **Retrim stage** (``flow/retrim.tcl``, Makefile stage ``retrim`` between
  the patch and fill; commit 5d9b9af). It sources ``flow/trim.tcl`` with the
  patch's database and extraction as its source. The final stage now opens
  the retrim's database. A patch that finds no endpoint now copies the
  ECO's extraction as its own, since its database is the trim's. That branch
  is the only change to the patch, and run i's top patch took the other one.

The retrim
----------

On run i's patch database and extraction (2 min)::

    retrim: 0 swaps for slew, 0 for setup, 9 for hold, on patch.spef
    before the trim:
      corner ss: setup wns 7.2 ps hold wns 11.1 ps
      corner ff: setup wns 177.2 ps hold wns 1.3 ps
    after the trim:
      corner ss: setup wns 7.2 ps hold wns 11.1 ps
      corner ff: setup wns 177.2 ps hold wns 3.0 ps

The nine swaps move registers from LVT to RVT: the launching registers of
the worst hold paths, six of them in the result collector's slots. The stage
report's setup line now reads +7.2 ps, the same as its path table, since the
trim finds timing again in full before its reports (commit 16ce4da). On the
cluster the retrim swapped nothing (setup +19.1 ps, hold +5.8 ps at FF).

The final stage's own extraction, with both corners loaded, read setup
+7.2 ps and hold +12.8 ps at SS, and setup +178.4 ps and hold +3.0 ps at
FF.

.. image:: images/stibnite_cor_routed_j.png
   :width: 45%

The picture is the top's final DEF (cell outlines, M4 and up). The routes
are run i's, so the congestion is as in run i.

Top sign-off
------------

``signoff run signoff/stibnite_cor.toml -j 8 --record``, the whole run, on
this run's final database and GDS, with the cluster's run g GDS and views.
It took 30 minutes, beside the clean build's cluster routing. Its verdict
line, with the items of its log and report.json that changed, shortened::

    SIGNOFF OPEN stibnite_cor (not signed off): 27 passed; open: mutants, size; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack       36 of 36 items passed
                      setup/func/SS 0.007193 ns, u_scheduler/job_select[5]$_SDFF_PN0_/QN to
                      u_scheduler/g_search[1].u_search/last_class[85]$_DFF_P_/D
                      hold/func/FF 0.00301 ns, u_result_collector/g_slot[11].u_slot/beats[187]$_DFF_P_/QN to
                      u_result_collector/g_slot[3].u_slot/beats[187]$_DFF_P_/SI
                      hold/func/SS 0.011144 ns, scan_in[44] to u_spine/issue_data_stage[27]$_DFF_P_/SI
    OPEN  size        61738 cells (at most 45000), buffers and ties aside
    OPEN  mutants     all: 25 of 30 caught (83%); control: 19 of 20
    figures: setup_slack_ns=0.007193 hold_slack_ns=0.00301 power_mw=179.79 cell_area_um2=12228 wire_length_um=7.2637e+05

- Hold is +3.0 ps at FF (run i: +1.27 ps), +7.7 ps at TT and +11.1 ps at
  SS, in both modes. Setup stays at +7.2 ps.
- Electrical (worst slew 313.4 ps at SS), clocks (port skew 20.7 ps, clock
  slew 45.5 ps, sign-off's clock_skew_ns 60.0 ps), IR drop (2.04% VDD,
  1.85% VSS), DRC (the same 238 windows), LVS, routing, gatesim, equiv, rtl
  and coverage pass, as in run i. Power is 179.8 mW.
- ``size`` and ``mutants`` stay on their pending rows. Mutants caught the
  same 25 of 30.

Own checks
----------

``make checks -j 4``, on the top's sign-off folder of run j and the
cluster's of run g::

    PASS flat_timing: setup WNS +7.2 ps (func_ss), hold WNS +3.0 ps (func_ff)
    PASS clock_tree: insertion up to 599.1 ps, skew up to 93.3 ps
    FAIL cluster_budgets: 1350 misses; 112 port groups in 4 sessions; cluster pins spread ss 4.1 ps, ff 3.9 ps
    FAIL sram_hold: 49 misses; worst SRAM input hold slack +4.7 ps (func_ff, u_code_feeder/g_memory[2].u_sram.u_ram)
    PASS boundary_hold: worst boundary hold slack +15.8 ps (func_ff, u_cluster_0)
    PASS layout_counts: hold buffers 4.53% (cluster), 6.06% (top); SLVT 0.70% flat; cluster utilization 57.7%
    PASS ir_shares: top plus cluster 2.378% of 3.0%

- The same two checks fail as in run i, with the same figures, which
  signoff/pending carries.
- ``make mutant-traces``: 108 of 108 traces equal. ``make scan-sim``: 20 of
  20 cluster chains (55 s) and 136 of 136 top chains (247 s) flushed
  through the routed netlists. ``make xprop`` passed.

What was not run
----------------

- The top's ECO, trim and patch were not made again for this run; the
  retrim, fill and GDS stages were run by hand, not by ``make``.
- The cluster's final database, GDS and views are run g's.
- The clean ``make signoff`` started in this session had not reached the
  top when this record was written, and its figures are not used here.
