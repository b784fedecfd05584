Specification of the Rosenheim-ISQ integer issue queue
======================================================

The design
----------

Rosenheim-ISQ is the integer issue queue of one core of an x86-64 server
processor, built on ASAP7 for a core clock of 800 MHz. Every cycle it accepts
up to four renamed micro-ops from rename, renames their three flag groups,
holds them in four queues of 17 entries and issues the oldest ready micro-op of
each queue to its ALU port. Entries wake on the destination tags of issued
micro-ops and on the tags of two load ports, the latter speculatively with a
cancel one cycle later. A register ring node sets a credit limit for each queue
and can turn speculative wakeup off.

The block is one flat level, ``isq``, with 17 SRAM macros: 16 payload register
files and one checkpoint memory. The queues are not hardened as partitions.
The wakeup loop spans all four queues in one cycle, and a partition boundary
would place two port budgets inside that cycle.

Three mechanisms follow the out-of-order processor of "200-MHz Superscalar
RISC Microprocessor": the free list and the branch stack with checkpointed
free-list pointers (section II.A), tentative issue on an assumed load hit
(section IV.A) and the two-level select over groups of four entries
(section IV.B).

Ports, registers and the cycle behaviour seen at them are given in the
interface specification, which this document does not repeat.

Floorplan
---------

Data flows from north to south. Rename feeds the north edge, the strip under
it holds the shared rename state, and below the strip one column per queue
runs down to the issue ports on the south edge. The dispatch and issue buses
therefore run straight down their column, and only the broadcast bus
crosses the whole width.

Outline
~~~~~~~

The outline follows from the area of cells and macros at the starting
utilization of 48% and the aspect ratio of 1.6:1. Utilization is standard-cell
and macro area over core area, measured on the netlist that enters
floorplanning. The figures below are estimates made before synthesis. The
outline is fixed from the measured netlist at RTL freeze.

=========================== ================== ==========================================
item                        area               basis
=========================== ================== ==========================================
standard cells              about 8,000 µm²    46,000 to 50,000 cells (estimate)
payload macros              1,634 µm²          16 x 6.08 µm x 16.8 µm
checkpoint macro            62 µm²             5.51 µm x 11.2 µm
cells and macros            about 9,700 µm²
core at 48%                 about 20,200 µm²   9,700 / 0.48
core at 1.6:1               about 180 x 112 µm width = sqrt(1.6 x area)
=========================== ================== ==========================================

The core is rounded to whole rows (0.27 µm) and sites (0.054 µm), about 415
rows.

The outline was fixed at RTL freeze from the synthesized netlist at
``QUEUE_DEPTH`` = 17, which holds 7,239.8 µm² of standard cells and 1,696.0 µm²
of macros (by their LEF outlines):

=========================== ==========================================
item                        frozen value
=========================== ==========================================
core                        172.800 x 108.000 µm (400 rows, 3,200 sites),
                            1.6:1
core area                   18,662.4 µm²
core corners                (2.160, 2.160) and (174.960, 110.160) µm
margin                      2.160 µm on every side
die                         177.120 x 112.320 µm, 1.577:1
die corners                 (0, 0) and (177.120, 112.320) µm
utilization at the start    47.88%
=========================== ==========================================

The 1.6:1 ratio of the requirement applies to the core, not to the die. The
core is the rectangle that holds the standard-cell rows and the macros, and
the starting utilization is defined on its area, so both targets fix the same
rectangle. The die adds the margin on every side. The margin is a whole number
of rows (8) and sites (40), so the row and site grid of the core continues from
the die origin.

The margin holds no rows, cells or power grid. The signal pins sit on the die
edge inside it, and the router uses it to bring each pin to the core. The
block's power grid stops at the core edge, and the grid of the processor core
joins it on M9 from above (see Power grid and IR drop), so the margin carries
no power ring. Core integration places the block by its die, with the origin at
(0, 0) and the size given above.

Regions
~~~~~~~

The four columns hold Q0 to Q3 from west to east, each a quarter of the core
(43.2 µm) wide. From north to south the block contains:

=================== ================== ========================================================
region              height             contents
=================== ================== ========================================================
dispatch strip      about 18 µm        D0 registers, flag rename, free list, checkpoint head
                                       table, checkpoint SRAM at the east end
dispatch band       per column         D1 and D2 registers of the queue
entry band          per column         entries, wakeup compare, age matrix and select
upper row band      per column         taps, hold buffers of the SRAM inputs
SRAM row            16.8 µm            four payload SRAMs of the queue, side by side
lower row band      per column         taps, issue registers along the south edge
=================== ================== ========================================================

