Leakage recovery
================

The block is placed 96 times on the product, and after the kit update 10.8%
of its standard cells were SLVT and 16% LVT, as the flow's repair chose them
for the frozen design. The recovery stage (``make leakage``,
``leakage/recover.tcl``) swaps cells of the kit-update ECO's routed database to
a higher Vt of the same cell and drive wherever every path keeps 60 ps of
setup slack at SS. It cut the standard cells' leakage at SS by 59.8%, from
749.2 to 301.4 uW, with no cell, pin, wire or via moved.

Release 1.2.1
-------------

On the ECO of release 1.2.1 (11.1% SLVT) the stage started at +68.0 ps of
setup at SS. With the guard of 1 ps it swapped 12,828 instances and ended at
+61.0 ps in its own timing, but sign-off read +59.63 ps and failed its goal of
60 ps::

    FAIL  goals        10 of 11 items passed, 0 s
            fail setup_slack_ns: 0.05963 (at least 0.06)

The path runs from ``fl_rob_id[2]`` to ``u_wakeup.g_port[2].flag_valid[1]``.
Timed by the stage's own session on sign-off's SS parasitics it has +60.72 ps,
against +62.14 ps on the ECO's extraction: 0.3 ps of the difference is the
extraction, and the rest is the clock arrival at the register that the
``fl_`` input delay refers to, which sign-off's timer puts 1.3 ps later (358.5
against 357.2 ps). On the layouts of 1.1 and 1.2 sign-off had read 0.4 and
0.8 ps more than the stage. The guard is now 3 ps, about twice the
disagreement, so every batch keeps 63 ps in the stage's timing.

With the guard of 3 ps the stage swapped 12,936 instances, 1,741 from SLVT to
RVT, 3,284 from SLVT to LVT and 7,911 from LVT to RVT, with the worst setup at
+63.0 ps (257 s on four threads). ``make leakage-measure``::

    split        cells    SS uW     SS %   TT uW     TT %   FF uW     FF %
    SLVT        -5,025  -386.12  -75.44%  -63.18  -75.13%  -40.42  -74.96%
    LVT         -4,627   -61.23  -37.40%   -6.23  -37.19%   -3.37  -37.08%
    RVT         +9,652   +17.89  +20.09%   +1.30  +20.10%   +0.87  +20.35%
    total           +0  -429.46  -56.17%  -68.10  -63.45%  -42.91  -63.81%
    PASS standard-cell leakage: recovered 335.10 uW against eco 764.55 uW at SS, saving 56.17% (bar 40%)

That is 55.3% below release 1.0.1's ECO (749.2 uW), with the SLVT share at
2.8%. With the guard of 1 ps the saving had been 56.48% (332.72 uW). The
figures below are those of release 1.1.

Release 1.2
-----------

On the ECO of release 1.2 (9.0% SLVT, 17.8% LVT) the stage started at +60.2 ps
of setup at SS, within the 1 ps guard above the 60 ps floor. The paths there
held no swap to take back, and the stage stopped in its first settle. A start
within the guard now makes the floor alone the bound of every batch (a start
under the floor still stops the stage). The stage then swapped 10,321
instances, 1,220 from SLVT to RVT, 2,663 from SLVT to LVT and 6,438 from LVT
to RVT, with the worst setup at +60.0 ps (268 s on four threads). ``make
leakage-measure``::

    split        cells    SS uW     SS %   TT uW     TT %   FF uW     FF %
    SLVT        -3,883  -331.93  -70.08%  -54.69  -69.97%  -35.14  -69.91%
    LVT         -3,775   -42.27  -31.45%   -4.28  -31.20%   -2.31  -31.07%
    RVT         +7,658   +13.85  +14.18%   +1.01  +14.20%   +0.67  +14.35%
    total           +0  -360.35  -51.06%  -57.96  -58.55%  -36.78  -58.98%
    PASS standard-cell leakage: recovered 345.32 uW against eco 705.67 uW at SS, saving 51.06% (bar 40%)

The saving is smaller than 1.1's 59.8%. This ECO starts with fewer SLVT cells
(9.0% against 10.8%) and less setup slack (+60.2 ps against +67.5 ps); no run
separated the two. The figures below are those
of release 1.1.

Leakage before and after
------------------------

``make leakage-measure`` (``scripts/leakage.py``) reads both DEFs and the
kit's Liberty files of each corner, and takes each cell's state-independent
leakage (the ``leakage_power`` groups without a condition). Fill, decap and
tap cells have no Liberty view and are not counted. The SRAM macros are kept
apart; their typical views give 2,191.3 uW at every corner, three times the
standard cells' leakage at SS before the recovery. The figures are those of
``make leakage-measure`` on the database of trial 4.

