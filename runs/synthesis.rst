Synthesis runs
==============

The block is synthesized flat at 1.25 ns against the slow corner (SS, 0.63 V,
100 C), with LVT and RVT cells, registers kept as written and the clock gates of
the RTL kept. ``make synth`` runs it (see ``tools/README.rst``). Every figure
below names the run that made it. Two slack figures are given:

* the estimate of the synthesis, with wires from a rough placement, a clock
  tree and the buffers that layout adds at ports and on nets with many register
  loads (``FLOW-040`` in ``synth.log``, paths in ``reports/estimate.txt``). It
  includes the 60 ps margin that the synthesis keeps on the wakeup loop and on
  the paths from ``ld_`` and ``fl_`` (see Worst paths);
* the worst setup slack of the mapped netlist against ``constraints/func.sdc``
  alone, without wires and before any buffering (``report_checks -no_wires``
  after ``link_design -as_written``).

Neither is placed timing. The first is the better guide. The second is too
pessimistic wherever one net drives many loads, which layout buffers.

Queue depth
-----------

All three depths were synthesized from one state of the RTL with the same
settings (flat, LVT and RVT, effort high, the margins of the section on worst
paths). Cells are standard cells. The 17 SRAM macros come on top in
every run and add 1,375.0 um2 of Liberty area, which the area column leaves out.

===== ======== ========= ============ =============== ===================
depth cells    registers cell area    slack, estimate slack, no wires
===== ======== ========= ============ =============== ===================
16    46,413   9,605     6,836.3 um2  +1 ps           -54 ps
17    48,086   9,981     7,126.1 um2  +2 ps           -52 ps
18    51,070   10,353    7,554.7 um2  +1 ps           -24 ps
===== ======== ========= ============ =============== ===================

At depth 16 the netlist has 46,413 cells, 3,587 (7.2%) below the planned
50,000. Depth 17 stays 1,914 (3.8%) below and depth 18 lands 1,070 (2.1%)
above, so 18 comes nearest. Depth 19 and above would move further away, and
12 to 15 further below. The counts are before scan, clock tree and repair, and
with the registers kept as written, which adds a few percent.

The RTL changed after these runs (registered retirement in the flag rename,
the reset bypass built from kit cells), and the count was taken again at commit
d87f3bc, in a clean clone with ``make synth QUEUE_DEPTH=N`` and ``make
synth-count``:

===== ======== ========= =================
depth cells    registers slack, estimate
===== ======== ========= =================
16    46,335   9,637     +1 ps
17    48,245   10,013    +3 ps
18    53,152   10,385    +6 ps
===== ======== ========= =================

Depth 17 now stays 1,755 cells (3.5%) below the planned 50,000 and depth 18
lands 3,152 (6.3%) above it, so ``QUEUE_DEPTH`` is set to 17. The step from 17
to 18 is larger than the one from 16 to 17; it was not analysed.

The count by module at depth 16 comes from a hierarchical build of the same
sources (``make synth-modules``), with 47,450 cells in all:

====================== ========= ============ ===================
module                 instances own cells    with submodules
====================== ========= ============ ===================
``isq_queue``          4         31,120       34,072
``isq_age_select``     4         2,868        2,868
``isq_flag_rename``    1         5,889        6,081
``isq_dispatch``       1         5,571        5,579
``isq_wakeup``         1         1,194        1,194
``isq_ring``           1         333          357
``isq_clock_gate``     268       268          268
``isq`` (top)          1         153          47,450
====================== ========= ============ ===================

Synthesis settings
------------------

The hierarchy, the threshold voltages and the effort were chosen on an earlier
state of the RTL at depth 16, before the synthesis margins were added. All five
runs read the same sources. Cells include the 17 macros here, as the synthesis
log counts them.

