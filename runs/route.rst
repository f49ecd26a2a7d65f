Clock tree and routing
======================

Two back-end runs reached detailed routing, and both stopped there with the
same fault. ``cts-64`` started from a placement of the 64-register RTL,
``route-48`` from run place-48 of the frozen RTL (commit c3079e2). Both used
``flow/cts.tcl``, ``flow/global_route.tcl`` and ``flow/route.tcl``.

Clock tree
----------

The macros' clock pins are taken off the tree and hung back on it after the
tree is built, then the SDC is read again with the tree in place, setup and
hold are repaired at SS and FF, and the cells are legalized. In cts-64,
moving the macros' clock to within 13 ps of the register mean failed setup
at the macro address pins by 74 ps, so they are hung later.

Figures of route-48 after the tree (``flow/report_corner.tcl``, one corner a
session):

::

    TIMING cts SS setup WNS 9.8 ps TNS 0.0 ps
    TIMING cts SS hold WNS 10.2 ps TNS 0.0 ps
    TIMING cts FF hold WNS 2.6 ps TNS 0.0 ps
    CLOCK cts SS registers 5692, latency min 312.3 mean 342.9 max 401.4 ps, spread 89.0 ps
    CLOCK cts SS macros 8, latency min 398.5 max 413.7 ps
    CLOCK cts TT worst clock pin slew 30.3 ps at alloc_payload[158]_reg/CLK
    CLOCK cts SS port registers 1673, worst offset from the mean 58.5 ps at u_input_buffer.entry_valid[4]_reg

Hold repair added 6,528 buffers (66,680 cells after the tree). The port
register offset of 58.5 ps is within 5% of the period but above 30 ps.

Global route
------------

Layer adjustments of 0.45 on M2, 0.35 on M3, 0.25 on M4 and M5 and 0.15 on
M6 and M7 follow the placement congestion report (M2 and M3 at 52 and 56%,
M6 and M7 at 10 and 14%). route-48 had no overflow (M2 59%, M3 60%), and
repair on global-route parasitics left:

::

    GLOBAL before repair setup WNS -46.1 ps TNS -5954.5 ps hold WNS -10.6 ps
    GLOBAL setup WNS -5.7 ps TNS -36.8 ps hold WNS 5.0 ps

Detailed route
--------------

Both runs stopped in the first iteration:

