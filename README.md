# Damask-REN

<a href="doc/layout.png"><img src="doc/layout_small.png" alt="Final layout of rename_stage" width="360"></a>

**Release 1.2 gates the checkpoint macros' clocks: power on the workload
falls from 50.1 to 40.3 mW, and the hand-off gains early Liberty views. Its
current build is run rel-6 (flow of commit d3463f6, figures and
`runs/signoff.csv` at commit 0b5d2b9, [runs/rel6.rst](runs/rel6.rst)),
whose `shift` constraints hold the scan flops' SE pins at 1 in place of the
`scan_en` port, so that OpenSTA clocks the registers and macros behind the
clock gates and times every scan hop. `signoff run --release` on its final
build gave SIGNOFF PASS with nothing open.** rel-6 rebuilt the design from a
fresh clone with `make signoff THREADS=14 RELEASE=1 RECORD=1`; its layout
stages repeat rel-5's, and signoff's figures equal rel-5's except the count
of timed endpoints (25,544 to 25,574). Run rel-5 (commit 5e2a3df) built the design from a fresh
clone with `make signoff THREADS=14 RELEASE=1 RECORD=1`, which runs
signoff's `--record` run and then its `--release` run; it was started four
times, moving to a later flow commit each time and rebuilding only the
stages whose inputs changed ([runs/rel5.rst](runs/rel5.rst)). Its flow
reads the constraints on each stage's own parasitics (the corner reports
had read them first, and printed -30.0 ps of setup at SS for release
1.1's final database where signoff reads +8.5 ps), hangs the macro clock
gates by measured arrival, and brings late macro clocks in and splits
nets with slew misses in the routing ECO. rel-5 meets the hold-buffer
and macro-clock targets that release 1.2's first build, rel-4 (commit
c9d0745, [runs/rel4.rst](runs/rel4.rst)), missed. Release 1.1 (commit
2e2d7c1, run rel-3, [runs/rel3.rst](runs/rel3.rst)) stays buildable from
its own commit, and release 1.0 (commit bdb877b) is kept in
[runs/release.rst](runs/release.rst).

Damask-REN (`rename_stage`) is the six-wide rename and cluster-steering stage
of the server core. It renames up to six micro-ops a cycle from decode onto
four clusters of physical registers, steers each micro-op to its producer's
cluster with rebalancing on occupancy, and dispatches on four ports of three
micro-ops. Branch groups are checkpointed into eight `fakeram7_128x64`
macros, and a redirect restores the map and free lists from them. The block
is one flat level on ASAP7 at 800 MHz in an L-shaped outline, so its timing
is already flat.

The picture (drawn from the GDS of run rel-5 by `make pictures`, and drawn
byte for byte the same from rel-6's GDS, with
`scripts/layout_picture.py`) shows the L-shaped die: the eight checkpoint
macros in two columns, map banks on the west edge and free vectors against
the notch, the placed cells, the M8 and M9 supply straps and the notch in
the northeast, which holds nothing of the block. The placed units of run
full-1 are in [doc/placed_units.png](doc/placed_units.png).

## Targets and measured results

