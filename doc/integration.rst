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

The specification sets two flat limits on ``core_clk``. Insertion is at most
600 ps at SS to every flop and SRAM clock pin, and skew is at most 100 ps at
SS and FF with the SRAM clock pins included. We split them at the cluster
clock pin into a target for each group of sinks and keep a margin on each.
Arrivals are taken midway between early and late, except for insertion,
which is the late arrival.

Two properties of the tree enter every figure below:

- The trunk leaves the ``core_clk`` pin on a driver of its own, beside the
  root of the top's tree. A path between a hub register and a cluster
  register therefore shares only the pin, and the flat hold reports give it
  no clock reconvergence credit. The whole latency on both sides is the
  non-common part.
- The derated slews add to the derated cell and net delays. In run q a
  sink's late arrival exceeds its early one by 12.2% to 15.1% of its midway
  arrival, so we take 7.5% of a latency on each side of the midway arrival
  (ε below) instead of the derates' 5%.

Skew
   We keep 20 ps of the limit, the step of one delay buffer that the ECO puts
   ahead of a leaf. Every flop and SRAM clock pin then lies in one 80 ps
   window at both corners. The top's registers take it as 40 ps either side
   of their own mean. A cluster's registers stay within 25 ps of their mean,
   and that mean within 15 ps of the top's, so they fall in the same window.
   The 15 ps holds the trunk's tuning tolerance of 12 ps, half a hub delay
   buffer's step, and half the spread of the four cluster pins.

Insertion
   We keep 30 ps of the limit, so the latest late arrival is 570 ps. The
   latest sink lies at most 40 ps after the top's mean, and its late arrival
   is 1 + ε times its midway arrival. The top's mean may thus reach
   570 / 1.075 - 40 = 490 ps at SS, and a cluster's mean 505 ps.

Split at the cluster pin
   The trunk belongs to the top. Without a delay buffer at the hub, as built
   in run q, it reaches the cluster pins at its floor of 196 ps at SS. A
   cluster's mean is its pin's arrival plus its internal latency, so that
   latency may be at most 505 - 196 = 309 ps at SS. A shorter one is matched
   by delay buffers at the hub. A longer one can only be matched by delaying
   the top's tree, which costs insertion and boundary OCV. FF has no
   insertion limit, and its latencies follow the same tree.

SRAM clock pins
   The SRAM clock pins need no advance on their interface registers, because
   hold repair meets the SRAM inputs (the specification, Clocks). They count
   in the skew only. Every SRAM clock pin, banks included, is therefore held
   to the top's window, which a bank meets when it stays within its
   cluster's own window.

.. list-table:: Clock latency targets and run q, ps
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Margin
     - Run q, SS
     - Run q, FF
   * - every flop and SRAM clock pin, spread
     - 80
     - 80
     - 20 of the skew limit
     - 75.4
     - 73.4
   * - latest late arrival
     - 570
     -
     - 30 of the insertion limit
     - 560.7
     -
   * - top's register mean
     - at most 490
     -
     - from insertion
     - 482.4
     - 299.3
   * - top's registers, from their mean
     - ±40
     - ±40
     - from skew
     - -33.5 to +41.9
     - -22.2 to +39.3
   * - SRAM clock pins, from the top's mean
     - ±40
     - ±40
     - from skew
     - -19.1 to +35.7
     - -26.4 to +30.4
   * - trunk to each cluster pin
     - its floor
     - the same trunk
     -
     - 195.4 to 196.4
     - 115.3 to 116.4
   * - cluster pin to its registers' mean
     - at most 309
     - the same tree
     - from insertion
     - 276.6 to 276.9
     - 164.3 to 164.5
   * - cluster register mean, from the top's
     - ±15
     - ±15
     - from skew
     - -10.4 to -9.0
     - -19.7 to -18.4
   * - cluster registers, from their mean
     - ±25
     - ±25
     - from skew
     - -20.4 to +23.4
     - -14.5 to +24.8
   * - the four cluster pins, spread
     - 4
     - 4
     - from skew
     - 1.0
     - 1.1

