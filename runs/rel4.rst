Run rel-4: release 1.2
======================

Run rel-4 is the release run of release 1.2, which gates the clocks of the
eight checkpoint macros. It began as a fresh ``git clone`` of commit 586a320
with ``build`` linked to an empty folder, and

::

    make signoff THREADS=14 RELEASE=1 RECORD=1

That command built synthesis, the floorplan, placement and the tree, and was
stopped in global route, once the same stage on the development build had
shown where its repair left setup (below). The clone then pulled commit
4034bf2, whose only change to the flow is ``flow/global_route.tcl``, and the
same command ran again. Every stage stamp up to the tree matched, so it
rebuilt from global route on, and nothing was rebuilt or resumed after
that. The tree database is byte for byte that of the development build at
8 threads. The first invocation ran from 10:41 to 11:31 UTC, the second
from 11:32 to 13:43, when its signoff step stopped at once (below).

``THREADS`` is 14 for this run, against 8 for release 1.1, so that detailed
routing fits the time left. ``RECORD=1`` was given so that the run would
write its figures to ``runs/signoff.csv``, because the gating moves the
power figure by far more than the record check's 2%; signoff refuses it
together with ``--release`` (below). The parts built beside the signoff
step ran on until 14:19.

What changed since release 1.1
------------------------------

- **RTL.** Each ``checkpoint_sram`` holds an ``ICGx8DC`` (wrapper
  ``macro_clock_gate``) between ``clk`` and its macro's clock pin, enabled by
  ``br_redirect_valid | write_now`` with ``scan_en`` as its test enable.
  The chip enable stays exact. The four-state run and the scan-shift bench
  get a model of the new cell (``tests/cases/ICGx8DC_ASAP7_75t_L.v``).
- **Clock tree.** ``flow/cts.tcl`` takes each macro's gate off the clock
  before the tree and hangs it afterwards as a sink of a free-running leaf
  net within 30 um of the macro pin, the one whose arrival brings the macro
  nearest 60 ps after the register mean at SS. The tree and final reports
  print each macro's clock arrival against the mean at every corner, and
  count hold buffers by the pin they serve.
- **Global route.** Setup is repaired in up to two incremental sessions,
  each followed by a full global route that replaces its routes, and hold
  in a last incremental session (below).
- **Shift check.** ``flow/check_timing.tcl`` sets aside macro pins behind a
  clock gate in ``shift`` by the rule it uses for gated registers and
  prints their count; ``make ci-flow`` shows it failing on a stitched
  database whose first macro gate has lost its clock.
- **Hand-off views.** An early view for each corner and mode carries the
  earliest clock-to-output arcs (``doc/integration.rst``).

Trials before the run
---------------------

The first trials ran on a development build of the same RTL at 8 threads
(dev-12). Macro clock arrival after the tree, against the register mean:

==========================================  ===============  ===============
macro clock                                 SS               FF
==========================================  ===============  ===============
release 1.1 (BUFx12 at the pin, rel-3)      +54 to +74 ps    +28 to +48 ps
ICGx8DC in the BUFx12's place (dev-12)      +25 to +125 ps   +17 to +105 ps
BUFx12 ahead of each gate (dev-12, probe)   +53 to +129 ps   +32 to +93 ps
gate on a leaf net by arrival (dev-12)      +55 to +82 ps    +33 to +56 ps
==========================================  ===============  ===============

In the BUFx12's place, seven gates hung on one upper tree net with wires
of up to 100 um, and the eighth on another, and their 3.5 to 5.7 fF clock pins (against the buffer's 0.9 to
1.2 fF) gave the far gate a clock slew of 255 ps at SS. A probe on
release 1.1's final database read the macro inputs' setup at SS as +15.8 ps
(``ce_in`` of bank 7) and the restore read's as +567 ps. That probe read
the constraints before the parasitics, the error described below, so the
+15.8 ps figure, which starts at a port, may be off by some ps; the restore
read starts at the macros and is not affected. The macros were therefore
kept no earlier than before, since a later clock costs hold buffers at FF
on every macro input. The leaf-net hang was kept.

