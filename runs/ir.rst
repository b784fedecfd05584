Power grid runs
===============

These runs rebuild the layout of ``isq`` from the synthesis netlist
(``build/synth/synth.v``, unchanged) with a changed power grid, and judge each
result with the sign-off groups ``power`` and ``ir`` alone. Each run has its
own grid script and build folder under ``build/ir/``, made by
``make pnr-final PNR_DIR=build/ir/pnr_X PDN_TCL=... -o build/synth/synth.v -o
build/synth/synth.sdc``. The floorplan stages up to the tap cells were copied
from ``build/pnr``, so every run starts at the power grid step. The sign-off
configuration of a run is a copy of the block's own with its ``[files]``
pointed at that run's ``final.def`` and ``final.gds``.

The IR check feeds each rail over its M9 pin shapes and loads the grid with
the workload's power at the typical corner (TT, 0.7 V) plus the SRAM power of
the plan. The limit is 3% (21 mV) on each rail.

Cause
-----

The reference layout (``build/pnr``, grid of ``flow/pdn.tcl``) failed with
55.2 mV (7.89%) on VDD and 52.5 mV (7.50%) on VSS, both at
``u_queue3.u_payload3.u_macro``, the payload SRAM at the east end of the
row. Every SRAM was over the limit, not only that one::

  reference    VDD  SRAMs 28.8 to 55.2 mV   cells at most 15.8 mV
               VSS  SRAMs 23.2 to 52.5 mV   cells at most 19.9 mV

The SRAMs draw most of the block's current. The power report of the
reference gives each payload SRAM 4.44 mW from its Liberty view, and the
check adds 1.5 mW, so each one draws 5.9 mW (8.5 mA). With the checkpoint
SRAM that is 98.3 mW of the 121.0 mW total. This current reaches each SRAM
over a chain of narrow straps and few vias, and the drop builds up along it:

* M8 and M9 straps stood 21.6 um apart. The VDD straps on M8 ran at
  y = 7.76 and 29.36 um, so neither crossed the SRAM row (y = 10.8 to
  27.6 um), and M7 carried the SRAM current about 10 um vertically.
* The last M9 pin shapes were at x = 158.2 to 159.8 um (VDD) and 154.6 to
  156.2 um (VSS). The worst SRAM sits at x = 168.9 to 174.9 um, 12 um east
  of the nearest VDD shape, and the 15 um strip east of it had no M9 at all,
  so M8 fed that corner sideways.
* The M7 straps (10.8 um pitch) fell in the channels between the SRAMs, 1.3
  um past the east edge of each, and never over one. M6 carried the current
  sideways from there onto the SRAM's own straps.
* Over each SRAM, three 0.12 um M5 straps a rail met the eleven M4 supply
  pins, which gave 33 M4-M5 vias (two cuts each) and only 9 M5-M6 vias (two
  cuts each) a rail. Over the east SRAM one M5-M6 via carried 1.4 mA, and
  an M7 segment beside it 6.3 mA.

The standard cells just north of the SRAM row saw 5 to 9 mV, and no cell
more than 20 mV, so the drop is in the supply of the SRAMs and of the east
strip, not in the core mesh as a whole.

Grids tried
-----------

Every run keeps the M1 and M2 rails, the M5 and M6 straps of the core grid,
the via cut pitches of ``flow/pdn.tcl`` and the M9 pin shapes that the grid
puts on each M9 strap. Widths and pitches are in um.

=== ================================================ =================================
run core grid change                                 SRAM grid change
=== ================================================ =================================
ref none (``flow/pdn.tcl``)                           none
0   none, rebuilt on 3 threads                        none
A   M7 pitch 5.4, M8 and M9 pitch 10.8,               M5 straps at 1.08 pitch
    M9 offset 4.0 (16 pin shapes a rail)
B   as A                                              M5 straps 0.24 wide at 1.08 pitch
C   M7 pitch 10.8 at offset 6.2 (one pair over each   M5 straps 0.216 wide at 1.08 pitch
    SRAM), M8 and M9 as A
D   M8 and M9 as A, nothing else                      none
E   as C, with repair to 60 ps of setup slack         as C
    (``SETUP_SLACK_MARGIN``)
=== ================================================ =================================

Run B stopped at the power grid step, because 0.24 um is not a legal M5
width (PDN-0114 lists 0.216 and 0.312 as the nearest). Run C uses 0.216 um.

Results
-------

IR drop is from ``signoff run ... --only power,ir``, DRC from the detailed
router's final count and ``reports/5_route_drc.rpt`` of the run, and timing
from the flow's final report (setup at the slow corner, hold at the fast
corner). The trials ran on 2 to 4 threads.
Run 0 was not judged for IR drop, because its layout matches the reference.