Run q's figures come from its flat sessions (``make checks``). Run q meets
the spread and insertion targets and misses two group targets:

- At SS, 39 of the top's registers lie beyond 40 ps after the top's mean.
  They are SRAM interface registers of the code feeder's first memory
  (``write_data``) and of the scheduler's request table (``sram_data``,
  ``sram_address``).
- At FF, every cluster's mean comes more than 15 ps before the top's. The
  trunk is tuned at SS only, and from SS to FF the trunk and the cluster's
  tree fall to 0.59 of their latency while the top's tree falls to 0.62. The
  hub's registers, which hang on the top's tree, then arrive late against
  the port registers (see Cluster ports).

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

Every cluster port is registered just inside the boundary. The hub's
registers sit at the other end of each data path, and the scan ports run
straight through the top to the chip's scan pins. The windows count from the
mean clock arrival at the copy's registers, the reference that the cluster's
constraints take.

.. list-table:: Cluster port windows, ps after the mean
   :header-rows: 1

   * - Ports
     - Mode
     - Inputs arrive
     - Outputs leave
   * - ``rst_n``, ``smp_*``, ``code_*``, ``issue_*``
     - both
     - 70 to 450
     -
   * - ``ret_valid``, ``ret_data``
     - both
     -
     - 20 to 300 (output delay 718.25 / -20 ps)
   * - ``scan_in``; ``scan_out``
     - func
     - 70 to 730
     - as ``ret_*``
   * - ``scan_in``, ``scan_en``; ``scan_out``
     - shift
     - 70 to 5,000
     - 20 to 5,000 (output delay 5,000 / -20 ps)

The hub's port registers are clocked 0 to 10 ps after the mean of the copy's
port registers, at SS and FF.

Boundary paths
~~~~~~~~~~~~~~

Times here count from the copy's register mean. C is the flat latency, at
most 505 ps at SS (see Clock latency) and 313 ps at FF, where run q's tree
runs at 0.62 of its SS latency. A hub register is clocked h after the mean
and a port register p, with p within the cluster's 25 ps. The SDFH flop's
library hold t_h is at most 9.3 ps at SS and 6.7 ps at FF in run q's worst
hold paths, and the hold uncertainty is 8 ps. Both ends of a path take ε of
their whole latency, since they share only the clock pin.

Inputs, early edge
   The boundary as a whole needs p - h + ε(2C + p + h) + t_h + 8 of minimum
   delay from the hub register's clock pin to the port register, 119.9 ps at
   SS and 88.5 ps at FF for p = 25 and h = 0. The window splits it. A port
   register needs its input no earlier than p + ε(C + p) + t_h + 8, less the
   cluster's own delay from the pin, so at 70 ps the cluster covers 12 ps at
   SS, and nothing at FF, with its input buffer and wire. The top delivers
   the 70 ps after its own early OCV, so a hub register at h = 0 needs
   70 + εC to the pin, 107.9 ps at SS and 93.5 ps at FF. Most of it is delay
   cells at the hub launch, which fit in the late edge below.

Inputs, late edge
   Those delay cells take about 125 ps of the late edge, and at h = 10 the
   hub's clock is ε(C + h) = 38.6 ps late at SS. About 275 ps of the 450
   remain for the hub's clock-to-output and the run across the channel. The
   cluster keeps 1018.25 - 30 - 450 = 538.25 ps, less 36 ps of early OCV on
   its capture, for its input buffer and the register's setup.

Outputs, early edge
   A hub return register needs the output no earlier than
   h + ε(C + h) + t_h + 8, less the top's delay from the pin. We keep the
   first cut's 20 ps, which run q's cluster meets with its clock-to-output
   and port buffers alone. With h up to 10 ps, the top then keeps at least
   45.9 ps from the cluster pin to each return register at SS and 28.9 ps at
   FF. It pays for them with delay cells, which cost no setup, because the
   late edge leaves the top 1018.25 - 30 - 300 = 688.25 ps.

