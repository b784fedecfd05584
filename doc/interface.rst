Interface of the integer issue queue
====================================

The block ``isq`` takes up to four renamed micro-ops per cycle from rename,
renames their flag groups, holds them in four queues of 17 entries and issues
the oldest ready micro-op of each queue to its ALU port. This document gives
what is seen at the ports and at the ring registers, cycle by cycle, for
verification and for the units around the block. Every size below is for the
built depth of 17 entries per queue (``QUEUE_DEPTH`` = 17). At another
``QUEUE_DEPTH`` the limits run from 1 to ``QUEUE_DEPTH``, reset to it, and
bound the credit count.

Conventions
-----------

Each vector port holds one field for each slot or port. Slot or port ``k`` of
a field of width ``W`` is at ``[k*W +: W]``. Dispatch slot ``k`` always goes to
queue ``k``, and queue ``k`` always issues on port ``k``. Within a dispatch or
retirement group, slot 0 is the oldest.

Cycles are counted at the rising edge of ``clk``. "In cycle t" means between
edge t and edge t+1, and a value "sampled in cycle t" is taken at edge t+1.
Outputs are driven from registers. Inputs are sampled by registers, except
``ld_``, ``fl_`` and ``rt_``, which act on the block's state at the end of the
cycle in which they are presented.

A reorder-buffer ID (``rob_id``) has 9 bits: an 8-bit index and a wrap bit
(bit 8). Micro-op ``a`` is younger than micro-op ``b`` when::

    younger(a, b) = (a[8] != b[8]) ? (a[7:0] < b[7:0]) : (a[7:0] > b[7:0])

This holds only while the ``rob_id`` values from the oldest micro-op not yet
retired to the newest one presented, gaps included, span fewer than 256, which
the core guarantees.

Flag groups are numbered 0 (carry), 1 (overflow) and 2 (sign, zero, auxiliary
and parity). A 3-bit flag field has bit ``g`` for group ``g``. A field of three
7-bit flag tags holds group ``g`` at ``[g*7 +: 7]``.

A micro-op's latency ``L`` is ``latency + 1``, from 1 to 4 cycles.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ========================================================
port             dir   width description
================ ===== ===== ========================================================
``clk``          in    1     core clock, 1.25 ns
``rst_n``        in    1     core reset, active low, asynchronous assertion
``ring_clk``     in    1     ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``   in    1     ring reset, active low, asynchronous assertion
``scan_en``      in    1     scan shift enable, 0 in functional mode
``test_mode``    in    1     test mode, 0 in functional mode
``scan_in``      in    8     scan chain inputs, chain ``k`` on bit ``k``
``scan_out``     out   8     scan chain outputs, defined only in shift mode
================ ===== ===== ========================================================

Dispatch (north edge)
~~~~~~~~~~~~~~~~~~~~~

====================== ===== ===== ====================================================
port                   dir   width per slot
====================== ===== ===== ====================================================
``disp_valid``         in    4     slot holds a micro-op
``disp_opcode``        in    64    opcode (16)
``disp_imm``           in    256   immediate (64)
``disp_src1_tag``      in    32    first integer source, physical register (8)
``disp_src2_tag``      in    32    second integer source (8)
``disp_src1_ready``    in    4     first source is ready
``disp_src2_ready``    in    4     second source is ready
``disp_dst_tag``       in    32    integer destination (8)
``disp_dst_valid``     in    4     the micro-op writes ``disp_dst_tag``
``disp_flag_read``     in    12    flag groups read (3)
``disp_flag_write``    in    12    flag groups written (3)
``disp_latency``       in    8     execution latency minus one (2)
``disp_rob_id``        in    36    reorder-buffer ID (9)
``disp_ckpt_id``       in    24    checkpoint ID (6)
``disp_ckpt_take``     in    4     the micro-op is a branch that takes a checkpoint
``disp_ready``         out   1     a group presented in this cycle is accepted
``crd_count``          out   20    credits returned in this cycle, per queue (5)
====================== ===== ===== ====================================================