A strip across the full width is used for the flag rename, rather than a
corner, to keep the cell density of the columns even (design review, finding
R9). The wakeup loop stays inside the entry band and does not cross the SRAM
row.

Macros
~~~~~~

All 17 macros are placed unrotated (R0). The pins of both macro types lie on the
west edge of the macro, on M4, and the macros obstruct M1 to M4. Each payload
macro has a channel of about 5 µm on its west side, inside its column, that
its pins face. These channels are routing only and carry a placement blockage,
because a row with halos and end caps needs about 6.2 µm (design review,
finding R12). The row bands above and below the SRAM row take the taps and the
cells that would otherwise sit beside the macros. The checkpoint SRAM faces the
flag rename logic to its west.

Edges and layers
~~~~~~~~~~~~~~~~

=========== ======== ========= =========================================================
edge        length   pin layer pins
=========== ======== ========= =========================================================
north       177.1 µm M5        ``disp_`` (slot k above column k), ``crd_count`` (queue k
                               above column k), ``disp_ready``, ``clk`` and ``rst_n`` at
                               the centre
south       177.1 µm M5        ``iss_`` (port k below column k)
east        112.3 µm M4        ``ld_`` at the height of the entry band, ``fl_`` and ``rt_``
                               on the upper part beside the checkpoint SRAM
west        112.3 µm M4        ``ring_in_``, ``ring_out_``, ``ring_clk``, ``ring_rst_n``,
                               ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=========== ======== ========= =========================================================

Signals are routed on M1 to M7. M8 and M9 carry power only.

========= ============ ============================================================
layer     direction    main use
========= ============ ============================================================
M1 to M3  mixed        cell connections, local routing, cell rails on M1
M4        horizontal   broadcast bus, east and west pins, SRAM pins
M5        vertical     dispatch and issue buses, north and south pins, power straps
                       over the SRAMs
M6        horizontal   broadcast bus
M7        vertical     dispatch and issue buses
M8, M9    H, V         power mesh
========= ============ ============================================================

Clocking
--------

============== ============ ============ ==================================================
clock          func         shift        domain
============== ============ ============ ==================================================
``clk``        1.25 ns      10 ns        everything except the ring node
``ring_clk``   10 ns        10 ns        ring node registers and the ring side of the
                                         crossing
============== ============ ============ ==================================================

The two clocks are asynchronous, and paths between them are declared as
asynchronous clock groups in the constraints. The only crossing is the
handshake described under Register ring, whose synchronizers are checked by
the sign-off's clock-domain-crossing check.

``clk`` is distributed as one tree from its pin at the centre of the north
edge. Integrated clock gates sit at each entry, each dispatch stage (D0, D1,
D2) and each issue stage (R, I). The clock pins of the SRAMs hang on the
register tree, not on a separate macro tree. The SRAMs are then clocked with
the registers that drive and capture them. ``ring_clk`` has a separate small tree
over the ring node at the west edge.

Pipeline
--------

Cycle c is the cycle in which rename presents a group and ``disp_ready`` is 1.

====== ======= ================================================================================
cycle  stage   work
====== ======= ================================================================================
c      D0      group captured in the dispatch registers, compared with the wakeup history
c+1    D1      flag rename, flag register allocation, entry allocation, checkpoint write
c+2    D2      entry flops and payload SRAM written at the end of the cycle
c+3    S       request, two-level select, grant, tag broadcast, compare, ready
c+4    R       payload SRAM read at the granted entry
c+5    I       issue registers loaded
c+6    port    micro-op valid on ``iss_``
====== ======= ================================================================================

A micro-op with ready operands and no contention reaches its port six cycles
after dispatch, two cycles inside the limit of eight.

Stage S is the single-cycle wakeup loop: ready flops, request, select, one-hot
grant, destination tag multiplexer, broadcast across all four queues, compare
at all 68 entries (four queues of 17) and back into the ready flops. A
single-cycle micro-op broadcasts its integer and flag destinations in its
select cycle, so its dependant can be selected in the next cycle.

Each integer destination tag on the bus is compared with 136 integer sources
in the entries (68 entries with two sources each), and each flag destination
tag with 204 flag sources (three groups each). Across the four ports that is
544 integer and 816 flag tag compares per cycle. Each of the two load tags
meets the same 136 integer sources. The group in D1 adds eight integer
sources to each integer and load tag.

Units
-----

Each module is in a separate file. Cell counts are the planned estimates for
``QUEUE_DEPTH`` = 16, before scan, clock tree and repair.

