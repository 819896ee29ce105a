Design review
=============

The plan was reviewed twice before the RTL, by reviewers who had only the
requirements and the plan, each working concrete cases through it. The
first review's findings are DR-1 to DR-15, the second's R2-1 to R2-6. The
table keeps each failing case, its severity, the fix, and the testbench run
(``+test=NAME``, Top-level testbench) or flow run that covers it. Runs are
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - IDs allocated at the tail: a resident dwell-8 request blocks every post
       for 6 ms once the other 1,023 IDs retire
     - serious
     - allocation pointer that skips busy entries; requests that have
       started rank first, then by pointer order with a lapped mark
     - ``dwell`` (dwell-8 at ID 0 under dwell-1 traffic); pick model check
   * - DR-2
     - E1 first contexts had no epoch reference, so a search across an epoch
       boundary tested phases 1,023 chips off
     - serious
     - epoch counter, E1 phase from an epoch 0 mod 4, 1,023 (n mod 4) chips
       added at the first pass, first epoch in the result
     - ``e1`` (first passes on every epoch mod 4, across a boundary)
   * - DR-3
     - half-chip E1 taps lose 12 dB at a quarter chip off
     - serious
     - E1 taps a quarter chip apart, phase in quarter chips
     - ``e1`` (quarter-chip steps around a true delay)
   * - DR-4
     - back-pressure, an epoch completing in the gap, or a sample every cycle
       broke a dwell's epoch sequence
     - serious
     - a pass never waits; final passes need reserved room; epoch latched
       once before the picks; words at most every third cycle; missed-epoch
       outcome
     - ``hold`` (back-pressure over four epochs, dwell-4 E1); ``dwell``
       (latch sweep); ``gps`` (samples stopped)
   * - DR-5
     - a reset of one domain left stale FIFO pointers, phantom posts and
       acknowledged posts lost in reset
     - serious
     - both sides of each crossing reset by either reset; ``POST`` refused
       while the ring sees the core in reset
     - ``ring`` (each reset alone in mid-traffic, access at the first edge)
   * - DR-6
     - hold at the 1,242 SRAM inputs needed 15 to 22% of the top's area in
       buffers
     - serious
     - planned as SRAM clock pins one stage above their interface registers,
       30 to 45 ps early. The advance was not built and is no longer
       required. In run q hold repair met every SRAM input with hold buffers
       at 5.45% of the top's cell area and 3.43% of the cluster's, so the
       failing case did not arise
     - ``make checks-sram-hold`` (flat hold at every SRAM input at SS and FF
       in both modes, with each clock pin's lead over its interface
       registers given as a figure): passes on run q's flat sessions, worst
       +6.5 ps at FF. ``make checks-layout-counts`` (hold-buffer shares)
   * - DR-7
     - boundary hold short by 7 to 13 ps on about 440 cluster inputs
     - serious
     - 70 ps minimum input delay at the cluster ports, delay cells at the hub
     - cluster SDC (Stibnite-COR integration notes, Cluster ports); ``make checks-boundary-hold``
       (flat hold at the cluster inputs of all four copies): passes in run
       q, worst +13.6 ps at FF
   * - DR-8
     - point feeds over the SRAM band gave 3.4% drop against a 2% share
     - serious
     - shares of 2.4% (top) and 0.6% (cluster), feeds along the M9 straps
     - locked limits; the sign-off's ir check and ``make checks-ir-shares``:
       both pass in run q (2.05% at the top, 2.410% of 3% for both levels)
   * - DR-9
     - a collector for one pass would hold passes up
     - minor
     - room granted before final passes; 24 result slots (two passes)
     - ``workload`` (FIGURE requests_per_ms)
   * - DR-10
     - the sizing rule could choose 2 engines
     - minor
     - ``ENGINES`` is 3 or 4
     - first synthesis record in runs/
   * - DR-11
     - an epoch's last half row was lost when samples stop
     - minor
     - half row written when the epoch completes
     - ``gps`` (samples stopped after epoch 0)
   * - DR-12
     - outputs could transfer while reset is asserted
     - minor
     - superseded by R2-3: valids from registers cleared at a clock edge
     - ``ring``
   * - DR-13
     - the top's 15,000 cells was low
     - minor
     - first synthesis measured the size; the limit stays at twice the
       estimate, and the top is over it (pending list)
     - first synthesis record in runs/
   * - DR-14
     - the clock table allowed 120 ps of skew and was for SS only
     - minor
     - one flat window at SS and FF
     - ``make checks-clock-tree``: core skew 75.4 ps at SS and 73.4 ps at
       FF, flat (run q)
   * - DR-15
     - the throughput limit leaves 0.13% of pass slots
     - minor
     - no sit-outs in the dwell-1 workload, measured over whole passes
     - ``workload``
   * - R2-1
     - a result could not be matched to its request, since the ID is chosen
       after the post has left the ring node
     - serious
     - the posted request word is carried in the context and returned in
       result beat 0
     - every result check of every run
   * - R2-2
     - one initial code word could not cover an E1 pass starting near a
       word boundary
     - serious
     - two adjacent words before each E1 pass, tagged with bit 0 of the
       word number, from ``floor((p - 1/2) / 64)``
     - ``e1`` (starts below, at and above a word boundary, and near the end
       of word 63)
   * - R2-3
     - asynchronous gating made ``result_valid`` and ``ring_out_valid``
       change inside the receiver's setup window
     - serious
     - resets synchronized in assertion too; valids from registers
     - ``ring`` (edge-exact reset checks)
   * - R2-4
     - the half-row write of the next epoch overwrote the start of the epoch
       being replayed
     - serious
     - epochs start at rows 0 and 512; the reader reads six rows ahead at
       the latch
     - ``dwell`` (epoch completing around the latch)
   * - R2-5
     - a 450 ps clock window leaves 56 ps for the result outputs
     - none
     - not a fault: the port budgets count from the mean clock arrival at the
       port registers, so the outputs have 528 ps after that arrival
     - placed timing of run c: the worst result output keeps +323.8 ps
       against the 460 ps budget; sign-off timing after the clock tree
   * - R2-6
     - two epoch bits could not see a four-epoch gap or give the first epoch
     - serious
     - the full epoch number in gap cycle 0, epoch phases in the scheduler,
       16-bit first epoch in context and result
     - ``hold`` (final pass held over four epochs); ``dwell``

