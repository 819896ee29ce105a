# Stibnite-COR

Stibnite-COR is the shared GNSS correlator pool of a phone application
processor. Firmware posts channel-tap requests (system, PRN, Doppler, code
phase, dwell) over the chip's register ring; the pool correlates each one
against the newest complete millisecond of 2-bit front-end samples with
early, prompt and late replicas of GPS L1 C/A or Galileo E1 (BOC(1,1)), and
streams the energies to the baseband processor. It is built in ASAP7 at
982.08 MHz as a top level (`stibnite_cor`) with nine 256x128 SRAMs and one
hardened cluster (`cor_cluster`, three engines and four 256x64 context banks)
placed four times.

![routed top level, run v](runs/images/stibnite_cor_routed_v.png)

**The top's layout at HEAD is run v's, made by the flow at 7bf217a. It
ends `SIGNOFF OPEN` on its size and its mutants, both in `signoff/pending`,
as release 1.1's did. Release 1.1 is commit 14d2e61, made by run t (tag
`v1.1`). RTL frozen at b97347d, with two later changes (f821937 for a
sign-off report, 29cc3fa for the ring node's status copies, both in the
specification). The cluster is run t's, and signed off.**

Run v made the top again from its ECO on, in a clone whose build folder was
a copy of run t's: `make LEVEL=stibnite_cor gds NUM_THREADS=8
TOP_THREADS=12`, then `signoff run` on the top with `--record`, `make
handoff` beside it, and the own checks (the record in `runs/` gives every
step; the cluster's stages and sign-off did not run again). Its ECO puts
792 delay buffers on the top's side of the cluster pins whose windows the
top missed, each buffer of a chain driving an equal share of its wire.
Every sign-off check of `stibnite_cor` passes but size (61,641 cells
against 45,000) and the mutants `tool:` row. Of the project's own checks,
flat timing passes in both modes at SS and FF, and the cluster budgets fail
with 657 misses (run t: 1,349 by the same check; run s: 1,298). The flat
sessions had chosen the ring inputs' reference register while the shift
mode's case analysis left every gated register without a clock, which made
run t's flat hold miss in shift; they now read the clock gates as sign-off
does (commit ff39604). The open items are listed below.

## Targets and measured results

Figures are from run v for the top and from run t, the release run, for the
cluster: `signoff run` on each level (extracted wires, clocks propagated, 5%
derates and the limits' uncertainty) and `make checks` on both, unless
another run is named.

| Target | Limit | cor_cluster | stibnite_cor | State |
| --- | --- | --- | --- | --- |
| Setup at 982.08 MHz | 0 ps | +4.2 ps (SS, sign-off, `ret_data` outputs) | +3.6 ps (SS, sign-off); +3.6 ps flat | met |
| Hold, SS and FF | 0 ps | +3.2 ps (FF, sign-off) | +3.3 ps (FF, sign-off); +3.2 ps flat (func, FF), +3.2 ps in shift | met |
| Pool rate, dwell-1 workload | at least 2,865 requests/ms | | 2,868.8 (testbench, sign-off) | met |
| Testbench runs | all pass, under 40 s together | 6 of 6 on RTL and both netlists (gatesim); 36.1 s alone (run n) | 7 of 7 on RTL and both netlists (gatesim); sign-off's RTL simulation 34.6 s | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28), 75% (15) | 83% (25), 95% (19); the five survivors leave every top output trace unchanged (`make mutant-traces`, 126 of 126) | open at the top, in `signoff/pending` as a tool row |
| Coverage | 90% lines and branches | 100%, 99.6% | 99.8%, 99.2% | met |
| Cells | limits twice the requirements' estimates of 23,000 (cluster) and 15,000 (top), about 107,000 flat; sign-off's bar 1.5 times the limit | 34,517 at synthesis, 32,660 by sign-off (buffers and ties aside), bar 69,000 | 67,261 at synthesis, 61,641 by sign-off, bar 45,000 (limit 30,000); flat 192,281 | open at the top, in `signoff/pending`; met in the cluster |
| Cluster utilization | 53% at RTL freeze | 53.3% at RTL freeze (`scripts/check_floorplan.py` on the placed cluster, window 52.5% to 53.5%); 59.0% routed by sign-off | | met |
| Scan chains | at most 300 flops | 20 of 220 to 221, flushed on the routed netlist | 136 chains of 220 to 268 flops, flushed through the routed netlists of both levels | met |
| SLVT share | at most 28% of cells | 0.01% | 1.7%; 0.60% flat | met |
| Insertion delay | at most 600 ps, flat | 338.6 ps inside the cluster (SS, with the port driver) | 555.6 ps flat at SS | met |
| Core skew, SRAM clock pins included | at most 100 ps, flat | 44.3 ps inside the cluster (sign-off) | 67.2 ps flat at SS, 67.9 ps at FF | met |
| Clock slew | 60 ps at TT (limits) | 37.4 ps | 45.7 ps | met |
| Signal slew | 320 ps at SS (limits) | met at every corner (electrical, 13 of 13) | 309.4 ps at SS (`u_spine/_3321_/Y`), every pin within the limit at every corner (electrical, 13 of 13) | met |
| Hold buffers | under 8% (cluster), 10% (top) of cell area | 3.43% | 6.88%, the ECO's 792 delay buffers at the cluster ports included | met |
| Static IR drop | 0.6% (cluster), 2.4% (top) | 0.36% | 2.05% at a cluster's supply pins (bump feed) | met; both levels 2.410% of 3% |
| Port budgets | as in the limits and the integration notes (Cluster ports) | met (sign-off slack and port skew 23.8 ps) | sign-off port skew 26.1 ps (limit 50.9); 657 flat misses of the derived cluster budgets over the four placements (run t: 1,349) | open, in `signoff/pending` |
| DRC, LVS, routing | clean | clean (11,933 markers of stock-block rules not judged) | routed with no router violation; LVS clean; DRC clean on 238 of 1,190 windows (155,189 markers of stock-block rules not judged) | met |

The specification ("Sizes") gives the sizes against the estimates, with
the cells of each unit from the synthesis.

## Open items

- Top size: 61,641 cells by sign-off's count against a bar of 45,000 (1.5
  times the limit of 30,000, twice the requirements' estimate of 15,000).
  The scheduler's per-entry state and its searches come to about 35,000 on
  their own, which the first estimate left out. With the four clusters the
  block is 192,281 cells flat against the requirements' figure of about
  107,000. Meeting the bar needs a scheduler rework, which is not made.
- Top margins: setup is met by +3.6 ps at SS, and hold by +3.3 ps at
  FF (run v's sign-off). The margin fixes named for the closure rebuild (a
  job select copy per search group, a designed buffer tree for the sample
  broadcast, the return port registers at their pins) are not built.
- The cluster budgets fail: 657 misses in run v (690 in run u; 1,349 on
  run t's layout by the same check; 1,298 in run s before the flat
  sessions' mend). 553 are clock targets of run t's tree: the hub registers
  15.8 to 38.7 ps after their copy's register mean at FF against 0 to 10
  (544), each cluster's mean 22.5 to 23.1 ps before the top's at SS and
  28.4 to 29.1 ps at FF (8), and the top's mean 496.0 ps at SS against 490.
  The other 104 are ports: 100 scan inputs of `u_cluster_2` and
  `u_cluster_3` arrive 41.0 to 69.5 ps after the mean, against 70, since
  the ECO left them without delay buffers to keep their late arrival at SS
  60 ps inside its bound of 730; and `rst_n` of `u_cluster_1` and
  `u_cluster_3` arrives 465.9 and 468.9 ps after the mean at SS, against
  450 (each miss counted in both modes). Every return output and every
  issue, code and sample input is inside its window (integration notes,
  Run v against the windows). The flat window, insertion and skew are met.
  The notes (Next fix) give the changes, which need a rebuild of both
  levels.
- The top's mutants stand in `signoff/pending` as a `tool:` row: the
  sign-off's equivalence proof stops at its CPU limit on the flattened top
  and leaves five survivors undecided (25 of 30 caught, 26 needed).
  `make mutant-traces` stands in for it and shows that each survivor leaves
  every top output trace unchanged over all bench runs and three seeds.
  The row was tried again with signoff 1.6d in run n, at c4e10b1, at
  d6e0714 (`--only mutants`, 609 s), at 6be2489 (616 s), at 3e141d0 with
  patience raised from 4 to 48 (641 s), in run r, in run s, beside run
  s at 4805149 (1,353 s), in run t (2,119 s), in run u (1,735 s) and in run v (1,652 s): the same 25 of 30, with the same five survivors
  undecided, each proof ending at the command's CPU limit, which patience
  does not raise.
- Hand-off views: written and read back in run v (GDS, abstract and models,
  both SDC files: PASS). The top's Liberty models differ from flat timing
  by more than 2 ps on 1,800 of 1,816 figures at SS, 1,779 at TT and 1,710
  at FF: 500 at each corner are the earliest output changes, which the
  model's one (late) clock-to-output arc overstates, by up to 120.4 ps at
  SS, so the chip must not take hold at its capture registers from the
  models; 549 to 579 are the derates that the models leave out; 303 to 404
  run through a cluster, whose view stands in for its netlist; and 328 to
  340 are not explained by derate or cluster view (up to 30.5 ps at SS; not
  investigated). The integration notes (Hand-off views) give the limits.
- The SPEF of each level is one extraction, used for every corner, and the
  timing models carry no on-chip variation derate (integration notes,
  Hand-off views).
- The extra M8 straps over the SRAM band, which the power grid script asks
  for, are not built: pdngen keeps only the first stripe command on a layer
  of the core grid (floorplan notes, Top, Power grid). The IR-drop figures
  are measured without them.
- Icarus cannot read eight RTL files (a variable index into a packed
  array's outer dimension), so the four-state run simulates Yosys's
  elaboration of the RTL.
- The cluster's mutant draw leaves survivors 1 and 19, which change no port
  (run n's record), and five in the control draw (93, 101, 102, 104 and
  108) that change no top port (testbench notes, "Mutants that no run can
  catch"). 93 and 101 add a code request on the cluster's return port. A
  bench monitor bound to the cluster caught both, but the sign-off's design
  check rejects a bench that reaches inside the design, so it was taken out
  again. Both draws still pass their limits.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cor_pkg.sv` holds the shared sizes |
