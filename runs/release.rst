Release run rel-1
=================

Run rel-1 is the release run of release 1.0. It was made as a new user
would make it: a fresh ``git clone`` of the repository, ``build`` linked to
an empty folder, and then

::

    make signoff THREADS=8 RECORD=1          # at commit 9a0de17
    make signoff THREADS=8 RELEASE=1         # at commit bdb877b, same clone and build

The first command built every stage from an empty folder, from synthesis
to the hand-off views, and ran the whole signoff run. It took 3 h 22 min.
The second, after ``git pull`` to commit bdb877b, changed only the
Makefile's signoff recipe (the ``RELEASE`` switch and the views' clock
figures), which is an input of no stage. Every stage stamp matched, so it
rebuilt nothing and ran signoff again with its release bars, under which
nothing may be open, and with the record check against ``runs/signoff.csv``.

Stages
------

=================  =========  ==========================================
stage              ended      figures
=================  =========  ==========================================
synthesis          10:41      58,669 cells (signoff's count)
placement          10:57      WNS -6.4 ps at SS, 52.1% over the L
clock tree         11:10      setup +2.4 ps, hold +17.7 ps (SS), +4.9 ps (FF)
global route       11:29      -77.5 ps before repair, -2.5 ps after, hold
                              +8.0 ps, no overflow
detailed route     13:17      1 h 44 min on 8 threads, 22 GB peak
routing ECO        13:30      30 threshold swaps, 0 markers after
final, GDS         13:32      62,637 cells, 54.4% over the L
signoff, views     14:00      SIGNOFF PASS; hand-off checks pass
=================  =========  ==========================================

``make signoff`` builds no report of the stages before routing, so the
placement and clock-tree figures above come from ``make place cts
THREADS=8``, run on rel-1's build after the release run (at commit
4018c14, whose stage inputs are the release's). Its summary lines::

    UTILIZATION 52.1% over the L (10182.8 um2 of cells, taps and macros in 19538.9 um2)
    SLVT 190 of 59194 cells (0.3%), limit 35%
    TIMING func WNS -6.4 ps TNS -82.1 ps
    Worstcase IR drop: 1.46e-02 V                  (2.09% of 0.70 V, vectorless)
    TIMING cts SS setup WNS 2.4 ps TNS 0.0 ps
    TIMING cts SS hold WNS 17.7 ps TNS 0.0 ps
    TIMING cts FF hold WNS 4.9 ps TNS 0.0 ps
    CLOCK cts TT worst clock pin slew 30.5 ps at disp3_uop[20]_reg/CLK
    CLOCK cts SS port registers 1672, worst offset from the mean 78.7 ps at u_input_buffer.read_pointer_reg

The hold buffers were counted in the stages' own logs: 2,086 after the tree
(``cts/1_cts.log``) and 26 at global route (``route/1_global.log``). The
second figure is wrong. The global route's repair prints ``Inserted 26 hold
buffers`` (RSZ-0032) and a repair table whose ``Buffers`` column says 26
while its area column grows 0.5%, but its database holds 513 more hold
buffers than the tree's. ``scripts/hold_causes.tcl``, which counts the
cells named ``hold*`` in a database, reads 2,086 in rel-1's
``cts/1_cts.odb`` and 2,599 in its final database (counted on rel-1's
build after run rel-3), so release 1.0 has 2,599 hold buffers, over the aim of
2,000.

Detailed routing, marker counts after each pass::

    Number of violations = 24447. 5709. 4897. 274. 11. 0.
    ROUTE 0 violations after detailed routing

The ECO's log (``route/2_eco.log`` and the plan's ``route/reports/eco_swaps.txt``)::

    ECO routed setup SS -11.3 ps TNS -53.1 ps, hold SS 5.9 ps, hold FF 0.3 ps
    ECO 20 clock buffers swapped to SLVT for port registers
    ECO after clock swaps setup SS 13.9 ps TNS 0.0 ps, hold SS 5.9 ps, hold FF -0.6 ps
    ECO 30 swaps applied
    ECO 0 markers after routing
    ROUTE 0 violations after repair

