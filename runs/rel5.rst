Run rel-5: release 1.2 on the corrected constraint reads
========================================================

Run rel-5 builds release 1.2 again with the flow of commit abf7053, whose
sessions read the constraints on their own parasitics, and whose tree step
hangs the macro clock gates by measured arrival. This record first gives
the fault and the corrected reports of rel-3 and rel-4, then the run.

The constraint read
-------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in ``constraints/func.sdc``). The SDC picks that
register when it is read, from the arrivals of the parasitics loaded at
that moment. ``flow/report_corner.tcl`` read the SDC before ``read_spef``
(final stage) or ``estimate_parasitics`` (tree stage), so it picked the
register on no wire parasitics at all. In release 1.1's final database
(rel-3) that was ``checkpoint_write_valid[3]_reg``, clocked at 382.5 ps
against a register mean of 339.1 ps, and the SS report printed setup
-30.0 ps (TNS -1,389.6 ps) on ``br_redirect_ckpt[0]`` where signoff read
+8.5 ps. ``flow/route_eco.tcl`` and ``flow/global_route.tcl`` had been
fixed for the same fault in rel-3 and rel-4.

Every session that reads the SDC was read for the same order:

=========================  ==================================================
session                    finding and change
=========================  ==================================================
``report_corner.tcl``      SDC before the parasitics; now after them
``cts.tcl``                SDC read again on the built tree before
                           ``estimate_parasitics``, so the tree's repair ran
                           on a reference picked without wires; now after
                           them, and read once more after the macro gates
                           and input port registers are hung
``finish.tcl``             SDC read on no parasitics, and ``write_sdc`` named
                           that reference in ``final/rename_stage.sdc``,
                           from which ``timing_model.tcl`` wrote the final
                           stage's Liberty views; now read after
                           ``read_spef`` of the extracted file
``timing_model.tcl``       reads that written SDC, whose reference is
                           named, so the order changed nothing; the SPEF now
                           goes first all the same
``report_timing.tcl``,     placement, on ideal clocks: the SDC takes no
``check_timing.tcl``       reference (``at_mean_arrival`` returns
                           ``-clock`` alone before the tree); parasitics now
                           go first all the same
``ir.tcl``                 placement, ideal clocks, no parasitics changed
                           after the read; unchanged
``global_route.tcl``,      already read after the parasitics (rel-3, rel-4)
``route_eco.tcl``
``handoff_sdc.tcl``,       read the SPEF first already;
``handoff_model.tcl``,     ``handoff_model.tcl`` reads the hand-off SDC,
``flat_arcs.tcl``          whose reference is named
=========================  ==================================================

The hand-off views (``make handoff``) come from ``handoff_sdc.tcl`` and
were not affected. The final stage's own views
(``final/rename_stage_*.lib``) were.

Corrected reports of rel-3 and rel-4
------------------------------------

``flow/report_corner.tcl`` of commit abf7053 was run on the tree and final
databases of rel-3 (release 1.1) and rel-4 (release 1.2), one corner a
session, 4 threads. Setup and hold WNS, before and after the fix, against
signoff where signoff has the figure:

=============  ======  ==================  ==================  ==========
run, stage     corner  as first reported   corrected           signoff
=============  ======  ==================  ==================  ==========
rel-3 tree     SS      +10.5 / +5.2 ps     +10.5 / +8.9 ps
rel-3 tree     TT      +144.7 / +6.7 ps    +141.2 / +7.3 ps
rel-3 tree     FF      +211.4 / +3.1 ps    +208.6 / +4.9 ps
rel-3 final    SS      -30.0 / +18.3 ps    +8.5 / +18.3 ps     +8.5 setup
rel-3 final    TT      +179.9 / +12.2 ps   +175.5 / +12.2 ps   +175.5 setup
rel-3 final    FF      +263.5 / +8.0 ps    +259.6 / +8.0 ps    +259.6 / +8.0
rel-4 tree     SS      -10.9 / +12.1 ps    -7.2 / +5.7 ps
rel-4 tree     TT      +133.9 / +9.5 ps    +137.4 / +7.4 ps
rel-4 tree     FF      +199.6 / +4.8 ps    +202.0 / +4.8 ps
rel-4 final    SS      -6.4 / +21.3 ps     +4.0 / +21.3 ps     +4.0 / +21.3
rel-4 final    TT      +156.0 / +12.8 ps   +169.6 / +12.8 ps   +168.6 / +12.8
rel-4 final    FF      +229.8 / +7.6 ps    +240.5 / +7.6 ps    +240.5 / +7.6
=============  ======  ==================  ==================  ==========

