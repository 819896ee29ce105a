Run n: the cluster's clean build to sign-off, and the routed skew
=================================================================

The machine was replaced again, so the clean build started from an empty
build folder in a fresh clone at 0dd5bbe (the flow of 6768113, the
clock-tree change) with ``make -j2 signoff NUM_THREADS=8``, alone on the
machine. The cluster ran from synthesis to the end of its sign-off in about three hours:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - 36,743 cells, 55 clock gates, utilization 58.6%, setup +10.2 ps
   * - global route
     - setup +1.3 ps, hold +4.4 ps (FF), no overflow
   * - detailed route
     - 0 violations, 54 min, 13.4 GB
   * - ECO
     - 0 violations; setup +7.3 ps (SS), hold +5.9 ps (FF) on its extraction
   * - trim, patch, retrim
     - no swap, no patch endpoint

Global-route congestion (``global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              274156        117598           42.89%             0 /  0 /  0
    M3              374021        140026           37.44%             0 /  0 /  0
    M4              286903         74245           25.88%             0 /  0 /  0
    M5              269939         25777            9.55%             0 /  0 /  0
    Total          1205019        357646           29.68%             0 /  0 /  0

The first sign-off
------------------

The Makefile's sign-off of the cluster ended::

    FAIL  record       13 of 15 items passed, 0 s
            fail cell_area_um2: 4908.2, recorded as 4808.9 (within 96.2)
            fail synth_cells: 34517, recorded as 31960 (within 639)
    SIGNOFF FAIL cor_cluster (not signed off): 26 passed; failed: record

Every design check passed. ``runs/signoff.csv`` still held run g's
figures, and the clock-tree change keeps about 1,500 enable multiplexers
that synthesis used to fold into nested clock gates. A second run with
``--record`` (folder ``cor_cluster_record``) wrote the new figures and ended
``SIGNOFF PASS cor_cluster: 26 passed``.

The clock tree at sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless named)
     - Run g (nested gates)
     - Run n (6768113)
   * - mean register clock arrival (``clock_latency_ns``)
     - 407 ps
     - 340.3 ps
   * - final views' latency, SS / FF / TT
     - 352.1 / 213.2 / 264.0 ps
     - 283.9 / 173.4 / 213.9 ps
   * - register skew (``clock_skew_ns``)
     - 49 ps
     - 77.7 ps
   * - setup / hold (FF)
     - +19.7 / +5.8 ps
     - +24.2 / +5.9 ps

The change took 68 ps off the cluster's latency, but its registers now
spread over 77.7 ps. A probe of the final database (extracted wires, SS)
put them between 341.4 and 422.9 ps around a median of 363.2 ps. Of the 481
register leaves, 236 sit behind a buffer that the tree stage's skew trim
added, and 63 of the 72 leaves more than 12 ps late are among them, for
example::

    375.3 ps  clock_trim_net_2212425   8 registers
    391.7 ps  clock_trim_net_432247    8 registers
    411.9 ps  clock_trim_net_1252329   6 registers (u_swap_ctrl/g_read[3])

The trim works on placement estimates, which put each leaf's wire on M5.
On the routed leaves its buffers overshoot. The 44 leaves more than 12 ps
early are mostly untrimmed leaves below the energy and squarer gates
(341.6 to 351.1 ps).

The routed skew balance
-----------------------

The ECO now balances the register leaves on the route's extraction before
its repairs (commit 1c59138, ``flow/cor_cluster_eco.tcl``). A leaf later
than the median by more than half a buffer's delay (10 ps) loses its trim
buffer, and a leaf as early gets a BUFx4 ahead of its registers. SRAM leaves
keep their advance. The change is read only by the ECO, so the second ECO
started from the same routed database::

    eco: registers 318.1 to 393.8 ps at SS, median 338.4
    eco: 88 trim buffers dropped from late leaves, 62 buffers put ahead of early leaves
    eco: 351 cells added, 0 resized (0 upsizing steps for slew), 87 removed, 1 clock leaves split,
         0 early leaves delayed, 150 leaves balanced, 780 nets changed

