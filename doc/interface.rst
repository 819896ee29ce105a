Stibnite-COR interface
======================

Stibnite-COR takes channel-tap requests from firmware over the register ring,
correlates each one against the last complete millisecond of front-end
samples, and streams the results to the baseband processor. This note gives
everything that can be seen at the ports and registers of both levels, with
the arithmetic that fixes every result bit. The architecture and the
physical plan are in Stibnite-COR specification.

All times are in cycles of ``core_clk`` (982.08 MHz) unless a ring cycle is
named. An epoch is one millisecond of samples, 4,092 sample words.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 982.08 MHz (60 times the front end's 16.368 MHz)
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``sample_valid``
     - in
     - 1
     - core
     - a sample word is on ``sample_data``
   * - ``sample_data``
     - in
     - 16
     - core
     - four complex samples
   * - ``result_valid``
     - out
     - 1
     - core
     - a result beat is on ``result_data``
   * - ``result_data``
     - out
     - 64
     - core
     - result beat
   * - ``result_ready``
     - in
     - 1
     - core
     - the baseband processor takes the beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a flit arrives from the previous ring node
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a flit leaves to the next ring node
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - flit
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 136
     - both
     - chain inputs: 56 for the top, then 20 for each cluster in order
   * - ``scan_out``
     - out
     - 136
     - both
     - chain outputs, in the same order

``test_mode`` and ``scan_en`` are 0 in functional operation.

Samples
-------

A sample word is taken in every cycle in which ``sample_valid`` is high,
unless it comes less than three cycles after the previous word that was
taken. Such a word is dropped, and the sticky ``overrun`` bit of ``STATUS``
is set. The front end delivers a word every 240 cycles nominally.

.. list-table:: Sample word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[4k+1:4k]``
     - I of sample k (k = 0 is the oldest)
   * - ``[4k+3:4k+2]``
     - Q of sample k

A 2-bit component has the sign in bit 1 (1 is negative) and the magnitude
in bit 0 (0 is 1, 1 is 3), so it takes the values +1, +3, -1 and -3.

Words are counted from the release of the core reset. Word ``4092 n + j`` is
word ``j`` of epoch ``n``, and sample ``k`` of that word is sample
``4 j + k`` of the epoch. Epoch ``n`` is complete when its word 4,091 has
been taken. The newest complete epoch is the one that every later pass
replays until another completes.

Register ring
-------------

The ring node is one stop of the chip's daisy-chained register ring. Every
flit that arrives is passed on one ``ring_clk`` cycle later. A flit whose
node field names this node (``RING_NODE_ID``, 4) and whose operation is a
read or a write is answered in place: its operation is replaced by the
answer, and a read answer carries the register value in the data field.
Every other flit, answers of other nodes included, leaves unchanged.
``ring_out_valid`` follows ``ring_in_valid`` with the same one-cycle delay.

.. list-table:: Flit
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:45]``
     - operation
   * - ``[44:40]``
     - node
   * - ``[39:32]``
     - register address
   * - ``[31:0]``
     - data

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Operation
   * - 0
     - none (passed on)
   * - 1
     - write
   * - 2
     - read
   * - 3
     - write acknowledged
   * - 4
     - write refused (NACK)
   * - 5
     - read answered, data filled in
   * - 6
     - read refused, data unchanged
   * - 7
     - reserved (passed on)

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x00``
     - ``ID``
     - R
     - ``0x5343_0100``
   * - ``0x04``
     - ``STATUS``
     - R
     - see below
   * - ``0x08``
     - ``EPOCH``
     - R
     - ``[15:0]`` number of the epoch now being received, ``[31:16]`` 0
   * - ``0x10``
     - ``POST``
     - W
     - posts a request word
   * - ``0x14``
     - ``CODE_ADDR``
     - R/W
     - ``[11:0]`` code memory quarter address, ``[31:12]`` 0
   * - ``0x18``
     - ``CODE_DATA``
     - W
     - writes 32 bits at ``CODE_ADDR``, then increments it

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - core in reset, as the ring domain sees it
   * - ``[1]``
     - request FIFO full
   * - ``[2]``
     - code FIFO full
   * - ``[3]``
     - request table full
   * - ``[4]``
     - sample overrun (sticky, cleared by a core reset)
   * - ``[5]``
     - at least one epoch is complete
   * - ``[15:6]``
     - 0
   * - ``[26:16]``
     - table entries in use, 0 to 1,024
   * - ``[31:27]``
     - 0

