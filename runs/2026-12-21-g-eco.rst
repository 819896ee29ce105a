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