Outputs, late edge
   The cluster's return register, up to 25 ps after the mean and then
   ε(C + 25) = 39.8 ps late at SS, drives its port buffer within the 300 ps.

Hub window
   The hub's launch and return registers share its leaves. A later hub moves
   delay cells from the inputs to the returns, one for one, and an earlier
   hub moves them back. The window of 10 ps bounds the delay cells on both
   sides, and the four cluster pins take their spread out of it.

Functional scan inputs
   These paths have no hub register. The chip's budget (see Top ports) lets
   the scan pins arrive 460 ps after the top's mean, which may lie 15 ps
   after the cluster's. We split the rest of the cycle,
   1018.25 - 30 - 460 - 15 = 513.25 ps, equally between the top's run up the
   spine and the cluster's own path, so the window closes at 730 ps. The
   first cut's 450 ps was taken from the hub's data inputs, and no top can
   meet it, since the chip's budget spends 460 ps before the run up the
   spine begins. The early edge is that of the other inputs.

Shift scan ports
   The chip's scan pins have 4,000 ps outside the block. The top keeps
   1,000 ps for the run from the bottom pins up the spine to the cluster
   pins, about 150 um with buffers, so the cluster's scan inputs arrive at
   most 5,000 ps after the mean, and its outputs leave within
   ``10000 - 5000 - 30`` ps. The early edges follow the functional ports.

The cluster's constraints still carry the first cut's 450 ps on the
functional scan inputs, and run q was built with them. The 730 ps window
takes effect there at the next rebuild of the cluster.

Run q against the windows
~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check (``make checks``, ``cluster_budgets``) judges every window
and clock target in all four placements, at SS and FF, in both modes. On
run q it fails. The table gives the worst figure over copies, corners and
modes. The driving side is the top for inputs and the cluster for outputs.

.. list-table:: Run q, ps after the mean
   :header-rows: 1

   * - Ports
     - Driving side, earliest / latest
     - Receiving side, needs from / by
   * - ``rst_n``, ``smp_*``, ``code_*``, ``issue_*``
     - 46.0 / 443.8
     - 14.2 / 795.8
   * - ``ret_*``
     - 36.6 / 287.4
     - 85.4 / 864.6
   * - ``scan_in``, func
     - 21.9 / 651.2
     - 8.8 / 813.2
   * - ``scan_out``, func
     - 42.9 / 267.4
     - -42.3 / 374.9
   * - ``scan_in``, shift
     - 38.1 / 4,206.2
     - 8.8 / 9,795.0
   * - ``scan_out``, shift
     - 42.9 / 267.4
     - -26.2 / 5,831.7

The hub's registers are clocked 4.8 to 36.6 ps after the port registers at
SS and 12.9 to 35.3 ps at FF. Flat setup and hold pass on every one of these
paths, so the misses below are of the budgets, not of timing:

- Return outputs. The path runs from the copy's ``ret_*`` register through
  its port buffer and the channel to ``u_spine/g_return[c].u_return``. The
  hub's return registers are clocked late, and the top's part of the path
  is the channel wire and one gate or hold buffer, 13.8 to 16.8 ps in the
  three return paths of the flat hold report at FF. The top's hold repair
  times the path against the cluster's timing view, whose outputs leave
  later than the window's edge, so it puts in none of the delay that the
  window asks for.
- Hub registers. At FF the clusters run ahead of the top's tree (see Clock
  latency), so every hub register lands after the window. At SS the hub's
  leaves spread over three times the window.
- Data inputs at FF. ``issue_*`` of ``u_cluster_0``, ``u_cluster_2`` and
  ``u_cluster_3``, and ``code_valid`` of ``u_cluster_0`` and
  ``u_cluster_2``, arrive before 70 ps. The top's hold repair sizes the hub
  launch's delay cells against the view's hold checks, not against the
  window.
- Scan inputs in both modes arrive before 70 ps. They come from the chip's
  pins, whose budget has no minimum delay, through the spine's buffers with
  no delay cells.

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
