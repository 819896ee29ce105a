Stibnite-COR integration notes
==============================

Stibnite-COR is one hardened block of the application processor: a top level
``stibnite_cor`` with nine 256x128 SRAMs, and four placements of the hardened
cluster ``cor_cluster`` with four 256x64 context banks each. These notes give
what the chip needs to place, clock, reset, power and test it, and the budgets
that split timing between the top and the cluster. Every number below is the
one that the constraints in ``constraints/`` carry, and each is derived here.

The constraints are in picoseconds and femtofarads. One file per level serves
both modes. Sign-off names the mode in ``SIGNOFF_MODE`` (``func`` or
``shift``) and the file then holds ``scan_en`` and ``test_mode`` by case
analysis, at 0 in ``func`` and 1 in ``shift``. Without ``SIGNOFF_MODE`` the
file gives functional timing with both test inputs free and bounded, which is
how the flow reads it, so that the shift paths get hold repair.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - bottom edge, in the spine
     - 1018.25 ps (982.08 MHz)
     - 10,000 ps
     - 30 ps
     - 8 ps
   * - ``ring_clk``
     - left edge, in the band
     - 10,000 ps
     - 10,000 ps
     - 300 ps
     - 8 ps

The two clocks are asynchronous. We keep them in one timing session and bound
every crossing (see Crossings) instead of declaring clock groups, so that no
path between them goes untimed. Both clock pins see a ``BUFx2_ASAP7_75t_R``
driver, and every output a 10 fF load. Cells and nets carry 5% derates, early
and late. The SRAMs have a typical view only and carry 10%.

The cluster's timing views are written with ``TIMING_VIEWS`` set in the
environment, which drops the driver on the cluster's clock port. The top
drives that pin from its own tree, and a view would otherwise count the
driver's delay into every arc.

Clock latency
~~~~~~~~~~~~~

One flat window holds for every register at both levels: every flop at
450 ps from the ``core_clk`` pin at SS, all within 20 ps (12 ps at FF), SRAM
clock pins 30 to 45 ps ahead of their own interface registers (18 to 30 ps at
FF), insertion at most 600 ps and skew at most 100 ps.

We split that window at the cluster clock pin:

.. list-table:: Cluster clock latency budget
   :header-rows: 1

   * - Budget
     - SS
     - FF
   * - cluster pin to its flops, mean
     - 200 ps
     - 120 ps
   * - cluster flops around their mean
     - within 16 ps
     - within 10 ps
   * - cluster pin to a bank clock pin
     - 155 to 170 ps, and 30 to 45 ps ahead of the bank's registers
     - 90 to 102 ps, and 18 to 30 ps ahead
   * - top trunk to each cluster pin
     - 250 ps
     - set by the same trunk
   * - the four cluster pins against each other
     - within 4 ps
     - within 2 ps

The top's trunk delivers the four cluster pins at 450 - 200 = 250 ps at SS,
so that the cluster's flops land on the flat 450 ps. The window of 20 ps is
shared as 16 ps of spread inside a cluster and 4 ps between the four pins,
which are equally far from the hub. At FF the same split gives 10 and 2 ps of
the 12. Insertion then stays 150 ps below the 600 ps limit, and the bank
advance matches the top's SRAMs, so that skew with SRAM pins included stays
near 45 + 20 = 65 ps, under 100.

The first routed cluster (run e in runs/) misses this split. Its final views
put its registers' mean 266.3 ps after its pin at SS and 155.3 ps at FF, and
sign-off measures 40 ps of spread among them. The trunk reaches the cluster
pins 233.6 ps after the top's clock pin by the placement estimate, against
the 250 ps above, so the cluster's registers land near 500 ps, and the top's
own tree is delayed to meet them.

Those views, and run f's, were written from the final database without its
extracted wires. Read with them, the cluster's registers sit 352.6 ps after
its pin at SS and 213.6 ps at FF, not 275.4 and 160.7 ps, and the views' hold
constraints at the scan inputs grow by about 90 ps at SS. Run f's top was
balanced to the shorter figure, so by the corrected flat check its cluster
registers land about 53 ps after the top's at SS, and the top's tree must be
built again against the corrected views to close the split.

Top ports
---------