Bits 3 to 5 and 16 to 26 of ``STATUS``, and ``EPOCH``, are copies of core
state that are refreshed at least once every 64 ring cycles. Each copy is
taken whole from one core cycle. While the core is in reset they read 0.

A write is acknowledged or refused as follows. Any other write, and a write
to a read-only register, is refused. A read of ``POST``, ``CODE_DATA`` or an
unused address is refused.

.. list-table:: Write outcomes
   :header-rows: 1

   * - Register
     - Refused when
     - Acknowledged means
   * - ``POST``
     - the core is in reset (ring view), the request FIFO is full, or the
       code phase is out of range
     - the request word is in the request FIFO
   * - ``CODE_ADDR``
     - never
     - the address is set
   * - ``CODE_DATA``
     - the core is in reset (ring view), or the code FIFO is full
     - the word is in the code FIFO, and ``CODE_ADDR`` has been incremented
       (from 4,095 to 0)

Both FIFOs hold eight words. Posts and code writes cross in separate FIFOs,
so a full table never holds up code loading. The order between a post and a
code write is free: firmware loads an E1 code before it posts a request
that uses it, and does not change a code while requests that use it are
resident. A request that reads a code while it is being written gets
undefined energies.

Request word
------------

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31]``
     - system: 0 GPS L1 C/A, 1 Galileo E1
   * - ``[30:28]``
     - dwell - 1 (dwell 1 to 8 epochs)
   * - ``[27:23]``
     - PRN - 1 (PRN 1 to 32)
   * - ``[22:14]``
     - Doppler ``d``, two's complement, -256 to 255
   * - ``[13:0]``
     - code phase: GPS in half chips (0 to 2,045), E1 in quarter chips (0
       to 16,367)

A GPS code phase above 2,045 and an E1 code phase above 16,367 are out of
range, and ``POST`` refuses them.

Code memory
-----------

The code memory holds 32 Galileo E1 primary codes of 4,092 chips, code
``n`` for PRN ``n + 1``. Chip ``c`` of code ``n`` is bit ``c mod 64`` of
word ``c div 64``; word 63 holds chips 4,032 to 4,091 in bits 0 to 59, and
its bits 60 to 63 are not used. A chip bit of 0 is the value +1, and 1 is
-1.

Firmware writes the memory in quarters of 32 bits. Quarter address ``a``
(``CODE_ADDR``) names row ``a[11:2]`` and quarter ``a[1:0]``. Row
``32 n + w div 2`` holds words ``w`` (bits 63 to 0) and ``w + 1`` (bits 127
to 64) of code ``n`` for even ``w``, and quarter ``q`` is bits
``32 q + 31`` to ``32 q`` of the row. A row is written into the memory when
its quarter 3 is written, with the three quarters written before it since
the last quarter 3. Firmware therefore writes the four quarters of a row in
order, which the incrementing address does for a whole code.

Correlation
-----------

Each request takes one pass in each of ``dwell`` consecutive epochs. A pass
correlates the 16,368 samples of one epoch against three replicas of the
request's code, early, prompt and late, after removing the carrier. All
arithmetic is on integers and is exact.

Carrier
~~~~~~~

The carrier is a 32-bit phase ``phi`` with a step per sample of
``f = 16400 d`` (mod 2^32). The carrier step of one Doppler unit is thus
62.4999 Hz. Sample ``s`` of a pass uses ``phi + s f`` (mod 2^32), whose top
three bits select the carrier values:

.. list-table:: Carrier values
   :header-rows: 1

   * - Phase bits [31:29]
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

For a sample with components I and Q, the wiped-off sample is
``i = I cos + Q sin`` and ``q = Q cos - I sin``.

Code position
~~~~~~~~~~~~~

