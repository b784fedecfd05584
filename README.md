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

Routed layout of the kit-update ECO, commit 8b7250c (core 172.8 x 108.0 um):
the rename strip and the checkpoint SRAM at the top, the four queue columns,
the row of 16 payload SRAMs and the issue registers along the south edge.

## RTL freeze

The RTL is frozen at commit f098e0b, with QUEUE_DEPTH 17. Later RTL changes
need a reason from a report, a review or a failing test. Since the freeze, the
cases of the second design review (doc/design_review.rst, R13 to R18) changed
the RTL once, at commit f20e923: a ready on each ring link and credit counts
that start at the default limits. The outline is fixed
from the frozen netlist (7,239.8 um2 of cells and 1,696.0 um2 of macros at 48%
and 1.6:1): die 177.120 x 112.320 um, core 172.800 x 108.000 um
(18,662.4 um2, 400 rows of 3,200 sites), set in `flow/config.mk`.

## Release 1.0

Release 1.0 is commit 8ec3cf1 (git tag `1.0`): the frozen design and its
kit-update ECO, both signed off, with the hand-off views in `views/` and their
reference in doc/integration.rst. Its figures come from the clean-checkout
`make signoff` at 8b7250c; 8ec3cf1 keeps that commit's layouts, sign-off
configurations and views unchanged. `make signoff` has since gained a last
step, `make drc-rest`, which ran at fef9fdc on a build whose layouts equal that
run's, and has not yet run in a clean checkout.

## Targets and results

Both levels are signed off. One `make signoff` in a clean checkout of commit
8b7250c ended in SIGNOFF PASS for the frozen design (`isq`, 28 checks) and for
the kit-update ECO (`isq_eco`, 30 checks), and the project's own checks passed
on both. The release bars pass on both levels: `signoff run --release` gave SIGNOFF
PASS for `isq` at commit d05058a and for `isq_eco` on the clean-checkout build
of 8b7250c with the figures recorded in runs/signoff.csv (31 checks, record
included). Every DRC window of both layouts is checked and clean: 212 of the
216 windows of the frozen layout and 198 of the ECO's by sign-off runs with
further seeds, and the rest by `make drc-rest`, the flow's deck on a clip of
each window (runs/drc.rst). Later commits change no input of either layout or
of the sign-off configurations: they add records, documents, the DRC scripts
and CI targets.

The table gives each target for the frozen design (`isq`) and for the
kit-update ECO (`isq_eco`) against the measured figure. Unless a row names
another run, the figures come from one `make signoff SIGNOFF_OPTIONS="-j 8
--record"` in a clean checkout of commit 8b7250c (runs/signoff.rst), which
also wrote runs/signoff.csv. Both SRAM views are typical only, so timing,
power and drop figures that touch them are estimates.

| target | limit | frozen design | kit-update ECO |
|---|---|---|---|
| dispatched, issued per cycle, workload | at least 4 | 4.00, 4.00 | same RTL |
| dispatch to issue, ready operands | at most 8 cycles | 6 | same RTL |
| single-cycle producer to dependant | 1 cycle | 1 | same RTL |
| cells, planned size | about 50,000 | 49,368 at QUEUE_DEPTH 17 (size check) | same netlist |
| setup, SS, 1.25 ns | slack at least 0 | +75.1 ps | +68.4 ps |
| setup reserve on loop, `ld_`, `fl_` | at least 60 ps | +75.1 ps (worst path, `fl_`) | +68.4 ps (raised capacitance) |
| setup, shift mode, 10 ns | slack at least 0 | +5.45 ns | +5.45 ns |
| hold, FF | slack at least 0 | +6.0 ps | +10.3 ps |
| uncertainty, derates, port budgets | 35/8 ps, 5%, by edge | met (sdc 21 of 21) | met (sdc 21 of 21) |
| outline | die 19,894.1 um2 | 177.120 x 112.320 um | unchanged (frozen outline) |
| starting utilization | 48% | 48.08% at the start, 57.01% final | 57.03% final |
| aspect ratio | 1.6:1 | 1.600 (core) | unchanged |
| SLVT share of instances | at most 25% | 10.8% | 10.7% |
| clock skew and insertion, `clk`, SS | | 43.8 ps, insertion 297.6 to 341.4 ps | 45.6 ps, insertion 301.7 to 347.3 ps |
| static IR drop | at most 3% per rail | 1.56% (VSS, 10.9 mV), VDD 1.13% | 1.56% (VSS, 10.9 mV), VDD 1.13% |
| routing, DRC, LVS | clean | 0 router markers, drc and lvs pass | 0 router markers, drc and lvs pass |
| DRC windows checked | whole die | 216: 212 by sign-off (31 runs), 4 by `make drc-rest` (runs/drc.rst) | 216: 198 by sign-off (14 runs), 18 by `make drc-rest` |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 29 of 30 and 20 of 20 | same RTL |
| scan chains | 8, chain 7 ring alone | 7 x 1,418 to 1,419 and 102, all flush | same chains, all flush |
| no unknown output after reset | none | 0 of 945 samples | same RTL |
| banned instances | none | 315 before the ECO | 0 (315 replaced by xp5 cells) |
| changed instances beyond replacements | at most 5% | | 0.46% (287 of 62,301); all changes 0.99% |
| macros and pins moved | none | | none (frozen pins, pin order, placement) |
| hand-off views | equal to the rebuilt ones | | LEF, 3 Liberty, pin order equal |

