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

![routed cluster](runs/images/cor_cluster_routed_e.png)

**State: RTL frozen at b97347d, not signed off.** The cluster is routed to
GDS, and its first whole `signoff run` ends SIGNOFF OPEN with `rtl` and
`electrical` open.
The top is routed to GDS, and a partial `signoff run` found setup,
hold, slew, crossing and LVS misses. The open items are listed below and in
`signoff/pending`.

## Targets and measured results

Cluster figures are from run e's `signoff run` (commit fd8ae32): extracted
wires, clocks propagated, 5% derates and the limits' uncertainty. Top
figures are from run e's global route (commit fd8ae32, estimated wires) or
earlier runs where named. "Not measured" means the stage or check that
measures it has not run.

| Target | Limit | cor_cluster | stibnite_cor | State |
| --- | --- | --- | --- | --- |
| Setup at 982.08 MHz | 0 ps | +3.6 ps (SS, sign-off) | -28.4 ps (SS, partial sign-off) | open at the top |
| Hold, SS and FF | 0 ps | +6.7 ps (FF, sign-off) | -125.8 ps at the cluster outputs (partial sign-off) | open at the top |
| Pool rate, dwell-1 workload | at least 2,865 requests/ms | | 2,868.8 (testbench) | met |
| Testbench runs | all pass, under 40 s together | 6 of 6 on RTL and both netlists (gatesim) | 6 of 6 on RTL (commit d438119) | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 87% (26), 75% (15) | 83% (25), 95% (19) (commit d438119) | open at the top, in `signoff/pending` |
| Coverage | 90% lines and branches | 100%, 99.6% | 99.8%, 99.2% (commit 389f653) | met |
| Cells at synthesis | 1.5 x planned | 32,274 (limit 46,000) | 67,359 (limit 45,000) | open at the top |
| Cluster utilization | 53% at RTL freeze | 57.5% routed (54.5% placed) | | open |
| Scan chains | at most 300 flops | 20 of 221 to 222, flushed on the routed netlist | 56 of 245 to 268, flushed on the placed netlists | met |
| SLVT share | at most 28% of cells | 0% | 1.3% after the clock tree | met so far |
| Insertion delay | at most 600 ps, flat | 410 ps inside the cluster (SS) | 659.8 ps flat at SS (`make checks`) | open |
| Core skew, SRAM clock pins included | at most 100 ps, flat | 40 ps inside the cluster | 150.6 ps flat at SS (`make checks`) | open |
| Hold buffers | under 8% (cluster), 10% (top) of cell area | 4.16% (2,705 buffers, `make checks-layout-counts`) | 5.46% at global route (8,967 buffers) | met in the cluster, open at the top |
| Static IR drop | 0.6% (cluster), 2.4% (top) | 0.32% | 2.78% at a cluster's supply pins (partial sign-off, bump feed) | met in the cluster, open at the top |
| Port budgets | as in the limits and doc/integration.rst | met (sign-off slack and port skew 18 ps) | not measured | open at the top |
| DRC, LVS, routing | clean | clean (11,121 markers of stock-block rules not judged) | routed with no router violation; LVS fails on the mirrored cluster copies in the GDS; DRC not run | open at the top |

The top's size is the main open item of the RTL: the scheduler's per-entry
state and search take 37,900 of the top's cells (runs a to d in runs/).

## Open items

- The top routes in eight passes and 92 minutes (30.4 GB, so alone on the
  machine). Its partial `signoff run` (run e) found setup -28.4 ps, hold
  -125.8 ps at the cluster outputs, 192 slew misses, IR drop 2.78% against
  2.4%, crossings that start
  from merged FIFO registers, and mirrored cluster copies misplaced in the
  assembled GDS; all stand in `signoff/pending`. Its drc, gatesim, equiv and
  rtl checks have not run.
- The cluster's sign-off misses (`rtl`, `electrical`) stand in
  `signoff/pending` with their figures. The `rtl` miss comes from flops that
  hold a constant bit (bit 0 of each wiped-off sample), which synthesis
  removes; an ECO stage for the slew misses is not in the flow yet.
- The cluster's tree is 266 ps from its pin by its final views (410 ps with
  the port driver in sign-off), against 200 ps planned, and the top was
  balanced against the 367.6 ps of the globally routed views. The clock
  latency budget table in doc/integration.rst is not met as written.
- The project's flat checks (`make checks`, run e) fail on flat timing
  (setup -28.4 ps, hold -70.4 ps), insertion (659.8 ps) and skew (150.6 ps),
  the cluster budgets, SRAM input hold (-9.5 ps) and boundary hold (-3.3 ps);
  hold buffers and SLVT pass. The scan shift simulation passes on the routed
  cluster and the placed top, and the four-state run passes. Icarus cannot read eight RTL
  files (a variable index into a packed array's outer dimension), so the
  four-state run simulates Yosys's elaboration of the RTL.
- The top's size and the mutant survivors stand in `signoff/pending`.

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
| `make LEVEL=cor_cluster gds` | one level through the clock tree, routing, fill and GDS |
| `make flow` | both levels to GDS, the cluster's views and the layout pictures |
| `make signoff` | `make flow`, then `signoff run` on the cluster and on the top, then the own checks below |
| `make checks` | flat timing, the flat clock table, the cluster budgets in four placements, hold buffers, SLVT, DR-6, DR-7 and DR-8 from the sign-off outputs |
| `make scan-sim`, `make xprop` | the scan flush through every chain, and the four-state reset run in Icarus |
| `make model` | the Murphi model checks (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Results go to `build/`. A stage reruns when the content of its inputs
changes.