============================= ==================================================== ============
module                        function                                             cells
============================= ==================================================== ============
``isq``                       top, wiring only                                     0
``isq_dispatch``              D0 to D2 registers, wakeup history and in-transit    4,200
                              wakeup, credit return, ``disp_ready``
``isq_flag_rename``           flag map, four-wide rename with in-group bypass,     12,000
                              free list, flag busy table, architectural map,
                              checkpoint head table
``isq_queue`` (x4)            entries, wakeup compare, ready and speculation       26,000
                              state, flush compare, payload wrappers, R and I
                              registers
``isq_age_select`` (x4)       age matrix and two-level select                      2,500
``isq_wakeup``                broadcast buses, delay lines, load tags and cancels  800
``isq_ring``                  register ring node and the crossing to ``clk``       500
wrappers                      ``isq_payload_ram``, ``isq_checkpoint_ram``,
                              ``isq_clock_gate``, ``isq_sync``,
                              ``isq_reset_sync``, ``isq_reset_edge``
total                                                                              about 46,000
============================= ==================================================== ============

The requirement plans about 50,000 cells, with 16 entries per queue planned
and 12 to 20 accepted after trial synthesis. ``QUEUE_DEPTH`` is set to the depth
whose measured count comes nearest to 50,000 (design review, finding R11).
Trial synthesis gave 46,335 cells at depth 16, 48,245 at 17 and 53,152 at 18,
so the block is built with 17 entries per queue (synthesis runs, section Queue
depth). The outline follows from the netlist at that depth, and every figure
in this specification is for depth 17 unless it is marked as a plan estimate.

Flag rename, free list and checkpoints
--------------------------------------

Map and partial writers
~~~~~~~~~~~~~~~~~~~~~~~

The map holds one 7-bit tag for each flag group: carry, overflow, and the
group of sign, zero, auxiliary and parity. A micro-op that writes any group
takes one register from the free list, and only the groups that it writes move
to that register. A partial writer also depends on the prior producer of each
group that it leaves unwritten. Its flag sources are therefore the groups it
reads plus those it does not write. Within a group of four, a later slot sees the
tags given to earlier slots through the in-group bypass.

Free list
~~~~~~~~~

The free list is a circular list of 128 slots with three pointers, after the
free list of the reference design:

================ ===============================================================
pointer          moves
================ ===============================================================
head             forward by the flag writers allocated in D1
tail             forward by the registers returned, up to six per cycle
retire pointer   forward by the flag writers that retire
================ ===============================================================

At reset all three groups map to register 0 and registers 1 to 127 are free.
On retirement the architectural map moves the written groups to the retiring
register. A register that the architectural map replaces returns at the tail
only when no group of the architectural map still holds it. A retirement
group of four can return up to six registers. These are the registers that the
map held before the group (up to three) and those replaced within the group.

The tail never overtakes the retire pointer. Each register is free, held by
an in-flight micro-op or held by the architectural map. The slots from the
retire pointer to the head belong to in-flight micro-ops, the slots from the
head to the tail hold free registers, and the remaining slots between the tail
and the retire pointer are dead. Their number equals the distinct registers
held by the architectural map, which is one to three. At least one dead slot
therefore separates the tail from the retire pointer at all times, and the
slots that a restore may hand out again are never overwritten by a return.

Checkpoints
~~~~~~~~~~~

A branch micro-op with ``disp_ckpt_take`` writes the map, as it stands after
that micro-op, into the 64x21 checkpoint SRAM at ``disp_ckpt_id`` in D1, and
its head pointer into a 64-entry flop table. Because the SRAM has one port, at
most one micro-op of a group takes a checkpoint. This corresponds to the branch
stack of the reference design (section II.A), here with 64 entries.

A flush reads the SRAM in the flush cycle and restores the map and the head at
the end of the next, so the renamed state returns in one cycle. A flush with
``fl_all`` restores the architectural map and sets the head to the retire
pointer instead.

Flag busy table
~~~~~~~~~~~~~~~

A 128-bit table marks flag registers whose value is not yet produced. A bit is
set when its register is allocated and cleared by the flag broadcast of its
writer. D1 reads it for the initial readiness of flag sources, and micro-ops in
D1 and D2 also compare against the flag broadcasts of their cycle.

Dispatch ready
~~~~~~~~~~~~~~

