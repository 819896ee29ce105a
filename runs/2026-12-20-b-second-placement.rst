Runs b and c: the reworked scheduler, placed twice
===================================================

Commits d09f22c (run b) and 012bf07 (run c), ``make flow NUM_THREADS=8``.
Run b takes the reworked scheduler (started requests ranked first, state
kept inverted) and bounds the test inputs to 5 ns; run c adds the signal
layer limits and places the top with gain buffering again.

.. image:: images/stibnite_cor_placed_c.png
   :width: 45%

.. image:: images/cor_cluster_placed_c.png
   :width: 45%

Sizes
-----

The scheduler went from 58,689 to 45,905 cells in the flow's synthesis,
and the top from 80,439 to 67,954 (62,381 without buffers), still over the
45,000 that a synthesized netlist may hold. The cluster is unchanged at
32,274::

    level stibnite_cor, stage synth
    cells 67954 (flops 14925, scan flops 0, clock gates 86, buffers 5573), taps 0, macros 13

Timing
------

With plain buffering (run b) the top kept 7,597 buffers instead of 29,921,
but the core units' reset, one register in the spine driving about 10,000
flops up to the band, missed by 89 ps::

    run b: cells 69971 (... buffers 7597) ... utilization 78.7%
    setup wns -89.0 ps, tns -282.6 ps
      -89.0 15      u_spine/unit_rst_n$_DFF_P_/QN                                u_code_feeder/g_memory[0].u_sram.enable$_SDFF_PN0_/D

Gain buffering (run c) closes the reset tree, and the worst path moves to
another signal that crosses from the hub to the band in one cycle, the
spine's hold on the code feeder while a first context is written::

    run c: cells 88462 (flops 0, scan flops 14925, clock gates 86, buffers 26088), taps 7171, macros 13
    core 99936.0 um2, cells and macros 81226.9 um2, utilization 81.3%
    setup wns -76.2 ps, tns -545.2 ps
      -76.2 15      u_spine/feeder_hold$_SDFF_PN0_/QN                            u_code_feeder/g_memory[0].u_sram.address[2]$_DFF_P_/D
       -5.9 31      u_scheduler/g_search[0].u_search/stage_class[70]$_DFF_P_/QN  u_scheduler/u_pick/spare_key[42]$_DFFE_PP_/D

Every other path is within 6 ps. The cluster placed at +33.7 ps with 54.5%
utilization; its register-to-register paths keep +161.6 ps.

Both levels pass the floorplan and scan check on their placed databases
(``scripts/check_floorplan.py``): the cluster at 54.1% before legalization
with 179 ports on the east edge, the lowest 28.7 um below the north-east
corner, 20 chains of 221 to 222 flops; the top with 56 chains of 245 to 268
flops on both clocks and nothing in the notch.

Diagnosis and next fix
----------------------

Both failing signals are single registers at the hub whose loads sit in the
band about 150 um away, with logic behind them at the far end. Buffering
only moves the miss from one to the other. The fix is in the RTL: each top
unit takes its reset through a register of its own (one cycle later, with
the clusters' reset pipeline lengthened to match), and the code feeder
decides its own hold from a registered copy of the context window, so that
no control crosses the die in the same cycle as logic. The top's placement
at 81% of the core also leaves no room for the clock tree and routing; the
smaller scheduler and the die size are to be settled together.

Not run: clock trees, global routing, hold, sign-off beyond the early
checks.

Run d: each unit registers its reset
------------------------------------

Commit b97347d. The hub sends the core units' reset one stage early, and
each top unit registers it next to its loads, which keeps the reset edges at
the pins where they were (all six testbench runs pass with their edge-exact
checks). The top is placed with plain buffering again. The reset and the
feeder hold both close, and the worst paths are the scheduler's search
within 3.4 ps, inside the milestone's 50 ps::

    level stibnite_cor, stage detail_place
    cells 69367 (flops 0, scan flops 14930, clock gates 86, buffers 7625), taps 7171, macros 13
    core 99936.0 um2, cells and macros 78636.4 um2, utilization 78.7%
    setup wns -3.4 ps, tns -29.3 ps
       -3.4 20      u_scheduler/job_select[3]$_SDFF_PN0_/QN                      u_scheduler/g_search[0].u_search/stage_class[53]$_DFF_P_/D
       -1.9 6       u_scheduler/pick_word[9]$_DFF_P_/QN                          scan_out[9]

.. image:: images/stibnite_cor_placed_d.png
   :width: 45%

The floorplan and scan check passes on the placed top. The feeder hold was
not changed: it met timing in runs b and d with plain buffering, but it is
still a control that crosses from the hub to the band in one cycle, and the
clock tree may expose it again.

.. list-table:: Before and after, top level
   :header-rows: 1

   * - Run
     - Cells
     - Buffers
     - WNS (ps)
     - Worst path
   * - a
     - 100,383
     - 29,921
     - -5.4
     - allocation pointer to the search
   * - b
     - 69,971
     - 7,597
     - -89.0
     - reset from the spine to the band
   * - c
     - 88,462
     - 26,088
     - -76.2
     - feeder hold from the spine to the band
   * - d
     - 69,367
     - 7,625
     - -3.4
     - scheduler search
