RTL timing runs
===============

The specification keeps 60 ps of setup slack on the wakeup loop and on the
``ld_`` and ``fl_`` paths for the kit update (section Sizes and margins, and
design review, finding R10). At depth 17 the placed design missed this on the
flush paths, so the RTL was restructured without a change at the ports. Both
deciding runs are
``make synth pnr-place pnr-report`` at depth 17 with ``SYNTH_THREADS=4`` and
``PNR_CORES=4``: "before" on the RTL of commit e0d459b, in a copy of that
commit, and "after" on the changed RTL (``SYNTH_DIR=build/rtl_t/synth``,
``PNR_DIR=build/rtl_t/pnr``). Slack is setup slack at the slow corner with
placement parasitics and ideal clocks, against the flow SDC. Both SRAM views are
typical only, so every figure is an estimate.

The three groups were read from the placed database with a short report script
kept in the build folder: all paths from ``fl_*``, all paths from ``ld_*``, and
register paths into the loop's endpoints (``src_ready``, ``src_mark``,
``flag_ready`` and the flag busy bits). The same groups were also read after a
global route of the placed cells.

Results
-------

=================================== ============ ============
figure                              before       after
=================================== ============ ============
WNS, placed                         -1.1 ps      +66.2 ps
``fl_`` paths                       -1.1 ps      +79.3 ps
``ld_`` paths                       +74.8 ps     +103.4 ps
wakeup loop                         +59.6 ps     +71.2 ps
other register paths                +53.2 ps     +66.2 ps
WNS at global route                 +7.8 ps      +35.6 ps
``fl_`` at global route             +7.8 ps      +75.0 ps
``ld_`` at global route             +82.1 ps     +99.7 ps
wakeup loop at global route         +54.9 ps     +35.6 ps
cells (synthesis)                   48,262       49,687
registers                           10,013       10,012
design area after placement         10,085 um2   10,179 um2
=================================== ============ ============

The netlist grows by 1,425 cells (3.0%) and the placed area by 0.9%. Almost all
of it is the flush compare, which is now built as a tree in 96 places (about 30
cells each in the build with kept hierarchy).

Worst paths after the change::

    79.3   fl_rob_id[3] -> u_queue3.flushed_entries[13]
    103.4  ld_tag[11] -> u_queue1.g_entry[6].src_ready[1]
    71.2   u_queue2.g_entry[3].src_ready[0] -> u_queue0.g_entry[13].src_mark[0][0]
    66.2   u_rename.restore_id[4] -> u_rename.next_free[15]

Cause
-----

Before the change all twenty worst paths ran from ``fl_rob_id`` into the
broadcast delay lines and the credit counters. After the port buffers
(648 to 782 ps) the wrap-aware compare of every entry with ``fl_rob_id`` took
seven cells (``OA22``, ``AO331``, ``AO332``, ``AO331``, ``OA332``, ``NOR2``,
``OA331``) to 1,021 ps. The OR of the compare results over the one-hot grant
took four more to 1,098 ps, and the kill of the grant and the choice of the
next delay-line valid four more, to 1,176.5 ps against 1,175.4 ps required.

The compare was built as a chain because synthesis thought it had the time. Its
estimate starts the paths from ``fl_`` at 491 ps instead of the 625 ps of the
SDC, because it counts the clock tree that it expects at the capturing
registers, while placement times with ideal clocks. The 60 ps margin that
synthesis keeps on these paths covers less than half of that, and the repair
after placement works on negative slack only (see the placement runs). A trial
with a margin of 190 ps on ``fl_`` in a copy of the synthesis script reached
68.6 ps on ``fl_`` with the same chained compare, so the margin alone does not
give the structure.

Once the ``fl_rob_id`` paths were shortened, the read of the saved free-list
head by ``fl_ckpt_id`` (64 registers of 7 bits) became the worst ``fl_`` path,
at 49.6 ps with a 51 ps hold buffer on the port that also feeds the SRAM
address.

Fix
---

* ``isq_age_compare`` replaces the three copies of the age compare. It finds the
  highest bit in which the two IDs differ in a tree, and the wrap bits flip the
  result last. The two halves of the tree are kept as wires, so synthesis cannot
  fold them back into a chain. The module matched the old expression on all
  262,144 input pairs in a simulation.
