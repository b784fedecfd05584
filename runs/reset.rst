Reset assertion
===============

Two faults at the assertion of a reset, mended in the RTL at commits 67b2043
(the ports) and 2a09c48 (the ring node), and carried through a new run of the
flow, the kit-update ECO and the leakage recovery.

Ports open until the next edge
------------------------------

``disp_ready``, the credit returns and ``iss_valid`` were registers that the
synchronous reset clears at the next edge of ``clk``. A group presented in the
cycle of an ``rst_n`` assertion was therefore accepted at that edge, and its
credits taken as spent, while the same edge reset the dispatch registers. At
the ports the three are now ANDed with the ``released`` output of the core reset
synchronizer, which clears at once. The dispatch logic keeps using the
registers, so the assertion reaches no enable of the dispatch registers.

The locked testbench checks the three right after each assertion of ``rst_n``.
``make bench`` with it:

============================ ================================================================
RTL                          bench
============================ ================================================================
before (7a8509c)             13 of 16; ``reset_core``: ``disp_ready 1, crd_count 00420,
                             iss_valid 0001``; ``reset_ring``: ``disp_ready 1, crd_count
                             08000, iss_valid 1111``; ``random,seed=2``: ``disp_ready 1,
                             crd_count 00421, iss_valid 1111``
after (2a09c48)              16 of 16
============================ ================================================================

Coverage (3 of 3), mutants (29 of 30 and 20 of 20, the same survivor as
before) and the four-state X check (945 core and 117 ring samples, none
unknown) passed on the mended RTL.

Ring reset in the setup window of the source word
-------------------------------------------------

In ``isq_ring`` the start of a transfer was formed with ``ring_reset_n``, and
the request's next state selected on it. The synchronizer's output falls at
once on the assertion, so the assertion reached the enable of the 21 source
bits and the request, which the ring reset does not clear, at any time
relative to ``ring_clk``. Near an edge the source could take a mix of old and
new limits and the request toggle on it. Simulation without delays cannot
show this.

A second reset synchronizer of the ring domain (``isq_reset_edge``), with a
first stage of its own, now gives ``ring_running``: it rises at the same edge
as the reset synchronizer's output but falls at the first edge after the
assertion. The clear and the write of the owned registers, the start and the
request's next state are formed from it, so every word that the source loads
is one that the owned registers held whole. Two earlier forms were dropped:

- A register loading the reset synchronizer's own first stage (through a
  second bypass gate) did the same, and passed the bench and ``make
  reset-paths``, but sign-off's ``crossings`` failed it: ``stage 1 of 2
  (u_ring_reset.first) must feed one flip-flop of its own clock and nothing
  else, and feeds u_ring.running, u_ring_reset.second``.
- A register following the synchronized reset one edge later, used for the
  start and the request alone, passed all three, but the owned registers
  still took the assertion through their clear and the port's ready. Timed on
  its recovered layout with the clear arcs followed, the assertion reached
  the earliest owned register's data pin (``spec_wakeup``) at 260.4 ps at SS,
  and ``running``'s no later than 335.5 ps: a register could take
  the assertion at an edge that the start did not, and a transfer at the next
  edge would then carry a mix. That register also rose one edge after the
  synchronizer, too late for the owned registers' write at edge 3.

``make reset-paths`` (``scripts/reset_paths.tcl``, OpenSTA) holds the flops
that each reset port clears through their reset pins in their reset state,
takes as cleared each register
whose data pin is then constant by the second edge, and searches paths from
the reset port to the data pins of the other registers, the enables of their
clock gates and the inputs of the memories. On the synthesized netlists, with
``test_mode`` and ``scan_en`` at 0:

============ =============================== ================================ =======
RTL          ``rst_n``                       ``ring_rst_n``                   verdict
============ =============================== ================================ =======
7a8509c      0 of 5,209 registers, 76 gates, 22 of 9,958 registers            FAIL
             1,725 macro inputs              (``request``, ``source[0..20]``)
mended       0 of 5,209, 76, 1,725           0 of 9,958                       PASS
============ =============================== ================================ =======

