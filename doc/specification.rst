Damask-REN specification
========================

Damask-REN (``rename_stage``) is the rename and cluster-steering stage of the
server core. It takes up to six micro-ops a cycle from decode, renames their
registers onto four clusters of physical registers, steers each micro-op to a
cluster and dispatches it on that cluster's port. Groups that hold a branch
are checkpointed into eight single-port ``fakeram7_128x64`` macros, and a
redirect from the branch unit restores the map and the free lists from them.
The block is one flat level on ASAP7 at 800 MHz, with about 50,000 placed
cells. Ports, formats and the cycle-level behaviour at the ports are given in
``interface.rst``, the checkpoint words in ``memory_map.rst``.

Terms
-----

- A *group* is what decode offers in one cycle: up to six micro-ops, valid
  slots contiguous from slot 0, slot 0 the oldest.
- A *tag* is ``{cluster[1:0], index[5:0]}``. Index 0 of every cluster is the
  zero register. It is never allocated or freed. Indices from 1 to
  ``PREGS_PER_CLUSTER - 1`` can be allocated.
- *Occupancy* of a cluster is 32 less the credits held for it.
- The *sequence* is a 7-bit count whose low six bits are the next checkpoint
  ID.

Pipeline
--------

One group is renamed in every cycle.

=========  =====  ==========================================================
stage      cycle  work
=========  =====  ==========================================================
capture    0      The decode group is registered into a two-entry input
                  buffer. ``dec_stall`` comes from a flop.
map read   1      Both map banks are read for their three slots (two sources
                  and the old destination). Every source and old destination
                  is compared on architectural numbers with the destinations
                  of older slots and of the group in the allocate stage. The
                  map writes of the step allocated in the cycle before (two
                  groups ahead) are still pending in the dispatch stage, and
                  the read ports see them through a bypass. The result is,
                  per operand, a map tag, an older slot of the group, or a
                  slot of the group ahead.
allocate   2      Steering picks each slot's cluster, tags are taken from the
                  free-tag queues, and the free lists, credits and
                  configuration are updated for the next group. The new
                  tags, destination numbers and map write masks are
                  registered. A checkpoint step registers the free vectors
                  with their queued tags and the configuration.
dispatch   3      The crossbar packs each cluster's micro-ops into its three
                  lanes in age order. The map banks take the registered
                  writes. The checkpoint words are formed from the map
                  merged with the step's writes up to the branch and from the
                  registered free vectors less the tags taken up to the
                  branch, and written to the SRAMs.
port       4      Dispatch output flops drive the ports.
=========  =====  ==========================================================

A group accepted at the end of cycle 0 is on its dispatch ports in cycle 4,
so the decode-to-dispatch latency is 4 cycles against the bound of 5 when
nothing waits. The spare cycle is used only by a group that is split in the
allocate stage (see below).

A group that can't allocate waits in the allocate stage. The group behind it
waits in the input buffer and reads the map again in every cycle, so it
always sees the map as left by the last allocation and the override from the
group ahead.

Operand resolution
~~~~~~~~~~~~~~~~~~

Register 0 is never renamed. A source of register 0 gets tag
``{own cluster, 0}``, where the own cluster is the one the micro-op is
dispatched to. A destination of 0 means no destination, and its old
destination tag is dispatched as 0.

For every other source and for the old destination, the producer is the
youngest older slot of the same group with that destination, else the
youngest slot of the group ahead (the last group allocated) with that
destination, else the map. The old destination goes through the same
override, so that two writes of one register in a group, or in adjacent
groups, free each tag exactly once.

Steering
~~~~~~~~

Steering runs in two passes over the slots being allocated in the cycle.

Pass one gives each slot a preferred cluster. The slot follows source 1 when
source 1 is not register 0, else source 2. It prefers the cluster of that
source's producer, where a producer in the same group passes on its own
pass-one preference (resolved through the group by a prefix network). A slot
whose sources are both register 0 has no preference, and neither has a slot
that follows an older slot with no preference.

A cluster is *eligible* when it is enabled and its occupancy is not above the
rebalancing threshold. Its *room* is the least of 3 lanes, its credits and
the number of tags in its free-tag queue. Every slot takes one unit of room,
with or without a destination.

- A slot *keeps* its preference when the cluster is eligible and fewer than
  room older slots of the cycle share that preference.
- Slots that don't keep their preference (or have none) move. In age order
  they fill the remaining room of the enabled clusters, taken in order of
  increasing occupancy with ties to the lower cluster number. Room left after
  all keeping slots is the remaining room, so a younger keeping slot is
  served before an older moving one.
