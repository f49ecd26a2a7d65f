Runs
====

One row for each run that decided something. Timing is setup at SS with 5%
OCV and 35 ps uncertainty. Hold is with ideal clocks before the tree, at
global route where marked, and signoff's worst at SS or FF for full-1. Area is
standard cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-64
     - after 483c713, uncommitted
     - synthesis
     -
     -
     -
     -
     -
     - 10,141
     - ``synth_size.rst``
   * - synth-48
     - 483c713
     - synthesis
     -
     -
     -
     -
     -
     - 9,491
     - ``synth_size.rst``
   * - place-64
     - 1d0b84e to 483c713
     - detailed placement
     - -24.8
     - -580.1
     - 10.6
     - 0
     - not run
     - not recorded
     - ``place.rst``
   * - place-48
     - c3079e2
     - detailed placement
     - -6.1
     - -65.7
     - 17.1
     - 0
     - not run
     - 10,213
     - ``place.rst``
   * - cts-64
     - 483c713 era
     - detailed route, stopped (DRT-0255)
     - -44.0 (GR)
     - -2849 (GR)
     - 2.9 (GR)
     - 0
     - not reached
     - not recorded
     - ``route.rst``
   * - route-48
     - c3079e2
     - detailed route, stopped (DRT-0255)
     - -5.7 (GR)
     - -36.8 (GR)
     - 5.0 (GR)
     - 0
     - not reached
     - not recorded
     - ``route.rst``
   * - route-48b
     - c3079e2
     - detailed route, 49 iterations
     - -19.2 (GR)
     - -144.9 (GR)
     - 5.1 (GR)
     - 0
     - 6 (M4 spacing), not cleared
     - not recorded
     - ``route.rst``
   * - route-48c
     - c3079e2, macros 96 nm apart
     - detailed route, stopped in the first iteration
     - -7.6 (GR)
     - -30.3 (GR)
     - 5.0 (GR)
     - 0
     - not reached
     - not recorded
     - ``route.rst``
   * - full-1
     - 5e40123
     - whole signoff run (FAIL: setup, hold)
     - -15.3
     - -68.9
     - -0.1 (FF)
     - 0
     - 0
     - 10,928
     - ``route.rst``, ``signoff.rst``
   * - corr-1
     - 5e40123 (full-1's final database)
     - timing study: placement and global-route estimates against extraction
     - -11.0 (placement est.), -16.3 (GR est.), -15.3 (extracted)
     -
     -
     -
     -
     -
     - ``closure.rst``
   * - cts-2a, cts-2b
     - 5e40123 (full-1's placement)
     - clock tree with scan restitch, late input registers hung higher, delay cells for hold
     - +8.9 (2b, after the tree)
     - 0.0
     - +4.9; 7,004 (2a) and 2,086 (2b) hold buffers
     -
     -
     -
     - ``closure.rst``
   * - eco-1 to eco-6
     - 5e40123 (full-1's routed database)
     - routing ECO on extracted parasitics
     - +3.6 (eco-6)
     - 0.0
     - +2.7 (FF, eco-6)
     -
     - 0 (eco-6)
     -
     - ``closure.rst``
   * - ltrial-rect
     - 5e40123
     - global route, rectangle die (reference for ltrial-L)
     - -16.3 (GR)
     - -19.8 (GR)
     - 5.0 (GR)
     - 0
     - not reached
     - 10,928
     - ``ltrial.rst``
   * - ltrial-L
     - 5e40123
     - global route, L die
     - -1.7 (GR)
     - -3.2 (GR)
     - 5.1 (GR)
     - 0
     - not reached
     - 10,926
     - ``ltrial.rst``
   * - full-2
     - 5e40123
     - whole signoff run: SIGNOFF PASS
     - +15.5
     - 0.0
     - +4.8 (FF)
     - 0
     - 0
     - 10,635
     - ``closure.rst``
   * - rel-1
     - 5e40123
     - release run from a fresh clone: SIGNOFF PASS, release bars pass
     - +15.5
     - 0.0
     - +4.8 (FF)
     - 0
     - 0
     - 10,635
     - ``release.rst``
   * - rel-2
     - 5e40123
     - whole signoff run on the L-shaped die: SIGNOFF FAIL on one hold endpoint
     - +10.3
     - 0.0
     - -0.4 (FF)
     - 0
     - 0
     - 10,647
     - ``rel2.rst``
   * - rel-3
     - 5e40123
     - release run of release 1.1 from a fresh clone, L-shaped die: SIGNOFF PASS, release bars pass
     - +8.5
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 10,648
     - ``rel3.rst``
   * - rel-4
     - 40b57cd
     - release run of release 1.2 (gated checkpoint macros), resumed once at global route; signoff PASS in a ``--record`` run, release bars in a run of their own
     - +4.0
     - 0.0
     - +7.6 (FF)
     - 0
     - 0
     - 10,727
     - ``rel4.rst``
   * - rel-5
     - 40b57cd
     - release run of release 1.2 on the flow of 697e89a (constraints read on each stage's parasitics, macro gates hung by measured arrival, macro clock swaps and slew splits in the ECO), five starts; the third failed signoff on slew, the fifth passed in a ``--record`` run and under the release bars
     - +4.6
     - 0.0
     - +8.6 (FF)
     - 0
     - 0
     - 10,714
     - ``rel5.rst``
   * - rel-6
     - 40b57cd
     - release run of release 1.2 from a fresh clone, with the ``shift`` constraints holding the scan flops' SE pins in place of ``scan_en``; layout stages equal to rel-5's; signoff PASS in a ``--record`` run and under the release bars; every scan hop and untied macro input has a shift hold path
     - +4.6
     - 0.0
     - +8.6 (FF)
     - 0
     - 0
     - 10,714
     - ``rel6.rst``