=== ============== ============== ===== =========== ========== ============
run VDD drop       VSS drop       DRC   setup WNS   hold WNS   M7 capacity
=== ============== ============== ===== =========== ========== ============
ref 55.2 mV, 7.89% 52.5 mV, 7.50% 0     +67.1 ps    +7.3 ps    477,736
0   not run        not run        0     +67.1 ps    +7.3 ps    477,736
A   8.3 mV, 1.19%  11.0 mV, 1.57% 0     +35.4 ps    +6.9 ps    412,944
B   not built      not built      n/a   n/a         n/a        n/a
C   7.9 mV, 1.13%  10.9 mV, 1.56% 0     +21.9 ps    +9.3 ps    477,736
D   not run        not run        0     +32.7 ps    +8.5 ps    477,736
E   7.9 mV, 1.13%  10.9 mV, 1.56% 0     +70.0 ps    +9.1 ps    477,736
=== ============== ============== ===== =========== ========== ============

M7 capacity is the global router's count of M7 resources in the run. No run
had global-route overflow. The power figure is 120.97 mW in run A and
120.85 mW in run C, of which about 98.3 mW is SRAM power. In both runs the
worst points are still at ``u_queue3.u_payload3.u_macro``. The SRAMs range
from 5.5 to 11.0 mV in run A and from 4.5 to 10.9 mV in run C, against at
most 2.8 and 3.3 mV for the cells. In run A the current into the east SRAM
comes down through 18 M5-M6 vias a rail, with at most 0.8 mA in one.

Runs A and C reach the same drop by different means. Run A doubles the M7
straps everywhere, which takes 13.6% of the M7 routing resources. Run C
keeps the M7 pitch but moves the straps over the SRAMs, where signals do not
need M7, and widens the SRAM straps to 0.216 um, which gives the M4-M5 and
M5-M6 vias two and four bar cuts. Run D was built to see the timing effect of
the M8 and M9 change alone. Its IR drop was not judged, because a sign-off
run of these groups takes about 18 minutes.

Setup slack fell from +67.1 ps in the reference to between +21.9 and +35.4 ps
in runs A, C and D, every path still met. Run 0, the unchanged
``flow/pdn.tcl`` built the same way on 3 threads (``build/ir/pnr_0``),
reproduced the reference exactly (same floorplan DEF, -47.9 ps after
detailed placement, +67.1 ps final), so the flow is repeatable and the loss
comes from the grid change. It is not routing room taken by the grid. Run D
changes only M8 and M9, which lie above the highest routing layer (M7), and
still lost 34 ps, and its placement already differed before the tree
(-46.4 ps after detailed placement). How M8 and M9 reach the placement was
not found. The worst paths of A and C are the ``fl_`` and flush-credit paths,
which are meant to keep 60 ps of setup margin. None of the trials kept it,
so the proposed grid needs a timing closure pass of its own.

Timing of the chosen grid
-------------------------

The worst path of run C went from ``u_queue3.flushed_entries[6]`` through the
count of flushed entries (a chain of eleven FAx1 cells) into
``u_dispatch.g_credit[3].outstanding[4]``, at +21.9 ps, and the repair after
the tree stopped as soon as slack was positive. Run E is run C with the repair
after the tree and after global routing aimed at 60 ps of setup slack, the
margin that the kit update needs on the loop and the ``ld_`` and ``fl_`` paths.
Repair at that margin started from -32.8 ps after the tree, ended at
+70.0 ps after routing (flow report), with hold at +9.1 ps, no router
violation and 10,608 um2 of cells against 10,631 um2 in the reference. Power
read 121.2 mW and IR drop 1.56% on the worse rail (VSS), from ``signoff run
... --only power,ir`` on run E, 16 minutes on 4 threads.

Proposed change
---------------

Run C is proposed, and was applied together with the repair margin of run E
(``SETUP_SLACK_MARGIN = 60`` in ``flow/config.mk``). It passed the IR check with 1.4 points of margin on the
worse rail (VSS, 1.56%), routed clean, met setup and hold, and leaves the
signal layers as much room as the reference grid. Its change to
``flow/pdn.tcl``::

  -add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 1.0
  -add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
  -add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
  +add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 6.2
  +add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
  +add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
  ...
  -add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  +add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3

The M7 offset of 6.2 matches the SRAM pitch of 10.8 um, so one VDD and one VSS
strap run over every payload SRAM and over the checkpoint SRAM, and it must
move with the SRAMs if ``flow/macros.tcl`` changes. The M9 offset of 4.0 puts
the last VDD strap, and with it a pin shape, over the east SRAM and the
checkpoint SRAM (x = 171.0 to 172.6 um), and the last VSS strap at their west
edge (x = 167.4 to 169.0 um). The M8 pitch of 10.8 puts a strap of each rail across the
SRAM row. Run A is the fallback. It kept 13.5 ps more setup slack, at the
cost of 13.6% of the M7 routing resources.

Not checked
-----------

* Only the ``power`` and ``ir`` groups were run on the trials. Sign-off
  ``drc``, ``routing``, ``lvs`` and timing were not, so the via arrays of the
  denser M7 and M9 are checked by the router alone.
* The cause of the timing loss was not found, and no trial recovered the
  60 ps asked for on the ``fl_`` and flush-credit paths.
* The SRAM power is an estimate, because the SRAM views state only their
  Liberty power plus the plan's figure.
