Timing models against the flat timing
=====================================

The Liberty models of the block are checked against the flat timing of the
recovered layout by ``make model-check`` (``flow/handoff/model_check.tcl``,
``scripts/model_check.py``). Each of the twelve runs (two modes, three
corners, two boundaries) times the block twice with the raised-capacitance
parasitics of the hand-off: flat, from the hand-off netlist, SPEF and the
standalone SDC of the mode, and through the model, in a small top that holds
one instance of it, with the same clocks at its clock pins and the same port
delays, driving cells and loads. The boundaries are the SDC's own
(``BUFx4_ASAP7_75t_R`` at every input, 10 fF at every port) and a weaker one
(``BUFx2_ASAP7_75t_R``, 30 fF). The bounds are those of the hand-off target:
no figure more than 2 ps optimistic, none more than 10 ps or 1% of the mode's
period pessimistic, the larger, which is 12.5 ps in ``func`` (1.25 ns) and
100 ps in ``shift`` (10 ns).

Models of release 1.2.1
-----------------------

The ring release mend (runs/reset.rst) was laid out anew, so its models and
their check are new too. ``make model-check`` on the build of commit 14257c3,
whose flow inputs release 1.2.1 keeps, gave 95 figures beyond a bound:

===== ====== ======== ================================== ================================ ======
mode  corner boundary worst optimism                     worst pessimism                  beyond
===== ====== ======== ================================== ================================ ======
func  FF     SDC      0.7 insertion (early) clk          6.3 setup slack disp_imm[36]     0
func  FF     weak     4.2 setup req. fl_ckpt_id[3]       11.9 hold slack disp_imm[36]     6
func  SS     SDC      0.5 insertion (early) clk          14.0 setup req. rst_n            2
func  SS     weak     2.2 setup slack crd_count[5]       13.3 hold slack disp_imm[36]     41
func  TT     SDC      0.7 setup slack ring_out_addr[0]   11.0 setup req. rst_n            0
func  TT     weak     13.1 setup req. disp_flag_write[6] 13.1 hold slack disp_imm[36]     2
shift FF     SDC      0.9 setup req. disp_opcode[16]     6.0 setup slack disp_imm[30]     0
shift FF     weak     4.6 setup req. fl_ckpt_id[4]       11.9 hold slack disp_imm[36]     12
shift SS     SDC      1.0 setup slack fl_rob_id[4]       12.0 setup req. rst_n            0
shift SS     weak     2.8 setup slack crd_count[5]       13.3 hold slack disp_imm[36]     30
shift TT     SDC      0.9 setup req. disp_flag_write[1]  11.0 setup req. rst_n            0
shift TT     weak     12.7 setup req. disp_flag_write[6] 13.1 hold slack disp_imm[36]     2
===== ====== ======== ================================== ================================ ======

At the SDC's own boundary two figures are beyond a bound: ``rst_n``'s setup
requirement and slack in ``func`` at SS, 14.0 ps pessimistic against the
12.5 ps bound (12.0 ps on the layout of release 1.2, 16.0 ps on that of
1.1.1), for the cause given under item 2 below. At the weak boundary: 36 setup
slacks at outputs at SS up to 2.83 ps optimistic (``crd_count``, the ``iss_``
outputs, ``ring_out_addr``, ``ring_out_data``, ``ring_out_valid``,
``scan_out``), 12 clock-to-outputs up to 2.2 ps and two late insertions of
``clk`` (2.09 ps), from the output tables' missing load points; 19 input setup
requirements up to 4.6 ps optimistic (``fl_ckpt_id``, ``fl_rob_id``,
``ring_in_addr``, ``ring_in_data`` at FF, ``disp_`` up to 2.4 ps); the setup
requirement of ``disp_flag_write[6]`` at TT, 13.1 ps optimistic in ``func`` and
12.7 ps in ``shift`` while its setup slack agrees within 1.0 ps, the class that
``fl_rob_id[6]`` and ``ld_tag[5]`` held on the layout of 1.2; two hold slacks at
``disp_imm`` up to 13.3 ps pessimistic; and ``rst_n``'s two at 13.0 ps. The
``timing_model`` rows of signoff/pending and
``flow/handoff/model_check_listed.csv`` list each class at its size, and the
check ends::

    model check: 12 runs, 95 figures beyond a bound, 95 of them listed in signoff/pending, 0 not listed: PASS

