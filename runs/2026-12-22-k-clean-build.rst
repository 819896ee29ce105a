Run k: the clean build
======================

Run k is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone with an empty
build folder, the first build of both levels from the sources through the
Makefile alone. It ran in steps over two sessions, with ``git pull`` between
them, so each stage ran at the commit named below. A stage reruns only when
the content of its inputs changes, so the stages that did not rerun are the
same as a build at the last commit would make.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Commit
   * - cor_cluster
     - synthesis to the clock tree
     - 4976baf
   * - cor_cluster
     - global and detailed routing
     - d2c6f50
   * - cor_cluster
     - ECO to views
     - 6bddd22
   * - stibnite_cor
     - synthesis to detailed placement
     - da5bd31

The top's clock tree needs the cluster's final views, so the top stopped
at detailed placement in this session.

The short at a bank pin
-----------------------

The first routing of the cluster (commit 16ce4da) ended its 64 passes with
one violation, and the ECO, which routes every net again, ended with the
same one and stopped the build::

    violation type: Short
        srcs: inst:u_bank_2.u_ram net:net2438
        bbox = (78.0540, 31.6320) - (78.0830, 31.6560) on Layer M4

``net2438`` joins the hold buffer ``hold2438`` to ``wd_in[36]`` of bank 2.
The bank's LEF gives that pin a 24 x 24 nm M4 square at x = 0 to 0.024 on
its west edge and obstructs M1 to M4 over the whole bank, but not M5. The
wire went from the pin 18 nm east to x = 78.060, up a V4 to the M5 track
there, over the bank, and north on M5. The via's M4 landing is the short.
Its global route guide was M5 in the routing cell from x = 77.52 to 78.09,
which lies across the bank's edge (78.030). Fourteen M5 guides of that
global route lay over a bank, eight of them on nets to bank pins. In run f,
the same pin was reached on M3 and M4 from one cell further west, and
routed clean. No other wire lay within 0.25 um of the pin, and the router's
pin access gave every bank pin a planar access point, so the via was the
router's own choice along its guide.

Two fixes were tried:

- A V4 obstruction over each bank from its pin column inward, during the
  ECO's detailed routing only (commit ad8832f). The router went through it:
  the ECO ended with the same short and a ``Cut Short`` against the
  obstruction, and stopped the build again.
- An M5 obstruction in a strip 1.2 um to each side of every SRAM pin edge,
  and as far past its corners, during global and detailed routing, removed
  before each database is written (``flow/keepout.tcl``, commit d2c6f50). On
  this build's clock-tree database, the global route stage with it gave no
  M5 guide over a bank, no overflow, and setup +12.0 ps and hold +7.7 ps at
  its estimate (before: +9.6 ps and +2.3 ps). The global route stage of the
  top accepts it too (a trial on this build's placed top).

Detailed routing with the keepout ended with no violation, after 45 min 49 s
of router time (13.4 GB peak). The ECO then routed all 35,964 signal nets
again with no violation.

The slew misses
---------------

The first ECO at d2c6f50 added 6 cells, resized 2 and split one clock leaf.
Its report::

    before the eco, on route.spef:
      corner ss: setup wns 13.5 ps hold wns 13.4 ps
      corner ff: setup wns 122.9 ps hold wns 5.2 ps
      slew violations 29, capacitance violations 0, worst clock slew 159.8 ps at SS
    after the eco, on eco.spef:
      corner ss: setup wns 14.4 ps hold wns 12.8 ps
      corner ff: setup wns 119.3 ps hold wns 6.5 ps
      slew violations 6, capacitance violations 0, worst clock slew 69.9 ps at SS

The trim, the patch and the retrim changed nothing (no hold endpoint under
3 ps, no swap). The cluster's sign-off on that layout ended::

    SIGNOFF FAIL cor_cluster (not signed off): 26 passed; failed: electrical
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst g_engine[0].u_engine/u_nco/_3143_/B 0.3243 ns (at most 0.32)

The five pins share one net. Its driver, ``place1607``, is a
``BUFx2_ASAP7_75t_SL`` at (67.4, 32.7) um that drives two loads beside it
and five at (96 to 97, 63) um. The repair had left it, and the trim could
not help, since the buffer was already SLVT. The ECO now upsizes each
buffer or inverter whose net still has a pin over 288 ps on the route's
extraction (the limit less the ECO's 10% margin), one size at a time while
the worst slew on its net falls (commit 6bddd22). On this layout's retrim
database, the step found six nets over 288 ps, made four steps
(``place1607`` became ``BUFx4_ASAP7_75t_SL``) and left no slew violation.

The rest of that first cluster sign-off passed: setup +29.2 ps and hold
+6.5 ps (FF), clock latency 411 ps, port skew 16.8 ps, clock slew 48.8 ps,
IR drop 0.34%, DRC on 36 of 143 windows, LVS, coverage 100% and 99.6%,
mutants 86.7% and 75.0%, and power 25.5 mW.

Top
---

The top's stages from synthesis to detailed placement ran at da5bd31 beside
the cluster's first ECO. Detailed placement: 69,367 cells, utilization
78.7%, setup -3.4 ps with placement estimates and ideal clocks.

The second ECO and the end of run k
-----------------------------------

The cluster's ECO ran again at 6bddd22 on the same routed database. Its
upsizing step found eight nets over 288 ps and made seven steps; the stage
reported 6 cells added, 4 resized and 21 nets changed, and routed 35,960
nets again with no violation. On its own extraction (eco.spef): setup
+16.6 ps and hold +9.5 ps at SS, setup +121.3 ps and hold +6.4 ps at FF,
one slew violation left, worst clock slew 71.8 ps at SS. The patch found
no endpoint and the retrim made no swap.

The cluster's second sign-off on that layout had passed its electrical
check (13 of 13 items), slack and clocks when the machine that ran it was
replaced, with the build folder. Its verdict was not seen, and no layout
picture of run k was kept. The top did not pass its clock tree. The clean
build starts again as run l.
