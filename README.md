# Damask-REN

<a href="doc/layout.png"><img src="doc/layout_small.png" alt="Final layout of rename_stage" width="360"></a>

**Release 1.0.** The design and flow of commit bdb877b are signed off:
run rel-1, a `make signoff` from a fresh clone in an empty build folder,
ends in SIGNOFF PASS, and `signoff run signoff/rename_stage.toml --release`
on its build passes with nothing open (29 checks passed). Later commits
change only documents, the committed pictures and the Makefile's `pictures`
target, which are inputs of no stage. The record of the run is
[runs/release.rst](runs/release.rst).

Damask-REN (`rename_stage`) is the six-wide rename and cluster-steering stage
of the server core. It renames up to six micro-ops a cycle from decode onto
four clusters of physical registers, steers each micro-op to its producer's
cluster with rebalancing on occupancy, and dispatches on four ports of three
micro-ops. Branch groups are checkpointed into eight `fakeram7_128x64`
macros, and a redirect restores the map and free lists from them. The block
is one flat level on ASAP7 at 800 MHz in an L-shaped outline, so its timing
is already flat.

The picture (drawn from the GDS of run rel-1 by `make pictures`, with
`scripts/layout_picture.py`) shows the L: the eight checkpoint macros in two
columns, map banks on the west edge and free vectors against the notch, the
placed cells, the M8 and M9 supply straps and the empty notch in the
northeast. The placed units of run full-1 are in
[doc/placed_units.png](doc/placed_units.png).

## Targets and measured results

Figures come from run rel-1: `make signoff THREADS=8 RECORD=1` in a fresh
clone of commit 9a0de17 with an empty build folder (3 h 22 min), then
`make signoff THREADS=8 RELEASE=1` in the same clone at commit bdb877b,
which rebuilt no stage and ran signoff with its release bars. rel-1
reproduced run full-2 (runs/closure.rst) file for file: its netlists, DEF,
placed and clock-tree databases and every final report are equal to
full-2's, and its GDS differs only in the dates of writing
(runs/release.rst). The figures after placement and after the tree come
from `make place cts` on rel-1's build, run after the release run, since
`make signoff` builds no report of those stages. The bench figures come
from signoff's bench check in
rel-1, which runs the bench files (unchanged since commit 618d351) on the
released RTL.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 6 micro-ops a cycle | 6.000 | rel-1 (bench workload) |
| decode to dispatch latency | at most 5 cycles | 4 (5 for split groups) | rel-1 (bench) |
| redirect to first renamed group | at most 4 cycles | 4, all 64 checkpoints restored | rel-1 (bench restore) |
| bench, coverage, mutants | signoff bars | pass, two equivalent survivors | rel-1 |
| cells | about 50,000 (planned 58,669, doc/specification.rst) | 58,677 synthesized, 59,194 placed, 62,637 in the final database | rel-1 |
| starting utilization over the L | 52% | 52.1% after placement | rel-1 |
| core clock at SS with OCV | 1.25 ns | WNS -6.4 ps after placement, +2.4 ps after the tree, -2.5 ps at global route (-77.5 before repair), -11.3 ps routed and extracted, +13.9 ps after the ECO | rel-1 |
| hold after the tree | met at SS and FF | +17.7 ps at SS, +4.9 ps at FF | rel-1 |
| hold buffers | fewer than 2,000 | 2,086 after the tree and 26 at global route (7,666 in full-1), by cause in runs/closure.rst | rel-1 |
| clock pin slew at TT | at most 60 ps | 30.5 ps after the tree | rel-1 |
| port registers against the register mean | within 5% of the period | 78.7 ps at SS after the tree (flow estimate); 97 over 50 ps routed, brought inside by 20 clock-buffer swaps in the ECO | rel-1 |
| global route | no overflow | 0 overflow (M2 58.9%, M3 58.3%) | rel-1 |
| static IR drop, flow estimate | within 3% | 2.09% (vectorless) | rel-1 |
| detailed routing | no violations | 0 markers (24,447 after the first pass), 1 h 44 min | rel-1 |
| setup, signoff | met at every corner, both modes | +15.5 ps at SS, +180.9 ps at TT, +258.8 ps at FF (func); shift +7.3 ns | rel-1 |
| hold, signoff | met at every corner, both modes | +4.8 ps at FF, +8.5 ps at TT, +17.6 ps at SS (func and shift) | rel-1 |
| DRC, LVS, routing | signoff | pass, 0 violations (40,480 stock-class markers not judged; ASAP7 has no antenna rules) | rel-1 |
| clocks, electrical | signoff | pass; port skew 58.6 ps (limit 62.5), clock-pin slew 37.7 ps, no slew or capacitance over the limits | rel-1 |
| static IR drop, signoff | within 3% | 2.17% (15.2 mV) on the workload | rel-1 |
| power on the workload | reported | 50.0 mW, 30.3 mW of it in the macros | rel-1 |
| die area | at most 26,754 um2 | 26,754 um2 (163.512 x 163.620 um) | rel-1 |
| utilization over the L, final | reported | 54.4% (cells, taps, macros) | rel-1 |
| SLVT share, final | at most 35% | 1.6% of 62,637 cells (SLVT 1,012, RVT 2) | rel-1 |
| scan shift | every chain | pass on the placed and final netlists; fails on a cut chain | rel-1 |
| four-state run, final netlist | no unknown control output | pass | rel-1 |
| withdrawn shape absent | none in netlist, DEF, GDS | none | rel-1 |
| hand-off views | checks pass | LEF, netlist and Liberty pins agree; Liberty arcs within 1.3 ps of flat timing at SS | rel-1 |
| release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 29 checks passed, signoff/pending empty | rel-1 |

