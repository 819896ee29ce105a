Runs
====

One row for each run that decided something. Timing is at the SS corner with
the SDC's 5% derates and 30 ps setup uncertainty. Up to detailed placement it
has estimated wires and ideal clocks; from run e on, rows name the stage, and
a sign-off row has extracted wires and propagated clocks. Hold is the worst
of SS and FF.

A detailed-routing row (runs l and m) reads the route stage's own report.
That stage extracts nothing, so its report times the routed database with
propagated clocks but without wires, which reads setup high and hold low. In
run n the route report gave +85.4 ps of setup and -25.0 ps of hold where the
ECO's extraction of the same database, before any repair, gave -17.0 ps and
+1.3 ps. The first wired figure of a routed database is therefore the ECO's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `a <2026-12-20-a-first-placement.rst>`_
     - a53e8ac
     - cor_cluster
     - detailed placement
     - +30.6
     - 0
     - not run
     - not run
     - not run
     - 31,671
     - 4,343.5
   * - `a <2026-12-20-a-first-placement.rst>`_
     - a53e8ac
     - stibnite_cor
     - detailed placement
     - -5.4
     - -22.6
     - not run
     - not run
     - not run
     - 100,383
     - 13,961.9
   * - `b <2026-12-20-b-second-placement.rst>`_
     - d09f22c
     - stibnite_cor
     - detailed placement
     - -89.0
     - -282.6
     - not run
     - not run
     - not run
     - 69,971
     - 10,967.7
   * - `c <2026-12-20-b-second-placement.rst>`_
     - 012bf07
     - cor_cluster
     - detailed placement
     - +33.7
     - 0
     - not run
     - not run
     - not run
     - 31,683
     - 4,343.4
   * - `c <2026-12-20-b-second-placement.rst>`_
     - 012bf07
     - stibnite_cor
     - detailed placement
     - -76.2
     - -545.2
     - not run
     - not run
     - not run
     - 88,462
     - 13,510.0
   * - `d <2026-12-20-b-second-placement.rst>`_
     - b97347d
     - stibnite_cor
     - detailed placement
     - -3.4
     - -29.3
     - not run
     - not run
     - not run
     - 69,367
     - 10,919.5
   * - `e <2026-12-20-e-first-routed.rst>`_
     - fd8ae32
     - cor_cluster
     - sign-off on the routed database
     - +3.6
     - 0
     - +6.7
     - 0
     - clean
     - 35,414
     - 4,738.7
   * - `e <2026-12-20-e-first-routed.rst>`_
     - fd8ae32
     - stibnite_cor
     - global route
     - -3.7
     - -10.4
     - +4.1
     - 0
     - not routed
     - 80,471
     - 11,979.8
   * - `f <2026-12-21-f-second-routed.rst>`_
     - f08d623
     - cor_cluster
     - sign-off on the routed database
     - +19.6
     - 0
     - +5.8
     - 0
     - clean
     - 35,675
     - 4,808.3
   * - `f <2026-12-21-f-second-routed.rst>`_
     - 05aa678
     - stibnite_cor
     - partial sign-off on the routed database
     - -12.1
     - -82.2
     - -13.2
     - 0
     - clean (lvs in the partial run, drc in its own)
     - 81,510
     - 12,127.1
   * - `g <2026-12-21-g-eco.rst>`_
     - 7edd69b
     - cor_cluster
     - sign-off after the ECO stage
     - +19.7
     - 0
     - +5.8
     - 0
     - clean
     - 35,683
     - 4,808.9
   * - `g <2026-12-21-g-eco.rst>`_
     - 7edd69b
     - stibnite_cor
     - sign-off after the ECO stage
     - -7.6
     - -38.1
     - -2.2
     - 0
     - clean
     - 81,784
     - 12,147.6
   * - `h <2026-12-21-h-trim.rst>`_
     - a12fe7d
     - stibnite_cor
     - sign-off after the ECO and the trim stage
     - +7.7
     - 0
     - -2.35
     - 0
     - clean
     - 82,809
     - 12,228.2
   * - `i <2026-12-22-i-patch.rst>`_
     - 19bf0c6
     - stibnite_cor
     - sign-off after the ECO, the trim and the hold patch
     - +7.2
     - 0
     - +1.27
     - 0
     - clean
     - 82,811
     - 12,228.3
   * - `j <2026-12-22-j-retrim.rst>`_
     - 5d9b9af
     - stibnite_cor
     - sign-off after the retrim
     - +7.2
     - 0
     - +3.01
     - 0
     - clean
     - 82,811
     - 12,228.3
   * - `k <2026-12-22-k-clean-build.rst>`_
     - 16ce4da
     - cor_cluster
     - clean build, detailed routing (1 short), ECO stopped
     - not run
     - not run
     - not run
     - log not kept
     - 1 short
     - not run
     - not run
   * - `k <2026-12-22-k-clean-build.rst>`_
     - d2c6f50
     - cor_cluster
     - clean build, sign-off after the ECO (FAIL: 5 slew pins)
     - +29.2
     - 0
     - +6.5
     - 0
     - clean
     - 35,657
     - 4,808.7
   * - `l <2026-12-22-l-m-clean-builds.rst>`_
     - c012df4
     - cor_cluster
     - clean build, detailed routing; stopped in the ECO
     - +99.7
     - 0
     - -27.0
     - 0
     - 0 router violations
     - 35,277 (tree stage)
     - not read
   * - `m <2026-12-22-l-m-clean-builds.rst>`_
     - 6768113
     - cor_cluster
     - clean build, detailed routing; stopped in the ECO
     - +85.4
     - 0
     - -25.0
     - 0
     - 0 router violations
     - 36,743 (tree stage)
     - not read
   * - `n <2026-12-22-n-clean-build.rst>`_
     - 0dd5bbe
     - cor_cluster
     - clean build, sign-off after the first ECO (PASS with ``--record``)
     - +24.2
     - 0
     - +5.9
     - 0
     - clean
     - 37,043
     - 4,908.2
   * - `n <2026-12-22-n-clean-build.rst>`_
     - 1c59138
     - cor_cluster
     - second ECO with the routed skew balance, sign-off (PASS)
     - +4.2
     - 0
     - +3.2
     - 0
     - clean
     - 37,303
     - 4,926.2
   * - `o <2026-12-23-o-top-route.rst>`_
     - edd1831
     - stibnite_cor
     - global route on run n's cluster (clock tree rebuilt on its final views)
     - +19.4
     - 0
     - +3.6
     - 0
     - not run
     - 80,375
     - 12,030.7
   * - `o <2026-12-23-o-top-route.rst>`_
     - edd1831
     - stibnite_cor
     - detailed route; the ECO's extraction before its repairs; ECO still routing
     - -18.1
     - -244.8
     - -27.8
     - 0
     - 0 router violations
     - 80,375
     - 12,030.7
   * - `p <2026-12-23-p-clean-build.rst>`_
     - d6e0714
     - cor_cluster
     - clean build, sign-off (PASS, ``--record``)
     - +4.2
     - 0
     - +3.2
     - 0
     - clean
     - 37,303
     - 4,926.2
   * - `p <2026-12-23-p-clean-build.rst>`_
     - d6e0714
     - stibnite_cor
     - clean build, ECO, trim, patch (none), retrim, sign-off (OPEN: size, mutants)
     - +3.6
     - 0
     - +3.3
     - 0
     - clean
     - 80,859
     - 12,062.3
   * - `q <2026-12-23-q-flat-port-hold.rst>`_
     - c38b3c1
     - stibnite_cor
     - from run p's routed database: ECO with hold at the flat mean on the core clock's input ports, trim, patch (none), retrim, sign-off (OPEN: size, mutants); flat timing passes
     - +3.1
     - 0
     - +3.1
     - 0
     - clean
     - 80,882
     - 12,063.9
   * - `r <2026-12-23-r-clean-build.rst>`_
     - aeecf11
     - cor_cluster
     - clean build, ECO with the reference chosen on the extraction, trim, patch, retrim, sign-off (PASS)
     - +26.9
     - 0
     - +3.5
     - 0
     - clean
     - 37,290
     - 4,925.5
   * - `r <2026-12-23-r-clean-build.rst>`_
     - aeecf11
     - stibnite_cor
     - clean build, ECO with the reference chosen on the extraction, trim, patch (none), retrim, sign-off (OPEN: mutants)
     - +3.3
     - 0
     - +3.9
     - 0
     - clean
     - 81,195
     - 12,085.4
   * - `s <2026-12-23-s-release.rst>`_
     - 6f831fa
     - cor_cluster
     - release 1.0: clean build, the same flow as run r, sign-off (PASS); hand-off views in the same make
     - +26.9
     - 0
     - +3.5
     - 0
     - clean
     - 37,290
     - 4,925.5
   * - `s <2026-12-23-s-release.rst>`_
     - 6f831fa
     - stibnite_cor
     - release 1.0: clean build, the same flow as run r, sign-off (OPEN: mutants); hand-off views in the same make
     - +3.3
     - 0
     - +3.9
     - 0
     - clean
     - 81,195
     - 12,085.4
   * - `t <2026-12-24-t-release.rst>`_
     - 14d2e61
     - cor_cluster
     - release 1.1: clean build for the ring node's mend, sign-off (PASS); hand-off views beside the top's sign-off
     - +4.2
     - 0
     - +3.2
     - 0
     - clean
     - 37,303
     - 4,926.2
   * - `t <2026-12-24-t-release.rst>`_
     - 14d2e61
     - stibnite_cor
     - release 1.1: clean build for the ring node's mend, sign-off (OPEN: size, mutants); flat hold -1.9 ps in shift mode
     - +4.0
     - 0
     - +3.1
     - 0
     - clean
     - 82,906
     - 12,216.6
   * - `u <2026-12-25-u-top-eco-windows.rst>`_
     - 9b5d12b
     - stibnite_cor
     - run t's routed top: ECO with delay buffers at the cluster ports' windows, trim, patch (none), retrim, sign-off (FAIL: slew at two of those buffers; OPEN: size, mutants)
     - +3.8
     - 0
     - +3.2
     - 0
     - clean
     - 83,649
     - 12,270.7
   * - `v <2026-12-25-v-top-eco-spread.rst>`_
     - 7bf217a
     - stibnite_cor
     - run t's routed top: ECO again with every window buffer driving a share of its wire and wider margins, trim, patch (none), retrim, sign-off (OPEN: size, mutants)
     - +3.6
     - 0
     - +3.3
     - 0
     - clean
     - 83,698
     - 12,274.3
