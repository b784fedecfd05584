# Rosenheim-ISQ

Rosenheim-ISQ is the integer issue queue of one core of an x86-64 server
processor, on ASAP7 at 800 MHz. Every cycle it takes up to four renamed
micro-ops, renames their three flag groups onto 128 physical flag registers
with one-cycle checkpoint restore, holds them in four queues of 17 entries and
issues the oldest ready micro-op of each queue to its ALU port. Entries wake on
the destination tags of issued micro-ops and, speculatively, on two load
ports with a cancel one cycle later. A register ring node sets a credit limit
per queue and can turn speculative wakeup off. The block is one flat level,
`isq`, with 17 SRAM macros (16 payload register files, one checkpoint memory).

![Placed layout at commit e6c6a14](runs/layout.png)

Placed layout at commit e6c6a14 (171.9 x 107.5 um core): the rename strip
and the checkpoint SRAM at the top, the four queue columns, the row of 16
payload SRAMs and the issue registers along the south edge.

## RTL freeze

The RTL is frozen at commit f098e0b, with QUEUE_DEPTH 17. Later RTL changes
need a reason from a report, a review or a failing test. The outline is fixed
from the frozen netlist (7,239.8 um2 of cells and 1,696.0 um2 of macros at 48%
and 1.6:1): die 177.120 x 112.320 um, core 172.800 x 108.000 um
(18,662.4 um2, 400 rows of 3,200 sites), set in `flow/config.mk`.

## Targets and results

The design is not signed off. The table gives each target of the
specification against the newest measured figure and the commit it comes
from. Placed timing uses placement parasitics and ideal clocks, and both SRAM
views are typical only, so timing figures are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| dispatched per cycle, workload | at least 4 | 4.00 (9,599 of 9,600 in 2,400 cycles) | bench workload, e6c6a14 |
| issued per cycle, workload | at least 4 | 4.00 (9,599 of 9,600) | bench workload, e6c6a14 |
| dispatch to issue, ready operands | at most 8 cycles | 6 | bench latency, e6c6a14 |
| single-cycle producer to dependant | 1 cycle | 1 | bench latency, e6c6a14 |
| cells, planned size | about 50,000 | 48,245 at QUEUE_DEPTH 17 | synthesis, d87f3bc |
| core clock, slow corner | 1.25 ns | placed WNS -1.1 ps, trial target -62 ps | place-17, e6c6a14 |
| setup reserve on loop, `ld_`, `fl_` | at least 60 ps | not met: `fl_` paths at -1.1 ps | place-17, e6c6a14 |
| starting utilization | 48% | 47.89% | place-17, e6c6a14 |
| aspect ratio | 1.6:1 | 1.600 (core) | place-17, e6c6a14 |
| SLVT share of instances | at most 25% | 7.0% (placed) | place-17, e6c6a14 |
| uncertainty, derates, port budgets | 35/8 ps, 5%, per edge | sdc, constrained, exceptions pass | early sign-off, e6c6a14 |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | CI, e6c6a14 |
| placed netlist equal to RTL | proved | equivalent | CI, e6c6a14 |
| hold, clock tree, routing, DRC, LVS | clean | not yet run on this commit | open |
| static IR drop | at most 3% per rail | not yet run | open |
| kit-update ECO | requirement 6 | not started | open |

Runs and their records are in [runs/](runs/README.rst).

## Status

Closed:
- RTL of every unit at full size, QUEUE_DEPTH set to 17 from the measured
  cell count (runs/synthesis.rst).
- Self-checking testbench with a cycle reference model, eleven runs, passing
  in sign-off's bench check; mutants pass their bars.
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power
  grid, scan swap and stitch, placement within the trial target.
- Scan shift simulation through every chain and the four-state X check
  (runs/dft.rst).

Open:
- The `fl_` paths keep no setup reserve at placement (target 60 ps for the
  kit update); the cause is the logic depth of the flush compare in the RTL
  (runs/placement.rst).
- Clock tree, routing, GDS and a whole sign-off run in both modes.
- Coverage in CI, RTL freeze and the outline that it fixes.
- Three mutants of the CI draw survive (the wrap bit of the delay line's
  flush compare, and two terms of the cancel logic of an entry) and need
  better tests.
- The kit-update ECO and the hand-off views.

## Use

The test command, run by CI on every landing:

    bash .ci/run

It runs `make ci`: sign-off's lock, design and bench checks, mutants, the
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed design and the floorplan and scan check. Other targets: `make synth`,
`make pnr-place`, `make pnr-report`, `make scan-flush`, `make x-check`,
`make signoff`.

The project needs the installed `signoff` command (the sign-off), the four
design tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator, KLayout
and Python 3. `build/` holds every result and is rebuilt from the committed
files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench and its reference model |
| `tests/` | scan and X benches, and bad inputs that the checks must reject |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, placement, scan and clock scripts |
| `tools/` | everything that names the design tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
