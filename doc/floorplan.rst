Floorplan
=========

Stibnite-COR is laid out at two levels. The cluster ``cor_cluster`` is hardened
once, with its four 256x64 context banks, and placed four times at the top
``stibnite_cor``, which also holds the nine 256x128 SRAMs, the spine logic and
the ring node. Every size below is derived from the first synthesis of the
current RTL and from the rules of the specification's floorplan, and the flow
scripts compute the positions from these few numbers. Coordinates are in um
from the lower-left corner of the die.

All widths sit on a 0.432 um grid (placement sites of 0.054 um and the M1, M3
and M5 tracks), and heights on a 2.16 um grid (rows of 0.27 um and M4 tracks of
0.048 um). Each core sits 1.08 um (four rows) inside its die.

Cluster
-------

Size
~~~~

The cluster's outline is sized for the specification's 53% at RTL freeze,
taken as the synthesized cells and the banks over the core. The synthesis of
the frozen RTL (run p, kept by run q) gave 4,233.6 um2 of standard cells, and
the banks take 4 x 16.72 x 42.0 = 2,809 um2. The core then needs

   (4,233.6 + 2,809) / 0.53 = 13,288 um2.

The specification's limits hold the die between 13,650 and 13,930 um2,
which is 52.5% to 53.5% with the 1.08 um core margin. We keep the outline
drawn from the first synthesis, a die of 127.008 x 108.0 um (13,716.9 um2)
with a core of 124.848 x 105.84 = 13,213.9 um2, because it lies inside that
goal. It puts the cluster at 53.3% at RTL freeze.

The flow adds cells that this figure leaves out, chiefly scan flops (SDFHx1
is 0.073 um2 larger than DFFHQNx1), placement buffers and hold buffers. Run
q's sign-off gives 59.0% for the routed cluster. The floorplan check in CI
holds the figure at RTL freeze to 53% within half a point, on the globally
placed database and the synthesized netlist beside it. The cell counts per
unit are in the specification ("Sizes").

Banks
~~~~~

The four banks stand in a row on the south edge, 2.16 um above the die edge
(one row pair inside the core, on an M4 track). A fakeram has all its pins on
one edge, so the banks form two back-to-back pairs: R0 puts the pins on the
west edge and MY on the east edge, and every pin edge faces a channel of bank
logic.

.. list-table::
   :header-rows: 1

   * - Instance (by name order)
     - Orientation
     - x
     - Pin edge faces
   * - bank 0
     - R0
     - 15.552
     - west channel, 14.5 um
   * - bank 1
     - MY
     - 32.272
     - middle channel, 29.0 um
   * - bank 2
     - R0
     - 78.030
     - middle channel
   * - bank 3
     - MY
     - 94.750
     - east channel, 14.5 um

The middle channel serves two pin edges, so it gets twice the width of the
outer ones. Rows stop 2 um from each bank. The engines and the swap
controller take the 62 um above the banks, where the placer keeps them.

During global and detailed routing, M5 is kept out of a strip 1.2 um to each
side of every pin edge and past its corners (``flow/keepout.tcl``), and the
obstructions are removed before the database is written. A bank pin is then
reached on M4 from its channel. Without the strip, the router of the clean
build of run k reached one bank pin from an M5 track just inside the bank, and
the via's M4 landing shorted the bank's M4 obstruction in every pass.

Pins
~~~~

All 179 signal ports are on the east edge on M4, every third track
(0.144 um), running down from 1 um below the north-east corner in groups:
issue, return, ``core_clk``, ``rst_n``, samples, code bus, test controls and
scan. The groups are 0.432 um apart, so the clock pin has free tracks on both
sides. The lowest pin sits 28.7 um below the corner, within the 30 um that
the specification's floorplan allows. The pins thus face the hub in all four placements.

Power grid
~~~~~~~~~~

M1 and M2 carry the row rails (0.018 um). M5 straps 0.12 um wide run north to
south in VDD and VSS pairs 0.072 um apart at a 5.4 um pitch, joined to the
rails by via stacks, and they are the block's supply pins. They also cross the
banks, whose supply bars run on M4 across the whole macro, and vias join the
two where they cross. Nothing is drawn above M5, so the top connects from M6.

