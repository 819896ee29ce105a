Stibnite-COR integration notes
==============================

Stibnite-COR is the GNSS correlator pool of the application processor,
and one hardened block of the chip. Its top level
``stibnite_cor`` holds the spine logic, the ring node and nine 256x128
SRAMs. It places the hardened cluster ``cor_cluster``, with three engines
and four 256x64 context banks, four times: ``u_cluster_0`` (R0),
``u_cluster_1`` (MY), ``u_cluster_2`` (MX) and ``u_cluster_3`` (R180).
``core_clk`` runs at 982.08 MHz and the register ring's ``ring_clk`` at
100 MHz.

The figures in these notes are from run q (commit c38b3c1) unless another
run is named. Run q took the top again from its ECO on run p's database and
kept run p's cluster, whose sign-off it repeated. The cluster ends
``SIGNOFF PASS``. The top ends ``SIGNOFF OPEN`` on its size and its mutants,
while setup, hold, slew, clocks, IR drop, DRC and LVS pass. Flat timing
across both levels passes, but the cluster budget check and the check of
the SRAM clock lead (Design review, DR-6) fail, so the block is not signed
off.

Outline and pins
----------------

The die is 330.048 x 345.6 um less its upper-right corner, which is left to
the always-on sensor hub. Coordinates are in um from the die's lower-left
corner. The block's outline runs through these corners:

   (0, 0), (330.048, 0), (330.048, 230.4), (220.032, 230.4),
   (220.032, 345.6), (0, 345.6)

The notch is thus 110.016 um wide and 115.2 um high. In the final DEF it has
no rows, a placement blockage and routing obstructions on M1 to M9, and the
power grid stage fails if a strap or supply pin of the block enters it. The
clusters stand in two mirrored pairs beside the spine, and the nine SRAMs in
one row along the top edge, left of the notch (Floorplan, sections Clusters
and Band).

Every signal pin is on the bottom or the left edge. Pins are 0.096 um apart
and alternate between two layers, so each layer keeps a pitch of 0.192 um.
Buses run from bit 0 in the order given.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Layers
     - Order
   * - bottom, in the spine
     - 359
     - x = 147.9 to 182.2
     - M5, M7
     - From the left:

       * ``scan_in``, then ``scan_out``, of the chains of ``u_cluster_0``
         and ``u_cluster_2``
       * the top's own ``scan_in[55:0]``
       * ``sample_valid``, ``sample_data[15:0]``, ``core_rst_n``,
         ``scan_en``, ``test_mode``, ``core_clk``, ``result_ready``,
         ``result_valid``, ``result_data[63:0]``
       * the top's own ``scan_out[55:0]``
       * ``scan_in``, then ``scan_out``, of the chains of ``u_cluster_1``
         and ``u_cluster_3``
   * - left, in the band
     - 100
     - y = 307.2 down to 297.7
     - M4, M6
     - From the top: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``

A cluster's scan ports are on its own side of the spine, so that its chains
leave the block beside it. The supply pins are the top's M9 straps (see
Power).

Layers, halos and keep-outs
---------------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - ``stibnite_cor``
     - ``cor_cluster``
   * - M1, M2
     - row rails, signals on M2
     - row rails, signals on M2
   * - M3, M4
     - signals
     - signals, and every signal pin on M4
   * - M5
     - signals, power straps
     - signals, power straps, which are its supply pins
   * - M6, M7
     - signals and power straps, over the clusters too
     - none
   * - M8, M9
     - power only, with the supply pins on M9
     - none

Routing stops at M7 at the top and at M5 in the cluster. In run q the top's
signal wires lie on M2 to M7 and the cluster's on M2 to M5. The cluster's
abstract obstructs M1 to M5 over its whole outline, so the top reaches a
cluster only at its pins and crosses it on M6 and M7.

Inside the block three kinds of area are kept out:

- The notch, as above.
- A halo of 2 um round every SRAM and every cluster. Rows stop at it, so no
  standard cell sits within it, and the SRAMs' own power grids take the same
  halo.
- A strip of M5 reaching 1.2 um to each side of every SRAM's pin edge, past
  its corners, during global and detailed routing and in the ECO and patch
  stages, so that the SRAM pins are reached on M4. These obstructions are
  removed before each database is written and are in no view.

Clocks
------

The constraints in ``constraints/`` carry every budget in these notes, in
picoseconds and femtofarads. One file per level serves both modes. Sign-off
names the mode in ``SIGNOFF_MODE`` (``func`` or ``shift``) and the file then
holds ``scan_en`` and ``test_mode`` by case analysis, at 0 in ``func`` and 1
in ``shift``. Without ``SIGNOFF_MODE`` the file gives functional timing with
both test inputs free and bounded, which is how the flow reads it, so that
the shift paths get hold repair.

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

``core_clk`` enters at the bottom edge in the middle of the spine, and a
trunk of our own climbs the spine to the hub. The clock-tree stage builds it
after the tree builder has made the top's own tree, with the cluster and SRAM
clock pins taken off the net beforehand:

