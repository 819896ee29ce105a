Protocol model check
====================

The request protocol of the pool was model-checked with Rumur before the
scheduler and swap controller RTL was final. There are two Murphi models in
``model/murphi``. ``make model`` compiles each one with Rumur and the C
compiler (``-O2 -mcx16``) and runs it with three threads. The target fails
when a verifier reports an error or runs for more than 300 seconds.

Models
------

``cor_messages.m`` covers the messages between the scheduler, the swap
controllers with their banks, the engines and the result collector. It steps
through one frame at a time. At the latch, entries are freed, the latched
epoch may move and the picks are made. In the gap the issues are sent and the
contexts loaded. Early in the pass the engines send write-backs and results,
and late in the pass the first contexts are written. Every message has a
receiver state that expects it, and any other state is an error. For example,
a load from a slot whose context is held by an engine is an error, and so is
a write-back to a slot that no engine holds or a result for which no room was
reserved. An engine has three context registers: the one loaded in the gap,
the one running the pass and the one that has finished its pass and is
being handed back.

``cor_picks.m`` covers the scheduler's pick-and-mark pipeline cycle by cycle,
from the epoch latch to the last pick strobe. It holds the request table with
each entry's phase (NEW, SERVED, DUE, MISSED), its dwell and passes, the
generation of its last pick (this latch, or in flight), its final and lapped
marks, plus the allocation pointer, the per-cluster bank marks, the room
tokens and the collector's reserved and held counts. At the latch the
pipeline also computes the oldest-first picks from the table as it stands,
and every strobe is checked against that order. The clusters pick in the
same cycle, one request per strobe each. Bank marks are seen by the next
strobe of the same cluster, which is the one-cycle pick-and-mark step that
the specification states. No other bypass is modelled.

Both models rank requests by the age rule of the interface specification. A
request that has had a pass (due or missed) ranks before a new one, then a
lapped entry before one that is not, then the smaller distance from the
allocation pointer, ``(ID - pointer) mod ENTRIES``.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - A context is in its home bank or in exactly one engine
     - messages
     - invariant over every slot and every engine register
   * - A write-back reaches the bank before the next load of the slot
     - messages
     - a load asserts that the bank holds the context with the pass count
       that the scheduler expects
   * - A free entry holds no context, and a first-context write never lands
       on a live one
     - messages
     - invariant and assertion
   * - Results never exceed the collector
     - both
     - ``held + reserved <= SLOTS``, and every reservation belongs to an
       ending request
   * - Oldest eligible first, one pass per epoch
     - picks
     - every pick equals the oldest-first pick at the latch, and no entry
       is picked while in flight or already served in the latched epoch
   * - A due request is served or marked missed
     - both
     - a live request's last pass is in the latched epoch or the one before,
       and a pass after the first is on the epoch after the last
   * - Every request ends
     - both
     - liveness: from every state, a state with all posts made and every
       entry free is reachable

Sizes and results
-----------------

Both models use 2 clusters, 2 banks per cluster and 2 engines per cluster, a
collector of 2 result slots, dwell 1 or 2, and epoch numbers modulo 3. The
entry number maps to cluster and bank as in the specification, with the
cluster in the lowest bit and the bank in the next.

.. list-table::
   :header-rows: 1

   * - Model
     - Entries
     - Posts
     - States
     - Time (3 threads)
     - Result
   * - ``cor_messages.m``
     - 4 (one row per bank)
     - 5
     - 8,457,377
     - 154 s
     - no error
   * - ``cor_picks.m``
     - 8 (two rows per bank)
     - 5
     - 6,002,898
     - 177 s
     - no error

The message model with 8 entries and 6 posts had not finished after 600
seconds (44 million states), so it was cut to one row per bank. Same-bank
collisions are then checked in the pick model only. The pick model with 6
posts had not finished after 300 seconds, so it runs with 5.

Decisions
---------

We had to decide the following where the interface specification is silent:

- Room tokens are taken once at the latch and spent in strobe order, and
  within a strobe from cluster 0 upwards. A final pass is picked only when a
  token is left after the final picks of lower clusters in the same strobe.
- The picks of one latch use the allocation pointer and lapped marks as they
  stand at the latch. No request is placed from the latch until the last
  pick strobe, and posts wait in the request FIFO for those cycles.
