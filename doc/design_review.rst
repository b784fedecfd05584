Design review
=============

Findings
--------

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it step by step, recomputed its budgets and
reported only faults that a failing case shows. Each finding was fixed in the
plan before the design began, and no requirement was eased. The recomputed
budgets of the wakeup loop, the SRAM read into the issue registers, the pin
counts and the bus demand on M4 to M7 showed no fault. They are hand
estimates, made before any flow run.

Tests named as ``+test=NAME`` are runs of the top-level testbench. Run records
are kept under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Producer P (latency 1) is selected in cycle 3 and broadcasts tag 0x20.
       Consumer C is presented in cycle 4, but rename sees P on ``iss_`` only
       in cycle 6. C arrives with the source not ready, sees no broadcast in
       D0 to D2 and waits forever.
     - high
     - The interface fixes when rename may mark a source ready. The block
       keeps three cycles of integer broadcasts and one of load tags and
       compares each group entering D0 with them. A flush invalidates the
       broadcasts of removed producers.
     - ``+test=wakeup``, with consumers presented one to four cycles after
       their producer's select, at every latency, and after load tags with
       and without cancel
   * - R2
     - ``disp_ready`` is a register. With 8 free flag registers, group G1 in
       D1 and G2 accepted, ready stays high for G3 because 4 of 8 remain after
       G1. G3 then allocates past the tail, and four registers get two owners.
     - high
     - Ready is 1 only if the free count, less the writers of the group
       accepted but not yet allocated, still covers four more writers.
     - ``+test=drain``, which drains the free list with retirement stalled and
       full-width flag writers and checks that no register is held twice
   * - R3
     - A load tag in T wakes C1 (latency 3), C1 is selected in T+1 and the
       cancel arrives in T+1. Only the broadcast of T+1 is suppressed, so the
       delay line broadcasts C1 in T+3 and its dependant issues on data that
       never came.
     - high
     - A cancel also removes the delay-line entry of each consumer that it
       cancels and frees its slot. Each delay-line entry records the load port
       that made it speculative.
     - ``+test=cancel``, at every latency, checking that no dependant of a
       cancelled consumer reaches ``iss_``
   * - R4
     - Lowering ``QUEUE_LIMIT1`` to 8 on an empty queue leaves rename with 16
       credits, and the limit never applies. Lowering and then raising it
       returns credits with no entries behind them, and a micro-op is lost. At
       depth 20, flush frees and a raise together can overflow the 5-bit
       ``crd_count``.
     - high
     - The block counts the credits outstanding per queue (held by rename, in
       D0 to D2 or in an entry) and returns a credit only while that count is
       below the limit. A raise returns the difference. A return never exceeds
       the depth.
     - ``+test=ring``, which lowers and raises each limit in mid-traffic and
       checks occupancy against the limit and that no micro-op is lost
   * - R5
     - The oldest ready entry X (latency 1) is masked in cycle 10 because an
       IMUL granted in cycle 8 holds slot 10. A younger IMUL granted instead
       holds slot 12, and so on. X starves while IMULs keep coming.
     - medium
     - While the oldest ready entry is held back by its slot, no entry of
       latency 2 or more is granted, which bounds its wait to three cycles.
     - ``+test=wakeup``, with a stream of multi-cycle micro-ops behind a ready
       single-cycle one
   * - R6
     - ``SPEC_WAKEUP`` changes between a load tag in T and its cancel slot in
       T+1. From off to on, the delayed wakeup of T is dropped and its
       consumers hang. From on to off, the cancel no longer clears the
       speculative ready bit, and the consumer issues on data never loaded.
     - high
     - The mode in force at the tag travels with it into T+1, and a cancel
       clears all ready bits that its tag set speculatively in either mode.
     - ``+test=ring``, which toggles ``SPEC_WAKEUP`` while load tags and
       cancels arrive in every cycle
   * - R7
     - A ring reset falls while a ``QUEUE_LIMIT0`` value crosses to the core,
       which can capture a mix of old and new bits (0 or 20). A core reset
       alone waits for a ring transfer that the idle ring never sends, and
       ``disp_ready`` stays low.
     - high
     - The crossing's source register loads only while the handshake is idle
       and is not cleared by a ring reset during a transfer. A ring reset sends
       its defaults as a new transfer. After a core reset the core starts from
       the defaults and requests a fresh copy.
     - ``+test=reset_core`` and ``+test=reset_ring``, each reset alone in
       mid-traffic, a ring write and both resets in every order, and an access
       in the first cycle after each reset
   * - R8
     - A flush arriving at 625 ps must reach the credit register through the
       wrap compare, the kill and a 16-input count. That is about 895 ps raw
       against 590 ps available.
     - high
     - Credits of entries freed by a flush are returned in the cycle after the
       flush. The interface states the lag.
     - placed timing of the flush paths at the slow corner (placement run
       record), and ``+test=flush``, which checks the credits with the lag and
       the restored flag map
   * - R9
     - With the flag rename (12,000 cells) in the north-east corner, column Q3
       would be 73% full against 34% in the others, about 80% cell density
       after halos and before scan and clock tree.
     - medium
     - The flag rename and the D0 registers form a full-width strip about
       18 µm tall under the dispatch pins, with the checkpoint SRAM at its east
       end.
     - density and congestion maps of the floorplan run (placement run record)
   * - R10
     - AOI21x1 and OAI21x1 are the largest three-input AOI and OAI cells in
       every flavour, so replacing a banned cell by a larger one has no target.
       Falling back to xp5 costs about 38 ps at 8 fF and the added capacitance
       about 13 ps on the loop, against a planned margin of 40 ps.
     - medium
     - The frozen design keeps at least 60 ps of setup slack at the slow
       corner on the loop and on the ``ld_`` and ``fl_`` paths. Each banned
       instance is replaced by the nearest legal cell or pair of cells, chosen
       by the slack of its path.
     - the ECO run's timing at raised capacitance and its count of changed
       instances. Open, because the ECO run has not been made.
   * - R11
     - The unit table summed to 45,300 cells, not the planned 50,000, and it
       left out the history compares of the dispatch unit.
     - low
     - The table is corrected (about 46,000 cells at depth 16), and
       ``QUEUE_DEPTH`` is set from the measured count.
     - cell count of the first synthesis (synthesis run record)
   * - R12
     - Four 6.08 µm SRAMs in a 45 µm column leave about 5 µm beside each, less
       than the 6.2 µm that a row with halos and end caps needs. The planned
       halo for taps does not exist.
     - low
     - The channels beside the macros are routing only. The row bands above
       and below each SRAM row hold the taps, the hold buffers of the SRAM
       inputs and the issue registers.
     - placement check of the taps and of the floorplan script's blockages
       (``scripts/check_floorplan.py``)

Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it by hand. Each case held for the plan as written. Four were already
closed by the design, because the interface specification and the RTL had
settled the point differently from the plan's wording. Two needed changes,
the credit counts at reset and a ready signal on each ring link, which also
change the ports. The cases were then run as directed tests on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A flush in F removes X, which broadcasts integer tag p in F. Rename
       frees p and gives it to Y in the first group after the flush, where Z
       reads p as not ready. The history still holds the broadcast of F, so Z
       wakes and can issue before Y.
     - high
     - Already in the design: each history entry keeps its producer's
       ``rob_id``, and the flush of the cycle and of the cycle before drop
       the entries of removed producers. The interface now states that such a
       broadcast wakes no later group.
     - ``+test=flush``, which reuses the integer tag and flag register of a
       producer removed in F, F-1 or F-2 in the first group after the flush,
       at latencies 1 to 3
   * - R14
     - ``disp_ready`` is 0 from cycle 10 to 29 while rename holds a group whose
       source waits for a producer that broadcasts in cycle 12. The group is
       accepted in cycle 30 with its bits of cycle 10, the history covers
       only cycles 27 to 29, and the micro-op never issues.
     - high
     - The interface requires rename to update the ready bits of a group that
       waits at the port in every cycle, and judges them at acceptance.
     - ``+test=stall``, with groups held at the port for 22 to 30 cycles while
       their producers and loads wake them early in the stall
   * - R15
     - With eight free flag registers the plan keeps ``disp_ready`` up for a
       third group after two full groups, because the registered count has not
       yet seen the first group's allocation.
     - high
     - Already in the design: the interface rule subtracts the writers of the
       group allocated in the cycle and of the group accepted in it from the
       count at the start of the cycle.
     - ``+test=stall``, which leaves four to eight registers free with
       retirement stopped, offers full flag-writer groups back to back and
       checks in every cycle that no register has two holders
   * - R16
     - Rename leaves reset a cycle after the block and misses the default
       credits, which the block returns once. The block counts them as held,
       no entry is ever freed, and dispatch never starts.
     - high
     - The credit counts reset to the default limits, as rename's own
       counters do, and no credit is returned at start-up.
     - ``+test=reset_core``, with rename released one and two cycles after the
       block and every queue filled to its limit afterwards
   * - R17
     - M reads one source from each load port, both tags arrive in T, M is
       selected in T+1 and only port 1 is cancelled. A delay-line entry that
       records one port keeps M's broadcast, and its dependant issues on data
       that never came.
     - high
     - Already in the design: the cancel acts on the grant in its own cycle,
       through the ready bits that each pattern of cancels would take away,
       so a cancelled micro-op never enters the delay line.
     - ``+test=cancel``, at latencies 1 to 4, with either port cancelled and
       ``SPEC_WAKEUP`` on and off
   * - R18
     - The ring master writes ``QUEUE_LIMIT0`` in the first ring cycle after
       ``ring_rst_n`` rises. The node is still in reset, has no way to refuse,
       and drops the write.
     - medium
     - Each ring link has a ready (``ring_in_ready``, ``ring_out_ready``). The
       node holds up to two packets, and its ready is 0 from the assertion of
       a ring reset until after edge 2 of the release.
     - ``+test=reset_ring``, with a write presented in the first ring cycle
       after release and one during the reset, and ``+test=ring`` with
       back-pressure on ``ring_out``

Two further testbench runs cover requirements rather than findings.
``+test=workload`` measures the sustained throughput of four dispatches and
four issues per cycle, and ``+test=latency`` measures the latency from dispatch
to issue against the limit of eight cycles.
