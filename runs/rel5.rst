Run rel-5: release 1.2 on the corrected constraint reads
=======================================================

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

It was started three times, and moved to a later commit before the second
and third starts; stages whose stamps matched were not rebuilt:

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
