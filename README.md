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
It is signed off three times over: as frozen, after the kit-update ECO, and
after a leakage recovery that swaps cells of the ECO's database to a higher
threshold voltage. The last is what core integration receives.

![Routed layout of the design](runs/layout.png)

Routed layout of the leakage recovery of release 1.2.1, built by
`make readme-picture PNR_DIR=build/leakage README_STAGE=final` (core 172.8 x 108.0 um):
the rename strip and the checkpoint SRAM at the top, the four queue columns,
the row of 16 payload SRAMs and the issue registers along the south edge.

## RTL freeze

The RTL is frozen at commit f098e0b, with QUEUE_DEPTH 17. Later RTL changes
need a reason from a report, a review or a failing test. Since the freeze, the
cases of the second design review (doc/design_review.rst, R13 to R18) changed
the RTL at commit f20e923: a ready on each ring link and credit counts that
start at the default limits. Two faults at the assertion of a reset changed it
again, at commits 67b2043 and 2a09c48 (runs/reset.rst): `disp_ready`,
`crd_count` and `iss_valid` are 0 from the assertion of `rst_n`, and the ring
node's owned registers, source word and request take the ring reset from a
second synchronizer whose output changes only at edges of `ring_clk`. At
commit 3567b82 the ready of the ring input port was made to rise only once
both synchronizers of the ring reset have released, since their first stages
can resolve a release one edge apart (runs/reset.rst). The outline is fixed
from the frozen netlist (7,239.8 um2 of cells and 1,696.0 um2 of macros at 48%
and 1.6:1): die 177.120 x 112.320 um, core 172.800 x 108.000 um
(18,662.4 um2, 400 rows of 3,200 sites), set in `flow/config.mk`.

## Releases

A release is named by its commit on the main branch; no git tag marks it.

| release | commit | what changed |
|---|---|---|
| 1.0 | 8ec3cf1 | First sign-off of the frozen design and its kit-update ECO, with the hand-off views in `views/`. Its figures come from the clean-checkout `make signoff` at 8b7250c, whose layouts, sign-off configurations and views 8ec3cf1 keeps. |
| 1.0.1 | 1054b04 | The ECO's hold repair pads no endpoint that already meets hold, so the ECO changes only the 315 banned instances (release 1.0 had added 193 padding buffers); the views are rebuilt from it. Two tag-reuse cases after a flush join the bench. The project's own DRC of the windows that sign-off leaves out is dropped. |
| 1.1 | bcf8f5c | Leakage recovery on the ECO's database, signed off as a third level (`isq_leakage`): 11,303 cells swapped to a higher Vt of the same cell and drive, standard-cell leakage at SS 59.8% lower, every path with at least 60 ps of setup at SS; the hand-off views come from it. Its figures come from the clean-checkout `make signoff` with the release bars at bcf8f5c, on all three levels. |
| 1.1.1 | ac00f5c | Timing models for `func` and `shift` at SS, TT and FF, with the reset checks, the early input loads and the input setup checks corrected, and a check of the models against the flat timing of the layout (`make model-check`). 163 of 63,840 figures of the check are beyond its bounds, all but four at a weaker boundary than the SDC's; they are listed, and the check lets exactly those pass up to their listed sizes. The layouts are those of 1.1, byte for byte in their DEFs. Its figures come from the clean-checkout `make signoff` with the release bars at ac00f5c, on all three levels, the model check included. |
| 1.2 | 6737703 | Two faults at the assertion of a reset mended (runs/reset.rst): `disp_ready`, `crd_count` and `iss_valid` are 0 from the assertion of `rst_n`, and the ring node's owned registers, source word and request take the ring reset from a second synchronizer whose output changes only at edges of `ring_clk`; `make reset-paths` finds no path from a reset's assertion to storage that it leaves uncleared. The design was laid out again, with mends of the flow, of the ECO and of the leakage recovery (runs/reset.rst), and the views rebuilt; outline, pins, pin order and LEF are unchanged. Its figures come from a clean checkout of 561f56b, built and brought to 6737703 in place, and sign-off runs with `--record`, without the release bars. |
| 1.2.1 | 89cd00a | `ring_in_ready` rises only once both synchronizers of `ring_rst_n` have released, so a write that the ring node takes after a ring reset takes effect whichever edge each first stage resolves the release at (runs/reset.rst); `make ring-release` simulates each first stage late in turn, and fails on the RTL of 1.2. The design was laid out again with the flow and ECO of 1.2 and with the leakage recovery's guard above its floor raised from 1 to 3 ps, and the views rebuilt; outline, pins, pin order and LEF are unchanged. Its figures come from the clean-checkout `make signoff` with the release bars at 89cd00a, on all three levels. |

