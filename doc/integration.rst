Damask-REN integration
======================

``rename_stage`` goes into the core as a hardened block, an L-shaped ASAP7
macro with one clock, one synchronous reset, eight scan chains and two
supplies. The parent receives its routed layout with an abstract, netlists,
parasitics, constraints and Liberty views. The ports and their cycle-level
behaviour are in ``interface.rst``, the checkpoint macros' words in
``memory_map.rst``.

Figures are from run rel-3, the release run of release 1.1 on the L-shaped
die (``runs/rel3.rst``), unless the text names another run. Those of the
views come from the ``make handoff`` that its ``make signoff`` built, the
others from its signoff run. They stand in one table at the end, beside
those of release 1.0 (run rel-1, the bounding rectangle with the notch held
out) and the earlier run full-1 (``runs/index.rst``). The worked examples
in the text, the hand check of a hold arc's sign and the small parent
netlist that loads an output, were made on rel-1's views and were not
repeated on rel-3's. Release 1.2's first build (run rel-4,
``runs/rel4.rst``) has its own column in that table; its release build
(run rel-5, ``runs/rel5.rst``) gives its signoff figures and views checks
in its run record.

Views
-----

``make handoff`` gathers the views from the final stage into
``$(BUILD)/handoff`` and lists each file's sha256 in ``SHA256SUMS``. The
checksums are written only after the checks of the views have passed on
them and failed on broken copies (see the last sections). Nothing in the
folder is committed.

==============================  ================================================
file                            contents
==============================  ================================================
``rename_stage.odb``            routed database, a copy of the final stage's
``rename_stage.gds``            GDS, a copy of the final stage's
``rename_stage.lef``            abstract of the L (below)
``rename_stage.v``              final netlist without supply pins
``rename_stage_pg.v``           final netlist with ``VDD`` and ``VSS``
``rename_stage_M_C.lib``        Liberty view of mode M (``func``, ``shift``)
                                at corner C (``SS``, ``TT``, ``FF``)
``rename_stage_M_C_early.lib``  early view of mode M at corner C, the
                                parent's min library (below)
``rename_stage_C.spef``         parasitics at corner C (one extraction, below)
``rename_stage_M.sdc``          the block's constraints of mode M
==============================  ================================================

The netlists, the abstract and the SDCs are written from the final
database by ``flow/handoff_views.tcl`` and ``flow/handoff_sdc.tcl``. The
abstract starts from OpenROAD's ``write_abstract_lef`` and is redrawn by
``scripts/abstract_lef.py``. Each Liberty view is written with
``write_timing_model`` in an OpenROAD session of its own
(``flow/handoff_model.tcl``), because with several corners loaded the fast
view takes the slow clock-to-output. ``scripts/liberty_supplies.py`` then
turns the supply ports, which ``write_timing_model`` writes as plain
inputs, into ``pg_pin`` groups.

``write_timing_model`` gives each output one clock-to-output arc, from the
latest arrival. A parent's hold check on a block output would then read the
data later than it can arrive. Each view therefore has an early view
beside it, whose library is named like the file
(``rename_stage_func_FF_early``). It is the view with the clock-to-output
tables (``cell_rise`` and ``cell_fall`` of the ``rising_edge`` arc from
``clk``) of every output moved to the earliest arrival. The setup and hold
arcs, the transition tables, the pins and the supplies are the view's own,
and the hold arcs already come from the earliest data. The earliest and
latest arrivals are measured in the flat session of the view's corner and
mode (``scripts/flat_arcs.tcl``, below), and ``scripts/early_view.py``
moves each table down by their difference. A parent reads the view as its
max library and the early view as its min library::

   read_liberty -max rename_stage_func_FF.lib
   read_liberty -min rename_stage_func_FF_early.lib

The parent's clock must be propagated to ``clk``. With an ideal clock
OpenSTA takes the view's insertion delay (``max_clock_tree_path`` and
``min_clock_tree_path``) off the clock-to-output arcs, and the block's
outputs arrive too early. In a session on rel-3's FF ``func`` views with
an ideal clock, outside ``make handoff``, ``br_ckpt_valid`` rising arrived
at 32.71 ps from the max library and at 109.64 ps from the min library,
short of the arcs by the view's 222.5 and 138.0 ps of insertion delay.

Outline
-------

The origin is the die's southwest corner. The die is the L: the bounding
box less the notch, which takes the northeast quarter. DIEAREA in the DEF,
the database's die and core and its rows all follow the L's six vertices.

=================  ==============================================
item               coordinates (um)
=================  ==============================================
bounding box       (0, 0) to (163.512, 163.620)
core               (1.080, 1.080) to (162.432, 162.540), less the notch
notch              (81.756, 81.810) to (163.512, 163.620)
=================  ==============================================

The specification ends the notch at the core's northeast corner. The
1.08 um margin beyond it holds nothing, and the die takes the notch to the
bounding box's corner. The L is then 26,753.8 less 6,688.5, that is
20,065.4 um2, and the LEF ``SIZE`` is the bounding box, 163.512 by
163.620 um.

Nothing of the block lies in the notch. The rows east of the notch stop one
row below its lower edge, because a cell in that row would put its rail pins
9 nm over the edge. Placement blockage and routing blockages on M1 to M9
start exactly at the two inner edges, so rails, straps, vias and signal wires
end at or before them. The branch-unit pins are 0.2 um long M5 shapes that
end on the notch's lower edge, reached from inside the L.
``scripts/check_floorplan.tcl`` checks all of this on the final database and
its DEF.

