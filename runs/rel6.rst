Run rel-6: release 1.2 on shift constraints that time every scan hop
=====================================================================

Run rel-6 builds release 1.2 again from a fresh clone, with the ``shift``
constraints holding the scan flops' SE pins at 1 in place of the
``scan_en`` port. The layout flow is that of rel-5. This record gives the
fault, the change, the run, the shift-mode sessions that show the scan hops
timed, and the signoff figures.

The fault
---------

``constraints/shift.sdc`` held shift mode with ``set_case_analysis 1`` on
the ``scan_en`` port, and the hand-off wrote it unchanged as
``rename_stage_shift.sdc``. ``scan_en`` drives the SE pin of every clock
gate as well as of every scan flop, and OpenSTA passes no rising edge
through an ``ICG`` cell whose SE is held at 1 by case analysis. Every
register and macro behind a gate then had no clock in shift timing: a run
of the block, or of a flat parent, on that SDC left the scan hops into and
out of them untimed, and nothing failed. The fault was in the delivered
constraints and their comment: rel-6 times the same layout on the new
constraints, and signoff's ``shift`` setup and hold figures come out equal
to rel-5's. The flow's shift check
(``flow/check_timing.tcl``) set the gated registers and macros aside, and
the Liberty views were written from a copy of the SDC with the case moved
to the scan flops' SE pins.

The change
----------

- ``constraints/shift.sdc`` holds the SE pins of the scan flops
  (``SDFH*``) at 1 and leaves the ``scan_en`` port and the gates' SE pins
  free. The gates pass the clock in timing as they do in silicon, and
  ``scan_en`` is timed into them against the 2 ns budget of every shift
  input.
- ``flow/handoff_sdc.tcl`` writes the hand-off SDC and the views' copy
  from it, which now differ only in the driving cells. ``write_sdc``
  writes the case as one line for each of the 5,692 SE pins.
- ``flow/check_timing.tcl`` sets nothing aside in shift mode. On the
  stitched database of rel-6 it finds 0 problems with the new constraints
  and 5,026 unconstrained endpoints with the case on the port
  (``tests/cases/shift_port_case.sdc``, which ``make ci-flow`` now
  requires to fail). With the SE pins held, no scan flop's D pin reads as
  unconstrained either (the old check had set them aside).

The run
-------

Run rel-6 began as a fresh ``git clone`` of commit 87888e6, with
``build`` linked to an empty folder. ``make floorplan
THREADS=14`` built synthesis and the floorplan on that commit, whose
inputs later commits do not change. The clone then moved to commit
af7d661 (the constraints of f42c1b3 and the interface text), and

::

    make signoff THREADS=14 RELEASE=1 RECORD=1

built the rest. During the tree step the clone moved to commit d3463f6,
which changes the flow's shift check, the summary line of the
``ci-flow`` recipe, documents outside the hand-off's inputs and the probe
script below; no stage of the ``make signoff`` chain reads them.

The stages repeat rel-5's at the same thread count:

==================  ==========================================================
stage               figures
==================  ==========================================================
global route        -14.0 ps after the second setup round, -11.7 ps (TNS
                    -521.7 ps) and hold +8.7 ps after the hold repair, as
                    in rel-5; 902 hold buffers in that repair
detailed route      24,109, 5,598, 4,915, 243, 7, 0 markers, as in rel-5,
                    in 46 min at 14 threads
routing ECO         18 swaps; slew splits of ``net511`` (33 pins),
                    ``net5741`` (27) and ``net394`` (28); 0 markers; setup
                    -6.6 ps (SS, ``scan_en`` free), hold +7.7 ps (SS),
                    +8.5 ps (FF) after the swaps, as in rel-5
final               62,683 cells, 54.8% over the L (10,713.6 um2); final
                    reports: setup +4.6 / +169.0 / +241.0 ps and hold
                    +25.9 / +17.0 / +8.6 ps (SS / TT / FF), macro clocks
                    54.2 to 76.2 ps after the mean at SS; 2,539 hold
                    buffers, 1,015 on macro-pin paths, as in rel-5
==================  ==========================================================

``make cts`` on rel-6's build after ``make signoff`` gave the tree's
reports: setup -7.2 ps (SS), hold +17.8 ps (SS) and +4.8 ps (FF), macro
clocks 55.4 to 74.8 ps after the mean at SS, clock-pin slew 36.4 ps (TT),
1,637 hold buffers, as in rel-5. ``make pictures`` drew ``doc/layout.png``
and ``doc/layout_small.png`` from rel-6's GDS byte for byte as committed
from rel-5, and the congestion map of rel-6's global route equals
``runs/congestion.png``.

Scan hops in shift mode
-----------------------

``runs/probes/shift_hops.tcl`` was run on rel-6's final database and its
SPEF, at SS and at FF, in one session for each SDC and corner. It counts
the pins whose hold check finds a path: the SI pin of every scan flop,
split by whether a clock gate clocks the flop, and every input of the
eight checkpoint macros except ``clk``. Ten macro inputs are tied low
(``addr_in[6]`` of each macro, ``wd_in[6]`` and ``wd_in[7]`` of bank 0)
and have no path with either SDC.