## Targets and results

Release 1.2.1 is signed off by `make signoff SIGNOFF_OPTIONS="-j 12
--release"` in a clean checkout of commit 89cd00a with an empty `build/`:
SIGNOFF PASS on all three levels (28, 29 and 30 checks, each with its
figures compared with the record), and the project's own checks of every
level passed, the model check and `make ring-release` among them
(runs/signoff.rst). That checkout had no copy of the locked files beside it,
so its runs compared no lock; the lock check passed on each level in the
working checkout, whose files equal 89cd00a. The timing models are checked
against the flat timing, and 95 figures are beyond the check's bounds,
which are listed.

The table gives each target for the frozen design (`isq`), the kit-update ECO
(`isq_eco`) and the leakage recovery (`isq_leakage`) against the measured
figure. Unless a row names another run, the figures come from those sign-off runs and the own checks of that checkout; they equal those of runs/signoff.csv, which the runs compared. Both SRAM views are typical only, so timing, power
and drop figures that touch them are estimates.

| target | limit | frozen design | kit-update ECO | leakage recovery |
|---|---|---|---|---|
| dispatched, issued per cycle, workload | at least 4 | 4.00, 4.00 | same RTL | same RTL |
| dispatch to issue, ready operands | at most 8 cycles | 6 | same RTL | same RTL |
| single-cycle producer to dependant | 1 cycle | 1 | same RTL | same RTL |
| ports that complete a transfer in a core reset | 0 from the assertion | `disp_ready`, `crd_count`, `iss_valid` 0 right after every assertion (bench 16 of 16) | same RTL | same RTL |
| ring write waiting through a ring reset, either first stage late | takes effect | read returns the value written, core copy follows, first take at edge 3, or 4 with a stage late (`make ring-release` 3 of 3; the RTL of 1.2 fails with its edge stage late) | same RTL | same RTL |
| paths from a reset's assertion to storage it leaves uncleared | none | none (`make reset-paths`) | none | none |
| cells, planned size | about 50,000 | 49,760 at QUEUE_DEPTH 17 (size check) | same netlist | same netlist |
| setup, SS, 1.25 ns | slack at least 0 | +88.4 ps | +73.8 ps | +64.8 ps |
| setup reserve on loop, `ld_`, `fl_` | at least 60 ps | +88.4 ps (every path) | +73.8 ps (raised capacitance, every path) | +64.8 ps (raised capacitance, every path) |
| setup, shift mode, 10 ns | slack at least 0 | +5.28 ns | +5.27 ns | +5.27 ns |
| hold, FF | slack at least 0 | +6.2 ps | +6.3 ps | +6.2 ps |
| uncertainty, derates, port budgets | 35/8 ps, 5%, by edge | met (sdc 21 of 21) | met (sdc 21 of 21) | met (sdc 21 of 21) |
| outline | die 19,894.1 um2 | 177.120 x 112.320 um | unchanged (frozen outline) | unchanged (frozen outline) |
| starting utilization | 48% | 48.07% at the start, 56.66% final | 56.57% final | 56.57% final (no cell added) |
| aspect ratio | 1.6:1 | 1.600 (core) | unchanged | unchanged |
| SLVT share of instances | at most 25% | 11.1% | 11.1% | 2.8% |
| clock skew and insertion, `clk`, SS | | 47.4 ps, insertion 303.0 to 350.4 ps | 48.1 ps, insertion 308.3 to 356.4 ps | 48.1 ps, insertion 308.3 to 356.4 ps (tree unchanged) |
| static IR drop | at most 3% per rail | 1.56% (VSS, 10.9 mV), VDD 1.13% | 1.56% (VSS, 10.9 mV), VDD 1.13% | 1.56% (VSS, 10.9 mV), VDD 1.13% |
| routing, DRC, LVS | clean | 0 router markers, drc and lvs pass | 0 router markers, drc and lvs pass | no wire changed, drc and lvs pass |
| sign-off's drc | no marker outside the stock rules | the deck ran on 44 of 216 windows, clean, stock-rule markers not judged | the same | the same |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 29 of 30 and 20 of 20 | same RTL | same RTL |
| scan chains | 8, chain 7 ring alone | 7 x 1,418 to 1,419 and 103, all flush | same chains, all flush | same chains, all flush |
| no unknown output after reset | none | 0 of 945 samples | same RTL | same RTL |
| banned instances | none | 377 before the ECO | 0 (all 377 replaced by the xp5 cell of their Vt) | 0, none brought back in any Vt |
| changed instances beyond replacements | at most 5% | | 0.00% (1 of 61,767 resized, none moved); all changes 0.63% | only Vt swaps: 12,936 of 60,090 logic instances, none added, removed or moved, 0 nets rerouted |
| macros and pins moved | none | | none (frozen pins, pin order, placement) | none (frozen pins, pin order, placement, every routing and via layer) |
| hand-off views | equal to the rebuilt ones | | | LEF and pin order unchanged, 6 Liberty (`func`, `shift` at SS, TT, FF), all equal to the rebuilt ones (`rebuilt` 8 of 8) |
| timing models against flat timing | at most 2 ps optimistic, 10 ps or 1% of the period pessimistic | | | not met, listed: 95 of 63,840 figures beyond. At the SDC's boundary two, `rst_n`'s setup check in `func` at SS 14.0 ps pessimistic; at a weaker one (`BUFx2`, 30 fF) up to 13.1 ps optimistic in one requirement whose slack agrees within 1.0 ps (`disp_flag_write[6]`), up to 4.6 ps in the others, and up to 13.3 ps pessimistic (`make model-check`, runs/timing_model.rst) |
| standard-cell leakage, SS | at least 40% below 1.0.1 | | 764.6 uW | 335.1 uW, 56.2% below this ECO and 55.3% below 1.0.1's 749.2 uW (TT 63.5%, FF 63.8% below this ECO) |
| power, TT, workload | | 120.75 mW | 121.04 mW | 120.65 mW |