::

    [ERROR DRT-0255] Maze Route cannot find path of net u_checkpoint_store.gen_bank\[7\].u_sram.read_data\[45\]
        in worker of routeBox ( 63840 79800 ) ( 67830 83790 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_u_checkpoint_store_gen_bank_4__u_sram_u_macro
        in worker of routeBox ( 63840 159600 ) ( 67830 163620 ).

Every failure (13 in cts-64, 12 in route-48) was on a pin of banks 4 to 7,
the unmirrored column against the notch. The macro's pins are 24 nm squares
on M4. Banks 0 to 3 had their pin edge at 17.776 to 17.800 um, which an M3
track at 17.793 crosses. Banks 4 to 7 had it at 65.036 to 65.060 um, between
the M3 tracks at 65.025 and 65.061, and no pin of either column was on an M4
track (pin centres at 141.000 um against tracks at 140.988 and 141.036). The
floorplan now snaps both columns to the track grids (commit da66cf9):
banks 4 to 7 to x = 65.008 um, and every bank 12 nm down.

======================  ========  ========
figure                  cts-64    route-48
======================  ========  ========
setup WNS after tree    -39.0     +9.8
hold WNS after tree SS  +12.9     +10.2
setup WNS at GR         -44.0     -5.7
GR overflow             0         0
DRT-0255 failures       13        12
======================  ========  ========

route-48b
---------

The third run restarted from the floorplan with the snapped macros (THREADS
8). Detailed routing then found a path for every pin, with no DRT-0255.

::

    TIMING cts SS setup WNS 6.7 ps TNS 0.0 ps
    TIMING cts SS hold WNS 20.2 ps TNS 0.0 ps
    TIMING cts FF hold WNS 6.8 ps TNS 0.0 ps
    CLOCK cts TT worst clock pin slew 29.9 ps at gen_cluster[1].u_free_list.free_vector[46]_reg/CLK
    CLOCK cts SS port registers 1673, worst offset from the mean 50.5 ps at u_input_buffer.entry_valid[11]_reg
    GLOBAL before repair setup WNS -90.9 ps TNS -71625.4 ps hold WNS -1.4 ps
    GLOBAL setup WNS -19.2 ps TNS -144.9 ps hold WNS 5.1 ps
    [INFO DRT-0199]   Number of violations = 24961.

The tree added 2,385 hold buffers (66,515 cells). Global routing had no
overflow (37% of the resources in all).

Detailed routing of route-48b was still running when this record was
written. Its first iterations:

::

    [INFO DRT-0199]   Number of violations = 24961.
    [INFO DRT-0199]   Number of violations = 6115.
    [INFO DRT-0199]   Number of violations = 5519.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0    575      0     58      0     43      0      8      0      1      0
    Metal Spacing       56    155      0    432      0     39      0      8      0      2      0
    Short                0    307      4    108      1     58      0      1      0      1      0
    eolKeepOut           0   2958      0    198      0    184      0     33      0      6      0

The first iterations took about 12 minutes each on 8 threads. After them
the count fell quickly, and from about the 20th iteration it stayed at six:

::

    [INFO DRT-0195] Start 49th optimization iteration.
    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M4
    Metal Spacing        6
    Total wire length = 544226 um.

The six M4 spacing markers were not yet located when this record was
written, and the run had not ended, so there is no routed database, final
view or GDS from it. M4 carries the macros' pins, so the markers are
probably at the macro pin edges. The next step is to read their places in
the router's DRC report and fix the cause, then rerun ``make route final``
from ``build/route/1_global.odb``.

route-48c
---------

The six markers of route-48b match the six places where two macros of a
column abut. The lowest pin of each macro (``rd_out[0]``) lies 48 nm above
its lower edge, and the macro below is one M4 obstruction over its whole
area. The router treats that obstruction as wide metal, which needs 72 nm,
so the access wire of that pin breaks the spacing rule at every abutment
and no rip-up can clear it. The floorplan now stands the macros of each
column 96 nm apart (commit 76586b6), which holds no row, and the router's
leftovers go to a scripted ECO stage (``flow/route_eco.tcl``) that reroutes
the nets at each marker.

route-48c ran that floorplan on the frozen RTL (THREADS 8):

::

    TIMING func WNS -6.7 ps TNS -47.2 ps                (placement)
    worst slack max -15.17, worst slack min 9.43         (after the tree)
    [INFO RSZ-0032] Inserted 6748 hold buffers.
    GLOBAL setup WNS -7.6 ps TNS -30.3 ps hold WNS 5.0 ps

It was stopped in the first detailed-route iteration, because the bench
had by then found an RTL fault (run full-1 below), and the fixed RTL had
to be routed instead. Its global route served to try the congestion map
and the routing ECO's clock edits before full-1 reached them.

full-1
------

The bench's new check of held values failed on the frozen RTL, so the lane
clock gate of the dispatch crossbar was fixed (commit 5e40123), and the
whole flow was run again from synthesis with ``make signoff BUILD=build/rtl2
THREADS=8``. Synthesis gave 58,677 cells.

::

    UTILIZATION 52.1% over the L (10182.8 um2 of cells, taps and macros in 19538.9 um2)
    SLVT 190 of 59194 cells (0.3%), limit 35%
    TIMING func WNS -6.4 ps TNS -82.1 ps
    Percentage drop  : 2.09 %
    [INFO RSZ-0032] Inserted 7666 hold buffers.
    TIMING cts SS setup WNS 2.4 ps TNS 0.0 ps
    TIMING cts SS hold WNS 20.2 ps TNS 0.0 ps
    TIMING cts FF hold WNS 9.5 ps TNS 0.0 ps
    CLOCK cts TT worst clock pin slew 30.5 ps at disp3_uop[20]_reg/CLK
    CLOCK cts SS port registers 1673, worst offset from the mean 67.0 ps at u_input_buffer.entry_valid[4]_reg
    GLOBAL before repair setup WNS -62.8 ps TNS -4953.8 ps hold WNS -2.4 ps
    GLOBAL setup WNS -16.3 ps TNS -19.8 ps hold WNS 5.0 ps

Global routing had no overflow (37% of the resources).

Hold repair after the tree added 7,666 buffers, 13% of the cells. Of the
endpoints that they serve, about 970 are the decode port registers of the
input buffer (``entry_uop``, D and SI) and more than 1,300 are scan inputs
elsewhere, where consecutive flops of a chain sit on branches of different
latency. This costs area and power but no timing. Stitching the chains by
clock branch as well as by place would remove most of the scan share.

Fourteen port registers (the input buffer's entry valids, its write
pointer and ``dec_stall``) were 64 to 67 ps after the register mean at SS,
over 5% of the period. They hang on two leaf buffers at the end of a long
wire from one driver, with 118 ps of slew at the leaf inputs. Moving the
leaves one level up put them at the mean but missed setup by 26 ps on the
redirect paths into the entry valids, which use the late clock. Upsizing
the driver and the two leaves to BUFx16f brings them to about 51 ps with
setup and hold unchanged (placement estimate), so the routing ECO was
written to do that. In full-1 its incremental detailed route reran the
whole block and was stopped, and the ECO ran without the edits
(``CLOCK_ECO=0``). signoff's clocks check passed on the final design
without them (``signoff.rst``).