Runs and their records are in [runs/](runs/README.rst): the sign-off runs in
runs/signoff.rst, the ECO in runs/kit_update.rst, the DRC windows in
runs/drc.rst. The views handed to core integration are described in
doc/integration.rst.

## Status

Closed:
- RTL of every unit at full size, frozen at f098e0b with QUEUE_DEPTH 17 set
  from the measured cell count (runs/synthesis.rst), and changed once since
  for the cases of the second design review (R13 to R18).
- Self-checking testbench with a cycle reference model, twelve runs, with
  directed cases for every finding of both reviews; coverage 100% of lines
  and branches, mutants 29 of 30 and 20 of 20.
- Constraints for `func` and `shift`, synthesis, floorplan on the frozen
  outline, power grid, scan swap and stitch, clock tree, routing, fill and GDS.
- Sign-off of the frozen design: SIGNOFF PASS in the clean-checkout run, and
  in a release run at commit d05058a (runs/signoff.rst).
- Kit-update ECO: the banned cells and the raised capacitance derived from the
  installed kit, all 315 banned instances replaced, 0.46% of instances changed
  beyond them, no macro or pin moved, +68.4 ps setup and +10.3 ps hold at the
  raised capacitance, SIGNOFF PASS (runs/kit_update.rst).
- Hand-off views built from the ECO by `make handoff`; the LEF, the three
  Liberty models and the pin order are committed in `views/` and pass
  sign-off's `rebuilt` check (doc/integration.rst).
- The project's own checks on both levels: floorplan and scan targets, scan
  shift through every chain, four-state X check, SLVT share, skew and
  insertion delay, equivalence of the final netlists, the ECO's limits.
- DRC over the whole die of both layouts: sign-off's runs with further seeds,
  and the windows that their draws leave out by `make drc-rest`, all clean
  (runs/drc.rst).

Open:
- DRC: the SRAMs have no layout in the GDS. Sign-off checks their LEF pins in
  the windows it draws, but the flow's deck on the clips of `make drc-rest`
  sees no SRAM pin, so in those 4 windows of the frozen layout and 18 of the
  ECO, spacing to the SRAMs' pins rests on the router's own check (0 markers).
- One mutant survives (`byte_differ` stuck at 1 in `isq_age_compare`, in an
  entry's flush compare). It changes the result only for an entry whose
  `rob_id` equals the flushed branch's in its low eight bits. The branch has
  left its queue when the flush arrives, and two micro-ops in flight never
  share those bits, so no legal sequence reaches it.
- 40 compare points of sign-off's netlist-to-RTL check (the credit counters)
  rest on 20,000 random cycles, not on a proof.
- The SRAM views are typical only, so every figure through them is an
  estimate.
- The testbench never reuses at once the tag of a younger micro-op shown on
  `iss_` in the flush cycle.

## Use

The test command, run by CI on every landing:

    bash .ci/run

It runs `make ci`: sign-off's lock, design and bench checks, mutants, the
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed design and the floorplan and scan check, and the kit-update and
DRC-window scripts on their bad inputs. Other targets: `make synth`, `make pnr-place`, `make
pnr-report`, `make scan-flush`, `make x-check`, `make kit-update`, `make eco`,
`make eco-check`, `make handoff`, `make handoff-views`, `make drc-rest` (the
DRC windows that sign-off's runs left out) and `make signoff`, which rebuilds
both levels from a clean checkout and runs the sign-off and the project's own
checks on each, the DRC of the windows left out last. A stage is redone when the content of its inputs
changes (tools/README.rst).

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
| `eco/` | the kit-update ECO on the frozen database |
| `views/` | hand-off views: LEF, Liberty at SS, TT and FF, pin order (generated) |
| `doc/` | specification, interface, design review, integration |
| `runs/` | run table and records |