| `tb/` | self-checking top-level testbench and the project's own models of the kit cells |
| `model/` | Python reference model, case generator and the Murphi protocol models |
| `tests/cases/` | test inputs generated by `model/make_cases.py` and the floorplan check's inputs |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `designs/` | design descriptions read by the sign-off |
| `doc/` | specification (`plan.rst`), interface, floorplan, integration notes, review table, testbench and model-check notes |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks |

## Tools

The project needs the installed `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest,
rumur (for `make model` only), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: Python tests (with the own checks' failing-input tests), `signoff run --only lock,design,bench,mutants,coverage` on the top and `lock,design,coverage` on the cluster, the cluster through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make bench` | every testbench run with the project's cell models |
| `make place` | both levels through detailed placement (`LEVEL=cor_cluster` for the cluster alone) |
| `make LEVEL=cor_cluster gds` | one level through the clock tree, routing, the ECO, the threshold-voltage trim, the hold patch, the retrim, fill and GDS |
| `make flow` | both levels to GDS, the cluster's views and the layout pictures |
| `make signoff` | both levels to GDS and the cluster's views, then `signoff run` on the cluster and on the top, then the own checks below, the mutant traces, the scan flush, the four-state run and `make handoff`; `SIGNOFF_FLAGS=--record` records a new layout's figures in `runs/signoff.csv` |
| `make checks` | flat timing, the flat clock table, the cluster budgets in four placements, hold buffers, SLVT, DR-6, DR-7 and DR-8 from the sign-off outputs |
| `make clock-table` | regenerates the clock arrival table (`doc/clock_arrivals.rst` and `.csv`) from the flat clock tables of `make checks`; `CLOCK_TABLE_RUN` names the run |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC per mode), each read back, with a manifest; part of `make signoff` |
| `make mutant-traces` | the surviving mutants of the top's sign-off run, each simulated in the top bench with every output hashed, against the unmutated design |
| `make scan-sim`, `make xprop` | the scan flush through every chain, and the four-state reset run in Icarus |
| `make model` | the Murphi model checks (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Results go to `build/`. A stage reruns when the content of its inputs
changes, and the thread count is one of them. Clean builds use
`make -j2 signoff NUM_THREADS=8 TOP_THREADS=12`: the cluster's stages take
8 threads and the top's 12, since the top's routing runs alone once the
cluster is done.
