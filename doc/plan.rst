Stibnite-COR specification
==========================

Stibnite-COR is the shared GNSS correlator pool of the phone application
processor. Firmware posts channel-tap requests (PRN, Doppler, code phase,
dwell) over the chip's register ring. The pool correlates each request
against the newest complete millisecond of front-end samples, one pass per
epoch for as many epochs as the dwell asks, and streams the result to the
baseband processor. The block is built in ASAP7 at 982.08 MHz, 60 times the
front end's 16.368 MHz sample clock, as a top level with nine 256x128 SRAMs
and one hardened cluster, with four 256x64 SRAMs, placed four times.

What is seen at the ports and registers, with the arithmetic that fixes
every result bit, is in Stibnite-COR interface.
This document gives the architecture, the timing of a pass, the clocks and
the physical plan. The floorplan's derived numbers are in Floorplan
and the budgets at the cluster boundary in Stibnite-COR integration notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
     - Cells, estimate (as built)
   * - top
     - ``stibnite_cor``
     - 1
     - 9 x ``fakeram_256x128``
     - 15,000 (61,641), over its limit
   * - cluster
     - ``cor_cluster``
     - ``u_cluster_0`` to ``u_cluster_3``
     - 4 x ``fakeram_256x64`` each
     - 23,000 each (32,660)