Reproduction of full-2
----------------------

full-2 (``closure.rst``) reached SIGNOFF PASS with its ECO stage resumed
three times. rel-1 ran each stage once, and its files were compared with
full-2's:

- The synthesized netlist, the placed and clock-tree databases, the final
  netlist and the final DEF are equal byte for byte.
- The GDS has the same 12,039,863 records. The only ones that differ are
  BGNLIB and the 136 BGNSTR records, which hold the dates of writing.
- Every report of the final stage (SS, TT and FF timing and skew) and of
  the ECO (swaps, slew rounds, markers) is equal. The two ECO SPEF files
  differ only in their header's date.
- The reports of placement and of the tree, made afterwards, equal
  full-2's but for file paths, a global-route runtime line, and two outline
  checks that the floorplan check has gained since full-2 (both pass).

The figures of rel-1 are therefore those of full-2, and the README gives
them for both.

Verdict
-------

The first command's signoff run::

    SIGNOFF PASS rename_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``--release``; its report.json has ``"release": true``
and nothing under ``not_run``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rename_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same ``make signoff`` printed the views' clock figures
(``make handoff-figures``)::

    VIEW SS mean arrival 329.8 ps behind BUFx2, 266.7 ps with a sharp edge; insertion 245.5 to 354.2 ps (rise); clk 14.2 fF
    VIEW TT mean arrival 239.8 ps behind BUFx2, 203.4 ps with a sharp edge; insertion 185.1 to 283.8 ps (rise); clk 14.4 fF
    VIEW FF mean arrival 189.2 ps behind BUFx2, 167.0 ps with a sharp edge; insertion 150.1 to 243.7 ps (rise); clk 14.7 fF

The project's own scripts, in the first command's ``make signoff``::

    PASS scan shift of build/scan_shift/placed.v
    PASS scan shift of build/final/rename_stage.v
    FAIL scan shift of build/scan_shift/cut/cut_rename_stage.v      (the cut chain, as it must)
    XCHECK PASS
    PASS SLVT share 1.6% of 62637 cells (limit 35%): L 61623, R 2, SL 1012
    CHECK PASS floorplan
    PASS build/final/rename_stage.gds                                (withdrawn shape absent)
    PASS views: LEF, netlists, Liberty views and doc/interface.rst agree, and every pin is on its side
    PASS arcs: 6 figures of build/handoff/rename_stage_func_SS.lib within 3 ps of flat timing

Signoff's figures
-----------------

==========================  ==============================================
check                       rel-1
==========================  ==============================================
setup, func                 +15.5 ps (SS), +180.9 ps (TT), +258.8 ps (FF)
hold, func and shift        +17.6 ps (SS), +8.5 ps (TT), +4.8 ps (FF)
port skew, core_clk         55.7 ps (SS), 56.8 ps (TT), 58.6 ps (FF),
                            at most 62.5 ps
clock-pin slew at TT        37.7 ps, at most 60 ps
static IR drop              VDD 2.17% (15.2 mV), VSS 2.08% (14.5 mV)
power on the workload       50.0 mW at TT, 30.3 mW of it in the macros
DRC                         0 judged markers on 58 of 289 windows; 40,480
                            markers in 16 stock-class rules not judged
==========================  ==============================================

The worst setup path at SS runs from ``dispatch_cluster[1]_reg`` to
``alloc_preference[6]_reg``; the worst hold path at every corner from
``scan_in[6]`` to ``alloc_payload[68]_reg/SI``.

Release 1.0 figures
-------------------

