Integration of the integer issue queue
======================================

The block ``isq`` is handed to core integration as one hardened macro: the
routed database of the leakage recovery, its GDS, a LEF abstract, a Liberty
timing model for each mode (``func`` and ``shift``) at each of the SS, TT and
FF corners, the netlist, the parasitics, an SDC for each mode and the pin
order. All of them are built by ``make handoff`` from the recovered database,
which ``make`` rebuilds from the frozen design, the kit-update ECO and the
recovery stage. The LEF, the six Liberty models and the pin order are small
text views and are committed in ``views/``; sign-off holds them equal to the
views built in its own run.

Changes in release 1.2.1
------------------------

``ring_in_ready`` now rises only once both synchronizers of ``ring_rst_n``
have released, so a write that the ring node takes after a ring reset always
takes effect. When the release falls within the recovery time of a
synchronizer's first flop, the first take after the reset can come one
``ring_clk`` edge later than edge 3 (interface specification, section Resets).
The block was laid out again from the mended RTL through the flow, the
kit-update ECO and the leakage recovery. Outline, pins, pin order and the LEF
abstract are unchanged; the layout inside, the netlist, the parasitics and
the six Liberty models are new, and so are the model check's figures (below).

Changes in release 1.2
----------------------

``disp_ready``, ``crd_count`` and ``iss_valid`` are 0 from the assertion of
``rst_n`` rather than from the next edge of ``clk``, so a group presented in
the cycle of the assertion is not accepted. The ring node's transfers to the
core take the ring reset from a second synchronizer whose output changes only
at edges of ``ring_clk``, so a ring reset never hands the core a mix of old
and new register bits.

Changes in the timing models since release 1.1
----------------------------------------------

Release 1.1 had a model of ``func`` only, at three corners. The models now
cover ``shift`` as well and are named by mode and corner
(``isq_func_ss.lib`` in place of ``isq_ss.lib``). Three corrections go into
every model, and ``make model-check`` holds each against the flat timing of
the layout (below): the checks of ``rst_n`` and ``ring_rst_n`` leave the clock's
insertion delay out, as the SDC's bound on them does, where the 1.1 models
were up to 246 ps too loose at SS in ``func``; each input's early
capacitance is the lumped load into which the SDC's driving cell is as early
as into the routed net, where the 1.1 models gave hold slacks up to 6.9 ps
too large; and each input's setup checks are raised to the flat setup
requirement at the SDC's driving cell and load, where the models were up to
3.5 ps too loose at the long ``disp_`` wires. The LEF abstract and the pin order are unchanged.

Changes since release 1.0.1
---------------------------

Release 1.0.1 handed off the kit-update ECO's database. Since release 1.1 the
block hands off the database of the leakage recovery, which differs from the
ECO's only in the Vt flavour of standard cells, in release 1.2.1 12,936 of them:
3,284 from SLVT to LVT, 1,741 from SLVT to RVT and 7,911 from LVT to RVT,
each to another flavour of the same cell and drive. No instance, pin, wire or
via moved, and the clock-tree buffers and clock gates kept their cells. In the
GDS only the Vt marker layers of those cells changed (97 for SLVT, 98 for LVT;
RVT has none), as ``scripts/gds_vt_diff.py`` finds in ``make
leakage-own-checks``.

Views
-----

================================ ================================ ==========================================
view                             file                             notes
================================ ================================ ==========================================
abstract                         ``views/isq.lef``                pins, supply pins on M9, obstructions on
                                                                  M1 to M9 over the whole die
timing model, SS 0.63 V 100 C    ``views/isq_func_ss.lib``,       ``func`` and ``shift`` mode
                                 ``views/isq_shift_ss.lib``
timing model, TT 0.70 V 25 C     ``views/isq_func_tt.lib``,       ``func`` and ``shift`` mode
                                 ``views/isq_shift_tt.lib``
timing model, FF 0.77 V 0 C      ``views/isq_func_ff.lib``,       ``func`` and ``shift`` mode
                                 ``views/isq_shift_ff.lib``
pin order                        ``views/isq_pins.csv``           pin, direction, edge, layer, x and y of
                                                                  the shape's centre in µm
routed database, DEF, GDS        ``build/handoff/isq.odb``,       not committed
                                 ``isq.def``, ``isq.gds``
netlist                          ``build/handoff/isq.v``          no tap, fill or decap cells
parasitics                       ``build/handoff/isq.spef``       one extraction, valid at every corner
constraints                      ``build/handoff/isq_func.sdc``,  standalone, one per mode
                                 ``isq_shift.sdc``
