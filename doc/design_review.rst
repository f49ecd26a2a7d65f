Design review
=============

The plan was reviewed before design work by reviewers with no part in it,
who had only the requirements and the plan and worked concrete cases through
it. A second reading of the plan added cases C1 to C4. The plan for release
1.2, which gates the checkpoint macros' clocks, was reviewed the same way and
added F12 to F16. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench cases are runs of ``tb/rename_stage_tb.sv``
(``+test=review`` unless another run is named), and each prints its label as
it starts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Old destinations skipped the in-group and previous-group override. Two
       slots of one group writing r5 both read the same old tag, which is
       then freed twice and the first slot's new tag leaks. The same happens
       across adjacent groups.
     - serious
     - Old destinations go through the same override as sources.
     - Case F1: repeated writes of one register within a group and across
       adjacent groups, with retire; the scoreboard fails on a double free or
       a leak.
   * - F2
     - Stamps went stale across a restore and at power-up, so a tag freed,
       restored, reallocated and restored again to a reused ID was freed
       while still mapped.
     - serious
     - A restore writes k into every matched stamp, reset clears the stamps,
       and stamps equal to n - 64 are cleared as the sequence reaches n.
     - Case F2: free, redirect, reallocate, same ID taken again, redirect
       again; reset from a random state followed by a redirect.
   * - F3
     - Credits of micro-ops dropped inside the block on a redirect were never
       returned, so after a few redirects every counter read 0 and rename
       stopped.
     - serious
     - Micro-ops cleared in R and flushed in R+1 give their credits back.
     - Case F3: hundreds of redirects, then every occupancy counter read by
       a configuration packet is 0.
   * - F4
     - Retire frees around a restore were lost, because the restore load
       overwrote the vector after the stamp comparison.
     - serious
     - The restore ORs in the current vectors and queues, and frees applied
       in R+1 enter with stamp k.
     - Case F4: frees in every cycle from R to R+2; after draining, every
       tag outside the map is free.
   * - F5
     - A redirect to an ended or never-taken ID was obeyed, restoring a dead
       word and leaving IDs stuck.
     - serious
     - A redirect whose ID is not live in its own cycle is ignored entirely.
     - Case F5 and run ``limits``: redirects to ended, released and never
       taken IDs, also just after reset.
   * - F6
     - Splitting a group at a second branch broke the latency bound and
       halved the throughput of groups with two branches.
     - serious
     - No split at branches. Only the oldest branch of a group takes a
       checkpoint.
     - Case F6; the latency figure over every run (at most 5) and the
       workload's throughput figure (at least 6.0).
   * - F7
     - The restore met its bound with no margin, so any stage added before
       allocate would break it.
     - moderate
     - The raw redirect addresses the macros in its own cycle, and the spare
       latency cycle is used only after allocate. C2 below sets the count to
       4, which is the bound.
     - Run ``restore``: the restore figure for all 64 checkpoints.
   * - F8
     - Configuration writes on a wrong path stayed in force after a restore.
     - moderate
     - The enables and threshold are stored in the checkpoint's spare bits.
     - Case C4, which covers both slot orders.
   * - F9
     - A checkpoint could be announced after its own redirect.
     - moderate
     - The raw redirect also clears ``br_ckpt_valid``.
     - Case F9: a redirect while a branch group is in each stage.
   * - F10
     - The reset reached the ports two cycles late, so the ports were live
       in the first cycles of reset and a transfer just after reset was
       dropped.
     - moderate
     - Port-facing flops take the raw reset as well as the registered one,
       and the interface gives the window and the minimum length.
     - Run ``reset``: mid-traffic, minimum length, random start state, an
       access in the first cycle allowed after reset.
   * - F11
     - The stamps and the flop count were under-budgeted.
     - moderate
     - The size table was rebased to about 5,700 flops.
     - The first synthesis's cell count, recorded in ``runs/``, which sets
       ``PREGS_PER_CLUSTER`` and the outline.
   * - C1
     - With one cluster enabled, a group of four or more could never fit in
       three lanes and waited forever, holding back the packet that would
       enable another cluster.
     - serious
     - Such a group is allocated in two steps, oldest three slots first,
       with the checkpoint in the step that holds the branch.
     - Case C1 and run ``config``: enables ``0001`` and ``0000`` with groups
       of four to six.
   * - C2
     - A wrong-path group held by decode across the stall of R+1 could be
       renamed as the first new group, and the restore table could not be
       met as written.
     - serious
     - The group taken in R is discarded, ``dec_stall`` is 1 in R+1, decode
       offers only new-path groups from R+2, and the restore count is 4.
     - Case C2 and run ``restore``.
   * - C3
     - A tag freed in the cycle that takes checkpoint k had stamp k, was not
       in the snapshot, and leaked after a redirect to k.
     - serious
     - A free applied in that cycle is stamped k+1.
     - Case C3: the tag is reallocated before the redirect and is free
       again after it.
   * - C4
     - A configuration write older than the branch in the same group was
       lost by the restore.
     - moderate
     - The checkpoint holds the configuration including writes of older
       slots of the group and excluding younger ones.
     - Case C4, both slot orders, threshold and enables.
   * - F12
     - With ``scan_en`` held at 1, OpenSTA passes no edge through a clock
       gate, so every gated register and macro is unclocked in shift timing
       and its scan hops and inputs are untimed.
     - serious
     - The ``shift`` constraints hold the scan flops' SE pins at 1 and leave
       ``scan_en`` and the gates' SE pins free, so the gates pass the clock.
       The flow's shift check sets nothing aside.
     - ``make ci-flow``: the shift check passes, the same check fails with
       the case on the port (``tests/cases/shift_port_case.sdc``), and a
       stitched database whose first macro gate has lost its clock fails the
       ``func`` check (``tests/cases/break_macro_clock.tcl``).
   * - F13
     - An ``ICGx2`` in place of the ``BUFx12`` that drove each macro pin is
       about 40 ps slower at SS and 15 ps at FF, which moves the macro clock
       late. Setup is lost on the restore read, and the macro inputs lose
       hold at FF.
     - serious
     - The macro gate is an ``ICGx8DC`` in a wrapper of its own. The flow
       hangs it by query as a sink of a free-running leaf net near the pin,
       chosen by measured arrival, gives a late macro's gate its SLVT twin
       after the tree and the clock cells above it after routing, and prints
       each macro's clock arrival against the register mean at every
       corner.
     - The arrival table after the tree and at the final stage; hold buffers
       on macro-pin paths at most 1,061; setup of the restore read and the
       macro inputs in the release run.
   * - F14
     - The power estimate assumed 40% branch groups. The workload run has
       50% and no redirect, so the gates are open about half the cycles.
     - moderate
     - The saving is taken as about 8.6 mW and the target as at most 43 mW.
     - Signoff's power on the workload in the release run, with the macros'
       share before and after.
   * - F15
     - Earliest clock-to-output arcs could not be built as planned, because
       ``write_timing_model`` writes the latest figure only and the views
       check rejects a second arc on a pin.
     - moderate
     - A separate early view for each corner and mode, from the earliest
       arrival at each output in flat timing. The flat comparison and the
       views check cover them.
     - ``make handoff``: the views check on the early views, a broken copy
       with one early arc 10 ps late failing, and the parent trial loading
       both views.
   * - F16
     - The plan gave two restore figures, 3 cycles with a spare and 4
       against 4.
     - moderate
     - The restore table and figure are 4 with no spare cycle, as the
       specification already gives them.
     - Run ``restore``: the restore figure for all 64 checkpoints (bench
       unchanged).
