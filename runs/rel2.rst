Run rel-2: the L-shaped die
===========================

Run rel-2 builds the block on the L-shaped die, from the frozen RTL
(5e40123), as a new user would: a fresh ``git clone`` of commit 1e0a6ca,
``build`` linked to an empty folder, and then

::

    make signoff THREADS=8 RECORD=1          # at commit 1e0a6ca, stopped in the final stage
    make signoff THREADS=8 RECORD=1          # at commit d9460ec, from the final stage on
    make -k final own-checks handoff handoff-figures scan-shift congestion THREADS=8   # at a5721ea

The first command stopped in ``flow/finish.tcl`` on the L::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
    Error: finish.tcl, 54 ODB-1111

``finish.tcl`` removed every obstruction before writing its abstract, and
``initialize_floorplan`` reserves its own over the notch. Commit d9460ec
removes only the flow's own. The second command rebuilt only the final
stage and ran the whole signoff run, but its final views step stopped in
``scripts/layout_picture.py``, which looked for the notch's placement
blockage in the GDS (``FAIL rename_stage has no notch on 31/0``). On the L
the die is its own outline, and commit a5721ea draws the notch as the
bounding box less the die. The third command rebuilt the final stage again
(the picture script is one of its inputs) and made the parts that
``make signoff`` builds beside the signoff run. No stage before the final
one was rebuilt after the first command.

What changed
------------

Outline
~~~~~~~

``floorplan_shape`` is now ``L`` by default. DIEAREA, the core and the rows
follow the L's six vertices, and ``initialize_floorplan`` covers the notch
with its own placement blockage and obstructions on every layer. The
rectangle stays as an option.

Release 1.0 kept its routing blockages 0.27 um inside the notch, so that the
rail on the notch's lower edge kept its vias, and its rails, straps and
wires used that band. Now nothing of the block lies over the notch:

- The rows east of the notch end one row below its lower edge. A cell in
  that row puts its M1 rail pins 9 nm over the edge, and the rail on the
  edge needs vias that reach 17 nm over it. The top row east of the notch
  is now row 297, whose rails lie at y 81.270 and 81.540 um.
- The routing blockages on M1 to M9 start exactly at the notch's edges.
- The hand-off keeps the tool's reserved obstructions when it removes its
  own before writing the raw abstract (``odb::dbObstruction_destroy`` on a
  reserved one stops with ODB-1111).

The two workarounds of run ltrial-L stay:

- ``place_pins`` runs while the die is its bounding rectangle. On the L it
  still stops as soon as a pin has a region constraint (reproduced on the
  synthesized netlist of RTL 5e40123 with the pins placed on the L)::

      Error: fp_pins_on_L.tcl, 204 vector::_M_range_check: __n (which is 11750) >= this->size() (which is 11750)

- ``pdngen`` runs while the die is its bounding rectangle. On the L, with
  release 1.0's rows, it left out the VDD rail on the notch's lower edge
  and printed no message about it. ``scripts/check_floorplan.tcl`` reports
  it on that grid::

      FAIL row ROW_298_3 at y 81.540: the rail at y 81.810 east of the notch is missing

  With the row below the edge left out, ``pdngen`` run on the L gave the
  same grid as run on the bounding rectangle (25,298 VDD and 25,518 VSS
  shapes, with the same checksum of their coordinates), so the workaround
  no longer changes the result.

``scripts/check_floorplan.tcl`` now also checks that no supply shape, pin
shape or routed signal shape of the final database and its DEF lies over
the notch, and that the top row east of the notch has a rail on M1 and M2
at each edge with vias east of the notch. It fails on release 1.0's final
database (68 supply shapes and 147 of 1,472,543 routed shapes over the
notch) and on ``tests/cases/break_notch.tcl`` with
``tests/cases/wire_over_notch.def`` (``make test-checks``).

Hold at FF
~~~~~~~~~~

Release 1.0 signed off with +4.8 ps of hold at FF, on ``scan_in[6]`` to
``alloc_payload[68]_reg/SI``. Every FF hold endpoint within
30 ps at rel-1's global route (``route/1_global.odb``) was compared with
the final database on its SPEF:

- Paths from input ports lost up to 14.3 ps. The port budgets count from
  the mean register arrival, and global route read the constraints before
  its parasitics, so the mean was that of a tree without wires. Read after
  them, ``scan_in[6]`` showed 7.5 ps at global route instead of 15.6 ps.
  ``flow/global_route.tcl`` now reads the constraints again once the
  global-route parasitics are estimated.
- Paths between registers lost up to 4.7 ps, and one scan path in twenty
  more than 1.3 ps. The hold margin at global route goes from 8 to 11 ps,
  and the repair now runs whenever hold is under that margin.
- The routing ECO's hold margin goes from 5 to 7 ps.

The tree, the locked uncertainty and the SDC's budgets are unchanged.

Stages
------

==================  ==========================================================
stage               figures
==================  ==========================================================
placement           WNS -6.5 ps, TNS -205.5 ps at SS, 52.1% over the L,
                    IR drop estimate 14.5 mV (2.07%, vectorless)