Issue (south edge)
~~~~~~~~~~~~~~~~~~

======================== ===== ===== ==================================================
port                     dir   width per port
======================== ===== ===== ==================================================
``iss_valid``            out   4     a micro-op is issued on the port in this cycle
``iss_opcode``           out   64    opcode (16)
``iss_imm``              out   256   immediate (64)
``iss_src1_tag``         out   32    first integer source (8)
``iss_src2_tag``         out   32    second integer source (8)
``iss_dst_tag``          out   32    integer destination (8)
``iss_dst_valid``        out   4     the micro-op writes ``iss_dst_tag``
``iss_flag_src_tag``     out   84    physical flag register of each group as this
                                     micro-op sees it (3 x 7)
``iss_flag_src_used``    out   12    flag groups that the micro-op waited for (3)
``iss_flag_dst_tag``     out   28    flag register allocated to the micro-op (7)
``iss_flag_write``       out   12    flag groups written (3)
``iss_rob_id``           out   36    reorder-buffer ID (9)
``iss_ckpt_id``          out   24    checkpoint ID (6)
``iss_latency``          out   8     execution latency minus one (2)
======================== ===== ===== ==================================================

Load wakeup, flush and retirement (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ======================================================
port                 dir   width description
==================== ===== ===== ======================================================
``ld_valid``         in    2     load port ``j`` presents a destination tag
``ld_tag``           in    16    integer destination tag of load port ``j`` (8)
``ld_cancel``        in    2     the tag of port ``j`` in the previous cycle missed
``fl_valid``         in    1     flush
``fl_all``           in    1     full flush, every micro-op in the block
``fl_rob_id``        in    9     branch whose younger micro-ops are flushed
``fl_ckpt_id``       in    6     checkpoint of that branch
``rt_valid``         in    4     slot retires a micro-op
``rt_flag_write``    in    12    flag groups written by the retiring micro-op (3)
``rt_flag_tag``      in    28    its flag destination, as given on ``iss_flag_dst_tag`` (7)
==================== ===== ===== ======================================================

Register ring (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ======================================================
port                 dir   width description
==================== ===== ===== ======================================================
``ring_in_valid``    in    1     a packet arrives
``ring_in_write``    in    1     1 for a write, 0 for a read
``ring_in_addr``     in    8     register address
``ring_in_data``     in    16    write data, or read data of an earlier node
``ring_in_ready``    out   1     the node takes the packet on ``ring_in`` at this edge
``ring_out_valid``   out   1     a packet leaves
``ring_out_write``   out   1
``ring_out_addr``    out   8
``ring_out_data``    out   16
``ring_out_ready``   in    1     the next node takes the packet on ``ring_out``
==================== ===== ===== ======================================================

Registers
---------

The ring node owns five registers. Every other address passes through.

========= ================= ====== ============= ===========================================
address   name              bits   reset         function
========= ================= ====== ============= ===========================================
``0x40``  ``QUEUE_LIMIT0``  [4:0]  17            credits of queue 0, from 1 to 17
``0x41``  ``QUEUE_LIMIT1``  [4:0]  17            credits of queue 1
``0x42``  ``QUEUE_LIMIT2``  [4:0]  17            credits of queue 2
``0x43``  ``QUEUE_LIMIT3``  [4:0]  17            credits of queue 3
``0x44``  ``SPEC_WAKEUP``   [0]    1             load tags wake consumers speculatively
========= ================= ====== ============= ===========================================

Unused bits read as 0. A write to a ``QUEUE_LIMIT`` register whose 16-bit
data is 0 or above 17 is ignored, and the register keeps its value. A write
to ``SPEC_WAKEUP`` takes bit 0 of the data.

Dispatch
--------

A group is accepted in every cycle in which ``disp_ready`` is 1, and it holds
the micro-ops of the slots whose ``disp_valid`` is 1. ``disp_ready`` does not
depend on ``disp_valid``. The slots of a group need not be contiguous. Rename
sends a micro-op to queue ``k`` only while it holds a credit of that queue,
and spends one credit for it.

``rob_id`` values increase in program order across the valid slots of a group
and across groups. At most one micro-op of a group has ``disp_ckpt_take`` set,
and its ``disp_ckpt_id`` names a checkpoint that no micro-op in flight holds. A
checkpoint ID may be named again from the cycle in which its branch retires.

Source readiness
~~~~~~~~~~~~~~~~

Rename learns of a wakeup only from the ports of this block, so the block
catches every wakeup that rename cannot yet see. Rename must present a source
as ready (``disp_src1_ready``, ``disp_src2_ready``) exactly when one of these
holds, and as not ready otherwise:

* the source's producer is an ALU micro-op that appeared on ``iss_`` with
  ``iss_dst_valid`` set in an earlier cycle;
* the producer is a load whose tag appeared on ``ld_`` in cycle T with no
  cancel in cycle T+1, and the group is presented in cycle T+2 or later;
* the source is not used, or its value is architectural.

A source that is not ready when the group is presented becomes ready through
a wakeup inside the block, however close the wakeup was to the presentation.

The rules are judged in the cycle in which the group is accepted. A group that
waits at the port while ``disp_ready`` is 0 keeps its micro-ops, but rename
must update its ready bits in every cycle, so that at acceptance they include
every wakeup seen at the ports up to the previous cycle. The block keeps only
the last three cycles of wakeups for a new group, so a source left not ready
after a longer wait would never become ready.

Flag rename
~~~~~~~~~~~

The block maps each flag group to one of 128 physical flag registers. At reset
all three groups map to register 0 and registers 1 to 127 are free.

A micro-op whose ``disp_flag_write`` is not 0 gets one free register as its
flag destination, and the groups that it writes are mapped to that register.
Its flag sources are the groups that it reads and, when it writes some groups
but not all, the groups that it leaves unwritten::

    flag_src_used = flag_read | ((flag_write != 0) ? ~flag_write : 0)

For each group the micro-op sees the mapping left by every older micro-op,
those earlier in its own group included. ``iss_flag_src_tag`` gives that
mapping for all three groups, used or not. ``iss_flag_dst_tag`` is the
allocated register, or 0 when ``iss_flag_write`` is 0.

Free registers are handed out in the order of a circular free list. The order
in which registers come back is fixed by retirement, and the order in which
they are handed out is not otherwise specified.

A group is accepted only while the free list covers it. Let ``F`` be the number
of free registers at the start of a cycle, ``W1`` the flag writers of the group
allocated at the end of that cycle (the group accepted in the previous cycle),
and ``W0`` the flag writers of the group accepted in this cycle. A group that
a flush discards allocates nothing and counts as no writers. ``disp_ready``
is 1 in the next cycle only if ``F - W1 - W0 >= 4``. Registers that come back in
a cycle count from the next cycle on. Eight registers left free after the
allocation of the cycle (``F - W1 >= 8``) therefore always keep ``disp_ready``
up, and fewer may drop it.

Checkpoints
~~~~~~~~~~~

A micro-op with ``disp_ckpt_take`` saves the flag map, as it stands after that
micro-op, and the position of the free list after its allocation, under
``disp_ckpt_id``. A flush names the checkpoint to restore.

``disp_ready`` is 0 in these cases:

* while the core domain is in reset, and until the start-up described under
  Resets;
* in the cycle after a cycle with ``fl_valid``;
* when the free list rule above fails.

Issue
-----

Each queue offers at most one micro-op per cycle on its port. ``iss_valid``
marks it. While ``iss_valid`` of a port is 0, every other field of that port
keeps the value that it had in the previous cycle (zero from the first rising
edge of ``clk`` in a core reset).

Pipeline
~~~~~~~~

A micro-op presented in cycle ``c`` is captured at the end of ``c``, renamed in
``c+1``, written into its queue at the end of ``c+2`` and can request selection
from cycle ``c+3``. A micro-op selected in cycle ``S`` appears on its issue
port in cycle ``S+3``. A micro-op whose sources are all ready and that meets
no contention therefore appears on ``iss_`` in cycle ``c+6``.

Wakeup
~~~~~~

A micro-op of latency ``L`` selected in cycle ``S`` broadcasts its integer
destination (when ``dst_valid``) and its flag destination (when ``flag_write``
is not 0) in cycle ``S+L-1``. A broadcast in cycle ``b`` makes every matching
source ready at the end of ``b``, so a dependant can be selected in ``b+1``. A
single-cycle micro-op and its dependant thus issue in consecutive cycles.

A load tag in cycle ``T`` makes matching integer sources ready as follows:

* with ``SPEC_WAKEUP`` on at the core in cycle ``T``: ready at the end of ``T``,
  speculatively for one cycle;
* with it off: ready at the end of ``T+1``, and only when ``ld_cancel`` of that
  port is 0 in ``T+1``.

``ld_cancel[j]`` in ``T+1`` clears, at the end of ``T+1``, every ready bit that
the tag of port ``j`` in ``T`` set speculatively, whatever the mode in ``T+1``.
A new load tag in ``T+1`` that matches the same source sets it again.
``ld_cancel[j]`` is 0 when ``ld_valid[j]`` was 0 in the previous cycle. A
load's tag appears again only after a cancel of it.

A source is ready at the start of cycle ``t`` when it was presented ready, or
when a wakeup of its tag took place at the end of a cycle from ``c-3`` to
``t-1`` and was not cleared. For a load tag only tags of cycle ``c-1`` and
later count, since rename covers older ones. For a flag source, the wakeup is
the broadcast of the flag register that the micro-op sees for that group, at
any time after its allocation, and a flag register whose writer has retired or
has broadcast is ready.

The broadcast of a micro-op that a flush in ``F`` removes is no wakeup for a
group presented after ``F``. Every micro-op younger than ``fl_rob_id`` counts
as removed here, one that appears on ``iss_`` in ``F`` included. Rename may give the removed micro-op's destination
to a new producer from ``F+1`` on, and a consumer of the new producer must not
take the old broadcast for its own.

Select
~~~~~~

Each port has one broadcast slot per cycle. In cycle ``t`` a micro-op of queue
``q`` requests when it is in the queue and all its used sources are ready. Its
slot is the cycle ``t+L-1``, and the slot is taken when a micro-op of the same
queue selected in an earlier cycle, and neither cancelled nor flushed,
broadcasts in that cycle. A slot held by a micro-op that a flush in ``F``
removes still counts as taken for selection in ``F``, and is free from ``F+1``
on. A micro-op that writes neither an integer nor a flag register broadcasts
nothing and takes no slot, but it still needs its own slot free to be selected.

* When the oldest requesting micro-op has its slot taken, no micro-op of
  latency 2 or more is selected in ``t``.
* Otherwise, or among micro-ops of latency 1 after the rule above, the oldest
  requesting micro-op whose slot is free is selected.

"Oldest" is the order in which the micro-ops were presented to the queue. The
first rule bounds the wait of the oldest micro-op held back by its slot to three
cycles.

Cancel and select
~~~~~~~~~~~~~~~~~

A micro-op selected in ``T+1`` is cancelled when a load cancel in ``T+1``
leaves one of its sources not ready, that is, when ``ld_cancel[j]`` is 1 for a
port ``j`` whose tag in ``T`` made the source ready speculatively and no wakeup
before ``T+1`` holds it. A new tag in ``T+1`` sets the bit again but does not
keep the selection, since that tag's data comes later. It stays in its queue,
loses that ready bit, does not broadcast, frees its broadcast slot and never
appears on ``iss_`` from that selection. It returns no credit. No dependant of
a cancelled micro-op wakes from it.

Flush
-----

``fl_valid`` in cycle ``F`` removes every micro-op younger than ``fl_rob_id``
from the queues, from the issue pipeline and from the broadcast slots, and it
discards every micro-op presented in cycles ``F-2`` to ``F`` (the group
accepted in ``F`` included). With ``fl_all`` every micro-op in the block is
removed. The flag map and the free list position are restored from checkpoint
``fl_ckpt_id``, or with ``fl_all`` from the architectural map and the retired
position, at the end of ``F+1``.

A micro-op on ``iss_`` in cycle ``F`` is not recalled, and no micro-op that the
flush removes appears on ``iss_`` from cycle ``F+1`` on. A removed micro-op
selected before ``F`` may still broadcast in ``F``, but never after.

The branch named by ``fl_rob_id`` has appeared on ``iss_`` in ``F`` or before.
Flushes may come in consecutive cycles, each naming an older branch than the
last, and the last one's restore wins. After a flush in ``F``, load port tags of
loads that the flush removed do not appear from ``F+1`` on.

Retirement
----------

``rt_valid[k]`` retires the ``k``-th oldest of the micro-ops retiring in this
cycle, and the valid slots are contiguous from slot 0. After a full flush in
``F``, ``rt_valid`` is 0 in ``F+1``, since no micro-op older than the flush is
left to retire. Micro-ops retire in program order, after they have appeared on ``iss_``
and no earlier than ``L`` cycles after that cycle. A retiring micro-op that
writes flags gives its groups and its flag register, and the architectural map
moves those groups to it. A register that the architectural map replaced returns
to the free list when no group of the architectural map still holds it, so a
group of four retirements can return up to six registers.

Credits
-------

The block counts, for each queue, the credits outstanding: those held by
rename, those of micro-ops in the dispatch pipeline, and those of micro-ops in
the queue. In every cycle the count is lowered by the micro-ops that leave, and
the block then returns ``max(0, QUEUE_LIMITq - outstanding)`` credits, which
raises the count by as much. The count never exceeds 17, so at most 17
micro-ops of a queue are in the dispatch pipeline and the queue together, and a
return is at most 17, which fits the 5-bit field. ``crd_count`` in cycle
``t+1`` holds the credits returned for the count made in cycle ``t``.

A micro-op leaves in these cycles:

* when selected in cycle ``S`` and not cancelled nor flushed in ``S``: counted
  in ``S``, returned on ``crd_count`` in ``S+1``;
* when removed or discarded by a flush in ``F``: counted in ``F+1``, returned
  in ``F+2``. The flush compare leaves no time to count them in ``F`` itself.

A lowered limit returns no credit until the count has fallen below it. A raised
limit returns the difference in the cycle after it takes effect.

A core reset sets each count to the default limit of 17, as held by rename,
and rename's own credit counters reset to the same value. No credit is returned
at start-up, so none can be lost while rename is still in reset.

Requests that meet
------------------

============================================ ==========================================================
case                                         outcome
============================================ ==========================================================
flush and retirement in one cycle            retirement is older and is applied first; a full flush
                                             then restores the map that includes it
flush and a checkpoint write                 the micro-op that writes the checkpoint is discarded, and
                                             the flush reads the checkpoint memory
flush and a load cancel in one cycle         both act; the cancel applies to the micro-ops that remain
flush and a load tag in one cycle            the tag wakes the micro-ops that remain
cancel and select of the same micro-op       the selection is cancelled, as above
dispatch in the flush cycle                  the group is accepted and discarded, and its credits
                                             come back in ``F+2``
two flushes in consecutive cycles            both remove micro-ops, the second restore wins
limit change and credits                     the new limit applies to the count from the cycle in
                                             which it takes effect
``SPEC_WAKEUP`` change and load tags         each tag keeps the mode in force in its own cycle
two load ports with the same tag             each acts alone; a cancel of one leaves the other's
                                             wakeup
ring write and ring reset                    the register returns to its default and the default is
                                             sent to the core as a new transfer
ring write during a transfer to the core     the transfer in progress completes, and the new value
                                             follows as a second transfer
ring packet during a ring reset              not taken, since ``ring_in_ready`` is 0; the sender holds
                                             it until the first edge after the reset at which
                                             ``ring_in_ready`` is 1
============================================ ==========================================================

Ring
----

A packet passes from one node to the next at a rising edge of ``ring_clk`` at
which its valid and the receiver's ready are both 1 (``ring_in_valid`` and
``ring_in_ready`` on the way in, ``ring_out_valid`` and ``ring_out_ready`` on the
way out). The sender holds the packet, unchanged, until that edge.

The node holds up to two packets and passes them on in the order taken. A
packet taken at an edge is on ``ring_out`` after that edge when the node holds
no older packet, so a packet takes one ring cycle while the next node is ready.
A packet on ``ring_out`` stays there until the next node takes it.
``ring_in_ready`` is driven from registers and does not depend on
``ring_in_valid`` or ``ring_out_ready`` of the same cycle. It is 0 while the
node holds two packets and while the ring domain is in reset, and 1 otherwise.

A write to an owned address takes effect at the edge at which the node takes
the packet. A read of an owned address leaves with ``ring_out_data`` set to the
register's value at that edge. Every other packet leaves unchanged. While
``ring_out_valid`` is 0, the other ``ring_out`` fields are 0.

The core works on its own copy of the five registers. After each change on the
ring side, the new values reach the core through a request and acknowledge
handshake, within eight ``ring_clk`` periods, and all five together. A transfer
carries the values at its start, so changes made while a transfer is under way
reach the core together in the next one. A limit or mode change takes effect at
the core from the cycle in which the copy arrives.

Resets
------

The two domains reset alone. Each reset is asserted asynchronously and released
through two-flop synchronizers of its domain. ``test_mode`` bypasses the
synchronizers. The edges below are counted for a release that meets the
recovery time of the synchronizers' first flops. A release within that window
can be taken at the next edge instead, which moves the edges by one. At power-up both resets must be asserted together across at
least four rising edges of ``ring_clk``, so that the handshake between the
domains starts idle.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The queues, the dispatch and issue pipelines, the broadcast slots, the flag
rename and the credit counts are emptied. ``disp_ready``, ``crd_count`` and
``iss_valid`` are 0 from the assertion of the reset, so no group is accepted,
no credit returned and no micro-op issued once it is asserted. The core copy of
the ring registers returns to the defaults.

Count the first rising edge of ``clk`` at which ``rst_n`` is 1 as edge 1. After
edge 4, ``disp_ready`` is 1 and a group can be accepted. ``crd_count`` stays 0
until a micro-op leaves or a limit rises, since rename starts with the default
credits (section Credits). The core domain also asks the ring node for a fresh
copy of its registers, which arrives as a limit and mode change. With the ring
domain out of reset, the fresh copy is in force at the core within eight
``ring_clk`` periods of edge 1.

``ld_valid``, ``fl_valid`` and ``rt_valid`` are 0 until a micro-op has been
dispatched after the reset.

Ring reset (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring registers return to their defaults and packets held in the node are
dropped. ``ring_in_ready`` is 0 from the assertion of the reset, and
``ring_out_valid`` from the first rising edge of ``ring_clk`` in the reset,
until the reset ends. Count the first rising edge of ``ring_clk`` at which
``ring_rst_n`` is 1 as edge 1. After edge 2, ``ring_in_ready`` is 1, so the
first packet is taken at edge 3. A packet presented earlier waits at the port.
The defaults are sent to the core as a new transfer, and they are in force at
the core within eight ``ring_clk`` periods of edge 2. A transfer under way when
the reset is asserted, or started at the first rising edge of ``ring_clk`` in
the reset, completes with the value that it carries. The core keeps running on
its copy until the new one arrives.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
Eight chains shift from ``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the
registers of the ring domain and no others. Clock gates pass the clock while
``scan_en`` is 1.
