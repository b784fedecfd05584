Integration of the integer issue queue
======================================

The block ``isq`` is handed to core integration as one hardened macro: the
routed database of the leakage recovery, its GDS, a LEF abstract, a Liberty
timing model at each of the SS, TT and FF corners, the netlist, the
parasitics, an SDC for each mode and the pin order. All of them are built by
``make handoff`` from the recovered database, which ``make`` rebuilds from the
frozen design, the kit-update ECO and the recovery stage. The LEF, the three
Liberty models and the pin order are small text views and are committed in
``views/``; sign-off holds them equal to the views built in its own run.

Changes since release 1.0.1
---------------------------

Release 1.0.1 handed off the kit-update ECO's database. Release 1.1 hands off
the database of the leakage recovery, which differs from it only in the Vt
flavour of 11,303 standard cells: 3,317 from SLVT to LVT, 1,902 from SLVT to
RVT and 6,084 from LVT to RVT, each to another flavour of the same cell and
drive. No instance, pin, wire or via moved, and the clock-tree buffers and
clock gates kept their cells. In the GDS only the Vt marker layers of those
cells changed (97 for SLVT, 98 for LVT; RVT has none), as
``scripts/gds_vt_diff.py`` finds in ``make leakage-own-checks``. The LEF
abstract and the pin order are unchanged. The Liberty models changed, since
the swapped cells are slower.

Views
-----

================================ ================================ ==========================================
view                             file                             notes
================================ ================================ ==========================================
abstract                         ``views/isq.lef``                pins, supply pins on M9, obstructions on
                                                                  M1 to M9 over the whole die
timing model, SS 0.63 V 100 C    ``views/isq_ss.lib``             ``func`` mode
timing model, TT 0.70 V 25 C     ``views/isq_tt.lib``             ``func`` mode
timing model, FF 0.77 V 0 C      ``views/isq_ff.lib``             ``func`` mode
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
asynchronously and released through a two-flop synchronizer of its domain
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

Timing model
------------

Each Liberty model was written in a session that loaded only its own
corner's libraries, from the ``func`` SDC with its driving cells left out, so
the FF model keeps its own clock-to-output and the clock port's driver is not
counted into the arcs. The model applies the SDC's derate to its setup and
hold checks but not to its delay arcs, so the top derates the model's delays.
Exceptions between the two clocks (the bounded crossings and the hold false
paths) are not in the model, whose crossing arcs are therefore tighter than
the SDC. The early arcs are stored as separate arcs with the condition
``1'b1``; OpenSTA takes the larger for late and the smaller for early
analysis. No model is written for ``shift``, which the SDC alone describes.

Hold inside the block has little room: its worst hold slack at FF is +6.8 ps
in the sign-off of the recovered design (``isq_leakage``, run with
``--record``), on the path from the input ``disp_imm[18]`` into the dispatch
stage's first register, which rests on the SDC's input delay. The
model does not show how the top's own clock and input drivers change hold
inside the block, so the top times hold flat as well, with ``isq.v`` and
``isq.spef`` in place of the model, and keeps the block's hold at or above 0
there.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, each 16 stripes of 1.6 µm
on M9 across the whole height. The core's grid joins them from above on M9.
Static IR drop from the M9 pins down is 1.56% (10.9 mV) on VSS and 1.13% on
VDD in the recovered design, as in the ECO, an estimate because the SRAMs
count at their specified power, within the specification's 3%. The recovery
lowered the power on the workload at TT from 121.17 to 120.83 mW, most of
which is the SRAMs' own. The drop of the core's grid above the
M9 pins adds to it, so the core's grid may use at most the rest of the 3%, 1.44% of the supply on the worse rail.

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
mode, then a Liberty model for each corner, each in a session of its own.
``scripts/pin_order.py`` writes the pin order from the DEF.
``scripts/check_views.py`` holds the abstract to the DEF (size, pins, layers,
shapes and obstructions), each Liberty model to the ports and clocks, the three
corners to their order (every delay arc faster at FF than at TT, and at TT than
at SS), and the pin order to a fresh one from the DEF. Sign-off's ``rebuilt``
check, in the configuration of the recovered design (``isq_leakage``), holds
the committed views equal to those built in the same run.