The abstract obstructs M1 to M8 with two rectangles a layer,
(0, 0) to (163.512, 81.810) and (0, 81.810) to (81.756, 163.620). M8 is
obstructed like the signal layers because it holds the block's supply mesh
and no pins. M9 holds the supply pins and nothing else. The notch has no
obstruction on any layer, so the parent can place the branch unit against
both inner edges.

The footprint of the L is an ``OVERLAP`` polygon, the last shape of the
``OBS`` section. The kit's technology LEF has its ``OVERLAP`` layer
commented out. OpenROAD then warns (ODB-0176) and drops the footprint but
keeps the metal obstructions, which it would also drop if the footprint came
first. A parent that wants the footprint reads a technology LEF with the
three ``OVERLAP`` lines enabled.

Pins
----

Every signal pin sits on the die edge, or on the notch's south edge for the
branch unit, on the layers that the floorplan gave it. Pins are 24 nm wide
on M4 and M5 and 32 nm on M6 and M7. The counts and spans are read from the
LEF.

===========  ================================  ===============  =====  ======================
interface    side                              layers (pins)    pins   span (um)
===========  ================================  ===============  =====  ======================
decode       north, west of the notch          M5 200, M7 95    295    x 61.584 to 80.736
branch unit  notch's south edge, y = 81.810    M5 21            21     x 85.584 to 159.672
retire       east, below the notch             M4 31, M6 23     54     y 77.888 to 80.808
cluster 0    south                             M5 89, M7 108    197    x 26.560 to 40.296
cluster 1    south                             M5 85, M7 112    197    x 67.008 to 81.248
cluster 2    south                             M5 197           197    x 82.320 to 101.352
cluster 3    south                             M5 197           197    x 123.216 to 142.248
test         west                              M4 19            19     y 71.952 to 73.704
===========  ================================  ===============  =====  ======================

The test group holds ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out``. A cluster's pins are its ``dispC_valid``, ``dispC_uop`` and
``dispC_credit``, and the four clusters follow each other from west to east.
The branch-unit pins on M5 are 0.2 um long and end on the notch's edge,
where the parent reaches them from the notch. Each interface is packed into
a short stretch of edge (295 decode pins in 19.2 um), and the parent's
routes must fan out from it. The supply pins are under Power.

Clock
-----

``clk`` is the only clock: ``core_clk`` at 1.25 ns in ``func`` and
``shift_clk`` at 10 ns in ``shift``. Its tree reaches 5,692 registers
and 30 clock gates, eight of which clock one macro each. From release 1.2
a macro's gate opens only in a cycle with ``br_redirect_valid`` or a
checkpoint write, and every gate is open while ``scan_en`` is 1. In
``shift`` timing the gates pass the clock to the registers and macros
behind them, because the ``shift`` constraints hold the scan flops' SE pins
at 1 and leave ``scan_en`` and the gates' SE pins free (see Scan). The port budgets count from the mean
register arrival, midway between early and late, which the constraints take
from ``/opt/signoff/sdc.tcl`` behind the ``BUFx2_ASAP7_75t_R`` that they put
on every input, ``clk`` too. The Liberty views are written without that
driver and see a sharp edge at ``clk``. The driver's own delay and the
slower edge it gives the first tree buffer make the difference between the
two means. Where the parent's own edge lands between them depends on its
tree.

The figures table gives both means at each corner, in ``func`` mode, the
insertion delay that the views carry (their ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge) and the ``clk`` pin's
capacitance.

Port budgets
------------

In ``func`` every budget counts from the mean register arrival of
``core_clk``. An input arrives at most the given time after it, and an
output must be at the port the given time before the next edge. The minimum
budgets are 0 on both sides. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. The clock uncertainty is
35 ps for setup and 10 ps for hold, and the derates are 0.95 and 1.05 on
cells and nets, 0.90 and 1.10 on the macros. ``scan_en`` is held at 0.

==============  ===========================================  =======  ========
interface       ports                                        input    output
==============  ===========================================  =======  ========
decode          ``dec_valid``, ``dec_uop``; ``dec_stall``    500 ps   680 ps
branch unit     ``br_redirect_*``, ``br_release_*``;         560 ps   680 ps
                ``br_ckpt_valid``, ``br_ckpt_id``
retire          ``ret_free_valid``, ``ret_free_tag``         560 ps
clusters        ``dispC_credit``; ``dispC_valid``,           560 ps   680 ps
                ``dispC_uop``
test, reset     ``rst_n``, ``scan_en``, ``scan_in``;         560 ps   680 ps
                ``scan_out``
==============  ===========================================  =======  ========

With the uncertainty, an output must reach its pin within 535 ps of the
mean arrival, and an input leaves 655 ps (715 ps for decode inputs) to a
flop clocked at the mean, its setup included. In ``shift`` every input and
output has 2 ns against ``shift_clk``, every scan flop's SE pin is held at
1, and ``scan_en`` is timed into the clock gates' SE pins.

The SDCs in the hand-off folder are these constraints as ``write_sdc``
writes them on the routed design, and need neither this project's scripts
nor signoff's. Their port delays name the register nearest the mean arrival
at SS as ``-reference_pin``. A parent that times the block from its Liberty
view can't resolve that pin and counts from the mean in the figures table
instead.

Reset
-----

