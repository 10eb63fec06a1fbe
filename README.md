# Saurimo-FD

Saurimo-FD is the frontier distributor of one cluster of 16 processing engines
in a graph-analytics accelerator. Eight update units each offer one 64-bit
activation per cycle. A crossbar sends each activation to the slice that owns
its vertex, where a visited bitmap of 64K vertices drops every repeat. Survivors
of low degree go whole to their engine; survivors of high degree return to a
splitter on the spine, which cuts their edge lists into chunks dealt over all 16
engines. The design is built in ASAP7 at 1.2 GHz as a top level `fd_top` with a
spine and four copies of the hardened partition `fd_slice`, 53 SRAMs in all.

![routed top](doc/images/fd_top_routed.png)

The routed top of this revision's RTL, M3 to M7, with the four slices and
the spine between them (`make top THREADS=12` at `c5f1cdb` from synthesis
through the final stage, `make top-image`, run record Ingress, snapshot and
scan enable round), on the near-square outline. The trim stage at `ca04e03`
changed the flavour of two registers and no wire, so the picture stands for
the database of the top's sign-off run at `ca04e03`. The white areas are the
SRAMs, whose cells have no layout. The routed slice alone is
`doc/images/fd_slice_routed.png`.

## Targets and results

This revision mends three design bugs and one constraint gap (run record
Ingress, snapshot and scan enable round): range errors are dropped and
counted at the transfer instead of waiting in the ingress buffer and the
crossbar, an entry that passes a waiting head no longer leaves a gap that
stops the port, a core reset no longer reloads a snapshot whose acknowledge
is on its way and the BIST result crosses as two one-hot bits, and `scan_en`
is timed as an input in mode `shift` at both levels. The bench has a check
for each bug that fails on the RTL before the mends. Both levels are laid
out again from this RTL. The slice reads SIGNOFF PASS. The top reads SIGNOFF
OPEN: 28 checks pass, and only the drop check stays open, on its `tool:` row
in `signoff/pending` (2.07% on VDD against the top's 2.0% share, with the
SRAMs drawn at their Liberty power).