- A moved slot's consumers in the same group are not steered again, and read
  their source across clusters.
- If the slots of the cycle don't all fit, none is allocated and the group
  waits whole.

Occupancy, enables and the threshold are taken as they stand at the start of
the cycle. The group's own allocations don't change the order of the
clusters.

Split groups
~~~~~~~~~~~~

When exactly one cluster is enabled and a group has more than three valid
slots, the group is allocated in two steps, the oldest three slots first
and the rest in a later cycle. Each step follows the rules above on its own
slots. The group behind waits until the second step. The checkpoint is taken
in the step that holds the branch. Each step's micro-ops go out on the port
in their own cycle, so the younger slots of a split group reach the port in
cycle 5. Without the split, such a group would never fit, because a single
cluster has three lanes.

Free lists
~~~~~~~~~~

Each cluster keeps a free vector of 64 bits and a queue of up to three free
tags picked in advance. In every cycle the queue gives steering its tags in
order, oldest entry to the oldest slot with a destination in that cluster.
At the end of the cycle the unused entries move to the front and the queue is
refilled with the lowest-index free tags of the vector, which are cleared
from the vector. Frees from retire enter the vector at the end of the cycle
in which they are applied (one cycle after the port), so a tag freed at the
port in cycle t can be allocated from cycle t+3 at the earliest.

At reset architectural register r (1 to 31) maps to cluster r mod 4, index
1 + r div 4. Every other index from 1 to ``PREGS_PER_CLUSTER - 1`` is free,
and the queues are empty.

Credits and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster has a credit counter that resets to 32. Allocation takes one
credit for each micro-op sent to the cluster. Credits returned at the port in
cycle t are added at the end of cycle t+1, so allocation in cycle t+2 can use
them. Micro-ops that a redirect clears inside the block give their credits
back (see the restore).

The configuration registers are the cluster enables (reset ``1111``) and the
6-bit rebalancing threshold (reset 24). A write takes effect for steering
from the next group on. The occupancy counters can be read. Formats are in
``interface.rst``.

Checkpoints
-----------

A group with a branch takes the checkpoint whose ID is the low six bits of
the sequence, and the sequence advances. Only the oldest branch of a group
takes a checkpoint. A younger branch in the same group is renamed as a plain
micro-op, and the branch unit must not redirect to it.

The checkpoint is the state just after the branch's slot:

- the map after the writes of the branch's slot and all older slots of the
  group;
- the enables and threshold after the configuration writes of older slots of
  the group (a write in a younger slot is excluded, although steering sees
  any write only from the next group on);
- for each cluster, the free vector together with the queued tags, less the
  tags taken by slots up to and including the branch.

The allocate stage registers the free vectors with their queued tags and
the configuration part. The dispatch stage forms the 512-bit word from them,
from the map and from the group's own registered writes and tags, and writes
it to the eight macros. The ID is announced
on ``br_ckpt_valid`` and ``br_ckpt_id`` in the cycle in which the branch
micro-op is on its dispatch port. IDs are announced in program order.

Each ID is *taken* from the allocate stage until it is released or ended,
and *live* from its announcement until it is released or ended. The branch
unit releases an ID when its branch resolves correctly, in any order, and
the ID is no longer taken from the next cycle. A branch group waits in the
allocate stage while the ID that the sequence names is still taken. IDs are
therefore reused in circular order, only after every older checkpoint has
been released or ended, and every taken ID lies within the 64 sequence
values below the sequence.

Free stamps
~~~~~~~~~~~

Tags freed after a checkpoint was taken must be free after its restore, even
if a younger micro-op has taken them since. The snapshot alone would leak
them. Each tag therefore has a 7-bit stamp with a valid bit.

- A free applied in cycle t stamps the tag with the sequence value at the
  end of t. In the cycle in which a group takes checkpoint k, that is k+1,
  because the snapshot of k doesn't contain the tag.
- Reset clears every valid bit.
- When the sequence advances to n, stamps equal to n - 64 (mod 128) are
  cleared, so an old stamp never reads as new after the 7-bit wrap.
- A restore to k matches every valid stamp s with 0 < (s - k) mod 128 <=
  (q - k) mod 128, where q is the sequence before the restore and k is the
  7-bit value at which the redirected ID was taken, the one of the 64
  values below q whose low six bits are the ID. Matched tags are freed and
  their stamps set to k, because the sequence restarts at k.

Restore
~~~~~~~