``rst_n`` is synchronous and active low, with the 560 ps input budget. Its
window at the ports, the registered copy inside and the minimum length of
one cycle are given in ``interface.rst`` under Reset. That section also
says that ``rst_n`` must be asserted together with the resets of decode,
the branch unit, the clusters and retire: a reset of the block alone is not
allowed.

Scan
----

Full scan uses SDFH flops in eight chains, from ``scan_in[k]`` to
``scan_out[k]``, all on the west edge. The chains are stitched first by
placement, and again after the clock tree by clock arrival
(``flow/clock_branches.tcl``): the flops are taken in 5 ps bins of arrival,
latest first, and in each bin by a nearest-neighbour walk, and the order is
cut into eight chains, chain 0 first. In a trial tree on full-1's placement
(cts-2a, ``runs/closure.rst``) no shift pair then captured more than 4.8 ps
after it launched (99.2 ps before), and the hold buffers on scan inputs fell
from 2,823 to 1,287. An SDFH
flop has only QN, so each flop inverts the data, and a chain inverts when
its length is odd.

=====  =====  ==============
chain  flops  scan_out
=====  =====  ==============
0      711    inverted
1      712    not inverted
2      711    inverted
3      712    not inverted
4      711    inverted
5      712    not inverted
6      711    inverted
7      712    not inverted
=====  =====  ==============

``scan_en`` at 1 selects SI on every flop and opens every clock gate
(``ICG`` cells take it as their test enable). It must be 0 in functional
mode, and ``shift_clk`` is 10 ns (100 MHz). The lengths are those of the
tree stage's stitching log, and ``make scan-shift`` flushed every chain of
the final netlist in rel-1 and again in rel-3.

The ``shift`` constraints hold the scan flops' SE pins at 1, not the
``scan_en`` port. OpenSTA passes no rising edge through an ``ICG`` cell
whose SE is held at 1, so a case on the port would leave every register
and macro behind a clock gate without a clock in shift timing, and the scan
hops into and out of them untimed, with nothing failing. With the case on
the SE pins every scan hop and every macro input that is not tied low is
timed, and ``scan_en`` is timed into the gates' SE pins. A parent that times the block flat in
``shift`` mode must hold the block's scan flops the same way, not its own
scan enable net at the block's port. The folder's ``shift`` SDC carries
one ``set_case_analysis`` line for each SE pin, as ``write_sdc`` writes
them. On rel-6's final database, with that SDC and with
``constraints/shift.sdc``, every scan flop's SI pin and every macro input
that is not tied low has a hold path in ``shift`` at SS and FF
(``runs/rel6.rst``).

Power
-----

The supplies are ``VDD`` and ``VSS``, at 0.70 V typical. The grid is built
by ``flow/pdn.tcl``, and every layer carries both nets.

=====  ========================  =====  =======  =====  ======
layer  use                       width  spacing  pitch  offset
=====  ========================  =====  =======  =====  ======
M1     rails along the rows      0.018           0.54
M2     rails along the rows      0.018           0.54
M5     straps, also to macros    0.120  0.072    5.4    0.300
M6     straps                    0.288  0.096    5.4    0.513
M7     straps                    0.544  0.544    10.8   2.0
M8     mesh                      2.0    1.6      10.8   2.0
M9     mesh, the supply pins     2.0    1.6      10.8   2.0
=====  ========================  =====  =======  =====  ======

Widths, spacings, pitches and offsets are in um. The M9 straps are vertical
and are the block's supply pins: ``VSS`` at x = 2.08 + 10.8 n and ``VDD`` at
x = 5.68 + 10.8 n, for n from 0 to 14. The eight ``VSS`` and seven ``VDD``
straps west of the notch run from y = 1.071 to 162.549. The others, the
``VDD`` strap at x = 81.28 included, stop at y = 81.08 below the notch.

The static IR analysis, in the flow (``flow/ir.tcl``) and in signoff (the
``[power]`` sources of ``signoff/rename_stage.toml``), feeds the block from
microbump pads above it. The pads are 16 um squares at a 43.2 um pitch, with
centres at 22.68, 65.88, 109.08 and 152.28 um in x and in y. A pad is
``VDD`` where its column and row numbers, counted from the southwest pad,
add up to an even number, and ``VSS`` where they add up to an odd one. None
stands over the notch, which leaves six pads of each net. Each pad feeds the
M9 straps of its own net under it at points every 2 um.

The static drop that signoff measures on the workload (figures table)
counts against a limit of 3%, 21.0 mV at 0.70 V. The drops of the levels
add, and the rest of the 3% is left for the parent, from its supplies down
to the block's M9 pins, provided it feeds the pins at those points. Fed from
fewer or farther points, the block's own share grows and must be measured
again.

Macros
------

The block holds eight ``fakeram7_128x64`` macros of the kit, 16.72 by
21.6 um each. Map banks 0 to 3 stand mirrored in a column on the west edge,
and free-vector banks 4 to 7 against the notch's west inner edge, both from
the north edge down. They are inside the abstract and the Liberty views, so
the parent needs their views only for a flat run: the kit's LEF and Liberty,
and ``tb/fakeram7_128x64.sv`` for simulation, because the kit ships an
empty model. The withdrawn ``fakeram7_64x256`` is in neither netlist, nor in
the LEF or the GDS (``scripts/check_withdrawn.sh``, run by ``make
handoff``).

Estimates and limits
--------------------