================================ ================================ ==========================================

The kit has one set of extraction rules, so one SPEF serves the three corners.
It is extracted with the rules of the kit update, whose wire capacitance is
10% higher on M1 to M3 and 6% higher on M4 to M7.

Outline and pins
----------------

The die is 177.120 x 112.320 µm with its origin at (0, 0), and the core holds
the rows from (2.160, 2.160) to (174.960, 110.160). Signal pins sit on the die
edge, on M5 on the north and south edges and on M4 on the east and west edges,
with a minimum pitch of 0.096 µm.

=========== ======= ===================================================================
edge        pins    ports
=========== ======= ===================================================================
north       551     ``disp_``, ``disp_ready``, ``crd_count``, ``clk``, ``rst_n``
south       628     ``iss_``
east        81      ``ld_``, ``fl_``, ``rt_``
west        74      ``ring_in_``, ``ring_out_``, ``ring_clk``, ``ring_rst_n``, scan and test
=========== ======= ===================================================================

Dispatch slot k sits above queue column k and issue port k below it, so the
pin order follows the column order from west to east. The pin order file lists
every signal pin by edge and then by position along it.

Signal routing stays on M1 to M7. M8 and M9 carry the block's power mesh, and
the abstract blocks M9 over the whole die, so nothing of the core may be
routed across the block.

Clocks and resets
-----------------

================ =========================== ============================================
clock            period                      notes
================ =========================== ============================================
``clk``          1.25 ns (800 MHz) in        core clock; every register of the queues,
                 ``func``, 10 ns in          rename, dispatch and issue
                 ``shift``
``ring_clk``     10 ns (100 MHz)             register ring node and scan chain 7,
                                             asynchronous to ``clk``
================ =========================== ============================================

Both clocks enter without a divider. The model carries each clock's
insertion delay from the pin to the registers, so the top balances its tree
against the model's clock arcs. Each clock has its own reset, asserted
asynchronously and released through two-flop synchronizers of its domain
(``rst_n`` for ``clk``, ``ring_rst_n`` for ``ring_clk``). Either may be
asserted alone, and no port accepts a transfer while the logic behind it is in
reset.

Port timing
-----------

Every budget is a share of the period, counted from the mean clock arrival at
the block's registers. The SDCs drive every input with ``BUFx4_ASAP7_75t_R``
and load every output with 10 fF. The uncertainty is 35 ps for setup and 8 ps
for hold, and the on-chip derate is 5% early and late.

=========== ====================================== ========== ======================= ==========
edge        ports                                  direction  budget inside the block clock
=========== ====================================== ========== ======================= ==========
north       ``disp_*``                             in         750 ps (500 ps outside) ``clk``
north       ``disp_ready``, ``crd_*``              out        750 ps (500 ps outside) ``clk``
south       ``iss_*``                              out        690 ps (560 ps outside) ``clk``
east        ``ld_*``                               in         750 ps (500 ps outside) ``clk``
east        ``fl_*``, ``rt_*``                     in         625 ps (625 ps outside) ``clk``
west        ``ring_in_*`` but ``ring_in_ready``    in         6 ns (4 ns outside)     ``ring_clk``
west        ``ring_out_*`` but ``ring_out_ready``  out        6 ns (4 ns outside)     ``ring_clk``
west        ``ring_in_ready``                      out        6 ns (4 ns outside)     ``ring_clk``
west        ``ring_out_ready``                     in         6 ns (4 ns outside)     ``ring_clk``
west        ``scan_*``, ``test_mode``              both       60% of the period       ``clk``, chain 7 ``ring_clk``
=========== ====================================== ========== ======================= ==========

The figure outside the block is the external delay of the SDC, and the block
keeps the rest of the period less the uncertainty. ``rst_n`` and
``ring_rst_n`` are bounded by one core period and have no hold relation.

Timing models
-------------

Each Liberty model was written in a session that loaded only its own
corner's libraries, from the SDC of its mode with its driving cells left out,
so the FF model keeps its own clock-to-output and the clock port's driver is
not counted into the arcs. The ``shift`` models hold the block with
``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns, so the top times scan
shift and the ring at 100 MHz from them; ``scan_en`` and ``test_mode`` have
no arcs in either mode, since each mode holds them by case analysis. The
early arcs are stored as separate arcs with the condition ``1'b1``; OpenSTA
takes the larger for late and the smaller for early analysis. The models
have no path from an input to an output, and neither has the block.