=========== ========= ========= ========= ========= ========= =========
split       1.0.1 SS  1.1 SS    1.0.1 TT  1.1 TT    1.0.1 FF  1.1 FF
=========== ========= ========= ========= ========= ========= =========
SLVT        524.83    97.72     86.49     16.36     55.55     10.59
LVT         128.20    92.40     13.15     9.52      7.14      5.18
RVT         96.16     111.24    7.01      8.11      4.60      5.33
registers   67.68     46.13     7.11      3.68      4.46      2.29
clock tree  5.27      5.27      0.38      0.38      0.24      0.24
other logic 676.23    249.96    99.16     29.93     62.60     18.57
total       749.18    301.36    106.65    33.99     67.29     21.10
saving                59.8%               68.1%               68.6%
=========== ========= ========= ========= ========= ========= =========

All figures are in uW. The FF libraries are characterized at 0 °C, so FF
leaks less than TT. Before the recovery SLVT cells were 10.8% of the
instances and 70% of the leakage at SS.

=============================== ============== ==============
instances                       1.0.1          1.1
=============================== ============== ==============
SLVT                            6,534 (10.8%)  1,315 (2.2%)
LVT                             9,751          6,984
RVT                             44,339         52,325
swapped SLVT to LVT                            3,317
swapped SLVT to RVT                            1,902
swapped LVT to RVT                             6,084
of them registers                              277
=============================== ============== ==============

The 6,084 swaps from LVT to RVT include the 445 buffers of the ``scan_en``
tree and the scan outputs, which are untimed in ``func`` and have over 5 ns
of slack in ``shift``.

Timing
------

``leakage/timing.tcl`` times the start and the result in each mode at each
corner, one corner a session, on the raised-capacitance SPEF. Sign-off's
figures for 1.0.1 come from its release run at 1054b04, and for 1.1 from
the run of ``signoff run signoff/isq_leakage.toml -j 8 --record`` on the
database of trial 4 (commits 1ecbb0f to 5428708 with the views rebuilt), which
ended in SIGNOFF PASS (30 checks) in 91 minutes.

===================== ========== ========== ============ ============
figure                1.0.1      1.1        1.0.1        1.1
                      stage      stage      sign-off     sign-off
===================== ========== ========== ============ ============
setup, func, SS       62.3 ps    61.0 ps    67.5 ps      61.4 ps
setup, func, TT       not timed  not timed  219.9 ps     213.5 ps
setup, func, FF       290.1 ps   285.4 ps   295.1 ps     289.2 ps
setup, shift, SS      5,438.9 ps 5,416.0 ps 5,445.1 ps   5,420.3 ps
hold, func, SS        17.9 ps    18.0 ps    18.2 ps      18.3 ps
hold, func, FF        7.1 ps     7.5 ps     7.6 ps       6.8 ps
hold, shift, FF       7.1 ps     7.5 ps     7.6 ps       6.8 ps
power, TT, workload                         121.17 mW    120.83 mW
of it leakage                               2.27 mW      2.22 mW
static IR drop, VSS                         1.56%        1.56%
===================== ========== ========== ============ ============

On the 1.0.1 database the stage's timing read the worst setup path 5.2 ps
lower than sign-off, a path from ``fl_rob_id`` whose budget counts from the
mean clock arrival that each of them picks. On the result the two agree
within 0.4 ps (61.0 against 61.4 ps). The stage holds 61 ps, the floor and a
guard of 1 ps.

Hold at FF fell by 0.8 ps at sign-off on the same path as in 1.0.1, from
``disp_imm[18]`` into ``u_dispatch.g_slot[0].d1_imm[18]``, whose two buffers
are RVT and were not swapped. Sign-off's reference register for the port
budgets moved from ``u_queue3.g_entry[1].src_tag[0][7]`` (clock at 145.2 ps)
to ``u_rename.g_checkpoint[20].saved_head[6]`` (144.3 ps), since the register
swaps shifted the clock arrivals, and the input delay moved with it.

Sign-off's power and its leakage share are taken at TT on the workload and
include the SRAMs' typical power, which is most of the total.

The endpoints of ``func`` at SS moved towards the floor:

=============== ======= =======
setup slack     1.0.1   1.1
=============== ======= =======
60 to 80 ps     9       992
80 to 100 ps    117     219
100 to 120 ps   340     297
120 to 140 ps   373     257
140 to 200 ps   267     1,046
200 to 400 ps   2,532   1,649
400 ps and over 18,261  17,439
=============== ======= =======

How the swaps are chosen
------------------------