A first release start, from a fresh clone of dc1fcd8, was stopped in
global route once dev-12 had shown the stop below; its clone and build were
deleted and no figure of it is used here.

Global route on dev-12 then stopped twice in the router: the hold repair
stopped on ``GRT-0228`` (``Horizontal edge usage exceeds the maximum
allowed ... usage=65535``, an unsigned wrap) in the incremental session in
which ``repair_timing`` had just run, and ending that session after the
setup repair instead stopped on ``GRT-0116`` (congestion). A repair on
placement parasitics followed by a full global route avoided the router
but left setup at -102.7 ps on global-route parasitics. Commit 586a320
repaired setup incrementally, dropped those routes and routed again from
scratch, and repaired hold in a second incremental session. On dev-12 that
ended global route at setup -28.7 ps and hold +6.2 ps, where the first
repair had read -0.2 ps on its own routes. The flow times ``scan_en`` as a
free input, and the worst paths ended on SE pins: -27.1 ps at the allocate
stage's clock gate. With ``scan_en`` held at 0, as signoff holds it in
``func``, the worst was -5.1 ps (``alloc_preference[6]_reg``). Release 1.1's global
route printed -4.1 ps, with ``scan_en`` free.

A probe session had first read -16.3 ps with ``scan_en`` at 0, on
``br_redirect_ckpt`` into the dispatch lanes' gate enables. It had read the
constraints before the global-route parasitics, so the port budgets counted
from a register off the mean, and that figure was wrong; read again after
the parasitics, the same database gives the -5.1 ps above. The second setup
round of commit 4034bf2 was added on the wrong figure. Its effect was not
compared with a run without it, and the release flow keeps it.

Stages
------