On the build of commit daf5a9b, whose leakage recovery kept a 1 ps guard
(runs/leakage.rst), and with the list of release 1.2, the check ended in
``FAIL`` with 96 figures beyond a bound and 57 of them not listed, the two of
``rst_n`` at the SDC's boundary among them.

The run at a third boundary (``BUFx16f_ASAP7_75t_R``, 10 fF; section A
stronger driver) on the same build gave two figures beyond a bound, ``rst_n``'s
setup requirement and slack in ``func`` at SS, 15.0 ps pessimistic. Hold slack
at ``disp_`` is at most 1.6 ps optimistic there (``disp_imm[33]``, SS), within
the bound.

Timed with preset and clear arcs (OpenSTA, the hand-off netlist and SPEF,
SS Liberty, the ``func`` SDC, propagated clocks), ``disp_ready``,
``crd_count`` and ``iss_valid`` fall 416.4 to 617.0 ps after the assertion of
``rst_n`` at the block's pin, the SDC's driving cell included, within the
bound of ``set_max_delay 1250`` less each port's output delay with at least
109.8 ps (``iss_valid[3]``) to spare.

Models of the mended design
---------------------------

The design of release 1.2 (the reset mends, runs/reset.rst) was laid out
anew, so its models and their check are new too. ``make model-check`` on
the build of commit 6737703 gave 516 figures beyond a bound (163 for the
1.1.1 models), all at the weak boundary:

===== ====== ======== ================================ ============================= ======
mode  corner boundary worst optimism                   worst pessimism               beyond
===== ====== ======== ================================ ============================= ======
func  FF     SDC      0.6 setup slack ring_out_addr[7] 7.4 setup slack disp_imm[153] 0
func  FF     weak     6.0 setup req. ring_in_data[1]   13.5 hold slack disp_imm[153] 29
func  SS     SDC      0.7 setup slack ring_out_valid   12.0 setup slack rst_n        0
func  SS     weak     23.2 hold req. ld_tag[5]         16.0 hold slack disp_imm[153] 89
func  TT     SDC      0.7 setup slack ring_out_addr[3] 10.0 setup slack rst_n        0
func  TT     weak     11.3 setup req. fl_rob_id[6]     15.3 hold slack disp_imm[153] 22
shift FF     SDC      0.9 setup req. disp_imm[4]       8.0 setup slack disp_imm[153] 0
shift FF     weak     6.0 setup req. ring_in_data[1]   13.5 hold slack disp_imm[153] 35
shift SS     SDC      1.0 setup slack disp_imm[182]    16.0 setup slack rst_n        0
shift SS     weak     23.2 hold req. ld_tag[5]         16.0 hold slack disp_imm[153] 334
shift TT     SDC      0.9 setup req. disp_imm[143]     11.0 setup slack rst_n        0
shift TT     weak     9.8 setup req. fl_rob_id[6]      15.3 hold slack disp_imm[153] 7
===== ====== ======== ================================ ============================= ======