Top
---

Outline
~~~~~~~

The width is set by two clusters, two 12 um channels and the spine:

   W = 2 x (1.08 + 127.008 + 12) + 50 = 330.18, rounded to 330.048 um.

The spine is then 49.9 um wide (x = 140.088 to 189.960). The right-hand
clusters must stay below 2H/3, with the upper pair's top at
1.08 + 2 x 108 + 12 = 229.08 um, so

   H = 1.5 x 229.08 = 343.62, rounded up to 345.6 um.

The notch is the upper-right third, x >= 220.032 and y >= 230.4
(110.0 x 115.2 um). It has no rows, a placement blockage and routing
obstructions on M1 to M9, which also keep the power grid out of it.

The top's synthesis gave 80,439 cells and 10,151 um2 of standard cells
(14,822 flops). Without the notch, the clusters and the SRAMs, the core leaves
32,400 um2 of rows, so the top's own logic fills about a third of them (43%
after the scan swap and the placement's buffering). The spine and band are therefore set by the clusters and
the SRAMs, not by the top's logic.

Clusters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin
     - Ports face
   * - ``u_cluster_0``
     - R0
     - (1.080, 1.104)
     - spine, upper end
   * - ``u_cluster_1``
     - MY
     - (201.960, 1.104)
     - spine, upper end
   * - ``u_cluster_2``
     - MX
     - (1.080, 121.080)
     - spine, lower end
   * - ``u_cluster_3``
     - R180
     - (201.960, 121.080)
     - spine, lower end

The channel between the pairs is 11.976 um and the channels beside the spine
12 um. A cluster's M4 pins sit on its own tracks; a copy flipped in y stays on
the top's tracks only when its origin is offset by half a track, hence the
1.104 and 121.080 origins. All cluster ports therefore meet at the spine's
centre, level with the channel between the pairs, where the hub is.

Band
~~~~

The band lies above the upper pair and left of the notch. The nine SRAMs
(16.72 x 84 um) stand flush with the top edge (y = 260.496) in one row, in
back-to-back pairs whose pin edges face channels of interface registers. The
band is 218.95 um wide, of which the SRAMs take 150.48. After 10 um for the
ring node at the left end, the rest gives 12.96 um to each channel between
pairs and 6.6 um at the notch side.

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAMs, x of each (orientation)
   * - request table
     - 11.070 (MY)
   * - code feeder
     - 40.750 (R0), 57.470 (MY), 87.150 (R0), 103.870 (MY)
   * - sample buffer
     - 133.550 (R0), 150.270 (MY), 179.950 (R0), 196.670 (MY)

The sample buffer thus sits over the spine, the code feeder over the
upper-left cluster, and the request table beside the ring node. The flow finds
the SRAMs of each unit by the unit's instance name and places them in name
order. Between the upper-left cluster and the band, 31 um of rows remain for
the scheduler and the code feeder's logic.

The SRAMs' pin edges get the same M5 keepout during routing as the cluster's
banks.

Pins
~~~~

The 360 pins of the clock, samples, results, resets of the core domain, test
controls and scan leave at the bottom edge of the spine, alternating between M5
and M7 at 0.096 um, over 34.6 um centred on the spine. Each layer thus keeps a
pitch of 0.192 um. From left to right: scan ports of the two left clusters,
half of the top's own chains, samples, ``core_rst_n``, ``scan_en``,
``test_mode``, ``core_clk``, ``result_ready``, ``result_valid``,
``result_data``, the other half of the top's chains, and the scan ports of
the two right clusters. The side of a cluster's scan port is found from the
instance that the port's net reaches.

