# Damask-REN

<a href="doc/layout.png"><img src="doc/layout_small.png" alt="Final layout of rename_stage" width="360"></a>

**Release 1.1 (commit 2e2d7c1, run rel-3) is the signed-off release: the
L-shaped die, SIGNOFF PASS under signoff's release bars with nothing
open.** Release 1.2 gates the checkpoint macros' clocks and adds early
hand-off views; its release run rel-4 is recorded in
[runs/rel4.rst](runs/rel4.rst), and the table below stays rel-3's until
that run has signed off. A fresh clone of 2e2d7c1 with `build` linked to an empty folder
ran `make signoff THREADS=8 RELEASE=1` once, from synthesis to the whole
signoff run, with the project's own scripts, the hand-off views and their
checks passing in the same run. Hold at FF is +8.0 ps in both modes. The
record of the run is [runs/rel3.rst](runs/rel3.rst); release 1.0 (commit
bdb877b, the bounding rectangle with the notch held out) is kept in
[runs/release.rst](runs/release.rst).

Damask-REN (`rename_stage`) is the six-wide rename and cluster-steering stage
of the server core. It renames up to six micro-ops a cycle from decode onto
four clusters of physical registers, steers each micro-op to its producer's
cluster with rebalancing on occupancy, and dispatches on four ports of three
micro-ops. Branch groups are checkpointed into eight `fakeram7_128x64`
macros, and a redirect restores the map and free lists from them. The block
is one flat level on ASAP7 at 800 MHz in an L-shaped outline, so its timing
is already flat.

The picture (drawn from the GDS of run rel-3 by `make pictures`, with
`scripts/layout_picture.py`) shows the L-shaped die: the eight checkpoint
macros in two columns, map banks on the west edge and free vectors against
the notch, the placed cells, the M8 and M9 supply straps and the notch in
the northeast, which holds nothing of the block. The placed units of run
full-1 are in [doc/placed_units.png](doc/placed_units.png).

## Targets and measured results