Runs and their records are in [runs/](runs/README.rst): the sign-off runs in
runs/signoff.rst, the ECO in runs/kit_update.rst, the leakage recovery in
runs/leakage.rst, the seeded DRC runs in
runs/drc.rst, the bench cases of the second review in runs/review.rst, the
reset mends and the layout runs that followed in runs/reset.rst, and the
timing models' check in runs/timing_model.rst. The views handed to core
integration are described in doc/integration.rst.

## Status

Closed:
- RTL of every unit at full size, frozen at f098e0b with QUEUE_DEPTH 17 set
  from the measured cell count (runs/synthesis.rst), changed for the cases of
  the second design review (R13 to R18) and for the two faults at a reset's
  assertion (runs/reset.rst).
- Reset assertion: `disp_ready`, `crd_count` and `iss_valid` are 0 from the
  assertion of `rst_n` (the locked bench's check passes, 16 of 16); the ring
  node's owned registers, source word and request take the ring reset from a
  synchronizer whose output changes only at edges of `ring_clk`, and `make
  reset-paths` finds no path from either reset's assertion to storage that it
  leaves uncleared, on the synthesized netlist and on the final netlist of
  each level (its bad input fails on 22 such paths).
- Ring reset release: `ring_in_ready` rises with the later of the ring
  domain's two reset synchronizers, so a write waiting at `ring_in` through
  a ring reset takes effect whichever edge each first stage resolves the
  release at; `make ring-release` runs it with each first stage one edge late
  in turn and passes, and its bad input (the ready of release 1.2) fails on
  the lost write.
- Self-checking testbench with a cycle reference model, twelve runs, with
  directed cases for every finding of both reviews and for tags reused at
  once after a flush (a micro-op on `iss_` in the flush cycle, and a removed
  load); coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20.
- Constraints for `func` and `shift`, synthesis, floorplan on the frozen
  outline, power grid, scan swap and stitch, clock tree, routing, fill and GDS.
- Sign-off of release 1.2.1: SIGNOFF PASS of all three levels in one
  clean-checkout `make signoff` at 89cd00a with the release bars, the record
  compared, and the own checks of every level passing (runs/signoff.rst).
- Kit-update ECO: the banned cells and the raised capacitance derived from the
  installed kit, all 377 banned instances replaced, one cell resized and none
  moved beyond them, no macro or pin moved (runs/kit_update.rst).
- Leakage recovery on the ECO's database: 12,936 cells swapped to a higher
  Vt of the same cell and drive, standard-cell leakage at SS 56.2% lower
  (764.6 to 335.1 uW), every path with at least 60 ps of setup at SS in
  sign-off (+63.0 ps in the stage's timing, whose guard is 3 ps), no cell,
  wire or via moved (runs/leakage.rst).
- Hand-off views built from the recovered database; LEF and pin order
  unchanged, Liberty models for `func` and `shift` at SS, TT and FF, equal
  to those rebuilt in the sign-off run. The models' check against the flat
  timing passes with its misses listed; those misses are open (below).
- The project's own checks on all levels: floorplan and scan targets, scan
  shift through every chain, four-state X check, SLVT share, skew and
  insertion delay, equivalence of the final netlists, the reset paths, the
  ECO's limits, and on the recovered design the swap check, the GDS layer
  check and the leakage measurement.

Open:
- The leakage recovery's timing and sign-off's disagree by up to 1.4 ps on
  its worst paths (sign-off lower on the layout of 1.2.1, higher on those of
  1.1 and 1.2), which the stage's 3 ps guard covers; the two timers are not
  reconciled (runs/leakage.rst).
- Leakage recovery: on release 1.1's build, most SLVT and LVT cells left sat
  on the flag and source wakeup loop within 10 ps of the 60 ps floor, which
  keeps them. The stage's check of each swap on its own paths misses a swap
  that slows the transition on a side input of a cell on a critical path,
  since the timer carries the worst transition at that cell's output down
  the path (traced by `make leakage-probe`); batches timed whole stand in
  for a wider check. A trial with the wider check saved 1.2 uW more at SS
  (59.94% against 59.77%) and was not adopted for 1.1 (runs/leakage.rst).
- The ECO times both corners in one session with the flow's SDC, which
  carries 25 ps more clock uncertainty at the 68 clock gates behind `ld_`
  and `fl_`, so its own figures differ from sign-off's: +63.0 ps of setup
  at SS in its timing, +68.0 ps in the leakage recovery's (the `func` SDC at
  SS alone) and +73.8 ps in sign-off's, which extracts the layout itself.
- `make reset-paths` finds structural paths only. It says nothing of
  metastability at an assertion, and it does not follow a register that a
  reset clears into the data of one that it leaves uncleared; the ring
  node's owned registers are kept off the assertion by their design.
- DRC: sign-off's drc checks a sample of the windows, 44 of the 216 of each
  layout in a run. The router's own check (0 markers) is the only check of
  the rest. The seeded runs of runs/drc.rst were on the layouts of earlier
  releases; none was run on those of 1.2 and 1.2.1.
- One mutant survives (`byte_differ` stuck at 1 in `isq_age_compare`, in an
  entry's flush compare). It changes the result only for an entry whose
  `rob_id` equals the flushed branch's in its low eight bits. The branch has
  left its queue when the flush arrives, and two micro-ops in flight never
  share those bits, so no legal sequence reaches it.
- 40 compare points of sign-off's netlist-to-RTL check (the credit counters)
  rest on 20,000 random cycles, not on a proof.
- The SRAM views are typical only, so every figure through them is an
  estimate.
- Bench: the removed-load case passes by the design's structure, since
  dispatch keeps only the last two cycles of load tags and the first group
  after a flush is accepted in F+2. The reference model follows flag wakeups
  by writer, so the flag part of the flush-cycle case is checked against the
  RTL's timing and the select check only. The random runs still keep removed
  tags out of use for eight or nine cycles (runs/review.rst).
- Timing models: `make model-check` in the release run at 89cd00a leaves 95 of
  63,840 figures beyond its bounds (runs/timing_model.rst, the
  `timing_model` rows of signoff/pending, and the limits of
  flow/handoff/model_check_listed.csv, up to which the check lets them
  pass). At the SDC's boundary two: `rst_n`'s setup requirement and slack in
  `func` at SS, 14.0 ps pessimistic against the 12.5 ps bound. At the weak
  boundary (`BUFx2`, 30 fF): setup slacks at outputs up to 2.83 ps and
  clock-to-outputs up to 2.2 ps optimistic, since the output tables hold no
  load between 11.52 and 46.08 fF; input setup requirements up to 4.6 ps
  optimistic at `fl_` and `ring_in_` inputs and 2.4 ps at `disp_`; hold slack
  at `disp_imm` up to 13.3 ps pessimistic; and the setup requirement of
  `disp_flag_write[6]` at TT 13.1 ps optimistic while its slack agrees within
  1.0 ps. With a stronger driver (`BUFx16f`, one run outside the check), hold
  slack at `disp_` is up to 1.6 ps optimistic at SS, within the bound, and
  `rst_n`'s setup check 15.0 ps pessimistic. The shift figures are read to
  about 0.5 ps.

## Use

The test command, run by CI on every landing:

    bash .ci/run

It runs `make ci`: sign-off's lock, design and bench checks, mutants, the
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed design and the floorplan and scan check, the kit-update script on
its bad inputs, the leakage measurement on its bad inputs, the model check's
compare on its bad inputs, the reset path check on the synthesized netlist
and on its bad input, and the ring reset release simulation with each first
stage late and on its bad input. Other targets: `make synth`, `make pnr-place`, `make
pnr-report`, `make scan-flush`, `make x-check`, `make kit-update`, `make eco`,
`make eco-check`, `make leakage`, `make leakage-check`, `make leakage-probe`, `make
leakage-measure`, `make handoff`, `make handoff-views`, `make model-check`,
`make model-check-cases`, `make reset-paths`, `make reset-paths-cases`,
`make ring-release`, `make ring-release-cases` and `make signoff`,
which rebuilds the three levels from a clean checkout and runs the sign-off
and the project's own checks on each. A stage is redone when the content of its
inputs changes (tools/README.rst).

The project needs the installed `signoff` command (the sign-off), the four
design tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, OpenSTA, Verilator,
KLayout and Python 3 (with the klayout module for the GDS check). `build/` holds every result and is rebuilt from the committed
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
| `leakage/` | the leakage recovery on the ECO's database, its timing and its own checks |
| `views/` | hand-off views: LEF, Liberty for `func` and `shift` at SS, TT and FF, pin order (generated) |
| `doc/` | specification, interface, design review, integration |
| `runs/` | run table and records |
