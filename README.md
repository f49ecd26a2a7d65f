# Damask-REN

Damask-REN (`rename_stage`) is the six-wide rename and cluster-steering stage
of the server core. It renames up to six micro-ops a cycle from decode onto
four clusters of physical registers, steers each micro-op to its producer's
cluster with rebalancing on occupancy, and dispatches on four ports of three
micro-ops. Branch groups are checkpointed into eight `fakeram7_128x64`
macros, and a redirect restores the map and free lists from them. The block
is one flat level on ASAP7 at 800 MHz in an L-shaped outline, so its timing
is already flat.

![Placed units](doc/placed_units.png)

The picture shows the placed design of run place-48: map macros on the west
edge, free-vector macros against the notch, input buffer (cyan) and map
banks (blue) between them, free lists (orange) at the inner corner, stamps
(red) in the southeast, checkpoint control (pink) and crossbar (green) along
the south edge. Only named flops are coloured.

The block is **not signed off**. No whole `signoff run` has reached its
verdict yet.

## Targets and measured results

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 6 micro-ops a cycle | 6.000 | bench workload, c3079e2 |
| decode to dispatch latency | at most 5 cycles | 4 (5 for split groups) | bench, c3079e2 |
| redirect to first renamed group | at most 4 cycles | 4, all 64 checkpoints restored | bench restore, c3079e2 |
| coverage, mutants | signoff bars | pass | signoff function checks, c3079e2 |
| core clock at SS with OCV | 1.25 ns | WNS -6.1 ps after placement | place-48, 841d9f9 |
| SLVT share | at most 35% | 0.2% after placement | place-48, 841d9f9 |
| starting utilization over the L | 52% | 52.3% after placement | place-48, 841d9f9 |
| static IR drop | within 3% | 3.63% (flow estimate, vectorless) | place-48, 841d9f9 |
| withdrawn shape absent | none in netlist, DEF, GDS | none in the synthesized netlist and placed DEF | place-48, 841d9f9 |
| cells | about 50,000 | 58,745 synthesized, 59,393 placed | synth-48, place-48 |
| setup and hold after the clock tree | met at SS and FF | setup +6.7 ps at SS, hold +20.2 ps at SS and +6.8 ps at FF | route-48b, da66cf9 |
| clock pin slew at TT | at most 60 ps | 29.9 ps | route-48b |
| global route | no overflow | 0 overflow, WNS -19.2 ps after repair | route-48b |
| detailed routing | no violations | 6 M4 spacing markers left after 49 iterations, run not ended | route-48b |
| LVS, power, signoff timing and IR | signoff | not run | |

Run records are in [runs/](runs/index.rst).

## Closed and open

Closed:
- RTL at full size with 48 registers per cluster, frozen at commit c3079e2.
  From then on an RTL change needs a reason from a report, a review or a
  failing test.
- Testbench with a cycle-level reference model, nine runs, coverage and
  mutants passing in signoff.
- Constraints for the `func` and `shift` modes, and the flow through
  detailed placement on the L floorplan, with eight scan chains stitched by
  placement. signoff's early run passes on the stitched database.
- Outline: die 163.512 x 163.620 um, core 161.352 x 161.460 um, notch from
  (81.756, 81.810) to the core corner, 19,539 um2 of L.

Open (also in `signoff/pending` once a whole run has named them):
- Setup at placement misses by 6.1 ps, and by 19.2 ps after global-route
  repair.
- The IR estimate is 3.63% against 3%.
- Detailed routing, the final views, GDS and the whole signoff run on the
  frozen RTL. Two earlier routes stopped with DRT-0255 on the pins of the
  unmirrored macro column, whose M4 pins crossed no M3 track; the floorplan
  now snaps both columns to the track grids, and run route-48b finds every
  pin but leaves six M4 spacing markers (`runs/route.rst`).
- The locked `cells = 100000` is twice the requirements' estimate of about
  50,000 cells.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform under `$FLOW_HOME`. `build/` is a link to a folder
outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's function checks, the flow through scan stitching with its checks, signoff's early run, the four-state run |
| `make place` | the flow through detailed placement and its reports |
| `make signoff` | everything to GDS, then the whole signoff run and the project's own scripts on the final views |
| `make test-checks` | the project's own checks on bad inputs |

Only SIGNOFF PASS from `signoff run signoff/rename_stage.toml` signs the
block off. The project's own scripts cover what the command doesn't: the
four-state run (`scripts/xcheck.sh`, on the synthesized netlist because
Icarus 13 does not elaborate the RTL), the SLVT share, utilization over the
L, the withdrawn shape, and the floorplan and scan targets.

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [memory map](doc/memory_map.rst),
[design review](doc/design_review.rst).