On-chip variation. The model's checks (setup, hold, recovery) carry the
block's derate inside, 5% on cells and nets and 10% on the SRAMs. Its delay
arcs, clock-to-output and the clock tree arcs (``min_clock_tree_path``,
``max_clock_tree_path``), carry none. The top derates the model's delay arcs
by its own 5% late and early, as it derates any cell: ``set_timing_derate
-late 1.05 -early 0.95`` (the standalone SDC's lines) does that for the
clock-to-output arcs. OpenSTA does not derate the clock tree arcs, which it
reports as internal latency (``report_clock_latency
-include_internal_latency``), so the top scales their part inside the block by
1.05 and 0.95 itself when it balances its tree against them. The model check
below applies exactly this.

Port delays. The standalone SDCs count the port budgets from the clock
arrival at one register inside the block (``-reference_pin``). A top that
holds the model counts them from its own clock edge: it takes the same budget
plus (for inputs) or less (for outputs) that register's clock arrival. The
model check converts them so, from the flat timing's arrival, and leaves out
the CRPR between that register and the block's own, which a top's registers
do not share.

Crossings between ``clk`` and ``ring_clk``. They lie inside the block: the
ring handshake through two-flop synchronizers, bounded in the SDC by
``set_max_delay 1250 -ignore_clock_latency`` in each direction (10 ns in
``shift``) with hold cut by ``set_false_path -hold``. No port's path crosses
from one clock to the other, so the models hold no arc for the crossings and
need none of these exceptions; the block's sign-off times them. The
asynchronous resets ``rst_n`` and ``ring_rst_n`` are the only ports whose
paths the SDC bounds without clock latency: their checks in the models come
from a model written with ideal clocks, so that a top with the same
``set_max_delay 1250 -ignore_clock_latency`` from those ports times them as
the block does. They have no hold check. The setup check of ``rst_n`` is up
to 14.0 ps tighter than the flat timing at SS in ``func``, beyond the 12.5 ps
that the hand-off allows for pessimism, and safe for the top.

``disp_ready``, ``crd_count`` and ``iss_valid`` fall as soon as ``rst_n`` is
asserted, through the clear of the core reset synchronizer's second flop. The
models hold no arc for that fall, and the timer follows it only with preset
and clear arcs turned on; so timed at SS, the 25 ports fall 416 to 617 ps
after the assertion at the block's pins, at least 109.8 ps (``iss_valid[3]``)
inside the bound of ``set_max_delay 1250`` less the output delay
(runs/timing_model.rst).

Input loads. Each input's capacitance is its wire's and pins' together, up to
22 fF on the long ``disp_imm`` wires. The low end of each pin's rise and fall
capacitance range, which OpenSTA takes for early analysis, is set to the
lumped load into which the SDC's driving cell (``BUFx4_ASAP7_75t_R``) is as
early as into the routed net, so hold at the inputs is not optimistic. A
stronger driver gets up to 1.6 ps of optimism at hold (below).

Input setup checks. The model's checks are read at the port's transition
into that lumped load, while the flat timing drives the routed net; at the
long ``disp_`` wires the model's setup requirement came out later than the
flat one. Each input's setup tables are raised by that difference as measured
at the SDC's own driving cell and load, so the model's setup requirement
equals the flat one there. With a weaker driver and a heavier load
(``BUFx2_ASAP7_75t_R``, 30 fF) it is still up to 4.6 ps later than flat at
``fl_ckpt_id``, ``fl_rob_id``, ``ring_in_addr`` and ``ring_in_data`` at FF and
2.4 ps at the ``disp_`` wires: a top whose drivers there are weaker than the
SDC's keeps that setup margin at those inputs, or times them flat. With that
driver the setup requirement of ``disp_flag_write[6]`` at TT is 13.1 ps later
in the model than flat while its setup slack agrees within 1.0 ps: the weak
driver reaches the port later into the routed net than into the model's lumped
load, and the model counts that delay inside its check instead.

Check against the flat timing. ``make model-check`` times each mode at each
corner twice, flat (hand-off netlist, SPEF, standalone SDC) and through the
model in a small top, at the SDC's boundary and at ``BUFx2_ASAP7_75t_R`` with
30 fF, and compares every port's setup and hold requirement, clock-to-output,
insertion and slack (runs/timing_model.rst). Bounds: at most 2 ps optimistic,
at most 12.5 ps (``func``) or 100 ps (``shift``) pessimistic.

===== ======== ====================================== ====================================== ======
mode  boundary worst optimism (ps)                    worst pessimism (ps)                   beyond
===== ======== ====================================== ====================================== ======
func  SDC      0.74, setup slack                      14.0, setup requirement ``rst_n``, SS  2
               ``ring_out_addr[0]``, TT
func  weak     13.1, setup requirement                13.3, hold slack ``disp_imm[36]``, SS  49
               ``disp_flag_write[6]``, TT
shift SDC      1.0, setup slack ``fl_rob_id[4]``, SS  12.0, setup requirement ``rst_n``      0
                                                      (within 100)
shift weak     12.7, setup requirement                13.3, hold slack ``disp_imm[36]``, SS  44
               ``disp_flag_write[6]``, TT             (within 100)
===== ======== ====================================== ====================================== ======

Of 63,840 figures, 95 are beyond a bound; they are listed in the project's
pending rows with their causes, and ``make model-check`` lets exactly those
pass, each up to its listed size. At the SDC's boundary the only two are
``rst_n``'s setup requirement and slack in ``func`` at SS, 14.0 ps
pessimistic. At the weak boundary, 36 are setup slacks at outputs at SS up to
2.83 ps optimistic, 12 clock-to-outputs into 30 fF up to 2.2 ps optimistic
and two late insertions of ``clk`` (2.09 ps), since the model's output tables
hold no load between 11.52 and 46.08 fF; the others are the input figures
above, hold slacks at ``disp_imm`` up to 13.3 ps pessimistic and ``rst_n``'s
setup check 13.0 ps pessimistic. The figures come from ``make model-check`` on
the build of commit 14257c3, whose layout release 1.2.1 keeps
(runs/timing_model.rst).

Hold. At the SDC's boundary the models' hold requirement at the ``disp_``
inputs is nowhere optimistic against the flat timing, so a top whose drivers
at ``disp_`` are ``BUFx4_ASAP7_75t_R`` or weaker may time hold at the block's
inputs from the model. A stronger driver shields more of the input wires than
the early capacitance assumes: with ``BUFx16f_ASAP7_75t_R`` and 10 fF, one run
of the check gave hold slacks at ``disp_`` up to 1.6 ps optimistic at SS,
within the 2 ps bound (runs/timing_model.rst). A top with such drivers at
``disp_`` keeps 2 ps of hold margin at those inputs, or times hold there
flat, with ``isq.v`` and ``isq.spef`` in place of the model.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, each 16 stripes of 1.6 µm
on M9 across the whole height. The core's grid joins them from above on M9.
Static IR drop from the M9 pins down is 1.56% (10.9 mV) on VSS and 1.13% on
VDD in the recovered design (1.56% and 1.13% in the ECO), an estimate because the
SRAMs count at their specified power, within the specification's 3%. The
recovery lowered the power on the workload at TT from 121.04 to 120.65 mW,
most of which is the SRAMs' own. The drop of the core's grid above the M9 pins
adds to it, so the core's grid may use at most the rest of the 3%, 1.44% of
the supply on the worse rail.

Estimates
---------

Both SRAM macros, the 16 payload register files and the checkpoint memory,
have only a typical timing and power view. Every figure that passes through
them (clock-to-output of the payload read, power, and the IR drop that follows
from it) is an estimate. The timing of the SRAMs carries a 10% derate in every
mode, twice that of the cells.

How the views were made and checked
-----------------------------------

``make handoff`` writes the DEF, netlist, abstract and parasitics in one
session of the router on the recovered database, then a standalone SDC for each
mode, then a Liberty model for each mode and corner, each in a session of its
own, which ``scripts/model_patch.py`` corrects as above, and whose setup
checks ``scripts/model_calibrate.py`` raises to the flat timing at the SDC's
boundary.
``scripts/pin_order.py`` writes the pin order from the DEF.
``scripts/check_views.py`` holds the abstract to the DEF (size, pins, layers,
shapes and obstructions), each Liberty model to the ports and clocks, the three
corners of each mode to their order (every delay arc faster at FF than at TT,
and at TT than at SS), and the pin order to a fresh one from the DEF.
``make model-check`` holds the models to the flat timing. Sign-off's ``rebuilt``
check, in the configuration of the recovered design (``isq_leakage``), holds
the committed views equal to those built in the same run.
