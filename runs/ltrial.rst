L-shaped die
============

The branch unit fills the notch at core integration, so the block is an L.
Up to now the flow has drawn the die as the 163.512 x 163.620 um rectangle
and kept the notch empty with a hard placement blockage and routing
blockages on M1 to M9. ``floorplan_shape L`` in ``flow/settings.tcl``, or
``FLOORPLAN_SHAPE=L`` on make's command line, now makes the die and the core
the L itself. The bounding box, core, notch, rows, macros, taps, pins and
grid are those of the rectangle, which stays the default.

Two builds ran at THREADS 4 from the synthesized netlist of RTL 5e40123,
with the flow of commit bbc02c0, through ``make place`` and
``make global_route``:

- ltrial-L, the L, in ``build/rtl2``,
- ltrial-rect, the rectangle, in a copy of that build, as the reference.

Global routing reads the database after the clock tree, so both runs built
the tree on the way.

What the tools did with the L
-----------------------------

``initialize_floorplan`` takes the six vertices and makes the 598 rows of
the L, the same rows that the rectangle gets by shortening those above the
notch.

::

    [INFO IFP-0005] Added 6 die polygon vertices to the list.
    [INFO IFP-1002] Added 598 polygon-aware rows for site asap7sc7p5t.

It also covers the notch on its own, with a placement blockage and
obstructions on all 30 layers from the notch's very edge. These are reserved
to the tool (ODB-1111 on an attempt to delete one), and setting the die
outline again replaces them. The flow's own placement blockage is therefore left
out for the L.

Two steps failed on the L and now run while the die is its bounding
rectangle. The L is set again after each.

- ``place_pins`` stopped as soon as any pin had a region constraint, on any
  of the four edges, even with the whole edge as the region. Without
  constraints it placed the pins. No report of this fault was found in
  OpenROAD's issue tracker.

  ::

      Error: floorplan.tcl, 193 vector::_M_range_check: __n (which is 11750) >= this->size() (which is 11750)

- ``pdngen`` left out the VDD rail on the notch's lower edge (M1 and M2 from
  x 83.754 to 162.432 um) with its 13 via stacks to M5, because the rail
  overlaps the tool's obstructions by half its width. The top row east of
  the notch would have had no VDD. On the L with those obstructions removed,
  the grid came out whole, so the outline itself is not the cause.

The rectangular die has none of the tool's obstructions, so the flow's routing
blockages (one row clear of the notch edges) stay in the L as well. They
keep the pins and the grid off the notch exactly as before.

The L's floorplan database then matches the rectangle's in every pin, row,
tap, macro and supply wire. It differs in the outline, in the tool's
placement blockage standing in for ours, and in the tool's 30 obstructions.

Results
-------

Placement and the clock tree came out identical, instance for instance
(62,110 instances and rows compared). Global routing is the first step to
differ. The tool's obstructions also close the 0.27 um strip along the notch
edges that the flow's blockages left open, which takes 0.3% of the M2 to M7
resources away, and the route and its repair take another course.

==================================  ============  ============
figure                              ltrial-rect   ltrial-L
==================================  ============  ============
starting utilization over the L     51.57%        51.57%
utilization after placement         52.1%         52.1%
placed cells                        59,194        59,194
setup WNS after placement (ps)      -6.4          -6.4
setup TNS after placement (ps)      -82.1         -82.1
IR drop, flow estimate              2.09%         2.09%
hold buffers of the tree            7,666         7,666
M2 to M7 resources, derated         2,488,153     2,481,057
global route overflow               0             0
setup WNS before repair (ps)        -62.8         -49.4
setup WNS at global route (ps)      -16.3         -1.7
setup TNS at global route (ps)      -19.8         -3.2
hold WNS at global route (ps)       5.0           5.1
area at global route (um2)          10,928.4      10,925.8
==================================  ============  ============

The 14.6 ps at global route is read as the scatter of a different route
rather than a gain of the outline, since placement and tree are identical
and only the strip along the notch changed. ltrial-rect repeats run full-1's
-16.3 ps exactly.

::

    GLOBAL before repair setup WNS -49.4 ps TNS -5204.7 ps hold WNS 1.6 ps
    GLOBAL setup WNS -1.7 ps TNS -3.2 ps hold WNS 5.1 ps

Detailed routing sees the bounding box (``Die area: ( 0 0 ) ( 163512
163620 )`` in the pin access log), so the notch is closed to it only by
obstructions. It skips the nine that lie on layers it does not know
(DRT-0282 on Gate, the wells and the Vt layers).

Early signoff
-------------

``signoff run signoff/rename_stage.toml --early`` on each build's
``place/2_stitched.odb`` gave the same items and verdict for both shapes
(times of ltrial-L):

::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 1 locked files are missing or changed: signoff/rename_stage.limits.toml
    PASS  placement    2 of 2 items passed, 17 s
    PASS  exceptions   3 of 3 items passed, 102 s
    PASS  constrained  19 of 19 items passed, 102 s
    PASS  sdc          20 of 20 items passed, 104 s
    SIGNOFF FAIL rename_stage (not signed off): 4 passed; failed: lock; ...

The lock fails on both shapes because the locked limits now hold a goal of
at most 26,754 um2 of die area, which ``signoff/rename_stage.limits.toml``
in this checkout does not have yet. The outline plays no part in it.

Checks
------

``scripts/check_floorplan.tcl`` reads the die outline. The floorplan's die
must be the rectangle up to the notch's far corner, or that rectangle less
the notch, and the checked database must keep it. The check passes on both
builds, and ``tests/cases/break_outline.tcl`` (a die one site short) fails
it on both. The notch, pin, macro and scan checks pass unchanged on the L,
and ``make ci-flow`` passed on ltrial-L.

Not run and open
----------------

- Detailed routing, the routing ECO, the final views, the GDS and the whole
  signoff run have not been run on the L.
- The rail on the notch's lower edge reaches 9 nm past the L's edge, its via
  pads 17 nm and the M5 straps 23 nm, all inside the tool's obstructions.
  The rectangle has the same shapes inside its notch. Whether detailed
  routing or signoff's DRC objects to them is not known, and the top must
  keep the branch unit clear of them.
- The 21 branch pins on M5 end on the notch's lower edge, where the tool's
  M5 obstruction now starts. In the rectangle the flow's blockage began 0.27 um
  higher. Their access has not been tried by detailed routing.
- ``FLOORPLAN_SHAPE=L`` must be given to every make call on an L build.
  Without it the floorplan stamp changes and the whole flow reruns as the
  rectangle.
- The L's die area is 20,065 um2 against 26,754 um2 for the rectangle. How
  signoff's new die-area goal measures a polygon die has not been seen.