Figures are setup / hold. The final report's setup WNS at SS now equals
signoff's in both runs (+8.5 and +4.0 ps). The placement figures come from
``flow/report_timing.tcl`` on ideal clocks and read the same with the fix
(rel-3: -6.5 ps, TNS -205.5 ps; rel-4: -3.7 ps, TNS -39.3 ps). Clock
arrivals, skew and slew do not depend on the constraints' reference and
are unchanged.

The report now also prints the worst setup and hold into the macros' input
pins and the worst setup from the macro clocks (the restore read and the
checkpoint read). At SS:

===========  ===========================  ==========================
run, stage   setup into macro inputs      setup from macro clocks
===========  ===========================  ==========================
rel-3 tree   +13.5 ps, bank 4 ``ce_in``   +546.5 ps
rel-3 final  +59.1 ps, bank 7 ``ce_in``   +566.8 ps
rel-4 tree   +10.0 ps, bank 4             +532.9 ps
             ``addr_in[5]``
rel-4 final  +37.2 ps, bank 7             +546.9 ps
             ``addr_in[5]``
===========  ===========================  ==========================

Each path into the macro inputs starts at ``br_redirect_ckpt``. Hold into
the macro inputs at FF: +5.1 and +11.5 ps in rel-3 (tree, final), +4.8
and +12.1 ps in rel-4.

Macro clock arrival, release 1.1 against release 1.2
----------------------------------------------------

The window first set for release 1.2, 7 to 50 ps after the mean at SS "as
in release 1.1", is the one that a comment in release 1.1's
``flow/cts.tcl`` gives after its tree, not a measured figure. Release 1.1's own figures, from its reports above, are the mark:
after the tree, on placement parasitics, and in the final database, on
extracted parasitics. Offsets from the register mean, in ps:

=====  ===========  ===========  ===========  ===========
bank   rel-3 tree   rel-3 final  rel-4 tree   rel-4 final
       SS / FF      SS / FF      SS / FF      SS / FF
=====  ===========  ===========  ===========  ===========
0      73.8 / 48.5  54.8 / 44.2  79.9 / 55.5  94.7 / 68.9
1      72.5 / 47.2  53.9 / 43.3  74.5 / 49.8  79.4 / 59.5
2      68.9 / 43.4  51.0 / 40.4  67.6 / 44.4  85.8 / 60.0
3      63.6 / 37.8  46.5 / 35.8  66.6 / 43.2  84.5 / 58.2
4      69.0 / 43.7  78.0 / 64.9  82.1 / 55.4  86.2 / 64.6
5      67.7 / 42.3  76.2 / 63.4  79.4 / 52.8  84.7 / 63.2
6      55.1 / 29.4  72.8 / 60.3  68.8 / 45.8  85.8 / 60.5
7      53.8 / 28.1  29.8 / 19.2  55.4 / 33.4  53.0 / 32.0
=====  ===========  ===========  ===========  ===========

Release 1.1's window is thus 54 to 74 ps at SS after the tree and 30 to
78 ps in the final database. Release 1.2 in rel-4 was later at both
stages: 55 to 82 ps and 53 to 95 ps. The restore read kept over 500 ps at
SS in both releases, so it does not decide the hang; the macro-pin hold
buffers (1,061 in rel-3, 1,147 in rel-4) and the setup into the macro
inputs (10 to 14 ps after the tree in both) do.

The run
-------

Run rel-5 began as a fresh ``git clone`` of commit abf7053 with ``build``
linked to an empty folder, and

::

    make signoff THREADS=14 RELEASE=1 RECORD=1

``THREADS`` is 14, as in rel-4. With both ``RECORD=1`` and ``RELEASE=1``,
``make signoff`` now runs signoff's ``--record`` run first, in
``signoff/record``, and the ``--release`` run after it, since signoff
refuses both in one run (rel-4).

