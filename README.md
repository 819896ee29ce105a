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

![routed cluster](runs/images/cor_cluster_routed_n.png)

**State: RTL frozen at b97347d, with one later change for a sign-off
report (f821937, in the specification). The cluster signs off from a clean build:
run n built it from an empty build folder through the Makefile alone, and
its `signoff run --record` after the second ECO (1c59138) ends SIGNOFF
PASS.** The top is being built on that cluster: run o took it through
detailed routing with no router violation (edd1831), and its ECO, late
stages and sign-off have not run yet. Its last whole `signoff run
--record`, run j, on the cluster of run g, ends SIGNOFF OPEN, 27 passed:
setup, hold and slew are met at every corner in both modes, and the two
misses left, size and mutants, stand on pending rows.
The open items are listed below and in `signoff/pending`.

## Targets and measured results

Cluster figures are from run n's `signoff run` (the clean build, with its ECO and later stages at
commit 1c59138): extracted wires, clocks propagated, 5% derates and the limits' uncertainty.
Top figures are from run j's whole `signoff run` (run f's layout at commit 05aa678's flow
through the ECO stage and the trim stage of a12fe7d, the patch stage of 19bf0c6 and the retrim
of 5d9b9af, against the corrected cluster views) and `make checks` on it, or earlier runs where
named.

| Target | Limit | cor_cluster | stibnite_cor | State |
| --- | --- | --- | --- | --- |
| Setup at 982.08 MHz | 0 ps | +4.2 ps (SS, sign-off) | +7.2 ps (SS, sign-off, run j) | met |
| Hold, SS and FF | 0 ps | +3.2 ps (FF, sign-off) | +3.0 ps (FF, sign-off, run j; run h: -2.35 ps); +3.0 ps flat | met |
| Pool rate, dwell-1 workload | at least 2,865 requests/ms | | 2,868.8 (testbench, commit f821937) | met |
| Testbench runs | all pass, under 40 s together | 6 of 6 on RTL and both netlists (gatesim), 36.1 s (run n); 36.6 s at 0bdfee7 with the longer e1 run (one job); the chip-1 start of c5d5f21 was timed only beside other jobs, with no measurable change | 6 of 6 on RTL and both netlists (gatesim, run j) | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28), 75% (15) (run n, and `--only bench,mutants,coverage` at 0bdfee7) | 83% (25), 95% (19) (`--only mutants` at c4e10b1, as in run j); the five survivors leave every top output trace unchanged (`make mutant-traces`, run j) | open at the top, in `signoff/pending` as a tool row |
| Coverage | 90% lines and branches | 100%, 99.6% | met in sign-off (run j) | met |
| Cells at synthesis | 1.5 x planned | 34,517 (limit 46,000) | 67,372 (limit 45,000) | open at the top |
| Cluster utilization | 53% at RTL freeze | 59.0% routed (56.0% placed) | | open |
| Scan chains | at most 300 flops | 20 of 220 to 221, flushed on the routed netlist (run g; not run on run n) | 56 of 245 to 268; 136 of 136 port-to-port chains flushed through the routed netlists of both levels (run j) | met |
| SLVT share | at most 28% of cells | 0% | 0.70% of cells flat (`make checks`, run j) | met |
| Insertion delay | at most 600 ps, flat | 338.6 ps inside the cluster (SS, with the port driver) | 599.1 ps flat at SS (`make checks`, run j) | met |
| Core skew, SRAM clock pins included | at most 100 ps, flat | 44.3 ps inside the cluster | 93.3 ps flat at SS (`make checks`, run j; run g: 112.1 ps) | met |
| Clock slew | 60 ps at TT (limits) | 37.4 ps | 45.5 ps (sign-off, run j) | met |
| Signal slew | 320 ps at SS (limits) | met at every corner (electrical, 13 of 13) | 313.4 ps, no pin over at any corner (sign-off, run j) | met |
| Hold buffers | under 8% (cluster), 10% (top) of cell area | 4.53% (`make checks`, run g; not run on run n) | 6.06% (run j) | met |
| Static IR drop | 0.6% (cluster), 2.4% (top) | 0.36% | 2.04% at a cluster's supply pins (sign-off, run j, bump feed) | met; both levels 2.378% of 3% (`make checks`, run j) |
| Port budgets | as in the limits and the integration notes (Cluster ports) | met (sign-off slack and port skew 23.8 ps) | 1,350 flat misses over the four placements (`make checks`, run j) | open |
| DRC, LVS, routing | clean | clean (11,933 markers of stock-block rules not judged) | routed with no router violation; LVS clean; DRC clean on 238 of 1,190 windows (sign-off, run j; 154,763 markers of stock-block rules not judged) | met |

