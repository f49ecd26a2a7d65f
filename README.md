# Damask-REN

<a href="doc/layout.png"><img src="doc/layout_small.png" alt="Final layout of rename_stage" width="360"></a>

**Release 1.2 (commit c9d0745, run rel-4) gates the checkpoint macros'
clocks: power on the workload falls from 50.1 to 40.3 mW, and the hand-off
gains early Liberty views. `signoff run --release` on its final build gave
SIGNOFF PASS with nothing open (29 passed).** Run rel-4
built the design once from a fresh clone with `make signoff THREADS=14`;
it was stopped once in global route and resumed there after a flow
change, and its signoff was run twice on the final build, first with
`--record` and then with `--release` (runs/rel4.rst). Release 1.1 (commit
2e2d7c1, run rel-3, [runs/rel3.rst](runs/rel3.rst)) stays buildable from
its own commit, and release 1.0 (commit bdb877b) is kept in
[runs/release.rst](runs/release.rst).

**The flow at the head of main is newer than release 1.2 and not signed
off.** Its sessions read the constraints on each stage's own parasitics
(the corner reports had read them first and printed, for release 1.1's
final database, -30.0 ps of setup at SS where signoff reads +8.5 ps), its
tree hangs the macro clock gates by measured arrival, and its routing ECO
brings late macro clocks in. Run rel-5 built release 1.2's RTL with that
flow ([runs/rel5.rst](runs/rel5.rst)): it met the hold-buffer and macro
clock targets that rel-4 missed, but signoff failed on the slew of two
routed nets (343 ps against 320), so it signs nothing off. rel-4's tree
figures below, and rel-3's in its run record, are restated from the
corrected reports.

Damask-REN (`rename_stage`) is the six-wide rename and cluster-steering stage
of the server core. It renames up to six micro-ops a cycle from decode onto
four clusters of physical registers, steers each micro-op to its producer's
cluster with rebalancing on occupancy, and dispatches on four ports of three
micro-ops. Branch groups are checkpointed into eight `fakeram7_128x64`
macros, and a redirect restores the map and free lists from them. The block
is one flat level on ASAP7 at 800 MHz in an L-shaped outline, so its timing
is already flat.

The picture (drawn from the GDS of run rel-4 by `make pictures`, with
`scripts/layout_picture.py`) shows the L-shaped die: the eight checkpoint
macros in two columns, map banks on the west edge and free vectors against
the notch, the placed cells, the M8 and M9 supply straps and the notch in
the northeast, which holds nothing of the block. The placed units of run
full-1 are in [doc/placed_units.png](doc/placed_units.png).

## Targets and measured results