It was started four times. The clone moved to a later commit before each
later start, and once during the third; stages whose stamps matched were
not rebuilt:

1. Commit abf7053. Synthesis, the floorplan and placement were built; the
   placed database is byte for byte rel-4's. The tree's log showed bank 6
   read as 74.5 ps after the mean and yet kept its LVT gate: the swap loop
   queried each macro after earlier swaps had dropped the parasitics of a
   shared leaf net. The run was stopped at the start of global route.
2. Commit 0530288, which lists the late gates before swapping any. The
   tree was built again, and global route stopped on ``GRT-0228``
   (``Horizontal edge usage exceeds the maximum allowed. (91, 240)
   usage=65528``) at the first moves of ``repair_timing`` in the first
   setup round, in the incremental session in which ``repair_design`` had
   just inserted 21 buffers in 10 nets.
3. Commit 59f052d, whose global route repairs slew in an incremental
   session of its own and setup without buffer removal, and catches a
   router stop in the setup repair. It rebuilt from global route on.
4. During the third start, before the routing ECO was reached, the clone
   pulled commit 199446e,
   whose only changes to the flow are in ``flow/route_eco.tcl``: a macro
   clocked more than 75 ps after the mean at SS gets the clock cells above
   it swapped to SLVT, and a path that fails setup on an LVT clock gate's
   enable gets the gate's SLVT twin. Nothing was rebuilt for it.

The third start ran from 16:28 to 18:17 UTC up to the final database; the
signoff step and the parts beside it then ran, and its record run failed
on slew (below).

5. Commit 697e89a adds the slew splits to the routing ECO. The third start
   was stopped during its release run, the clone moved to that commit, and
   the fourth start ran the same command at 18:39 UTC; it rebuilt from the
   routing ECO on. Its record run and release run are the signoff figures
   of rel-5.

Stages
------

==================  ==========================================================
stage               figures
==================  ==========================================================
placement           byte for byte rel-4's ``place/4_placed.odb``
clock tree          setup -7.2 ps (SS), hold +17.8 ps (SS), +4.8 ps (FF),
                    clock-pin slew 36.4 ps (TT, at bank 0's gate), port
                    register offset 36.3 ps (SS); 1,637 hold buffers, 861
                    of them on macro-pin paths (rel-4: 1,675 and 899);
                    seven macro gates in SLVT
global route        -103.1 ps before repair (scan_en free); -28.9 ps after
                    the first setup round routed again, -14.0 ps after the
                    second, -11.7 ps (TNS -521.7 ps) and hold +8.7 ps after
                    the hold repair, on the SDC as written; with scan_en
                    held at 0 (probe session), -13.2 ps on the enable of
                    the dispatch lane clock gate
                    ``gen_cluster[0].gen_lane[1]``; no router stop; 0
                    overflow in the first route
detailed route      24,109, 5,598, 4,915, 243, 7, 0 markers in 58 min
routing ECO         routed setup -18.3 ps (SS, scan_en free, TNS
                    -198.8 ps), hold +7.7 ps (SS), +8.2 ps (FF); 1 macro
                    clock swap, 9 setup and 8 slew swaps, no hold swap, no
                    clock-gate swap; after them setup -6.6 ps, hold
                    +7.7 ps (SS), +8.5 ps (FF); 88 pins still over 90% of
                    the slew limit at SS, with no faster twin of their
                    drivers; 0 markers
final               62,680 cells, 54.8% over the L (10,712.8 um2); after the
                    fourth start's slew splits, 62,683 cells, 54.8%
                    (10,713.6 um2)
==================  ==========================================================

The tree figures come from ``make cts`` on rel-5's build after the tree,
run beside global route with ``OPENROAD`` at 3 threads (``THREADS``
stayed 14, so only the reports were built). The global-route figure with
scan_en at 0 comes from a probe session that is not part of the flow: it
read the global-route database, the SS libraries and the global-route
parasitics, then ``func.sdc``, and reported the worst paths.

Signoff of the third start
--------------------------

``make signoff`` ran signoff's ``--record`` run in ``signoff/record`` and
then its ``--release`` run. The record run gave **SIGNOFF FAIL** (27
passed; failed: electrical):

- ``electrical``: slew over the limit of 320 ps on 36 pins at SS, 34 at
  TT and 43 at FF, in both modes. The worst, 343.3 ps at SS, is the SE pin
  of ``u_free_stamp.gen_cluster[1].gen_tag[44].gen_stamp.stamp[2]_reg``.
  The pins lie on two nets. One is ``net511``, a branch of the scan
  enable's buffer tree: ``load_slew512`` (``BUFx12f_ASAP7_75t_SL``, output
  slew 81.1 ps) drives 74 SE pins over about 40 um, 75.9 to 94.6 fF in
  all, and the far pins read 343 ps. The other feeds the B2 pins of
  ``_071539_`` and its neighbours (up to 329.8 ps). The routing ECO saw
  both (up to 359 ps against its 288 ps bar) and had no faster twin of
  either driver to swap to; the flow carried them to signoff without
  stopping, which is a weakness of the ECO.