The 100 ring pins (``ring_clk``, ``ring_rst_n``, both flit buses and their
valids) are on the left edge in the band, alternating between M4 and M6 and
centred on the SRAM row.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - row rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - spine and band, over the SRAMs
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - everywhere, joins the clusters' M5 pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - everywhere
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - everywhere (the band's extra straps are not built, see below)
   * - M9
     - vertical
     - 1.6
     - 10.8
     - everywhere, supply pins

The nine SRAMs draw about 2 W/mm2 in the band, so the power grid script asks
for a further M8 pair between each two regular ones there, seven in all,
which would double the M8 metal over the SRAMs. They are not built. pdngen
keeps only the first stripe command on M8 in the core grid: on run s's
floorplan database, the grid script as written gives 32 M8 straps per
rail, all at the regular pitch, and with the regular command left out the
same call builds the seven band pairs (a trial session outside the flow,
whose result is not in any build). Every IR-drop figure in these notes and in
the README is measured on the grid as built, without the band pairs, and
meets its limit. Building them needs a grid of their own, which changes the
top's layout, so it waits for a rebuild. Vias
between M6 and M7 and between M7 and M8 are placed at a cut pitch of 0.08 um,
and between M8 and M9 at 0.114 um, to keep the deck's cut spacing. Signals use
M1 to M7, and M8 and M9 carry power only.

Clock trees
-----------

Each level's tree is built by the tree builder and then adjusted by the flow,
in this order:

* The SRAM clock pins leave the clock net before the tree is built, since the
  builder would otherwise give them a macro tree of their own.
* The built tree is trimmed. The builder balances gated branches coarsely, so
  in rounds we take the registers' median arrival at SS, drop a delay buffer
  above an ungated leaf whose registers arrive more than 15 ps late, and put a
  ``BUFx4`` ahead of every leaf net whose registers arrive more than 15 ps
  early. On a gated leaf of 25 fF in the cluster such a ``BUFx4`` broke the
  clock slew limit at TT (run f).
* Each SRAM clock pin joins the ungated net that arrives closest to the
  registers' median less 35 ps, with nearness as a tie-breaker. The SRAM pins
  thus lead their interface registers without delay cells on the data side.
* At the top, the cluster clock pins are also taken off before the tree is
  built. A trunk of ``BUFx12`` cells, one every 120 um, climbs the spine from
  the clock pin to the hub, where one buffer drives the four cluster pins over
  equal wires. The trunk's target arrival at those pins is the top registers'
  mean less the cluster's own mean latency, which the final cluster views
  give. Until run g those views were written without the extracted wires
  and gave 275.4 ps at SS where the wires give 352.6 ps, so run f's trunk
  was balanced 77 ps short. Delay
  buffers are added at the hub while the pins are early, or ahead of the top's
  own tree while they are late, until the pins are within 12 ps of the target,
  half a delay buffer's step, or a step crosses it.

Setup and hold are repaired after these steps, with the constraints read again
so that the port budgets count from the built tree.

After detailed routing, the ECO stage adjusts the top's tree once more, on
the routed database's own extraction. Every register leaf whose mean arrival
at SS lies more than 65 ps before the cluster registers' mean (the cluster
pins' arrival plus the views' latency) gets a ``BUFx4`` of its own ahead of
all its sinks. Run g's flat check had the result collector's registers
112 ps before the cluster registers' latest arrival, against the 100 ps skew
limit. Rebuilding the tree from the clock-tree stage against the corrected
views was weighed instead, and not run. By run f's clock-tree stage log, the
trunk alone brings the cluster pins to 221.6 ps at SS, so with 352 ps of
cluster latency the target puts the top registers' mean near 574 ps. Run g's
flat table has the top's latest registers about 40 ps after their mean, which
would put them past the 600 ps insertion limit.

The ECO also repairs hold at the core clock's input ports against the flat
session's launch. The port budgets count from the register nearest the mean
clock arrival of the registers in the session. Sign-off sees the cluster as a
Liberty view and averages the top's registers only; the flat timing of
``make checks`` averages the cluster's registers too, which arrive earlier
(run p: 279.2 ps against 300.0 at FF), so its ports launch 11.5 ps earlier at
FF and run p missed flat hold at seven of them. Once the route's extraction is
read, the top's ECO (``flow/stibnite_cor_eco.tcl``) estimates the flat mean
from the top's registers and each cluster pin's arrival plus the views'
latency, and lowers the minimum input delay of the core clock's ports by the
reference register's lead over it. Run q passed flat timing with this step
(hold +2.8 ps at FF).

Open points
-----------