The code position ``p`` is an integer chip count ``c`` (0 to ``L - 1``) and
a 32-bit fraction ``u``, with ``L`` = 1,023 for GPS and 4,092 for E1. It
advances by ``r = 2^28 + 11 d`` units of 2^-32 chip per sample, and wraps
modulo ``L`` chips. Sample ``s`` of a pass uses ``p + s r``.

A tap at offset ``D`` uses position ``q = p + s r + D`` (modulo ``L``
chips): ``D`` is ``+T`` for early, 0 for prompt and ``-T`` for late, where
``T`` is half a chip (2^31) for GPS and a quarter chip (2^30) for E1. The
replica value of the tap is the code value of chip ``floor(q)``, times, for
E1 only, the BOC(1,1) subcarrier: +1 when bit 31 of the fraction of ``q`` is
0 and -1 when it is 1.

The GPS code of PRN ``k`` is the C/A code of the GPS interface
specification: ``G1`` (1 + x^3 + x^10) and ``G2`` (1 + x^2 + x^3 + x^6 +
x^8 + x^9 + x^10), each ten stages set to all ones at chip 0 and shifted
once per chip, and the chip is ``G1[10]`` XOR the two ``G2`` stages that the
phase selector names for PRN ``k``. A chip bit of 0 is +1. The first ten
chips of PRN 1 are 1100100000 (octal 1440).

Accumulation
~~~~~~~~~~~~

Each tap ``t`` has coherent sums ``I_t`` and ``Q_t``, cleared at the start
of a pass. For every sample, ``I_t += rho_t i`` and ``Q_t += rho_t q``, with
``rho_t`` the tap's replica value. A sum needs 19 bits with its sign and
cannot overflow. At the end of a pass the tap's energy grows by
``(I_t >>> 4)^2 + (Q_t >>> 4)^2``, where ``>>>`` is an arithmetic shift
(rounding towards minus infinity). Energies are 32-bit and cannot overflow
in eight passes.

First position
~~~~~~~~~~~~~~

Code phase ``z`` is the delay of the received code: at sample 0 of an epoch
the prompt replica sits at position ``p = -z`` (modulo ``L`` chips).

- GPS: ``h = (2046 - z) mod 2046`` half chips, so ``c = h div 2`` and
  ``u = (h mod 2) 2^31``.
- E1: ``v = (16368 - z) mod 16368`` quarter chips, so ``c = v div 4`` and
  ``u = (v mod 4) 2^30``. E1 code phase counts from the start of an epoch
  whose number is 0 mod 4. At the first pass, in epoch ``e``, the engine
  adds ``1023 (e mod 4)`` chips to ``c`` (modulo 4,092).

The carrier phase of a first pass is 0. Between passes, ``phi`` and ``p``
carry on from where the previous pass ended (``phi + 16368 f`` and
``p + 16368 r``), since the epochs of one dwell follow each other.

Results
-------

A request that ends produces one result of three 64-bit beats, in this
order:

.. list-table:: Result
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[63:32]``
     - the request word as posted
   * - 0
     - ``[31:16]``
     - number of the epoch of the request's first pass (mod 2^16)
   * - 0
     - ``[15]``
     - missed: the request ended because it missed an epoch
   * - 0
     - ``[14:12]``
     - passes accumulated - 1
   * - 0
     - ``[11:10]``
     - 0
   * - 0
     - ``[9:0]``
     - request ID
   * - 1
     - ``[63:32]``
     - early energy
   * - 1
     - ``[31:0]``
     - prompt energy
   * - 2
     - ``[63:32]``
     - late energy
   * - 2
     - ``[31:16]``
     - ``I_prompt >>> 3`` of the last pass
   * - 2
     - ``[15:0]``
     - ``Q_prompt >>> 3`` of the last pass

A request that ends normally has had ``dwell`` passes. A missed result
carries the energies of the passes that were made, which is at least one,
and its prompt fields are 0.

The result collector holds 24 results, two passes of 12. A result's place
is free from the cycle in which its last beat is first offered. ``result_valid``
and ``result_data`` keep to the usual valid/ready rules: a
beat is transferred in a cycle in which both ``result_valid`` and
``result_ready`` are high, and an offered beat stays unchanged until it is
transferred. The three beats of one result are offered in order with no
other beat between them. Results leave in the order in which they reach the
result collector, and the order among results of one pass is free.