A redirect names a checkpoint ID. It is obeyed only if that ID is live in its
own cycle, taking account of a redirect or release of the cycle before. A
redirect that isn't obeyed has no effect at all. An obeyed redirect ends its
own ID and every younger taken ID, and the next checkpoint takes the
redirected ID again. Let R be the cycle of an obeyed redirect at the port.

=====  ==================================================================
cycle  work
=====  ==================================================================
R      The raw redirect addresses the eight macros for a read and drops any
       checkpoint write of the cycle. It clears the valid bits being loaded
       into the dispatch output flops and into ``br_ckpt_valid``, empties
       the input buffer and sets ``dec_stall`` for R+1. The sequence is set
       to the value at which the redirected ID was taken, the one of the 64
       values below the sequence whose low six bits are the ID. The ended
       IDs (the redirected one and every ID taken after it, including one
       taken in R) are no longer taken.
R+1    Read data is loaded into both map banks, the configuration registers
       and the free vectors, ORed with the current free vectors and queues,
       the stamp matches and the frees applied in R+1. The queues are
       emptied. All groups in the block are flushed, and the credits of
       every micro-op cleared in R or flushed in R+1 go back to the
       counters. Decode is stalled.
R+2    The free-tag queues refill. The first new group can be accepted.
R+3    That group reads the restored map.
R+4    That group is allocated.
=====  ==================================================================

The restore figure, the cycles from R to the allocation of the first new
group, is 4 against the bound of 4. It can't be shorter under the valid and
stall rules, because decode is stalled in R+1 and a group accepted in R+2
reads the map in R+3. A group that decode offers in R or R+1 belongs to the
wrong path and is never renamed.

A redirect in R+1 to an older live ID restarts the restore from that cycle.
Frees applied in R are in the current vectors that R+1 ORs in, and frees
applied in R+1 are ORed in directly with stamp k.

Clocks, reset and test
----------------------

There is one clock, ``clk``, and no clock-domain crossing. In functional mode
it runs at 800 MHz (``core_clk``, 1.25 ns). In scan shift it runs at 100 MHz
(``shift_clk``, 10 ns).

``rst_n`` is synchronous and active low. It is registered once, and that copy
resets the internal state one cycle later. The flops that face the ports
(``dec_stall``, the input buffer valids, the dispatch valids and
``br_ckpt_valid``) take the raw ``rst_n``. The reset window at the ports and
the minimum reset length are given in ``interface.rst``. The SRAMs need no
reset, because no entry is read before it is written.

