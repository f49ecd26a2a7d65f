Run rel-3: release 1.1
======================

Run rel-3 is the release run of release 1.1, the L-shaped die, from the
frozen RTL (5e40123): a fresh ``git clone`` of commit 2e2d7c1, ``build``
linked to an empty folder, and then

::

    make signoff THREADS=8 RELEASE=1

The command ran once, from synthesis to the whole signoff run with its
release bars and the parts that it builds beside it, and nothing was
rebuilt or resumed. It took 3 h 54 min (01:27 to 05:21 UTC).

What changed since rel-2
------------------------

Run rel-2 routed the L and missed hold at FF by 0.4 ps on one path,
``scan_in[3]`` to ``u_input_buffer.entry_uop[4]_reg/SI`` (``rel2.rst``).
Two changes to the flow follow from it; the RTL, the floorplan, the tree,
the SDC files and the locked uncertainty are unchanged.

- **Hold margin for the scan inputs at global route.** A chain's head lies
  where the restitch after the tree puts it, so each scan input drives a
  long net from its port buffer. Global route estimated ``scan_in[3]``'s
  net at 22.64 fF and 24.19 ps of wire delay, against 13.42 fF and
  16.27 ps extracted, and read the path's hold 18 ps better than signoff.
  ``flow/global_route.tcl`` now sets the scan inputs' earliest arrival
  20 ps before the SDC's in its own session, so that its hold repair gives
  those paths room for that error. The figures that it prints after the
  repair are on the SDC as written.
- **The routing ECO reads its constraints on extracted parasitics.** The
  port budgets count from the register nearest the mean clock arrival,
  which the SDC picks when it is read. ``flow/route_eco.tcl`` read it before
  the extracted parasitics, and in rel-2 judged hold at FF 4.3 ps and at SS
  6.4 ps worse than signoff. It now reads the SDC again after extraction.

The restitch that would start each chain near its ``scan_in`` port, the
other fix that ``rel2.rst`` names, was not made.

Both changes were tried on rel-2's build before the run, with
``OPENROAD`` at 6 and 1 threads, in a scratch folder:

- Global route from rel-2's tree with the new margin put an ``HB4xp67``
  ahead of the port buffer of ``scan_in[3]`` (34.6 ps at FF), and every
  scan-input path then had 15.0 ps or more under the 20 ps margin. The
  stage's printed figures equalled rel-2's (setup -4.1 ps, TNS -7.8 ps,
  hold +9.0 ps, no overflow).
- The ECO's plan on rel-2's routed database read, with the constraints
  read again, setup +10.9 ps, hold +7.0 ps at SS and -0.0 ps at FF after
  its swaps, against rel-2's own signoff figures of +10.3, +6.0 and
  -0.4 ps. Read as before it had shown +14.5, -0.4 and -4.7 ps.

Stages
------

==================  ==========================================================
stage               figures
==================  ==========================================================
placement           WNS -6.5 ps, TNS -205.5 ps at SS, 52.1% over the L,
                    IR drop estimate 14.5 mV (2.07%, vectorless)
clock tree          setup +10.5 ps (SS), hold +8.9 ps (SS), +4.9 ps (FF),
                    clock-pin slew 24.7 ps (TT), port-register offset
                    52.5 ps (SS); 1,697 hold buffers
global route        -70.0 ps before repair, -4.1 ps after (TNS -7.8 ps),
                    hold +9.0 ps on the SDC as written, no overflow;
                    1,062 hold buffers (its log says 9)
detailed route      24,357, 5,583, 5,160, 188, 14, 7, 7, 0 markers in
                    1 h 57 min
routing ECO         routed setup -5.7 ps (SS, TNS -19.7 ps), hold +18.3 ps
                    (SS), +6.3 ps (FF); 8 clock buffers, 1 setup and 5 slew
                    swaps, no hold swap; after them setup +8.5 ps, hold
                    +18.3 ps (SS), +8.0 ps (FF); 0 markers
final               62,770 cells, 54.5% over the L (10,647.7 um2)
==================  ==========================================================

The placement and tree databases are byte for byte those of rel-2 (equal
md5 sums of ``place/4_placed.odb`` and ``cts/1_cts.odb``), since no input
of those stages changed. Their figures come from ``make place cts
THREADS=8`` on rel-3's build, run beside detailed routing with
``OPENROAD`` set to 3 threads; ``THREADS`` stayed 8, so every stage stamp
matched and only the reports were built. The tree's timing figures were
read again with ``flow/report_corner.tcl`` of commit abf7053, which reads
the constraints after the parasitics (runs/rel5.rst), on rel-3's tree
database: setup is unchanged, and hold moves from +5.2 to +8.9 ps at SS and
from +3.1 to +4.9 ps at FF. The placement figures come from
``flow/report_timing.tcl``, which times ideal clocks, and read the same
with that commit.

Hold buffers are counted in the databases by ``scripts/hold_causes.tcl``,
which counts the cells named ``hold*``. Global route's own line
undercounts its repair, as in rel-1 and rel-2 (``rel2.rst``)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    GLOBAL setup WNS -4.1 ps TNS -7.8 ps hold WNS 9.0 ps

The final database holds 2,759 hold buffers, five more than rel-2's:

