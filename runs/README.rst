Runs
====

One row for each run that decided something. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) against 1.25 ns with 35 ps uncertainty and 5%
derate; "placed" figures use placement parasitics and ideal clocks, and are
estimates because both SRAM views are typical only. Records of each group of
runs are beside this table.

=========== ======= ============ ========= ========= ======== ========== ===== ================ ======================
run         commit  stage        WNS (ps)  TNS (ps)  hold     overflow   DRC   area             record
=========== ======= ============ ========= ========= ======== ========== ===== ================ ======================
synth-16    (work)  synthesis    +1 (est.) n/a       not run  n/a        n/a   46,413 cells     ``synthesis.rst``
synth-17    d87f3bc synthesis    +3 (est.) n/a       not run  n/a        n/a   48,245 cells     ``synthesis.rst``
synth-18    d87f3bc synthesis    +6 (est.) n/a       not run  n/a        n/a   53,152 cells     ``synthesis.rst``
place-A     (work)  placement    -118.3    -66,349   not run  0          n/a   depth 16         ``placement.rst``
place-D     (work)  placement    +32.0     0         not run  0          n/a   depth 16         ``placement.rst``
place-18    d87f3bc placement    +69.4     0         not run  0          n/a   10,579 um2, 55%  this table
place-17    e6c6a14 placement    -1.1      -1.1      not run  0          n/a   8,867 um2, 48%   this table
place-t     (work)  placement    +66.2     0         not run  0          n/a   depth 17         ``rtl_timing.rst``
route-C     (work)  route, GDS   +8.7      0         +8.3     0          0     10,172 um2, 57%  ``layout.rst``
freeze      9bd8874 sign-off     +68.9     0         +6.8     0          0     49,364 cells     ``signoff.rst``
audit       9bd8874 sign-off     n/a       n/a       n/a      n/a        n/a   clocks and sdc   ``signoff.rst``
ir-E        (work)  route, GDS   +70.0     0         +9.1     0          0     10,608 um2, 57%  ``ir.rst``
review      fec78a3 sign-off     +75.1     0         +6.0     0          0     49,770 cells     ``signoff.rst``
release     d05058a sign-off     +75.1     0         +6.0     0          0     49,770 cells     ``signoff.rst``
eco-trial   (work)  ECO          +68.4     0         +10.3    0          0     8,898.8 um2      ``kit_update.rst``
clean-isq   8b7250c sign-off     +75.1     0         +6.0     0          0     49,770 cells     ``signoff.rst``
clean-eco   8b7250c ECO sign-off +68.4     0         +10.3    0          0     8,898.8 um2      ``kit_update.rst``
release-eco 816a612 sign-off     +68.4     0         +10.3    0          0     8,898.8 um2      ``signoff.rst``
eco-101     b5e0cfa ECO sign-off +67.5     0         +7.6     0          0     8,882.0 um2      ``kit_update.rst``
rel-isq     1054b04 sign-off     +75.1     0         +6.0     0          0     49,770 cells     ``signoff.rst``
rel-eco     1054b04 sign-off     +67.5     0         +7.6     0          0     8,882.0 um2      ``signoff.rst``
drc-isq     d05058a DRC seeds    n/a       n/a       n/a      n/a        0     31 runs, PASS    ``drc.rst``
drc-eco     8b7250c DRC seeds    n/a       n/a       n/a      n/a        0     14 runs, PASS    ``drc.rst``
drc-eco101  b5e0cfa DRC seeds    n/a       n/a       n/a      n/a        0     4 runs, PASS     ``drc.rst``
leak-1      (work)  Vt swap      +59.2     0         not run  n/a        n/a   56.3% leakage    ``leakage.rst``
leak-2      (work)  Vt swap      +61.0     0         +7.5     n/a        n/a   57.5% leakage    ``leakage.rst``
leak-3      (work)  Vt swap      +61.0     0         +7.5     n/a        n/a   58.6% leakage    ``leakage.rst``
leak-4      (work)  Vt swap      +61.0     0         +7.5     n/a        n/a   59.8% leakage    ``leakage.rst``
leak-5      (work)  Vt swap      +61.0     0         not run  n/a        n/a   59.9% leakage    ``leakage.rst``
leak-rec    5428708 sign-off     +61.4     0         +6.8     0          0     59.8% leakage    ``leakage.rst``
drc-leak    5428708 DRC seeds    n/a       n/a       n/a      n/a        0     4 runs, PASS     ``drc.rst``
leak-probe  7789212 probe        +61.0     0         n/a      n/a        n/a   3 misses traced  ``leakage.rst``
rel11-isq   bcf8f5c sign-off     +75.1     0         +6.0     0          0     49,770 cells     ``signoff.rst``
rel11-eco   bcf8f5c sign-off     +67.5     0         +7.6     0          0     8,882.0 um2      ``signoff.rst``
rel11-leak  bcf8f5c sign-off     +61.4     0         +6.8     0          0     59.8% leakage    ``signoff.rst``
model-11    243d58a model check  n/a       n/a       n/a      n/a        n/a   980 beyond       ``timing_model.rst``
model-111   243d58a model check  n/a       n/a       n/a      n/a        n/a   466 beyond       ``timing_model.rst``
model-cal   be11654 model check  n/a       n/a       n/a      n/a        n/a   163 beyond       ``timing_model.rst``
rel111-isq  ac00f5c sign-off     +75.1     0         +6.0     0          0     49,770 cells     ``signoff.rst``
rel111-eco  ac00f5c sign-off     +67.5     0         +7.6     0          0     8,882.0 um2      ``signoff.rst``
rel111-leak ac00f5c sign-off     +61.4     0         +6.8     0          0     59.8% leakage    ``signoff.rst``
rel111-mod  ac00f5c model check  n/a       n/a       n/a      n/a        n/a   163 beyond       ``signoff.rst``
reset-old   7a8509c bench        n/a       n/a       n/a      n/a        n/a   13 of 16 items   ``reset.rst``
reset-rtl   2a09c48 bench, paths n/a       n/a       n/a      n/a        n/a   16 of 16, 0 path ``reset.rst``
flow-1      (work)  route, ECO   +48.2     n/a       not run  n/a        n/a   ECO +37.9        ``reset.rst``
flow-2      (work)  route, ECO   +64.0     n/a       not run  n/a        n/a   ECO +56.3        ``reset.rst``
flow-3      (work)  route, ECO   +69.5     n/a       not run  n/a        n/a   ECO +47.7        ``reset.rst``
flow-4      (work)  route, ECO   +71.6     n/a       not run  n/a        n/a   ECO +62.7        ``reset.rst``
flow-5      (work)  route, ECO   +81.2     n/a       not run  n/a        n/a   ECO +67.5        ``reset.rst``
flow-6      (work)  route, ECO   +78.4     n/a       not run  n/a        n/a   ECO +48.9        ``reset.rst``
flow-7      71ca0ff route, ECO   +61.7     n/a       not run  n/a        n/a   ECO +48.2        ``reset.rst``
flow-8      877abea route, ECO   +61.7     n/a       not run  n/a        n/a   ECO +47.9        ``reset.rst``
rel12-isq   6737703 sign-off     +90.2     0         +3.4     0          0     49,546 cells     ``signoff.rst``
rel12-eco   6737703 sign-off     +67.3     0         +4.5     0          0     15 resized       ``signoff.rst``
rel12-leak  6737703 sign-off     +60.8     0         +5.2     0          0     51.1% leakage    ``signoff.rst``
rel12-mod   6737703 model check  n/a       n/a       n/a      n/a        n/a   516 beyond       ``signoff.rst``
model-12    561f56b model check  n/a       n/a       n/a      n/a        n/a   513 beyond       ``timing_model.rst``
model-12s   561f56b model check  n/a       n/a       n/a      n/a        n/a   24 beyond, x16f  ``timing_model.rst``
ring-rel    daf5a9b simulation   n/a       n/a       n/a      n/a        n/a   3 of 3, bad FAIL ``reset.rst``
flow-9      daf5a9b route, ECO   +78.7     n/a       not run  n/a        n/a   ECO +63.0        ``reset.rst``
rec121-isq  daf5a9b sign-off     +88.4     0         +6.2     0          0     49,760 cells     ``signoff.rst``
rec121-eco  daf5a9b sign-off     +73.8     0         +6.3     0          0     1 resized        ``signoff.rst``
rec121-lk1  daf5a9b sign-off     +59.6     0         +7.0     0          0     FAIL, goal       ``leakage.rst``
rec121-lk3  14257c3 sign-off     +64.8     0         +6.2     n/a        n/a   56.2% leakage    ``signoff.rst``
model-121   14257c3 model check  n/a       n/a       n/a      n/a        n/a   95 beyond        ``timing_model.rst``
model-121s  14257c3 model check  n/a       n/a       n/a      n/a        n/a   2 beyond, x16f   ``timing_model.rst``
rel121-isq  89cd00a sign-off     +88.4     0         +6.2     0          0     49,760 cells     ``signoff.rst``
rel121-eco  89cd00a sign-off     +73.8     0         +6.3     0          0     1 resized        ``signoff.rst``
rel121-leak 89cd00a sign-off     +64.8     0         +6.2     0          0     56.2% leakage    ``signoff.rst``
rel121-mod  89cd00a model check  n/a       n/a       n/a      n/a        n/a   95 beyond        ``signoff.rst``
=========== ======= ============ ========= ========= ======== ========== ===== ================ ======================