* The flush of the grant is one compare per queue of the granted ``rob_id`` with
  ``fl_rob_id``, instead of the OR of the entries' results over the grant. The
  grant is one-hot by construction of the age matrix, so the result is the same,
  and the OR over seventeen entries after the compare goes. It leaves the queue
  as ``grant_flushed`` beside ``grant_kept``, and the credit counters and the
  delay line apply it last. Their paths from ``fl_`` keep 98.5 ps or more.
* The valid bit of an entry is formed without the flush compare and kept as a
  wire, and the compare clears it last.
* The saved head is read in the restore cycle from a registered
  ``fl_ckpt_id``. No checkpoint is written in a flush cycle, so the table holds
  the same value then. The restore path into the free list read had 356.9 ps
  before the change and keeps 66.2 ps with the read in it.

Registering the checkpoint write was not needed. The SRAM write data path has
more than 245 ps at placement, and the worst path into the SRAM comes from
``fl_valid``.

Trials
------

Each trial is the same flow on a copy of the RTL at that step, one run each.
They show how far the figures move with the netlist: the loop moved between 60
and 103 ps without a change to its logic.

======================================= ====== ======== ======== ========
RTL                                     cells  ``fl_``  ``ld_``  loop
======================================= ====== ======== ======== ========
before                                  48,262 -1.1     74.8     59.6
tree compare as a function, kill last   49,777 41.2     123.9    102.9
one compare of the granted ID           49,536 47.5     92.5     101.2
the same, ``fl_`` margin 190 ps         49,297 68.6     73.5     69.6
compare module, every level kept        51,133 58.6     89.8     70.4
valid bit kept, head read decoded       51,191 49.6     109.4    101.0
head read in the restore cycle          51,388 50.5     102.8    85.9
pairs and quads kept                    50,245 78.3     77.8     71.9
halves kept (after)                     49,687 79.3     103.4    71.2
======================================= ====== ======== ======== ========

Checks
------

* Lint with ``verilator --lint-only -Wall``: the two known unused-signal
  warnings only.
* The testbench, built with Verilator: all eleven runs pass.
  ``signoff run signoff/isq.toml --only design,bench``: design 14 of 14, bench
  15 of 15.
* Equivalence of ``build/rtl_t/synth/synth.v`` with the changed RTL, by the
  recipe of ``make equivalence`` with four threads in a folder of the build
  tree: equivalent, in 20 s.
* Equivalence of the original RTL with the netlist of the changed RTL without the
  restore-cycle read: equivalent from any power-up state of the netlist, and
  from a reset of both. This covers the compare, the grant flush, the credit and
  delay-line selection and the valid bit.
* The original and the changed RTL side by side in one Verilator simulation,
  from a reset, with random inputs on every port and frequent flushes: no
  difference at any output in 900,000 cycles over nine runs (140 to 37,000
  issues, 1,500 to 30,000 restores and 10,000 to 25,000 cycles with credit
  returns per run, by flush rate). A wrong restore ID and a wrong compare put
  into the original were each found.

Not checked, or open
--------------------

* Equivalence of the original RTL with the changed netlist, restore-cycle read
  included, is not proven. From a power-up state of the netlist the checker
  finds a difference at ``disp_ready`` in frame 14, and from a reset of both one
  at ``crd_count`` in the first cycle after the reset, where the two designs'
  copies of the queue limits differ. Neither difference appears without the
  restore-cycle read, and the side-by-side simulation shows none. The cause was
  not found.
* The loop keeps 71.2 ps, short of the aim of 80 ps. Its placed slack follows
  the 60 ps margin that synthesis keeps on it, which synthesis spends on area.
  At global route its worst path is the flag broadcast into the D2 flag ready
  bits through the flag rename (35.6 ps, 72.0 ps before on the same path),
  although that logic did not change. Registering the rename's hit on the live
  broadcast and applying it in D2 would take three gates off that path. This was
  not tried.
* The ``ld_`` paths were not changed. The load cancel still selects ``keep`` in
  every entry before the OR over the grant.
* Each figure comes from one run, and trials moved by 30 ps with the netlist.
* Hold, the fast corner, the clock tree, routing, sign-off timing, mutants,
  coverage and the equivalence of the placed scan netlist were not run.
