Scan and four-state runs
========================

Two checks of the project's own cover test: a shift simulation through every
scan chain of a stitched netlist (``make scan-flush``), and a four-state
simulation in which no output of ``isq`` may be unknown once a reset has acted
(``make x-check``). The simulator and its options are named in ``tools/``.
Both targets exit non-zero on a failed check and on anything that keeps the
check from running: a missing netlist or kit model, a netlist that cannot be
parsed, a chain that cannot be traced, or a run past ``DFT_TIMEOUT`` (1,800 s).
Results are written to ``build/dft/``.

Scan shift simulation
---------------------

``scripts/scan_chains.py`` reads the netlist and follows each chain from
``scan_in[k]`` through buffers and inverters to an SI pin, then from that
flop's QN to the next SI, until it reaches ``scan_out[k]``. The number of flops
and the number of inverters on the way give the length and the parity that the
testbench expects. ASAP7 has no scan flop with a Q output, so every SDFH cell
inverts. The script fails when a chain reaches no SI or more than one, ends on
another chain's output, meets a flop twice, or when a scan flop is on no chain.

The netlist is simulated from X with the kit's cell models, the behavioural
models of the two SRAM macros and no timing. The kit ships RVT models only,
so the LVT and SLVT cells are copies made in ``build/dft/cells/`` with the
suffix changed. ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. The ring clock lags the core clock by 3.5 ns, because the clocks are
asynchronous, so a flop of the wrong domain on a chain shows up as a chain one
flop shorter. Each chain shifts a 12-bit marker (five ones, which the pattern
never holds, then the chain number) followed by 96 bits of 0011. Before the
chain's length in shifts, ``scan_out[k]`` must be unknown. From then on every
sample must equal the bit shifted in that many edges earlier, inverted when the
parity is odd (109 bits compared per chain).

======== ============================ =============================
chain    placed netlist (flops)       routed netlist (flops)
======== ============================ =============================
0        1,348                        1,365, inverting
1        1,348                        1,365, inverting
2        1,348                        1,365, inverting
3        1,349, inverting             1,366
4        1,348                        1,365, inverting
5        1,348                        1,365, inverting
6        1,349, inverting             1,366
7        76 (``ring_clk``)            76 (``ring_clk``)
total    9,514 of 9,514 SDFH          9,633 of 9,633 SDFH
======== ============================ =============================

Both runs pass, and on every chain the first known value appears after
exactly the traced length::

    chain 3: 1349 flops, inverting, first known output after 1349 shifts, 109 bits compared: pass
    chain 7: 76 flops, not inverting, first known output after 76 shifts, 109 bits compared: pass
    SCAN FLUSH PASS: 8 chains

The placed netlist is ``build/pnr/3_place.v`` (52,055 instances) and the routed
one ``build/pnr/6_final.v`` (56,926 instances, ``NETLIST=build/pnr/6_final.v``).
Both were built at ``QUEUE_DEPTH`` 16, before it was set to 17, and neither was
rebuilt for these runs. Chains 0 to 6 hold only flops of ``clk`` and chain 7
only flops of ``ring_clk``. The four flops of the reset synchronizers
(``DFFASRHQNx1``) are not scan flops and are on no chain.

Four-state check
----------------

``tests/scan/x_check_tb.sv`` holds ``rst_n`` and ``ring_rst_n`` low together
from time 0 across six rising edges of ``ring_clk`` and releases both. It then
runs 300 idle cycles, 400 cycles of traffic and 200 cycles of drain. The traffic
keeps to the interface: dispatch within credits and ``disp_ready``, sources
ready or waiting for an older micro-op or a load tag, load tags with and
without a cancel, checkpoints on branches, in-order retirement with flag
registers returned, one flush to an issued branch and one full flush. On the
ring it writes ``QUEUE_LIMIT1``, reads it, passes a packet for another node and
turns ``SPEC_WAKEUP`` off and on.