model-11 and model-111 are ``make model-check`` on the build of 243d58a,
with the models of release 1.1 (func only, also timed with the shift SDC) and
with those of 243d58a; model-cal is ``make model-check`` on the build of
be11654, whose models have calibrated setup checks, with every miss listed;
"beyond" counts the figures of 63,840 outside the bounds of the hand-off
target.

rel111-isq, rel111-eco and rel111-leak are the three levels of one ``make
signoff`` with the release bars in a clean checkout, release 1.1.1, and
rel111-mod is the model check among that run's own checks.

Rows marked "(work)" ran on a working state of the RTL before it was
committed (route-C on the depth-16 netlist). The freeze and review rows are
whole sign-off runs, whose slack, hold and DRC figures are sign-off's own; the
audit row ran clocks, sdc, constrained and exceptions alone on the freeze
layout. ir-E ran on the netlist of the freeze with the new power grid and the
60 ps setup repair, and its figures are the flow's final report. place-18 and place-17 are ``make ci`` followed by ``make
pnr-report`` in a clean clone of the named commit. At depth 17 all twenty
worst paths start at ``fl_rob_id`` and end at the broadcast delay lines and
the credit counters, 18 to 21 cells deep with 7% wire delay; the fix belongs
in the RTL (see ``placement.rst``, worst paths of run D, for the same paths at
depth 16). The overflow column is that of the final global-route congestion
report.