==================================  =====  =====
hold buffers by the pin they serve  rel-2  rel-3
==================================  =====  =====
scan input                          1,138  1,138
scan input through logic            5      10
macro pin                           111    111
macro pin through logic             950    950
decode port register through logic  288    288
register D                          21     21
register D through logic            236    236
other                               5      5
all                                 2,754  2,759
==================================  =====  =====

The five are the margin's cost: ``scan_in[0]``, ``[3]``, ``[5]``, ``[6]``
and ``[7]`` each got one more ``HB4xp67`` ahead of the port buffer (10
hold buffers stand between the scan inputs and their port buffers, against
5 in rel-2), counted as "through logic" because their sink is the port
buffer. The aim of 2,000 hold
buffers is missed; 1,062 of them come from global route's hold repair
(margin 11 ps), 655 of those on scan flops' SI pins (1,138 serve scan inputs in
the final database, 483 after the tree). Which of those scan paths cross
clock branches was not counted.

Signoff
-------

::

    SIGNOFF PASS rename_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hold/func/FF   0.008047 ns (at least 0), u_free_stamp.gen_cluster[3].gen_tag[12].gen_stamp.stamp[4]_reg/QN to u_free_stamp.pending_write[18]_reg/SI
    hold/shift/FF  0.008047 ns (at least 0), the same path
    drc   the deck ran on 58 of the die's 289 windows; --seed draws others

The run applied signoff's release bars (``--release``), with
``signoff/pending`` empty, and every check passed or had nothing to judge.
The record check passed against ``runs/signoff.csv`` (18 of 18 figures
within 2% of rel-1's). A second signoff run on the same build, ``signoff
run signoff/rename_stage.toml --record`` with its own ``--out``, gave
SIGNOFF PASS again (28 passed; the record check is not compared when
recording) and wrote rel-3's figures to ``runs/signoff.csv``.

==================  ==================  ==================  ==================
figure              rel-1               rel-2               rel-3
==================  ==================  ==================  ==================
die                 rectangle           L                   L
setup, SS           +15.5 ps            +10.3 ps            +8.5 ps
setup, TT / FF      +180.9 / +258.8 ps  +171.2 / +257.4 ps  +175.5 / +259.6 ps
hold, FF            +4.8 ps             -0.4 ps, next +8.6  +8.0 ps
hold, TT            +8.5 ps             +2.7 ps             +12.2 ps
hold, SS            +17.6 ps            +6.0 ps             +18.3 ps
hold buffers        2,599               2,754               2,759
port skew           58.6 ps             47.8 ps             47.8 ps
clock-pin slew      37.7 ps             27.3 ps             27.4 ps
IR drop             2.17%               2.17%               2.17% (15.2 mV)
power               50.0 mW             50.1 mW             50.1 mW
final cells         62,637              62,765              62,770
utilization over L  54.4%               54.5%               54.5%
DRC stock markers   40,480              40,075              40,100
==================  ==================  ==================  ==================

Hold is the same in both modes at every corner. The worst hold path at FF
is now between two scan flops, so ``scan_in[3]``'s path, which failed in
rel-2, has more than +8.0 ps; its own figure was not read. The worst setup path at SS is
``gen_map_bank[0].u_map_bank.u_map_merge.write_register[15]_reg`` to
``alloc_preference[6]_reg/D``. Signoff measures the die area as the
bounding box, 26,754 um2, on the L too.

The parts that ``make signoff`` built beside the signoff run, in the same
command:

- ``scripts/check_floorplan.tcl`` on the final database and DEF passes
  (``CHECK PASS floorplan``): nothing of the block over the notch, and the
  top row east of the notch holds both rails with their vias.
- The four-state run (404 cycles, 0 failures), the SLVT share (1.4%, 859
  of 62,770 cells) and the withdrawn-shape check on the synthesized and
  final netlists, the DEF and the GDS pass.
- Every scan chain shifts on the placed and the final netlists, and the
  bench fails on a final netlist with one scan input cut.
- The six Liberty views agree with flat timing within 3 ps on every arc
  (3,084 in ``func``, 3,088 in ``shift``); the largest difference is
  -1.49 ps (SS), -1.31 ps (TT) and -1.21 ps (FF), each on the
  clock-to-output arc of ``dec_stall``. The broken copies fail, the FF
  hold arc 10 ps short among them.
- The parent trial on rel-3's abstract gives rel-2's lines: the stand-in
  branch unit clears the block's obstructions, abutting pins are joined by
  abutment and not routed, and with its pins 0.5 um inside it global route
  routes 21 of 21 nets with no overflow.
- The views' clock figures (``make handoff-figures``)::

    VIEW SS mean arrival 317.1 ps behind BUFx2, 254.3 ps with a sharp edge; insertion 222.4 to 331.8 ps (rise); clk 14.3 fF
    VIEW TT mean arrival 229.9 ps behind BUFx2, 193.6 ps with a sharp edge; insertion 169.2 to 262.2 ps (rise); clk 14.4 fF
    VIEW FF mean arrival 180.7 ps behind BUFx2, 158.6 ps with a sharp edge; insertion 138.0 to 222.5 ps (rise); clk 14.7 fF

- The congestion map of its global route: 691,735 guides, worst gcell
  usage 1.33, 394 gcells above 1.0 (``runs/congestion.png``).

Not done in this run: a detailed route or timing of a parent, and a
restitch that starts each chain near its scan input.
