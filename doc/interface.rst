Damask-REN interface
====================

This note gives what is seen at the ports of ``rename_stage``, cycle by
cycle, fully enough to verify the block from. A cycle is one period of
``clk``, and a port value "in cycle t" is the value sampled at the rising
edge that ends cycle t. Outputs change only just after a rising edge.

Ports
-----

=====================  ===  =====  ==========================================
port                   dir  width  use
=====================  ===  =====  ==========================================
``clk``                in   1      clock
``rst_n``              in   1      synchronous reset, active low
``dec_valid``          in   6      slot valids, contiguous from slot 0
``dec_uop``            in   288    six 48-bit micro-ops, slot s at [48s+47:48s]
``dec_stall``          out  1      the block takes no group in this cycle
``br_redirect_valid``  in   1      redirect to a checkpoint
``br_redirect_ckpt``   in   6      its ID
``br_release_valid``   in   1      release of a checkpoint
``br_release_ckpt``    in   6      its ID
``br_ckpt_valid``      out  1      a checkpoint ID is announced
``br_ckpt_id``         out  6      the announced ID
``ret_free_valid``     in   6      free valids, any pattern
``ret_free_tag``       in   48     six tags, free k at [8k+7:8k]
``dispC_valid``        out  3      lane valids of cluster C (0 to 3),
                                   contiguous from lane 0
``dispC_uop``          out  192    three 64-bit micro-ops, lane l at
                                   [64l+63:64l]
``dispC_credit``       in   2      credits returned by cluster C, 0 to 3
``scan_en``            in   1      scan shift enable, 0 in functional mode
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
=====================  ===  =====  ==========================================

Micro-op formats
----------------

Decode micro-op, 48 bits:

=======  ==================================================
bits     field
=======  ==================================================
[4:0]    source 1
[9:5]    source 2
[14:10]  destination (0 for none)
[15]     branch
[16]     configuration packet
[47:17]  payload
=======  ==================================================

Dispatch micro-op, 64 bits:

=======  ===========================================================
bits     field
=======  ===========================================================
[5:0]    destination index in this cluster (0 for none)
[13:6]   source 1 tag
[21:14]  source 2 tag
[29:22]  old destination tag (0 when the destination is 0)
[30]     branch
[31]     configuration packet
[62:32]  payload, the decode payload, except for a configuration read
[63]     0
=======  ===========================================================

Decode
------

Decode offers a group with ``dec_valid`` (valid slots contiguous from slot
0, at most one branch intended per group). A micro-op never has both the
branch and the configuration bit set. The block takes the group in
every cycle in which some ``dec_valid`` bit is 1 and ``dec_stall`` is 0. A
group offered while ``dec_stall`` is 1 is not taken, and decode must offer
it again, unchanged, until it is taken or a redirect withdraws it.
``dec_valid`` of ``000000`` is an empty cycle. ``dec_stall`` is a flop, and
the two-entry input buffer takes the group that is on the port in the cycle
in which the stall rises. ``dec_stall`` is 1 in cycle t+1 exactly when both
buffer entries hold a group at the end of cycle t, in R+1 of an obeyed
redirect, and from E+1 to F+1 of a reset.

A group taken in cycle t is on its dispatch ports in cycle t+4 when nothing
waits, and at most in t+5 when it is split (one enabled cluster and more
than three slots). It waits longer only for credits, free tags, a full
checkpoint ring or a group ahead that waits, and the second step of a split
group counts as a wait for the group behind it.

Decode sees the redirect in cycle R as the block does. A group offered in R
or R+1 is on the wrong path. The block discards the group taken in R, and
``dec_stall`` is 1 in R+1. From R+2 on, decode offers only new-path groups.

Dispatch and credits
--------------------

A lane whose valid is 0 keeps the micro-op it last carried, and
``br_ckpt_id`` keeps the last announced ID while ``br_ckpt_valid`` is 0. Both
are undefined until first loaded after power-up, and ``br_ckpt_id`` also from
E+1 of a reset until the next announcement.

In every cycle each cluster port carries the micro-ops steered to it from one
group (or from one step of a split group), packed into lanes from lane 0 in
age order. The micro-ops of one group appear on all ports in the same cycle,
and groups leave in program order. Credits are not part of the handshake: a
cluster takes every micro-op that is valid on its port.

A cluster returns 0 to 3 credits a cycle on ``dispC_credit`` as its
scheduler entries drain. It never returns more credits than micro-ops it
holds, and it returns a credit for each micro-op that it squashes after a
redirect. Credits returned in cycle t can be used by allocation in cycle
t+2. The counters never exceed 32.

Retire
------

Retire frees up to six tags a cycle, in any pattern of
``ret_free_valid``. Each tag must be allocated at the time (freed only by
the retirement of the micro-op that overwrote it). A free of index 0 is
ignored. A tag freed in cycle t can be allocated again from cycle t+3 on.

Branch unit
-----------

``br_ckpt_valid`` is 1 for one cycle with ``br_ckpt_id`` in the cycle in
which the branch that took that checkpoint is on its dispatch port. From
that cycle on, the ID is live.

``br_release_valid`` releases a live ID (its branch resolved correctly).
A release of an ID that isn't live is ignored.