Each figure counts the storage pins reached of those searched: the data pins
of the registers left uncleared, the enables of the clock gates that clock
them and the inputs of the memories.

One of the 22 paths before the mend, from the report::

    Startpoint: ring_rst_n (input port)
    Endpoint: u_ring.source[0]$_DFFE_PP_ (rising edge-triggered flip-flop)
         0.00    0.00 v ring_rst_n (in)
        88.83   88.83 ^ u_ring_reset/second$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
        17.09  105.92 v u_ring_reset/_06_/Y (INVx1_ASAP7_75t_R)
        69.68  175.60 v u_ring_reset/u_bypass/Y (AO22x2_ASAP7_75t_R)
        87.22  262.82 ^ _060755_/Y (INVx1_ASAP7_75t_R)
        ...
        69.04  557.18 v _067892_/Y (AO32x1_ASAP7_75t_R)
         0.00  557.18 v u_ring.source[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)

The bad input ``tests/cases/reset_paths_ring_start.patch`` puts the old start
term back; ``make reset-paths-cases`` synthesizes it and requires the check to
fail on the request and the source word, which it does (22 pins).

Not covered: the check finds structural paths and says nothing of a register
that the reset clears but that goes metastable at the assertion
(``ring_running``, ``pending`` and ``fresh_copy_ring`` each decide one bit,
with a whole ring period to settle). Nor does it follow a register that the
reset clears into the data of one that it leaves uncleared; the owned
registers are kept off the assertion by their design, as above, and the
check would not have flagged the second dropped form.

Layout
------

The mended netlist gave another placement and clock tree, and the flow as it
stood lost the 60 ps reserve that the ECO and the leakage recovery keep. The
binding paths run from ``fl_rob_id`` through the issue stage's flush compare
to the enable of a queue's issue clock gate, whose clock arrives about 150 ps
before the mean arrival of the registers, and the kit update replaces up to
three banned cells on them. Each row is a whole run of ``make pnr-final`` and
``make eco`` (worst setup slack at SS, in ps). The flow's and the ECO's own
figures time both corners in one session with the flow's SDC; the last column
is timed as the leakage recovery times it: the ``func`` SDC at SS alone, on the
ECO's own extraction.

============ ================================ ============ ========= ===========================
RTL          flow                             frozen final ECO final leakage start
============ ================================ ============ ========= ===========================
first stage  as it stood                      +48.2        +37.9     +37.1, stopped: six SRAM
                                                                     clock buffers on the ``clk``
                                                                     port's net, 178 ps of slew
first stage  SRAM buffers kept off that net   +64.0        +56.3     port buffer of
                                                                     ``fl_rob_id[7]`` removed,
                                                                     23 um of wire
first stage  input port buffers held          +69.5        +47.7     ``OAI21x1`` on an issue
                                                                     gate's enable replaced by
                                                                     xp5 and ``BUFx3``
first stage  gates behind ``fl_``, ``ld_`` in +71.6        +62.7     +58.6, stopped
             LVT
first stage  the same in SLVT                 +76.9        +46.3
first stage  ECO reserve and margin at 60                  +56.6     (+60.1)
first stage  setup repaired to 70 ps          +81.2        +67.5     +67.7, recovered to +61.0
one edge     the same                         +90.7        +67.2     +69.8, recovered to +61.0
later
own          the same                         +78.4        +48.9     +48.1 at an issue gate,
synchronizer                                                         three replacements there
own          25 ps more clock uncertainty at  +61.7 (with  +48.2     +63.8, recovered to +61.0
synchronizer those gates                      the 25 ps)   (with)
own          the same, with the ECO's widened +61.7        +47.9     +60.2, recovered to +60.0
synchronizer cells put back                                (with)
============ ================================ ============ ========= ===========================

"first stage", "one edge later" and "own synchronizer" are the three forms of
the ring mend above; only the last is kept. A clock gating check
(``set_clock_gating_check``) on those gates changed nothing, since it does not
reach an integrated gate's setup arc, so the extra 25 ps is set as clock
uncertainty at their clock pins after the tree. It stays in the flow's SDC and
so in the ECO's timing, which then chooses stronger replacements there;
sign-off and the leakage recovery time the gates with the SDC's own
uncertainty.