Cluster budgets at closure
--------------------------

The cluster clock and port budgets were derived again at closure from the
flat limits (integration notes, Clock latency and Cluster ports). A separate
review, with only the requirements and those notes, worked cases through
them at SS and FF, in the four placements and in shift mode, and reported
the faults below (CB-1 to CB-7). The fixes are in the notes and in the
``cluster_budgets`` check, and each has a failing case in the check's tests
(``tests/test_checks.py``). The figures are run q's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-1
     - a hub window of 0 to 10 ps at both corners is empty, because the hub
       registers scale 0.621 from SS to FF and the cluster's port registers
       0.600; the return minimum of 28.9 ps at FF assumed it
     - serious
     - hub window at FF only, as DR-7 set it, with its SS image reported;
       the return minimum counted from each hub register's own clock
       (u_cluster_0 ``ret_valid`` at +29.5 ps needs about 50 ps and holds by
       2.8 ps)
     - ``cluster_budgets`` (hub register at +12.5 ps at FF; none judged at
       SS)
   * - CB-2
     - the ±15 ps cluster offset was derived at SS only; at FF a copy lies
       0.593 o - 13.2 ps from the top's mean
     - serious
     - SS target of -2.5 to +15 ps, so that FF stays within ±15 ps; run q
       misses at both corners (-10.4 to -9.0 ps at SS)
     - ``cluster_budgets`` (a copy at -5 ps at SS)
   * - CB-3
     - the check passed with whole port groups missing from a copy
     - serious
     - every copy in every session must hold all seven groups at full width,
       and a hub register for every data bit
     - ``cluster_budgets`` (u_cluster_1 groups deleted; one ``code_tag`` bit
       missing; no hub registers for ``ret_*``)
   * - CB-4
     - the late-edge margin left after the hub's delay cells was given as
       about 275 ps
     - minor
     - cells sized at FF cost about 211 ps at SS, so about 205 ps remain
     - notes only
   * - CB-5
     - the cluster SDC's return output delays build the cluster to 28 to
       270 ps, not the 20 to 300 ps window, and the top's return budget
       takes the setup uncertainty off a second time; the shift
       ``scan_out`` edge was stated as 4,970 ps and judged at 5,000
     - minor
     - window kept; the SDC correction is listed under the notes' next fix;
       shift ``scan_out`` judged at 4,970 ps
     - ``cluster_budgets`` (``scan_out`` at 4,980 ps in shift)
   * - CB-6
     - the hub window counted from the port registers' mean, the derivation
       from the copy's register mean (1.0 ps apart at SS, 3.7 at FF)
     - minor
     - one reference, the copy's register mean, in the notes and the check
     - ``cluster_budgets``
   * - CB-7
     - the clock targets were judged in func only, while the notes name both
       modes
     - minor
     - func judged; the check fails when a shift arrival differs from func by
       more than 0.1 ps or a sink is in one mode only
     - ``cluster_budgets`` (shift arrival changed; sink in one mode)
