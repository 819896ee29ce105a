Top-level testbench
===================

The testbench ``stibnite_cor_tb`` drives Stibnite-COR through its top ports
only and checks everything it sees there against the interface
specification and the reference model's expected results. It is built with
Verilator (``--binary --timing``) and runs from the repository root, one run
per ``+test=NAME``. ``make bench`` builds it and runs every run.

How it checks
-------------

The bench plays firmware on the register ring, the front end on the sample
port and the baseband processor on the result stream.

- A ring driver sends one flit per ``ring_clk`` cycle and a monitor compares
  every flit that comes back one cycle later. Flits for other nodes, and
  answers, must come out unchanged. Reads and writes to node 4 must get the
  answer the register table gives. ``STATUS`` and ``EPOCH`` are compared
  with the core state the bench knows over the last 100 ring cycles, since
  they are copies that lag.
- Firmware posts no faster than one ``POST`` every fourth ring edge and
  repeats a refused post. A refusal counts as an error only where the
  specification leaves no reason for it: the core is running as the ring
  sees it, the table cannot be full, and no post has come faster than one
  every fourth ring edge for the last 200 ring edges.
- Reset pins change a quarter period away from the nearest clock edge, and
  the bench counts edges from each change. After the edges that the reset
  table gives, ``result_valid`` and ``ring_out_valid`` must be low, and a
  flit or sample word must be taken exactly from the first edge that the
  table names. Every functional run releases the core reset with a decoy
  sample word one edge before that edge, so a word taken one edge early or
  late moves every sample of the epoch and shows in the energies. Nothing is
  judged before the power-up resets have acted.
- In scan test mode (``test_mode`` 1, ``scan_en`` 0) the reset synchronizers
  are bypassed, and the specification gives no edge counts. The bench then
  requires every reset to act at least one edge before the edge of the
  reset table: ``result_valid`` low from the fifth core edge,
  ``ring_out_valid`` low from the second ring edge, ``POST`` refused from
  the second ring edge after ``core_rst_n`` falls, and the sample word at
  the fifth core edge and the flit at the second ring edge after a release
  taken. The edge before each of these may go either way.
- Sample words come from the case's ``.samples`` file at one word every
  third cycle, except where a run stops them, holds back the last word of
  an epoch or sends a word too early on purpose. The bench counts epochs
  itself and knows which file epoch each epoch number carries.
- Every acknowledged ``POST`` is outstanding until its result arrives. Each
  result must match one outstanding request word. Beat 0 is checked for the
  missed flag, passes, the first epoch (no earlier than the newest epoch
  complete at posting, and every epoch it claims complete) and the ID. Up
  to the first wrap of the allocation pointer the ID must follow the
  posting order. Beats 1 and 2 are compared with the ``.expect`` row of the
  request, its first epoch and its passes, with the prompt fields 0 for a
  missed result. At the end every required request must have had exactly
  one result.
- The result monitor checks that an offered beat stays unchanged until it is
  taken. ``result_valid`` and ``ring_out_valid`` may change only at an edge
  of their clock.
- Where the stream is not held, the results of one pass leave together, and
  no pass may return two results of one cluster and bank, or more than
  three of one cluster.