- The macros have a typical Liberty view only. The flow and signoff time
  them at every corner with a derate of 0.90 and 1.10. The views carry no
  derate (next item), and in every view the macro arcs stand at typical
  delay. The port arcs through the macros are those of
  ``br_redirect_valid`` and ``br_redirect_ckpt``, which address the macros
  for a restore. Every figure through a macro is an estimate.
- ``write_timing_model`` sets the SDC's derates aside while it writes. The
  views carry neither derate nor clock uncertainty, and the parent applies
  its own. The figures table gives one setup arc both ways.
- A clock-to-output table takes its load as the driver's whole load and
  leaves out the short wire inside the block. The view reads a little under
  flat timing.
- An early view moves each clock-to-output table down by one figure per
  output and edge, the latest less the earliest arrival at the SDC's 4 fF,
  at every load of the index. That difference was measured at 4 fF only,
  so at other loads the early table is an estimate.
- ASAP7 has one set of extraction rules (``rcx_patterns.rules``), and the
  final stage extracts once. The three SPEF files are that one file under
  each corner's name (their checksums agree), and the corners differ only
  in their cell libraries.
- The ``shift`` views are written from the ``shift`` constraints, which
  hold the scan flops' SE pins at 1 and leave the clock gates' SE free, so
  every scan input and output has arcs and ``scan_en`` has arcs into the
  clock gates. With the case on the ``scan_en`` port instead, OpenSTA
  passes no clock edge through the gates and a view would time only the
  ungated registers: one scan input and one scan output of eight.
- The block is signed off (rel-5, release 1.2), with hold inside it at FF
  of +8.6 ps in both modes (rel-4: +7.6 ps, ``alloc_payload[14]_reg`` to a
  scan input of the input buffer; rel-3: +8.0 ps). The views carry the block's port
  arcs, not its inner paths. Flat timing of a parent, with its own clock
  edge at ``clk`` and both levels' parasitics, can read hold inside a
  block a few ps worse than the block's own run, so the parent's flat run
  must check the block's hold paths at FF and not rely on the views
  alone.

Checks on the views
-------------------

``make handoff`` runs these on the final stage:

- ``scripts/check_views.py``: the LEF pins, both netlists' ports, the six
  Liberty views' and six early views' pins and the port table of
  ``interface.rst`` agree in name,
  direction and width, the supplies in the LEF, the supply netlist and the
  views' ``pg_pin`` groups. Every LEF pin lies on the side that
  ``port_groups`` in ``flow/settings.tcl`` gives it, on a layer of that
  edge's direction, and the clusters lie in order.
- ``scripts/check_liberty_arcs.py --complete``: every input of each view
  and early view has a setup and a hold arc and every output a
  clock-to-output arc, except
  ``clk``, ``scan_en`` in ``func`` and bit 63 of each dispatch lane, which
  is tied low.
- ``scripts/load_views.tcl``: OpenROAD reads the abstract on the kit's
  technology LEF, keeping the obstructions on M1 to M8, and on a copy with
  ``OVERLAP`` enabled, keeping the footprint too. It reads the six views,
  and the six early views as min libraries.
- ``scripts/flat_arcs.tcl`` and ``scripts/check_liberty_arcs.py``: every
  arc of each of the six views and six early views against flat timing of
  the routed design on the final SPEF, at the view's corner and with the
  view's own constraints (below).
- ``scripts/check_withdrawn.sh`` on both netlists, the LEF and the GDS.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Each view has its own OpenROAD session (``flat_M_C.log`` in the hand-off
work folder), which reads the final database, the corner's libraries, the
SPEF and the constraints from which ``write_timing_model`` wrote the view.
The port budgets are replaced by a budget of 0 against the edge at
``clk``, and the clock uncertainty and the derates are removed, because the
views carry neither. The session takes every port of the groups in
``constraints/common.sdc`` (the decode, branch, retire, cluster and test
inputs and the decode, branch, cluster and test outputs), and for a rising
and a falling port:

- setup of each input: the period less the worst setup slack from the
  port,
- hold of each input: the worst hold slack from the port with its sign
  turned, that is the clock arrival at the capturing register plus its
  library hold time less the earliest data arrival,
- clock-to-output of each output: the latest arrival at the port,
- earliest clock-to-output of each output: the earliest arrival at the
  port (``find_timing_paths -path_delay min``), for the early view.

These are the definitions of ``write_timing_model``, which keeps for every
input the largest setup and the largest hold margin over the registers that
the input reaches, and for every output the latest arrival only. A positive
hold figure is the time for which the parent must hold the input after its
edge at ``clk``. The sign was checked once by hand on ``dec_uop[15]``,
rising, in the FF ``func`` view:

.. code-block:: text

   180.775   u_input_buffer.entry_uop[15]_reg/CLK
    -5.366   library hold time
    63.881   data arrival time
  -111.529   slack (VIOLATED)

The flat hold figure is then 180.775 - 5.366 - 63.881 = 111.53 ps, and the
view's ``hold_rising`` arc gives 111.52876 ps.