``disp_ready`` is a register, decided one cycle ahead, ANDed at the port with
the ``released`` output of the core reset synchronizer (its second flop, ahead
of the test bypass). That flop clears as soon as ``rst_n`` is asserted, so
``disp_ready`` is 0 from the assertion on and no group is accepted into logic
in reset. ``crd_count`` and ``iss_valid`` are gated at the port in the same way.
The dispatch logic itself uses the register. Because a group is
allocated only in the cycle after its acceptance, the decision must subtract
the flag writers of the group accepted in the current cycle from the registers
that remain after the current cycle's allocation, and those must still cover
four more writers. Eight registers free after a cycle's allocation therefore
always keep ``disp_ready`` at 1. Without the subtraction, a third group could
allocate past the tail and give one register two owners (design review,
finding R2). The exact rule is in the interface specification, section
Dispatch.

Speculative wakeup and cancel
-----------------------------

A load tag in cycle T makes its consumers ready at the end of T, so a consumer
can be selected in T+1, the cycle of the tag's cancel slot. This is the
tentative issue on an assumed load hit of the reference design (section IV.A).
Each source that a load tag woke speculatively records the load port that woke
it.

A cancel of port j in T+1 clears all ready bits that port j's tag set
speculatively. A consumer selected in T+1 on such a source is cancelled: it
stays in its queue, loses the ready bit and does not reach its issue port from
that selection. Its broadcast is suppressed in T+1 when its latency is 1. For a
longer latency its delay-line entry is removed and the broadcast slot freed,
for which each delay-line entry records the load port, if any, that made it
speculative (design review, finding R3). No second level of consumers wakes.
Because the cancel gates a broadcast in the same cycle, the ``ld_`` inputs are
part of the wakeup loop.

With ``SPEC_WAKEUP`` off, a load tag takes effect at the end of T+1 and only if
it is not cancelled. The mode in force at the core when the tag arrives is kept
with the tag into T+1, and a cancel clears the bits that its tag set
speculatively in either mode. A mode change between a tag and its cancel slot
therefore neither drops a wakeup nor keeps a wrong one (design review, finding
R6).

Select
------

Each queue has an age matrix over its 17 entries (17 x 17), in which the row
of an entry marks the entries older than it. Only the 136 bits above the
diagonal are stored, one for each pair of entries, and the bits below it are
their complements. An allocation writes the bit of every pair that holds the
new entry and marks that entry younger, so the matrix needs no reset. Entries
are numbered 0 to 16 with a 5-bit index, and a micro-op takes the
lowest-numbered free entry.

An entry requests when it is valid and all its used sources are ready. A
micro-op of latency L broadcasts from a delay line L-1 cycles after its select,
and each ALU port has one broadcast slot per cycle. Select therefore masks a
request whose slot an earlier grant already holds, and the grant goes to the
oldest request left after the mask.

The select is split in two levels, as in the reference design (section IV.B).
The first level reduces the requests within each group of four entries, and
the second combines the group results into a one-hot grant. The 17 entries form
five groups, four of four entries and a fifth that holds entry 16 alone. Its
three other positions are tied to 0 and never request, so the second level
combines five group results.

======= ========== ===================
group   entries    positions tied to 0
======= ========== ===================
0       0 to 3     none
1       4 to 7     none
2       8 to 11    none
3       12 to 15   none
4       16         17 to 19
======= ========== ===================

When the oldest request is masked by its slot, no entry of latency 2 or more is
granted until it issues. The slots already reserved then drain within three
cycles, which bounds its wait to three cycles (design review, finding R5). The
rule is stated as seen at the ports in the interface specification, section
Select.

Flush
-----

A flush in cycle F removes all micro-ops younger than ``fl_rob_id`` from the
entries, from the issue stages R and I and from the broadcast delay lines. It
discards D0 to D2, including a group accepted in F. With ``fl_all`` all
micro-ops go. Retirements in F are older than the flushed branch and are
applied first. The map and head are restored at the end of F+1, and
``disp_ready`` is 0 in F+1. A removed micro-op selected before F may still
broadcast in F but never later. No stale broadcast can therefore reach a new
owner of its tag.

The credits of micro-ops that a flush frees are counted in F+1 and returned in
F+2. The path from ``fl_`` through the wrap compare, the kill and a 17-input
count into the credit register does not fit in F (design review, finding R8,
and the budget under Sizes and margins).

Wakeup history
--------------

Rename learns of a wakeup only from this block's ports. It may mark an integer
source ready from the cycle after its producer appears on ``iss_``, or from the
cycle after a load tag's cancel slot has passed without a cancel (interface
specification, section Source readiness). A producer selected in S broadcasts
between S and S+3 but appears on ``iss_`` only in S+3. A consumer presented
after the broadcast and before S+4 is therefore sent as not ready, and without
help from the block it would wait forever (design review, finding R1). A
consumer presented in the cycle of a load tag or of its cancel slot is in the
same position.

