# Damask-REN

<a href="doc/layout.png"><img src="doc/layout_small.png" alt="Final layout of rename_stage" width="360"></a>

**Release 1.0 is the signed-off release; the L-shaped die is not signed off yet.**
Release 1.0 (commit bdb877b, run rel-1) draws the die as the bounding
rectangle with the notch held out, and its figures are kept in
[runs/release.rst](runs/release.rst). From commit 1e0a6ca the die is the L
itself, with nothing of the block in the notch. Run rel-2, a `make signoff`
of that flow from a fresh clone in an empty build folder, passes every
signoff check but one: a single hold path at FF, `scan_in[3]` to
`u_input_buffer.entry_uop[4]_reg/SI`, misses by 0.4 ps in both modes
(SIGNOFF FAIL, 27 checks passed, the miss in
[signoff/pending](signoff/pending)). The record of the run is
[runs/rel2.rst](runs/rel2.rst).

Damask-REN (`rename_stage`) is the six-wide rename and cluster-steering stage
of the server core. It renames up to six micro-ops a cycle from decode onto
four clusters of physical registers, steers each micro-op to its producer's
cluster with rebalancing on occupancy, and dispatches on four ports of three
micro-ops. Branch groups are checkpointed into eight `fakeram7_128x64`
macros, and a redirect restores the map and free lists from them. The block
is one flat level on ASAP7 at 800 MHz in an L-shaped outline, so its timing
is already flat.

The picture (drawn from the GDS of run rel-2 by `make pictures`, with
`scripts/layout_picture.py`) shows the L-shaped die: the eight checkpoint
macros in two columns, map banks on the west edge and free vectors against
the notch, the placed cells, the M8 and M9 supply straps and the notch in
the northeast, which holds nothing of the block. The placed units of run
full-1 are in [doc/placed_units.png](doc/placed_units.png).

## Targets and measured results