The checker reads a clock-to-output table at the parent's load (4 fF from
the SDC) plus the capacitance of the view's output pin, which is mostly the
wire inside the block. A timer adds that capacitance to the net it drives:
OpenSTA, reading the FF ``func`` view in a small parent netlist, loads
``dec_stall`` with 17.59 fF (4 fF and the pin's 13.59 fF) and gives the
arrival that the checker reads from the table. Read at 4 fF alone, the SS
figure of ``dec_stall`` was 37.3 ps under flat timing, and 20 outputs were
more than 3 ps under in one edge or both.

A view fails the check when an arc differs from its flat figure by more
than the tolerance, when it has an arc that the flat run has no path for or
the reverse, when it has an arc of another type, or when the flat log is
cut short, has a line the checker cannot read, or belongs to another corner
or mode. Figures with neither a path nor an arc are counted (``scan_en`` in
``func``, bit 63 of each dispatch lane). ``make handoff`` prints one line a
view with the number of arcs compared and the largest difference, and the
log of each view has the largest difference of each group.

The tolerance is 3 ps. Setup and hold come from the same timing graph as
the view and agree within 0.01 ps, the rounding of the figures. A
clock-to-output table carries the wire inside the block as a lumped
capacitance and leaves out its resistance, so the view reads below flat
timing on every output, most on ``dec_stall``: the checker read its SS
table at 14.52 fF in rel-3, 4 fF of load and 10.52 fF of pin capacitance
(13.6 fF in rel-1). No other
output reads more than 0.64 ps under in rel-3 (0.62 ps in rel-1).

The figures of run rel-3 (the ``make handoff`` of its ``make signoff``)
are below. rel-1's, on the rectangle, had clock-to-output differences of
-2.29, -1.90 and -2.04 ps at SS, TT and FF.
In ``shift`` the view also has the setup and hold arcs of ``scan_en``. The
largest clock-to-output difference is on ``dec_stall`` in every view.

=====  ======  =============  =====  =====  ===============
mode   corner  arcs compared  setup  hold   clock-to-output
=====  ======  =============  =====  =====  ===============
func   SS      3,084          0.01   0.00   -1.49
func   TT      3,084          0.01   0.01   -1.31
func   FF      3,084          0.01   0.00   -1.21
shift  SS      3,088          0.01   0.00   -1.49
shift  TT      3,088          0.01   0.01   -1.31
shift  FF      3,088          0.01   0.00   -1.21
=====  ======  =============  =====  =====  ===============

The columns give the largest difference in ps, Liberty less flat, and the
setup and hold columns its size (it has either sign). A ``func`` view has
758 setup, 758 hold and 1,568 clock-to-output arcs. One flat session
takes under 2 min at 4 threads (1 min 48 s for FF ``func``), and
``make -j3 handoff`` ran the six and every check in 4 min 43 s.

Early views
~~~~~~~~~~~

The early views were first built after rel-3's release, by a ``make
handoff`` on rel-3's build. It reran the six flat sessions, now with the
earliest figures, and every step after them. The views, the abstract and
the netlists were not written again and are rel-3's. Each early view is
compared with the flat run of its corner and mode like the view, with its
clock-to-output arcs against the earliest arrival.

=====  ======  =============  ==================  =====================
mode   corner  arcs compared  largest difference  latest less earliest
=====  ======  =============  ==================  =====================
func   SS      3,084          -1.49               10.49 to 23.41 (14.26)
func   TT      3,084          -1.31               7.49 to 15.84 (9.98)
func   FF      3,084          -1.21               5.68 to 12.34 (7.39)
shift  SS      3,088          -1.49               10.49 to 23.41 (14.26)
shift  TT      3,088          -1.31               7.49 to 15.84 (9.98)
shift  FF      3,088          -1.21               5.68 to 12.34 (7.39)
=====  ======  =============  ==================  =====================

Figures are in ps. The largest difference, Liberty less flat, is on
``dec_stall`` rising in every early view, as in the views. The last column
gives the spread over the 1,568 clock-to-output figures of a view, with
the median in parentheses. It is smallest on ``disp3_valid[2]`` rising and
largest on ``dec_stall`` falling, at every corner and in both modes.

On the two outputs whose paths were printed at FF ``func``
(``disp3_valid[2]`` and ``disp0_uop[0]``), the earliest and the latest path
run through the same clock buffers, flop, inverter and output buffer. The
kit gives each input pin's
capacitance as a range (``BUFx12_ASAP7_75t_L`` at FF: 1.107 to 1.392 fF
rising), and the min analysis loads every net with the low end, so the
clock tree and the output path are both faster. Three outputs at FF
``func``, flat at 4 fF and the tables read at 4 fF and the pin's
capacitance:

=================  ====  ======  ========  ======  ==========
output             edge  latest  earliest  view    early view
=================  ====  ======  ========  ======  ==========
``dec_stall``      rise  265.82  254.15    264.61  252.94
``br_ckpt_valid``  rise  255.34  247.79    255.18  247.63
``disp0_uop[0]``   rise  224.26  216.33    224.03  216.10
=================  ====  ======  ========  ======  ==========

An early table is the view's table moved by a difference that the same
flat session measured, so it keeps the view's error from the lumped wire,
and the early view differs from flat timing exactly as the view does. The
comparison shows that every table was moved on the right pin and edge by
the right amount. It is not an independent measure of the earliest
arrival, for which there is no second tool here.

Broken copies
~~~~~~~~~~~~~

Each of the first four checks fails on the broken copies that
``tests/cases/break_views.py`` makes: a decode pin moved to the south edge,
an output turned into an input, the footprint ahead of the obstructions, a
setup arc 20 ps off, a missing clock-to-output arc and a bus one bit short.
The comparison with flat timing also fails on a copy of the FF ``func``
view whose rising hold arc of ``dec_uop[15]`` is 10 ps short
(``tests/cases/shift_hold_arc.py``), and ``make handoff`` requires the
failure to name that arc. It fails in the same way on a copy of the FF
``func`` early view whose rising clock-to-output table of ``disp0_uop[0]``
is 10 ps late, which would let a parent pass a hold path that fails
(``tests/cases/shift_output_arc.py``)::

   FAIL clock_to_output disp0_uop[0] rise at 4.33 fF: Liberty 226.10 ps, flat 216.33 ps, difference +9.77 ps

``check_withdrawn.sh`` fails on
``tests/cases/withdrawn_macro.v`` (``make test-checks``).

Not run on the views: the parent placement trial (next section) places
the abstract and routes it globally, but no parent was routed in detail or
timed through the views against its own flat timing. The parent netlist above had two outputs and served only to see
how OpenSTA loads an output pin. The comparison covers the arcs from
``clk`` to and from the ports at the SDC's load. It does not cover the
clock-to-output tables at other loads, the output transition tables, the
input pin capacitances or the clock tree arcs of ``clk``. The early views'
transition tables are the views' own, from the latest paths. The GDS and
the database are the final stage's files byte for byte, and were not
checked again here. The supply netlist was neither
simulated nor compared by LVS.

Parent placement trial
----------------------

``make handoff`` also places the block in a small parent (``make
parent-trial``, ``flow/parent_trial.mk``). ``scripts/parent_views.py``
writes a stand-in branch unit from the abstract, a ``CLASS BLOCK`` macro the
notch's size (81.756 by 81.810 um) whose 21 pins face the block's
branch-unit pins on its south edge, on the same M5 tracks. It is obstructed
on M1 to M8 except for a 0.27 um strip along its south edge on M5, which
holds its pins. The script also writes the parent netlist, which joins each
block pin to the branch-unit pin of the same name.

``flow/parent_trial.tcl`` builds a die the size of the block's bounding box,
places the block at the origin (R0, fixed) and the branch unit at (81.756,
81.810) (fixed), and runs ``check_placement`` and then ``global_route
-verbose`` on M2 to M7 with a congestion report. It does this once on the
kit's technology LEF and once on the copy with ``OVERLAP`` enabled. Three
more placements show what the tools judge:

- a control, the branch unit at the origin on top of the L, which any
  placement check must reject;
- a set-back, a branch unit cut down to the notch's clear corner (81.486 by
  81.540 um at 82.026, 82.080), whose pins then stand 0.27 um from the
  block's pins. It is run only when the abstract obstructs a band inside
  the notch;