- A ``BUFx16f`` just above the clock pin drives one ``BUFx12`` at the hub,
  about 113 um up, in the middle of the spine and level with the channel
  between the cluster pairs.
- The hub buffer drives one ``BUFx12`` placed 4 um outside each cluster's
  clock pin, over wires of equal length, since the four pins stand equally
  far from the hub.
- The top's own tree hangs from the clock pin beside the trunk, and each
  SRAM clock pin joins a leaf of that tree (Floorplan, Clock trees).

The trunk aims the cluster pins at the top registers' mean arrival at SS
less the cluster's own mean latency, which the final cluster views give.
While the pins are early the stage adds ``BUFx4`` delay buffers at the hub,
and while they are late it adds ``BUFx12`` delay buffers ahead of the top's
own tree. It stops when the pins are within 12 ps of the aim or a step
crosses it. In run q, whose clock-tree stage is run p's, the trunk alone was
late and the stage put two delay buffers ahead of the top's tree. After
routing, the ECO gives a ``BUFx4`` to any top leaf that arrives more than
65 ps before the cluster registers' mean, and in run q it found none. The
trunk has no layer rule of its own and is routed like any clock net, on M5
and below in run q.

``ring_clk`` enters at the top of the ring pins on the left edge, and the
tree builder gives it a tree of its own in the ring node at the band's left
end.

The clock reference of the hand-off is the generated table "Stibnite-COR
clock arrivals" (section Summary). It gives the arrival at every cluster
clock pin, SRAM clock pin and port register at SS and FF. The budgets that
these arrivals are held to are in Clock latency and Cluster ports below.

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

Port budgets count from the mean clock arrival at the port registers,
through the ``at_mean_arrival`` reference of the sign-off SDC procedures, so
that they do not depend on the insertion delay.

In run q the top's ECO repaired hold at the 151 input ports on ``core_clk``
for a launch 17.0 ps before the budget's reference register. Flat timing of
both levels averages over the cluster registers too, which arrive earlier
than the top's, so in flat timing these ports launch earlier than in
sign-off. The budgets in the table are unchanged.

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

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous, and the
block needs no order between them. At power-up the chip holds both low for at
least 40 ns with both clocks running, and may release them in either order.
Later, either may be asserted alone at any time, for the same 40 ns at
least. The integrator must keep ``test_mode`` at 0 in functional operation.

Inside, each pin is taken through a two-stage synchronizer in every domain
that uses it, assertion and release alike, so every register enters and
leaves reset on a clock edge. No flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Taken through
     - Alone, it
   * - ``core_rst_n``
     - a synchronizer on ``core_clk``, two stages in the spine, and one
       more register next to each top unit and inside each cluster. The
       ring node has its own synchronizer on ``ring_clk``.
     - clears the core domain, the clusters and both FIFOs of the ring
       node. The ring node passes flits on, answers reads and refuses
       posts and code writes until it sees the release. The code memory
       keeps its contents.
   * - ``ring_rst_n``
     - a synchronizer on ``ring_clk``, and one on ``core_clk`` for the read
       side of the ring node's FIFOs
     - clears the ring node, ``CODE_ADDR`` and both FIFOs. The request
       table, passes and results go on.
   * - cluster ``rst_n``
     - no pin of the block. The spine's second stage has a copy for every
       cluster, and each cluster registers it again at its port.
     - follows ``core_rst_n`` only, so the clusters leave reset in the same
       cycle as the top's units. It clears the engines, the swap controller
       and the valid bits of the port registers. The banks keep their
       contents, which no request reads before its first context has been
       written again.

Posts that the ring node has acknowledged but not yet handed to the table
are lost in either reset. The edges at which each reset acts at the ports
are given in the interface specification (Stibnite-COR interface, Resets).
The testbench asserts each reset alone in mid-traffic and makes an access in
the first cycles after each release, in functional and in scan test mode
(Top-level testbench, Runs). In scan test, ``test_mode`` at 1 bypasses the
reset synchronizers and the reset pins reach the registers directly.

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

The static IR-drop limit of 3% per rail is split between the levels, since
their drops add: 2.4% at the top and 0.6% inside a cluster (16.8 mV and
4.2 mV of the 0.7 V rail of the analysis). SRAMs are taken as 2 mW per
256x64 and 4 mW per 256x128 while clocked, and the cells' power comes from
the activity of the testbench's sustained workload.

The top's supply pins are its M9 straps, 1.6 um wide, which run north to
south in pairs, VSS 2 um west of VDD, one pair every 10.8 um over the whole
block outside the notch. M8 runs east to west in the same pairs at the same
pitch. M5 to M7 take the grid down to the rows, and M6 joins the clusters'
M5 straps, which are a cluster's supply pins.

The chip must feed the mesh at points along the M9 straps under its power
bumps, not at one point per bump. For the top's sign-off we take this feed:

- Each rail has bumps 50 um apart in both directions, VDD from (25, 25)
  and VSS from (50, 25), so the VSS grid is offset by half a pitch in x.