Release 1.0 is the rectangular die of commit bdb877b. ``git checkout
bdb877b`` and ``make signoff THREADS=8 RELEASE=1`` in an empty build folder
rebuild it, since every stage of rel-1 repeated run full-2 exactly at that
thread count. The README's table of release 1.0, kept here as it stood:

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - measured
     - run
   * - throughput
     - 6 micro-ops a cycle
     - 6.000
     - rel-1 (bench workload)
   * - decode to dispatch latency
     - at most 5 cycles
     - 4 (5 for split groups)
     - rel-1 (bench)
   * - redirect to first renamed group
     - at most 4 cycles
     - 4, all 64 checkpoints restored
     - rel-1 (bench restore)
   * - bench, coverage, mutants
     - signoff bars
     - pass, two equivalent survivors
     - rel-1
   * - cells
     - about 50,000 (planned 58,669, doc/specification.rst)
     - 58,677 synthesized, 59,194 placed, 62,637 in the final database
     - rel-1
   * - starting utilization over the L
     - 52%
     - 52.1% after placement
     - rel-1
   * - core clock at SS with OCV
     - 1.25 ns
     - WNS -6.4 ps after placement, +2.4 ps after the tree, -2.5 ps at global route (-77.5 before repair), -11.3 ps routed and extracted, +13.9 ps after the ECO
     - rel-1
   * - hold after the tree
     - met at SS and FF
     - +17.7 ps at SS, +4.9 ps at FF
     - rel-1
   * - hold buffers
     - fewer than 2,000
     - 2,599 in the final database (``scripts/hold_causes.tcl``): 2,086 after the tree and 513 at global route, whose log says 26 (7,666 in full-1), by cause in runs/closure.rst
     - rel-1
   * - clock pin slew at TT
     - at most 60 ps
     - 30.5 ps after the tree
     - rel-1
   * - port registers against the register mean
     - within 5% of the period
     - 78.7 ps at SS after the tree (flow estimate); 97 over 50 ps routed, brought inside by 20 clock-buffer swaps in the ECO
     - rel-1
   * - global route
     - no overflow
     - 0 overflow (M2 58.9%, M3 58.3%)
     - rel-1
   * - static IR drop, flow estimate
     - within 3%
     - 2.09% (vectorless)
     - rel-1
   * - detailed routing
     - no violations
     - 0 markers (24,447 after the first pass), 1 h 44 min
     - rel-1
   * - setup, signoff
     - met at every corner, both modes
     - +15.5 ps at SS, +180.9 ps at TT, +258.8 ps at FF (func); shift +7.3 ns
     - rel-1
   * - hold, signoff
     - met at every corner, both modes
     - +4.8 ps at FF, +8.5 ps at TT, +17.6 ps at SS (func and shift)
     - rel-1
   * - DRC, LVS, routing
     - signoff
     - pass, 0 violations (40,480 stock-class markers not judged; ASAP7 has no antenna rules)
     - rel-1
   * - clocks, electrical
     - signoff
     - pass; port skew 58.6 ps (limit 62.5), clock-pin slew 37.7 ps, no slew or capacitance over the limits
     - rel-1
   * - static IR drop, signoff
     - within 3%
     - 2.17% (15.2 mV) on the workload
     - rel-1
   * - power on the workload
     - reported
     - 50.0 mW, 30.3 mW of it in the macros
     - rel-1
   * - die area
     - at most 26,754 um2
     - 26,754 um2 (163.512 x 163.620 um)
     - rel-1
   * - utilization over the L, final
     - reported
     - 54.4% (cells, taps, macros)
     - rel-1
   * - SLVT share, final
     - at most 35%
     - 1.6% of 62,637 cells (SLVT 1,012, RVT 2)
     - rel-1
   * - scan shift
     - every chain
     - pass on the placed and final netlists; fails on a cut chain
     - rel-1
   * - four-state run, final netlist
     - no unknown control output
     - pass
     - rel-1
   * - withdrawn shape absent
     - none in netlist, DEF, GDS
     - none
     - rel-1
   * - hand-off views
     - checks pass
     - LEF, netlist and Liberty pins agree; Liberty arcs within 1.3 ps of flat timing at SS
     - rel-1
   * - release bars
     - ``signoff run --release``, nothing open
     - SIGNOFF PASS, 29 checks passed, signoff/pending empty
     - rel-1