Requests
--------

Allocation and age
~~~~~~~~~~~~~~~~~~

The request table has 1,024 entries, and an entry's number is the request
ID. A posted request waits in the request FIFO until an entry is free. The
allocation pointer names the next entry to examine. To place a request, the
table examines entries from the pointer upwards (wrapping from 1,023 to 0),
marks each entry that it passes over as lapped, takes the first free entry,
clears its lapped mark and sets the pointer to the entry after it. Placing
a post takes 23 core cycles, and 2 more for each group of 16 entries that
the pointer passes without finding a free one. Posting pauses from each
epoch latch until the picks' table updates are done, about 64 cycles, and
while a first context waits for its write window. Posts that come faster,
or while all 1,024 entries are in use, wait in the request FIFO, and
``POST`` refuses them once it is full. Firmware repeats a refused post.

Age is the pick order. An entry ranks first by whether it has had a pass
(a due or missed request ranks before one waiting for its first pass), then
by its lapped mark (lapped entries before the others), then by its distance
from the pointer upwards, ``(ID - pointer) mod 1024``, smallest first. With
a full table the pointer can lap every entry within one pass, so the lapped
mark alone cannot keep a long dwell ahead of new requests; ranking requests
that have started first does. The picks of a pass use the
pointer and the lapped marks as they stand at the epoch latch: no post is
placed from the latch until the last pick. Among lapped entries this order
is not always the order of allocation, and that is accepted.

Passes
~~~~~~

Bits ``[1:0]`` of an ID name the cluster, and bits ``[3:2]`` the home bank in
that cluster, where the request's context lives. Before each pass the
scheduler picks, for each cluster, up to one request per engine, oldest
first among the eligible ones, with no two picks of one cluster in the same
bank. An engine with no pick sits the pass out.

A request is eligible when its first context has been written, it is not in
flight (picked for the pass that is running while the picks are made), it
has not had a pass in the latched epoch, and, if its pass will end it, the
result collector has room to reserve for the result. At least one epoch
must be complete. The collector's free room is taken once, at the latch,
and spent by the picks in order: engine 0's picks first, and within one
engine from cluster 0 upwards. A pick that would end its request and finds
no room left is not made, and that cluster takes its oldest request with
dwell left instead.

The scheduler tracks each request's epochs. When the latched epoch moves
on, a request that had a pass in the previous latched epoch is due in the
new one, and a request that was due and had no pass has missed an epoch. A
pass ends a request if it is the request's last (``dwell`` passes) or if the
request has missed an epoch. A missed request's pass correlates nothing: it
returns the result with the missed flag.

A request whose final pass has been issued leaves the table when the picks
for the pass after next begin, once its result is in the collector.

Collisions and free order
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two eligible requests of one cluster in one bank
     - the one that ranks first is picked, the other waits for a later pass
   * - More eligible requests than engines
     - those that rank first are picked
   * - A final pass without collector room
     - not picked; the next request in rank with dwell left is picked, or
       the engine sits out
   * - A post while the table is full
     - waits in the request FIFO; ``POST`` is refused once the FIFO is
       full
   * - A post and a code write in the same ring cycle
     - cannot happen, the ring delivers one flit a cycle
   * - An epoch completes in the cycle of the epoch latch
     - the latch takes the epoch that was complete in the cycle before
   * - An epoch's words arrive while a pass replays the epoch before
     - the replayed words are those of the latched epoch, unchanged
   * - Result back-pressure outlasts an epoch
     - passes go on, requests with dwell left keep their epochs, final
       passes wait for room; a request that misses an epoch ends with the
       missed flag
   * - A code write to a code in use
     - undefined energies for the requests that use that code

Pool rate
~~~~~~~~~

A pass takes 4,108 cycles, 4,092 with samples and a gap of 16. With 3
engines in each of 4 clusters, the pool serves
``12 x 982,080 / 4,108 = 2,868.8`` request passes per millisecond. With
dwell ``d`` of 2 or more, a request has at most one pass per epoch, so the
1,024 entries limit the pool to ``1024 d / (d - 1)`` requests per
millisecond when every request has dwell ``d``, for example 2,048 at dwell
2.

