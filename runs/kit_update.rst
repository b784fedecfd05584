Kit-update ECO
==============

The kit revision bans the x1 drive of every XOR2, XNOR2 and three-input
AOI/OAI cell and the smallest clock gate, in every Vt, and raises wire
capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The ECO carries the
signed-off database through it without a change to the RTL or to the frozen
design's scripts.

Release 1.2.1
-------------

The ECO of release 1.2.1 ran on the frozen layout of the RTL with the ring
release mend (runs/reset.rst), with the scripts and kit files of release 1.2.
All 377 banned instances became the xp5 cell of their own Vt, and no buffer
was added for a replacement:

=========== ===== ===== ===== =====
cell        LVT   RVT   SLVT  total
=========== ===== ===== ===== =====
AOI21x1     20    12    42    74
OAI21x1     12    122   31    165
XNOR2x1     64    7     15    86
XOR2x1      23    9     20    52
=========== ===== ===== ===== =====

Beyond the replacements the repair resized one cell (0.00% of 61,767, ``make
eco-check``); none was added, removed or moved. The ECO's own timing, with
both corners and the flow's SDC::

    eco start: slow.max 71.8, slow.min 18.7, fast.max 289.7, fast.min 7.1 ps
    eco final: slow.max 63.0, slow.min 18.4, fast.max 283.7, fast.min 7.1 ps

The leakage recovery reads +68.0 ps of setup at SS at its start, and sign-off
+73.8 ps (``signoff.rst``).

Release 1.2
-----------

The ECO of release 1.2 ran on the frozen layout of the mended RTL (runs/reset.rst)
with the same kit files. Its replacements keep 60 ps of setup slack at SS
through each replaced cell where a candidate allows it, and its repair works
to 60 ps (20 and 10 ps before): on the flush paths into the issue clock gates
up to three banned cells lie on one path, and the leakage recovery keeps
60 ps on this database. The flow's SDC, which the ECO times with, carries
25 ps more clock uncertainty at the 68 clock gates behind ``ld_`` and ``fl_``,
so the ECO reads those paths 25 ps tighter than sign-off does.

=========== ===== ===== ===== =====
cell        LVT   RVT   SLVT  total
=========== ===== ===== ===== =====
AOI21x1     48    15    33    96
OAI21x1     25    118   32    175
XNOR2x1     33    6     34    73
XOR2x1      17    5     18    40
=========== ===== ===== ===== =====

Of the 384 banned instances, 381 became the xp5 cell of their own Vt and
three SLVT ones the x2 cell (one XNOR2, two XOR2); no buffer was added for a
replacement. Beyond the replacements the repair resized 17 cells. Two of them
it widened (INVx3 to INVx4, INVx4 to INVx5), and the resizer moved one to
another row to fit, which sign-off's frozen placement and its goal of no moved
cell failed. A cell that the repair widened now takes its start's master and
place back, so 15 cells are resized (0.02% of 63,070, ``make eco-check``) and
none moved. The ECO's own timing, with both corners and the flow's SDC::

    eco start: slow.max 55.3, slow.min 12.7, fast.max 273.9, fast.min 5.5 ps
    eco final: slow.max 47.9, slow.min 12.3, fast.max 271.1, fast.min 5.5 ps

The leakage recovery, which times the ECO's database with the ``func`` SDC at
SS alone on the ECO's own extraction, reads +60.2 ps of setup at its start
(+63.8 ps with the two widened cells). Sign-off, with its own extraction, reads
+67.3 ps (``signoff.rst``).

Derived changes
---------------

``make kit-update`` (``scripts/kit_update.py``) read every Liberty file of
the installed kit (LVT, RVT, SLVT and SRAM, at SS, TT and FF) and classed
each single-output cell by the truth table of its function. It banned 20
cells, the same in every corner of a Vt:

=========== ====================================================== =======================
Vt          banned                                                 legal drives kept
=========== ====================================================== =======================
LVT, RVT,   ``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1``,     XOR2, XNOR2: xp5, x2;
SLVT, SRAM  ``ICGx1``                                              AOI21, OAI21: xp33, xp5
=========== ====================================================== =======================

``ICGx1`` is the smallest of the ten clock gates (0.26244 um2). The design
uses ``ICGx2`` in every clock-gate wrapper, so no clock gate is replaced.