=============================  ==============  ==============  ==============
pins (count)                   corner          case on SE      case on port
                                               pins            (old)
=============================  ==============  ==============  ==============
SI of ungated flops (1,516)    SS              1,516, +30.9    1,477, +30.9
                               FF              1,516, +9.0     1,477, +9.0
SI of gated flops (4,176)      SS              4,176, +25.9    0
                               FF              4,176, +9.4     0
macro inputs, untied (574)     SS              574, +53.4      0
                               FF              574, +8.6       0
clock gates' SE, hold (30)     SS              30, +114.8      0
                               FF              30, +84.3       0
clock gates' SE, setup (30)    SS              30, +7,318.9    0
                               FF              30, +7,533.4    0
=============================  ==============  ==============  ==============

Each entry is the number of pins with a path and the worst slack in ps.
"case on SE pins" is ``constraints/shift.sdc``; "case on port (old)" is
``tests/cases/shift_port_case.sdc``, the same constraints with the case
moved back onto ``scan_en``. The hand-off folder's
``rename_stage_shift.sdc`` gave the same counts and slacks, except the
gates' SE hold at FF (+85.5 ps), since its input budgets name the reference
register picked at SS; a copy of it with its 5,692 SE lines replaced by the
case on the port gave the counts of the old column. Every scan flop's SI
pin and every untied macro input finds a hold path only with the case on
the SE pins, and the worst of them equals signoff's hold at SS and FF
(+25.9 and +8.6 ps).

With the case on the port, 39 ungated scan flops also lose their hold
path: the probe traces the SI of each of the 39, through buffers, to a
scan flop clocked through a gate, which then has no clock.

signoff's own shift timing in the record run
(``signoff/record/timing/shift/SS/sta.tsv``) lists a hold slack for the
same pins: all 5,692 SI pins, the 574 untied macro inputs and the 30
clock gates' SE pins, among 12,802 endpoints in ``shift`` against 12,772
in ``func``.

Signoff
-------

``make signoff`` ran signoff's ``--record`` run in ``signoff/record`` and
then its ``--release`` run.

- ``--record``: **SIGNOFF PASS** (28 passed; n/a: frozen, antenna,
  rebuilt, levels, faults, record). Setup +4.6 ps at SS, +169.0 ps at TT,
  +241.0 ps at FF (``func``); ``shift`` +7.32 ns at SS. Hold +25.9 ps at
  SS, +17.0 ps at TT, +8.6 ps at FF, in both modes. Port skew 38.8 ps,
  clock-pin slew 27.4 ps; IR drop 1.52% (10.7 mV); power 40.3 mW, 20.8 mW
  of it in the macros; DRC 0 (58 of 289 windows, 40,421 stock-class
  markers not judged); LVS and routing pass.
- ``runs/signoff.csv``: every figure equals rel-5's except
  ``timed_endpoints``, 25,544 in rel-5 and 25,574 in rel-6. rel-6's is
  12,772 ``func`` and 12,802 ``shift`` endpoints, 30 of the ``shift`` ones
  the clock gates' SE pins (read from the record run's ``sta.tsv``).
  rel-5's 25,544 is twice 12,772; rel-5's per-mode files were not kept, so
  that its ``shift`` count was 12,772 is inferred, not read.
- ``--release``: **SIGNOFF PASS** with nothing open (29 passed; n/a:
  frozen, antenna, rebuilt, levels, faults), record 18 of 18 against the
  figures of the record run.

The parts built beside signoff all passed, with rel-5's figures: the scan
shift on the placed and final netlists, failing on a cut chain; the
four-state run; the SLVT share, 2.0% of 62,683 cells (SLVT 1,279); the
floorplan and withdrawn-shape checks; the hand-off views, every arc of
the twelve views within 3 ps of flat timing (3,084 a ``func`` view, 3,088
a ``shift`` view; largest -1.82 ps at SS, -1.58 ps at TT, -1.51 ps at FF,
on ``dec_stall`` clock-to-output), every broken copy failing; the parent
trial's ``br_ckpt_valid`` at FF, 255.64 ps max and 248.69 ps min (rise).
The ``shift`` views have as many arcs as rel-5's, with the same largest
differences; rel-5's views were already written from the SE-pin case.
They were not compared arc by arc. ``make signoff`` began at 03:16 UTC and
exited 0 at 05:41 UTC.

``.ci/run`` passed on a clean clone of commit af7d661 with an empty HOME
("ci: 4 passed, 0 failed"); the clone moved to d3463f6 before its flow
checks ran, so those ran the shift check of d3463f6, which passed on the
new constraints and failed on ``tests/cases/shift_port_case.sdc``. It passed again
on a clean clone of commit 64457d7, which holds rel-6's records. Later
commits change documents and the probe script, which CI does not run;
``.ci/run`` passed on a clean clone of dada53d with an empty HOME ("ci: 4
passed, 0 failed").

Open after rel-6
----------------

- The hand-off ``shift`` SDC carries one ``set_case_analysis`` line for
  each of the 5,692 scan flops' SE pins, named as in the block. A parent
  that reads it for a flat run must prefix them with the block's instance
  path; no parent was timed in ``shift`` mode.
- Everything left open after rel-5 stands (runs/rel5.rst, and the README's
  Open list).