- an inset, a branch unit of the same size at the same place whose pins
  stand 0.5 um inside its south edge on the same M5 tracks (y = 82.310 to
  82.510). Its M5 obstruction starts 0.27 um above the pins' foot, at
  0.77 um, so the channel between the two sets of pins is open on M5 inside
  the unit. Its nets are not joined by abutment, and global route must
  plan each of them.

Besides the tools' own results, the trial measures the branch unit's
overlap with the block's outline and with its obstructions, and counts
the pins that lie under a block obstruction and the nets whose guides
touch both pins. For the inset it also adds up the guide area over the L.
The global router's gcell that holds a block pin straddles the notch's
edge, so its guides always lie partly over the L. Only guide area beyond
that gcell would mean that the router reached the pin from inside the
block, and that area is counted separately.

``scripts/parent_summary.py`` turns the logs into one ``PARENT`` line a
finding. A finding does not fail make. A trial that does not finish, or a
missing or unparsed line, does. The script is shown failing on four logs
in ``tests/cases``: ``parent_trial_no_route.log`` lacks its ``GRT-0014``
line, ``parent_trial_no_inset_guides.log`` lacks the inset's guide line,
``parent_timing_no_fall.log`` lacks the falling arrival of the timing
session below, and in ``parent_timing_max_only.log`` the min arrival
equals the max.

Results
~~~~~~~

The trial was run on a copy of run rel-1's build, on rel-1's abstract. As a
preview of a later release it was also run (``make parent-trial
PARENT=build/parent_trial/next PARENT_LEF=...``) on a copy of rel-1's
abstract whose obstructions were cut back by hand to the notch's edges. No
other line of that copy differs from rel-1's.

=====================================  ===============  ===============  =================
finding                                kit tech LEF     OVERLAP copy     preview, either
=====================================  ===============  ===============  =================
block outline                          bounding box     the L            as rel-1
branch unit over the outline           6,688.5 um2      0                as rel-1
``check_placement``, in the notch      passes           passes           passes
``check_placement``, control on the L  passes           passes           passes
branch unit over block obstructions    44.1 um2 a       44.1 um2 a       none
                                       layer, M1 to M8  layer, M1 to M8
branch pins under block obstructions   21 of 21         21 of 21         0 of 21
global route, in the notch             0 of 21 nets,    0 of 21 nets,    0 of 21 nets,
                                       overflow 0       overflow 0       overflow 0
nets connected by abutment             21 of 21         21 of 21         21 of 21
global route, set back                 21 of 21 nets,   21 of 21 nets,   not run
                                       overflow 0       overflow 0
set-back bridges under obstructions    21 of 21         21 of 21         not run
``check_placement``, inset             passes           passes           passes
inset unit over block obstructions     44.1 um2 a       44.1 um2 a       none
                                       layer, M1 to M8  layer, M1 to M8
global route, inset                    21 of 21 nets,   21 of 21 nets,   21 of 21 nets,
                                       overflow 0       overflow 0       overflow 0
inset nets connected by abutment       0 of 21          0 of 21          0 of 21
inset guides over the L                21 nets,         21 nets,         21 nets,
                                       3.59 um2, M5     3.59 um2, M5     3.59 um2, M5