At the SDC's own boundary every figure is within its bound, ``rst_n``'s setup
check included (12.0 ps pessimistic in ``func`` at SS). Of the 516, 377 are
setup slacks at outputs at SS, optimistic by 2.0 to 2.43 ps (``disp_ready``,
``crd_count``, the ``iss_`` outputs, ``ring_out_write``, ``scan_out``), 30
clock-to-outputs at SS up to 2.1 ps optimistic and 2 late insertions of
``clk`` (2.18 ps), all from the output tables' missing load points; 77 input
setup requirements up to 4.3 ps optimistic at ``disp_imm`` and ``disp_opcode``
and 6.0 ps at ``ring_in_data[1]`` at FF; 26 hold slacks at ``disp_imm`` up to
16.0 ps pessimistic in ``func``; and four requirements whose slacks agree:
the hold requirement of ``ld_tag[5]`` at SS, 23.2 ps optimistic in both modes,
and the setup requirement of ``fl_rob_id[6]`` at TT, 11.3 ps in ``func`` and
9.8 ps in ``shift``. Those are a class of their own. ``ld_tag[5]``'s hold
slack agrees within 1.4 ps (flat 193.2 ps, model 194.6 ps in ``func``) and
``fl_rob_id[6]``'s setup slack within 0.5 ps; a requirement is the port's
arrival less (hold) or plus (setup) the slack, and the weak driver reaches
these ports 12 to 22 ps later into the routed net than into the model's
lumped early load, a delay that the model counts inside its check. No such
figure was beyond a bound on the earlier layouts.
``flow/handoff/model_check_listed.csv`` and the ``timing_model`` rows of
signoff/pending name these ports and sizes, and the check ends::

    model check: 12 runs, 516 figures beyond a bound, 516 of them listed in signoff/pending, 0 not listed: PASS

The build of commit 561f56b, whose ECO still moved a widened cell, gave 513
of the same classes but ``fl_rob_id[6]``'s.

An earlier layout of the mended RTL (commit 2fe2c37, whose ring mend was
dropped) gave 107 figures beyond a bound of the same classes but the port
class, so the count follows the layout more than the model writing.

The models have no arc for the fall of ``disp_ready``, ``crd_count`` and
``iss_valid`` on the assertion of ``rst_n``, which runs through the clear arc
of the reset synchronizer's flop. The timer follows such arcs only when told
to (``sta_preset_clear_arcs_enabled``), and neither the flow nor the model
writer does. Timed so on the recovered layout of commit 561f56b at SS with the
``func`` SDC, the 25 ports fall 558 to 716 ps after the assertion, within the
bound of ``set_max_delay 1250`` from ``rst_n`` less each port's output delay,
with at least 33.8 ps (``crd_count[19]``) to spare.

Before and after
----------------

Worst figure of the two boundaries for each mode and corner, in ps, as
``make model-check`` measured it. The 1.1 models are ``views/isq_ss.lib``,
``isq_tt.lib`` and ``isq_ff.lib`` of commit 2bdf19f, measured on the build of
commit 243d58a; release 1.1 had no model of ``shift``, so its ``shift`` rows
time the ``func`` model with the ``shift`` SDC, as integration would have had
to. The 1.1.1 models are those of commit be11654, measured on its build.

===== ====== ======= ==================================== ====================================== ========
mode  corner models  worst optimism                       worst pessimism                        beyond
===== ====== ======= ==================================== ====================================== ========
func  SS     1.1     280.1 setup requirement rst_n, weak  22.5 setup requirement disp_valid[2],   151
                                                          weak
func  SS     1.1.1   3.1 setup requirement                23.3 setup requirement disp_valid[2],   43
                     disp_opcode[1], weak                 weak
func  TT     1.1     193.0 setup requirement rst_n, weak  6.1 setup slack disp_imm[30], SDC      176
func  TT     1.1.1   2.7 setup requirement disp_imm[30],  13.9 hold slack disp_imm[158], weak    13
                     weak
func  FF     1.1     144.0 setup requirement rst_n, weak  4.4 setup slack disp_imm[144], SDC     162
func  FF     1.1.1   2.8 setup requirement disp_imm[30],  12.4 hold slack disp_imm[144], weak    29
                     weak
shift SS     1.1     833.0 setup requirement rst_n, weak  23.0 setup requirement disp_valid[2],   139
                                                          weak
shift SS     1.1.1   3.0 setup requirement                24.0 setup requirement disp_valid[2],   29
                     disp_flag_write[8], weak             weak
shift TT     1.1     562.0 setup requirement rst_n, weak  6.0 setup slack disp_imm[143], SDC     174
shift TT     1.1.1   3.3 setup requirement disp_imm[35],  13.9 hold slack disp_imm[158], weak    12
                     weak