- A final pick at latch L is freed at latch L + 2, before the picks of that
  latch. A waiting post may be placed into the freed entry right away.
- The result of a pass reaches the collector before the next latch, since
  results leave the clusters in pass cycles 0 to 127.
- An entry becomes eligible only after its first context is written, which
  happens between pass cycles 40 and 4,039, so never inside the pick window.
- A missed issue loads the context, occupies its engine for the pass,
  returns the energies of the passes made and writes nothing back. It needs
  collector room like any pass that ends a request.
- The latched epoch moves by one at most, and never at two consecutive
  latches, because an epoch takes at least 12,276 cycles at one sample word
  every third cycle.
- Posts and collector drains are taken only late in the pass in the message
  model. Allocation and room matter only at the latch, so earlier ones add
  interleavings and no new outcomes.

What is left out
----------------

- E1 code words, code requests and the code bus, the sample replay and the
  epoch broadcast.
- Resets, the register ring and its FIFOs. Posts reach the table one at a
  time.
- The cycle timing of loads and write-backs inside the gap and the first
  pass cycles. The swap controller's fixed offsets are taken as given, and
  the message model checks only their order.
- The full sizes: 4 clusters, 3 engines, 4 banks of 64 contexts, 1,024
  entries, 24 result slots and dwell up to 8.
- Throughput and sit-outs. The models check that the oldest eligible request
  is picked, not that every engine is busy.

Counterexamples
---------------

The first two were found with one of the first two decisions above turned
off in ``cor_picks.m`` (``TOKEN_CHAIN`` or ``HOLD_POSTS``). The interface
specification now states both fixes. The third came from the top-level
testbench and changed the age rule.

**Room reserved twice in one strobe.** With each cluster checking room
against the count taken at the latch, the model found this trace in 4,136
states. Room is 2 at the latch, and entries 0 (dwell 2), 1, 2 and 3 (dwell 1)
are eligible, with 0 and 2 in cluster 0 and 1 and 3 in cluster 1. At the
engine 0 strobe, cluster 0 picks 0 and cluster 1 picks 1, which ends and
takes one token. At the engine 1 strobe, cluster 0 picks 2 and cluster 1
picks 3, which both end, and both see one token left. Three results are
then reserved against two free slots. The fix is the token order above.

**A post inside the pick window reorders the picks.** With posts placed in
any cycle, the model (1 cluster, 4 entries) found this trace in 312,367
states. Entries 0 and 2 are in one bank, both lapped and eligible, and the
pointer is at 0, so the order at the latch is 0 then 2. Entry 1 is free. A
post is placed in the cycle after the latch. It passes over entry 0, which
stays lapped, takes entry 1 and moves the pointer to 2. At the strobe,
entry 2 now ranks first and is picked, and entry 0 cannot be picked in that
pass because its bank is taken. The fix is to hold posts from the latch to
the last pick strobe, as above.

**Due long dwells starved on a full table.** The first age rule ranked
entries by the lapped mark and then by distance from the pointer. The
testbench's dwell run showed a long dwell that missed an epoch while new
requests were picked ahead of it. With the table full, every placement
walks from the pointer to the next free entry and marks every entry that it
passes, so the pointer can lap the whole table within one pass. The lapped
mark then no longer separates old requests from new ones, and the order
follows only the pointer, which moves with every post. A due request can
rank behind new ones at every latch of its epoch and miss it.

Neither Murphi model reported this, because a missed epoch is a legal
outcome in both. They check that the picks follow the stated order, not
that the order serves due requests. The reference model shows the case in
small: 16 entries, 2 clusters of 2 banks, 1 engine, a new epoch every third
latch, one dwell-8 request and dwell-1 posts that keep the table full. Under
the old rule the long dwell had passes in four epochs, none in the fifth,
and ended with the missed flag after four passes. Under the new rule it has
all eight passes in consecutive epochs.

The fix is to rank a request that has had a pass before a new one, ahead of
the lapped mark. A missed request also ranks first, so it ends at the first
pass with collector room even when a lapped new request is at the pointer.
Both cases are tests of the reference model, and both fail under the old
rule.