inset guides beyond the pins' gcells   0                0                0
inset channels under obstructions      21 of 21         21 of 21         0 of 21
=====================================  ===============  ===============  =================

On the kit's technology LEF, OpenROAD reads the abstract with::

   [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

and the block's outline is its whole bounding box, notch included. On the
``OVERLAP`` copy the footprint is kept and the branch unit touches the L
only along the notch's edges.

``check_placement`` printed no message and passed every placement, the
control included, with the branch unit covering 6,688.5 um2 of the L. It
does not check one block against another, so its pass says nothing about
the notch on either technology LEF.

The global router routed none of the 21 nets of the abutting branch unit.
Each branch-unit pin ends on y = 81.810 where the block's pin begins, so
the database takes every net as connected by abutment and the router
leaves it out::

   Total                0             0            0.00%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 0

On rel-1's abstract the branch unit's lower 0.27 um lies on the band that
the abstract obstructs on M1 to M8, and its pins lie wholly under the
block's M5 obstruction. The band holds the block's own rails and routes
(Outline), so this placement is not legal, whatever the tools report.

Set back to the clear corner, the unit clears the band, and the router
routes every net on M5 with no overflow::

   M5                  42            21           50.00%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 21

Its resource report gives M5 no original resources and 42 derated ones,
so the room it used is room it added itself beside the pins. Every 0.27 um
bridge between the pins lies under the block's M5 obstruction, where a
detailed router would see a short (not tried).

On the preview the branch unit clears the block's obstructions in the
notch and its pins abut the block's with no obstruction over them.

Inset pins
~~~~~~~~~~

With its pins 0.5 um inside its edge, no net of the branch unit is joined
by abutment, and global route plans all 21 on M5 alone. The four runs
printed the same lines::

   M5         Vertical            0            42          0.00%
   M5                  42            21           50.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 23 um
   [INFO GRT-0014] Routed nets: 21
   TRIAL inset guides over the L 21 nets 3.59 um2 on {M5}, beyond the block pins' gcells 0 nets 0.00 um2
   TRIAL inset gcells 0.570 x 0.570 um, guides of br_ckpt_id[0]: M5 85.500 81.510 86.070 82.650

Each net has one M5 guide two gcells high on its pin track. Its lower gcell
holds the block's pin and reaches 0.30 um into the L (0.171 um2 a net,
3.59 um2 for 21). No guide goes beyond that gcell or uses another layer,
so the router reached every block pin from the notch and not through the
block. M5 was the only layer that had to be opened for this.

The result does not tell rel-1's abstract from the preview. The gcells are
coarser than both the 0.27 um band and the 0.5 um channel, and in both
abstracts every gcell of the die holds an obstruction on every layer, the
two gcells of each channel included. The router reports no original
resources on any layer and routes on the one M5 track that it adds at
each macro pin (42 for 21 nets), as in the set-back. On rel-1's abstract
the lower 0.27 um of every channel still lies under the block's M5
obstruction, and the inset unit lies on the band as the abutting one
does. On the preview the channels are open.

Run rel-2 made the trial on its own abstract, written from the L-shaped
die, whose obstructions stop at the notch's edges. Its lines match the
preview's: the branch unit clears the block's obstructions with 0 of its
21 pins under them, the abutting pins are joined by abutment and not
routed, and with the pins 0.5 um inside the unit global route routes 21 of
21 nets with no overflow and no channel under the block's obstruction::

   PARENT overlap tech: the branch unit clears the block's obstructions, 0 of 21 of its pins under them
   PARENT overlap tech: pins inset 0.5 um: check_placement passes, the branch unit clear of the block's obstructions, global route overflow 0, 21 of 21 nets routed, 0 connected by abutment, guides reach both pins of 21, 0 of 21 channels under the block's obstruction

Run rel-3, release 1.1, printed the same lines on its own abstract.

What the parent needs
~~~~~~~~~~~~~~~~~~~~~

- A branch unit whose pins stand inside its edge on the block's M5 tracks,
  with M5 open between its edge and the pins, as the inset unit has. Its
  nets are then routed rather than joined by abutment, and 0.5 um is
  enough for global route.
- An abstract whose obstructions stop at the notch's edges, as in the
  preview and in release 1.1. With rel-1's abstract the inset unit stands on the band and
  every channel crosses the block's M5 obstruction, which global route
  does not see at its gcell size.
- A detailed route of the channels, because only that checks the 0.5 um
  wires against the obstructions (not tried).

Workarounds
~~~~~~~~~~~

- The footprint lost on the kit's LEF (``ODB-0176``): the parent reads the
  technology LEF with the three ``OVERLAP`` lines enabled, as ``make
  handoff`` does for its checks.
- ``check_placement`` passing blocks that overlap: the parent must check
  its blocks against the ``OVERLAP`` footprints with a script of its own,
  like the trial's outline measure, because neither technology LEF makes
  ``check_placement`` do it.
- The branch unit on rel-1's obstructed band: with release 1.0 the parent
  must keep the branch unit out of the band, at the clear corner, and it
  can't reach the block's pins there without crossing the abstract's M5
  obstruction. The parent needs either a later release whose obstructions
  stop at the notch's edges, or an abstract of release 1.0 with the pins'
  M5 tracks open in the band after the layout has been checked clear there.
- Nets joined by abutment, which global route leaves out: the parent
  insets the branch unit's pins as above. A parent that keeps abutting
  pins must check those joints by DRC and LVS of the joined layout, since
  the router does not see them.

