Layout runs
===========

These runs take the placed ``isq`` through the clock tree, global and detailed
routing, fill, the final report and the GDS (``make pnr-cts``, ``pnr-route``
and ``pnr-final``), and then through ``make pnr-reports``. All of them start
from the netlist that ``build/synth/synth.v`` held at the time: 46,413 cells,
9,605 registers, 268 clock gates, 16 payload and 1 checkpoint SRAMs, built at
QUEUE_DEPTH 16. The depth-17 RTL had not been synthesized into that folder
yet, so no layout of it exists.

Timing in the flow is read with two corners loaded, slow (SS) for setup and
fast (FF) for hold, against the flow SDC with the port budgets re-read after
the tree. Both SRAM views are typical only, so every path that touches an SRAM
is an estimate, in the flow and at sign-off alike.

Flow after placement
--------------------

The tree is built with the SRAM clock pins taken off their nets, then the
pins are hung back on the register tree, every clock is checked for a tree of
its own, the SDC is read again with ``::clock_tree_built`` set, and setup and
hold are repaired at both corners before a last detailed placement
(``flow/post_cts.tcl``). Global routing repairs timing once more on routed
parasitics. The tree builder is bounded at 40 ps of skew and aims at 60 ps of
slew at the register pins.

Runs
----

Runs A and B stopped after the tree. Run C is the current state and went
through GDS and the sign-off groups listed below. The WNS and TNS columns are
setup at the slow corner after the repair of each stage, the hold column is
the worst hold slack at the fast corner with the buffers that hold repair
added in that stage.

=== ========================================= ========== ======== ======== ================== ======== ===== ================
run change                                    stage      WNS (ps) TNS (ps) hold               overflow DRC   area
=== ========================================= ========== ======== ======== ================== ======== ===== ================
A   SRAM clock pins straight onto the nearest tree       -27.0    -643.9   +10.0, 6,536 bufs  n/a      n/a   +5.8% by hold
    leaf (the hook as found)
B   each SRAM through a buffer of its own     tree       -16.6    -127.1   +10.0, 3,360 bufs  n/a      n/a   +2.8% by hold
    beside it, on the leaf's input net
C   B with that buffer one level higher       tree       -23.2    -416.2   +10.0, 2,640 bufs  n/a      n/a   10,056 um2, 57%
C   (same run)                                global     +1.5     0        +10.4, 1,310 bufs  0        n/a   10,172 um2, 57%
                                              route
C   (same run)                                final      +8.7     0        +8.3               0        0     10,172 um2, 57%
=== ========================================= ========== ======== ======== ================== ======== ===== ================

Area is the design area of the flow's report (cells and macros over the
core). The placed database of all three runs is the same, at 9,733 um2 (55%)
after 489 hold buffers of the placement repair.

Run A. The hook of the tree stage hung each SRAM clock pin on the nearest
leaf net of the register tree. Each pin loads 25 fF, and six of them landed on
one BUFx4f leaf (``clkbuf_leaf_103_clk``), whose slew rose to 654 ps; 13
leaves were over 80 ps. Registers on those leaves were clocked up to 290 ps
late, which showed as hold misses of -302 ps on scan inputs and took 6,536
hold buffers. The hook now gives each SRAM (with its read and write clock pins)
a BUFx6f of its own beside it, driven from the leaf's input net (run B).

Run C moves that buffer one buffer level up the tree, where no clock gate is
in the way, to clock the SRAMs a little earlier, because their inputs need
50 ps of hold and their setup and read paths have several hundred ps to
spare. This saved 720 hold buffers after the tree. Most SRAMs still come out
up to 20 ps after the mean of their registers (see below), since the buffer
drives 50 fF and a longer wire.

Trials from the placed database of run C to global route, not kept. The last
column counts the hold buffers added after the tree and at global route.