clock tree          setup +10.5 ps (SS), hold +5.2 ps (SS), +3.1 ps (FF),
                    clock-pin slew 24.7 ps (TT), port-register offset
                    52.5 ps (SS); 1,697 hold buffers
global route        -70.0 ps before repair, -4.1 ps after (TNS -7.8 ps),
                    hold +9.0 ps, no overflow; 1,057 hold buffers
                    (its log says 9)
detailed route      24,225, 5,753, 4,889, 179, 8, 1, 0 markers
routing ECO         15 swaps; setup +14.5 ps (SS), hold -0.4 ps (SS),
                    -4.7 ps (FF), with the constraints read before the
                    parasitics
==================  ==========================================================

The placement and tree figures come from ``make place cts THREADS=8`` on
rel-2's build, run beside detailed routing with ``OPENROAD`` set to 3
threads. ``THREADS`` stayed 8, so every stage stamp matched and only the
reports were built.

Global route stopped short of its margin on four endpoints::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    GLOBAL setup WNS -4.1 ps TNS -7.8 ps hold WNS 9.0 ps

Every other FF hold endpoint stood at 11 ps or more. The log line
undercounts: the repair's table says 9 buffers while its area column grows
1.0%, and ``scripts/hold_causes.tcl`` reads 1,697 hold buffers in
rel-2's ``cts/1_cts.odb`` and 2,754 in its final database (counted on
rel-2's build after run rel-3). Of the 1,057 that global route added, 655 serve scan
inputs. rel-1's global route, with a margin of 8 ps and the constraints
read before its parasitics, added 513.

The path that routing broke
---------------------------

After detailed routing one hold path failed, at SS as well as FF:
``scan_in[3]`` through its input buffer to
``u_input_buffer.entry_uop[4]_reg/SI``. On the extracted parasitics every
other FF hold path has 6.35 ps or more. The path's own figures, with the
constraints read after the parasitics (FF)::

                         global route   routed
    input buffer load    22.64 fF       13.42 fF
    buffer delay         22.67 ps       16.08 ps
    wire to SI           24.19 ps       16.27 ps
    hold slack           14.01 ps       -3.95 ps

The global route's estimate of this one long net from the west edge is
about 14 ps slow, the estimate weakness that runs/closure.rst describes
for long nets. The routing ECO
could swap only the input buffer to a slower twin.

Signoff
-------

::

    SIGNOFF FAIL rename_stage (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hold/func/FF  -0.000368 ns (at least 0), scan_in[3] to u_input_buffer.entry_uop[4]_reg/SI; 1 of 11980 endpoints miss, by 0.000368 ns in all
    drc   the deck ran on 58 of the die's 289 windows; --seed draws others

DRC, LVS, routing, placement, grid, IR, power, clocks, electrical,
equivalence and the function checks pass on the L. The next FF hold path
has +8.6 ps.

=====================  =============  ==================
figure                 rel-1          rel-2
=====================  =============  ==================
die                    rectangle      L
setup, SS              +15.5 ps       +10.3 ps
hold, FF               +4.8 ps        -0.4 ps, next +8.6
hold, TT               +8.5 ps        +2.7 ps
hold, SS               +17.6 ps       +6.0 ps
hold buffers           2,599          2,754
port skew              58.6 ps        47.8 ps
clock-pin slew         37.7 ps        27.3 ps
IR drop                2.17%          2.17%
power                  50.0 mW        50.1 mW
final cells            62,637         62,765
utilization over L     54.4%          54.5%
DRC stock markers      40,480         40,075
=====================  =============  ==================

The TT and SS hold figures are the same ``scan_in[3]`` path. Signoff
measures the die area as the bounding box, 26,754 um2, on the L too.

The parts built at a5721ea on the same build:

- ``scripts/check_floorplan.tcl`` on the final database and DEF passes:
  no supply, pin or routed signal shape over the notch (0 of 1,470,457
  routed shapes), and row 297's rails east of the notch hold 43 VDD and
  37 VSS vias.
- The four-state run (404 cycles, 0 failures), the SLVT share (1.4%, 859
  of 62,765 cells) and the withdrawn-shape check pass.
- The six Liberty views agree with flat timing within 3 ps on every arc
  (3,084 in ``func``, 3,088 in ``shift``), the largest difference
  -1.50 ps on the clock-to-output arc of ``dec_stall`` at SS. The broken
  copies fail, the FF hold arc 10 ps short among them.
- The parent trial on rel-2's own abstract: the stand-in branch unit clears
  the block's obstructions, 0 of its 21 pins lie under them, and with its
  pins 0.5 um inside it global route routes 21 of 21 nets with no overflow.
- The final stage rebuilt by this command gave a database equal byte for
  byte to the one that signoff read (sha256 9b331114...).
- Every scan chain shifts on the placed and the final netlists, and the
  bench fails on a final netlist with one scan input cut.


Next
----

The miss is one long scan-input net whose delay global route
overestimates. Two fixes follow from it, for the next run: a hold margin at
global route for the paths from the scan inputs that covers the 14 ps of
that estimate, and a restitch that starts each chain at a register near
its ``scan_in`` port, so that the net is short. Neither had been run
when this record was written; run rel-3 (``rel3.rst``) made the first.