From the second rising edge of each clock after the resets are asserted, every
output except ``scan_out`` is sampled at each falling edge of its clock and
must hold neither X nor Z: ``disp_ready``, ``crd_count``, every ``iss_`` field
and every ``ring_out_`` field. The run also fails when the traffic is too thin
to judge (fewer than 100 micro-ops accepted or issued, 50 retired, two
flushes, one cancel or four ring packets out), or when a micro-op appears on
``iss_`` that the testbench does not hold, such as one that a flush removed.

=================== ======== ======== ======== ======= ======== ========
design              accepted issued   retired  cancels samples  unknown
=================== ======== ======== ======== ======= ======== ========
RTL, commit e6c6a14 710      585      564      19      945      0
placed netlist      639      521      502      32      945      0
routed netlist      639      521      502      32      945      0
=================== ======== ======== ======== ======= ======== ========

All three pass with seed 1. The RTL also passed with seeds 2 to 8. The two
netlists are at depth 16 and the RTL at 17, hence the different traffic.

Bad inputs
----------

``make dft-cases`` runs each check on inputs that must fail, and fails itself
when one passes or fails for a reason other than the one planted. The bad
netlists are written by ``tests/cases/dft_bad_netlist.py`` from the placed
netlist. Each is run through the whole target, and simulated once more against
the chains traced on the good netlist, so that the simulation is seen to fail
on its own.

==================== =============================================== ============================================
case                 fault                                           result
==================== =============================================== ============================================
``scan_cut``         SI of the middle flop of chain 2 tied low       trace: chain 2 cut after flop 674.
                                                                     Simulation: chain 2 known after 674 shifts
``scan_enable``      SE of the middle flop of chain 4 tied low       trace passes. Simulation: chain 4 known
                                                                     after 674 shifts, 729 mismatches
``scan_swap``        middle flops of chains 0 and 7 exchanged        trace passes. Simulation: chain 0 known after
                                                                     1,347 shifts and chain 7 after 75
``rtl_credit_reset`` reset of the credit count removed               ``crd_count`` unknown from cycle 3 after
                     (``tests/cases/x_check_credit_reset.patch``)    release, 897 unknown samples
``hold_x``           ``iss_valid`` of queue 0 loads its own output   ``iss_valid`` unknown from 2.5 ns,
                                                                     945 unknown samples
==================== =============================================== ============================================

Lines from the runs::

    FAIL chain 2: cut after \u_rename.g_row[5].g_column[1].slot[0]$_SDFF_PP0_ (flop 674), reaches no SI and no scan_out
    chain 4: 1348 flops expected, first known output after 674 shifts, 729 mismatches: known value 0 after 674 shifts, before the chain's length
    chain 0: 1348 flops expected, first known output after 1347 shifts, 52 mismatches: known value 1 after 1347 shifts, before the chain's length
    X CHECK: crd_count is unknown at 62.500 ns (cycle 3): 'hxxxxx
    X CHECK: iss_valid is unknown at 2.500 ns (cycle 0): 'hX

The patch is tied to the lines of ``rtl/isq_dispatch.sv``. When the RTL moves
under it, ``patch`` fails and so does the target, and the patch must be made
again.

What was not checked
--------------------

* Capture was not simulated. Only shift is, so a scan flop whose D path or
  clock gate misbehaves with ``scan_en`` at 0 is not found here, and no
  pattern generation or fault coverage was run.
* The shift runs have no delays. Hold in shift mode is left to the timing
  sign-off of the ``shift`` mode.
* Two flops of one domain that change places on a chain keep its length and
  parity, so a shift test cannot see the exchange.
* The reset synchronizer flops are not on a chain and are bypassed by
  ``test_mode``.
* The four-state check covers the power-up reset only. A core or a ring reset
  alone, and a reset in mid-traffic, are left to the main testbench.
* The traffic is not compared with a model. Function is the main testbench's
  job, and this check judges only unknown values and stray issues.