Port budgets count from the mean clock arrival at the port registers, through
the ``at_mean_arrival`` reference of the sign-off SDC helpers, so that they do
not depend on the insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min
     - Output max / min
     - Mode
   * - ``sample_valid``, ``sample_data``
     - ``core_clk``
     - 560 / 0 ps
     -
     - both
   * - ``result_ready``; ``result_valid``, ``result_data``
     - ``core_clk``
     - 460 / 0 ps
     - 460 / 0 ps
     - both
   * - ``ring_in_valid``, ``ring_in_data``; ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 4,000 / 0 ps
     - 4,000 / 0 ps
     - both
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - the chain's clock
     - 4,000 / 0 ps
     - 4,000 / 0 ps
     - shift
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 460 / 0 ps on core chains, 4,000 / 0 ps on ring chains
     - the same
     - func
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - bounded, see Resets
     -
     - both

Inside the top, the sample inputs leave ``1018 - 560 - 30 = 428`` ps before
the setup of their first register, and the result outputs leave
``1018 - 30 - 460 = 528`` ps for clock-to-output, the output buffer and the
wire. Ring ports have ``10000 - 4000 - 300 = 5700`` ps. In the functional
mode the scan ports carry nothing, but every endpoint still needs a
constraint, so they take the budget of the data ports on their clock. Each
scan port is timed on the clock of the chain behind it, which the SDC finds
from the registers that the port meets.

Cluster ports
-------------

Every cluster port is registered just inside the boundary, and the top's hub
registers sit at the other end of each path. The budgets below count from the
mean clock arrival at the cluster's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input max / min
     - Output max / min
   * - ``rst_n``, ``smp_*``, ``code_*``, ``issue_*``
     - 450 / 70 ps
     -
   * - ``ret_valid``, ``ret_data``
     -
     - leave at most 300 ps after the mean, and not before 20 ps after it
       (output delay 718.25 / -20 ps)
   * - ``scan_in``, ``scan_out`` (func)
     - 450 / 70 ps
     - as ``ret_*``
   * - ``scan_in``, ``scan_en``, ``scan_out`` (shift)
     - 5,000 / 70 ps
     - output delay 5,000 / -20 ps

Inputs, late edge
   A hub-to-cluster path needs about 150 ps: the hub's clock-to-output, the
   run from the hub to pins that face it across a 12 um channel, and the delay
   cells that give the 70 ps minimum. With up to 20 ps of spread between hub
   flops and cluster flops, 450 ps leaves the top about 280 ps of margin. The
   cluster keeps ``1018 - 450 - 30 = 538`` ps, less the setup of its port
   register, for a path that is a single input buffer and wire.

Inputs, early edge
   A port register's hold sees 8 ps of uncertainty, 5% OCV on each side of
   the 180 to 240 ps of latency after the hub tap at FF, and up to 40 ps of
   spread between top flops and cluster flops. With 40 ps of minimum delay,
   hold missed by 7 to 13 ps in the worst of the four placements. 70 ps turns
   that into a margin of 17 to 23 ps. The top meets it with delay cells at the
   hub launch, which cost no setup because the late edge has over 250 ps to
   spare, and by launching within 10 ps after the mean cluster port clock at
   FF.

Outputs, late edge
   A return beat leaves its register near the east edge, through a port
   buffer, within 300 ps of the mean arrival. The output delay is
   ``1018.25 - 300 = 718.25`` ps, of which the top spends about 150 ps on the
   run to the hub's return registers, in the same way as on the way in.

Outputs, early edge
   The hub's return registers are clocked up to 10 ps after the mean cluster
   port clock at FF, and an ASAP7 flop asks for up to about 10 ps of hold
   there. A return output therefore must not change before 20 ps after the
   mean, plus the 8 ps hold uncertainty: an output delay of -20 ps.

Scan
   The chip's scan pins have 4,000 ps outside the block. The top keeps
   1,000 ps for the run from the bottom pins up the spine to the cluster
   pins, about 150 um with buffers, so the cluster's scan inputs arrive at
   most 5,000 ps after the mean, and its outputs leave within
   ``10000 - 5000 - 30`` ps. The minimum follows the functional ports.

The cluster's SDC holds its side of each budget at its own level. The top's
side, and the budgets in all four placements, are judged by flat timing.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each may be
asserted at any time for at least 40 ns, with both clocks running. Inside,
each is taken through a two-stage synchronizer in its own domain and in the
other, assertion and release alike, so every register enters and leaves
reset on a clock edge. The clusters get a synchronous ``rst_n`` from a
pipeline in the top, so that clusters and top units leave reset in the same
cycle. The integrator must keep ``test_mode`` at 0 in functional operation.
In scan test, ``test_mode`` at 1 bypasses the reset synchronizers and the
reset pins reach the registers directly.

The reset pins have no budget of their own. In ``func`` they meet only the
first stages of their synchronizers, and the SDC bounds those paths by one
core cycle (1018.25 ps) with no hold check. In ``shift`` the bypass lets the
pins drive the resets combinationally, and the bound is the 6,000 ps that
the scan budget leaves in a 10,000 ps cycle.