shift FF     1.1     414.0 setup requirement rst_n, weak  5.8 hold requirement fl_rob_id[6],     178
                                                          weak
shift FF     1.1.1   3.3 setup requirement                12.4 hold slack disp_imm[144], weak    37
                     disp_imm[178], weak
===== ====== ======= ==================================== ====================================== ========

"beyond" counts the figures of both boundaries outside a bound, of 10,640
a mode and corner: 980 for the 1.1 models and 163 for the 1.1.1 models (466
before the setup checks were calibrated, item 4 below, at commit 243d58a).
At the SDC's own boundary the 1.1.1 models are within 0.9 ps of optimism
everywhere (setup requirement of ``disp_imm[35]`` and ``disp_imm[38]`` in
``shift``) and within 16.0 ps of pessimism (setup requirement of ``rst_n``,
``func`` SS); the only figures beyond a bound there are the four of ``rst_n``
in ``func`` at SS and TT.

The twelve runs of the 1.1.1 models (``build/model_check/summary.csv``, build
of commit be11654; the model check of the release run of 1.1.1, a clean
checkout of commit ac00f5c, gave these rows figure for figure,
``signoff.rst``):

===== ====== ======== ================================ ============================= ======
mode  corner boundary worst optimism                   worst pessimism               beyond
===== ====== ======== ================================ ============================= ======
func  FF     SDC      0.4 insertion (early) clk        7.0 setup req. rst_n          0
func  FF     weak     2.8 setup req. disp_imm[30]      12.4 hold slack disp_imm[144] 29
func  SS     SDC      0.3 setup slack ring_out_addr[0] 16.0 setup req. rst_n         2
func  SS     weak     3.1 setup req. disp_opcode[1]    23.3 setup req. disp_valid[2] 41
func  TT     SDC      0.8 setup slack ring_out_valid   13.0 setup slack rst_n        2
func  TT     weak     2.7 setup req. disp_imm[30]      13.9 hold slack disp_imm[158] 11
shift FF     SDC      0.9 setup req. disp_imm[35]      7.0 setup slack disp_imm[158] 0
shift FF     weak     3.3 setup req. disp_imm[178]     12.4 hold slack disp_imm[144] 37
shift SS     SDC      0.9 setup req. disp_imm[38]      15.0 setup req. rst_n         0
shift SS     weak     3.0 setup req.                   24.0 setup req. disp_valid[2] 29
                      disp_flag_write[8]
shift TT     SDC      0.8 setup slack ring_out_valid   12.0 setup slack rst_n        0
shift TT     weak     3.3 setup req. disp_imm[35]      13.9 hold slack disp_imm[158] 12
===== ====== ======== ================================ ============================= ======

Of the 163 figures beyond a bound, 82 are optimistic setup requirements at
long-wire inputs at the weak boundary (up to 3.3 ps), 33 optimistic setup
slacks at the weak boundary (3 at ``disp_opcode``, up to 3.1 ps, and 30 at
the ring outputs and ``scan_out``, up to 2.7 ps), 26 optimistic
clock-to-outputs into 30 fF at SS (up to 2.1 ps), 13 pessimistic hold slacks
at the weak boundary in ``func`` (up to 14.5 ps), 6 pessimistic figures of
``rst_n`` in ``func`` (up to 16.0 ps), 1 pessimistic setup requirement of
``disp_valid[2]`` at the weak boundary in ``func`` at SS (23.3 ps), and 2
optimistic late insertions of ``ring_clk`` at SS at the weak boundary (2.1
ps). Each class is a ``timing_model`` row of signoff/pending, and
``flow/handoff/model_check_listed.csv`` lists each with the figures, ports and
limit that the check lets pass; ``make model-check`` passes only when every
figure beyond a bound falls under such an entry, and prints every one that
does not. No clock-to-output is off by more than 2.1 ps, no early output by
more than 2.0 ps; the model has no path from an input to an output, and
neither has the flat timing.