Figures come from run rel-6 (runs/rel6.rst): signoff's figures from its
`--record` run on rel-6's final build, the flow's from its stage logs and
reports (`flow/report_corner.tcl`, which reads the constraints after the
parasitics; the tree's reports from `make cts` on rel-6's build). Every
one of them equals rel-5's (runs/rel5.rst) except the detailed-route times
and signoff's count of timed endpoints. Hold buffers are counted in the final database by
`scripts/hold_causes.tcl`. rel-4's tree figures, first given from the
reports that read the constraints before the parasitics, are restated in
runs/rel4.rst (setup -10.9 to -7.2 ps, hold at SS +12.1 to +5.7 ps), and
rel-3's in runs/rel3.rst. Release 1.1's table is in
[runs/rel3.rst](runs/rel3.rst), release 1.2's first build in
[runs/rel4.rst](runs/rel4.rst).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 6 micro-ops a cycle | 6.000 | rel-6 (bench workload) |
| decode to dispatch latency | at most 5 cycles | 4 (5 for split groups) | rel-6 (bench) |
| redirect to first renamed group | at most 4 cycles | 4, all 64 checkpoints restored | rel-6 (bench restore) |
| bench, coverage, mutants | signoff bars | pass, two equivalent survivors | rel-6 |
| cells | about 50,000 (planned 58,669, doc/specification.rst) | 58,643 synthesized (signoff's count), 62,683 in the final database | rel-6 |
| outline | L, notch at the northeast for the branch unit | DIEAREA, core and rows are the L; nothing of the block over the notch (scripts/check_floorplan.tcl on the final database and DEF) | rel-6 |
| core clock at SS with OCV | 1.25 ns | -7.2 ps after the tree; -11.7 ps at global route (-103.1 before repair, scan_en free); +4.6 ps at signoff | rel-6 |
| hold after the tree | met at SS and FF | +17.8 ps at SS, +4.8 ps at FF | rel-6 |
| hold buffers, all | at most 2,759 (release 1.2); aim fewer than 2,000 | 2,539; the aim of 2,000 is missed | rel-6 |
| hold buffers on macro-pin paths | at most 1,061 (release 1.2) | 1,015 (111 at a macro pin, 904 through logic); rel-4 had 1,147 | rel-6 |
| macro clock after the register mean | release 1.1's own figures (tree: +54 to +74 ps at SS; final: +30 to +78 ps at SS, +19 to +65 ps at FF) | tree +55 to +75 ps at SS (bank 4 1.0 ps after release 1.1's latest); final +54 to +76 ps at SS, +33 to +56 ps at FF | rel-6 (tree and final reports) |
| macro paths, final SS | restore read and macro inputs met | restore read +576.0 ps, macro inputs +34.0 ps (release 1.1: +566.8 and +59.1 ps) | rel-6 |
| clock pin slew at TT | at most 60 ps | 36.4 ps after the tree (at a macro gate), 27.4 ps at signoff | rel-6 |
| global route | no overflow | 0 overflow in the first route; no router stop | rel-6 |
| detailed routing | no violations | 0 markers (24,109 after the first pass) in 46 min at 14 threads (58 min in rel-5); the ECO's slew splits routed 599 to 0 in 15 min | rel-6 |
| setup, signoff | met at every corner, both modes | +4.6 ps at SS, +169.0 ps at TT, +241.0 ps at FF (func); shift +7.3 ns | rel-6 |
| hold, signoff | met at every corner, both modes | +25.9 ps at SS, +17.0 ps at TT, +8.6 ps at FF (func and shift) | rel-6 |
| hold at FF for the parent | at least +6 ps, both modes | +8.6 ps in both | rel-6 |
| DRC, LVS, routing | signoff | pass, 0 violations; the deck ran on 58 of the die's 289 windows (40,421 stock-class markers not judged; ASAP7 has no antenna rules) | rel-6 |
| clocks, electrical | signoff | pass; port skew 38.8 ps (limit 62.5), clock-pin slew 27.4 ps | rel-6 |
| static IR drop, signoff | within 3% | 1.52% (10.7 mV) on the workload | rel-6 |
| power on the workload at TT | at most 43 mW (release 1.2) | 40.3 mW, 20.8 mW of it in the macros (50.1 and 30.3 mW in release 1.1) | rel-6 |
| die area | at most 26,754 um2 | 26,754 um2 as signoff measures it (the bounding box); the L itself is 20,065 um2 | rel-6 |
| utilization over the L, final | reported | 54.8% (cells, taps, macros) | rel-6 |
| SLVT share, final | at most 35% | 2.0% of 62,683 cells (SLVT 1,279) | rel-6 |
| scan shift | every chain | pass on the placed and final netlists; fails on a cut chain | rel-6 |
| shift constraints time every scan hop | a hold path to every scan input and macro input in `shift` | 5,692 of 5,692 scan flops' SI pins and 574 of 574 untied macro inputs at SS and FF (worst +25.9 and +8.6 ps), and `scan_en` into the 30 clock gates; with the case on `scan_en` instead, 0 of the 4,176 gated flops' SI pins and 0 macro inputs | rel-6 (`runs/probes/shift_hops.tcl`) |
| four-state run, final netlist | no unknown control output | pass | rel-6 |
| withdrawn shape absent | none in netlist, DEF, GDS | none | rel-6 |
| hand-off views | checks pass | LEF, netlist and Liberty pins agree; every arc of the six Liberty views and the six early views (func and shift at SS, TT, FF; 3,084 and 3,088 a view) within 3 ps of flat timing, largest -1.82 ps (`dec_stall` clock-to-output at SS); broken copies fail; parent timing of `br_ckpt_valid` at FF 255.6 ps max, 248.7 ps min (rise) | rel-6 |

