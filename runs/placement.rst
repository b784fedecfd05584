Placement runs
==============

These runs take the synthesized netlist of ``isq`` (45,980 cells, 9,518
registers, 268 clock gates, 16 payload and 1 checkpoint SRAMs) through the
floorplan and placement stages of ``make pnr-place``. Timing is read at the
slow corner with placement parasitics and ideal clocks, against the flow SDC
(35 ps setup uncertainty, 5% derates, 10% on the SRAMs). The payload and
checkpoint SRAMs have a typical view only, so every figure here is an
estimate.

Outline
-------

The outline script measures the netlist that enters floorplanning and sizes
the core for 48% utilization at 1.6:1.

====================== ===================
figure                 value
====================== ===================
standard-cell area     6,829.9 um2
macro area             1,696.0 um2
core                   168.480 x 105.300 um
utilization            48.06%
payload SRAM channels  4.450 um
====================== ===================

The netlist is smaller than the estimate of the plan (about 8,000 um2 of
cells), so the core is smaller than 180 x 112 um. The scan swap, taps, port
buffers, the scan_en tree and repair raise the design area from 8,558 um2 at
the floorplan to 9,704 um2 (55%) after the setup repair.

Runs
----

Each run is the full placement stage on the same netlist. Slack figures are
from ``flow/report_placed.tcl``, first with placement parasitics and then with
those of a global route.

=== ============================================================ ======== ========== ============ ===========
run change                                                       WNS (ps) TNS (ps)   WNS at GR    GR overflow
=== ============================================================ ======== ========== ============ ===========
A   stock placement stage, LVT and RVT, no setup repair after it -118.3   -66,349.4  -121.8 ps    0
B   A with the stock setup repair after detailed placement       -27.9    -4,443.6   -25.3 ps     0
C   B with the cell list kept out of the floorplan and            -77.6    -25,392.2  -68.6 ps     not read
    post-placement repairs
D   C with SLVT available to the repair                          +32.0    0          +34.0 ps     0
=== ============================================================ ======== ========== ============ ===========

Run A stopped 118 ps short on the flush paths and on the wakeup loop. Run B
met the target of -62 ps but is not valid: neither the stock floorplan repair
nor the stock repair after placement sets the platform's list of cells to
leave out, and 7,928 instances of ``*xp*`` cells came in through them.
``flow/dont_use.tcl`` now sets the list in both steps (run C), which cost
50 ps. Run D lets the repair use SLVT, which it does on 4,162 of 53,665
instances (7.8%, against the limit of 25%). Run D is the current state.

The global route of run D overflows on 3,324 tracks after its first pass and
ends with 2 tracks on 2 edges; the final congestion table shows no overflow.
Its fullest area, (54.7, 63.8) to (57.0, 66.1) um, is at 95% of what detailed
routing can fill. Layer usage runs from 20% (M2) to 37% (M4).

A trial with ``SETUP_SLACK_MARGIN = 60`` changed nothing, because the stock
repair after placement does not read it. A repair with ``-setup_margin 60``
run by hand on run D reached 33.5 ps on the flush paths, 56.7 ps on the
``ld_`` paths and 57.7 ps on the wakeup loop, so that trial was not kept.

Worst paths of run D
--------------------

All 20 worst paths start at ``fl_rob_id`` (625 ps budget) and end in the
credit counters of ``u_dispatch`` or in the broadcast delay lines of
``u_wakeup``.

======== ======== ======== ====== ===== ======================================================
slack    cell     wire     wire   gates path
======== ======== ======== ====== ===== ======================================================
32.0 ps  465.5 ps 29.7 ps  6.0%   19    fl_rob_id[4] to u_dispatch.g_credit[1].outstanding[4]
32.6 ps  444.8 ps 48.5 ps  9.8%   20    fl_rob_id[3] to u_dispatch.g_credit[0].outstanding[4]
32.6 ps  451.5 ps 42.7 ps  8.6%   19    fl_rob_id[3] to u_wakeup.g_port[0].rob_id[0][4]
33.6 ps  448.0 ps 43.0 ps  8.7%   20    fl_rob_id[3] to u_wakeup.g_port[0].flag_tag[0][6]
33.8 ps  442.2 ps 48.6 ps  9.9%   21    fl_rob_id[3] to u_dispatch.crd_count[2]
======== ======== ======== ====== ===== ======================================================