What changed in the model writing, and why
------------------------------------------

1. A model for ``shift`` at every corner, from the ``shift`` SDC, so that the
   top can time scan shift and the ring at 100 MHz. The files are named
   ``isq_MODE_CORNER.lib``.
2. Reset checks from ideal clocks. The SDC bounds ``rst_n`` and
   ``ring_rst_n`` by ``set_max_delay 1250 -ignore_clock_latency``, so their
   requirement leaves the clock's insertion delay out. The model writer
   folds the insertion delay into every input check, so at the top, with
   the same bound, the 1.1 checks were looser than the block's by about the
   insertion delay: 246 ps at SS in ``func`` at the SDC's boundary, and up to
   833 ps in ``shift``, where the reset reaches the registers directly. The
   model session now writes a second model with ideal clocks, and
   ``scripts/model_patch.py`` puts its groups of the ports that such a bound
   starts at into the model. Left: the check of ``rst_n`` is now pessimistic
   by 16.0 ps at SS and 13.0 ps at TT in ``func`` at the SDC's boundary (15.0
   in ``shift``, within its bound), since its table rises with the port's
   transition faster than the flat path does: at 0 ps it gives 202.4 ps, at
   the port's 48 ps 219.8 ps, where the flat path needs 204.1 ps.
3. Early capacitance. The model gives each input one lumped capacitance, its
   wire's and its pins' together (up to 22 fF on the long ``disp_imm`` wires).
   A driver is slower into that than into the routed net, whose resistance
   shields part of it, so with the 1.1 models the early arrival at the port
   was later than flat and hold slack was optimistic by up to 6.9 ps
   (``disp_imm[30]``, SS; 432 figures at the SDC's boundary). The model
   session now times each input's early drive delay into its routed net with
   the SDC's driving cell, and ``model_patch.py`` sets the low end of the
   pin's rise and fall capacitance ranges, which the timer takes for early
   analysis, to the lumped load that gives the same delay (read from the
   driver's table as the timer counts a driving cell, and divided by the
   early derate). 1,232 of the 1,332 inputs' ranges were lowered, by up to
   10.2 fF at FF. Every hold requirement and hold slack is now within 0.33 ps
   of optimism at the SDC's boundary and 0.8 ps at the weak one; with
   ``BUFx2_ASAP7_75t_R`` hold slack is pessimistic by up to 14.5 ps, since
   the early load suits the SDC's driver.
4. Setup checks calibrated at the SDC's boundary. The writer reads each input
   check with an ideal ramp at the port; at the top a driving cell drives the
   port through the routed net, and at the long ``disp_`` wires the ramp
   reaches the registers sooner than the driver's waveform does, so after
   items 2 and 3 the setup requirement through the model was later than flat
   by up to 3.5 ps at the SDC's boundary (66 figures) and 5.6 ps at the weak
   one (302). ``make handoff`` now times each patched model at the SDC's own
   driving cell and load, flat and through the model, as ``make model-check``
   does (``build/handoff/calibrate/``), and ``scripts/model_calibrate.py``
   raises every setup table of each input whose requirement through the model
   is later than flat by that difference: 345 to 617 inputs a model, by at
   most 2.8 to 3.5 ps. A check is only raised, never lowered: the compare
   takes each port's worst edge, and lowering both edges by the worst edge's
   pessimism could leave the other one optimistic unseen; so ``rst_n``'s
   pessimistic check stays. At the SDC's boundary the setup requirements now
   match by construction, up to the 0.1 ps (``func``) and 1 ps (``shift``
   slacks) to which the timer's report gives them; the weak boundary is the
   check's test of the correction away from that point, and there the
   optimism fell from 5.6 to 3.3 ps but not under the bound, since the check's
   table changes with the port's transition otherwise than the driven flat
   path does.

A further way was tried for the input requirements and not kept: timing the
model a second time with the flat run's own arrival and transition set at each
input pin, so that the model's checks would be read at the routed net's
waveform rather than at the one that the lumped load gives. At the SDC's
boundary it left the figures within a few ps, as before; at the weak boundary
it made them worse (hold requirement of ``ld_tag[12]`` 37.1 ps optimistic at
SS), since the transition at the driver pin of a routed net, as the timer
gives it, is not the ramp at which the writer indexes its tables. The check
keeps the requirement as the port's arrival plus its slack with the driving
cell on both sides.

Three corrections were made on the input figures (ideal-clock reset checks,
early capacitance, calibrated setup checks), and the remaining classes are
listed. For ``output_load`` (the output tables' load points) and the hold
slack with a weaker driver, the three corrections do not reach the cause, and
no correction of their own was tried: they are listed as misses without three
attempts of their own.

Hold at ``disp_*``
------------------

At the SDC's boundary the model's hold requirement at the 528 ``disp_``
inputs is within 0.01 ps of optimism of the flat timing at SS, TT and FF in
both modes, and pessimistic by at most 3.5 ps (``disp_imm[158]``). The worst flat hold slack
of this check at FF is +6.47 ps at ``disp_imm[18]`` (sign-off's own timing of
the recovered design gave +6.8 ps at FF), and the model gives +5.72 ps there.
At the weak boundary the hold requirement and slack at ``disp_`` are within
0.7 ps of optimism (``disp_valid[0]``, SS), and the hold slack is pessimistic
by up to 14.5 ps (``disp_imm[158]``, SS).

A stronger driver
-----------------

One run of the check at a third boundary, ``BUFx16f_ASAP7_75t_R`` with 10 fF,
on the build of commit be11654, on that of commit 2fe2c37 and on that of
commit 561f56b (the models of release 1.2)::

  make model-check MODEL_CHECK_BOUNDARIES=strong \
    model_check_driver_strong=BUFx16f_ASAP7_75t_R model_check_load_strong=10 \
    MODEL_CHECK_DIR=build/model_check_strong

On the build of 561f56b it ended in FAIL with 24 figures beyond a bound: 22
hold slacks at ``disp_imm`` and ``disp_opcode`` at SS, 11 in each mode,
optimistic by up to 2.41 ps (``disp_imm[47]``), and ``rst_n``'s setup check
in ``func`` at SS, 13.0 ps pessimistic (bound 12.5 ps; 12.0 ps at the SDC's
boundary). Hold slack is optimistic by up to 1.41 ps at TT and every FF figure
is within 1.1 ps. The integration note asks such a top for 2.5 ps of hold
margin at ``disp_``.

On the build of 2fe2c37 it ended in FAIL with 12 figures beyond a bound: the
two of ``rst_n``'s setup check in ``func`` at SS (16.0 ps pessimistic, one
more than the listed 15.0 of the regular check, which does not run this
boundary) and ten hold slacks at ``disp_imm`` and ``disp_opcode`` at SS, five
in each mode, optimistic by up to 2.35 ps (``disp_imm[42]``). Hold slack is
optimistic by up to 1.35 ps at TT, and every FF figure is within 1.1 ps. The
integration note's margin at ``disp_`` covered it.

On the build of be11654 it ended in FAIL: 54 figures beyond a bound, 4 of them the listed ones of
``rst_n``. The other 50 are hold slacks at ``disp_imm`` (44) and
``disp_opcode`` (6) at SS, optimistic by up to 2.37 ps (``disp_imm[161]``);
hold slack is optimistic by up to 1.42 ps at TT and 0.84 ps at FF, within the
bound. The hold requirements are within 0.77 ps, and every setup figure
within 1.1 ps of optimism. The cause is the early capacitance, which matches
the SDC's weaker driver: the stronger one is earlier into the routed net than
into that lumped load. The integration note (doc/integration.rst) asks a top
with drivers stronger than ``BUFx4_ASAP7_75t_R`` at ``disp_`` for 2.4 ps of
hold margin there, or flat timing.

=====  ====== ================================ ============================== ======
mode   corner worst optimism                   worst pessimism                beyond
=====  ====== ================================ ============================== ======
func   FF     1.0 setup req. ring_in_addr[1]   8.0 setup req. rst_n           0
func   SS     2.4 hold slack disp_imm[161]     16.0 setup req. rst_n          27
func   TT     1.4 hold slack disp_imm[163]     13.0 setup req. rst_n          2
shift  FF     1.1 setup req. disp_ckpt_id[18]  6.0 setup slack disp_imm[151]  0
shift  SS     2.4 hold slack disp_imm[161]     15.0 setup req. rst_n          25
shift  TT     1.4 hold slack disp_imm[163]     12.0 setup req. rst_n          0
=====  ====== ================================ ============================== ======

Lines from the reports
----------------------

From ``make model-check`` (``build/model_check/func_ss_sdc/compare.log``,
build of commit be11654)::

  FAIL rst_n setup_requirement: pessimistic by 16.00 ps (flat 1046.01, model 1030.01)
  FAIL rst_n setup_slack: pessimistic by 16.00 ps (flat 1024.00, model 1008.00)
  func ss sdc: 5320 figures, 6 untimed (ring_rst_n min, rst_n min, scan_en max, scan_en min,
  test_mode max, test_mode min); worst optimism +0.29 ps (setup_slack ring_out_addr[0]),
  worst pessimism +16.00 ps (setup_requirement rst_n); bounds 2 and 12.5 ps; FAIL 2 beyond

and its summary::

  model check: 12 runs, 163 figures beyond a bound, 163 of them listed in signoff/pending,
  0 not listed: PASS

From ``make handoff`` (``func`` FF)::

  model patch: ring_rst_n, rst_n from the ideal-clock model, 2 table templates; 1232 early
  capacitances lowered, at most 10.20 fF (disp_imm[158] fall)
  model calibrate: setup checks of 617 inputs raised (1234 tables), at most 2.80 ps (disp_imm[158])

From ``make model-check-cases`` (two damaged copies of the ``func`` SS model)::

  FAIL disp_valid[0] setup_requirement: optimistic by 50.03 ps (flat 914.07, model 964.10)
  FAIL iss_valid[0]: no max path in the model run

The untimed ports are held by case analysis in both modes (``scan_en``,
``test_mode``), and the resets have no hold relation.

What failed or went unchecked
-----------------------------

- On the layout of release 1.2.1, 95 figures lie beyond a bound, all at the
  weak boundary but the two of ``rst_n`` at the SDC's; they are the
  ``timing_model`` rows of signoff/pending. ``make model-check`` passes them only as listed misses
  within the limits of ``flow/handoff/model_check_listed.csv``, and fails on
  any other; its summary and ``tests/cases/model_check_bad_inputs.py`` (12
  cases, four of them on the list) show both ways.
- The calibration of item 4 takes its figures from the same kind of run as
  the check at the SDC's boundary, so the check's setup requirements there
  test little; only the weak boundary tests it.
- The timer's report gives slacks to about five significant figures: 0.01
  to 0.1 ps in ``func``, 1 ps for the slacks of ``shift``, whose period is
  10 ns. A figure of ``shift`` is known to about 0.5 ps.
- The check runs two boundaries. A driver stronger than
  ``BUFx4_ASAP7_75t_R`` shields more of an input's wire than the early
  capacitance, matched to ``BUFx4_ASAP7_75t_R``, allows for. One run at a
  third boundary measured it (below); it is not part of ``make model-check``.
  On the layout of release 1.2.1 its only misses are those of ``rst_n``, in
  the row ``timing_model:reset_check``.
- The flat side of the check is laypnr's timer on the hand-off netlist and
  SPEF, not sign-off's timing; its worst hold at FF (+6.47 ps) differs from
  sign-off's (+6.8 ps).
- The crossings between ``clk`` and ``ring_clk`` lie inside the block, and
  no port's worst path crosses them, so the check does not test how a top
  times them; the model holds no arc for them (doc/integration.rst).
- The SRAM views are typical only, so every figure through them is an
  estimate on both sides.