- Every other check passed. Setup +4.9 ps at SS, +168.6 ps at TT,
  +240.0 ps at FF; hold +25.8 ps at SS, +17.0 ps at TT, +8.9 ps at FF in
  both modes; shift setup +7.3 ns; port skew 37.8 ps; clock-pin slew
  27.4 ps; IR drop 1.52% (10.7 mV); power 40.3 mW, 20.8 mW of it in the
  macros; DRC 0 (58 of 289 windows, 40,409 stock markers not judged);
  LVS and routing pass.

The record run wrote those figures to the clone's ``runs/signoff.csv``;
they were not taken into the project. The release run was stopped for the
fourth start. The final report's setup WNS at SS was +4.9 ps, equal to
signoff's.

Signoff of the fourth start
---------------------------

The routing ECO of commit 697e89a listed three nets with load pins over
288 ps at SS after its swaps (``net511`` of the scan enable tree, the
logic net ``net5741`` and ``net394`` of the scan enable tree, 88 pins in
all). It gave 33, 27 and 28 of those pins a ``BUFx12f_ASAP7_75t_SL`` each
at their centre, legalized the three buffers, dropped the split nets'
wires, closed the incremental global route and routed in detail: 599, 183,
179, 2 and 0 markers in 30 min at 14 threads. The final database has
62,683 cells, 54.8% over the L.

The ``--record`` run gave **SIGNOFF PASS** (28 passed; n/a: frozen,
antenna, rebuilt, levels, faults, record) and wrote ``runs/signoff.csv``:

- setup +4.6 ps at SS, +169.0 ps at TT, +241.0 ps at FF (``func``);
  ``shift`` +7.3 ns;
- hold +25.9 ps at SS, +17.0 ps at TT, +8.6 ps at FF, in both modes;
- ``electrical`` 13 of 13; port skew 38.8 ps; clock-pin slew 27.4 ps;
- IR drop 1.52% (10.7 mV); power 40.3 mW, 20.8 mW of it in the macros;
- DRC 0 (58 of 289 windows; 40,421 stock-class markers not judged); LVS
  and routing pass.

The final report's setup WNS at SS is +4.6 ps, equal to signoff's. The
``--release`` run then gave **SIGNOFF PASS** with nothing open (29 passed;
n/a: frozen, antenna, rebuilt, levels, faults), its record check 18 of 18
against the figures that the record run had just written. ``make
signoff`` began the fourth start at 18:39 UTC; the record run ended at
19:44 and the release run at 20:05.

Parts built beside signoff in the fourth start: the scan shift passes on
the placed and final netlists and fails on a cut chain; the four-state
run passes (XCHECK PASS); the SLVT share is 2.0% of 62,683 cells (SLVT
1,279); the floorplan check and the withdrawn-shape check pass. The
hand-off views pass their checks: LEF, netlists and Liberty views agree,
every arc of the twelve views (3,084 a ``func`` view, 3,088 a ``shift``
view) is within 3 ps of flat timing, the largest difference -1.82 ps at SS,
-1.58 ps at TT and -1.51 ps at FF (``dec_stall`` clock-to-output), and
every broken copy fails. The parent trial reads ``br_ckpt_valid`` at FF
as 255.64 ps max and 248.69 ps min (rise). ``make signoff`` exited 0.