``isq_dispatch`` therefore keeps the integer broadcasts of the last three
cycles and the load tags of the last cycle, with their cancels applied, and
compares each group entering D0 with them and with those of the current cycle.
Load tags need the shorter window because rename marks a load's consumers ready
from two cycles after the tag. Micro-ops in D0 to D2 then compare with each
broadcast and cancel while they pass, and the entries take over from the end of
D2.

The window covers a group only from its acceptance. A group that waits at the
port while ``disp_ready`` is 0 must therefore have its ready bits updated by
rename in every cycle, and the interface specification requires that (section
Source readiness). A group held with the bits of its first presentation would
lose a wakeup that fell more than three cycles before its acceptance.

Each integer broadcast in the history keeps its producer's ``rob_id``, and a
flush invalidates those of the producers that it removes. Rename frees their
tags and can give them to new producers, whose consumers would otherwise match
the old broadcast and wake too early. Entries of surviving producers stay,
because groups accepted from F+2 on still depend on broadcasts from F-1 on. The
load-tag history needs no such step: the first group after a flush is presented
in F+2 and compares only with tags of F+1 and later, and the load unit sends no
tag of a removed load from F+1 on.

Credits
-------

For each queue the block counts the credits outstanding: those held by rename,
those of micro-ops in D0 to D2 and those of micro-ops in an entry. The count
falls when a micro-op leaves, and a credit is returned only while the count is
below the queue's ``QUEUE_LIMIT`` register. A lowered limit therefore applies
once the queue has drained below it, and a raised limit returns the difference
at once (design review, finding R4). The count is a 5-bit register per queue
and cannot exceed the depth of 17, so a return also fits the 5-bit
``crd_count`` field. A core reset sets the count to the default limit of 17,
which rename also holds as credits after its own reset, and the core copy of
the limits resets to the same value. No credit is returned at start-up, so
none can be lost while rename is still in reset. The rule as seen at the ports
is in the interface specification, section Credits.

Register ring and its crossing
------------------------------

The ring node in ``isq_ring`` owns ``QUEUE_LIMIT0`` to ``QUEUE_LIMIT3`` and
``SPEC_WAKEUP`` and runs on ``ring_clk``. Packets enter and leave with a valid
and ready handshake. The node holds up to two packets, one in the output stage
that drives ``ring_out`` and one in a skid stage that fills only while the next
node holds ``ring_out_ready`` at 0. ``ring_in_ready`` is 1 while the skid stage
is empty and the ring domain is out of reset, and it is formed from registers
alone. A ready that followed ``ring_out_ready`` would close a
combinational loop, because the nodes form a ring. An owned register is read
into the packet, or written, at the edge at which the node takes the packet,
and only a write that is taken starts a transfer to the core.

The core works on a copy of the five registers (21 bits), which it receives
over a request and acknowledge handshake. Request and acknowledge each cross
through a two-flop synchronizer (``isq_sync``), and the core captures the copy
only when the synchronized request arrives. The request for a fresh copy that
the core makes after its reset crosses to the ring side through a synchronizer
of the same kind.

The ring side loads its source register only while the handshake is idle. A
ring reset neither clears that register nor drops the request while a
transfer is under way. The data is then stable whenever the core samples it,
and the core cannot capture a mix of old and new bits (design review, finding
R7).

The source and the request are not cleared by a ring reset, so they must not
see its asynchronous assertion either. A second synchronizer of ``ring_rst_n``
(``isq_reset_edge``), with a first stage of its own, gives ``ring_running``,
which changes only at edges of ``ring_clk``. It falls at the first edge after
the assertion and rises two edges after the release. The clear and the write of
the owned registers, the start of a transfer and the request's next state are
formed from it, so the owned registers change whole at an edge and a transfer
loads what they held before its edge.