Clock gates are ``ICG`` kit cells behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. They sit on the map banks, the stamps, the
checkpoint register, the input buffer, the allocate-stage register and the
dispatch output flops. The map banks and the stamps are enabled from their
registered pending updates, and the checkpoint register by a checkpoint step
in the allocate stage. Each checkpoint macro has a gate of its own in
``checkpoint_sram``, an ``ICGx8DC`` behind the ``macro_clock_gate`` wrapper,
enabled by ``br_redirect_valid`` or a checkpoint write in the cycle (the
flow may swap it, or the clock buffer above it, to the SLVT twin to bring
the macro's clock nearer the register mean). That
enable is wider than the chip enable, which also needs the redirect's ID to
be live, so the 64-way live select stays off the gates' enable. A macro
whose chip enable is low neither reads nor writes and holds ``rd_out``, so
it behaves the same with its clock running or stopped, and the restore in
R+1 reads the word of the read in R as before. The stamps take the frees and restore matches of a
cycle one cycle later, and a restore match reads through that pending
update. Full
scan uses SDFH flops in eight chains of equal length (711 or 712 flops
each at 48 registers per cluster), stitched by placement and stitched again
after the clock tree, latest-clocked flops first, so that each flop shifts
into one clocked no later than itself. The ports ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``
stand in the RTL.

Sizes
-----

The size table is the plan's estimate. The first synthesis counts the
cells, and ``PREGS_PER_CLUSTER`` is then set within 48 to 64 to come nearest
50,000 cells. It is 48, because 64 gave 64,100 cells and 48 gave 58,584
(``runs/synth_size.rst``).

Planned size, corrected from the estimate: 58,669 synthesized cells with
``PREGS_PER_CLUSTER`` at 48, the lower end of the accepted range (run full-1,
RTL 5e40123, as counted by signoff's size check). The limits' ``cells``
ceiling of 100,000 sits at twice the estimate of about 50,000, because
synthesis settings alone move the count by about half; no check fails against
it.

=========================  ==========================  =====  ============
unit                       module                      flops  cells (est.)
=========================  ==========================  =====  ============
input buffer               ``input_buffer``              590         1,500
map banks (2 x 31 x 8)     ``map_bank``                  500         6,000
dependence and override    ``dependence_check``                      2,500
steering and occupancy     ``steering``                              3,000
free lists and queues      ``free_list``                 340         8,000
free stamps (252 x 8)      ``free_stamp``              2,020        10,000
checkpoint control         ``checkpoint_store``          600         4,000
crossbar and output flops  ``dispatch_crossbar``         780         3,500
pipeline registers         ``rename_stage``              770         2,000
credits and configuration  ``credit_counter``,           100         1,500
                           ``config_regs``
repair and tree buffers                                              7,000
=========================  ==========================  =====  ============

Timing budgets
~~~~~~~~~~~~~~

The period is 1,250 ps and the setup uncertainty 35 ps, so 1,215 ps remain
for a register-to-register path at SS with 5% OCV.

- Allocate loop. Steering (pass one through the prefix network, keep and
  move), the queue read, the tag muxes and the free-list, queue and credit
  update must fit in one cycle, because the next group needs the result.
  The map and the checkpoint word are written a cycle later from registers,
  so the wide fan-out of the new tags is off the loop. The free
  vector's prefix select runs in parallel with steering. Occupancy order is
  computed from the counters at the start of the cycle.
- Restore read. Address from the raw redirect after 560 ps of input delay,
  the liveness check and the address mux, leaving about 550 ps for 50 ps of
  macro setup. In R+1 the read data (218 ps at the typical view, 240 ps with
  the 10% derate) is ORed into the free vectors and map flops.
- Ports. Inputs arrive 500 ps (decode) or 560 ps (others) after the clock
  and go straight into flops. Outputs leave flops and must arrive 680 ps
  before the next edge, so about 500 ps are left for the clock-to-output and
  the wire to the edge.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Logic and flops are LVT. Setup repair may swap cells on critical paths to
SLVT, up to the 35% ceiling of the limits. After routing, the ECO stage
swaps cells at fixed footprint only: LVT to SLVT for setup, and SLVT to LVT
or LVT to RVT for hold, so that no wire moves. Hold repair before routing
may use the kit's HB delay cells.

Floorplan
---------

Utilization is taken over the L: standard cells, taps and macros over the
core less the notch. The outline was sized from the frozen netlist (commit
c3079e2, 58,745 cells with 5,692 scan flops), whose logic of about
6,700 um2 and the 2,890 um2 of macros give 52% over the L. It is fixed at
RTL freeze and never grows.

===================  ============================================
bounding box         163.512 x 163.620 um, 26,754 um2
die                  the bounding box less the notch, 20,065 um2
core                 161.352 x 161.460 um, 1.08 um inside the die,
                     less the notch
notch                from (81.756, 81.810) to the core's northeast
                     corner (162.432, 162.540), 80.676 x 80.730 um
L                    the core less the notch, 19,539 um2
===================  ============================================

The die, the core and the rows are the L (``floorplan_shape L``), and
``initialize_floorplan`` covers the notch with its own placement blockage and
obstructions. Routing blockages on M1 to M9 start at the notch's edges too.
The rows east of the notch end one row below its lower edge, so that no rail
or cell lies over that edge. ``floorplan_shape rectangle`` draws the bounding
box instead, with the notch held out by a hard placement blockage and the
same routing blockages.

- Map macros 0 to 3 stand in a column on the west edge from the north edge
  down, mirrored (MY) so that their M4 pins face east toward the map banks.
- Free-vector macros 4 to 7 stand in a column against the notch's west inner
  edge from the north edge down, in R0, with their pins facing west.
- The input buffer and the map banks lie between the columns, under the
  decode pins. Dependence, steering and allocation sit at the inner corner of
  the L, the free lists and stamps in the southeast below the notch next to
  the retire pins, and the crossbar along the south edge.
- Macros in a column stand 96 nm apart, which holds no row. The lowest pin
  of a macro is 48 nm above its edge, and the macro below counts as wide M4
  metal, which needs 72 nm of spacing.

The power grid has rails on M1 and M2, straps on M5 and M6 that also reach
the macros' M4 pins, and a mesh on M8 and M9. Signals route on M2 to M7.

The block is fed from microbumps above it, modelled as 16 um pads at a
43.2 um pitch, VDD and VSS alternating in a checkerboard that starts at the
core's southwest corner and goes as far as a whole pad fits, with none over
the notch. Each pad feeds the M9 straps of its own net under it at points
every 2 um. These points are the sources of the static IR analysis, and
each macro is taken at 1.5 mW.