The estimates come to about 107,000 cells flat, and the block as built to
192,281 (sign-off's count, run t). Sizes below gives the limits.

Each level has its own sign-off configuration (signoff/stibnite_cor.toml,
signoff/cor_cluster.toml). The cluster is tested where it stands, by the
top's testbench.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``core_clk``
     - 982.08 MHz (1.01825 ns)
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

Capture is timed by the functional mode. In shift mode ``scan_en`` and
``test_mode`` are 1.

Operation
---------

An epoch is 4,092 sample words of four complex samples. The front end
delivers a word every 240 cycles nominally, and words may come as often as
every third cycle, so an epoch lasts at least 12,276 cycles. The spine
counts epochs from the core reset.

The pool runs in passes of 4,108 cycles: 4,092 cycles in which the spine
replays the newest complete epoch to all clusters in step, one word a cycle,
and a gap of 16 cycles in which every engine takes its next context. Each
engine serves one request a pass, so 12 engines serve
``12 x 982,080 / 4,108 = 2,868.8`` request passes per millisecond. The
gap never stretches, and nothing holds a pass: neither a bank nor the result
stream. A request takes one pass in each of ``dwell`` consecutive epochs.
Since an epoch lasts at least 2.98 passes, every epoch is latched for at
least two passes, and the latched epoch moves by exactly one when it
changes.

The throughput limit of 2,865 requests per millisecond leaves 0.13% of the
pass slots, so in the sustained dwell-1 workload no engine may sit out a
pass. The result collector holds two passes of results (24), because the
reservations of the running pass are still outstanding when the picks of
the next are made.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``cor_ring_node``
     - top, ``ring_clk``
     - ring stop; posts and code writes into the core through two
       asynchronous FIFOs; ``STATUS`` and ``EPOCH`` from snapshots; refuses
       writes it cannot take
   * - ``cor_sample_buffer``
     - top
     - packs words into rows of the 2 ms ring (4 x 256x128), replays the
       latched epoch one word a cycle
   * - ``cor_code_feeder``
     - top
     - 32 E1 codes in 4 x 256x128; the two first words of each E1 pick,
       then words on request
   * - ``cor_scheduler``
     - top
     - request table (1 x 256x128 for the request words, per-entry state in
       flops), allocation pointer, first contexts, one pick per cluster per
       cycle with the bank marked
   * - ``cor_result_collector``
     - top
     - assembles return beats into results, grants room for final passes,
       drives the result stream
   * - ``cor_spine``
     - top
     - pass frame, epoch latch, hub broadcast and port registers, code bus
       arbitration, reset distribution
   * - ``cor_engine``
     - cluster, ``ENGINES`` copies
     - carrier and code NCOs, replicas, six coherent sums, energies
   * - ``cor_swap_ctrl``
     - cluster
     - context loads, write-backs and first-context writes on the four
       256x64 banks

SRAMs, clock gates and synchronizers sit behind the wrappers
``cor_sram_256x128``, ``cor_sram_256x64``, ``cor_clock_gate`` and
``cor_sync``.

Pass timetable
--------------

Cycle numbers are at the cluster pins, where pass cycle 0 carries sample
word 0 and gap cycles 0 to 15 come before it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - pass 4,044 (64 before the next pass)
     - epoch latch: the newest complete epoch is latched for the next pass;
       the sample buffer starts reading ahead
   * - latch + 1 to latch + 16
     - picks, one per engine and cycle, all clusters together
   * - latch + 1 to latch + 40
     - request words of the picks go to the code feeder
   * - before gap cycle 16
     - two E1 code words for each E1 pick, tagged for the next pass
   * - gap 0
     - ``smp_epoch`` with the latched epoch number
   * - gap 0 to ``ENGINES - 1``
     - issues, engine ``e`` in gap cycle ``e``
   * - gap ``e + 6``, ``e + 9``
     - latest arrival of context word 0 and 3 at engine ``e``
   * - pass 0 to 4,091
     - sample words
   * - next pass 0 to 31
     - write-backs of contexts whose request goes on
   * - next pass 0 to 127
     - results of requests that ended
   * - pass 40 to 4,039
     - first-context writes

Bank accesses sit at these fixed offsets, so the scheduler needs only to keep
two picks of one cluster apart in the banks, and no handshake crosses the
cluster boundary.

Epoch latch and the sample ring
-------------------------------

Epoch ``n`` is stored in rows ``512 (n mod 2)`` to ``512 (n mod 2) + 511``;
its last row is half full and is written as soon as the epoch completes. A
pass replays the latched epoch ``n`` while epoch ``n + 1`` is being
written into the other half. If ``n + 1`` completes right after the latch,
epoch ``n + 2`` starts overwriting the half being replayed, one word every
three cycles at the fastest. The reader runs at one word a cycle and reads
ahead at the latch, so it stays in front of the writer for the whole pass.

The scheduler and the sample reader use the same latched epoch. An E1
request's code position counts from an epoch whose number is 0 mod 4, and
the engine adds ``1023 (n mod 4)`` chips at the request's first pass, with
``n`` taken from the epoch number that the spine sends in gap cycle 0.

Request life
------------

A post takes the next free entry from the allocation pointer and builds the
request's first context, which depends only on the request word: carrier
phase 0, the code position from the code phase, and for GPS the ``G1`` and
``G2`` states by jump-ahead. The context is written into the request's home
bank during a pass. The scheduler keeps, for each entry, whether it is
allocated, lapped, in flight, and its epoch phase (new, served in the
latched epoch, due, missed), and knows whether its next pass is the last.
The rules are in Stibnite-COR interface, "Requests".

Resets
------

Both resets are synchronized in their own domain, assertion and release
alike, so outputs fall at a clock edge and every register uses a
synchronous reset. Each side of a crossing between the domains is reset by
either reset, synchronized into its domain. ``test_mode`` bypasses the
synchronizers. The clusters' reset is pipelined from the top's so that the
clusters and the top's core units leave reset in the same cycle.

Clocks
------

``core_clk`` enters at the bottom of the spine. Our own trunk climbs the
spine to the hub, feeds the four cluster clock pins, which stand equally far
from it, and branches to the band and to the bottom registers. One flat
window holds for every register at both levels:

.. list-table::
   :header-rows: 1

   * - Budget
     - SS
     - FF
   * - every flop, flat
     - 450 ps, within 20 ps
     - the same tree, within 12 ps
   * - SRAM clock pins, flat
     - 30 to 45 ps ahead of their interface registers
     - 18 to 30 ps ahead
   * - cluster clock pin to its sinks
     - about 200 ps
     - about 120 ps
   * - flat insertion, limit
     - 600 ps
     -
   * - flat core skew, SRAM clock pins included, limit
     - 100 ps
     - 100 ps

SRAM clock pins hang on the register tree. The SRAM row of the table is the
first cut's advance, which is no longer required. Hold repair meets the SRAM
inputs' 50 ps hold at both corners with the hold buffers well inside their
limits (design review, DR-6), and the flat check reports each SRAM clock
pin's lead over its interface registers without judging it.

Port budgets at the top count from the mean clock arrival at the port
registers. The result outputs thus have ``1018 - 30 - 460 = 528`` ps from
that arrival for clock-to-output, the output buffer and the wire, whatever
the insertion delay.

Test
----

Full scan with SDFH flops, chains of at most 300 flops, balanced and
stitched by location, one clock per chain: 20 chains in each cluster and 56
at the top. Clock gates are ICGs behind ``cor_clock_gate`` with SE driven by
``scan_en``.

Power
-----

The static IR-drop limit of 3% is shared: 2.4% at the top and 0.6% in the
cluster, since the drops add. SRAM power is taken as 2 mW per 256x64 and
4 mW per 256x128 while clocked.

Sizes
-----

The requirements estimate 15,000 cells at the top and 23,000 per cluster,
about 107,000 flat. Each level's limit is twice its estimate (30,000 and
46,000 cells), and sign-off judges the count against 1.5 times the limit.
Sign-off counts cells without buffers and ties. The cluster meets its bar.
The top does not, and stands open in the pending list: the first estimate
left out the scheduler's per-entry state (design review, DR-13). Nothing is
padded or cut to reach the estimates. The level figures are from run t
(``synth_stat.txt`` of each level and sign-off's size check).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells at synthesis
     - Sign-off's count
     - Sign-off's bar
   * - top
     - 15,000
     - 67,261
     - 61,641
     - 45,000
   * - cluster
     - 23,000
     - 34,517
     - 32,660
     - 69,000
   * - flat
     - about 107,000
     - 205,329
     - 192,281
     -

The unit tables below are from the synthesis of run p.

By the first synthesis (run a in runs/), four engines would come to about
41,900 cells, so three stay nearer the first estimate of 23,000 (design
review, DR-10). The engines take nine tenths of the cluster:

.. list-table::
   :header-rows: 1

   * - Cluster unit
     - Cells at synthesis
     - Sign-off's count
   * - each engine's correlator
     - 2,776
     - 2,704
   * - each engine's NCO and code window
     - 3,948 to 3,975
     - 3,688 to 3,720
   * - each engine's squarer
     - 981
     - 949
   * - each engine's issue, context, retire and energy logic
     - 2,684 to 2,700
     - 2,508 to 2,523
   * - three engines
     - 31,238
     - 29,624
   * - swap controller
     - 2,160
     - 2,001
   * - input registers, timetable and return port
     - 1,119
     - 1,035

The top's first estimate left out the scheduler's per-entry state (design
review, DR-13). The 1,024 entries of five flops with their update logic, and
the search and pick over them, are more than half of the top:

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells at synthesis
     - Sign-off's count
   * - scheduler, 1,024 entries and their update logic
     - 24,045
     - 22,273
   * - scheduler, searches (one per cluster pair) and the pick
     - 13,867
     - 13,040
   * - scheduler, posting and jump-ahead
     - 4,042
     - 3,525
   * - scheduler, latch, pick lists and table access
     - 3,983
     - 3,590
   * - result collector with its 24 slots
     - 9,311
     - 8,307
   * - sample buffer
     - 3,411
     - 3,172
   * - code feeder
     - 3,033
     - 2,700
   * - spine with its four return ports
     - 3,029
     - 2,724
   * - ring node
     - 2,576
     - 2,402
   * - the top level's own cells
     - 62
     - 5

RTL freeze
----------

The RTL is frozen at commit b97347d. The first routed runs of both levels
(run e in runs/) and the review table called for no further RTL change that
could be made without reworking the scheduler. A later RTL change needs a
reason from a report, a review or a failing test.

Changes after the freeze:

- Commit f821937: the correlator registers bits 4 to 1 of each wiped sample and
  takes bit 0 as 1, which it always is. Reason: run e's sign-off ``rtl`` check,
  where synthesis had removed those constant flops and 54 registers' next
  states no longer matched the RTL. The six testbench runs pass on it.
- Commit 29cc3fa: the ring node's status snapshot handshake and copy are
  cleared by the core reset alone. Reason: a failing test. After a ring reset
  alone, the first ``STATUS`` and ``EPOCH`` reads served after the release
  returned 0 while the core ran on with entries and complete epochs. The
  testbench's ``ring_reset`` run fails on the RTL before it and passes on it.