Every run has a watchdog and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and ``$error``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Review findings, model check
   * - ``workload``
     - Five passes' worth of dwell-1 GPS and E1 requests posted before the
       first epoch completes. Every pass must return 12 results, and the run
       prints ``FIGURE requests_per_ms`` from whole passes, which must be at
       least 2,865. In the second pass every cluster runs one E1 request on
       all three engines, so that its engines ask for the same code word in
       the same cycle and each must still get its own. The GPS requests use
       every PRN from 1 to 32, and each PRN must have a result compared with
       the model.
     - DR-9, DR-15
   * - ``gps``
     - Every GPS case request, dwell 1 or 2, against the model. The stream is
       held from the start, and one result is let out in the middle of the
       second pass, so the latch of the third finds one result of room with
       dwell-1 requests eligible in clusters 0 and 1 and a dwell-2 request
       ahead of them in cluster 0. Spent in strobe order, the one token goes
       to the engine 0 pick of cluster 1 (ID 25): the third pass must return
       that result alone, and the held results must come out whole, in pass
       order. Then the stream is stalled at random. Samples stop right after
       epoch 0 for four passes, so the second pass of each dwell-2 request
       comes late and must still end normally, and every first pass replays
       epoch 0 with its half-filled last row.
     - DR-4 (late epoch), DR-9, DR-11, model check counterexample 1
   * - ``e1``
     - E1 requests at quarter-chip phases in batches whose first passes fall
       on epochs 0 to 3, one batch straddling the completion of epoch 3.
       Right after each epoch completes, eight requests are posted whose
       pass starts at chip 63.75, 64, 64.25, 4,031.75, 4,032, 4,091.75, 0.25
       and 3,069 on an epoch of that residue mod 4. From chip 3,069 the late
       tap enters word 63 at pass cycle 3,853 and the early tap needs word 0
       in the last pass cycle. Every start must be covered for every
       residue. After epoch 0 a ninth request (PRN 5, engine 1 of cluster 0)
       starts at chip 0, so that the late tap begins on chip 4,091 and a
       read of the spare bits of word 63 shows. After epoch 3 one more
       request starts at chip 1, so that the late tap steps back to chip 0
       without a wrap. It takes ID 97, which puts it on engine 1 of
       cluster 1, where mutant 104 of the top's control draw (bit 2 of
       ``chip - 1`` stuck at 1 in that engine's NCO) moves the pass by four
       chips. The edge requests have a Doppler of 3, so the fourth sample
       of a cycle crosses carrier phase steps during the pass. Three dwell-4
       requests (PRN 30, code phases 242, 1,263 and 2,283) put the window
       start 0 to 15 quarter chips
       into a code word on epochs 1 to 3 mod 4, where the NCO must reduce
       its window position before it takes the upper word, and each of
       these residues must be covered. This is where cluster survivor 93
       acts (see below). Codes are loaded through ``CODE_ADDR`` and
       ``CODE_DATA``.
     - DR-2, DR-3
   * - ``dwell``
     - Dwell 2 to 8 requests, the first a dwell-8 E1 request at ID 0, then
       dwell-1 requests posted until the table and the request FIFO are full
       and on, so the table stays full. ``STATUS`` must show both full at
       the first refusal, and posts must keep being taken while ID 0 is
       resident. Meanwhile the completion of each epoch is moved, by holding
       back its last word, to bisect the phase of the epoch latch in the
       4,108-cycle frame that starts at the core reset release, and then to
       the cycle before, the cycle of and the cycle after the latch. A test
       phase that the samples reach in the same frame is taken in place of
       the midpoint when it still splits the window. Which latch took an
       epoch is read from the first result burst whose last passes replayed
       it, and every result's epochs and energies must agree.
     - DR-1, DR-4
   * - ``hold``
     - Runs in scan test mode. The result stream is held from the start
       until epoch 3 completes. The first 208 posts are dwell-1 requests
       that use up the result room and move the allocation pointer, so the
       requests under test take IDs 208 to 351, beyond those that the other
       runs reach. From ID 288 every sixteenth post lands in bank 0 of
       cluster 0 as a dwell-2 request. The three oldest posts of clusters 1
       to 3 are dwell-2 requests too, one for each engine, which miss their
       final epoch. The oldest post of each other bank of cluster 0 and the
       posts of clusters 1 to 3 in IDs 336 to 351 are dwell-3 E1 requests.
       Requests of the crowded bank must get first passes in age order and
       at most three per epoch, and at least one must end missed, as must
       one of the other dwell-2 requests. Dwell-3 requests must keep their
       passes going while the stream is held, and their final passes, made
       from the oldest first search once the stream opens, must end
       normally (a missed one must have had two passes). Then a ring reset
       and a core reset in scan test mode, with results streaming, each
       checked at the edges given above, and a ``POST`` taken after each
       release.
     - DR-4, DR-9, bank collisions
   * - ``ring``
     - Register reads and writes, refused writes (read-only and unused
       registers, out-of-range code phases), refused reads, ``CODE_ADDR``
       increment and wrap, flits of other nodes, sixteen back-to-back posts
       (refusals repeated), the sticky overrun bit. Then a ring reset alone
       while results stream, with flits on every edge across the assertion
       (``ring_out_valid`` low from the third edge, results go on), and a
       ``POST`` at the second and at the third ring edge after the release
       (the first dropped, the second taken). Then a core reset alone with a
       result beat held on the stream, once a post taken after the ring
       reset has returned its result: the beat stays offered up to the
       fourth core edge and ``result_valid`` is low from the fifth, a
       ``POST`` at the second ring edge is taken and at the third refused,
       ``CODE_DATA`` at the fourth refused, ``STATUS`` bit 0 set, and after
       the release a decoy word at the fourth core edge and word 0 at the
       fifth. E1 codes are kept.
     - DR-5, DR-12
   * - ``ring_reset``
     - A ring reset alone with the table in use. Samples stop once epoch 1
       is complete, and ten dwell-8 GPS requests posted then stay resident
       after one pass each, so ``STATUS`` must show ten entries and an
       epoch complete before the reset. ``ring_rst_n`` is held low for
       45 ns. A ``STATUS`` read at the second ring edge after the release
       must be dropped, and from the third edge 80 reads alternate
       ``STATUS`` and ``EPOCH`` on every edge. Each must be answered, the
       first one included, with the copies of the running core: ten
       entries, an epoch complete, neither FIFO full and ``EPOCH`` 2. The
       first answers leave before a refresh started after the release can
       complete.
     - DR-5