``br_redirect_valid`` redirects to a live ID (its branch was mispredicted).
The branch unit never redirects in the announcement cycle itself, because
the branch's own group is still on the ports then. In the cycle of the
redirect, R:

- ``dispC_valid`` and ``br_ckpt_valid`` of cycle R+1 are 0. The micro-ops on
  the ports in cycle R are younger than the branch, and the clusters squash
  them and return their credits.
- The redirected ID and every younger ID are ended. The next branch group
  takes the redirected ID.
- The first new group can be taken in R+2 and is allocated in R+4 at the
  earliest. Its micro-ops are on the ports in R+6, renamed on the map as it
  stood just after the branch.

A redirect to an ID that isn't live in its own cycle is ignored entirely.
Liveness counts a redirect or release of the cycle before.

Configuration packets
---------------------

A micro-op with bit 16 set is a configuration packet. It is renamed and
dispatched like any micro-op, and its payload selects the access.

=========  ======================================================
bits       field
=========  ======================================================
[17]       1 for a write, 0 for a read
[19:18]    register: 0 enables, 1 threshold, 2 occupancy
[47:20]    write data, or 0; bits above the register's width are
           ignored
=========  ======================================================

=========  =====  =====  ===================================================
register   bits   reset  use
=========  =====  =====  ===================================================
enables    4      1111   cluster c is enabled when bit c is 1; a write of
                         ``0000`` writes ``0001``
threshold  6      24     a cluster whose occupancy is above it gets no
                         slot by preference
occupancy  4 x 6  0      read only, cluster c at [6c+5:6c]
=========  =====  =====  ===================================================

A write takes effect for steering from the next group on (after the last
step of a split group). When several slots of one group write one register,
the youngest write stays. A write to occupancy or to register 3 changes
nothing. A read returns the register in the payload of the dispatched
packet: dispatch bits [62:35] carry the value in their low bits,
zero-extended, in place of decode bits [47:20]. Every read gives the
registers as they stood at the start of the cycle in which the packet was
allocated, which is the state steering used, so a read never sees a write of
its own group. A read of register 3 returns 0.

The enables and the threshold are part of the checkpoint, including writes
in older slots of the branch's group and excluding younger ones.

Requests that meet
------------------

===================================  =========================================
case                                 outcome
===================================  =========================================
retire frees and allocation in one   Independent. A freed tag is not
cycle                                allocatable before t+3, so it is never
                                     taken in the cycle of its free.
redirect with a release of the same  The redirect is obeyed. The release is
or a younger ID                      ignored, because the redirect ends that
                                     ID. A release of an older ID in the same
                                     cycle is applied.
two redirects in consecutive cycles  The second is obeyed only if its ID is
                                     older than the first's and still live.
                                     It restarts the restore.
redirect with retire frees in each   Every free is kept. Frees applied in R
restore cycle                        are in the vectors that R+1 ORs in,
                                     frees applied in R+1 are ORed into the
                                     restored vectors, and later frees are
                                     ordinary.
configuration write and steering in  Steering of the same group uses the old
one group                            value. The checkpoint of a branch in the
                                     group includes the write only if the
                                     write is older than the branch.
credits returned in the cycle they   Counted from t+2. Allocation in t uses
are used                             the counter at the start of t.
checkpoint write against restore     The restore read wins and the write is
read                                 dropped, because the writing group is
                                     younger than the branch.
second branch in a group             Renamed and dispatched as written, with
                                     no checkpoint and no announcement.
redirect to an ID that is not live   Ignored entirely.
release of an ID that is not live    Ignored.
===================================  =========================================

Reset
-----

The block has one reset, ``rst_n``, for its one clock. It is registered once
inside the block. The flops that face the ports (``dec_stall``, the input
buffer valids, the dispatch valids and ``br_ckpt_valid``) are reset while
either ``rst_n`` or its registered copy is 0. The rest of the control state
is reset by the registered copy, one cycle later. The lanes' micro-ops are
not reset and keep their values through a reset. ``br_ckpt_id`` is not reset
and is undefined from E+1 until the next announcement.

Let E be the first cycle with ``rst_n`` at 0, and F the first cycle after it
with ``rst_n`` at 1.

- Inputs of every cycle from E to F are ignored. A group offered in those
  cycles is not taken.
- ``dec_stall`` is 1 and every ``dispC_valid`` bit and ``br_ckpt_valid`` are
  0 from cycle E+1 to cycle F+1.
- The internal state has its reset values from cycle E+2 (or F+1, if that is
  later): the map and free vectors as given in the specification, every
  credit counter at 32, no ID taken, the sequence at 0, every stamp invalid,
  empty queues, enables ``1111`` and threshold 24.
- The first group can be taken in cycle F+2. Every other input is taken
  from cycle F+1.

No port takes a transfer while the logic behind it is in reset. The minimum
reset length is one cycle (E = F - 1): one rising edge that samples
``rst_n`` at 0 with setup and hold met. That edge quiets the ports, and the
registered copy resets every internal flop at the next edge. The block has
one clock domain, so there is no transfer between clocks to protect.

``rst_n`` must be asserted together with the resets of decode, the branch
unit, the clusters and retire. Groups, micro-ops, credits, frees and
checkpoint IDs outstanding at E are lost, so a reset of the block alone is
not allowed.