============================================== =============== ============ ============
change                                         WNS after tree  WNS at GR    hold bufs
============================================== =============== ============ ============
C as it stands                                 -23.2           +1.5         3,950
SRAM buffer on the leaf's input (as B)         -16.6           +0.9         4,312
SRAM buffer two levels above the leaf          -35.1           -4.1         3,017
BUFx12f one level above                        -23.5           -3.7         3,698
BUFx12f two levels above                       -33.4           -2.6         3,100
``SETUP_SLACK_MARGIN = 60``                    -30.5           -5.1         3,939
============================================== =============== ============ ============

The setup figures of these trials move by 10 to 15 ps from one to the next on
the same ``fl_rob_id`` paths, whatever the change, so they decide nothing. The
hold buffer count is the figure that follows the change. A setup margin of
60 ps made the repair worse, not better, as on the placed database.

Worst paths
-----------

After the tree all 42 failing endpoints start at ``fl_rob_id``: the clock
gates of the issue stages (``u_queue*.u_issue_gate.u_icg/ENA``, -23.2 ps), the
credit counters of ``u_dispatch``, and ``dst_valid``, ``flag_valid`` and
``taken`` of the broadcast delay lines. On the worst one the input arrives at
953.5 ps (625 ps after the reference register, clocked at 328.5 ps), passes 14
cells to the enable at 1,338.5 ps, and meets a clock gate that is itself
clocked at 171.5 ps, 157 ps before the reference register, so the gating check
has that much less time than a register would. The repair on routed
parasitics closes these paths to +1.5 ps, and extraction gives +8.7 ps.

The cause is the logic depth of the flush compare, as in the placement
record, made worse for the issue clock gates by their early clock. The fix
belongs in the RTL: a shallower compare with ``fl_rob_id``, or an issue gate
enable that does not wait for the flush compare of the same cycle.

Slack by the groups that the plan watches, run C, slow corner, flow
extraction (``6_final.spef``):

============================== ========= ===================================================
paths                          slack     worst path
============================== ========= ===================================================
``fl_`` inputs                 +8.7 ps   fl_rob_id[5] to u_dispatch.g_credit[3].outstanding[3]
``ld_`` inputs                 +61.4 ps  ld_cancel[1] to u_dispatch.g_slot[1].d2_src_mark[1][0]
wakeup loop, ``src_ready``     +79.6 ps  g_entry[8].flag_ready[1] to g_entry[13].src_ready[1]
wakeup loop, ``flag_ready``    +75.1 ps  g_entry[0].src_ready[1] to g_entry[3].flag_ready[1]
``disp_`` inputs               +36.4 ps  disp_valid[0] to u_dispatch.disp_ready
============================== ========= ===================================================

The plan asks for 60 ps on the ``fl_`` paths, which run C misses by 51 ps.

Clock tree
----------

Figures of ``make pnr-reports`` on run C (``build/pnr/reports/clock_*.rpt``):
late arrival at the clock pins without derates, from the flow's extraction.

======== ======= ========= ================ ======== =================
clock    corner  registers latency (ps)     skew     SRAM pins (ps)
======== ======= ========= ================ ======== =================
clk      slow    9,559     294.5 to 326.8   32.4 ps  192.2 to 328.8
clk      fast    9,559     149.1 to 170.9   21.8 ps  95.3 to 169.6
clk      typical 9,559     202.4 to 226.3   23.9 ps  129.5 to 225.6
ring_clk slow    78        106.3 to 107.4   1.2 ps   none
ring_clk fast    78        52.9 to 54.3     1.4 ps   none
ring_clk typical 78        72.1 to 73.3     1.3 ps   none
======== ======= ========= ================ ======== =================

``clk`` has 711 tree buffers in 6 levels and ``ring_clk`` 6 buffers in 2
levels, so both have a tree. At the slow corner 13 of the 17 SRAMs are
clocked between 320 and 329 ps, about 20 ps after the mean of the registers.
``u_queue2.u_payload1`` (192 ps), ``u_queue3.u_payload2`` and ``u_payload3``
(275 ps) and the checkpoint SRAM (246 ps) hang higher in the tree. The clock
gates sit 150 to 160 ps before the registers, which the timer's own skew
report counts as skew (180 ps setup skew between a register and a clock
gate).