Figures come from run rel-3: a fresh clone of commit 2e2d7c1, `build`
linked to an empty folder, and `make signoff THREADS=8 RELEASE=1`, which
built every stage once. The placement and tree figures come from `make
place cts THREADS=8` on the same build, which built only their reports
(its databases for those two stages are byte for byte rel-2's). Hold
buffers are counted in the final database by `scripts/hold_causes.tcl`.
Release 1.0's table is in [runs/release.rst](runs/release.rst), rel-2's in
[runs/rel2.rst](runs/rel2.rst).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 6 micro-ops a cycle | 6.000 | rel-3 (bench workload) |
| decode to dispatch latency | at most 5 cycles | 4 (5 for split groups) | rel-3 (bench) |
| redirect to first renamed group | at most 4 cycles | 4, all 64 checkpoints restored | rel-3 (bench restore) |
| bench, coverage, mutants | signoff bars | pass, two equivalent survivors | rel-3 |
| cells | about 50,000 (planned 58,669, doc/specification.rst) | 58,669 synthesized, 59,185 placed, 62,770 in the final database | rel-3 |
| outline | L, notch at the northeast for the branch unit | DIEAREA, core and rows are the L; no cell, rail, strap, pin or wire over the notch (scripts/check_floorplan.tcl on the final database and DEF) | rel-3 |
| starting utilization over the L | 52% | 52.1% after placement | rel-3 |
| core clock at SS with OCV | 1.25 ns | WNS -6.5 ps after placement, +10.5 ps after the tree, -4.1 ps at global route (-70.0 before repair), -5.7 ps routed and extracted, +8.5 ps after the ECO | rel-3 |
| hold after the tree | met at SS and FF | +5.2 ps at SS, +3.1 ps at FF | rel-3 |
| hold buffers | fewer than 2,000 | **2,759**, missed: 1,697 after the tree and 1,062 at global route | rel-3 |
| clock pin slew at TT | at most 60 ps | 24.7 ps after the tree | rel-3 |
| port registers against the register mean | within 5% of the period | 52.5 ps at SS after the tree (flow estimate); 24 over 50 ps routed, brought inside by 8 clock-buffer swaps in the ECO | rel-3 |
| global route | no overflow | 0 overflow | rel-3 |
| static IR drop, flow estimate | within 3% | 2.07% (vectorless) | rel-3 |
| detailed routing | no violations | 0 markers (24,357 after the first pass) | rel-3 |
| setup, signoff | met at every corner, both modes | +8.5 ps at SS, +175.5 ps at TT, +259.6 ps at FF (func); shift +7.3 ns | rel-3 |
| hold, signoff | met at every corner, both modes | +18.3 ps at SS, +12.2 ps at TT, +8.0 ps at FF (func and shift) | rel-3 |
| hold at FF for the parent | at least +6 ps, both modes | +8.0 ps in both | rel-3 |
| DRC, LVS, routing | signoff | pass, 0 violations; the deck ran on 58 of the die's 289 windows, as signoff's rule for a die of this size says (40,100 stock-class markers not judged; ASAP7 has no antenna rules) | rel-3 |
| clocks, electrical | signoff | pass; port skew 47.8 ps (limit 62.5), clock-pin slew 27.4 ps, no slew or capacitance over the limits | rel-3 |
| static IR drop, signoff | within 3% | 2.17% (15.2 mV) on the workload | rel-3 |
| power on the workload | reported | 50.1 mW, 30.3 mW of it in the macros | rel-3 |
| die area | at most 26,754 um2 | 26,754 um2 as signoff measures it (the bounding box, 163.512 x 163.620 um); the L itself is 20,065 um2 | rel-3 |
| utilization over the L, final | reported | 54.5% (cells, taps, macros) | rel-3 |
| SLVT share, final | at most 35% | 1.4% of 62,770 cells (SLVT 859) | rel-3 |
| scan shift | every chain | pass on the placed and final netlists; fails on a cut chain | rel-3 |
| four-state run, final netlist | no unknown control output | pass (404 cycles, 0 failures) | rel-3 |
| withdrawn shape absent | none in netlist, DEF, GDS | none | rel-3 |
| hand-off views | checks pass | LEF, netlist and Liberty pins agree; every arc of the six Liberty views (func and shift at SS, TT, FF; 3,084 and 3,088 a view) within 3 ps of flat timing, largest -1.49 ps (`dec_stall` clock-to-output at SS) | rel-3 |
| parent placement trial | reported | stand-in branch unit in the notch clears the abstract's obstructions; abutting pins are joined by abutment and not routed; with pins inset 0.5 um global route routes all 21 nets from the notch with no overflow; the kit's LEF drops the L footprint (ODB-0176) and `check_placement` passes overlapping blocks (doc/integration.rst) | rel-3 |

Run records are in [runs/](runs/index.rst): release 1.1 in
[runs/rel3.rst](runs/rel3.rst), the first routed L-shaped die in
[runs/rel2.rst](runs/rel2.rst), release 1.0 in
[runs/release.rst](runs/release.rst), the closure studies in
[runs/closure.rst](runs/closure.rst) and the L-die trial in
[runs/ltrial.rst](runs/ltrial.rst). The congestion map of rel-3's global
route, drawn by `make congestion`, is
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
- **L-shaped die.** Bounding box 163.512 x 163.620 um (26,754 um2), notch
  from (81.756, 81.810) to the die's northeast corner, L of 20,065 um2.
  DIEAREA, core and rows are the L, the rows east of the notch stop one
  row below it, and routing blockages start at its edges. Routed, DRC and
  LVS clean in rel-3, with nothing of the block over the notch and the top
  row east of the notch holding both rails with their vias
  ([integration](doc/integration.rst), Outline).
- Setup and hold after routing at every corner in both modes, repaired by
  threshold swaps at fixed footprint on extracted parasitics
  (runs/closure.rst), with hold at FF of +8.0 ps in both modes, over the
  +6 ps that a parent's flat run may lose. The scan inputs get their own
  hold margin at global route, and the routing ECO reads its constraints on
  extracted parasitics (runs/rel3.rst).
- Hand-off views (`make handoff`, [integration](doc/integration.rst)):
  every arc of the six Liberty views is compared with flat timing of the
  routed block at its corner and mode, and a parent placement trial places
  the abstract with a stand-in branch unit in the notch.
- **Release 1.1** (commit 2e2d7c1): one `make signoff RELEASE=1` from a
  fresh clone and an empty build folder reached SIGNOFF PASS under the
  release bars with nothing open (rel-3). Release 1.0 (commit bdb877b,
  rel-1) is rebuilt from its own commit (runs/release.rst).

Open:
- **Hold buffers.** 2,759 in release 1.1, 2,754 in rel-2 and 2,599 in
  release 1.0, over the aim of 2,000 (7,666 in full-1). 1,062 come from
  global route's hold repair (margin 11 ps), 655 of them on scan flops' SI pins. The aim
  is the project's, not a signoff check, so it has no row in
  signoff/pending. Earlier figures of 1,706 and 2,112 read the
  global route's log line (RSZ-0032), which undercounts its own repair;
  the counts here are the databases' (runs/rel3.rst).
- **Scan-input nets.** Each chain's head lies where the restitch after the
  tree puts it, so each scan input drives a long net; in rel-2 global route
  read `scan_in[3]`'s hold 18 ps better than signoff. A flow-only margin of
  20 ps covers it; a
  restitch that starts each chain near its `scan_in` port has not been
  tried.
- **Hold in a parent's flat run.** The block keeps +8.0 ps at FF, but a
  parent's flat run must still check the block's hold paths at FF
  (doc/integration.rst).
- **Parasitic estimate.** The estimate before routing is not within 10 ps of
  the routed figure on every path: long nets driven by x1 cells read up to
  116 ps faster than extracted, and no uniform correction fits
  (runs/closure.rst). The routed ECO repairs the rest.
- **Post-route sizing and buffering.** An incremental route of edited nets
  ran the router's whole first pass and over a million markers, so the ECO
  only swaps threshold voltages at fixed footprint.
- **Views in a parent.** The parent trial placed and globally routed the
  abstract only; no parent was routed in detail. A small parent session
  reads the FF `func` view as its max library and the early view as its
  min library and times one block output through them; no hold path of a
  parent was timed. The early views shift each output's clock-to-output
  table by the difference measured at the SDC's 4 fF load, so at other
  loads the early figure is an estimate, and their check compares them
  with the same flat run that they were built from
  ([integration](doc/integration.rst)).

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
| `make handoff` | the views for core integration in `$(BUILD)/handoff` (with an early view beside each Liberty view) and their checksums, after the checks of the views, and the parent placement trial (`make parent-trial`) ([integration](doc/integration.rst)) |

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