Not tried: detailed routing or pin access in the parent, DRC and LVS of the
joined layout, other insets than 0.5 um, the parent's standard cells in the
notch (which ``check_placement`` may judge against the block's bounding
box), the block's real metal in the band on the pins' tracks, the branch
unit's supplies, and an abstract actually written by a later release.

Views as max and min libraries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/parent_timing.tcl`` reads the kit's technology LEF and the abstract,
then the FF ``func`` view with ``read_liberty -max`` and its early view with
``read_liberty -min``. It links a parent that holds only the block, with
``clk`` and ``br_ckpt_valid`` on its own ports, and takes the clock and the
4 fF load from the block's SDC. The clock is propagated (Views), and the
output has a budget of 0. The session prints the max and min arrival at
the output for each edge. ``parent_summary.py`` fails when a line is
missing or when the min arrival is not below the max, which would mean
that OpenSTA did not take the early view as the min library.

On rel-3's views, in the ``make handoff`` that built the early views::

   PARENT timing: rename_stage_func_FF as max and rename_stage_func_FF_early as min library, clock-to-output of br_ckpt_valid at 4 fF: rise 255.18 ps max, 247.63 ps min; fall 257.51 ps max, 249.91 ps min

These are the tables of the two views read at 4.04 fF, the load and the
pin's capacitance, as the views' check reads them. Only this one output was
timed in a parent, and no hold path through it was checked.

Figures
-------

One row for each figure that the parent uses. The rel-4 column is release
1.2's first build; the hand-off now holds rel-5's build, whose signoff
figures are in ``runs/rel5.rst``: setup +4.6 ps and hold +8.6 ps, within
1.0 ps of rel-4's, and IR drop and power equal to rel-4's at the digits
given below, and its views and their checks are in that record; the text above gives rel-3's
figures unless it names rel-4. Each column comes from its run's
signoff report and from ``make handoff-figures``
(``scripts/view_figures.py``), which reads the views' summary and the
``func`` Liberty views, and the arcs from the views' checks; the text above
refers to this table for every figure that a run changes. rel-1 reproduced
full-2's final database, so its column holds for both. The clock-to-output
row reads the table at the load and the pin's own capacitance in rel-3
(4.33 fF), as the views' check does.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - full-1
     - rel-1 (equal to full-2)
     - rel-3 (release 1.1)
     - rel-4 (release 1.2)

   * - setup WNS at SS, signoff
     - -15.3 ps
     - +15.5 ps
     - +8.5 ps
     - +4.0 ps
   * - hold WNS at FF, signoff
     - -0.1 ps
     - +4.8 ps
     - +8.0 ps
     - +7.6 ps
   * - mean register arrival behind BUFx2, SS / TT / FF
     - 332.4 / 240.9 / 189.5 ps
     - 329.8 / 239.8 / 189.2 ps
     - 317.1 / 229.9 / 180.7 ps
     - 315.1 / 228.7 / 180.1 ps
   * - mean register arrival with a sharp edge, SS / TT / FF
     - 268.7 / 204.0 / 166.9 ps
     - 266.7 / 203.4 / 167.0 ps
     - 254.3 / 193.6 / 158.6 ps
     - 252.1 / 192.3 / 157.8 ps
   * - insertion delay in the views, min to max, SS
     - 241.7 to 348.3 ps
     - 245.5 to 354.2 ps
     - 222.4 to 331.8 ps
     - 218.5 to 345.8 ps
   * - insertion delay in the views, min to max, TT
     - 182.6 to 270.9 ps
     - 185.1 to 283.8 ps
     - 169.2 to 262.2 ps
     - 166.4 to 269.1 ps
   * - insertion delay in the views, min to max, FF
     - 148.3 to 226.7 ps
     - 150.1 to 243.7 ps
     - 138.0 to 222.5 ps
     - 135.6 to 225.4 ps
   * - ``clk`` pin capacitance at SS
     - 14.3 fF
     - 14.2 fF
     - 14.3 fF
     - 14.1 fF
   * - setup arc of ``dec_uop[15]`` at SS, rise, view / flat
     - -126.27 / -126.27 ps
     - -135.07 / -135.07 ps
     - -92.94 / -92.94 ps
     - -126.94 / -126.94 ps
   * - setup arc of ``br_redirect_ckpt[0]`` at SS, rise, view / flat
     - 290.95 / 290.95 ps
     - 286.95 / 286.95 ps
     - 308.61 / 308.61 ps
     - 321.39 / 321.39 ps
   * - the same with the block's derates, flat
     - 319.70 ps
     - 325.92 ps
     - 345.62 ps
     - 349.29 ps
   * - clock-to-output of ``disp0_uop[0]`` at SS, rise, 4 fF, view / flat
     - 377.62 / 378.76 ps
     - 376.83 / 378.05 ps
     - 387.65 / 387.88 ps
     - 359.38 / 359.61 ps
   * - static IR drop on the workload, signoff
     - 2.18% (15.3 mV)
     - 2.17% (15.2 mV)
     - 2.17% (15.2 mV)
     - 1.52% (10.7 mV)
   * - IR drop left for the parent
     - 0.82% (5.7 mV)
     - 0.83% (5.8 mV)
     - 0.83% (5.8 mV)
     - 1.48% (10.3 mV)
   * - power on the workload
     - 50.4 mW
     - 50.0 mW
     - 50.1 mW
     - 40.3 mW