What rel-5 shows
----------------

rel-5 meets every target of release 1.2 that rel-4 missed, in the final
database of the fourth start:

=====================================  ============  ============  ============
figure                                 rel-3 (1.1)   rel-4 (1.2)   rel-5
=====================================  ============  ============  ============
hold buffers, all                      2,759         2,728         2,539
hold buffers on macro-pin paths        1,061         1,147         1,015
macro clock after the mean, tree, SS   54 to 74 ps   55 to 82 ps   55 to 75 ps
macro clock after the mean, final, SS  30 to 78 ps   53 to 95 ps   54 to 76 ps
macro clock after the mean, final, FF  19 to 65 ps   32 to 69 ps   33 to 56 ps
setup into macro inputs, final SS      +59.1 ps      +37.2 ps      +34.0 ps
setup from macro clocks, final SS      +566.8 ps     +546.9 ps     +576.0 ps
hold at FF, signoff                    +8.0 ps       +7.6 ps       +8.6 ps
setup at SS, signoff                   +8.5 ps       +4.0 ps       +4.6 ps
=====================================  ============  ============  ============

Hold buffers by the pin they serve, in the final databases
(``scripts/hold_causes.tcl``):

==================================  =====  =====  =====
hold buffers by the pin they serve  rel-3  rel-4  rel-5
==================================  =====  =====  =====
scan input                          1,138  974    969
scan input through logic            10     8      7
macro pin                           111    142    111
macro pin through logic             950    1,005  904
decode port register through logic  288    337    290
register D                          21     40     42
register D through logic            236    215    213
other                               5      7      3
all                                 2,759  2,728  2,539
==================================  =====  =====  =====

Macro clock arrival in rel-5, after the mean, in ps (SS / FF):

=====  ===========  ===========
bank   tree         final
=====  ===========  ===========
0      72.5 / 53.2  76.2 / 56.1
1      67.5 / 47.5  70.7 / 49.6
2      64.7 / 43.8  70.0 / 47.4
3      56.9 / 37.9  60.1 / 39.3
4      74.8 / 53.1  67.9 / 51.1
5      72.2 / 50.5  67.1 / 50.3
6      67.3 / 46.3  71.8 / 49.1
7      55.4 / 33.4  54.2 / 33.1
=====  ===========  ===========

The three changes behind it: the tree hangs the gates by measured arrival
and gives seven of them their SLVT twin (banks 0 to 6, which no leaf in
reach brought within 8 ps of 55 ps); the routing ECO swapped one clock
cell to SLVT, the leaf buffer ``clkbuf_leaf_36_clk_regs`` above banks 4 and
5 (76.6 and 75.8 ps before it, 66.7 and 65.9 ps after); and the tree's repair
and every report now count the port budgets from the register nearest the
mean on the stage's own parasitics. Which of them saved which hold buffers
was not separated. Bank 4's tree arrival, 74.8 ps at SS, stands 1.0 ps
after release 1.1's latest.

The final macro arrivals are those of the fourth start's final reports;
the third start's read 54.2 to 74.9 ps at SS (the ECO's macro swap came
before the split, and the split moved the register mean).

Open after rel-5
----------------

- Whether the slew misses follow from the global route's new sessions
  (slew repaired in a session of its own, setup without buffer removal)
  was not traced: rel-4's build of the same placement had none. The
  splits cost a detailed route of 30 min on the routed block.
- The routing ECO does not stop on slew that it leaves; signoff is what
  catches it.
- The global route's setup after the hold repair is 2.7 ps worse than
  rel-4's (-11.7 against -9.0 ps with scan_en free); signoff's setup is
  0.9 ps better.

After the run, ``flow/route_eco.tcl`` read its slew reports through one
shared procedure in place of two copies of the same parser. Its plan
session, run again on rel-5's routed database at 14 threads, wrote swap
and split lists byte for byte equal to rel-5's (``cmp``), so
``flow/route_apply.tcl`` gets the same inputs; the later stages were not
run again on that commit.
