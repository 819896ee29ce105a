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

![routed top level, run q](runs/images/stibnite_cor_routed_q.png)

**State: RTL frozen at b97347d, with one later change for a sign-off
report (f821937, in the specification). Not signed off.** Run p is the
first clean `make signoff` of both levels, from an empty build folder at
d6e0714 (`make -j2 signoff NUM_THREADS=8 TOP_THREADS=12
SIGNOFF_FLAGS=--record`, 4 h 50 min in all). Run q took the top again from
its ECO at c38b3c1, with hold repair at the core clock's input ports
counted from the flat mean clock arrival, through sign-off and the checks
(1 h 41 min). The cluster ends `SIGNOFF PASS`. The top ends
`SIGNOFF OPEN`, 26 passed: setup, hold, slew, clocks, IR drop, DRC and LVS
pass at every corner in both modes, and mutants stand on a pending row. Its
size row was judged against the first limits and no longer applies under
the limits corrected at RTL freeze. Of the project's own checks, flat
timing now passes; the cluster budgets and DR-6 fail, and stand in
`signoff/pending` with their figures. The open items are listed below.

## Targets and measured results

Top figures are from run q and cluster figures from run p (run q
repeated the cluster's sign-off unchanged): `signoff run` on each level
(extracted wires, clocks propagated, 5% derates and the limits'
uncertainty) and `make checks` on both, unless another run is named.

| Target | Limit | cor_cluster | stibnite_cor | State |
| --- | --- | --- | --- | --- |
| Setup at 982.08 MHz | 0 ps | +4.2 ps (SS, sign-off) | +3.1 ps (SS, sign-off); +3.1 ps flat | met |
| Hold, SS and FF | 0 ps | +3.2 ps (FF, sign-off) | +3.1 ps (FF, sign-off); +2.8 ps flat at FF, +9.2 ps at SS (run p: -6.8 ps flat on input ports) | met |
| Pool rate, dwell-1 workload | at least 2,865 requests/ms | | 2,868.8 (testbench, sign-off) | met |
| Testbench runs | all pass, under 40 s together | 6 of 6 on RTL and both netlists (gatesim); 36.1 s alone (run n) | 6 of 6 on RTL and both netlists (gatesim); sign-off's RTL simulation 21.2 s | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28), 75% (15) | 83% (25), 95% (19); the five survivors leave every top output trace unchanged (`make mutant-traces`) | open at the top, in `signoff/pending` as a tool row |
| Coverage | 90% lines and branches | 100%, 99.6% | 99.8%, 99.2% | met |
| Cells | at most twice the planned 35,000 (cluster) and 62,000 (top) | 34,517 at synthesis, 32,660 by sign-off (buffers and ties aside); ceiling 70,000 | 67,359 at synthesis, 61,738 by sign-off; ceiling 124,000 | met (by the synthesis reports; sign-off not yet run on the corrected limits) |
| Cluster utilization | 53% at RTL freeze | 53.3% at RTL freeze (`scripts/check_floorplan.py` on the placed cluster, window 52.5% to 53.5%); 59.0% routed by sign-off | | met |
| Scan chains | at most 300 flops | 20 of 220 to 221, flushed on the routed netlist | 136 chains of 220 to 268 flops, flushed through the routed netlists of both levels | met |
| SLVT share | at most 28% of cells | 0.01% | 1.65%; 0.58% flat | met |
| Insertion delay | at most 600 ps, flat | 338.6 ps inside the cluster (SS, with the port driver) | 560.7 ps flat at SS | met |
| Core skew, SRAM clock pins included | at most 100 ps, flat | 44.3 ps inside the cluster (sign-off), 43.7 ps flat | 75.4 ps flat at SS | met |
| Clock slew | 60 ps at TT (limits) | 37.4 ps | 35.2 ps | met |
| Signal slew | 320 ps at SS (limits) | met at every corner (electrical, 13 of 13) | 313.2 ps (`u_spine/smp_data[2]`), no pin over at any corner | met |
| Hold buffers | under 8% (cluster), 10% (top) of cell area | 3.43% | 5.45% | met |
| Static IR drop | 0.6% (cluster), 2.4% (top) | 0.36% | 2.05% at a cluster's supply pins (bump feed) | met; both levels 2.410% of 3% |
| Port budgets | as in the limits and the integration notes (Cluster ports) | met (sign-off slack and port skew 23.8 ps) | sign-off port skew 39.7 ps (limit 50.9); 1,562 flat misses of the cluster budgets over the four placements | open |
| DRC, LVS, routing | clean | clean (11,933 markers of stock-block rules not judged) | routed with no router violation; LVS clean; DRC clean on 238 of 1,190 windows (153,844 markers of stock-block rules not judged) | met |

The specification ("Sizes") gives the planned sizes with the cells of each
unit from the synthesis.

## Open items

- Top: in run q sign-off passed every check but size, judged against the
  first limits, and mutants, on a pending row. Setup is met by +3.1 ps at
  SS, on the scheduler's search from `job_select[4]`, and hold by +3.1 ps
  at FF (run q).
- Flat timing passes since run q (hold +2.8 ps at FF, setup +3.1 ps). The
  flat session counts input delays from the mean of all registers, the
  cluster's included, 11.5 ps before sign-off's at FF (run p's tables), so
  the top's ECO repairs hold at the core clock's input ports against that
  earlier launch, estimated from the cluster pins and the views' latency.
  The ECO still chooses the budgets' reference register before it reads the
  route's extraction (6.2 ps after the top's mean at FF in run q); trim and
  patch choose as sign-off does. Moving that read would rerun both levels.
- The cluster budgets fail (1,562 misses, run q). The cluster's registers sit
  276.7 ps after its pin at SS against the 200 ps of the integration notes
  (Clocks), spread over 43.7 ps against 16, and its banks lead their
  registers by 2.8 to 9.0 ps against 30 to 45. The trunk follows the
  cluster's real latency, so flat insertion and skew still pass.
- DR-6: every SRAM input meets hold flat (worst +6.5 ps at FF, run q), but 49 SRAM
  clock pins lead their interface registers by less than the planned 30 ps
  at SS.
- The cluster's setup margin is thin (+4.2 ps at SS, on the result return
  outputs), after the ECO's skew balance took the register spread from
  77.7 to 44.3 ps (run n).
