Whole sign-off run at RTL freeze
================================

The first whole run of ``signoff run signoff/isq.toml --record`` on the design
of commit 9bd8874 (RTL frozen at f098e0b, ``QUEUE_DEPTH`` 17), built with
``make pnr-final`` from a clean ``build/``: synthesis, floorplan on the frozen
outline, placement with scan, clock tree, routing, fill and GDS. Both modes
(``func`` and ``shift``) were timed at the slow (SS), typical (TT) and fast (FF)
corners. Both SRAM views are typical only, so every path, power and drop figure
that touches an SRAM is an estimate.

Verdict
-------

The run is not signed off. Its last line::

    SIGNOFF FAIL isq (not signed off): 23 passed; failed: ir, clocks, sdc, constrained, exceptions;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop fails on both rails. The checks clocks, sdc, constrained and
exceptions were not judged: the timing audit of the ``func`` mode at the slow
corner, which they share, had not finished after the 60-minute time-out::

    ERROR clocks       0 of 1 items passed, 4601 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The configuration now sets ``patience = 3`` for the next run. The same audit
finished in a partial run on the depth-16 layout (clocks passed there with a
port skew of 22.8 ps), and sdc, constrained and exceptions pass in the early
run of every CI landing on the placed design. Every other check passed (lines
from the report)::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
            note: the design has 49364 of the 100000 cells planned
    PASS  structure    6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 32040 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
            note: survivor 15 (all): rtl/isq_age_compare.sv:31: u_queue1.g_entry[11].u_flush_compare.byte_differ stuck at 1
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.8901 % (at most 3), 55.2 mV at u_queue3.u_payload3.u_macro (171.898, 19.344)
            fail drop/VSS: 7.5017 % (at most 3), 52.5 mV at u_queue3.u_payload3.u_macro (171.898, 18.576)
            note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 41 of 32437 compare points rest on 20000 random cycles

Worst slack by mode and corner, from the run's timing reports:

========= ======= ============= ===================================================
mode      corner  worst slack   path
========= ======= ============= ===================================================
func      SS      setup +68.9   ``fl_rob_id[7]`` into the flush kill
func      TT      setup +215.7
func      FF      hold +6.8
shift     SS      setup +5,431
shift     FF      hold +6.8
========= ======= ============= ===================================================

The worst functional setup path is a flush path at +68.9 ps, so the wakeup
loop and the ``ld_`` and ``fl_`` paths all keep the 60 ps that the
specification reserves for the kit update.

Static IR drop
--------------

Both rails drop more than twice the limit, worst at the payload SRAM in the
south-east corner of the row. The drop is read with each rail fed over its
eight M9 pin shapes. The grid has M8 and M9 straps of 1.6 um at a pitch of
21.6 um, M7 at 10.8 um and M5 and M6 at 5.4 um, and the SRAMs reach M6 only
through M5 straps of 0.12 um over their M4 pins. The payload row draws 24 mW
of the SRAM estimate in a band about 17 um tall along the south edge. The
cause is the sparse upper mesh: the M8 straps at 21.6 um miss the SRAM row,
M7 runs in the channels beside the SRAMs, and each SRAM reaches M6 over nine
M5-M6 vias per rail. Trials of denser grids are recorded in ``ir.rst``: with
M8 and M9 at 10.8 um and M7 over every SRAM the drop read 1.13% and 1.56%,
but setup fell from +67 to +22 ps on the ``fl_`` paths, below the 60 ps
reserve, so the grid waits for its own timing closure. Both items stand in
``signoff/pending``.

Figures recorded
----------------

``--record`` wrote the run's main figures to ``signoff.csv``: 49,670 cells
after synthesis, core 18,662.4 um2, die 19,894.1 um2, cell area 8,886.3 um2,
wire length 483,820 um, power 121.0 mW on the workload (of which about 98 mW
is the SRAM estimate), setup slack 68.9 ps and hold slack 6.8 ps. The goals
passed (4 of 4).
