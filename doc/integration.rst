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

The figures in these notes are from run v unless another run is named
(run record "Run v: the top's ECO again, each window buffer driving a share
of its wire"). Run v made the top again from its ECO on, on run t's routed
database; the cluster and the top's stages up to routing are run t's
(release 1.1, run record "Run t: release 1.1, the ring node's mend laid
out"). In run v the top ends ``SIGNOFF OPEN`` on its size and its mutants;
flat timing passes in both modes, and the cluster budgets miss by 657.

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

Routing stops at M7 at the top and at M5 in the cluster. In run v the top's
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
crosses it. In run t, whose tree run v keeps, the trunk alone was late
(cluster pins at 229.7 ps against an aim of 226.3 ps in the stage's
estimate) and the stage put one delay buffer ahead of the top's tree and
none at the hub. After routing, the ECO gives a ``BUFx4`` to any top leaf
that arrives more than 65 ps before the cluster registers' mean, and in run
u it found none. The trunk
has no layer rule of its own and is routed like any clock net, on M5 and
below in run q; the plan's M6 and M7 are not used.

``ring_clk`` enters at the top of the ring pins on the left edge, and the
tree builder gives it a tree of its own in the ring node at the band's left
end.

The clock reference of the hand-off is the generated "Stibnite-COR clock
arrival table" (sections Insertion and skew, and Group arrivals). It gives
the arrival at every cluster clock pin, SRAM clock pin and port register at
SS and FF. The budgets that
these arrivals are held to are in Clock latency and Cluster ports below.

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
   and that mean within 15 ps of the top's at SS and at FF, so they fall in
   the same window.

Corners
   The trunk is tuned at SS, but the trees do not scale alike. From SS to FF
   the top's registers fall to 0.620 of their latency in run q, while the
   trunk and the cluster's tree fall to 0.592 to 0.593. A cluster that lies
   o after the top's mean at SS therefore lies about 0.593 o - 13.2 ps after
   it at FF. To keep both corners within 15 ps, the trunk must put every
   cluster's mean between -2.5 and +15 ps from the top's at SS. The lower
   end is that of the copy that scales least. This range is the SS target,
   and the trunk's tuning has to fit in it with half the spread of the four
   cluster pins.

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

.. list-table:: Clock latency targets and run v, ps
   :header-rows: 1

   * - Target
     - SS
     - FF
     - Margin
     - Run v, SS
     - Run v, FF
   * - every flop and SRAM clock pin, spread
     - 80
     - 80
     - 20 of the skew limit
     - 67.2
     - 67.9
   * - latest late arrival
     - 570
     -
     - 30 of the insertion limit
     - 555.6
     -
   * - top's register mean
     - at most 490
     -
     - from insertion
     - 496.0
     - 309.8
   * - top's registers, from their mean
     - ±40
     - ±40
     - from skew
     - -38.8 to +23.7
     - -33.5 to +24.3
   * - SRAM clock pins, from the top's mean
     - ±40
     - ±40
     - from skew
     - -31.8 to -6.8
     - -35.8 to +0.5
   * - trunk to each cluster pin
     - its floor
     - the same trunk
     -
     - 196.3 to 196.7
     - 116.4 to 116.9
   * - cluster pin to its registers' mean
     - at most 309
     - the same tree
     - from insertion
     - 276.6 to 276.9
     - 164.3 to 164.5
   * - cluster register mean, from the top's
     - -2.5 to +15
     - ±15
     - from skew, over both corners
     - -23.1 to -22.5
     - -29.1 to -28.4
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
     - 0.4
     - 0.5

Run v's figures come from its flat sessions (``make checks``). The check
judges the clock targets on the ``func`` sessions and requires the ``shift``
sessions to give the same arrival, within 0.1 ps, at every sink. Case
analysis on ``scan_en`` and ``test_mode`` reaches no clock path once the
sessions read the clock gates as sign-off does (each gate passes the clock
with its test enable held at 1), so a difference would mean a broken
session. In run v the two modes agree within 0.0 ps at every sink.

Run v meets the spread and insertion targets and misses three group
targets, all with the tree of run t:

- The top's register mean is 496.0 ps at SS, over its 490 ps.
- Every cluster's mean lies below its range at both corners. The clock-tree
  stage aimed the trunk at the top's mean at SS, and the corner divergence
  above then puts each cluster 28.4 to 29.1 ps ahead of the top's mean at
  FF.
- The hub's registers, below.

Top ports
---------

Port budgets count from the mean clock arrival at the port registers,
through the ``at_mean_arrival`` reference of the sign-off SDC procedures, so
that they do not depend on the insertion delay.

In run v the top's ECO repaired hold at the 151 input ports on ``core_clk``
for a launch 16.2 ps before the budget's reference register, which it
picks on the route's extraction as sign-off does. Flat timing of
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
     - 20 to 300
   * - ``scan_in``; ``scan_out``
     - func
     - 70 to 730
     - as ``ret_*``
   * - ``scan_in``, ``scan_en``; ``scan_out``
     - shift
     - 70 to 5,000
     - 20 to 4,970

Hub window
   A hub register is clocked h after the copy's register mean, and h must
   lie between 0 and 10 ps at FF (Design review, DR-7). We count h from the
   same mean as the windows. In run q the port registers' own mean lies
   1.0 ps after it at SS and 3.7 ps at FF. The hub registers hang on the
   top's tree and fall to 0.621 of their latency from SS to FF, faster than
   the cluster's registers (see Clock latency, Corners), so a hub register
   gains 13.2 to 13.7 ps on the copy's registers. No hub register can
   therefore lie within 0 to 10 ps at both corners. The window holds at FF,
   and at SS it corresponds to h between -22.0 and -5.2 ps, which the paths
   below use.

   The hub's launch and return registers share its leaves. A later hub moves
   delay cells from the inputs to the returns, one for one, and an earlier
   hub moves them back. The window bounds the delay cells on both sides, and
   the four cluster pins take their spread out of it.

Boundary paths
~~~~~~~~~~~~~~

C is the flat latency, at most 505 ps at SS (see Clock latency) and 313 ps
at FF, where the top's tree runs at 0.62 of its SS latency. A port register
is clocked p after the mean, with p within the cluster's 25 ps. The SDFH
flop's library hold t_h is at most 9.3 ps at SS and 6.7 ps at FF in run q's
worst hold paths, and the hold uncertainty is 8 ps. Both ends of a path take
ε of their whole latency, since they share only the clock pin.

Inputs, early edge
   The boundary as a whole needs p - h + ε(2C + p + h) + t_h + 8 of minimum
   delay from the hub register's clock pin to the port register. For p = 25
   that is 88.5 ps at FF with h = 0 and 140.3 ps at SS with h = -22.0. The
   window splits it. A port register needs its input no earlier than
   p + ε(C + p) + t_h + 8, less the cluster's own delay from the pin, so at
   70 ps the cluster covers 12 ps at SS, and nothing at FF, with its input
   buffer and wire. The top delivers the 70 ps after its own early OCV, so a
   hub register needs 70 - h + ε(C + h) to the pin, 93.5 ps at FF and
   128.2 ps at SS. Delay cells at the hub launch make up the difference, and
   they are sized at FF. Run q's shortest hub-to-port path, to
   ``issue_data[11]`` of ``u_cluster_3``, takes 45.4 ps at FF and 88.2 ps at
   SS, so a launch sized to 93.5 ps at FF gives 181.6 ps at SS and covers the
   SS minimum too.

Inputs, late edge
   With 7.5% on each side of their midway delay, the same delay cells take
   about 211 ps of the late edge at SS, and at h = -5.2 the hub's clock is
   h + ε(C + h) = 32.3 ps late. About 205 ps of the 450 remain for the hub's
   clock-to-output and the run across the channel. The plan's hub path of
   about 150 ps fits with some 55 ps to spare. The cluster keeps
   1018.25 - 30 - 450 = 538.25 ps, less 36 ps of early OCV on its capture,
   for its input buffer and the register's setup.

Outputs, early edge
   A hub return register needs the output no earlier than
   h + ε(C + h) + t_h + 8, less the top's delay from the pin. We keep the
   first cut's 20 ps, which run q's cluster meets with its clock-to-output
   and port buffers alone. The top must then keep h + ε(C + h) + t_h + 8 - 20
   from the cluster pin to each return register. This grows with the
   register's own h, so the check judges it for every register from that
   register's clock. Within the window it is at most 28.9 ps at FF (h = 10)
   and 29.6 ps at SS (h = -5.2). A hub register outside the window needs
   more. In run q, ``u_spine/g_return[0].u_return/port_valid`` captures
   ``ret_valid`` of ``u_cluster_0`` and is clocked 29.5 ps after the mean at
   FF. It needs about 50 ps and holds by 2.8 ps, the least hold slack of any
   boundary path in run q. The top pays for the delay with delay cells,
   which cost no setup, because the late edge leaves the top
   1018.25 - 30 - 300 = 688.25 ps.

Outputs, late edge
   The cluster's return register, up to 25 ps after the mean and then
   ε(C + 25) = 39.8 ps late at SS, drives its port buffer within the 300 ps.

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
   pins, about 150 um with buffers. The cluster's scan inputs therefore
   arrive at most 5,000 ps after the mean, and its outputs must leave by
   10000 - 5000 - 30 = 4,970 ps. The early edges follow the functional ports.

The output windows charge the setup and hold uncertainty once, on the far
side's register. The cluster's constraints charge them again on the cluster
side, with output delays of 718.25 / -20 ps on ``ret_*`` and the functional
``scan_out``, so run q's cluster was built to leave from 28 to 270 ps. In
shift their 5,000 / -20 ps gives 28 to 4,970 ps. The windows in the table
are the budget, and the check judges them.

Run v against the windows
~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check (``make checks``, ``cluster_budgets``) judges every window in
all four placements, at SS and FF, in both modes. It also requires every
port group of every copy in every session, with its full count of bits, and
a hub register for every data bit. A missing group stops the check. On run v
it fails with 657 misses (run u: 690; run t: 1,349 by the same check; run
s: 1,298 before the flat sessions' mend). The table gives the worst figure over
copies, corners and modes. The driving side is the top for inputs and the
cluster for outputs.

.. list-table:: Run v, ps after the mean
   :header-rows: 1

   * - Ports
     - Driving side, earliest / latest
     - Receiving side, needs from / by
   * - ``rst_n``, ``smp_*``, ``code_*``, ``issue_*``
     - 80.8 / 468.9
     - 26.0 / 787.0 (func)
   * - ``ret_*``
     - 37.0 / 277.6
     - 15.9 / 794.8 (func)
   * - ``scan_in``, func
     - 41.0 / 715.1
     - 19.5 / 802.4
   * - ``scan_out``, func
     - 43.7 / 265.5
     - -41.0 / 386.5
   * - ``scan_in``, shift
     - 41.0 / 4,255.1
     - 19.5 / 9,784.2
   * - ``scan_out``, shift
     - 43.7 / 265.5
     - -41.0 / 5,828.2

The hub's registers are clocked 4.1 to 39.0 ps after the copy's register
mean at SS and 15.8 to 38.7 ps at FF. Flat setup and hold pass on every one
of these paths, so the misses below are of the budgets, not of timing. The
counts were taken from a listing of every miss, made by the same check
outside the build (its report lists the first 40):

.. list-table:: Run v misses
   :header-rows: 1

   * - Miss
     - func
     - shift
   * - hub register outside 0 to 10 ps at FF
     - 544
     -
   * - ``scan_in`` before 70 ps at FF
     - 30
     - 30
   * - ``scan_in`` before 70 ps at SS
     - 20
     - 20
   * - ``rst_n`` after 450 ps at SS
     - 2
     - 2
   * - cluster register mean outside its range, four copies at both corners
     - 8
     -
   * - the top's register mean over 490 ps at SS
     - 1
     -

- Delay buffers. The top's ECO puts a chain of ``BUFx2`` delay buffers on
  the top's side of each cluster pin whose window the top misses, after its
  own repairs: ahead of an input that arrives before 70 ps, behind an output
  whose hub register needs it after 20 ps. It times each round on wires
  estimated from the placement, against the copy's mean taken as its clock
  pin's arrival plus the views' latency, with margins of 5 ps past the
  earliest bound for inputs, 25 ps inside it for outputs and 60 ps inside
  the latest bound at SS for inputs, and spreads each chain along the wire
  so that the driver and every buffer drive an equal share. In run v it put
  792 buffers at 285 pins (``eco_windows.rpt``). Every return output and
  every issue, code and sample input is inside its window.
- Scan inputs. Their window is 660 ps wide, and they come from the chip's
  pins with a budget of 0 to 460 ps. On the 20 scan inputs of each of
  ``u_cluster_2`` and ``u_cluster_3`` the late arrival at SS already lay
  within the ECO's 60 ps margin of 730 ps, so they got no buffer and arrive
  41.0 to 69.5 ps after the mean. In run u, with a margin of 15 ps, the
  same ports got buffers and 39 scan inputs arrived up to 772.9 ps at SS:
  the estimates read those wires faster than the extraction does, and the
  window is narrower than the spread of these ports' arrivals through the
  top.
- Cluster resets. ``rst_n`` of ``u_cluster_1`` and ``u_cluster_3`` arrives
  465.9 and 468.9 ps after the mean at SS (447.9 ps at most in run u). It
  needs no delay buffer, so the ECO does not judge its late bound.
- Hub registers. The clusters run ahead of the top's tree at FF (see Clock
  latency), and the hub's leaves for one copy spread over up to 22.7 ps,
  more than twice the window.

Next fix
~~~~~~~~

The misses need a rebuild of the cluster and the top. The clock-tree stage
must aim each cluster's register mean 6 ps after the top's at SS and stop
within 6.5 ps of that aim, which needs a delay step at the hub of at most
13 ps against a ``BUFx4``'s 24 ps. It must also balance the hub's leaves
into the FF window. The ECO's delay buffers must be timed on wires nearer
the extraction's than the placement estimates, so that the scan inputs'
narrow window can be met at both ends, and the ECO must hold every input's
late bound, the cluster resets' too. The cluster's
constraints must take output delays of 688.25 / -12 ps on ``ret_*`` and the
functional ``scan_out``, -12 ps as the shift minimum on ``scan_out``, and an
input delay of 730 ps as the functional maximum on ``scan_in``. Run q's
cluster met its own 270 ps edge, yet its ``ret_*`` leave up to 287.4 ps
after the mean flat, so the flat check stays the judge of these windows.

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
     - clears the ring node's flit path, ``CODE_ADDR`` and both FIFOs.
       The request table, passes and results go on, and so does the ring
       node's status snapshot, whose handshake and copy only the core
       reset clears.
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
M5 straps, which are a cluster's supply pins. The extra M8 pairs that the
grid script asks for over the SRAM band are not built (Floorplan, Top, Power
grid), and the figures below are measured without them.

The chip must feed the mesh at points along the M9 straps under its power
bumps, not at one point per bump. For the top's sign-off we take this feed:

- Each rail has bumps 50 um apart in both directions, VDD from (25, 25)
  and VSS from (50, 25), so the VSS grid is offset by half a pitch in x.
- A bump's 16 um pad feeds each M9 strap of its rail whose centre lies under
  it, or the nearest one within 25 um where none does.
- A fed strap takes three points 6 um apart along it, centred on the bump.

``scripts/bump_sources.py`` writes these points into the top's sign-off
configuration from the database. A cluster is fed over all its M5 supply
pins. Run v measured the top, and run t the cluster:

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

In run v, ``make scan-sim`` shifted a pattern through every chain of the
routed netlists: the cluster's 20 chains on the cluster alone, and all 136
top ports with the cluster's netlist in every cluster instance. Both ended
``SCAN PASS``. That simulation drives both clock pins from one 100 MHz clock
and has no delays, so shift timing rests on sign-off's ``shift`` mode, which
passes setup and hold at both levels.

Hand-off views
--------------

``make handoff``, the last step of ``make signoff``, writes the views from
the final databases into ``build/handoff/``, reads each one back with the
tool that will take it, and writes ``MANIFEST`` beside them (file, corner
or mode, the script that wrote it, and the commit). The views are build
results and are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``stibnite_cor``
     - ``cor_cluster``
   * - GDS
     - ``stibnite_cor.gds``: the routed top with the cluster's layout merged
       in at R0, MY, MX and R180
     - ``cor_cluster.gds``
   * - LEF abstract
     - ``stibnite_cor.lef``: signal pins, M9 supply pins, M1 to M7 blocked
       over the outline less the notch, the M8 straps as obstructions
     - ``cor_cluster.lef``: the abstract that the top is built against, M1
       to M5 blocked over the whole outline
   * - Liberty
     - ``stibnite_cor_ss.lib``, ``_tt``, ``_ff``: one session a corner
     - ``cor_cluster_ss.lib``, ``_tt``, ``_ff``: the views that the top
       reads, one session a corner
   * - gate netlist
     - ``stibnite_cor.v``, routed, with the clusters as instances
     - ``cor_cluster.v``, routed
   * - SPEF
     - ``stibnite_cor.spef``, for every corner
     - ``cor_cluster.spef``, for every corner
   * - SDC
     - ``stibnite_cor_func.sdc`` and ``stibnite_cor_shift.sdc``
     -

The two SDC files are written by OpenSTA's ``write_sdc`` from a session on
the final database at SS, so they stand alone: they source nothing, and
each port delay is a number counted from a named register clock pin
(``-reference_pin``), the register whose arrival is the mean of its clock's
registers, as the project's constraints choose it. The read-back lists
each reference pin with its early and late arrival at every corner.

The top's SDC files and timing models carry no driving cell on any pin. A
timing model counts a port's driver into its arcs, and the clock pin's
driver into every arc, while the chip drives each pin from cells of its own
whose delay its timing adds again. Sign-off timed the block with a
``BUFx2_ASAP7_75t_R`` at every input (see Clocks). The cluster's views
leave only the cluster's clock pin undriven, as the top reads them, so
their data input arcs include the ``BUFx2`` that the cluster's constraints
put on every input; the top's own timing of the clusters is judged flat
(the own checks) and does not rest on these arcs alone.

The views leave out, or only estimate:

- The SRAM layouts. The kit gives ``fakeram_256x64`` and
  ``fakeram_256x128`` as abstracts only, so both GDS files hold them as
  empty cells, which the chip fills with its own SRAM layouts.
- Exact SRAM timing. Every figure that rests on the SRAMs' typical-only
  views (see Clocks) at SS or FF is an estimate.
- Corner parasitics. Each level has one extraction with the kit's single
  set of RC rules, and the same SPEF serves every corner, so the corners
  differ in their cell libraries only.
- On-chip variation. ``write_timing_model`` leaves the derates out, so the
  models hold the block's own delays without the 5% and 10% derates of the
  constraints. The chip applies its own.
- Fill, decap and tap cells, which have no function, are left out of both
  netlists. The GDS and DEF hold them.

Each view is read back once:

- Each GDS in KLayout: one top cell, every cell below it a LEF macro or a
  via of the LEF and DEF files, only the SRAMs empty, each cluster copy at
  its DEF place and orientation, and each merged copy with the same
  instances and shapes on every layer as ``cor_cluster.gds``.
- The top's LEF and each Liberty model in OpenROAD: the macro's size and
  pins, nothing in the notch, an obstruction on every signal layer, and the
  model's pins equal to the LEF's signal pins. The model is then timed in
  a wrapper with the functional clocks and each port's delay at 0, and its
  setup and hold at every input and its clock-to-output at every output are
  compared at each corner with flat timing of both routed netlists and
  their extraction, under the delivered functional SDC with each port's
  delay at 0. A difference beyond 2 ps is listed as a miss, with the flat
  figure without derates beside it to show the cause.
- Each SDC in OpenSTA on the top's netlist and extraction with the
  cluster's SS view, which must give every port the slack that the writing
  session gave it.

Read-back in run v
~~~~~~~~~~~~~~~~~~

``make handoff`` ran beside run v's sign-off of the top and ended
``PASS hand-off read-back: every view was read``:

- Both GDS files read back in KLayout: one top cell each, every cell a LEF
  macro or a via, only the SRAMs empty, the four cluster copies at their
  DEF places and orientations, each with the 487,498 instances and every
  layer's shapes of ``cor_cluster.gds``.
- The top's abstract: 330.048 x 345.6 um, class BLOCK, 461 pins (459
  signal pins and the VDD and VSS pins on M9), M1 to M7 blocked over the
  outline less the notch, the M8 straps as 64 obstructions, nothing in the
  notch. Each corner's model has exactly the LEF's signal pins.
- Both SDC files give every one of the 459 ports the slack of the writing
  session, within 0.000 ps (func: setup +3.645 ps, hold +11.794 ps at SS;
  shift: +830.561 ps and +19.812 ps).
- The models against flat timing (1,816 figures a corner)::

    ss: 1816 figures, 16 within 2.0 ps, 1800 misses; against flat timing without derates the largest difference is 84.61 ps
    tt: 1816 figures, 37 within 2.0 ps, 1779 misses; against flat timing without derates the largest difference is 57.44 ps
    ff: 1816 figures, 106 within 2.0 ps, 1710 misses; against flat timing without derates the largest difference is 42.04 ps
    ff misses, not explained by derate or cluster view: 328, largest 20.67 ps
    ff misses, on-chip variation: the model carries no derate: 579, largest 22.55 ps
    ff misses, path through a cluster: its timing view against its netlist: 303, largest 53.43 ps
    ff misses, the model has one clock-to-output arc, the late one: 500, largest 64.63 ps
    ss misses, not explained by derate or cluster view: 339, largest 30.51 ps
    ss misses, on-chip variation: the model carries no derate: 557, largest 35.83 ps
    ss misses, path through a cluster: its timing view against its netlist: 404, largest 84.51 ps
    ss misses, the model has one clock-to-output arc, the late one: 500, largest 120.44 ps
    tt misses, not explained by derate or cluster view: 340, largest 24.23 ps
    tt misses, on-chip variation: the model carries no derate: 549, largest 26.79 ps
    tt misses, path through a cluster: its timing view against its netlist: 390, largest 67.90 ps
    tt misses, the model has one clock-to-output arc, the late one: 500, largest 84.45 ps

  The misses that the derates do not explain are listed one by one in
  ``readback.rpt``. Those through a cluster rest on the cluster's view
  against its netlist, and the rest were not investigated.

Two limits of the models follow from how OpenSTA writes them, and the chip
team must allow for both:

- Each output has one clock-to-output arc, the late one. At hold, the
  chip's capture register needs the output's earliest change, which lies
  well before it (for a rising ``result_data[0]`` at SS in run v the model gives 633.4 ps
  where flat timing gives 553.0 ps as the earliest). Take the early
  figures for hold from the read-back report's flat columns, or time the
  block flat.
- The models carry no derate, so the chip's own on-chip variation applies
  to them in full.


Floorplan checks
----------------

``scripts/check_floorplan.py`` holds a placed level and the flow's settings
to the plan. CI runs it on the cluster's placed database. It takes the top's
database too, but was not run on the top in run q or run s. It checks:

- Cluster utilization at RTL freeze, the synthesized cells and the banks
  over the core, at 53% within half a point (the window of the
  specification's die-area goal); the floorplan notes (Cluster, Size) give
  the routed figure beside it.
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
