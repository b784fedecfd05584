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
R14       ``stall``: 8 rounds with ``disp_ready`` low for  passes with rename updating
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

Synthesis of the ready taken from the reset synchronizer's output and of the
credit change gave 49,770 cells and met the estimate; a first version that
took the ready behind the synchronizer's test bypass read 52,266 cells and a
99 ps miss in the synthesis estimate, and was not kept.

Tags of removed micro-ops reused at once
----------------------------------------

The interface specification (section Wakeup) lets rename give the destination
of any micro-op that a flush in F removes to a new producer from F+1 on, one
on ``iss_`` in F included, and the consumers of the new producer must not wake
on the old broadcast. Two more phases of ``+test=flush`` reuse such tags at
once. Since ``disp_ready`` is 0 in F+1, the new producer is presented in F+1
and accepted in F+2, and a second group of consumers is accepted in F+3. Each
round fails the run unless it was seen to do what it is for, and the run fails
unless every round ran.

============================ ============================================= ===================
case                         what the rounds do                            result
============================ ============================================= ===================
removed micro-op on ``iss_`` 8 rounds. X is selected in F-3 with latency   passes; X's
                             4, so it is on ``iss_`` in F and broadcasts   register comes
                             its tag and flag register there. Y takes      back to Y in every
                             both, and its integer and flag consumers      round
                             come with it and in the next group.
removed load                 24 rounds. A load tag comes in F-2, F-1 or F, passes
                             cancelled in the next cycle or not, on either
                             port, and the flush removes the load. Its tag
                             goes at once to an ALU producer or to a new
                             load whose tag comes in F+6. Half the rounds
                             run with ``SPEC_WAKEUP`` off.
============================ ============================================= ===================

The reference model now also drops the load tags of removed loads from the
history that later groups see. The random runs still keep the tags of removed
micro-ops and loads out of use for eight or nine cycles, so only these rounds
reuse them at once. The interface names only broadcasts in that paragraph,
and the bench reads it as covering the load tags of removed loads too. The
check that Y gets X's flag register rests on the free list handing out
registers in circular order from the restored position, an order that the
interface leaves free. The reference model follows flag wakeups by writer,
not by register, so it cannot take a stale flag broadcast by itself, and the
flag part of the first case is checked against the RTL's timing and the
select check only.

All twelve runs pass with these phases on the RTL of commit 8433aef, in
Verilator through sign-off's bench check (7.8 s of simulation against 40 s)
and in the project's simulator. ``+test=flush`` also passes on seeds 1 to 13
and ``+test=random`` on seeds 1 to 26 in both simulators, and the other nine
named runs pass on seeds 2 to 5 in Verilator. With the new bench, sign-off's
mutants caught 29 of 30 and 20 of 20, with the same survivor as before (the
flush compare of entry 11 of queue 1 with ``byte_differ`` stuck at 1), and its
coverage check found 517 of 517 lines and 172 of 172 branches covered.

Each new check was seen to fail on a bad input, in working copies that were
not committed, with ``+test=flush +seed=1``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - failure
   * - the model takes the broadcast in F of a micro-op on ``iss_`` in F
     - ``crd_count[1] expected 1 actual 0`` at cycle 2161, in the first round on ``iss_`` (flush in 2155)
   * - rename's flag ready sees four cycles of broadcasts (RTL copy)
     - ``crd_count[3] expected 0 actual 1`` at cycle 2184, in the second round on ``iss_``
   * - the model keeps the load tags of removed loads
     - ``crd_count[1] expected 1 actual 0`` at cycle 2343, in the first load round (flush in 2337)
   * - the model drops only the load tags of the flush cycle itself
     - the same message at cycle 2363, in the second load round
   * - dispatch keeps three cycles of load tags (RTL copy)
     - ``crd_count[1] expected 0 actual 1`` at cycle 2343
   * - X of latency 3
     - ``issue reuse round at flush cycle 2155: the removed rob_id df appeared on iss_ in cycle 2155 and did not broadcast there``
   * - Y without X's tag
     - ``issue reuse round at flush cycle 2155: rob_id df (tag b2) did not take tag 1d of the removed rob_id df in the group presented in the cycle after the flush, or a consumer came late``
   * - Y writing no flags
     - ``issue reuse round at flush cycle 2155: rob_id df got flag register 0, not register 115 of the removed rob_id df that the restored free list hands out first``
   * - the new load without the old tag
     - ``load reuse round at flush cycle 2357: the new producer took tag 8b, not tag a8 of the removed load, or a consumer came late``
   * - the load tag after the flush
     - ``load reuse round at flush cycle 2337: load tag d2 was not dropped as the tag of a removed load``
   * - ``SPEC_WAKEUP`` left on
     - ``load reuse round 12: SPEC_WAKEUP is 1 at the core, not 0``
   * - a round left uncounted
     - ``0 of 8 issue reuse rounds and 24 of 24 load reuse rounds ran``

The RTL with three cycles of load tags passes the bench as it was before these
phases. The RTL with four cycles of flag broadcasts also fails the earlier
bench, in the random part of ``+test=flush`` at cycle 2233, so that failure is
not new. The design keeps only the load tags of the last two cycles for a new
group, because rename already knows the older ones, so the tags of removed
loads never reach a group accepted after the flush.