The top's size is the main open item of the RTL: the scheduler's per-entry
state and search take 37,900 of the top's cells (runs a to d in runs/).

## Open items

- Top (run j, whole sign-off after the ECO, the trim, the hold patch and
  the retrim): every check passes but size and mutants, both on pending
  rows. Hold is met by +3.0 ps at FF and setup by +7.2 ps at SS. The ECO and
  patch stages route every signal net again on their guides (1 h 19 min at
  33.9 GB for the top's patch), so they run alone on the machine or beside
  light jobs only.
- Cluster: none in its own sign-off (run n). Its setup margin is thin
  (+4.2 ps at SS, on the result return outputs), after the ECO's skew
  balance took the register spread from 77.7 to 44.3 ps.
- The project's flat checks (`make checks`, run j) fail on the cluster
  budgets (1,350 misses) and the SRAM clock advance (49 SRAM clock pins lead
  their registers by less than 30 ps at SS; every SRAM input meets hold).
  Flat setup and hold, core skew (93.3 ps), insertion (599.1 ps), boundary
  hold, hold buffers, SLVT and the IR shares pass. The scan shift simulation
  passes on the routed netlists of both levels (run j), and so does the
  four-state run.
  Icarus cannot read eight RTL files (a variable index into a packed array's
  outer dimension), so the four-state run simulates Yosys's elaboration of
  the RTL.
- The cluster's tree is 281.9 ps from its pin by run n's final views at SS
  (338.6 ps with the port driver in sign-off), against 200 ps planned, so
  the cluster clock latency budget of the integration notes (Clocks) is still not met
  as written. Since the clock-tree change (6768113) no clock gate sits
  below one of the RTL's gates, which took 68 ps off that latency. The top
  has reached detailed routing on this cluster (run o) but not its sign-off
  or `make checks`, so its flat skew, insertion and budgets are still run
  j's, on run g's cluster.
- The top's size stands in `signoff/pending`. So do its mutants, as a `tool:`
  row: the sign-off's equivalence proof stops at its CPU limit on the
  flattened top and leaves five survivors undecided (25 of 30 caught, 26
  needed). `make mutant-traces` stands in for it and shows that each survivor
  leaves every top output trace unchanged over all bench runs and three seeds.
  The row was tried again with signoff 1.6d in run n, at c4e10b1 and at
  d6e0714 (`--only mutants`, 609 s): the same 25 of 30, with the same five
  survivors undecided, each proof ending at the command's 20 s CPU limit.
- No clean `make signoff` has run end to end yet. Run n built the cluster from an empty
  build folder through the Makefile and signed it off. Run o continued that
  build folder into the top. It found the top's clock tree still built on
  the first ECO's cluster views, because the stage followed only the
  cluster's abstract (fixed in edd1831), rebuilt it and routed the top.
  Its ECO was still routing when run o was recorded. The earlier clean builds
  (runs k, l and m) were cut short by the machine being replaced. Runs g
  to j ran their late stages with the Makefile's recipe lines by hand, on
  earlier stages' databases.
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
| `make mutant-traces` | the surviving mutants of the top's sign-off run, each simulated in the top bench with every output hashed, against the unmutated design |
| `make scan-sim`, `make xprop` | the scan flush through every chain, and the four-state reset run in Icarus |
| `make model` | the Murphi model checks (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Results go to `build/`. A stage reruns when the content of its inputs
changes, and the thread count is one of them. Clean builds use
`make -j2 signoff NUM_THREADS=8 TOP_THREADS=12`: the cluster's stages take
8 threads and the top's 12, since the top's routing runs alone once the
cluster is done.