Resets
------

Each reset pin may be asserted at any time, for at least 40 ns. Inside,
each reset is synchronized to its own clock, assertion and release alike,
so every register leaves and enters reset on a clock edge. Both clocks run
during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What carries on
   * - ``core_rst_n``
     - the request table, allocation pointer, epoch count, sample ring,
       clusters, result collector, both FIFOs, the code row being
       assembled; ``result_valid`` falls at the core clock edge where the
       synchronized reset takes effect
     - the ring node passes flits, answers ``ID`` and ``STATUS`` reads
       (bit 0 set) and refuses ``POST`` and ``CODE_DATA`` writes from the
       moment it sees the reset until it sees the release; the code memory
       contents
   * - ``ring_rst_n``
     - the ring node's flit path, ``CODE_ADDR``, both FIFOs, the code row
       being assembled; ``ring_out_valid`` falls at the ring clock edge
       where the synchronized reset takes effect
     - the request table, passes and results; posts already taken into the
       table stay; the ring node's copies of core state in ``STATUS`` and
       ``EPOCH``, which are not cleared and go on being refreshed

Requests that were acknowledged but still in a FIFO are lost in either
reset. After a core reset the first sample word taken is word 0 of epoch 0,
and the table is empty with the pointer at 0.

The synchronizers and the reset pipeline set fixed delays, counted in
rising clock edges after the pin changes (one more when the pin changes
inside the first synchronizer stage's setup window):

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - ``result_valid`` low after ``core_rst_n`` falls
     - 6th ``core_clk`` edge
   * - first sample word taken after ``core_rst_n`` rises
     - the word sampled at the 6th ``core_clk`` edge
   * - ``ring_out_valid`` low after ``ring_rst_n`` falls
     - 3rd ``ring_clk`` edge
   * - first flit handled after ``ring_rst_n`` rises
     - the flit sampled at the 3rd ``ring_clk`` edge
   * - ``POST`` and ``CODE_DATA`` refused after ``core_rst_n`` falls,
       and taken again after it rises
     - from the 3rd ``ring_clk`` edge

Until these edges the logic behind a port runs on, so a transfer that it
makes is genuine. The first access at the edge given is served like any
other. In scan test (``test_mode`` high) the pins bypass the
synchronizers, so each reset acts at least one edge earlier than the table
gives.

Cluster ports
-------------

A cluster (``cor_cluster``) contains ``ENGINES`` engines (3) and four
context banks of 64 contexts. Every port is registered just inside the
cluster boundary. Cycle numbers below are at the cluster pins. Pass cycle
0 is the cycle in which ``smp_first`` is high, and the 16 cycles before it
are gap cycles 0 to 15.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``smp_valid``
     - in
     - 1
     - a sample word of the pass is on ``smp_data``
   * - ``smp_first``
     - in
     - 1
     - with ``smp_valid``: word 0 of the pass
   * - ``smp_epoch``
     - in
     - 1
     - ``smp_data`` holds the number of the epoch of the next pass
   * - ``smp_data``
     - in
     - 16
     - sample word, or the epoch number
   * - ``code_valid``
     - in
     - 1
     - a code or context word for this cluster
   * - ``code_tag``
     - in
     - 5
     - what the word is
   * - ``code_word``
     - in
     - 64
     - the word
   * - ``issue_valid``
     - in
     - 1
     - an issue or a first-context write
   * - ``issue_data``
     - in
     - 12
     - see below
   * - ``ret_valid``
     - out
     - 1
     - a return beat
   * - ``ret_data``
     - out
     - 32
     - return beat
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan chains

Samples reach all clusters in the same cycle. ``smp_epoch`` is high in gap
cycle 0, and ``smp_valid`` in pass cycles 0 to 4,091.

.. list-table:: Code tag
   :header-rows: 1

   * - ``code_tag``
     - Word
   * - ``1 e e n b``
     - code word for engine ``ee``; ``n`` is 1 for a word of the next pass,
       0 for the current one; ``b`` is bit 0 of the word number
   * - ``0 0 0 k k``
     - word ``kk`` of a first context

.. list-table:: Issue
   :header-rows: 1

   * - ``issue_data`` bits
     - Issue (bit 11 = 0)
     - First-context write (bit 11 = 1)
   * - ``[10:9]``
     - engine
     - 0
   * - ``[8]``
     - missed: end the request without a pass
     - 0
   * - ``[7:0]``
     - slot, ID ``[9:2]``
     - slot, ID ``[9:2]``

The slot's bits ``[1:0]`` are the bank and ``[7:2]`` the row in it; context
word ``k`` of a slot is at bank address ``4 row + k``.

Issues arrive in gap cycles 0 to ``ENGINES - 1``, the issue for engine
``e`` in gap cycle ``e``. No two issues of one gap name the same bank. The
first context word reaches the engine at most 6 cycles after the issue, and
the fourth at most 9.

A first-context write is an ``issue_data`` beat with bit 11 set in some
cycle ``t`` and the four context words on the code bus in cycles ``t`` to
``t + 3``, tagged ``0 0 0 k k``. First-context writes come only in pass
cycles 40 to 4,039.

E1 code words reach an engine two ways. Before each E1 pass, between the
picks and pass cycle 0, the engine receives two words tagged for the next
pass: word ``w = floor((p - 1/2) / 64)`` (modulo 64, from the start position
``p`` without the Doppler drift of earlier passes) and word ``w + 1``
(modulo 64). During the pass, once the late replica has entered the higher
of its two words, the engine asks for the word after it with a code request
on the return port, and the word arrives at most 96 cycles after the request
leaves the cluster. The word replaces the lower of the two, which the tag's
``b`` bit names. Requests leave the cluster in pass cycles 1 to 3,860 and no
later. A late tap that enters word 63, which holds only 60 chips, as late as
pass cycle 3,853 still needs word 0 before the pass ends, and the limit
leaves room for every engine to send its request after that.

.. list-table:: Return beats
   :header-rows: 1

   * - Beat
     - Bits
   * - code request
     - ``[31:30]`` = 2, ``[29:28]`` engine, ``[27:23]`` PRN - 1, ``[22:17]``
       word number, ``[16:0]`` 0
   * - result header
     - ``[31:30]`` = 1, ``[29:28]`` engine, ``[27:20]`` slot, ``[19]``
       missed, ``[18:16]`` passes - 1, ``[15:0]`` first epoch
   * - result data 0 to 4
     - the request word; early, prompt and late energy; ``{I_prompt >>> 3,
       Q_prompt >>> 3}``

A result is a header followed by its five data beats in consecutive cycles.
A data beat can have any value in bits ``[31:30]``, so a receiver counts the
five beats after a header instead of decoding them.
Results of one pass leave the cluster after the pass ends, in pass cycles 0
to 127 of the next pass. A cluster never offers more than one beat a cycle,
and code requests wait while a result is being sent.

Context
-------

A context is four 64-bit words in the home bank.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[63:32]``
     - carrier phase ``phi``
   * - 0
     - ``[31:0]``
     - code position fraction ``u``
   * - 1
     - ``[63:52]``
     - code position chip ``c``
   * - 1
     - ``[51:42]``
     - GPS ``G1`` state, stage ``k`` in bit ``k - 1``
   * - 1
     - ``[41:32]``
     - GPS ``G2`` state
   * - 1
     - ``[31:0]``
     - request word
   * - 2
     - ``[63:32]``
     - early energy
   * - 2
     - ``[31:0]``
     - prompt energy
   * - 3
     - ``[63:32]``
     - late energy
   * - 3
     - ``[31:16]``
     - epoch of the first pass
   * - 3
     - ``[15:13]``
     - passes made
   * - 3
     - ``[12:0]``
     - 0

The ``G1`` and ``G2`` fields hold the states for the chip of the late tap at
the context's position, ``floor(p - 1/2)`` modulo 1,023, so that the
engine's generators run forwards only. They are 0 for E1. A first context
has carrier phase 0, the first code position, energies, epoch and passes 0.
After a pass that does not end the request, the engine writes the context
back in pass cycles 0 to 31 of the next pass, with ``phi``, ``p`` and the
generator states of the pass end, the energies grown and the passes made
incremented. A request's context is in its home bank except between its
load and that write-back, while exactly one engine holds it.