========= ================= ================= =======
layer     old (fF/um)       new (fF/um)       factor
========= ================= ================= =======
M2        0.184542          0.2029962         1.10
M3        0.153955          0.1693505         1.10
M4        0.189434          0.20080004        1.06
M5        0.171593          0.18188858        1.06
M6        0.176146          0.18671476        1.06
M7        0.147030          0.1558518         1.06
========= ================= ================= =======

M1 carries a placeholder capacitance in the platform's layer RC, so only the
extraction rules change it. In the extraction rules every coupling and fringe
value on metals 1 to 3 was multiplied by 1.10 and on metals 4 to 7 by 1.06
(4,010 values in 165 tables), resistance and metals 8 and 9 unchanged. The
script reads both files back and fails unless each value changed by exactly
its factor. Ten bad inputs (``make kit-update-cases``) each made it fail:
a Liberty set without XNOR2, without an x1 XOR2 or without a clock gate, an
unparsable function, rules without metal 5, a table whose count does not
match, an unknown rules line, and layer RC without M4 or with an unknown line.

The ECO stage
-------------

``make eco`` (``eco/eco.tcl``) reads the frozen ``6_final.odb`` with both
corners' libraries, extracts it with the raised rules and times it. It then
replaces each banned instance by the smallest legal drive of the same cell and
Vt that keeps at least 20 ps of setup slack through the cell at SS, or else
by the larger drive or the xp5 cell with a buffer on its output. Repair at the
raised capacitance follows, with only resizing and buffering allowed and the
banned cells and the flow's own barred cells as don't-use. Hold repair works
only on endpoints that miss hold, with no margin. Unchanged cells are locked
while the new and resized cells are legalized, the touched nets are routed
anew, and fill is put back. The stage runs in 35 s on four threads.

Every banned instance became the xp5 cell of its own Vt. No path needed the
strength of the x1 cell, so no buffer was added for a replacement. The lowest
setup slack through a replaced cell at SS was 66.3 ps, against the reserve of
20 ps:

=========== ===== ===== =====
cell        LVT   RVT   SLVT
=========== ===== ===== =====
AOI21x1     38    17    30
OAI21x1     18    46    36
XNOR2x1     32    4     32
XOR2x1      24    10    28
total       112   77    126
=========== ===== ===== =====

The xp cells are on the platform's don't-use list, which the flow's placement
and repair keep to ease congestion, and the ECO uses xp5 cells all the same.
Once x1 is banned, AOI21 and OAI21 keep only their xp33 and xp5 drives, and
XOR2 and XNOR2 keep xp5 and x2. An xp5 cell is narrower than the x1 cell that
it replaces (0.270 against 0.432 um for AOI21 and OAI21, 0.486 against
0.648 um for XOR2 and XNOR2), so it takes the x1 cell's place with the same
origin and no other cell moves. The router left 0 markers on the replaced
cells, as in the whole layout, and sign-off's drc, lvs and routing checks
passed.

Hold repair
-----------

The first ECO, in release 1.0, ran the router's hold repair with a margin of
0 and no other limit. Its own timing before the repair found no endpoint that
missed hold, and the repair reported none::

    eco start: slow.max 74.7, slow.min 17.9, fast.max 294.6, fast.min 5.9 ps

The repair then padded 334 endpoints that met hold by a few picoseconds,
which the router does by default to allow for coupling and variation. It
added 193 buffers, resized 95 cells and left +10.4 ps at FF in its own timing.
These buffers answered no miss. The ECO now lets hold repair work only on
endpoints below the margin (``tools/eco.mk``), so on this database it changes
nothing, and the ECO changes only the 315 banned instances.

The ECO's worst hold endpoint is sign-off's, ``disp_imm[18]`` into the first
dispatch stage, but its own figure is 1.7 ps lower (+5.9 ps against sign-off's
+7.6 ps on the same layout). The ECO times both corners in one session with
the flow's SDC of the frozen layout, whose port budgets count from the clock
pin of ``u_dispatch.g_slot[3].d1_imm[41]``, the register at the mean arrival
when the frozen layout was built. Sign-off times each corner alone and takes
the register nearest that corner's mean arrival on the extracted tree (at FF
``u_queue3.g_entry[1].src_tag[0][7]``, whose clock arrives 1.6 ps later), so
its input ports launch later. In a session with both corners, the FF view of
RVT XOR2 and XNOR2 also loses the non-unate arc that the SS view lacks. The
offset makes the ECO's hold figure the more pessimistic, it changes no
decision (no endpoint misses hold in either, and every replacement keeps over
66 ps of setup against its reserve of 20 ps), so the ECO was not changed for
it.

