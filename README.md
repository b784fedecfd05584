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

![Routed layout of the design](runs/layout.png)

Routed layout of commit fec78a3 (core 172.8 x 108.0 um): the rename strip and
the checkpoint SRAM at the top, the four queue columns, the row of 16 payload
SRAMs and the issue registers along the south edge.

## RTL freeze

The RTL is frozen at commit f098e0b, with QUEUE_DEPTH 17. Later RTL changes
need a reason from a report, a review or a failing test. Since the freeze, the
cases of the second design review (doc/design_review.rst, R13 to R18) changed
the RTL once, at commit f20e923: a ready on each ring link and credit counts
that start at the default limits. The outline is fixed
from the frozen netlist (7,239.8 um2 of cells and 1,696.0 um2 of macros at 48%
and 1.6:1): die 177.120 x 112.320 um, core 172.800 x 108.000 um
(18,662.4 um2, 400 rows of 3,200 sites), set in `flow/config.mk`.

## Targets and results

The design is not signed off. The whole sign-off run at commit fec78a3 passed
27 checks and failed one, sdc, on four items: the specification's limits give
no budget to the two ready ports of the ring links, which the SDC times with
the ring budget of 4 ns (signoff/pending, runs/signoff.rst). The table gives
each target against the newest measured figure and the run and commit it
comes from. Both SRAM views are typical only, so timing, power and drop
figures that touch them are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| dispatched per cycle, workload | at least 4 | 4.00 | bench workload, fec78a3 |
| issued per cycle, workload | at least 4 | 4.00 | bench workload, fec78a3 |
| dispatch to issue, ready operands | at most 8 cycles | 6 | bench latency, fec78a3 |
| single-cycle producer to dependant | 1 cycle | 1 | bench latency, fec78a3 |
| cells, planned size | about 50,000 | 49,368 at QUEUE_DEPTH 17 | sign-off size, fec78a3 |
| setup, slow corner, 1.25 ns | slack at least 0 | +75.1 ps (func), +5.45 ns (shift) | whole sign-off, fec78a3 |
| setup reserve on loop, `ld_`, `fl_` | at least 60 ps | +75.1 ps (worst path, `fl_`) | whole sign-off, fec78a3 |
| hold, fast corner | slack at least 0 | +6.0 ps (func and shift) | whole sign-off, fec78a3 |
| uncertainty, derates, port budgets | 35/8 ps, 5%, per edge | met; the ring readies have no budget in the limits | whole sign-off, fec78a3 |
| starting utilization | 48% | 48.08% (57.0% after tree and repair) | floorplan check, fec78a3 |
| aspect ratio | 1.6:1 | 1.600 (core) | floorplan check, fec78a3 |
| SLVT share of instances | at most 25% | 10.8% | `make pnr-reports`, fec78a3 |
| clock skew, `clk`, slow corner | | 43.8 ps over 9,934 registers, insertion 297.6 to 341.4 ps | `make pnr-reports`, fec78a3 |
| static IR drop | at most 3% per rail | 1.56% (VSS, 10.9 mV) | whole sign-off, fec78a3 |
| routing, DRC, LVS | clean | 0 router markers, drc and lvs pass | whole sign-off, fec78a3 |
| coverage | 90% lines and branches | 100% and 100% | whole sign-off, fec78a3 |
| mutants caught | 85% and 70% | 29 of 30, 20 of 20 | whole sign-off, fec78a3 |
| scan chains | 8, chain 7 ring alone | 7 x 1,418 to 1,419 and 102, all flush | `make scan-flush`, fec78a3 |
| no unknown output after reset | none | 0 of 945 samples | `make x-check`, fec78a3 |
| kit-update ECO | requirement 6 | not started | open |

Runs and their records are in [runs/](runs/README.rst).

## Status

Closed:
- RTL of every unit at full size, frozen at f098e0b with QUEUE_DEPTH 17 set
  from the measured cell count (runs/synthesis.rst), and changed once since
  for the cases of the second design review (R13 to R18).
- Self-checking testbench with a cycle reference model, twelve runs, with
  directed cases for every finding of both reviews; coverage 100% of lines
  and branches, mutants 29 of 30 and 20 of 20. The one survivor changes the
  flush compare only for an entry whose `rob_id` equals the branch's in its
  low eight bits, which legal traffic never presents.
- Constraints for `func` and `shift`, synthesis, floorplan on the frozen
  outline, power grid, scan swap and stitch, clock tree, routing, fill and GDS.
- Static IR drop, 1.56% with the grid over the SRAM row (runs/ir.rst).
- Whole sign-off run in both modes at every corner (runs/signoff.rst): 27
  checks pass.
- The project's own checks: floorplan and scan targets, scan shift through
  every chain, four-state X check, SLVT share, skew and insertion delay.

Open:
- sdc: the limits of the specification give `ring_in_ready` (an output) and
  `ring_out_ready` (an input) no budget, because they cover `ring_in_` as
  inputs and `ring_out_` as outputs only. The SDC gives both the ring budget.
  The limits cannot be changed here, so the four items stay in
  signoff/pending.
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
