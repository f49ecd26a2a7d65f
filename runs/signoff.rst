Whole signoff run of full-1
===========================

Run full-1 is the first to reach a verdict of the whole signoff run. It
ran ``make signoff THREADS=8 BUILD=build/rtl2 RECORD=1 CLOCK_ECO=0`` on the
RTL of commit 5e40123, from an empty build folder through synthesis,
floorplan, placement, the clock tree, global and detailed routing, the
routing ECO, the final views and GDS. The stages were stamped by the
content of their inputs, so the flow commits that landed while it ran
(up to 0a1e82e) reran only the stages they touched.

Detailed routing
----------------

With the macros 96 nm apart, detailed routing ended clean:

::

    Number of violations = 25059. 6061. 5663. 290. 20. 2. 2. 0.
    ROUTE 0 violations after detailed routing

It took 1 h 48 min on 8 threads (22 GB peak). The first attempt of the
routing ECO upsized three clock buffers of the late port-register branch,
and its incremental detailed route reran the whole block, still at 163
markers after 40 minutes. It was stopped, and the ECO ran with
``CLOCK_ECO=0``, which leaves the edits out. The ECO then found no marker,
filled the rows and found no antenna fault (ASAP7 has no antenna rules).
Its marker repair has therefore not yet met a real marker; it was tried
only on a made-up report. ``CLOCK_ECO`` now defaults to 0, so a plain
``make signoff`` repeats full-1's ECO.
Its closing line then read "no port register beyond 55.0 ps" although it
listed 14 such registers above it; the line now names what was skipped.

Verdict
-------

::

    SIGNOFF FAIL rename_stage (not signed off): 26 passed; failed: structure, slack;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail constant_output: 12 constant outputs not listed under [[allow]] ...
    fail setup/func/SS: -0.015286 ns, gen_map_bank[0].u_map_bank.u_map_merge.write_register[16]_reg/QN
        to alloc_preference[16]_reg/D; 9 of 11980 endpoints miss, by 0.06887 ns in all
    fail hold/func/FF: -0.000107 ns, br_release_valid to u_checkpoint_store.release_valid_reg/D
    fail hold/shift/FF: -0.000107 ns, the same path

The twelve constant outputs are bit 63 of each dispatch lane, which the
micro-op format fixes at 0. They are now listed under ``[[allow]]``, and
``signoff --only structure`` passes on full-1's netlist (commit b4a3c74).
The setup and hold misses stand in ``signoff/pending``. No post-route
timing repair has run: the setup miss is the one left at global route
(-16.3 ps), and the hold miss is one input whose 10 ps margin on placement
parasitics was not enough on extracted ones.

=====================  ===================================  ===========
check                  figure                               result
=====================  ===================================  ===========
drc                    0 markers beyond a stock block's     pass
lvs                    metal traced to every pin            pass
routing                0 router markers, no open or short   pass
clocks                 port registers, slew, skew           pass
ir                     2.18% (15.3 mV) on the workload      pass
power                  50.4 mW (30.3 mW in the macros)      pass
equiv, rtl, gatesim    final netlist against synth, RTL     pass
bench, coverage        nine runs, 90% bars                  pass
mutants                two equivalent survivors             pass
slack                  setup -15.3 ps SS, hold -0.1 ps FF   fail
structure              bit 63 of each lane                  fail, fixed
=====================  ===================================  ===========

The whole run took 16 minutes beside the flow's final reports.

The project's own scripts
-------------------------

- Scan shift: every chain shifts its pattern on the placed and the final
  netlist, and the bench fails when one scan input is tied low.
- SLVT share: 1.4% of 67,714 cells.
- Utilization over the L: 52.1% after placement and 55.9% in the final
  database (cells, taps and macros, without fill).
- Withdrawn shape: absent from the synthesized and final netlists, the
  DEF and the GDS.
- In run full-1 the four-state run and the floorplan check failed on the
  final views for faults of the scripts (no model for tap and fill cells,
  and a dbWire method that this OpenROAD lacks). Both were fixed in commit
  24298df and pass on full-1's final netlist and DEF, but not yet inside a
  ``make signoff``.