Figures come from run rel-4 (runs/rel4.rst): signoff's figures from its
`--record` run on rel-4's final build, the flow's from its stage logs and
reports. The tree figures come from `flow/report_corner.tcl` of commit
abf7053, which reads the constraints after the parasitics, run on rel-4's
tree database; where they moved from the figures first given, the row
says by how much (runs/rel5.rst). Hold buffers are
counted in the final database by `scripts/hold_causes.tcl`. Release 1.1's
table is in [runs/rel3.rst](runs/rel3.rst).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 6 micro-ops a cycle | 6.000 | rel-4 (bench workload) |
| decode to dispatch latency | at most 5 cycles | 4 (5 for split groups) | rel-4 (bench) |
| redirect to first renamed group | at most 4 cycles | 4, all 64 checkpoints restored | rel-4 (bench restore) |
| bench, coverage, mutants | signoff bars | pass, two equivalent survivors | rel-4 |
| cells | about 50,000 (planned 58,669, doc/specification.rst) | 58,643 synthesized (signoff's count), 62,824 in the final database | rel-4 |
| outline | L, notch at the northeast for the branch unit | DIEAREA, core and rows are the L; nothing of the block over the notch (scripts/check_floorplan.tcl on the final database and DEF) | rel-4 |
| core clock at SS with OCV | 1.25 ns | -7.2 ps after the tree (first given as -10.9, +3.7 ps); -9.0 ps at global route (-107.5 before repair, scan_en free); +4.0 ps at signoff | rel-4 |
| hold after the tree | met at SS and FF | +5.7 ps at SS (first given as +12.1, -6.4 ps), +4.8 ps at FF | rel-4 |
| hold buffers, all | at most 2,759 (release 1.2); aim fewer than 2,000 | 2,728; the aim of 2,000 is missed | rel-4 |
| hold buffers on macro-pin paths | at most 1,061 (release 1.2) | **1,147, missed** (142 at a macro pin, 1,005 through logic); 1,015 in rel-5, not signed off | rel-4 |
| macro clock after the register mean | release 1.1's own figures (tree: +54 to +74 ps at SS; final: +30 to +78 ps at SS, +19 to +65 ps at FF) | **tree +55 to +82 ps, final +53 to +95 ps at SS and +32 to +69 ps at FF, later than release 1.1**; rel-5: tree +55 to +75, final +54 to +75 at SS and +33 to +55 at FF, not signed off | rel-4 (tree and final reports) |
| clock pin slew at TT | at most 60 ps | 35.8 ps after the tree (at a macro gate), 27.8 ps at signoff | rel-4 |
| global route | no overflow | 0 overflow | rel-4 |
| detailed routing | no violations | 0 markers (24,348 after the first pass) in 1 h 10 min at 14 threads | rel-4 |
| setup, signoff | met at every corner, both modes | +4.0 ps at SS, +168.6 ps at TT, +240.5 ps at FF (func); shift +7.3 ns | rel-4 |
| hold, signoff | met at every corner, both modes | +21.3 ps at SS, +12.8 ps at TT, +7.6 ps at FF (func and shift) | rel-4 |
| hold at FF for the parent | at least +6 ps, both modes | +7.6 ps in both | rel-4 |
| DRC, LVS, routing | signoff | pass, 0 violations; the deck ran on 58 of the die's 289 windows (40,612 stock-class markers not judged; ASAP7 has no antenna rules) | rel-4 |
| clocks, electrical | signoff | pass; port skew 46.4 ps (limit 62.5), clock-pin slew 27.8 ps | rel-4 |
| static IR drop, signoff | within 3% | 1.52% (10.7 mV) on the workload | rel-4 |
| power on the workload at TT | at most 43 mW (release 1.2) | 40.3 mW, 20.8 mW of it in the macros (50.1 and 30.3 mW in release 1.1) | rel-4 |
| die area | at most 26,754 um2 | 26,754 um2 as signoff measures it (the bounding box); the L itself is 20,065 um2 | rel-4 |
| utilization over the L, final | reported | 54.9% (cells, taps, macros) | rel-4 |
| SLVT share, final | at most 35% | 1.9% of 62,824 cells (SLVT 1,173) | rel-4 |
| scan shift | every chain | pass on the placed and final netlists; fails on a cut chain | rel-4 |
| four-state run, final netlist | no unknown control output | pass | rel-4 |
| withdrawn shape absent | none in netlist, DEF, GDS | none | rel-4 |
| hand-off views | checks pass | LEF, netlist and Liberty pins agree; every arc of the six Liberty views and the six early views (func and shift at SS, TT, FF; 3,084 and 3,088 a view) within 3 ps of flat timing, largest -1.70 ps (`dec_stall` clock-to-output at SS); broken copies fail | rel-4 |

Run records are in [runs/](runs/index.rst): release 1.2 in
[runs/rel4.rst](runs/rel4.rst), release 1.1 in
[runs/rel3.rst](runs/rel3.rst), the first routed L-shaped die in
[runs/rel2.rst](runs/rel2.rst), release 1.0 in
[runs/release.rst](runs/release.rst), the closure studies in
[runs/closure.rst](runs/closure.rst) and the L-die trial in
[runs/ltrial.rst](runs/ltrial.rst). The congestion map of rel-4's global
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
  LVS clean in rel-3 and rel-4, with nothing of the block over the notch and the top
  row east of the notch holding both rails with their vias
  ([integration](doc/integration.rst), Outline).
- Setup and hold after routing at every corner in both modes, repaired by
  threshold swaps at fixed footprint on extracted parasitics
  (runs/closure.rst), with hold at FF of +7.6 ps in both modes in rel-4
  (+8.0 ps in rel-3), over the +6 ps that a parent's flat run may lose. The scan inputs get their own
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
- **Release 1.2, gated checkpoint macros** (rel-4): each macro's clock
  passes an `ICGx8DC` enabled by a redirect or a checkpoint write; the
  bench figures are unchanged, power on the workload is 40.3 mW against
  the target of 43, and signoff passes (runs/rel4.rst). The hand-off adds
  an early view for each corner and mode.

- **Corner reports on the stage's parasitics.** `flow/report_corner.tcl`,
  the tree step and the final step read the constraints after the
  parasitics, so that the port budgets count from the register nearest the
  mean; the final report's setup at SS now equals signoff's (+8.5 ps in
  rel-3, +4.0 ps in rel-4, +4.9 ps in rel-5). Every session that reads the
  constraints is listed with its order in runs/rel5.rst.

Open:
- **The flow at the head of main is not signed off.** Run rel-5 of it
  failed signoff's `electrical` check: a 74-pin branch of the scan enable
  tree (`net511`, driven by `load_slew512`) and one logic net reach
  343 ps of slew at SS against 320 after detailed routing, and the routing
  ECO, which only swaps threshold voltages, could not mend them. Every
  other check passed. A scripted ECO that splits such a net with a buffer,
  or a slew margin at global route, was not tried, and the routing ECO
  does not yet stop on slew that it leaves (runs/rel5.rst).
- **Hold buffers.** 2,728 in release 1.2 (2,759 in release 1.1), over the
  project's aim of 2,000, and 1,147 of them on macro-pin paths, over
  release 1.2's target of 1,061. The macro clocks stand 53 to 95 ps after
  the register mean at SS in release 1.2's final database, later than
  release 1.1's 30 to 78 ps; the leaf buffers that clock them arrive 10 to
  17 ps later against the mean after routing than after the tree. rel-5's
  flow cut these to 2,539 and 1,015, with the macros 54 to 75 ps after the
  mean, but rel-5 is not signed off. Neither target is a signoff check,
  so neither has a row in signoff/pending (runs/rel4.rst, runs/rel5.rst).
- **Global route.** In the installed router's incremental mode, a hold
  repair after `repair_timing` in the same session stopped on GRT-0228
  (edge usage 65535), and ending that session stopped on GRT-0116, so the
  flow routes again from scratch after each setup repair. The second setup
  round was added on a probe figure that turned out wrong (runs/rel4.rst).
  In rel-5, `repair_timing` stopped on GRT-0228 in the session in which
  `repair_design` had just buffered ten nets; the flow at the head of main
  repairs slew in a session of its own and setup without buffer removal,
  and the router's cause was not traced (runs/rel5.rst).
- **Scan-input nets.** Each chain's head lies where the restitch after the
  tree puts it, so each scan input drives a long net; in rel-2 global route
  read `scan_in[3]`'s hold 18 ps better than signoff. A flow-only margin of
  20 ps covers it; a
  restitch that starts each chain near its `scan_in` port has not been
  tried.
- **Hold in a parent's flat run.** The block keeps +7.6 ps at FF, but a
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