The release row is the release run of the frozen design on the new limits.
eco-trial ran sign-off's frozen, placement, routing, electrical and slack
checks on a trial of the ECO stage. clean-isq and clean-eco are the two levels
of one ``make signoff`` in a clean checkout, the ECO's figures at the raised
wire capacitance. eco-101 is the ECO that changes only the banned instances, with
``--record``. rel-isq and rel-eco are the two levels of one ``make signoff``
with the release bars in a clean checkout, release 1.0.1. drc-isq and drc-eco are sign-off's drc on the layouts of
release 1.0, the whole run and further seeds (31 and 14 runs, each on 44 of
the 216 windows), and drc-eco101 four seeds on the ECO of release 1.0.1. Their records are in ``drc.rst``.

The leak rows are trials of the leakage recovery on the ECO of release 1.0.1,
each measured by the stage's own timing at SS and FF and by
``scripts/leakage.py`` (standard-cell leakage saved at SS). leak-1 missed the
60 ps floor; leak-4 is the stage as committed, and its swaps give the same DEF
at 5428708. leak-5 is the committed stage with a wider local check (the
outputs of the cells that a swapped cell drives), run after the probe and not
adopted. leak-rec is sign-off's whole run of the recovered design with
``--record``, and drc-leak four runs of its drc with the seeds of drc-eco101.
leak-probe is ``make leakage-probe`` on the build of the clean-checkout run of
bcf8f5c: the stage's swaps replayed give the same slack incrementally as with
every delay recomputed, and the first three swaps that passed the local check
and still broke the floor each drive a side input of a cell on the worst
path. rel11-isq, rel11-eco and rel11-leak are the three levels of one ``make
signoff`` with the release bars in a clean checkout, release 1.1.

reset-old is ``make bench`` on the RTL of 7a8509c with the testbench that
checks the ports right after each assertion of ``rst_n``, and reset-rtl the
same on the mended RTL with ``make reset-paths`` on its synthesized netlist.
flow-1 to flow-8 are ``make pnr-final`` and ``make eco`` on the mended
netlists while the flow was mended: the WNS is the flow's final report, the
area column the ECO's final figure, both timed with the flow's SDC (flow-7's and flow-8's
with 25 ps more uncertainty at 68 clock gates); ``reset.rst`` gives the
leakage recovery's start of each, timed as that stage times it. model-12 and
model-12s are ``make model-check`` on the build of 561f56b, at the two
boundaries of the check and at ``BUFx16f`` with 10 fF.

rel12-isq, rel12-eco and rel12-leak are the sign-off runs of release 1.2 with
``--record``, in a clean checkout of 561f56b brought to 6737703; rel12-isq ran
before the ECO's mend, whose inputs of the frozen design are those of
6737703, and rel12-mod is the model check among that checkout's own checks.

ring-rel is ``make ring-release`` and ``make ring-release-cases`` on the
mended RTL; on the RTL of 6737703 the run with ``u_ring_edge``'s first stage
late fails. flow-9 is ``make pnr-final`` and ``make eco`` on the mended
netlist, timed as flow-1 to flow-8. rec121-isq, rec121-eco and rec121-lk1
are whole sign-off runs with ``--record`` on that build, the last of the
recovery with a 1 ps guard, which failed its setup goal; rec121-lk3 is the
recovery with the 3 ps guard, the checks that give the recorded figures run
with ``--record``. model-121 and model-121s are ``make model-check`` on the
build of 14257c3, at the two boundaries of the check and at ``BUFx16f`` with
10 fF.

rel121-isq, rel121-eco and rel121-leak are the three levels of one ``make
signoff`` with the release bars in a clean checkout of 89cd00a, release
1.2.1, and rel121-mod is the model check among its own checks.