============================ ============== ====== ======== ======== ===============
hierarchy                    Vt             effort cells    area     slack, estimate
============================ ============== ====== ======== ======== ===============
kept, optimised across       LVT RVT        medium 48,419   8,336.5  -171 ps
kept, optimised across       LVT RVT SLVT   medium 47,081   8,214.4  -99 ps
flat                         LVT RVT        medium 47,066   8,249.1  +2 ps
flat                         LVT RVT SLVT   medium 46,950   8,222.9  +3 ps
flat                         LVT RVT        high   46,011   8,200.7  +5 ps
============================ ============== ====== ======== ======== ===============

The flat netlist meets the clock by the estimate where the hierarchical one
misses it by 171 ps (99 ps with SLVT). Its latest path ran from
``rt_flag_write`` (``rt_valid`` with SLVT) into the free list of
``isq_flag_rename``. The cause of the difference was not analysed further. The
netlist is therefore flat, and only the count by module comes from a
hierarchical build.

SLVT gained 1 ps by the estimate and would have taken 6.1% of the cells, so the
netlist uses LVT and RVT only. SLVT stays available to layout. Effort high
gained 3 ps and 2% of the cells for about one more minute of run time, and is
the default.

``isq_reset_sync`` is kept as a module of its own in the flat netlist, so that
its test bypass does not merge with the reset logic behind it (see Crossings).

Equivalence
-----------

``make equivalence`` on the depth-16 netlist of ``make synth`` passed in 24 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), ... control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at their
    pins alone: 17

A copy of the same netlist with one gate changed (instance ``_49997_``, AND2x2
made OR2x2) failed after 2 minutes, and make stopped with an error::

    diagnosis: suspect: _49997_ (OR2x2_ASAP7_75t_R) net _13803_
    Verdict: NOT-EQUIVALENT (exit 1)

The reference of the RTL holds two findings of the kind ``x`` (``x Index`` and
``x Const``, both in ``isq``), and the proof passed with ``golden_x: free``,
which does not let these values off.

The scan handling of the target (``scan_en`` held at 0, ``scan_out`` removed
from both designs) has been run only on a small design with the ports of
``isq``, outside the repository, whose netlist had ten flops swapped for SDFH and
stitched by hand. It passed with the scan handling and failed without it, and a
flop with its SE pin on another input failed too. No netlist of the layout flow
has been checked yet.

Constraints
-----------

``signoff run signoff/isq.toml --early build/synth/synth.v`` passed the groups
that an early run judges, in both modes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL isq (not signed off): 4 passed

The flow SDC (``build/synth/synth.sdc``, with ``scan_en`` and ``test_mode`` free)
is not read by sign-off. In OpenSTA on the same netlist, ``check_setup -verbose``
reports only the two resets as inputs without ``set_input_delay``, which is
intended: they carry a ``set_max_delay`` bound instead, and OpenSTA times it
(worst ``rst_n`` path 858 ps against 1,250 ps).

Crossings
---------

A ``--only crossings`` run of sign-off on a DEF written from the flat netlist
failed ``reset/rst_n`` in functional mode: with ``test_mode`` held at 0, the raw
reset still reached the clock gate enables and the flops of both domains::

    fail reset/rst_n: rst_n reaches u_queue0.u_issue_gate.u_icg.ENA, which is no flip-flop, ...

The bypass ``test_mode ? arst_n : second`` of ``isq_reset_sync`` had been merged
into the reset logic that follows it. Kept as a module of its own, it is built as
``OA222x2`` with a consensus term (``arst_n | second``), which avoids a glitch
when ``test_mode`` changes but keeps an arc from ``arst_n`` that case analysis on
``test_mode`` cannot cut; the check failed again, now at ``ring_rst_n``. The
synthesis builds this form for the text written as a choice and as AND and OR
alike. With the gate replaced by hand with ``AO22x1`` (``test_mode & arst_n |
~test_mode & second``) and an inverter, the same check passed::

    pass reset/rst_n: 4 crossings