Routing, fill and GDS
---------------------

Global routing overflowed on 2,385 tracks after its first pass and ended at
none after four extra iterations. Its tightest area, (102.6, 62.7) to (104.9,
65.0) um, is at 93%. Detailed routing ended at 0 violations in its fifth
iteration, with 449,000 um of wire on M2 to M7 and 673,543 vias. The
technology LEF of ASAP7 holds no antenna rule, so ``check_antennas`` found 0
net and 0 pin violations after global and after detailed routing, and
``repair_antennas`` added nothing. Antennas are therefore not checked by any
rule here.

Fill placed 58,402 filler and decap cells beside the 1,610 taps. In the final
DEF the cell widths on each of the 319 rows add up to the length of
the row, so no row has a gap (counted by hand from the DEF and the
LEFs). The GDS merges the three cell libraries and leaves the two SRAM
masters empty (``GDS_ALLOW_EMPTY``), so sign-off takes the SRAMs as black
boxes. ``build/pnr/final.def``, ``final.gds`` and ``final.v`` are copies of
the flow's ``6_final`` files.

``make pnr-reports`` gives 9.7% SLVT (5,518 of 56,909 standard cells with
logic, taps, fill and decap not counted), against the limit of 25%.

Report scripts
--------------

``scripts/clock_report.tcl`` runs in the router, once for each corner, on the
final DEF, the flow SDC and the flow's SPEF. It stops with an error when a
variable, file or library list is missing, when the first library does not
time in ps, when a named clock is not defined, reaches no register, has a
register without an arrival, or drives clock pins straight from its port.
``scripts/vt_share.py`` reads the COMPONENTS of a DEF and exits 1 over the
limit and 2 when the DEF cannot be read or holds no logic cell.

``make pnr-report-cases`` runs both on bad inputs, and passes only when both
fail. The clock report on the placed design stops with ``clk has no tree: its
port drives 2264 clock pins, such as u_core_reset/first$_DFF_PN0_/CLK``, and
the Vt count on ``tests/cases/vt_share_over_limit.def`` fails with an SLVT
share of 50.0%. A clock name that the SDC lacks and a missing SPEF were also
seen to stop the clock report, by hand.

Sign-off
--------

``signoff run signoff/isq.toml --only
slack,electrical,clocks,placement,macros,grid,routing --out
build/signoff/backend`` on run C passed all seven groups (verdict PARTIAL,
since the other groups were left out). The clock group alone took 55
minutes.

============================ =============================================
figure                       value
============================ =============================================
setup slack, func, SS        +17.7 ps
setup slack, func, TT / FF   +173.7 ps / +250.6 ps
hold slack, func, FF         +8.6 ps (SS +23.3, TT +17.7)
shift mode                   setup +5,300 ps, hold as func
clock latency (SS)           296 ps
clock skew                   34.0 ps
port skew                    22.8 ps
clock slew                   39.7 ps
utilisation                  57.3%
router violations            0
============================ =============================================

Not checked here
----------------

- The flow's own IR analysis (slow corner, its default activity, 90 mW)
  reads 4.52% on VDD and 4.56% on VSS, over the limit of 3%. Sign-off judges
  IR at the typical corner with the workload's activity, and that group was
  not run.
- The sign-off groups ``drc``, ``lvs``, ``antenna``, ``power``, ``ir``,
  ``sdc``, ``constrained`` and ``exceptions`` were not run on this layout.
- Equivalence of ``build/pnr/final.v`` with the RTL was not checked. The
  repair after the tree rebuilt 306 cones of logic.
- With the second corner loaded from placement on, the repair after
  placement also repairs hold with ideal clocks (489 buffers), which
  ``make pnr-place`` did not do before.
