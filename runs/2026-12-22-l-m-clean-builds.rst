Runs l and m: two clean builds, neither finished
================================================

The machine that held run k's build folder was replaced, so the clean build
started again from empty build folders, in fresh clones, with
``make -j2 signoff NUM_THREADS=8``:

* run l at c012df4, the flow of run k;
* run m at 6768113, with the clock-tree change of doc/floorplan.rst (no
  clock gate below one of the RTL's gates, and the skew trim moving only a
  leaf net's own pins).

Both ran side by side on 15 cores, which slowed each one's detailed routing.
The session ended with both clusters in their ECO stage; no sign-off ran and
no layout picture was made. The top of each build reached detailed placement.

Cluster figures, from each stage's own report (SS; hold is the worse of SS
and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run l (c012df4)
     - Run m (6768113)
   * - cells after the clock tree
     - 35,277, 106 clock gates
     - 36,743, 55 clock gates
   * - utilization after the clock tree
     - 57.8%
     - 58.6%
   * - clock tree stage: setup / hold (FF)
     - +9.9 ps / +12.0 ps (hold at SS only; FF not read)
     - +10.2 ps / +8.6 ps
   * - register clock arrival at the tree stage (placement estimates)
     - 430.5 to 483.5 ps, mean 455.8
     - 367.8 to 406.4 ps, mean 383.9
   * - global route: setup / hold, overflow
     - +12.0 ps / +7.7 ps, none
     - +0.3 ps / +9.6 ps, none
   * - detailed routing
     - 0 violations, 2 h 15 min, 13.7 GB
     - 0 violations, 1 h 37 min, 13.5 GB
   * - route stage extraction: setup / hold
     - +99.7 ps / -27.0 ps
     - +85.4 ps / -25.0 ps

The route stage's hold misses are the ECO's to repair, as in earlier runs.
Run m's global-route setup margin (+0.3 ps) is thinner than run l's.
