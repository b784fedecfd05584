Runs for the second design review
=================================

Six cases from a second reading of the plan (``doc/design_review.rst``, R13 to
R18) were turned into directed testbench cases and run on the RTL, first as it
stood at commit a853531 and then with the two RTL changes that they called for
(commit f20e923). The bench is limited to twelve runs by sign-off, so the new
cases are phases of existing runs, and the long-stall and free-list cases
share the new run ``+test=stall``.

========= ================================================ ============================
case      bench run and what it does                       result
========= ================================================ ============================
R13       ``flush``: 20 rounds that reuse the tag and      passes; the design already
          flag register of a producer removed in F, F-1    drops removed producers from
          or F-2 in the first group after the flush        its wakeup history
R14       ``stall``: 8 rounds with ``disp_ready`` low for   passes with rename updating
          22 to 30 cycles while a held group's producers   the held group's ready bits
          and loads wake it early in the stall
R15       ``stall``: 4 to 8 free flag registers with       passes; no register held
          retirement stopped, full writer groups back to   twice
          back, a holder check in every cycle
R16       ``reset_core``: rename released one and two      failed on the old RTL
          cycles after the block, every queue filled to    (``crd_count[0] returns 17
          its limit afterwards                             credits at start-up``);
                                                           passes with the counts reset
                                                           to the default limits
R17       ``cancel``: 16 rounds, one source from each      passes; a cancelled grant
          load port, either port cancelled, latencies 1    never enters the delay line
          to 4, ``SPEC_WAKEUP`` on and off
R18       ``reset_ring``: a ``QUEUE_LIMIT0`` write in the  passes with the ring readies;
          first ring cycle after release and one during    the old node had no ready
          the reset, each taken at edge 3 and read back;   port
          ``ring``: back-pressure on ``ring_out``
========= ================================================ ============================

All twelve runs pass on commit fec78a3 in Verilator and in the project's
simulator, in 7.7 s of simulation against the bench's budget of 40 s, and on
138 more seeds (every named run and 48 random seeds). Sign-off's mutants
caught 29 of 30 and 20 of 20 with the new bench.

Each new check was seen to fail on a bad input, in working copies that were
not committed:

* the reference model made to accept a stale broadcast after a flush: the
  ``flush`` run fails in its first new round (``crd_count[1] expected 1
  actual 0``), while ``random +seed=1`` still passes;
* the old credit reset restored in the RTL: ``reset_core``, ``latency`` and
  ``random`` fail at cycle 67;
* ``ring_in_ready`` that ignores a full node: ``ring`` and ``reset_ring`` fail
  (``ring_in_ready after ring edge 11 expected 0 actual 1``);
* ``ring_in_ready`` high during a ring reset: ``ring``, ``reset_ring`` and
  ``latency`` fail at ring edge 2.

Not covered: the bench never reuses at once the tag of a younger micro-op that
is on ``iss_`` in the flush cycle and broadcasts there, and it keeps the tags
of removed loads out of use for nine cycles instead of reusing them at once.
Synthesis of the ready taken from the reset synchronizer's output and of the
credit change gave 49,770 cells and met the estimate; a first version that
took the ready behind the synchronizer's test bypass read 52,266 cells and a
99 ps miss in the synthesis estimate, and was not kept.