==================  ==========================================================
stage               figures
==================  ==========================================================
clock tree          setup -7.2 ps (SS), hold +5.7 ps (SS), +4.8 ps (FF),
                    clock-pin slew 35.8 ps (TT, at a macro gate's clock pin),
                    port-register offset 36.2 ps (SS); 1,675 hold buffers,
                    899 of them on macro-pin paths
global route        -107.5 ps before repair (TNS -37,798.9 ps, scan_en
                    free), -30.3 ps after the first setup round routed
                    again, -12.5 ps after the second, -9.0 ps (TNS
                    -201.3 ps) and hold +5.2 ps after the hold repair, on
                    the SDC as written; -7.5 ps with scan_en held at 0
                    (``dispatch_uop[254]_reg``, probe session); no overflow
detailed route      24,348, 5,693, 5,068, 263, 23, 0 markers in 1 h 10 min
routing ECO         routed setup -9.6 ps (SS, scan_en free, TNS -164.1 ps),
                    hold +3.9 ps (SS), +1.8 ps (FF); 2 clock buffers, 10
                    slew and 4 hold swaps, no setup swap; after them setup
                    -9.6 ps, hold +14.9 ps (SS), +7.6 ps (FF); 0 markers
final               62,824 cells, 54.9% over the L (10,726.7 um2)
==================  ==========================================================

The tree figures come from ``flow/report_corner.tcl`` of commit abf7053 run
on rel-4's tree database (``cts/1_cts.odb``), which is byte for byte
dev-12's; ``make signoff`` builds no tree reports. That commit reads the
constraints after the parasitics (runs/rel5.rst). The reports that this
record first gave, from the script before it, read setup -10.9 ps and hold
+12.1 ps at SS, so setup moves by +3.7 ps and hold at SS by -6.4 ps; hold at
FF, the clock figures and the macro arrivals below are unchanged. Macro
clock arrival after the tree:

=====  ===================  ===================
bank   SS, after the mean   FF, after the mean
=====  ===================  ===================
0      +79.9 ps             +55.5 ps
1      +74.5 ps             +49.8 ps
2      +67.6 ps             +44.4 ps
3      +66.6 ps             +43.2 ps
4      +82.1 ps             +55.4 ps
5      +79.4 ps             +52.8 ps
6      +68.8 ps             +45.8 ps
7      +55.4 ps             +33.4 ps
=====  ===================  ===================

Each is 10 to 20 ps later than the flow's estimate (41.6 to 64.5 ps at SS),
which leaves out the wire from the leaf buffer to the gate, 20 to 38 um.
Release 1.1's macros stood 54 to 74 ps after the mean at SS and 28 to
48 ps at FF after its tree.

At the final stage the macro clocks stand later still. A probe on the tree
and final databases (the leaf buffer's output, the gate's clock pin and
the macro pin, each against the register mean at SS) shows that the cause
is the leaf buffers, not the wires to the gates: the leaves that clock
banks 0 to 6 arrive 36 to 46 ps after the mean in the final database,
against 19 to 33 ps after the tree, while the wire from leaf to gate reads
4.6 to 9.8 ps there and 6.0 to 10.1 ps after the tree, and the gate 34.5
to 37.0 ps in both. This record first gave the wires as the cause, which
the probe does not bear out.

=====  ========================  ========================
bank   SS, after the mean        FF, after the mean
=====  ========================  ========================
0      +94.7 ps                  +68.9 ps
1      +79.4 ps                  +59.5 ps
2      +85.8 ps                  +60.0 ps
3      +84.5 ps                  +58.2 ps
4      +86.2 ps                  +64.6 ps
5      +84.7 ps                  +63.2 ps
6      +85.8 ps                  +60.5 ps
7      +53.0 ps                  +32.0 ps
=====  ========================  ========================

Release 1.1's final reports put its macros 30 to 78 ps after the mean at SS
and 19 to 65 ps at FF, so the window of the plan is not held, and the
macro-pin hold buffers show it:

==================================  =====  =====
hold buffers by the pin they serve  rel-3  rel-4
==================================  =====  =====
scan input                          1,138  974
scan input through logic            10     8
macro pin                           111    142
macro pin through logic             950    1,005
decode port register through logic  288    337
register D                          21     40
register D through logic            236    215
other                               5      7
all                                 2,759  2,728
==================================  =====  =====

The total is under release 1.1's 2,759, but the 1,147 on macro-pin paths
exceed the target of 1,061. A lower ``macro_clock_offset`` in
``flow/cts.tcl``, or an estimate that counts the wire to the gate, would
bring the macros earlier; neither was tried. The worst setup path at SS
does not end at a macro (``write_valid[4]_reg`` to
``alloc_preference[16]_reg``); the macro inputs' own slack in rel-4 was not
read, so how much earlier the macros can clock is not known.

Signoff
-------

``make signoff`` passed ``--release`` and ``--record`` together, and
signoff refused them before it ran a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The parts that ``make signoff`` builds beside it ran on. Signoff was then
run twice on rel-4's final build: first ``signoff run
signoff/rename_stage.toml --record --out build/signoff/record``, which wrote
rel-4's figures to ``runs/signoff.csv`` (commit c9d0745), and then, with the
clone at c9d0745, ``--release --out build/signoff/full``.

::

    SIGNOFF PASS rename_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (the --release run)
    SIGNOFF PASS rename_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (the --record run)
    setup/func/SS  0.004011 ns, gen_map_bank[0].u_map_bank.u_map_merge.write_valid[4]_reg/QN to alloc_preference[16]_reg/D
    hold/func/FF   0.007596 ns, alloc_payload[14]_reg/QN to u_input_buffer.entry_uop[116]_reg/SI (the same in shift)
    power total    40.32 mW on the run test=workload, mode func, corner TT

==================  ==================  ==================
figure              rel-3               rel-4
==================  ==================  ==================
setup, SS           +8.5 ps             +4.0 ps
setup, TT / FF      +175.5 / +259.6 ps  +168.6 / +240.5 ps
hold, FF            +8.0 ps             +7.6 ps
hold, TT            +12.2 ps            +12.8 ps
hold, SS            +18.3 ps            +21.3 ps
hold buffers        2,759               2,728
port skew           47.8 ps             46.4 ps
clock-pin slew      27.4 ps             27.8 ps
IR drop             2.17% (15.2 mV)     1.52% (10.7 mV)
power               50.1 mW             40.3 mW
power in macros     30.3 mW             20.8 mW
final cells         62,770              62,824
utilization over L  54.5%               54.9%
SLVT share          1.4%                1.9%
DRC stock markers   40,100              40,612
==================  ==================  ==================

Power falls by 9.8 mW, 9.5 mW of it in the macros, against the plan's
estimate of about 8.6 mW. Signoff's IR drop fell from 2.17% to 1.52%; the
cause was not traced. Bench figures are unchanged: 6.0 micro-ops
a cycle, latency 4, restore 4 with all 64 checkpoints restored.

In the ``--release`` run the record check compared 18 of 18 figures with
``runs/signoff.csv`` and passed, and ``signoff/pending`` was empty.

The parts that ``make signoff`` built beside the signoff step:

- ``scripts/check_floorplan.tcl`` on the final database and DEF passes
  (``CHECK PASS floorplan``).
- The four-state run (404 cycles, 0 failures), the SLVT share (1.9%, 1,173
  of 62,824 cells) and the withdrawn-shape check on the synthesized and
  final netlists, the DEF and the GDS pass.
- Every scan chain shifts on the placed and the final netlists, and the
  bench fails on a final netlist with one scan input cut.
- The six Liberty views and the six early views agree with flat timing
  within 3 ps on every arc (3,084 in ``func``, 3,088 in ``shift``); the
  largest difference is -1.70 ps (SS), -1.52 ps (TT) and -1.42 ps (FF),
  each on the clock-to-output arc of ``dec_stall``. Latest less earliest
  clock-to-output runs from 9.97 to 33.94 ps at SS and from 5.43 to
  18.05 ps at FF (median 14.22 and 7.26 ps). Every broken copy fails, the
  FF early view with ``disp0_uop[0]`` 10 ps late among them (+9.76 ps at
  4.37 fF).
- The parent trial gives rel-3's lines, and its timing session reads
  ``br_ckpt_valid`` at FF through the two views: rise 253.56 ps max and
  246.71 ps min, fall 251.90 ps max and 245.23 ps min.
- The views' clock figures (``make handoff-figures``)::

    VIEW SS mean arrival 315.1 ps behind BUFx2, 252.1 ps with a sharp edge; insertion 218.5 to 345.8 ps (rise); clk 14.1 fF
    VIEW TT mean arrival 228.7 ps behind BUFx2, 192.3 ps with a sharp edge; insertion 166.4 to 269.1 ps (rise); clk 14.3 fF
    VIEW FF mean arrival 180.1 ps behind BUFx2, 157.8 ps with a sharp edge; insertion 135.6 to 225.4 ps (rise); clk 14.5 fF

- The congestion map of its global route: 695,740 guides, worst gcell
  usage 1.47, 497 gcells above 1.0 (``runs/congestion.png``).

``make signoff`` itself exited with status 2, because its signoff step had
stopped on the refusal above; every part beside it passed.

The CI command (``.ci/run``, ``make ci``) passed on a clean clone of
586a320 with an empty ``HOME`` in 28 min ("ci: 4 passed, 0 failed"), and
its shift check printed::

    CHECK shift: 0 problems from check_setup, 5016 register pins and 10 macro pins behind clock gates set aside
    BROKEN CHECK FAIL func: check_setup reports unconstrained or unclocked items

Not done in this run: a lower macro clock offset to meet the macro-pin hold
buffer target, a detailed route or timing of a parent, and a restitch that
starts each chain near its scan input.