Figures come from run rel-2: a fresh clone of commit 1e0a6ca, `build`
linked to an empty folder, and `make signoff THREADS=8 RECORD=1`. That
pass stopped in the final stage on the L (ODB-1111, fixed in d9460ec). The
same command at d9460ec rebuilt only the final stage and ran the whole
signoff run. Its picture step then failed on the L (fixed in a5721ea), so
the final reports, the project's own scripts and the hand-off come from `make final own-checks handoff handoff-figures
scan-shift congestion THREADS=8` at a5721ea on the same build. No stage
before the final one was rebuilt after the first command. The placement
and tree figures come from `make place cts` on rel-2's build. Release 1.0's
table is in [runs/release.rst](runs/release.rst).

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 6 micro-ops a cycle | 6.000 | rel-2 (bench workload) |
| decode to dispatch latency | at most 5 cycles | 4 (5 for split groups) | rel-2 (bench) |
| redirect to first renamed group | at most 4 cycles | 4, all 64 checkpoints restored | rel-2 (bench restore) |
| bench, coverage, mutants | signoff bars | pass, two equivalent survivors | rel-2 |
| cells | about 50,000 (planned 58,669, doc/specification.rst) | 58,669 synthesized, 59,185 placed, 62,765 in the final database | rel-2 |
| outline | L, notch at the northeast for the branch unit | DIEAREA, core and rows are the L; no cell, rail, strap, pin or wire over the notch (scripts/check_floorplan.tcl on the final database and DEF) | rel-2 |
| starting utilization over the L | 52% | 52.1% after placement | rel-2 |
| core clock at SS with OCV | 1.25 ns | WNS -6.5 ps after placement, +10.5 ps after the tree, -4.1 ps at global route (-70.0 before repair), -15.0 ps routed and extracted, +14.5 ps after the ECO | rel-2 |
| hold after the tree | met at SS and FF | +5.2 ps at SS, +3.1 ps at FF | rel-2 |
| hold buffers | fewer than 2,000 | **2,754** in the final database (`scripts/hold_causes.tcl`): 1,697 after the tree and 1,057 at global route, whose log line says 9 | rel-2 |
| clock pin slew at TT | at most 60 ps | 24.7 ps after the tree | rel-2 |
| port registers against the register mean | within 5% of the period | 52.5 ps at SS after the tree (flow estimate); 24 over 50 ps routed, brought inside by 8 clock-buffer swaps in the ECO | rel-2 |
| global route | no overflow | 0 overflow | rel-2 |
| static IR drop, flow estimate | within 3% | 2.07% (vectorless) | rel-2 |
| detailed routing | no violations | 0 markers (24,225 after the first pass) | rel-2 |
| setup, signoff | met at every corner, both modes | +10.3 ps at SS, +171.2 ps at TT, +257.4 ps at FF (func); shift +7.3 ns | rel-2 |
| hold, signoff | met at every corner, both modes | **-0.4 ps at FF** (one endpoint, `scan_in[3]`; the next is +8.6 ps), +2.7 ps at TT, +6.0 ps at SS (func and shift) | rel-2 |
| hold at FF for the parent | at least +6 ps, both modes | **missed** on the same endpoint; met on every other | rel-2 |
| DRC, LVS, routing | signoff | pass, 0 violations; the deck ran on 58 of the die's 289 windows, as signoff's rule for a die of this size says (40,075 stock-class markers not judged; ASAP7 has no antenna rules) | rel-2 |
| clocks, electrical | signoff | pass; port skew 47.8 ps (limit 62.5), clock-pin slew 27.3 ps, no slew or capacitance over the limits | rel-2 |
| static IR drop, signoff | within 3% | 2.17% (15.2 mV) on the workload | rel-2 |
| power on the workload | reported | 50.1 mW, 30.3 mW of it in the macros | rel-2 |
| die area | at most 26,754 um2 | 26,754 um2 as signoff measures it (the bounding box, 163.512 x 163.620 um); the L itself is 20,065 um2 | rel-2 |
| utilization over the L, final | reported | 54.5% (cells, taps, macros) | rel-2 |
| SLVT share, final | at most 35% | 1.4% of 62,765 cells (SLVT 859, RVT 1) | rel-2 |
| scan shift | every chain | pass on the placed and final netlists; fails on a cut chain | rel-2 |
| four-state run, final netlist | no unknown control output | pass (404 cycles, 0 failures) | rel-2 |
| withdrawn shape absent | none in netlist, DEF, GDS | none | rel-2 |
| hand-off views | checks pass | LEF, netlist and Liberty pins agree; every arc of the six Liberty views (func and shift at SS, TT, FF) within 3 ps of flat timing, largest -1.50 ps (`dec_stall` clock-to-output at SS) | rel-2 |
| parent placement trial | reported | stand-in branch unit in the notch clears the abstract's obstructions; abutting pins are joined by abutment and not routed; with pins inset 0.5 um global route routes all 21 nets from the notch with no overflow; the kit's LEF drops the L footprint (ODB-0176) and `check_placement` passes overlapping blocks (doc/integration.rst) | rel-2 |

Run records are in [runs/](runs/index.rst): the L-shaped die in
[runs/rel2.rst](runs/rel2.rst), release 1.0 in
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
- **L-shaped die.** Bounding box 163.512 x 163.620 um (26,754 um2), notch
  from (81.756, 81.810) to the die's northeast corner, L of 20,065 um2.
  DIEAREA, core and rows are the L, the rows east of the notch stop one
  row below it, and routing blockages start at its edges. Routed, DRC and
  LVS clean in rel-2, with nothing of the block over the notch and the top
  row east of the notch holding both rails with their vias
  ([integration](doc/integration.rst), Outline).
- Setup after routing, repaired by threshold swaps at fixed footprint on
  extracted parasitics (runs/closure.rst), and hold at every endpoint but
  one (runs/rel2.rst).
- Hand-off views (`make handoff`, [integration](doc/integration.rst)):
  every arc of the six Liberty views is compared with flat timing of the
  routed block at its corner and mode, and a parent placement trial places
  the abstract with a stand-in branch unit in the notch.
- **Release 1.0** (commit bdb877b): a new user's `make signoff` from a
  fresh clone reached SIGNOFF PASS (rel-1), and `signoff run --release`
  passes with nothing open. It is rebuilt from that commit
  (runs/release.rst).

Open:
- **One hold path at FF on the L.** `scan_in[3]` to
  `u_input_buffer.entry_uop[4]_reg/SI` reads -0.4 ps at FF in both modes
  in signoff, so rel-2 is not signed off and the L is not a release yet.
  Global route estimated that long port net about 14 ps slower than routed,
  and the routing ECO can only swap the input buffer. The next run gives
  scan-input ports their own hold margin at global route
  (signoff/pending, runs/rel2.rst).
- **Hold margin for the parent.** The aim of +6 ps at FF in both modes is
  met on every endpoint but that one (+8.6 ps next). A parent's flat run
  must still check the block's hold paths at FF (doc/integration.rst).
- **Hold buffers.** 2,754 in rel-2 and 2,599 in release 1.0, over the
  aim of 2,000 (7,666 in full-1). Earlier figures of 1,706 and 2,112 read
  the global route's log line (RSZ-0032), which undercounts its own repair;
  the counts here are the final databases' (runs/rel2.rst).
- **Parasitic estimate.** The estimate before routing is not within 10 ps of
  the routed figure on every path: long nets driven by x1 cells read up to
  116 ps faster than extracted, and no uniform correction fits
  (runs/closure.rst). The routed ECO repairs the rest.
- **Post-route sizing and buffering.** An incremental route of edited nets
  ran the router's whole first pass and over a million markers, so the ECO
  only swaps threshold voltages at fixed footprint.
- **Views in a parent.** The parent trial placed and globally routed the
  abstract only; no parent was routed in detail or timed through the
  views. The views carry no earliest clock-to-output arc, so a parent's hold
  check on a block output uses the latest figure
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
| `make handoff` | the views for core integration in `$(BUILD)/handoff` with their checksums, after the checks of the views, and the parent placement trial (`make parent-trial`) ([integration](doc/integration.rst)) |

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