Run records are in [runs/](runs/index.rst): the release run in
[runs/release.rst](runs/release.rst), the closure studies in
[runs/closure.rst](runs/closure.rst) and the L-die trial in
[runs/ltrial.rst](runs/ltrial.rst). The congestion map of rel-1's global
route (equal to full-2's), drawn by `make congestion`, is
[runs/congestion.png](runs/congestion.png):
route-guide demand over tracks on the worst layer, averaged over 2.3 um
tiles, from white through yellow and orange to red at 100%.

## Closed and open

Closed:
- **RTL freeze: commit 5e40123.** The RTL at full size with 48 registers
  per cluster was frozen at commit c3079e2 and changed once since, in
  commit 5e40123, because the bench's check of held values failed. From
  freeze on, an RTL change needs a reason from a report, a review or a
  failing test, written in its commit and in runs/.
- Testbench with a cycle-level reference model and nine runs. Coverage and
  mutants pass, and the two surviving mutants are equivalent at the ports.
- Constraints for the `func` and `shift` modes; the flow from RTL to GDS
  with content-stamped stages; eight scan chains stitched by placement and
  again by clock arrival after the tree.
- Outline: die 163.512 x 163.620 um (26,754 um2), core 161.352 x 161.460 um,
  notch from (81.756, 81.810) to the core's northeast corner, 19,539 um2 of
  L. The die is drawn as the rectangle with the notch held out; an L-shaped
  die (`FLOORPLAN_SHAPE=L`) carried through global route in a trial and is
  not yet routed, so the abstract carries the L as an OVERLAP footprint.
- Setup and hold after routing, repaired by threshold swaps at fixed
  footprint on extracted parasitics (runs/closure.rst).
- Hold buffers cut from 7,666 to 2,112 by restitching the scan chains and
  by the kit's delay cells.
- Hand-off views (`make handoff`, [integration](doc/integration.rst)),
  built and checked in rel-1.
- **Release 1.0**: a new user's `make signoff` from a fresh clone reached
  SIGNOFF PASS in one pass of every stage (rel-1), reproduced full-2 file
  for file, and `signoff run --release` passes with nothing open.

Open:
- **Parasitic estimate.** The estimate before routing is not within 10 ps of
  the routed figure on every path: long nets driven by x1 cells read up to
  116 ps faster than extracted, and no uniform correction fits
  (runs/closure.rst). The routed ECO repairs the rest.
- **Post-route sizing and buffering.** An incremental route of edited nets
  ran the router's whole first pass and over a million markers, so the ECO
  only swaps threshold voltages at fixed footprint. Hold at FF ends at
  +4.8 ps in signoff, under the 5 ps margin the flow aims for. Flat timing
  of a parent can read hold inside a block a few ps worse than the block
  alone, so the parent's flat run must check the block's hold paths at FF
  (doc/integration.rst).
- **Hold buffers.** 2,112 in all, just over the aim of 2,000; 1,150 of
  them serve the macros' 50 ps hold.
- **Port registers after the tree.** The flow's estimate puts one register
  78.7 ps after the mean at SS before the ECO; the routed block is brought
  inside the window by clock-buffer swaps (57.8 ps at SS in the final
  report, signoff's clocks check passes).
- **L-shaped die.** Carried through global route in a trial
  (runs/ltrial.rst) but not routed; the hand-off abstract carries the L.
- **Views in a parent.** No parent floorplan, placement, routing or flat
  timing has used the hand-off views. Of the Liberty views, only the SS
  `func` view's setup arcs of two inputs and clock-to-output arc of one
  output were compared with flat timing (doc/integration.rst).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform under `$FLOW_HOME`. `build/` is a link to a folder
outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's function checks, the flow through scan stitching with its checks, signoff's early run, the four-state run |
| `make place` | the flow through detailed placement and its reports |
| `make signoff` | everything to GDS, then the whole signoff run, with the timing views, reports, congestion map, scan shift, hand-off views and the project's own scripts built beside it (`RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies signoff's release bars) |
| `make route eco final` | detailed routing, the routing ECO (threshold swaps for setup, slew, hold and the port registers' clocks; leftover markers; fill) and the final views |
| `make congestion` | the congestion map of the global route |
| `make power-sources` | signoff's IR feed points, from the placed design's microbump model |
| `make test-checks` | the project's own checks on bad inputs |
| `make pictures` | redraws the committed layout pictures `doc/layout.png` and `doc/layout_small.png` from the final GDS |
| `make handoff` | the views for core integration in `$(BUILD)/handoff` with their checksums, after the checks of the views ([integration](doc/integration.rst)) |

Every stage reruns when the content of its inputs changes, not their dates.
Runs repeat exactly at a fixed `THREADS` (8 unless given).

Only SIGNOFF PASS from `signoff run signoff/rename_stage.toml` signs the
block off. The project's own scripts cover what the command doesn't: the
four-state run (`scripts/xcheck.sh`, on the synthesized netlist because
Icarus 13 does not elaborate the RTL), the SLVT share, utilization over the
L, the withdrawn shape, and the floorplan and scan targets.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [memory map](doc/memory_map.rst),
[integration](doc/integration.rst), [design review](doc/design_review.rst).
