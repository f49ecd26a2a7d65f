Checkpoint memory map
=====================

The checkpoint store holds 64 checkpoints of 512 bits in eight single-port
``fakeram7_128x64`` macros behind the ``checkpoint_sram`` wrapper. Every
macro holds 64 bits of every checkpoint, so a restore reads all eight in one
cycle and a checkpoint write writes all eight in one cycle.

Address and words
-----------------

The checkpoint ID drives address bits [5:0] of every macro: the raw
``br_redirect_ckpt`` for a restore read and the registered ID for a
checkpoint write. Address bit 6 is tied low (a ``TIELOx1`` cell at each
macro in the final netlist), so words 64 to 127 are never written or read.
Half of each macro is unused, which costs area but no time, because the
macro's read and setup times don't depend on the depth used.

=======  ========  ===========================================================
macro    instance  word contents
=======  ========  ===========================================================
0        bank 0    map of registers 0 to 7, 8 bits each; the register 0 field
                   holds the rebalancing threshold
1        bank 1    map of registers 8 to 15
2        bank 2    map of registers 16 to 23
3        bank 3    map of registers 24 to 31
4        bank 4    free vector of cluster 0; bit 0 holds the enable of
                   cluster 0
5        bank 5    free vector of cluster 1; bit 0 holds its enable
6        bank 6    free vector of cluster 2; bit 0 holds its enable
7        bank 7    free vector of cluster 3; bit 0 holds its enable
=======  ========  ===========================================================

In the final netlist the instance of bank m is
``u_checkpoint_store.gen_bank[m].u_sram.u_macro``, one flat name with the
hierarchy joined by dots. Map banks 0 to 3 stand in a column on the west
edge and free-vector banks 4 to 7 against the notch, each column from the
north edge down in bank order.

Map words
---------

In banks 0 to 3, register r (8m to 8m+7) takes bits [8(r - 8m) + 7 : 8(r -
8m)] of bank m, and the field is the register's tag ``{cluster, index}`` as
it stands just after the branch's slot. Register 0 is never renamed, so its
field in bank 0 carries the threshold in bits [5:0] and 0 in bits [7:6].

Free-vector words
-----------------

In banks 4 to 7, bit i of bank 4 + c is 1 when index i of cluster c is free
at the checkpoint, counting the tags queued for allocation as free and the
tags taken by the branch's slot and older slots of its group as not free.
Index 0 is the zero register and is never free, so bit 0 carries the
cluster's enable. Bits from ``PREGS_PER_CLUSTER`` to 63 are 0.

Access rules
------------

- A write happens in the dispatch stage of a group that took a checkpoint,
  with all eight macros enabled for write at the same address.
- A read happens in the cycle of an obeyed redirect (R), addressed by the raw
  ``br_redirect_ckpt``. The data is used in R+1.
- The two never share a cycle. A live redirect drops the write of its cycle,
  because the writing group is younger than the branch and is flushed.
- No word is read before it is written, because only a live ID can be
  redirected to, and an ID is live only after its write. The macros need no
  reset or initialization.

Checked against
---------------

This map was read against ``rtl/checkpoint_store.sv``,
``rtl/checkpoint_sram.sv``, ``rtl/free_list.sv`` and ``rtl/rename_stage.sv``
at commit 57c5cd7 (the RTL of 5e40123), and against the final netlist of run
full-1 for the instance names and the tied address bit. The testbench
(``tb/rename_stage_tb.sv``) sees the words only through restores at the
ports. Its nine runs passed in ``signoff run signoff/rename_stage.toml
--only bench`` on that commit, with all 64 checkpoints restored and compared
with the reference model.

The release run rel-1 confirmed it on the released design: its signoff
bench check passed with all 64 checkpoints restored
(``bench_restored_checkpoints`` = 64), and in its final netlist the eight
instances bear the names above and the top bit of each macro's
``addr_in`` is driven by a ``TIELOx1_ASAP7_75t_L`` cell.