``ring_in_ready`` is formed from both synchronizers. The reset synchronizer's
output drops it at the assertion itself, and ``ring_running`` keeps it at 0
until the owned registers have left the reset. The two first stages resolve a
release near an edge independently and can take it one edge apart. Ready then
rises with the later one, so no packet is taken before the logic that applies
it is out of reset, and the first take moves by one edge. Where the reset
synchronizer is the later, a write waiting at the port is applied one edge
before its take. The sender holds the packet unchanged until then, so the
register ends with the same value. ``make ring-release`` simulates each first
stage late in turn.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. ``rst_n`` is
released through one two-flop reset synchronizer (``isq_reset_sync``) in the
core domain. ``ring_rst_n`` is released through two in the ring domain, an
``isq_reset_sync`` and the ``isq_reset_edge`` that gives ``ring_running``
(section Register ring and its crossing). All other registers reset
synchronously from the synchronized reset, and the ring node's owned
registers, source and request from ``ring_running``. Each
domain can be reset while the other runs, and no port accepts a transfer while
the logic behind it is in reset. No register that a reset leaves uncleared
takes that reset's asynchronous assertion into its next state or enable;
``make reset-paths`` searches the netlists for such paths.

=============== ================================================================================
reset           effect
=============== ================================================================================
core alone      Queues, dispatch and issue pipelines, delay lines, wakeup history and flag
                rename are emptied, and ``disp_ready``, ``iss_valid`` and ``crd_count``
                are 0 from the assertion of ``rst_n``. The credit counts start at the
                default limits, as rename's own counters do, so no credit is returned at
                start-up. The core copy of the ring registers returns to the defaults. After release the core raises
                ``disp_ready`` and requests a fresh copy from the ring node, which takes
                effect as any limit change does.
ring alone      The ring registers return to their defaults and packets held in the node
                are dropped. ``ring_in_ready`` falls with the reset synchronizer as soon as
                ``ring_rst_n`` is asserted, so no packet is taken into a node in reset, and
                rises once both ring synchronizers have released.
                ``ring_out_valid`` falls at the next edge of ``ring_clk``. A
                transfer under way, or started at the first edge in the reset,
                completes with the value it carries. After release the
                defaults are sent to the core as a new transfer, and the core runs on the
                copy it holds until then.
=============== ================================================================================

The edges at which each domain first accepts a transfer after its reset are
given in the interface specification, section Resets. A core reset alone does
not wait for a ring transfer, because the ring side may be idle (design review,
finding R7).

Scan and clock gating
---------------------

The block is full scan with eight chains, ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 hold the core domain and chain 7 holds the ring domain alone, so
no chain mixes clocks. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so
that the resets are controlled from their pins during test. Registers reset
synchronously because no ASAP7 scan flop has an asynchronous reset, which lets
each register map to a scan flop. The two flops of each ``isq_reset_sync`` and
the first stage of ``isq_reset_edge`` are the exception and stay off the chains.
``isq_reset_edge`` has no bypass. Its output flop, ``ring_running``, is a scan
flop on chain 7, so in test mode the ring node's owned registers, source,
request and ``ring_in_ready`` take the reset through it, from the first stage
at the next edge, or from the chain. Chain lengths come from the scan run.

Clock gates are ASAP7 integrated clock gate cells behind ``isq_clock_gate``,
with ``scan_en`` on their test enable, so all gates pass the clock in
shift.

Memories
--------

=================== =========================== ======= ===================================
use                 macro                       count   organization
=================== =========================== ======= ===================================
payload             ``fakeregfile_32x46``,      16      four per queue side by side in
                    1R1W                                width, one 184-bit word per entry
flag checkpoints    ``fakeram7_64x21``, 1RW     1       one 21-bit map per checkpoint ID
=================== =========================== ======= ===================================

The payload word holds opcode, immediate, integer sources and destination,
flag source tags and masks, flag destination, latency, reorder ID and
checkpoint ID, 156 of its 184 bits. The row address is the 5-bit entry index,
so a queue uses rows 0 to 16 of the 32, and rows 17 to 31 are never written or
read. Each queue writes at most one word and reads at most one word per cycle.

An entry is allocated in D1 and its word written at the end of D2. An entry
freed by a grant in S is read at the end of R, and the earliest micro-op that
can take it is in D1 in that same cycle R. Writing at the end of D2 puts its
write one edge after the read, so a freed entry is never written on the edge
that reads its old payload.

Both macro types sit behind wrappers (``isq_payload_ram``,
``isq_checkpoint_ram``) that carry the project's behavioural models for
simulation. Both macros have typical-only Liberty models, and any
timing figure through an SRAM is an estimate.

Power grid and IR drop
----------------------

M8 and M9 carry the power mesh over the whole block. M5 straps over the SRAMs
reach their supply pins on M4, and the cell rails on M1 are tied to the mesh by
via stacks. The feed points are the north and south ends of each M9 stripe,
where the core's grid joins this block on M9.

Static IR drop is judged at the typical corner on the activity of the
sustained workload run, and must stay within 3% on each rail, which is 21 mV
at the nominal 0.7 V. The macros are counted as follows:

================================ ======= ==========
macro                            count   power
================================ ======= ==========
``fakeregfile_32x46``            16      1.5 mW each, 24 mW
``fakeram7_64x21``               1       1.0 mW
total                            17      25 mW
================================ ======= ==========

Cell power comes from the power analysis on the workload activity. The 3%
applies from the M9 feed points down, and the drop in the core grid above them
belongs to core integration.

Sizes and margins
-----------------

The outline and its area are derived under Floorplan. Pin counts follow from
the interface specification. The timing and routing figures in this section
are hand estimates made before any flow run, from Liberty, the kit's track
pitches and the platform's wire settings.

Wakeup loop
~~~~~~~~~~~

Setup is closed at the slow corner (SS, 0.63 V, 100 °C) with a 35 ps
uncertainty and a 5% derate. The design review's hand estimate of the loop
is about 905 ps before derate.

===================================================== ============
item                                                  ps
===================================================== ============
period                                                1,250
loop, raw (estimate)                                  -905
5% derate on the loop                                 -45
setup uncertainty                                     -35
clock skew allowance                                  -30
remaining                                             235
setup reserve for the kit update                      -60
left for placement and routing effects                175
===================================================== ============

The review's estimate leaves about 235 ps, which allows about 30 ps of clock
skew. The measured skew comes from the clock tree run.

The frozen design keeps at least 60 ps of setup slack at the slow corner on the
loop and on the ``ld_`` and ``fl_`` paths, which the kit-update ECO may spend.
Replacing a banned x1 AOI or OAI cell by the xp5 drive costs about 38 ps at
8 fF, and the raised wire capacitance about 13 ps on the loop. A reserve of
40 ps would not cover both (design review, finding R10). The layout repairs
setup to 70 ps, and to 95 ps at the enables of the 68 clock gates behind
``ld_`` and ``fl_``, which are SLVT: their clock arrives at the top of a gated
subtree, and up to three banned cells lie on one of their enable paths (up to
23 ps of replacements, runs/reset.rst). The ECO keeps 60 ps, the floor of the
leakage recovery.

Other paths
~~~~~~~~~~~

================================== ============== ============== ===========================
path                               available      raw estimate   outcome
================================== ============== ============== ===========================
SRAM read into the issue           about 1,170 ps about 315 ps   fits (218 ps of it from the
registers                                                        typical-only SRAM model)
``ld_`` at 500 ps into the ready   715 ps         not estimated  placed timing, with the
flops                                                            60 ps reserve
``fl_`` at 625 ps through compare, 590 ps         about 895 ps   misses by 305 ps, and the
kill and count to the credit                                     count moves to F+1
register
================================== ============== ============== ===========================

The time available to an input is the period less its input delay and the
35 ps uncertainty. For the SRAM read, the skew allowance and the derate are
also taken off. After the flush count moves to F+1, the paths left in F
(compare and kill from ``fl_``, and ``rt_`` into the architectural map and the
tail) are judged by placed timing at the slow corner.

Pins
~~~~

Pins are spread over their stretch of the edge with a pitch of at least two
tracks of the pin layer, which leaves a free track between neighbours for
access. The minimum pitch is 0.096 µm on both M5 (north and south) and M4
(east and west), and the table gives the span at that pitch.

=========== ======== ====== =============== ==================================================
edge        length   pins   span at 0.096   fit
=========== ======== ====== =============== ==================================================
north       177.1 µm 551    52.9 µm         30% of the edge, 137 pins (13.2 µm) above each
                                            43.2 µm column
south       177.1 µm 628    60.3 µm         34% of the edge, 157 pins (15.1 µm) below each
                                            column
east        112.3 µm 81     7.8 µm          7% of the edge
west        112.3 µm 74     7.1 µm          6% of the edge
=========== ======== ====== =============== ==================================================

The north edge counts 528 ``disp_`` pins, ``disp_ready``, 20 ``crd_count``
pins, ``clk`` and ``rst_n``. Each bus fits inside its column with room to
spare, and the pins of slot or port k can sit in line with column k.

Routing demand
~~~~~~~~~~~~~~

============================ ======== =========== ===================== ===============================
bus                          layers   wires       tracks                demand
============================ ======== =========== ===================== ===============================
broadcast, across the width  M4, M6   about 100   36 per µm of height   2.8 µm of the entry band at
                                                                        full track use