Figures name their runs. The bench figures are from the RTL of this
revision (`signoff run --only design,bench`). The slice's routed figures are
from its build from synthesis at `3d2e6cb` (`make slice THREADS=12`), which
repeated every figure of the build at `5143fca` and `c3c1de4`. The top's are
from `make top THREADS=12` at `c5f1cdb` from synthesis through the final
stage on that slice's views, then the trim and final stages at `ca04e03`.
Both sign-off runs are at `ca04e03`, the slice's first (`signoff run
signoff/fd_slice.toml -j 12 --record`), then the top's (`signoff run
signoff/fd_top.toml -j 12 --record`), run record Ingress, snapshot and scan
enable round. The own checks `make power-check`, `make ir-check`, `make
scan-check` and the SLVT share were run alone on the final netlists and
databases of those runs. Flat timing, the clock tree across the hierarchy,
the X check and utilization were not run on them; their figures are from
`make signoff SIGNOFF_RUN=0` at `44c0ed7`, on the previous RTL
(`own_checks_final` in `signoff/pending`). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained rate, all 8 ports, chunking active | at least 6.0 at depth 3 to 6 | 6.418 at `BANK_QUEUE_DEPTH` 5 (6.318 before the ingress mend) | bench run `workload` |
| Update port to engine queue, uncontended | at most 8 cycles | 8 | bench run `latency` |
| Slice size | 24,000 cells | 20,805 in all (14,749 logic, 6,042 flops, 12 macros, 2 ties) at depth 5, since the bank request queue's unused second push port went | `make slice-synth` |
| Top size | 26,000 cells (first planned at 16,000; raised for the four-entry ingress buffers, about 2,050 flip-flops) | 25,657 in all (18,663 logic, 6,983 flops, 9 macros, 2 ties) at this revision | `make top-synth` at `36ee83b` |
| Clock, 833 ps at SS | WNS 0 | slice: setup +6.0 ps at SS, hold +7.1 ps at FF, +20.6 ps at TT and +35.8 ps at SS, in every mode (`scan_en` timed in shift); top: setup +3.2 ps at SS (`upd_valid[0]` to a clock gate's enable), hold +4.0 ps at FF and +2.6 ps at SS (in shift, `apb_pwdata[6]`), every mode met; flat timing of the whole hierarchy not run on this revision (on the previous RTL's final top: setup +6.5 ps, hold -1.5 ps at FF at two split arrival registers fed from a slice) | `signoff run signoff/LEVEL.toml` at `ca04e03`; flat: `make signoff SIGNOFF_RUN=0` own checks `flat_MODE_CORNER` at `44c0ed7` |
| Sign-off of the slice | SIGNOFF PASS | PASS: 28 checks pass, among them slack (setup +6.0 ps at SS, hold +7.1 ps at FF in every mode), drc and routing (0 markers), lvs, equiv, rtl, gatesim, coverage, mutants (96.7% killed, 85% in control), electrical, clocks (port skew 32.2 ps of 41.65, clock slew 58.5 ps of 60), ir (0.364% against the slice's 0.4%), power (49.91 mW over the workload's window) and goals (12,520 um2, 1.23 to 1) | `signoff run signoff/fd_slice.toml -j 12 --record` at `ca04e03`, run record Ingress, snapshot and scan enable round |
| Sign-off of the top | SIGNOFF PASS | OPEN: 28 checks pass, among them slack (above), drc and routing (0 markers), lvs, equiv, rtl, gatesim, bench, coverage, mutants, crossings, electrical, clocks (port skew 22.0 ps of 41.65 at SS, clock slew 53.6 ps of 60), sdc, exceptions, power (262.1 mW over the workload's window, 232.7 mW of it in the macros), levels (the slice's run above) and goals (82,429 um2, 1.05 to 1); ir stays open on its `tool:` row: 2.066% on VDD and 1.945% on VSS against the top's 2.0% share, with the SRAMs at their Liberty power | `signoff run signoff/fd_top.toml -j 12 --record` at `ca04e03`, run record Ingress, snapshot and scan enable round |
| Skew and insertion delay across the hierarchy | 100 ps and 595 ps | final stage of the top at `ca04e03`: the top's registers from 477.1 to 517.7 ps at SS (40.6 ps of skew), and with the slices' clock roots 477.1 to 566.8 ps (89.7 ps); the own check across both levels' registers and SRAM pins was not run on this revision (previous RTL: 462.6 to 545.7 ps, 83.1 ps) | `final_clock.txt` of `make top`; own check `clock_tree` at `44c0ed7` |
| Coverage | 90% of lines and branches | top 100% of lines and 490 of 491 branches, slice 100% and 100% | the sign-off runs at `ca04e03` |
| Mutants killed | 26 of 30 in all, 14 of 20 in control logic (the command's default draw) | slice 29 of 30 (17 of 20 in control), top 26 of 30 (19 of 20 in control); survivors and reasons in doc/testbench.rst | the sign-off runs at `ca04e03` |
| Floorplan | slices at most 1.5:1, 53% starting utilization, channels at most 12 um; die at most 13,150 um2 (slice) and 86,500 um2 (top), top at most 1.1:1 | slice 123.984 x 100.98 um (12,520 um2, 1.23 to 1) at 53.0%; top 279.828 x 294.57 um (82,429 um2, 1.05 to 1), channel 11.76 um; both routed and through sign-off | floorplan stages of `make slice` and `make top`, run records Near-square top and Useful skew and the routed top |
| SLVT share | at most 32% of instances | slice 0%, top 13.16%, chip 3.38% (final netlists of the sign-off runs at `ca04e03`) | own check `slvt_share` (`tests/signoff/vt_share.tcl`) run alone on them |
| Clock gating | at least 95% of flops behind a gate | 99.63% (31,037 of 31,151; top 98.54%, each slice 99.95%) on the final netlists of both levels | `make power-check` on the netlists of the sign-off runs at `ca04e03` |
| Every SRAM disabled through idle | all | 106 enables of 53 SRAMs low through the idle window, none high or unknown, same netlists | `make power-check`, as above |
| Idle and two-port power | at most 15% and 45% of full load | 8.81% and 46.54% (two-port over its limit: 27.23 of 58.52 mW of standard-cell power) on the same netlists, with clocks propagated and the top-to-slice nets annotated (previous RTL: 8.93% and 47.95%) | `make power-check`, as above |
| Static IR drop at 1.25 times full load | at most 3% per rail, both levels added (shares 0.4% slice, 2.0% top) | own estimate with the specification's SRAM powers on the final databases: 1.148% on VDD and 1.109% on VSS at the top, 1.080% and 1.030% at worst at a slice's pins with the slice's own drop added, the slice alone 0.410% and 0.434% (previous RTL: 1.020% and 1.137%); sign-off's drop check reads the top alone at 2.066% on VDD and 1.945% on VSS over the workload's window, with the macros at their Liberty power (three to four times the specification's figure for the register files; a `tool:` row), and the slice at 0.364% | `make ir-check` on the final databases of `ca04e03`; the sign-off runs at `ca04e03` |
| Port budgets | 330 ps update, 420 ps engine, 5 ns APB | in the SDC, checked by `signoff --early` on both levels | `make check` |
| Scan | 8 balanced chains a level, top chains through all slices | slice 755 to 756 flops a chain, top 3,889 to 3,893 with the slices (slices 0 to 3, then the top's segment); every chain of both levels shifts on the final netlists of `ca04e03` (808 and 3,945 cycles) | `make scan-check` (shift test `tests/scan/scan_shift.py`) on the final netlists of `ca04e03` |

## Status

RTL freeze was declared at commit `60e8a24`. Since then the RTL has taken
these changes, each with its reason in a run record or the design review:
`xbar_valid` and `xbar_data` are registered at the slice boundary (the
slice's sign-off run read setup -20.8 ps at SS; latency is now 8 cycles, the
specification's bound); the bank request queue has one push port, since both
lanes never request one bank in one cycle (assertion `lanes_apart`); the
slice's root enable takes `xbar_wake` through one gate; and the top's
crossbar data, ingress control and BIST result registers sit behind leaf
gates for the two-of-eight power (design review rows G1 to G3, assertion
`bist_fail_steady`). The bench, coverage and mutants pass at both levels.

At this revision both levels are built from the mended RTL. The slice,
rebuilt from synthesis with `scan_en` timed in mode `shift`, reads SIGNOFF
PASS with 28 checks at `ca04e03` (setup +6.0 ps at SS, hold +7.1 ps at FF in
every mode); its build at `3d2e6cb` repeated every stage figure of the one
before.

The top is built on that slice's views with `make top THREADS=12` at
`c5f1cdb` from synthesis to GDS, then through the new trim stage at
`ca04e03`. The spine branch edit of the tree edit stage is tried in a session
of its own and kept only where it raises the ingress-to-crossbar loop's
slack; on this RTL's tree it took the loop from +2.9 to -23.1 ps, so the
branch stays as the tree stage built it. Setup at SS reads -23.5 ps after
the tree, -13.1 ps after global route (no overflow), -7.5 ps after the skew
stage, and -15.3 ps after detailed routing (21 markers). The ECO stage (40
setup swaps, 1 hold buffer) reads +1.6 ps and leaves 6 markers on 3 nets;
the mend stage puts in 53 hold buffers and routes those nets again. Sign-off
of that database failed setup by 0.3 ps at SS at one port register, whose
input budget sign-off counted from a reference register 1.9 ps later than
the flow's. The trim stage (`flow/trim.tcl`) now takes capture registers
under 5 ps at SS to a faster flavour under a hold guard: it took two port
registers from R to L, and the final stage reads +5.2 ps at SS and +4.0 ps
at FF in every mode. The top's registers lie from 477.1 to 517.7 ps at SS
(40.6 ps of skew, 89.7 ps with the slices' roots). Its sign-off run at
`ca04e03` reads SIGNOFF OPEN: 28 checks pass (setup +3.2 ps at SS, hold
+2.6 ps, port skew 22.0 ps of 41.65, 0 routing and drc markers, lvs), and
the drop check stays open on its `tool:` row.

Open, each in `signoff/pending`: the top's drop against its share, a `tool:`
row (2.066% on VDD against 2.0%), since sign-off's drop check draws each
SRAM at its Liberty power, three to four times the specification's, and the
own drop estimate with the specification's powers (1.148% at 1.25 times
full load, against 3%) stands in for it; the two-of-eight power, 46.54% of
full load against 45% (`power_two_ports`); and the own checks that were not
run on this revision's final netlists: flat timing, the clock tree across
the hierarchy, the X check and utilization (`own_checks_final`; their last
run, on the previous RTL, failed flat hold at FF by 1.5 ps).

The flow's stages, the views that `make views` writes and the project's own
checks that `make signoff` runs after the sign-off runs are described in the
flow manual, the integration notes and doc/signoff.rst.

## Release

The hand-off databases of this revision are the slice of `make slice
THREADS=12` at `3d2e6cb` and the top of `make top THREADS=12` at `c5f1cdb`
through the trim and final stages at `ca04e03`; `make slice` and `make top`
at `ca04e03` rebuild both. Their sign-off runs at `ca04e03` read SIGNOFF PASS
(slice) and SIGNOFF OPEN on the drop's `tool:` row alone (top). The release
bars were run on the slice of this RTL (`signoff run signoff/fd_slice.toml
--release -j 3` at `3d2e6cb`: SIGNOFF PASS, 29 checks, on the build cache of
the checkout and not from a clean clone) and not on the top. `make views`,
which writes the hand-off views of both levels (Integration notes), was not
run on these databases.

Release 1.0 was cut from the RTL before this revision's mends: its slice at
`2cf1f8f` (SIGNOFF PASS with the release bars) and its top, not signed off,
from the routed database of `e24e46a` with sign-off at `44c0ed7`, whose
scripts stand at that commit; `make top` no longer rebuilds that database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock gate, clock mux and synchronizer wrappers |
| `macros/` | the project's simulation models of the SRAM macros, with a stuck-bit injection for the BIST fault run and counts of each macro's clock edges and accesses for the bench |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the top-slice messages and of one bank's pipeline, and a cycle model of the crossbar (`make model`) |
| `constraints/` | SDC of each level, modes `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD stage scripts and the settings of each level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/*.limits.toml` are the specification's locked limits |
| `doc/` | specification, interface, floorplan, constraints, back-end flow, scan, sign-off, integration, testbench, models and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `mk/` | make files of the scan, power, sign-off and CI checks |
| `tests/` | the test command, the scan shift test, the power and own sign-off checks, and the inputs that each check is seen to fail on |

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (read in
place from `$FLOW_HOME`). Sign-off is the machine's `signoff` command; only its
SIGNOFF PASS counts as signed off. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs from a clean checkout, is `make check`.


| Command | Does |
|---|---|
| `make check` | the test command, run by CI: bench, coverage and mutants on both levels, the slice's flow through placement and scan stitching with the floorplan and scan checks, and early constraint checks of both levels |
| `make slice`, `make top` | a level through clock tree, global route, detailed routing, ECO stage (at the top also the tree edit, skew, mend and trim stages) and final stage to GDS, with reports under `build/LEVEL/`; `make slice` also writes the slice's views for the top |
| `make slice-place`, `make top-place` and the other stage targets | a level up to that stage |
| `make signoff` | both levels built, `signoff run` on each, then the project's own checks (doc/signoff.rst) |
| `make signoff-rejects` | each own check on its bad inputs |
| `make views`, `make views-rejects` | the hand-off views of both levels under `build/views/`, after `make signoff`, each timing view checked against its layout (Integration notes); the model check on a view with one arc moved |
| `make scan-check`, `make power-check`, `make ir-check` | scan shift, power and clock gating, and static drop, also run by `make signoff` |
| `make model` | the Murphi models and the crossbar cycle model (outside CI) |
