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
8 threads. It took @@TIME@@.

``THREADS`` is 14 for this run, against 8 for release 1.1, so that detailed
routing fits the time left. ``RECORD=1`` writes the run's figures to
``runs/signoff.csv``, because the gating moves the power figure by far more
than the record check's 2%.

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
1.2 fF) gave the far gate a clock slew of 255 ps at SS. Release 1.1's
macro-input setup was +15.8 ps at SS (``ce_in`` of bank 7), and its
restore read had +567 ps, so the macros must not clock earlier than
before, and a later clock costs hold buffers at FF on every macro input.
The leaf-net hang was kept.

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
clock tree          setup -10.9 ps (SS), hold +12.1 ps (SS), +4.8 ps (FF),
                    clock-pin slew 35.8 ps (TT, at a macro gate's clock pin),
                    port-register offset 36.2 ps (SS); 1,675 hold buffers,
                    899 of them on macro-pin paths
global route        -107.5 ps before repair (TNS -37,798.9 ps, scan_en
                    free), -30.3 ps after the first setup round routed
                    again, -12.5 ps after the second, -9.0 ps (TNS
                    -201.3 ps) and hold +5.2 ps after the hold repair, on
                    the SDC as written; -7.5 ps with scan_en held at 0
                    (``dispatch_uop[254]_reg``, probe session)
==================  ==========================================================

The tree figures come from the tree reports of dev-12, whose tree database
is byte for byte rel-4's (``cmp`` of ``cts/1_cts.odb``); ``make signoff``
builds no tree reports. Macro clock arrival after the tree:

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