The second model check counterexample (a post placed between the latch and
the last pick reorders two lapped requests of one bank) has no run yet. It
needs the allocation pointer to come round behind a lapped entry, that is a
second sweep of the table with both requests resident, and the bench cannot
build that state within the run time without a model of the table.

Mutants that no run can catch
-----------------------------

Five survivors of the cluster's control draw change no top port, so no
stimulus at the top can catch them. We pointed the project's mutant trace
check at the cluster's mutant netlist: with one seed, every top output trace
of each of them equals the unmutated design's in all six runs, and the
``e1`` run with its added requests gives the same for 93 and 101. Mutants 93
and 101 do change the cluster's return port, which only a bench of the
cluster alone could see. A code request monitor bound to the cluster from
the top bench caught both (6575704), but the sign-off's design check
rejects a bench that reaches inside the design, so it was reverted.

- 93 (``window_quarter >= 16'(E1_PHASES)`` stuck at 0, engine 0) sets the
  upper window word one low when the window starts in the first four chips
  of a word on an epoch 1 to 3 mod 4. The engine then asks for the upper
  word in pass cycle 0, although the pass's start words already put it in
  the window. The feeder writes the same word into the same slot again, and
  from that grant on the engine counts words as the unmutated design does.
- 101 (``prepare_third`` stuck at 1) repeats the third preparation step in
  every cycle in which an engaged engine takes no sample. The step sets only
  the upper window word and the next chip pair. Repeats before the
  scheduled step are overwritten by it, repeats after it use the same
  positions until the first sample, and repeats after the last sample are
  overwritten by the next preparation. A missed or GPS context uses neither
  value. The one change is a second request for the same word when an
  engine's first request is granted in pass cycle 0, before its first
  sample.
- 102 (a word-0 load no longer keeps engine 0's third step from writing
  ``next_pair``) and 104 (engine 2's ``borrow`` set to 1 in clocked cycles
  outside the first step, so it differs only where a load displaced that
  step) act only when load word 0 or 1 falls on a preparation step. The
  spine issues in gap cycles 0 to 2, timed by the frame counter that also
  times the sample strobes, so the loads end in gap cycle 9, the steps run
  in gap cycles 11 to 13, and no sample steps an engine in the gap.
- 108 (engine 2 loads ``slot`` in every cycle) holds the slot of the latest
  issue of any engine, one cycle late. Engine 2 retires in gap cycle 2 and
  takes the last issue turn of the gap before, so at its retire copy the
  latest earlier issue is its own. Engine 0's next issue reaches the
  register at the edge of the copy, which still takes the old value.

Run times
---------

The runs share one build. A run needs at least one epoch of samples, 12,276
cycles, before its first pass, so each run holds several epochs and the
checks are grouped to keep the number of epochs down. The epoch latch sweep
needs one epoch for each step. Waits are timed delays rather than loops on
the clock, and the result room case shares the ``gps`` run, whose stream
would otherwise run free from the start. The scan test mode checks share the
``hold`` run, where the held stream already keeps the filler requests out
of the passes, so that high IDs cost no extra epoch. All seven runs take
about 409,000 core cycles together.

``make bench`` builds with unknowns set to random values and the kit's
SRAM behaviour (a cycle without ``ce_in`` leaves the read data unknown), so
no check leans on a power-up value.