The hold repair that follows added 288 buffers (4 in the first ECO). The
ECO's own figures read the leaves' changed nets without wires, which is why
the spread above differs from the final database's.

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO (0dd5bbe)
     - Second ECO (1c59138)
   * - registers at SS, final extraction (probe)
     - 341.4 to 422.9 ps, median 363.2
     - 341.2 to 387.6 ps, median 362.4
   * - ECO: setup (SS) / hold (FF)
     - +7.3 / +5.9 ps
     - +15.8 / +0.2 ps
   * - trim
     - no swap
     - 3 swaps for hold; hold +3.2 ps (FF)
   * - patch
     - no endpoint
     - no endpoint
   * - final views' latency, SS / FF / TT
     - 283.9 / 173.4 / 213.9 ps
     - 281.9 / 172.4 / 212.5 ps
   * - final cells (with fill), buffers
     - 81,405, 4,374
     - 81,684, 4,634

Register by register against the first ECO's final database, a BUFx4 put
ahead of a leaf added 30.8 ps on average (25.1 to 38.0, 487 registers), and
a dropped trim buffer took off 24.9 ps (908 registers); the 3,128 registers
whose leaf did not change moved by 0.7 ps. The 20 ps that the balance
assumes for a buffer is thus too small, so some leaves crossed the median:
the registers below the NCO window gates, which were late behind trim
buffers, are now the earliest (341 to 375 ps), and those below engine 1's
energy gate, which were early, are among the latest (376 to 387 ps). The
balance has not been run again with a measured buffer delay.

Sign-off after the second ECO
-----------------------------

``signoff run signoff/cor_cluster.toml -j 8 --record`` at 1c59138 (which
also holds the extended ``e1`` bench run) ended::

    PASS  slack        36 of 36 items passed, 112 s
    PASS  clocks       10 of 10 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 890 s
    SIGNOFF PASS cor_cluster: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First ECO (0dd5bbe)
     - Second ECO (1c59138)
   * - setup (SS) / hold (FF)
     - +24.2 / +5.9 ps
     - +4.2 / +3.2 ps
   * - clock latency / register skew
     - 340.3 / 77.7 ps
     - 338.6 / 44.3 ps
   * - port skew
     - 41.9 ps
     - 23.8 ps
   * - clock slew
     - 35.7 ps
     - 37.4 ps
   * - cell area, utilization
     - 4,908.2 um2, 58.8%
     - 4,926.2 um2, 59.0%
   * - IR drop, power
     - 0.414%, 25.6 mW
     - 0.361%, 25.6 mW
   * - mutants caught, all / control
     - 86.7% / 75%
     - 93.3% / 75%
   * - bench time (RTL)
     - 37.6 s
     - 36.1 s

The setup margin fell from +24.2 to +4.2 ps. The final stage's own report
puts the worst paths on the result return port (``ret_data[3]`` at +8.4 ps,
``ret_data[26]`` at +9.5 ps), output paths whose budget counts from the
mean clock arrival, so a leaf that moves later costs them directly. We did
not read sign-off's worst path itself. The extended ``e1`` run catches survivors 10 and 22
of the earlier draw. Survivors 1 and 19 change nothing at the ports by the
reasoning in the testbench notes' ``e1`` row's commit (f82613d): mutant 1's
wrong word-2 energy is overwritten by the next load step before any read,
and mutant 19's stepping of a missed context produces no code request, no
energy and no write-back. Control survivors 93, 101, 102, 104 and 108 were
not worked on; 93 is observable and needs an E1 pass whose late tap starts
in the first four chips of a word on an epoch 1 to 3 mod 4.

Not run in this session: the top's clock tree and everything after it, so
neither ``make checks`` nor the top's sign-off has seen this cluster. The
layout picture is ``runs/images/cor_cluster_routed_n.png``.