The worst path, stage by stage (arrival in ps): input at 647.7, port buffer
674.0, four inverters of the fanout tree 750.2, then the age compare with
``fl_rob_id`` (OA22, AO331, AO332, AO331, OA332, NOR2, OA331, AO332, INV;
each 27 to 46 ps) to 1019.8, the leave term of the selected entry (AND4,
OR2, OR2) to 1094.5, and the choice between the two precomputed credit
results (OA331, INV) to 1142.9. The required time is 1174.9 (35 ps
uncertainty, 40 ps setup of the scan flop). Wires are 6 to 10% of the delay
on these paths, so the distance from the flush pins is not the cause.

The cause is logic depth in the RTL. The select's leave term is not final
until the flush compare of the selected entry is done, and the credit count
and the delay-line kill wait for it in the flush cycle. The plan keeps 60 ps
on the ``fl_`` paths for the change of the kit, and the flow reaches about
33 ps, so the fix belongs to the RTL: the compare of each entry or
delay-line slot with ``fl_rob_id`` needs fewer levels (a precomputed
younger-than mask, for example), or the credit change of a flushed selection
moves to the cycle after the flush, as it already does for removed entries.

The other paths that the plan watches, in run D:

============================== ========
paths                          slack
============================== ========
wakeup loop (source ready)     59.4 ps
wakeup loop (flag ready)       65.7 ps
``ld_`` to the entries         59.4 ps
``fl_`` (worst of all)         32.0 ps
payload SRAM read to ``iss_``  881.2 ps
============================== ========

Scan
----

The swap turned 9,514 flops into SDFH flops. The four reset-synchronizer
flops keep their asynchronous reset and stay off the chains. The stitch after
the first global placement gave chains 0 to 6 of 1,348 or 1,349 core-clock
flops each and chain 7 of the 76 ring-clock flops, and a scan_en tree of 414
buffers in two levels with 17 buffers on the port. It found 24 registers
that capture from the other clock (the first stages of three synchronizers
and the 21 bits of the ring copy), and no chain ends on one of them.

Checks
------

The flow checks of ``flow/check_design.tcl`` first stopped both stages on
``rst_n`` and ``ring_rst_n``, which check_setup lists as inputs without
``set_input_delay``. The two resets are asynchronous and the constraints bound
them by ``set_max_delay`` alone, which the early sign-off run accepts
(``constrained`` passes and notes them as timed by ``set_max_delay``). The flow
check now takes the ports of ``ASYNC_INPUT_PORTS`` (``flow/config.mk``) out of
that one warning and still fails on any other port without a delay.

The flow checks were seen to fail on the bad inputs in tests/cases, which
``make pnr-check-cases`` runs (it passes only when every check fails):

================================= =============================================================
input                             findings
================================= =============================================================
``flow_bad_floorplan.tcl``        ``macro u_queue0.u_payload1.u_macro overlaps
                                  u_queue0.u_payload0.u_macro``; ``supply pin _046201_/VDD is
                                  not on a POWER net``
``flow_bad_constraints.sdc``      ``get_ports disp_vaild matches nothing``; 647 inputs and 675
                                  outputs without delay; 10,997 unconstrained endpoints
================================= =============================================================

``scripts/check_floorplan.py`` passes on run D (utilization 48.06%, aspect
1.600, every SRAM with its pins to the west beside a routing-only channel,
1,332 pins on their planned edges and layers, 8 chains holding every scan
flop, signals on M2 to M7, supply mesh and pins on M8 and M9). With
``tests/cases/floorplan_bad_layers.mk`` it fails on the pins of the north
and south edges (on M5, not M4) and on signal routing up to M8, and exits 1.

Not checked here
----------------

- Hold, the fast corner and clock skew: the clocks are ideal and only the
  slow corner is loaded.
- The SRAM clock hooks of the tree stage ran once in a trial of the stock
  tree step on run D (all 33 SRAM clock pins taken off before the tree and
  hung on its leaf nets after), outside ``make pnr-place``.
- The tap distance rule, static IR drop and the early sign-off run.
- Equivalence of ``build/pnr/3_place.v`` with the RTL. The repair after
  placement rebuilt 506 cones of logic and swapped pins on 368 instances,
  which the equivalence check must prove.