Results
-------

The figures of the frozen design come from the clean-checkout ``make
signoff`` at commit 8b7250c, the middle column from sign-off's slack check on
the frozen layout extracted with the raised rules (a trial copy of the ECO's
configuration run before the ECO existed), and the ECO's from the whole
sign-off run ``signoff run signoff/isq_eco.toml -j 8 --record`` at commit
b5e0cfa (``signoff.rst``).

================================== ============== ================ ==============
figure                             frozen design  frozen, raised   ECO, raised
                                                  capacitance      capacitance
================================== ============== ================ ==============
setup, SS (worst, ``fl_`` path)    +75.1 ps       +73.0 ps         +67.5 ps
hold, SS                           +18.3 ps       +18.2 ps         +18.2 ps
hold, FF                           +6.0 ps        +7.3 ps          +7.6 ps
setup, shift mode, SS              +5.449 ns                       +5.445 ns
banned instances                   315            315              0
instances added, resized           0, 0                            0, 315
instances removed, moved                                           0, 0
changed beyond the replacements                                    0, 0.00%
macros and pins moved                                              0
static drop, VSS and VDD           1.56%, 1.13%                    1.56%, 1.13%
router markers, drc, lvs           0, pass, pass                   0, pass, pass
cell area                          8,895.8 um2                     8,882.0 um2
power, workload (TT)               120.9 mW                        121.2 mW
SLVT share of instances            10.8%                           10.8%
================================== ============== ================ ==============

``scripts/eco_check.py`` (``make eco-check``) measured the ECO against the
frozen DEF::

    banned instances: 315 in the start, 0 in the ECO
    macros: 17, moved or changed 0, added 0
    pins: 1336, moved or changed 0
    instances: 62301 in the start, 62301 in the ECO, fill and decap aside
    replacements: 315 banned instances, 0 buffers on their outputs
    changed beyond the replacements: 0 instances, 0.00% (limit 5.00%)

Sign-off's ``frozen`` check held ports, pins, pin order, outline, logic,
placement and the clock tree unchanged, with 315 cells resized, none added,
removed or moved, and 1,010 nets rerouted. The goal on all changes, the
replacements included, read 0.52% of the instances.

The replacements cost 8 ps of setup at SS (the worst path through a replaced
cell kept 66.3 ps) and the raised capacitance about 2 ps. The stage's own
estimate at global route read 39.0 ps, pessimistic against the extracted
figure, so the detailed route was started on it. Release 1.0's ECO, with the
padding buffers, read +68.4 ps of setup, +10.3 ps of hold at FF, 8,898.8 um2
and 121.2 mW at sign-off.

Hold and the clock tree
-----------------------

The kit update replaces no clock gate, because the smallest gate is ``ICGx1``
and the design uses ``ICGx2``. Clock arrival therefore moves only by the raised
capacitance of the clock wires, on M4 to M7 (6%). The clock reports of the own
checks, at the corners' late arrival and without derates:

========== ====================== ======================
corner     frozen design          ECO, raised capacitance
========== ====================== ======================
SS         297.6 to 341.4 ps,     301.7 to 347.3 ps,
           skew 43.8 ps           skew 45.5 ps
FF         148.7 to 177.8 ps,     150.8 to 180.2 ps,
           skew 29.1 ps           skew 29.4 ps
========== ====================== ======================

The tree arrives 2 to 6 ps later at every register and its skew moves by
less than 2 ps, so the hold margin of the frozen design (+6.0 ps at FF, from
``disp_imm[18]`` into D1) is not consumed by the clock. Data paths gain more
delay from the capacitance than the clock does, and hold at FF rose to
+7.3 ps before the ECO touched a cell and +7.6 ps after it. A future change
that replaced clock gates would move clock arrival at the gated registers by
the difference in the gates' delay, and would then need hold margin of its
own.

Bad inputs of the ECO's own check
---------------------------------

``make eco-check-cases`` damages copies of the ECO's DEF, and
``scripts/eco_check.py`` fails on each for its own reason::

    FAIL 1 macros moved, changed or added
    FAIL 1 pins moved or changed
    FAIL 1 banned instances remain
    FAIL 6.32% of instances changed beyond the replacements
    ERROR cannot compare: no END COMPONENTS