The figures above rest on the RTL as first synthesized, and the sizes are
recomputed when it changes. The top's 80,400 cells, 58,700 of them in the
scheduler, are far over its ceiling of 30,000 cells. The cluster's outer bank
channels stay nearly empty after placement, because the four banks share their
write and address buses with logic in the middle channel, and global routing
will show whether the 14.5 um they take is needed.

The cluster's tree is 352 ps from its pin at SS by its final views, against
the 200 ps budget. In run g's final cluster, 4,146 of its 4,415 clock pins
sit behind 106 clock gates, each gate with up to 151 registers and two or
three buffer levels below it, and the tree builder balanced the gated
branches with 46 delay buffers. The slowest register's clock runs through
the port (55.6 ps with the port driver), three tree levels, five delay
buffers (117 ps), its clock gate and three levels below that gate, to
460 ps. Three changes to the cluster's clock-tree stage were tried on the
placed cluster of the clean build started on 2026-12-22, in a scratch
folder, and judged by the register clock arrivals with placement
estimates (the clock port's net at 62 to 75 ps):

* the stage as it is: mean 455.8 ps, from 430.5 to 483.5 ps, 46 delay
  buffers;
* the builder without insertion delay (``-no_insertion_delay``): no delay
  buffers, but the skew trim could not close the spread, and the mean was
  632.9 ps, from 441.8 to 743.2 ps;
* ``-delay_buffer_derate 0.5``: the same tree as the stage gives;
* each clock gate split into copies of at most 24 registers, placed among
  them, before the tree (162 copies): mean 482.0 ps, from 452.4 to
  516.3 ps, 103 delay buffers.

None of them shortens the tree, so the flow was not changed then.

The cause was found on the placed cluster of the clean build of 2026-12-22
(commit c012df4), from the clock arrival at every register and clock gate
after the clock-tree stage, with placement estimates. Synthesis put 48 of the
106 gates behind one of the RTL's own gates (``u_static_gate``,
``u_energy_gate`` and ``u_nco/u_state_gate`` in each engine), since its
clock-gate pass gave a gate to each enable group, also on a clock that was
already gated. The path through two gates set the tree's latency: the
tree builder delayed every other branch to match it, with five or six
``BUFx12`` delay buffers (about 150 ps) on the ungated register tree and on the
tree to the gates alike. The skew trim also moved the tree buffers below a
leaf net together with that net's own registers: one ``BUFx4`` ahead of ten
leaf buffers put 136 port registers 60 ps late.

Two changes followed:

* synthesis leaves the flops behind one of the RTL's gates on that gate,
  each with its enable mux, and puts no second gate below it;
* the skew trim moves only a leaf net's register and SRAM pins, and drops a
  delay buffer only where every leaf below it is late.

On the same placed cluster, rebuilt from synthesis with both (four threads,
in a scratch build), the clock-tree stage gave 55 gates, none behind
another, and register clock arrivals at SS from 367.8 to 406.4 ps, mean
383.9 ps, against 430.5 to 483.5 ps, mean 455.8 ps, before. The cluster grew
from 35,277 to 36,743 cells after the tree (the enable muxes), utilization
from 57.8% to 58.6%; the stage's setup was +10.2 ps and hold +8.6 ps at FF.
This is still over the 200 ps budget: the gates' clock pins now arrive from
210.2 ps (``u_correlator/u_sum_gate`` of engine 2, whose branch below is the
deepest) to 320.2 ps, and the builder balances every other branch to that
one. These are placement estimates; the figures of the routed cluster are in
the run that first builds it.

The routed cluster of run n placed its registers 338.6 ps after its pin
(sign-off, SS), 68 ps less than run g's, but spread them over 77.7 ps. The
trim had judged each leaf on M5 wire estimates, and after routing most of
the leaves behind its buffers were late. The ECO therefore balances the
register leaves once more on the route's extraction: a late leaf behind a
trim buffer loses it, and an early leaf gets a ``BUFx4``, where that brings
the leaf nearer the median (``flow/cor_cluster_eco.tcl``). The spread then
fell to 44.3 ps. A buffer's measured effect was 25 to 31 ps, not the 20 ps
that the balance assumes, so some leaves crossed the median; that value
has not been corrected and run again.