Crossings
---------

Every path between ``ring_clk`` and ``core_clk`` ends on one of the exceptions
below, each a ``set_max_delay -ignore_clock_latency`` of one core cycle with a
``set_false_path -hold``. One core cycle keeps the bits of a Gray pointer
within one step of each other on the far side and lands a FIFO word long
before its pointer has passed the two synchronizer stages.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
   * - ``ring_clk``
     - ``*u_write_sync.stage1*`` of the request and code FIFOs
     - write pointers, Gray coded
   * - ``ring_clk``
     - ``*u_request_sync.stage1*``
     - status refresh request, a toggle
   * - FIFO storage registers (``*u_request_fifo.storage*``,
       ``*u_code_fifo.storage*``)
     - ``core_clk``
     - FIFO words, read after their pointer is seen
   * - ``core_clk``
     - ``*u_release_sync.stage1*`` of both FIFOs
     - release pointers, Gray coded
   * - ``core_clk``
     - ``*u_acknowledge_sync.stage1*``
     - status refresh acknowledge, a toggle
   * - ``*snapshot_core*``
     - ``ring_clk``
     - status snapshot, held until the ring has copied it
   * - ``core_rst_n``, ``ring_rst_n``
     - first synchronizer stages
     - resets, see Resets

Power
-----

The static IR-drop limit of 3% per rail is shared, since the drops of the two
levels add: 2.4% at the top and 0.6% inside a cluster (16.8 mV and 4.2 mV of
a 0.7 V rail). The top's share is the larger one because the nine 256x128
SRAMs in the band draw 36 mW in about 0.018 mm2. SRAMs are taken as 2 mW per
256x64 and 4 mW per 256x128 while clocked, so a cluster's banks draw 8 mW.
Cluster straps reach M5 and the top joins them from M6. The top's mesh on M8
and M9 must be fed at points along its M9 straps under the chip's power
bumps, not at one point per bump.

For the top's IR-drop runs we take each rail's bumps 50 um apart in both
directions, the VSS grid offset from the VDD grid by 25 um in x, each bump
with a 16 um pad over the M9 straps of its rail. The pad feeds each strap of
its rail whose centre lies under it, or the nearest one where none does, at
three points 6 um apart. ``scripts/bump_sources.py`` writes these points into the
top's sign-off configuration from the database. The cluster is fed over all
its M5 straps, which the top joins from M6.

Scan
----

Full scan with SDFH flops, chains of at most 300 flops, one clock per chain.
Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and capture is
timed as functional operation.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
   * - ``scan_in[55:0]``, ``scan_out[55:0]``
     - the top's own chains
   * - ``scan_in[56 + 20 c + k]``, ``scan_out[56 + 20 c + k]``
     - chain ``k`` (0 to 19) of cluster ``c`` (0 to 3), wired straight
       through the top to the cluster's ``scan_in[k]`` and ``scan_out[k]``

Chains 0 to 2 hold the ring's registers and shift on ``ring_clk``, and all
others shift on ``core_clk``, so both clocks must pulse during shift. The SDFH
flop has only an inverting output, so a chain inverts the pattern when its
length is odd. The chain lengths and members are listed in each build's
``scan_chains.txt``. No chain ends on a synchronizer's first stage.

Floorplan checks
----------------

``scripts/check_floorplan.py`` holds a placed level and the flow's settings
to the plan, and runs in CI on the placed database of each level:

- cluster utilization, cells and banks over the core, against 53%, accepted
  from 51% to 59%, since scan replacement (SDFHx1 is 25% larger than
  DFFHQNx1, about 2.8 points on a cluster of 4,000 flops) and placement
  buffers come after the figure is fixed, and the outline is rounded to the
  row and track grid;
- no cell in the notch or within the flow's macro halo, and no pin in the
  notch;
- cluster pins on the east edge within 30 um of the north-east corner; top
  clock, reset, sample, result and scan pins on the bottom edge within the
  spine, ring pins on the left edge in the band;
- clusters placed R0, MY, MX and R180 with channels of at most 12 um, the
  top's SRAMs in the band, banks on the cluster's south edge, and every SRAM
  pin edge facing at least 5 um of open core;
- every flop on a chain of at most 300, one clock per chain, the cluster
  chains wired in order, no chain ending on a synchronizer's first stage;
- signal routing, pins and the flow's ``max_routing_layer`` at or below the
  level's top layer (M5 for the cluster, M7 for the top).
