Closure after full-1
====================

Run full-1 (RTL 5e40123) routed clean and failed signoff on setup (-15.3 ps at
SS) and hold (-0.1 ps at FF). The studies below were run on full-1's
databases in ``build/rtl2``, each in an OpenROAD session of its own, and the
fixes that they justified went into run full-2 together. Paths through the
SRAMs rest on a typical-only model, so their figures are estimates.

Parasitic correlation (corr-1)
------------------------------

Full-1's final database was timed at SS three ways: placement estimate
(``estimate_parasitics -placement``, the flow's wire RC with the clock at M5),
global-route estimate (``estimate_parasitics -global_routing``) and the
extracted SPEF. The 200 worst endpoints by the SPEF were compared path by
path (same startpoint and endpoint):

::

    estimate - extracted      median    min     max    (ps, over 199 paths)
    placement  slack           -14.4   -26.0   108.8
    placement  launch clock     24.2    15.2    24.2
    placement  capture clock    15.2     8.9    18.6
    placement  data path         5.2  -115.8    14.7
    global     slack           -27.5   -45.3    78.4
    global     launch clock     38.9    30.0    38.9
    global     capture clock    28.8    18.3    31.9
    global     data path        19.3   -85.9    46.5

Two causes:

- The clock estimate is late by 15 to 24 ps (placement) and 30 to 39 ps
  (global route), and more on the deeper register tree than on the gated
  trees, so launch is overestimated 7 to 9 ps more than capture.
- Most data paths are estimated 5 ps slower than extracted, but the paths
  from the map merge registers into ``alloc_preference`` are estimated up to
  116 ps faster. On them, x1 cells drive nets whose extracted capacitance is
  0.20 to 0.29 fF per um of half-perimeter, against 0.173 fF/um of the
  estimate (net ``_027488_``: 71.6 um, 20.6 fF extracted). Their far-end
  slew then slows the next gate too (AND3x1: 70 ps estimated, 120 ps
  extracted).

A uniform correction does not bring the two together. Scaling the signal wire
RC moved the median far more than the tail (``set_wire_rc -signal``, same
paths):

::

    signal x1.0 clock x1.0   median -14.4  p90  65.6  max 108.8
    signal x1.3 clock x1.0   median -53.5  p90 -27.8  max -11.3
    signal x1.6 clock x1.0   median -100.5 p90 -90.7  max -66.3
    signal x1.3 clock x0.8   median -48.8  p90 -26.5  max  -8.5

So the estimate was left as it is, and the last picoseconds are repaired on
extracted parasitics after routing (below). The target of 10 ps between the
tree and the routed figure is not met in general: it depends on how many
long nets a path has.

Hold buffers by cause (cts-2a, cts-2b)
--------------------------------------

Hold buffers were traced to the pin they finally serve
(``scripts/hold_causes.tcl``: through further hold buffers, then up to five
levels of logic) on full-1's tree (``1_cts.odb``) and on two trial trees
built from full-1's placement with ``flow/cts.tcl`` changed:

::

    cause                                   full-1   cts-2a   cts-2b
    scan input                               2,823    1,287      458
    scan input through logic                    16        7        3
    macro pin                                  742      936      175
    macro pin through logic                  1,409    1,541      975
    decode port register (entry_uop)           316      316        0
    decode port register through logic        753      753      288
    register D                                  75       85        9
    register D through logic                   478      578      162
    other                                    1,054    1,501       16
    total                                    7,666    7,004    2,086

- cts-2a stitches the scan chains again after the tree: flops are binned by
  clock arrival in 5 ps steps, latest bin first, and walked nearest-neighbour
  within a bin, keeping eight chains of 711 or 712 flops. No shift pair then
  captures more than 4.8 ps after it launches (99.2 ps before). It also hangs
  the 14 input port registers more than 20 ps after the mean one branch
  higher; they now sit between -5.4 and +17.2 ps of the mean at SS. Hanging
  all 790 input port registers with setup to spare put 49 buffers on one net
  and cost 167 ps of setup before repair, so only the late ones are moved.
- cts-2b adds the kit's delay cells (HB1xp67 to HB4xp67, LVT) for hold repair
  only, and repairs hold after the tree with 5 ps of margin instead of 10,
  since hold is repaired again after routing.

The macro pins keep about 1,150 buffers: their hold time is 50 ps and their
clock is 7 to 50 ps after the register mean, which setup into them needs.

Repair after routing (eco-1 to eco-6)
-------------------------------------

The ECO stage (``flow/route_eco.tcl``) was run on full-1's routed database
(``1_route.odb``) with extracted parasitics read for SS and FF:

::

    ECO routed setup SS -15.3 ps TNS -68.9 ps, hold SS 3.1 ps, hold FF -4.7 ps
    ECO 5 cells swapped to another threshold voltage
    ECO after Vt swaps setup SS 3.7 ps TNS 0.0 ps, hold SS 3.1 ps, hold FF -4.7 ps

- eco-1: ``repair_timing -sequence vt_swap`` closed setup with five LVT to
  SLVT swaps at fixed footprint. Hold repair by buffers then edited 19 cells
  and 38 nets, whose wires were taken up for an incremental route. The
  router's first pass ran over the whole block and showed 1,071,628 markers
  at 30% of it (26 GB after 14 minutes), so the run was stopped.
- eco-2: the cause was found in a one-cell trial. Closing the global router's
  incremental mode (``global_route -end_incremental``) after a master swap
  takes up the detailed wires of every net on the swapped pins; leaving the
  mode open keeps them. Swaps in eco-1 had so left nets unrouted, besides the
  38 nets of the edits.
- eco-3: hold is now repaired without wires too: buffers and delay cells on
  short paths become their LVT or RVT twins (the LEF views differ only in the
  threshold implant layers), where the setup slack through the cell is at
  least 18 ps. The GDS streams the RVT cells, and RVT fillers fill beside
  them.

- eco-4: ``repair_timing -sequence vt_swap`` itself took up the wires of the
  18 nets on its five swapped cells (68,523 nets in the second extraction
  against 68,541 in the first), through its own parasitic updates. Setup is
  now swapped by master as hold is: on each failing path, the slowest LVT cell
  with an SLVT twin. A swap also drops the parasitics of the nets on the
  cell's pins, which read as -1,018 ps of setup until the extracted file was
  read again, so it is read again after each round of swaps.
- eco-5: hold swaps reach logic cells too, with the kit's RVT logic libraries
  of the same release as its LVT ones; the four-state run and the scan shift
  read them as well.
- eco-6: registers on port paths are brought within 50 ps of the register
  mean at SS (signoff's window is 5% of the period, 62.5 ps, at every
  corner) by swapping the lowest LVT buffer above a late register to SLVT.

eco-6 on full-1's routed block:

::

    ECO routed setup SS -15.3 ps TNS -68.9 ps, hold SS 3.1 ps, hold FF -4.7 ps
    ECO clock round 1: mean 355.3 ps, 31 port registers over 50.0 ps
    ECO clock round 2: mean 355.2 ps, 15 port registers over 50.0 ps
    ECO clock round 3: mean 355.1 ps, 0 port registers over 50.0 ps
    ECO 5 clock buffers swapped to SLVT for port registers
    ECO 5 cells swapped to SLVT for setup
    ECO 57 cells swapped to a slower twin for hold
    ECO repaired setup SS 3.6 ps TNS 0.0 ps, hold SS 15.6 ps, hold FF 2.7 ps
    ROUTE 0 violations after repair

Hold at FF stays under the 5 ps margin where no cell on the path has a
slower twin left within its setup slack. Sizing and buffering after routing
stay out of the flow; what the swaps leave is listed as a miss.

Run full-2
----------

``make signoff BUILD=build/full2 THREADS=8 RECORD=1`` from an empty build
folder at commit 7324be8 (RTL 5e40123), with the tree changes of cts-2b, a
hold margin of 8 ps at global route, and the routing ECO. It was resumed at
the ECO three times as that stage's script changed (README). Stages before
the ECO ran once.

::

    place      WNS -6.4 ps, 52.1% over the L, SLVT 0.3%, IR estimate 2.09%
    tree       setup +2.4 ps SS, hold +17.7 ps SS and +4.9 ps FF, 2,086 hold buffers
    global     before repair -77.5 ps, after -2.5 ps, hold +8.0 ps, 26 hold buffers, 0 overflow
    detailed   24,447 -> 5,709 -> 4,897 -> 274 -> 11 -> 0 markers in 1 h 51 min
    ECO        routed -11.3 ps SS, hold +5.9 ps SS and +0.3 ps FF;
               97 port registers over 50 ps of the mean at SS, 20 clock buffers to SLVT;
               after the swaps +13.9 ps SS, hold +11.2 ps SS and +4.2 ps FF (flow extraction)
    final      62,637 cells, 54.4% over the L

The global route's figure of 26 hold buffers is its log line (RSZ-0032),
which undercounts: the final database, equal to rel-1's, holds 2,599 hold
buffers by ``scripts/hold_causes.tcl``, 513 more than the tree's 2,086
(``release.rst``).

The first whole signoff run on it (ECO swaps made in the extracting session)
passed slack at every corner in both modes, but failed routing, DRC and LVS
with thousands of M2 and M3 min-area, corner-spacing and V1 enclosure
markers that detailed routing did not have, and eight M2 shapes of the
database missing from the GDS. Extraction rewrites the routed wires in the
database and drops the router's patches; the flow's final stage had always
written the database before extracting. The swaps are now applied to the
routed database in a session that does not extract. The same run failed
the slew limit (320 ps) on ten pins at SS, the worst a scan input fed over a
long restitched net (364 ps); drivers over 90% of the limit now take their
faster twin.

With the swaps applied in a session of their own (30 swaps: 20 clock
buffers, 8 slew drivers, 2 hold), the whole signoff run on commit 581fb29
ends in SIGNOFF PASS:

::

    setup  func  SS +15.5 ps  TT +180.9 ps  FF +258.8 ps
    hold   func  SS +17.6 ps  TT +8.5 ps    FF +4.8 ps   (shift the same)
    drc 0 (40,480 stock-class markers not judged), lvs, routing, electrical,
    clocks (port skew 58.6 ps), ir 2.17% (15.2 mV), power 50.0 mW
    SIGNOFF PASS rename_stage: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The flow's own final report (one SPEF for all corners, ``scan_en`` free)
reads -0.8 ps of setup at SS where signoff reads +15.5 ps.