In the last row the ECO's repair no longer widens a cell (runs/kit_update.rst),
and the leakage recovery, whose start lies within its 1 ps guard, keeps the
60 ps floor alone (runs/leakage.rst). It swapped 10,321 instances (1,220 SLVT
to RVT, 2,663 SLVT to LVT and 6,438 LVT to RVT), with the worst setup at
+60.0 ps.

Ring release through two synchronizers
--------------------------------------

The mend above released ``ring_rst_n`` through two synchronizers of the ring
domain: ``u_ring_reset`` drove ``ring_in_ready`` and ``u_ring_edge`` drove
``ring_running``. Two first stages that sample one asynchronous release can
resolve it at different edges of ``ring_clk``. With ``u_ring_edge``'s stage one
edge late, ready was 1 after edge 2 while ``ring_running`` was still 0, so a
write waiting at ``ring_in`` was taken at edge 3 and dropped, since the owned
registers were still held at their defaults. A read then returned the default
of 17, and the core ran on it. A simulation without delays releases both
stages at the same edge and cannot show this.

``ring_in_ready`` is now formed from both synchronizers (``ring_released &&
ring_running && !skid_valid``). The assertion still drops it at once through
``ring_released``, and the release raises it with the later of the two. The
owned registers' write keeps ``ring_running`` alone, so the assertion reaches
no uncleared register (``make reset-paths``: no path on the synthesized
netlist). Where ``u_ring_reset``'s stage is the late one, a write waiting at the
port is applied at the edge before its take, with the value that the sender
holds until then. The core domain releases ``rst_n`` through one synchronizer,
and its ports and logic take the release from it alone.

``make ring-release`` (``tests/ring_release/ring_release_tb.sv``) holds a write
at ``ring_in`` through a power-up and through a ring reset alone, reads the
register back and checks the core's copy eight ring periods after the take.
``tests/cases/ring_release_late_reset.patch`` and
``ring_release_late_edge.patch`` make one first stage take the release one
edge late. On the RTL before the mend (3567b82's parent) and after it:

============== ======================================== ========================================
run            before                                   after (3567b82)
============== ======================================== ========================================
nominal        PASS, taken at edge 3                    PASS, taken at edge 3
late_reset     PASS, taken at edge 4                    PASS, taken at edge 4
late_edge      FAIL: taken at edge 3, read of 0x40      PASS, taken at edge 4
               returned 17, not 4; after the ring
               reset alone 17, not 7
============== ======================================== ========================================

``make ring-release-cases`` puts the old ready back with ``u_ring_edge`` late
(``ring_release_one_synchronizer.patch``) and requires the run to fail on the
lost write, which it does. The locked testbench (16 of 16), coverage (3 of 3)
and mutants (29 of 30 and 20 of 20, the same survivor) pass on the mended RTL.

The mended netlist was laid out again with the flow, the ECO and the
leakage recovery of release 1.2 (build of commit 14257c3). The flow and the
ECO needed no mend. The leakage recovery's guard above its 60 ps floor was
raised from 1 to 3 ps, since sign-off read 1.4 ps less than the stage on its
worst path (runs/leakage.rst):

================== ========================= =========================
figure             release 1.2 (6737703)     ring release mend
================== ========================= =========================
frozen final       +61.7 ps                  +78.7 ps
ECO final          +47.9 ps                  +63.0 ps
leakage start      +60.2 ps                  +68.0 ps
leakage final      +60.0 ps, 10,321 swaps    +63.0 ps, 12,936 swaps
================== ========================= =========================

The first two rows are the flow's and the ECO's own timing (both corners, the
flow's SDC with 25 ps more uncertainty at the 68 clock gates behind ``ld_``
and ``fl_``), the last two the leakage recovery's (the ``func`` SDC at SS).
``make reset-paths`` finds no path on the synthesized netlist and on the final
netlist of each level.

Not covered: the patches model a first stage that resolves late by exactly one
edge. Metastability that lasts into the second stage is left to the
synchronizers' settling time of a whole ring period.