- A bump's 16 um pad feeds each M9 strap of its rail whose centre lies under
  it, or the nearest one within 25 um where none does.
- A fed strap takes three points 6 um apart along it, centred on the bump.

``scripts/bump_sources.py`` writes these points into the top's sign-off
configuration from the database. A cluster is fed over all its M5 supply
pins. Run q measured:

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Fed at
     - Worst static drop
     - Where
   * - ``stibnite_cor``
     - VDD
     - 183 points on M9
     - 2.049% (14.3 mV)
     - over ``u_cluster_1``
   * - ``stibnite_cor``
     - VSS
     - 162 points on M9
     - 1.857% (13.0 mV)
     - over ``u_cluster_1``
   * - ``cor_cluster``
     - VDD
     - its M5 supply pins
     - 0.361% (2.53 mV)
     - at a clock leaf buffer
   * - ``cor_cluster``
     - VSS
     - its M5 supply pins
     - 0.351% (2.46 mV)
     - at the same buffer

The project's IR share check adds the worst rails of the two levels, which
gives 2.410% against the 3% limit. If the chip's bumps over the block are
sparser than the feed above, the top's figure no longer holds, and the
analysis must be run again with the chip's own bump map.

Scan
----

Full scan with SDFH flops, stitched by location, one clock per chain and at
most 300 flops a chain. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1, and capture is timed as functional operation. The test
enable of every clock gate is ``scan_en``, so every register sees its clock
in shift.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out``
     - Chains
     - Clock
     - Flops per chain
   * - ``[2:0]``
     - the ring node's registers
     - ``ring_clk``
     - 245 to 246
   * - ``[55:3]``
     - the top's other registers
     - ``core_clk``
     - 267 to 268
   * - ``[56 + 20 c + k]``
     - chain ``k`` (0 to 19) of cluster ``c`` (0 to 3), wired straight
       through the top to the cluster's ``scan_in[k]`` and ``scan_out[k]``
     - ``core_clk``
     - 220 to 221

The top holds 14,930 scan flops, 737 of them on ``ring_clk``, and each
cluster 4,411. Both clocks must pulse during shift. The SDFH flop has only
an inverting output, so a chain of odd length inverts the pattern. Each
build lists the members of every chain in its ``scan_chains.txt``. No chain
ends on a synchronizer's first stage.

In run q, ``make scan-sim`` shifted a pattern through every chain of the
routed netlists: the cluster's 20 chains on the cluster alone, and all 136
top ports with the cluster's netlist in every cluster instance. Both ended
``SCAN PASS``. That simulation drives both clock pins from one 100 MHz clock
and has no delays, so shift timing rests on sign-off's ``shift`` mode, which
passes setup and hold at both levels.

Hand-off views
--------------

The block is handed over as these views:

.. list-table::
   :header-rows: 1

   * - View
     - ``stibnite_cor``
     - ``cor_cluster``
   * - GDS
     - assembled, with the four cluster layouts merged
     - the cluster's layout
   * - LEF abstract
     - the block
     - the cluster
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - gate netlist
     - routed
     - routed
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF
   * - SDC
     - ``func`` and ``shift``
     -

They leave out two things:

- The SRAM layouts. The kit gives ``fakeram_256x64`` and
  ``fakeram_256x128`` as abstracts only, so both GDS files hold them as
  empty cells, which the chip fills with its own SRAM layouts.
- Exact SRAM timing. Every figure that rests on the SRAMs' typical-only
  views (see Clocks) at SS or FF is an estimate.

The three SPEF corners of each level come from one extraction with the kit's
single set of RC rules, so they are the same file and the corners differ in
their cell libraries only. Run q's build already holds the assembled GDS,
both routed netlists, both levels' SPEF and the cluster's LEF and Liberty
views. The top's LEF abstract, its Liberty views and the SDC per mode come
from the view writer.

Floorplan checks
----------------

``scripts/check_floorplan.py`` holds a placed level and the flow's settings
to the plan. CI runs it on the cluster's placed database. It takes the top's
database too, but was not run on the top in run q. It checks:

- Cluster utilization, cells and banks over the core, against 53%, accepted
  from 51% to 59%, since scan replacement (SDFHx1 is 25% larger than
  DFFHQNx1, about 2.8 points on a cluster of 4,000 flops) and placement
  buffers come after the figure is fixed, and the outline is rounded to the
  row and track grid.
- No cell in the notch or within the flow's macro halo, and no pin in the
  notch.
- Cluster pins on the east edge within 30 um of the north-east corner, top
  clock, reset, sample, result and scan pins on the bottom edge within the
  spine, and ring pins on the left edge in the band.
- Clusters placed R0, MY, MX and R180 with channels of at most 12 um, the
  top's SRAMs in the band, banks on the cluster's south edge, and every SRAM
  pin edge facing at least 5 um of open core.
- Every flop on a chain of at most 300, one clock per chain, the cluster
  chains wired in order, no chain ending on a synchronizer's first stage.
- Signal routing, pins and the flow's ``max_routing_layer`` at or below the
  level's top layer (M5 for the cluster, M7 for the top).