The bypass therefore has to be built from cells that the RTL wrapper
instantiates, as the clock gate wrapper does. Until then the check fails on
every netlist. The other items of that run list crossings that the sign-off
configuration does not name yet (the request, acknowledge and fresh-copy
synchronizers of the ring, the copy of the core reset into the ring domain, the
data word ``u_ring.source`` to ``u_ring.core_copy``, and both resets in shift
mode, where ``test_mode`` bypasses the synchronizers).

Worst paths at 1.25 ns
----------------------

From ``make synth`` at depth 16. The synthesis keeps 60 ps of margin on the
wakeup loop (endpoints ``src_ready``, ``flag_ready`` and the busy bits of the
flag rename) and on the paths from ``ld_`` and ``fl_`` (``set_path_margin`` in
``tools/synth.tcl``), so for these the estimated slack counts on top of 60 ps.
Depth is the number of cells on the path of the estimate, the launching flop or
port buffer included. The slack without wires is the worst of the same group of
paths in the netlist against ``constraints/func.sdc`` alone.

============================================= ===== ======== ======== ======================================================
path (estimate)                               depth estimate no wires RTL construct
============================================= ===== ======== ======== ======================================================
``fl_rob_id[4]`` to                           16    +1 ps    -54 ps   ``younger(rob_id, fl_rob_id)`` in every entry, ANDed
``u_dispatch.g_credit[0].outstanding[1]``                             with the grant into ``grant_valid``, which selects
                                                                      the next credit count (``leave[q] ? base_less + ...``)
``fl_rob_id[5]`` to                           17    +4 ps    -54 ps   flush compare of the delay line (``shift_keep``) and
``u_wakeup.g_port[2].dst_valid[1]``                                   of the grant (``grant_insert``) into the stage valids
``u_rename.head[1]`` to                       18    +6 ps    -54 ps   free list read at the head pointer and the in-group
``u_rename.u_checkpoint_ram.u_ram/wd_in[7]``                          bypass of the flag map, into the SRAM write data in D1
``u_queue2.g_entry[7].src_ready[1]`` to       19    +5 ps    +129 ps  request, group OR and slot rule of the age select,
``u_queue2.g_entry[13].flag_ready[2]``                                grant, two-level broadcast mux, broadcast inverter of
                                                                      195 loads, 7-bit tag compare, ready bit
============================================= ===== ======== ======== ======================================================

The two flush paths start at the 625 ps budget of ``fl_`` and spend the rest of
the cycle on a 9-bit wrap-around compare, fanned out to 64 entries and 12 delay
line stages (an inverter of 64 to 92 loads behind each ``fl_rob_id`` bit),
followed by the counting and the selection. They meet the 60 ps margin only by the estimate, which counts the
fan-out as buffered, and they are the first paths that placement will have to
buffer. Taking the compare of the granted entry out of the credit count, or
comparing the ``rob_id`` of the grant once instead of in every entry, would
shorten both.

The write data of the checkpoint SRAM arrive 6 ps before its setup time, which
the Liberty view gives at the typical corner only, with the 10% derate. This
path has no margin. Registering the checkpoint write for one cycle would give
the most room.

The wakeup loop meets its margin by the estimate and has 129 ps without wires.
The largest single delay is the broadcast itself (one inverter driving 195
loads, 166 ps by the estimate), which will grow with the wire length across the
four columns.

Retirement was among the worst paths of the first runs (``rt_valid`` into the
tail pointer of the free list, a chain of full adders, -61 ps without wires). The
retirement inputs are now registered in the RTL, and the same group has 502 ps
of slack.

Not checked
-----------

* Hold is not timed by the synthesis. Placed and hold timing belong to the
  layout flow.
* The counts and slacks above are of synthesis only, before scan, clock tree and
  repair. The RTL changed during these runs, so later netlists will differ.
* The crossings check above ran on a DEF written from the synthesized netlist,
  without placement, through a private copy of the sign-off configuration.
* No layout netlist, with or without scan, has been checked for equivalence.
