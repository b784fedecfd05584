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

![Routed layout of the frozen design](runs/layout.png)

Routed layout of the frozen design, commit 9bd8874 (core 172.8 x 108.0 um):
the rename strip and the checkpoint SRAM at the top, the four queue columns,
the row of 16 payload SRAMs and the issue registers along the south edge.

## RTL freeze

The RTL is frozen at commit f098e0b, with QUEUE_DEPTH 17. Later RTL changes
need a reason from a report, a review or a failing test. The outline is fixed
from the frozen netlist (7,239.8 um2 of cells and 1,696.0 um2 of macros at 48%
and 1.6:1): die 177.120 x 112.320 um, core 172.800 x 108.000 um
(18,662.4 um2, 400 rows of 3,200 sites), set in `flow/config.mk`.

## Targets and results

The design is not signed off: static IR drop fails, and the clock, sdc,
constraint and exception checks of the whole run timed out (signoff/pending). The
table gives each target of the specification against the newest measured
figure and the run and commit it comes from. The whole sign-off run is
described in [runs/signoff.rst](runs/signoff.rst). Both SRAM views are typical
only, so timing, power and drop figures that touch them are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| dispatched per cycle, workload | at least 4 | 4.00 (9,599 of 9,600 in 2,400 cycles) | bench workload, 9bd8874 |
| issued per cycle, workload | at least 4 | 4.00 (9,599 of 9,600) | bench workload, 9bd8874 |
| dispatch to issue, ready operands | at most 8 cycles | 6 | bench latency, 9bd8874 |
| single-cycle producer to dependant | 1 cycle | 1 | bench latency, 9bd8874 |
| cells, planned size | about 50,000 | 49,364 at QUEUE_DEPTH 17 | sign-off size, 9bd8874 |
| setup, slow corner, 1.25 ns | slack at least 0 | +68.9 ps (func), +5.43 ns (shift) | whole sign-off, 9bd8874 |
| setup reserve on loop, `ld_`, `fl_` | at least 60 ps | +68.9 ps (worst path, `fl_`) | whole sign-off, 9bd8874 |
| hold, fast corner | slack at least 0 | +6.8 ps (func and shift) | whole sign-off, 9bd8874 |
| uncertainty, derates, port budgets | 35/8 ps, 5%, per edge | sdc, constrained, exceptions pass on the placed design; not judged on the routed one (time-out) | early sign-off in CI, 9bd8874 |
| starting utilization | 48% | 47.88% (57% after tree and repair) | floorplan check, 9bd8874 |
| aspect ratio | 1.6:1 | 1.600 (core) | floorplan check, 9bd8874 |
| SLVT share of instances | at most 25% | 5.4% | `make pnr-reports`, 9bd8874 |
| clock skew, `clk`, slow corner | | 35.7 ps over 9,934 registers | `make pnr-reports`, 9bd8874 |
| static IR drop | at most 3% per rail | 7.89% VDD, 7.50% VSS: fails | whole sign-off, 9bd8874 |
| routing, DRC, LVS | clean | 0 router markers, drc and lvs pass | whole sign-off, 9bd8874 |
| coverage | 90% lines and branches | 100% and 100% | whole sign-off, 9bd8874 |
| mutants caught | 85% and 70% | 29 of 30, 20 of 20 | whole sign-off, 9bd8874 |
| scan chains | 8, chain 7 ring alone | 7 x 1,418 to 1,419 and 76, all flush | `make scan-flush`, 9bd8874 |
| no unknown output after reset | none | 0 of 945 samples | `make x-check`, 9bd8874 |
| kit-update ECO | requirement 6 | not started | open |

Runs and their records are in [runs/](runs/README.rst).

## Status

Closed:
- RTL of every unit at full size, frozen at f098e0b with QUEUE_DEPTH 17 set
  from the measured cell count (runs/synthesis.rst).
- Self-checking testbench with a cycle reference model, eleven runs; coverage
  100% of lines and branches, mutants 29 of 30 and 20 of 20. The one
  survivor changes the flush compare only for an entry whose `rob_id` equals
  the branch's in its low eight bits, which legal traffic never presents.
- Constraints for `func` and `shift`, synthesis, floorplan on the frozen
  outline, scan swap and stitch, clock tree, routing, fill and GDS.
- Whole sign-off run in both modes at every corner (runs/signoff.rst): 23
  checks pass; static IR drop fails; clocks, sdc, constrained and exceptions
  timed out after 60 minutes and were not judged (the early run in CI passes
  the last three on the placed design).
- The project's own checks: floorplan and scan targets, scan shift through
  every chain, four-state X check, SLVT share, skew and insertion delay.

Open:
- Static IR drop, 7.9% against 3%: a denser grid read 1.13% in a trial but
  cost 45 ps of setup on the flush paths (runs/ir.rst); it needs its own
  timing closure.
- A whole sign-off run with `patience = 3`, so that the timing audit
  finishes and clocks, sdc, constrained and exceptions are judged.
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