- The top's mutants stand in `signoff/pending` as a `tool:` row: the
  sign-off's equivalence proof stops at its CPU limit on the flattened top
  and leaves five survivors undecided (25 of 30 caught, 26 needed).
  `make mutant-traces` stands in for it and shows that each survivor leaves
  every top output trace unchanged over all bench runs and three seeds.
  The row was tried again with signoff 1.6d in run n, at c4e10b1, at
  d6e0714 (`--only mutants`, 609 s) and at 6be2489 (616 s): the same 25 of
  30, with the same five survivors undecided, each proof ending at the
  command's 20 s CPU limit.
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
| `make signoff` | `make flow`, then `signoff run` on the cluster and on the top, then the own checks below, the mutant traces, the scan flush and the four-state run; `SIGNOFF_FLAGS=--record` records a new layout's figures in `runs/signoff.csv` |
| `make checks` | flat timing, the flat clock table, the cluster budgets in four placements, hold buffers, SLVT, DR-6, DR-7 and DR-8 from the sign-off outputs |
| `make clock-table` | regenerates the clock arrival table (`doc/clock_arrivals.rst` and `.csv`) from the flat clock tables of `make checks`; `CLOCK_TABLE_RUN` names the run |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC per mode), each read back, with a manifest; not yet run through once, and not yet part of `make signoff` |
| `make mutant-traces` | the surviving mutants of the top's sign-off run, each simulated in the top bench with every output hashed, against the unmutated design |
| `make scan-sim`, `make xprop` | the scan flush through every chain, and the four-state reset run in Icarus |
| `make model` | the Murphi model checks (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Results go to `build/`. A stage reruns when the content of its inputs
changes, and the thread count is one of them. Clean builds use
`make -j2 signoff NUM_THREADS=8 TOP_THREADS=12`: the cluster's stages take
8 threads and the top's 12, since the top's routing runs alone once the
cluster is done.