Run records are in [runs/](runs/index.rst): release 1.2 in
[runs/rel5.rst](runs/rel5.rst) (its first build in
[runs/rel4.rst](runs/rel4.rst)), release 1.1 in
[runs/rel3.rst](runs/rel3.rst), the first routed L-shaped die in
[runs/rel2.rst](runs/rel2.rst), release 1.0 in
[runs/release.rst](runs/release.rst), the closure studies in
[runs/closure.rst](runs/closure.rst) and the L-die trial in
[runs/ltrial.rst](runs/ltrial.rst). The congestion map of rel-5's global
route (byte for byte rel-6's), drawn by `make congestion`, is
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
- **Shift constraints that time every scan hop** (rel-6). `shift` mode
  holds the scan flops' SE pins at 1 and leaves `scan_en` and the clock
  gates' SE pins free, since OpenSTA passes no clock edge through an `ICG`
  whose SE is held at 1. On rel-6's final database every scan flop's SI
  pin and every untied macro input has a shift hold path, with this SDC and
  with the hand-off folder's copy of it; with the case on `scan_en`, none
  of the 4,176 gated flops' SI pins and none of the macro inputs had one
  (runs/rel6.rst). The flow's shift check fails on that old form
  (`make ci-flow`).
- **L-shaped die.** Bounding box 163.512 x 163.620 um (26,754 um2), notch
  from (81.756, 81.810) to the die's northeast corner, L of 20,065 um2.
  DIEAREA, core and rows are the L, the rows east of the notch stop one
  row below it, and routing blockages start at its edges. Routed, DRC and
  LVS clean in rel-3, rel-4 and rel-5, with nothing of the block over the notch and the top
  row east of the notch holding both rails with their vias
  ([integration](doc/integration.rst), Outline).
- Setup and hold after routing at every corner in both modes, repaired by
  threshold swaps at fixed footprint on extracted parasitics
  (runs/closure.rst), with hold at FF of +8.6 ps in both modes in rel-5
  (+7.6 ps in rel-4, +8.0 ps in rel-3), over the +6 ps that a parent's flat run may lose. The scan inputs get their own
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
- **Release 1.2, gated checkpoint macros** (rel-5): each macro's clock
  passes an `ICGx8DC` enabled by a redirect or a checkpoint write; the
  bench figures are unchanged, power on the workload is 40.3 mW against
  the target of 43, the hold buffers (2,539, 1,015 on macro-pin paths) and
  the macro clocks (54 to 76 ps after the mean at SS) meet release 1.2's
  targets, and signoff passes under the release bars (runs/rel5.rst). The
  hand-off adds an early view for each corner and mode. Release 1.2's first
  build (rel-4, commit c9d0745) also passed signoff but missed the
  hold-buffer and macro-clock targets.
- **Slew misses after routing.** Load pins that stay over 90% of the slew
  limit after the routing ECO's swaps get a buffer of their own, placed
  and routed by the ECO (three nets in rel-5, whose first build without it
  failed signoff at 343 ps against 320).
- **Corner reports on the stage's parasitics.** `flow/report_corner.tcl`,
  the tree step and the final step read the constraints after the
  parasitics, so that the port budgets count from the register nearest the
  mean; the final report's setup at SS now equals signoff's (+8.5 ps in
  rel-3, +4.0 ps in rel-4, +4.6 ps in rel-5). Every session that reads the
  constraints is listed with its order in runs/rel5.rst.

Open:
- **Hold buffers.** 2,539 in release 1.2 (2,759 in release 1.1), over the
  project's aim of 2,000. Which of rel-5's changes (the corrected
  constraint reads, the SLVT macro gates, the ECO's macro clock swap) saved
  which buffers was not separated (runs/rel5.rst).
- **Slew after routing.** Why rel-5's routed block had slew misses on
  three nets that rel-4's build of the same placement did not have was not
  traced; the routing ECO mends them but does not stop on any it leaves,
  and its splits cost a detailed route of 30 min (runs/rel5.rst).
- **Global route.** In the installed router's incremental mode, a hold
  repair after `repair_timing` in the same session stopped on GRT-0228
  (edge usage 65535), and ending that session stopped on GRT-0116, so the
  flow routes again from scratch after each setup repair. The second setup
  round was added on a probe figure that turned out wrong (runs/rel4.rst).
  In rel-5, `repair_timing` stopped on GRT-0228 in the session in which
  `repair_design` had just buffered ten nets; the flow now repairs slew in
  a session of its own and setup without buffer removal, and the router's
  cause was not traced (runs/rel5.rst).
- **Scan-input nets.** Each chain's head lies where the restitch after the
  tree puts it, so each scan input drives a long net; in rel-2 global route
  read `scan_in[3]`'s hold 18 ps better than signoff. A flow-only margin of
  20 ps covers it; a
  restitch that starts each chain near its `scan_in` port has not been
  tried.
- **Hold in a parent's flat run.** The block keeps +8.6 ps at FF, but a
  parent's flat run must still check the block's hold paths at FF
  (doc/integration.rst).
- **Parasitic estimate.** The estimate before routing is not within 10 ps of
  the routed figure on every path: long nets driven by x1 cells read up to
  116 ps faster than extracted, and no uniform correction fits
  (runs/closure.rst). The routed ECO repairs the rest.
- **Post-route sizing and buffering.** An incremental route of edited nets
  once ran the router's whole first pass and over a million markers, so the
  ECO swaps threshold voltages at fixed footprint; its only placed cells
  are the slew splits, whose route in rel-5 took 30 min from 599 markers.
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
| `make signoff` | everything to GDS, then the whole signoff run, with the timing views, reports, congestion map, scan shift, hand-off views and the project's own scripts built beside it (`RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` applies signoff's release bars; with both, the record run goes first in a run of its own) |
| `make route eco final` | detailed routing, the routing ECO (threshold swaps for setup, slew, hold, the port registers' clocks and the macros' clocks; leftover markers; fill) and the final views |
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