The stage loads the slow corner alone with the ``func`` constraints, as
sign-off does for setup, so that the port budgets take the mean clock arrival
of that corner. Clock-tree buffers and clock gates keep their cells. Registers
may be swapped: a trial DEF with one register swapped from RVT to LVT passed
sign-off's ``frozen`` check with no change to ``clock_tree``. SLVT to LVT goes
first, because each such swap saves about five times what a swap from LVT to
RVT saves, and within each step the instance with the largest gain goes first,
the gain being its leakage at SS before and after the swap by the router's
power report. A swap stands if the paths through the cell and through the
cells that drive it keep 61 ps.

That check alone was not enough. In the first trial (registers kept, no
batches) the swaps that had each passed it left the design at 59.2 ps, on a
path from ``u_queue0.g_entry[13].flag_ready[0]`` to
``u_dispatch.g_slot[0].d2_flag_src_ready[1]``. The stage now times the whole
design after every 200 swaps and takes back the batch's swaps that lie on a
path under the floor. Where none lies on such a path, the earlier swaps on it
go back to their first cell, and after those the swaps that load its nets. A
second round, in batches of 20, tries again every instance that is still SLVT
or LVT.

======= =================================================== ========= ======== ============
trial   change                                              setup SS  saving   result
======= =================================================== ========= ======== ============
1       swap check per cell, registers and scan buffers     59.2 ps   56.3%    under the
        kept                                                                   floor
2       whole design timed every 200 swaps, registers       61.0 ps   57.5%    met
        swapped
3       second round in batches of 20                       61.0 ps   58.6%    met
4       scan buffers swapped                                61.0 ps   59.8%    met, kept
5       outputs of the cells that a swapped cell drives     61.0 ps   59.9%    met, not
        watched too (after the probe below)                                    adopted
======= =================================================== ========= ======== ============

The first round took 5,230 of 6,534 SLVT cells to LVT; 1,261 were refused by
the check on their own paths and 43 were taken back in the batches. It then
took 7,772 of 14,903 LVT cells to RVT, with 6,974 refused and 157 taken back.
The second round added 122 and 87. Trial 2 also ran into 76 instances that an
earlier take-back had returned to SLVT while they waited in the LVT step, and
the stage tried to give them a cell that does not exist. The stage now skips
such an instance and stops if a cell does not take its new master.

The stage takes 6 to 9 minutes on four threads. Two runs of trial 4, before and
after a guard against banned cells was added, gave the same DEF.

Why the check on a cell's own paths misses
------------------------------------------

``make leakage-probe`` (``leakage/probe.tcl``), run at commit 7789212 on the
build of the clean-checkout run of commit bcf8f5c, settles it. Its first part
replays the stage's 11,303 swaps one at a time with the stage's queries, then
recomputes every delay::

    11303 swaps replayed; worst setup 61.00 ps incremental, 61.00 ps with every delay recomputed
    2811 endpoints under 200 ps; 0 differ by more than 0.05 ps; largest difference 0.00 ps

so the router's incremental timing is exact, and not the cause. Its second part
repeats the stage's first step with the whole design timed after each swap,
and stops at the first three swaps that pass the check and still take the
worst slack under 61 ps::

    case 1, try 2220: rebuffer5753 INVx4_ASAP7_75t_SL to INVx4_ASAP7_75t_L
      worst setup 61.47 to 60.99 ps; the local check read 70.24 ps on 2 pins
      worst path to u_queue0.g_entry[15].src_ready[1]$_DFF_P_/D; the swapped cell on it: no
      the swapped cell drives a side input of the path: remap6874/A1 (the path leaves by remap6874/Y)
    case 2, try 3506: u_core_reset/rebuffer4325 INVx3_ASAP7_75t_SL to INVx3_ASAP7_75t_L
      worst setup 61.01 to 60.98 ps; the local check read 480.69 ps on 2 pins
      the swapped cell drives a side input of the path: remap8325/A (the path leaves by remap8325/Y)
    case 3, try 5252: remap8941 AO22x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_L
      worst setup 61.05 to 60.98 ps; the local check read 107.75 ps on 5 pins
      the swapped cell drives a side input of the path: remap6976/A (the path leaves by remap6976/Y)

In each case the swapped cell drives another input of a cell on the worst
path, and the path passes neither the swapped cell nor its driver. The
router's timer keeps one worst transition time for each pin, the largest over
every arc into it whatever that arc's arrival, as case 1 shows. The slower transition of the swapped cell's
output raises the worst transition at the shared cell's output, and the worst
path, which arrives through another input, takes it downstream. In case 1 the
falling transition at ``remap6874/Y`` rose from 57.44 to 59.98 ps with that
cell's own delay unchanged (27.84 ps), and the next buffer's delay rose from
47.71 to 48.17 ps; the path lost 0.48 ps. In case 2 a reset buffer with
480 ps of slack cost the ``fl_rob_id`` path to queue 2's issue clock gate
0.02 ps in the same way. Whether sign-off's timer keeps transitions the same
way was not checked; its worst setup on the recovered design (+61.4 ps) lies
0.4 ps from the stage's. A check that also watched the output pins
of the cells that the swapped cell drives would see them; the stage of release
1.1 does not, and leaves them to the batches, which took back 200 swaps.