dispatch and payload write,  M5, M7   about 330   1,575 per column      about 21%
down each column
issue, down each column      M5, M7   about 160   1,575 per column      short runs below the SRAM row
============================ ======== =========== ===================== ===============================

The broadcast bus carries four ports of integer and flag destination tags with
their valid bits (68 wires), two load tags with valid and cancel (20) and the
flush compare inputs (11). Each column carries its slot's dispatch fields and
rename results (about 165) down to D1 and D2, and a payload write word (about
165 with address and enable) down past the entries to the SRAM row. The long
buses take a small share of M4 to M7. Congestion is decided by local routing,
and it is judged from the floorplan run's density and congestion maps.

Figures from the runs
~~~~~~~~~~~~~~~~~~~~~

The estimates above are replaced by measured figures, each recorded with the
run that made it under runs/:

============================================== ====================================
figure                                         run
============================================== ====================================
cell count and area, ``QUEUE_DEPTH``, outline  first synthesis
density, congestion, placed slack              floorplan and placement
clock skew and insertion delay                 clock tree
routed slack, IR drop, power                   routing and sign-off
changed instances, slack at raised capacitance kit-update ECO
============================================== ====================================

Kit-update ECO
--------------

After sign-off a foundry revision, based on early-silicon yield, is applied to
the frozen database as an ECO. It bans the x1 drive of all XOR2, XNOR2 and
three-input AOI and OAI cells, plus the smallest clock gate, in all threshold
flavours. It also raises wire capacitance by 10% on M1 to M3 and by 6% on M4
to M7. A script derives both changes from the installed kit.

No banned instance may remain, no macro or pin may move, and apart from
replacing banned instances at most 5% of instances may change. Every target
must still hold with extraction at the raised capacitance. Each banned instance
is replaced in place by the nearest legal cell, or pair of cells, of the same
function, chosen by the slack of its path. The 48% starting utilization leaves
room for the larger replacements, and the 60 ps reserve covers their delay
together with the added wire capacitance.

The RTL and scripts of the frozen design rebuild the frozen database. The ECO
is a script on that database (``eco/``), with a separate
sign-off configuration that has the same limits, and its hand-off views are
built from its result. The design instantiates ``ICGx2`` in every clock-gate
wrapper, and the smallest clock gate of the kit is ``ICGx1``, so no clock gate
is replaced and the clock tree changes only by its wire capacitance. The
records of the ECO's runs are in runs/.

Leakage recovery
----------------

The block is placed 96 times on the product, so its standard-cell leakage
counts 96 times over. After the kit update its cells are about 91% LVT and
RVT and 9.0% SLVT, as the flow's repair chose them for the frozen design.
In the kit's libraries an SLVT cell leaks about six times its LVT twin, which
leaks about six times its RVT twin, and leakage at SS is about seven times that
at TT. The SL, L and R flavours of a cell share footprint and pins, so a
swap between them on the routed database moves no cell and changes no wire.
Only the Vt implant layers of the GDS change.

The leakage recovery is a script on the kit-update ECO's routed database
(``leakage/``). It swaps a cell to a higher threshold where timing allows it:
SLVT to LVT or RVT, and LVT to RVT, always to another flavour of the same cell
and drive. No instance is added, removed or moved, and no wire, via or fill
changes. The following limits apply.

================================== ===========================================
item                               limit
================================== ===========================================
setup slack at SS, every path,     at least 60 ps
both modes
hold slack at FF, every path,      at least 0
both modes
clock-tree buffers and clock gates keep their cells
registers                          may change flavour
banned cells of the kit update     barred in every flavour
SLVT share of instances            at most 25%
================================== ===========================================

Timing is taken as sign-off takes it: each mode at SS and at FF, one corner a
session, on the kit update's raised-capacitance extraction, with 35 ps and
8 ps of uncertainty, a 5% derate and the port budgets from the mean clock
arrival. The 60 ps floor is the setup reserve of the frozen design, which
keeps +88.4 ps at sign-off, of which the kit update spent 14.7 ps. It stays in
place for two reasons. Both SRAM views
are typical only, so every path through them is an estimate, and a later metal
ECO needs room on the same paths. The stage keeps a guard of 3 ps above the
floor in its own timing, because its timer and extraction have read up to
1.4 ps more slack than sign-off's on the same path.

Swaps from SLVT to LVT are made first, because each saves about five times
what a swap from LVT to RVT saves. Within each step the cells with the largest
leakage gain go first. A swap stands only if every path through the cell and
through the cells that drive it keeps the floor, and the whole design is timed
again after every batch of swaps. A batch swap that leaves a path under the
floor is taken back.
