Whole sign-off runs
===================

Each run is ``signoff run signoff/isq.toml -j 12 --record`` on a layout built
by ``make synth`` and ``make pnr-final`` from the named commit, with both modes
(``func`` and ``shift``) timed at the slow (SS), typical (TT) and fast (FF)
corners. Both SRAM views are typical only, so every path, power and drop figure
that touches an SRAM is an estimate.

Release 1.2.1: clean checkout of 89cd00a with the release bars
--------------------------------------------------------------

``make signoff SIGNOFF_OPTIONS="-j 12 --release"`` in a fresh clone of commit
89cd00a with an empty ``build/`` rebuilt synthesis, the layout, the kit update,
the ECO, the leakage recovery and the hand-off views, signed off each level
against the record written by the runs below, and ran the project's own checks
of each level; it started at 14:12 and ended at 16:13 UTC with exit status 0.
The last lines of the three sign-off runs::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS isq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isq_leakage: 30 passed; not applicable: lock, antenna, levels, faults

The clone had no locked files beside it (``lock``: "there is no ../shared/lock,
so nothing was compared"). ``signoff run signoff/LEVEL.toml --only lock`` in
the working checkout, whose files equal 89cd00a, passed on each level (3, 2
and 2 items). The own checks passed on every level; among them ``make
ring-release`` (3 runs, and its bad input failing on the lost write), ``make
reset-paths`` on each final netlist (no path), the X check, scan flush and
equivalence, and the model check::

    model check: 12 runs, 95 figures beyond a bound, 95 of them listed in signoff/pending, 0 not listed: PASS

The views that the clone built equal those committed at 89cd00a byte for
byte (six Liberty models, the LEF and the pin order). Its figures equal the
record runs' below: setup at SS +88.4, +73.8 and +64.8 ps, hold at FF +6.2,
+6.3 and +6.2 ps, power 120.75, 121.04 and 120.65 mW, static drop 1.56% (VSS,
10.9 mV) and 1.13% (VDD) on each level, and 36,448, 36,485 and 36,485
stock-rule markers of the drc deck, which are not judged.

Release 1.2.1: record runs on the build of 14257c3
--------------------------------------------------

Before the release run, each level was signed off with ``signoff run
signoff/LEVEL.toml -j 10 --record`` on the build of the working checkout,
whose flow inputs are those of the named commits, to write the figures that
the release bars compare. On the build of daf5a9b the frozen design and the
ECO passed; the leakage recovery, whose stage kept a 1 ps guard, failed one
goal::

    SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL isq_leakage (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
            fail setup_slack_ns: 0.05963 (at least 0.06)

With the guard at 3 ps (14257c3, runs/leakage.rst) the frozen design and the
ECO are unchanged. The recovery was rebuilt with its views, its own checks
passed, and ``--only bench,size,placement,routing,power,slack,electrical,goals,rebuilt,frozen
--record`` renewed its figures; the figures of the checks left out (the
timing audit's counts of endpoints and exceptions) depend on the netlist and
the constraints alone, which the swaps do not change. Every check run passed,
``goals`` 11 of 11 and ``rebuilt`` 8 of 8.

=============================== =============== =============== ===============
figure                          ``isq``         ``isq_eco``     ``isq_leakage``
=============================== =============== =============== ===============
setup, SS                       +88.4 ps        +73.8 ps        +64.8 ps
hold, FF                        +6.2 ps         +6.3 ps         +6.2 ps
setup, ``shift``, SS            +5.28 ns        +5.27 ns        +5.27 ns
IR drop, VSS                    1.56%           1.56%           not run
power, TT, workload             120.75 mW       121.04 mW       120.65 mW
utilization                     56.66%          56.57%          56.57%
drc stock-rule markers          36,448          36,485          not run
=============================== =============== =============== ===============

The worst setup path at SS runs from ``fl_rob_id[3]`` to
``u_wakeup.g_port[2].dst_valid[0]`` on the frozen design and the ECO, and
from ``fl_rob_id[6]`` to ``u_dispatch.history_valid[1][0]`` on the recovered
design. The worst hold at FF is ``d2_imm[5]`` into a payload SRAM's write
data on the frozen design and ``disp_imm[60]`` into ``d1_imm`` on the other
two.

Release 1.2: clean checkout of 561f56b, brought to 6737703
----------------------------------------------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --release --record"`` in a fresh clone of
commit 561f56b with an empty ``build/`` rebuilt synthesis, the layout, the kit
update, the ECO, the leakage recovery and the hand-off views from the mended
RTL, and ran the project's own checks on all three levels, which passed. Its
three sign-off runs stopped at once, since the sign-off refuses ``--record``
with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Each level was then signed off in the same checkout with ``signoff run
signoff/LEVEL.toml -j 12 --record``. The frozen design passed. The ECO failed
its frozen placement and its goal of no moved cell (``fail placement: 1
changes: rebuffer7694 (was 61.614 79.92 MY, is 61.722 80.19 R180)``): its
repair had widened two inverters, and the resizer had moved one to another
row. The recovered design's run was stopped, since its start would change.
With the ECO's mend (commit 877abea, runs/kit_update.rst) and the
leakage recovery's (ca52f73, runs/leakage.rst) pulled into the checkout, make
rebuilt the ECO, the recovery and the views, the own checks of both passed
again (the model check with the misses listed at 6737703), and the two levels
were signed off again with ``--record``. The views that the checkout built
equal those committed at 6737703. The last lines::

    SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isq_leakage: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote the figures of each level to ``signoff.csv`` and compared
none. The release bars were not applied to release 1.2.

=============================== =============== =============== ===============
figure                          ``isq``         ``isq_eco``     ``isq_leakage``
=============================== =============== =============== ===============
setup, SS                       +90.2 ps        +67.3 ps        +60.8 ps
hold, FF                        +3.4 ps         +4.5 ps         +5.2 ps
setup, ``shift``, SS            +5.33 ns        +5.33 ns        +5.33 ns
IR drop, VSS                    1.56%           1.56%           1.56%
power, TT, workload             120.86 mW       121.15 mW       120.86 mW
utilization                     57.14%          57.05%          57.05%
drc stock-rule markers          36,493          36,521          36,521
=============================== =============== =============== ===============

The frozen design's worst setup path runs from ``u_queue2.flushed_entries[5]``
to a credit counter, the ECO's from ``fl_rob_id[3]`` to ``crd_count[16]``, the
recovered design's from ``fl_rob_id[7]`` to ``u_queue0.flushed_entries[14]``;
the worst hold at FF is ``disp_imm[155]`` into ``d1_imm`` on all three levels.
On the recovered design ``rebuilt`` found the committed LEF, pin order and six
Liberty models equal to those built in the checkout (8 of 8).

Release 1.1.1: clean checkout at commit ac00f5c, release bars
--------------------------------------------------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --release"`` in a fresh clone of commit
ac00f5c with an empty ``build/``, on a machine that had none of the earlier
builds, rebuilt synthesis, the layout, the kit update, the ECO, the leakage
recovery and the hand-off views with the six calibrated timing models (20
minutes), then ran the whole sign-off of each level under the release bars
and the project's own checks on each, the model check among them. It took 2
hours 39 minutes, of which the three levels' sign-off runs took 41, 34 and 58
minutes, with nothing else running beside them. The last lines of the three
levels::

    SIGNOFF PASS isq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_leakage: 31 passed; not applicable: antenna, levels, faults

``record`` passed on each level against ``signoff.csv`` (19, 20 and 19
figures). On ``isq_leakage``, ``rebuilt`` found the committed LEF, pin order
and six Liberty models (``func`` and ``shift`` at SS, TT and FF) equal to
those built in the run::

    PASS  rebuilt      8 of 8 items passed, 15 s

The three DEFs are those of release 1.1 byte for byte: their digests match
the ones recorded for release 1.1 below (``f01c6ba8...``, ``dbaaa785...``,
``0494a485...``). The GDS digests differ from those of 1.1, since each GDS carries the date of its writing in
its library header; no GDS of 1.1 was kept to compare further, and the GDS
layer check of the run found again 11,303 placements of another flavour
between the ECO's GDS and the recovered one and no other change. The
recovered design's figures are those of release 1.1: setup +61.4 ps at SS,
hold +6.8 ps at FF, 120.83 mW, leakage 301.36 against 749.18 uW at SS
(59.77%), 37,140 stock-rule markers in the drc sample.

The project's own checks passed on all three levels: floorplan and scan
targets, SLVT share (2.2% on the recovered design), skew and insertion delay
(45.5 ps and 301.7 to 347.3 ps on ``clk`` at SS on the recovered layout),
scan flush through the 8 chains of each netlist, the X check of the RTL,
equivalence of each final netlist with the RTL (three EQUIVALENT verdicts),
the ECO's limits, the swap check and its bad copies, the leakage
measurement, the GDS layer check and its failing case, the views check
(1,334 pins, six models) and the model check, whose summary gave the twelve
rows of the run at be11654 figure for figure (``timing_model.rst``) and
ended::

    model check: 12 runs, 163 figures beyond a bound, 163 of them listed in signoff/pending, 0 not listed: PASS

Release 1.1: clean checkout at commit bcf8f5c, release bars
-----------------------------------------------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --release"`` in a fresh clone of commit
bcf8f5c with an empty ``build/``, on a machine that had none of the earlier
builds, rebuilt synthesis, the layout, the kit update, the ECO, the leakage
recovery and the hand-off views (21 minutes), then ran the whole sign-off of
each level under the release bars and the project's own checks on each. It
took 4 hours 8 minutes, of which the three levels' sign-off runs took 56, 62
and 102 minutes; during the first of them a probe of the leakage stage and a
trial of it ran beside it on four threads. The last lines of the three
levels::

    SIGNOFF PASS isq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_leakage: 31 passed; not applicable: antenna, levels, faults

``record`` passed on each level against ``signoff.csv`` (19 figures of
``isq``, 20 of ``isq_eco``, 19 of ``isq_leakage``), and ``rebuilt`` on
``isq_leakage`` found the committed views equal to those built in the run.
The recovered design's figures equal those of its record run at 5428708:
setup +61.4 ps at SS (+213.5 TT, +289.2 FF, shift +5,420.3 ps), hold +6.8 ps
at FF, 11,303 cells resized and none added, removed or moved, 0 nets
rerouted, 120.83 mW, leakage 2.22 mW, drop 1.56%, and 37,140 stock-rule
markers in the drc sample. The stage's own log gave the same counts as at
5428708 (5,230 and 7,772 swaps in the first round, 122 and 87 in the second,
worst setup 61.0 ps). The record run's build did not survive the change of
machine, so its DEFs could not be compared byte for byte with these. The
SHA-256 digests of this run's results, for later runs to compare::

    f01c6ba83599bdf774e1d0d1de3bbcf1a6abf4e65bc9b6005ce42feed7a0b5e5  pnr/final.def
    dbaaa7856fb1ff4eb7b275d0574ba00515981d42be529b78edc7f40ffa044cf7  eco/final.def
    0494a485a998b3898dd10a42c461474b240bc2f5de1fccd2a8ef053f2e73751c  leakage/final.def
    a97e0eb2d20f70d1f9e08dd4349551a41d9f9821958e3a4838665bde2e464256  pnr/final.gds
    07cb5579aef309dd18884a8d0447c161e04d324cf45886ed00adbc3815038728  eco/final.gds
    9fc3286465aae729173e7e884a12cf1564a47d1347a91750319d9caa3e62e073  leakage/final.gds

The project's own checks passed on all three levels: floorplan and scan
targets (48.08%, 1.600, 8 chains), SLVT share (10.8%, 10.8%, 2.2%), skew and
insertion delay (43.8 ps and 297.6 to 341.4 ps on the frozen layout, 45.5 ps
and 301.7 to 347.3 ps on the ECO and the recovered layout), scan flush
through the 8 chains of each netlist, the X check of the RTL (0 unknown in 945
samples), equivalence of each final netlist with the RTL (three EQUIVALENT
verdicts), the ECO's limits (0 banned instances, 0.00% changed beyond the
replacements), and on the recovered design the swap check and its five bad
copies, the leakage measurement (301.36 against 749.18 uW at SS, 59.77%), the
GDS layer check (11,303 placements of another flavour, no other change) and
its failing case.

Release 1.0.1: clean checkout at commit 1054b04, release bars
--------------------------------------------------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --release"`` in a fresh clone of commit
1054b04 with an empty ``build/`` rebuilt synthesis, the layout, the kit
update, the ECO and the hand-off views, then ran the whole sign-off of each
level under the release bars and the project's own checks on each. It took
1 hour 47 minutes, of which the two levels' sign-off runs took 50 and 45
minutes. Both layouts equal, byte for byte in their DEFs, the ones that the
record run below judged. The last lines of the two levels::

    SIGNOFF PASS isq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS isq_eco: 31 passed; not applicable: antenna, levels, faults

``record`` passed on both levels against ``signoff.csv`` (19 figures of
``isq``, 20 of ``isq_eco``). The frozen design's figures are those of
release 1.0 (setup +75.1 ps at SS, hold +6.0 ps at FF, 49,770 cells, 120.88
mW). The project's own checks passed on both levels: floorplan and scan
targets (48.08%, 1.600, 8 chains), SLVT share (10.8% and 10.8%), scan flush
through the 8 chains of each netlist, the X check of the RTL, equivalence of
each final netlist with the RTL, and the ECO's limits (0 banned instances,
0.00% changed beyond the replacements).

ECO of release 1.0.1, recorded at commit b5e0cfa
------------------------------------------------

The ECO now changes only the banned instances (``kit_update.rst``). Its
layout and views were rebuilt by ``make eco`` and ``make handoff-views`` on
the kept build of the frozen layout, and judged by ``signoff run
signoff/isq_eco.toml -j 8 --record`` in 49 minutes, which wrote the ECO's
figures to ``signoff.csv``::

    SIGNOFF PASS isq_eco: 30 passed; not applicable: antenna, levels, faults, record

    PASS  frozen       7 of 7 items passed, 348 s
    PASS  rebuilt      5 of 5 items passed, 9 s
    PASS  drc          3 of 3 items passed, 1416 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 37140 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        9 of 9 items passed, 0 s

``frozen`` found 315 cells resized and none added, removed or moved, with
1,010 nets rerouted, and the goal on all changes read 0.52%. Worst slack by
mode and corner (ns):

====== ====== ======== ======== ================================================
mode   corner setup    hold     worst setup path
====== ====== ======== ======== ================================================
func   SS     +0.0675  +0.0182  ``fl_rob_id[3]`` to the enable of queue 1's
                                issue clock gate
func   TT     +0.2199  +0.0153
func   FF     +0.2951  +0.0076
shift  SS     +5.4451  +0.0182
shift  FF     +5.7113  +0.0076
====== ====== ======== ======== ================================================

Static drop read 1.56% on VSS and 1.13% on VDD, and power 121.2 mW. The
release 1.0 figures of the ECO below (+68.4 ps, +10.3 ps, 193 buffers) belong
to the ECO with the hold repair's padding.

Release run of the ECO
----------------------

After the clean-checkout run, ``signoff run signoff/isq_eco.toml --release -j
8`` on the same build, with the figures that run had recorded (the
``signoff.csv`` of commit 816a612), took 65 minutes and ended::

    SIGNOFF PASS isq_eco: 31 passed; not applicable: antenna, levels, faults

``record`` passed against the recorded figures. With the release run of the
frozen design at d05058a, both levels pass the release bars.

Clean checkout at commit 8b7250c, both levels
----------------------------------------------

``make signoff SIGNOFF_OPTIONS="-j 8 --record"`` in a fresh clone of commit
8b7250c with an empty ``build/`` rebuilt synthesis, the layout, the kit
update, the ECO and the hand-off views, then ran the whole sign-off of the
frozen design (``signoff/isq.toml``), the project's own checks on it, the
whole sign-off of the ECO (``signoff/isq_eco.toml``) and the project's own
checks on that. It took 2 hours 36 minutes: 10 minutes to build both layouts and the views, 71 minutes for each level's sign-off (the timing audits of ``func`` at SS run alone and set the pace), and a few minutes for the own checks. The last lines of the two levels::

    SIGNOFF PASS isq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS isq_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen design's layout is the one of the two runs below, figure for
figure (setup +75.1 ps at SS, hold +6.0 ps at FF, 1.56% drop on VSS, 120.9
mW). ``--record`` wrote the figures of both levels to ``signoff.csv``.

The ECO's run extracted every corner with the kit update's rules and held the
result to the frozen start and to the committed views::

    PASS  frozen       7 of 7 items passed, 345 s
    PASS  rebuilt      5 of 5 items passed, 13 s
    PASS  corners      14 of 14 items passed, 471 s
            note: SS takes the project's own build/kit/rcx_patterns.rules as given
    PASS  goals        9 of 9 items passed, 0 s

``frozen`` found no change of ports, pins, pin order, outline, logic,
placement or clock tree, with 193 cells added, 409 resized, none removed or
moved and 1,557 nets rerouted; the goal on all changes read 0.99% of the
instances against 5%. Worst slack of the ECO by mode and corner (ns):

====== ====== ======== ======== ================================================
mode   corner setup    hold     worst setup path
====== ====== ======== ======== ================================================
func   SS     +0.0684  +0.0223  ``fl_rob_id[3]`` to the enable of queue 1's
                                issue clock gate
func   TT     +0.2199  +0.0161
func   FF     +0.2950  +0.0103
shift  SS     +5.4450  +0.0223
shift  FF     +5.7113  +0.0103
====== ====== ======== ======== ================================================

Static drop read 1.56% on VSS and 1.13% on VDD, as before the ECO, and power
121.2 mW (120.9 mW before).

The project's own checks passed on both levels:

=============================== =============================== ===============================
check                           frozen design                   ECO
=============================== =============================== ===============================
floorplan and scan targets      pass (48.08%, 1.600, 8 chains)  outline and pins frozen
SLVT share                      10.8% of instances              10.7% of instances
clock skew ``clk``, SS          43.8 ps, insertion 297.6 to     45.6 ps, insertion 301.7 to
                                341.4 ps                        347.3 ps
scan flush, 8 chains            pass                            pass
X check (RTL)                   pass, 0 of 945 samples unknown  same RTL
equivalence of final netlist    EQUIVALENT                      EQUIVALENT
ECO limits (``eco-check``)                                      pass, 0 banned, 0.46%
=============================== =============================== ===============================

Release run at commit d05058a
-----------------------------

The limits of the specification now give ``ring_in_ready`` (an output) and
``ring_out_ready`` (an input) the ring budget of 4 ns, and hold the die area to
the outline fixed at RTL freeze. With those limits copied in and the four sdc
rows (and their early copies) taken out of ``signoff/pending``, the layout was
rebuilt by ``make pnr-final`` on a new machine and judged with the release
bars, ``signoff run signoff/isq.toml --release -j 8``, in 58 minutes. Its
last line::

    SIGNOFF PASS isq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout is the one of the run at fec78a3: ``record`` passed all 19
figures against ``signoff.csv`` (setup +75.1 ps, hold +6.0 ps, 49,770 cells,
wire length 479,140 um, 120.88 mW). The two ready ports now pass under their
own entries::

    PASS  sdc          21 of 21 items passed, 3461 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1544 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others

A release run judges the same 44 windows of 9.84 x 9.36 um as an ordinary
run. Runs of ``drc`` alone with other seeds judge other windows
(``drc.rst``), and the router's own check is the only check of the windows
that no run drew.

Run at commit fec78a3
---------------------

The layout holds the RTL of commit f20e923 (ring ready and credit counts from
reset, design review R16 and R18), the power grid of ``runs/ir.rst`` (run C)
and the flow's setup repair to 60 ps of slack. It took 62 minutes, most of it
in the timing audit of ``func`` at SS, which finished within the raised
time-out (``patience = 3``). Its last line::

    SIGNOFF FAIL isq (not signed off): 27 passed; failed: sdc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but ``sdc``, whose four failing items are the two ready
ports of the ring links::

    FAIL  sdc          17 of 21 items passed, 3722 s
            fail input_delay/func: ring_out_ready: no [[timing.port]] gives input_ns
                 (the SDC has [0, 4] ns against the mean clock arrival at SS)
            fail output_delay/func: ring_in_ready: no [[timing.port]] gives output_ns
                 (the SDC has [0, 4] ns against the mean clock arrival at SS)
            (the same two in the shift mode)

The specification's limits give the ``ring_in_`` ports an input budget and
the ``ring_out_`` ports an output budget, which held while every ring port
carried data. The readies run against the data, so the limits have no entry
that covers them. The SDC gives both the ring budget of 4 ns, and their paths
meet it (``ring_in_ready`` +5.75 ns at SS in shift mode). The four items stand
in ``signoff/pending`` as a gap of the limits. Lines from the report::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 16 pin shapes on M9
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 15 (all): rtl/isq_age_compare.sv:31: u_queue1.g_entry[11].u_flush_compare.byte_differ stuck at 1
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 40 of 32516 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 37126 markers lie in 16 rules that stock blocks break too, and are not judged

Worst slack by mode and corner (ns), from the run's report:

====== ====== ======== ======== ================================================
mode   corner setup    hold     worst setup path
====== ====== ======== ======== ================================================
func   SS     +0.0751  +0.0183  ``fl_rob_id[7]`` to the enable of queue 2's
                                issue clock gate
func   TT     +0.2275  +0.0149
func   FF     +0.2988  +0.0060  hold: ``disp_imm[18]`` into D1
shift  SS     +5.4487  +0.0183  ``ring_in_addr[3]`` to ``ring_out_data``
shift  FF     +5.7129  +0.0060
====== ====== ======== ======== ================================================

The worst functional setup path is a flush path at +75.1 ps, so the wakeup
loop and the ``ld_`` and ``fl_`` paths keep the 60 ps that the specification
reserves for the kit update. Clock skew read 40.9 ps and port skew 30.6 ps,
with a mean insertion delay of 299.6 ps on ``clk`` at SS. Static drop read
10.9 mV (1.56%) on the worse rail against 3%, where the first run read 7.89%.

``--record`` wrote the run's figures to ``signoff.csv``: 49,770 cells after
synthesis (49,368 in the size check), cell area 8,895.8 um2, 57.0% of the
core after the tree and repair, wire length 479,137 um, power 120.9 mW on the
workload (98.3 mW of it the SRAM estimate), setup slack 75.1 ps and hold slack
6.0 ps. The goals passed (4 of 4).

Run at RTL freeze, commit 9bd8874
---------------------------------

The first whole run, on the frozen RTL with the first power grid, ended::

    SIGNOFF FAIL isq (not signed off): 23 passed; failed: ir, clocks, sdc, constrained, exceptions

Static drop read 7.89% (VDD) and 7.50% (VSS), 55.2 mV at the payload SRAM in
the south-east corner of the row, because the M8 and M9 straps at 21.6 um
missed the SRAM row (diagnosis and trials in ``ir.rst``). The timing audit of
``func`` at SS, which clocks, sdc, constrained and exceptions share, did not
finish within the 60-minute time-out. A run of these four checks alone on the
same layout with ``patience = 3`` then passed every item of clocks, sdc and
constrained. Its exceptions items failed only because
``constraints/common.tcl`` was edited while that run read it, which shifted
the line numbers between its sessions, so that run did not judge exceptions.
Setup slack was +68.9 ps and hold +6.8 ps.