Trial 5 (leak-5 in the run table) ran the stage on the same ECO database with
that wider check, the output pins of every cell on the swapped cell's output
nets added to those watched, and nothing else changed. The batches then took
back 74 swaps in place of 200 (none in the SLVT steps), 11,164 swaps stood in
place of 11,303, and the stage's worst setup at SS was again 61.0 ps.
``scripts/leakage.py`` read 300.16 uW at SS, 59.94% below the ECO, against
301.36 uW (59.77%) for the committed stage: 1.2 uW more. The trial's database
was not timed by sign-off, and the committed stage was kept for release 1.1.

What limits further recovery
----------------------------

The stage writes ``reports/kept.rpt`` with the slack through every cell that
is left in SLVT or LVT and the endpoint of its worst path. Of the 1,315 SLVT
cells, 1,305 sit on paths with 60 to 70 ps and 10 with 70 to 80 ps. Of the
6,984 LVT cells, 5,763 sit on paths with 60 to 70 ps. Most of those paths end
in the wakeup loop:

::

   1315 instances left in the flavour SL, by the setup slack through them, ps:
     60 to 70         1305
     70 to 80           10
   the endpoints of their worst paths, by name:
        411  u_queueN.g_entry[*].flag_ready[*]$_DFF_P_/D
        336  u_queueN.g_entry[*].src_mark[*][*]$_DFF_P_/D
        203  u_queueN.g_entry[*].src_ready[*]$_DFF_P_/D
         60  u_queueN.g_entry[*].valid$_SDFF_PPN_/D
         56  u_queueN.u_issue_gate.u_icg/ENA

The worst path after the recovery runs from one entry's flag-ready register
through the flag broadcast compare to another entry's flag-ready register,
22 cells deep, of which 7 are still SLVT:

::

   47.7    0.0  338.2 ^ u_queue2.g_entry[7].flag_ready[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    9.2   48.9   56.2  472.3 v _052167_/Y (OR3x2_ASAP7_75t_SL)
    2.0   25.9   55.8  528.0 v _052168_/Y (OR4x2_ASAP7_75t_SL)
   18.0   97.9   48.6  576.6 ^ _052169_/Y (INVx2_ASAP7_75t_SL)
   ...
          13.0    0.0 1439.3 ^ u_queue0.g_entry[4].flag_ready[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       61.0   slack (MET)

A further cut needs slack on the wakeup loop itself, which the floor keeps
for the SRAM estimates and a later metal ECO.

Checks
------

================================== ===========================================================
check                              result
================================== ===========================================================
``make leakage-check``             PASS: 11,303 masters changed, all Vt swaps of the same
(``scripts/vt_swap_check.py``)     cell and drive, footprints equal by the LEFs, no banned
                                   cell, no pin, net, wire or special net changed, SLVT
                                   share 2.2%
``make leakage-check-cases``       a drive changed, a banned cell brought back, a cell moved,
                                   a wire moved and a function changed each fail for their
                                   own reason; a cut DEF cannot be compared
``make leakage-gds-check``         PASS: 884,155 placements, 11,303 of another flavour in 215
(``scripts/gds_vt_diff.py``)       pairs of cells, the pairs differ only on layers 97 and 98
``make leakage-gds-check-cases``   the kit-update ECO's GDS against the frozen one fails
``make leakage-measure-cases``     14 small bad or good inputs of ``scripts/leakage.py``
``make scan-flush``                all 8 chains of the recovered netlist flush
``make equivalence``               the recovered netlist is equivalent to the RTL
``make leakage-reports``           skew and insertion delay as 1.0.1 (45.5 ps, 301.7 to
                                   347.3 ps at SS), SLVT share 2.2%
================================== ===========================================================

What failed or went unchecked
-----------------------------

- The check of each swap on its own paths misses changes that the timing
  of the whole design then finds: a swap slows the transition on a side input
  of a cell on a critical path, and the timer's worst transition at that
  cell's output carries it down the path (``make leakage-probe``, above).
  The stage does not watch the outputs of the cells that a swapped cell
  drives; the batches and the timing sessions after the stage stand in for
  that. A trial with that wider check saved 1.2 uW more at SS (trial 5) and
  was not timed by sign-off or adopted.
- The stage times TT only through sign-off.
- Both SRAM views are typical only, so the paths through them, and the
  macros' leakage, are estimates.
- The second round found little (209 swaps), so the refusals of the first
  round are those of the check on each cell's own paths, not of the batches.
