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
scan enable round), on the near-square outline; its sign-off run has not
ended yet (below). The
white areas are the SRAMs, whose cells have no layout. The routed slice
alone is `doc/images/fd_slice_routed.png`.

## Targets and results

This revision mends three design bugs and one constraint gap (run record
Ingress, snapshot and scan enable round): range errors are dropped and
counted at the transfer instead of waiting in the ingress buffer and the
crossbar, an entry that passes a waiting head no longer leaves a gap that
stops the port, a core reset no longer reloads a snapshot whose acknowledge
is on its way and the BIST result crosses as two one-hot bits, and `scan_en`
is timed as an input in mode `shift` at both levels. The bench has a check
for each bug that fails on the RTL before the mends. The slice is laid out
again and signed off. The top of this revision is laid out to GDS
and not yet signed off; its stage figures are in the Status section, and the
top's sign-off figures in the table below are those of the previous RTL,
which do not hold for this revision until its own sign-off run
(`top_layout` in `signoff/pending`).

Figures name their runs. The bench figures are from the RTL of this
revision (`signoff run --only design,bench`). The slice's routed figures and
its sign-off run are from its rebuild from synthesis with `scan_en` timed in
mode `shift` (`make slice THREADS=12`, `5143fca` to detailed routing and
`c3c1de4` from the ECO stage), signed off at `c3c1de4` (`signoff run
signoff/fd_slice.toml -j 12 --record`, run record Ingress, snapshot and scan
enable round); a second build from synthesis at `3d2e6cb` repeated those
figures and its sign-off run at `c5f1cdb` passes with `record` among its 29
checks. The top's routed
figures and its sign-off run are from its rebuild on the near-square outline
and the signed-off slice's views: scan to tree stage at `d5a0460` (10
threads), then `make top THREADS=12` from the new tree edit stage through
global route at `a6f6c45` and through the skew, route, ECO and final stages
at `e24e46a`, signed off at `44c0ed7` (`signoff run signoff/fd_top.toml -j
12 --record`, run record Tree edit and the top's clock classes). The power,
gating and drop figures of `make power-check` and `make ir-check` are from
the final netlists of this top and the signed-off slice, in the same run of
`make signoff SIGNOFF_RUN=0` at `44c0ed7`. Figures that rest on the typical-only SRAM views are estimates. The
slice is signed off and released; the top is not.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained rate, all 8 ports, chunking active | at least 6.0 at depth 3 to 6 | 6.418 at `BANK_QUEUE_DEPTH` 5 (6.318 before the ingress mend) | bench run `workload` |
| Update port to engine queue, uncontended | at most 8 cycles | 8 | bench run `latency` |
| Slice size | 24,000 cells | 20,805 in all (14,749 logic, 6,042 flops, 12 macros, 2 ties) at depth 5, since the bank request queue's unused second push port went | `make slice-synth` |
| Top size | 26,000 cells (first planned at 16,000; raised for the four-entry ingress buffers, about 2,050 flip-flops) | 25,657 in all (18,663 logic, 6,983 flops, 9 macros, 2 ties) at this revision | `make top-synth` at `36ee83b` |
| Clock, 833 ps at SS | WNS 0 | slice, sign-off run of this revision: setup +6.0 ps at SS, hold +7.1 ps at FF, +20.6 ps at TT and +35.8 ps at SS, in every mode (`scan_en` now timed in shift); top of the previous RTL, sign-off run of the rebuild on the edited tree: setup +6.5 ps at SS in every mode (the last top's -11.6 ps loop from the ingress heads into the crossbar is mended by the tree edit stage), hold -0.3 ps at FF on 2 endpoints in func (3 in shift and capture), scan inputs fed straight from a register; flat timing of the whole hierarchy on the rebuild: setup +6.5 ps at SS in every mode, hold -1.5 ps at FF in every mode, at two of the split unit's arrival registers fed from a slice (u_split.arrival_data[0][43]_reg), then the top's two scan inputs above (last top: -11.6, 0.0 and -0.1 ps) | slice: `signoff run signoff/fd_slice.toml` at `c3c1de4`; top: `signoff run signoff/fd_top.toml` at `44c0ed7`; flat: `make signoff SIGNOFF_RUN=0` own checks `flat_MODE_CORNER` on the netlists of `57407f3` and `44c0ed7` |
| Sign-off of the slice | SIGNOFF PASS | PASS: 28 checks pass, among them slack (setup +6.0 ps at SS, hold +7.1 ps at FF in every mode), drc and routing (0 markers), lvs, equiv, rtl, gatesim, coverage, mutants (96.7% killed, 85% in control), electrical, clocks (port skew 32.2 ps of 41.65, clock slew 58.5 ps of 60), ir (0.364% against the slice's 0.4%), power (49.91 mW over the workload's window) and goals (12,520 um2, 1.23 to 1) | `signoff run signoff/fd_slice.toml -j 12 --record` at `c3c1de4`, run record Ingress, snapshot and scan enable round |
| Sign-off of the top | SIGNOFF PASS | previous RTL, rebuild on the edited tree, FAIL: 22 checks pass (equiv, rtl, gatesim, bench, coverage, mutants, crossings, sdc, power 259.5 mW, levels, goals with 82,429 um2 and 1.05 to 1, among them); clocks and electrical fail only on two pending rows that nothing fails under any more (clock slew and pin slew now pass; the rows are removed, and `--only clocks,electrical --out build/signoff/fd_top_pending` with the list of this revision reads electrical PASS and clocks OPEN on port skew alone); open, each miss on the pending list: slack (hold -0.3 ps at FF), clocks' port skew (46.1 ps of 41.65 at SS, 32 ingress entry registers), routing (13 markers at the west edge), drc (4 M4.AUX.3 there), lvs (3 shorts) and ir (2.05% on VDD against the top's 2.0% share, a `tool:` row) | `signoff run signoff/fd_top.toml -j 12 --record` at `44c0ed7`, run record Tree edit and the top's clock classes |
| Skew and insertion delay across the hierarchy | 100 ps and 595 ps | top rebuilt on the edited tree with the signed-off slice, final netlists: registers and SRAM clock pins of both levels from 462.6 to 545.7 ps at SS, 83.1 ps of skew, port registers within 25.5 ps of their mean (last top: 563.2 ps and 95.4 ps; old builds: 600.5 ps and 123.9 ps) | `make signoff SIGNOFF_RUN=0` own check `clock_tree` on the netlists of `57407f3` and `44c0ed7`; run record Tree edit and the top's clock classes |
| Coverage | 90% of lines and branches | top 100% of lines and 490 of 491 branches, slice 100% and 100%, with the new checks | `signoff run --only coverage` at `c3c1de4` |
| Mutants killed | 26 of 30 in all, 14 of 20 in control logic (the command's default draw) | slice 29 of 30 (17 of 20 in control), top 26 of 30 (19 of 20 in control) on this revision's RTL; survivors and reasons in doc/testbench.rst | `signoff run signoff/LEVEL.toml --only mutants` at `364e802` (top) and the slice's sign-off run at `c3c1de4` |
| Floorplan | slices at most 1.5:1, 53% starting utilization, channels at most 12 um; die at most 13,150 um2 (slice) and 86,500 um2 (top), top at most 1.1:1 | slice 123.984 x 100.98 um (12,520 um2, 1.23 to 1) at 53.0%, routed and signed off (PASS); top 279.828 x 294.57 um (82,429 um2, 1.05 to 1), channel 11.76 um, routed to GDS | floorplan stages of `make slice` and `make top`, run records Near-square top and Useful skew and the routed top |
| SLVT share | at most 32% of instances | slice 0%, top 14.00%, chip 3.35% (final netlists) | `make signoff` own check `slvt_share` |
| Clock gating | at least 95% of flops behind a gate | 99.66% (31,029 of 31,135; top 98.65%, each slice 99.95%) on the final netlists of the top rebuilt on the edited tree and the signed-off slice | `make power-check` in `make signoff SIGNOFF_RUN=0` at `44c0ed7`, on the netlists of `44c0ed7` and `57407f3`, run record Tree edit and the top's clock classes |
| Every SRAM disabled through idle | all | 106 enables of 53 SRAMs low through the idle window, none high or unknown, same netlists | `make power-check`, as above |
| Idle and two-port power | at most 15% and 45% of full load | 8.93% and 47.95% (two-port over its limit: 27.00 of 56.31 mW of standard-cell power) on the same netlists, with clocks propagated and the top-to-slice nets annotated (last top: 8.93% and 48.14%; old builds: 9.51% and 49.29%) | `make power-check`, as above |
| Static IR drop at 1.25 times full load | at most 3% per rail, both levels added (shares 0.4% slice, 2.0% top) | own estimate with the specification's SRAM powers on the final databases: 1.020% on VDD and 1.137% on VSS at the top, 0.968% and 0.899% at worst at a slice's pins with the slice's own drop added, the slice alone 0.327% and 0.328% (last top: 1.158% and 1.248%); sign-off's drop check reads the top alone at 2.05% on VDD over the workload's window, with the macros at their Liberty power (three to four times the specification's figure for the register files; a `tool:` row), and the slice at 0.365% and 0.350% | `make ir-check` in `make signoff SIGNOFF_RUN=0` at `44c0ed7`; `signoff run signoff/fd_top.toml` at `44c0ed7`; the slice's sign-off run at `57407f3`; run record Tree edit and the top's clock classes |
| Port budgets | 330 ps update, 420 ps engine, 5 ns APB | in the SDC, checked by `signoff --early` on both levels | `make check` |
| Scan | 8 balanced chains a level, top chains through all slices | slice 755 to 756 flops a chain, top 3,887 to 3,891 with the slices (slices 0 to 3, then the top's segment); every chain shifts on the final netlists of both levels, the top rebuilt on the edited tree included (`make signoff SIGNOFF_RUN=0` on the netlists of `57407f3` and `44c0ed7`) | shift test `tests/scan/scan_shift.py` as `make scan-check` runs it in `make signoff` |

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

At this revision the slice is rebuilt from synthesis with `scan_en` timed
in mode `shift`, whose hold its flow now repairs, and signed off: SIGNOFF
PASS with 28 checks passing at `c3c1de4` (setup +6.0 ps at SS, hold +7.1 ps
at FF in every mode), and 29 with `record` on a second build from synthesis,
which repeated every stage figure (`signoff run signoff/fd_slice.toml` at
`c5f1cdb`, run record Ingress, snapshot and scan enable round).

The top of this revision's RTL is built on that slice's views with `make
top THREADS=12` at `c5f1cdb`, from synthesis to GDS. Setup at SS reads
-23.5 ps after the tree, -13.1 ps after global route and its repairs (no
overflow), and -7.5 ps (TNS -45.5 ps) after the skew stage, with hold at FF
+2.5 ps. Detailed routing ends at 21 markers (capped at five passes) with
-15.3 ps on extracted parasitics, and the ECO stage (40 setup swaps, 1 hold
buffer) reads +1.6 ps at SS and +0.4 ps at FF with 6 routing markers left
on 3 nets, against +6.5 ps, -0.3 ps and 13 markers on the previous RTL. The
mend stage puts in 53 hold buffers and routes the marker nets again; the
final stage reads +1.6 ps at SS and +4.0 ps at FF in every mode, the top's
registers from 477.1 to 517.7 ps at SS (40.6 ps of skew, 89.7 ps with the
slices' roots), and the port registers' latest clock 22.0 ps after their
mean. The top's sign-off run on this database has not ended yet, so none of
these figures is signed off.
The tree edit stage now tries its spine branch edit in a session of its own
and keeps it only where it raises the ingress-to-crossbar loop's slack: on
this RTL's tree the edit took the loop from +2.9 to -23.1 ps, so the branch
is kept as the tree stage built it (flow manual, Tree edit stage).

The last top that was routed and signed off is that of the previous RTL
(`e24e46a`, sign-off at `44c0ed7`, run record Tree edit and the top's clock
classes): setup +6.5 ps at SS, hold -0.3 ps at FF at 2 scan inputs, port
skew 46.1 ps against 41.65 at ingress entry registers, 13 routing markers,
3 shorts and 4 M4.AUX.3 at the west edge, and the drop's `tool:` row. A
mend stage after its ECO stage (`flow/mend.tcl`: late port registers' trim
buffers, hold to 4 ps at FF in every mode on the slice's early view, the
ECO stage's marker nets routed again) cleared all of those but the drop row
in a sign-off run at `4119121`, whose database and figures were not kept.
`make top` now runs that mend stage ahead of the final stage.

Open, all at the top or across the hierarchy, each in `signoff/pending`:
the top's layout and sign-off on this revision's RTL (`top_layout`); the
project's own checks on the final netlists of both levels
(`own_checks_final`), whose last run, at `44c0ed7` on the previous RTL, failed
flat hold at FF by 1.5 ps and the two-of-eight power (47.95% of full load
against 45%, `power_two_ports`) and passed the rest; and the top's drop
against its share, a `tool:` row, since sign-off's drop check draws each
SRAM at its Liberty power, three to four times the specification's, and the
own drop estimate with the specification's powers stands in for it.

The flow's stages, the views that `make views` writes and the project's own
checks that `make signoff` runs after the sign-off runs are described in the
flow manual, the integration notes and doc/signoff.rst.

## Release 1.0

Release 1.0 was cut from the RTL before this revision's mends. Its slice,
with nothing open, was released: `signoff run
signoff/fd_slice.toml --release -j 3` at `2cf1f8f` reads SIGNOFF PASS with
29 checks passing (release bars, no fault listed), on the build cache of
this checkout and not from a clean clone. Its top, not signed off, was
released from the routed database of `e24e46a` with sign-off at `44c0ed7`.
`make top` at this revision builds the mended RTL with the mend stage, and
no longer rebuilds that database, whose scripts stand at `e24e46a`. The slice
of this revision's RTL, signed off at `c3c1de4`, passes the release bars too:
`signoff run signoff/fd_slice.toml --release -j 3` at `3d2e6cb` reads SIGNOFF
PASS with 29 checks passing, on the build cache of the checkout and not from a
clean clone (run record Ingress, snapshot and scan enable round). The next
release of both levels waits for the top of this revision's RTL to be
and signed off. `make views` writes the hand-off
views of both levels (Integration notes); the top's timing views of this
release pass their model check at every corner (`make views-top
VIEWS_THREADS=4` at `44c0ed7`).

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
| `make slice`, `make top` | a level through clock tree, global route, detailed routing, ECO and final stage to GDS, with reports under `build/LEVEL/`; `make slice` also writes the slice's views for the top |
| `make slice-place`, `make top-place` and the other stage targets | a level up to that stage |
| `make signoff` | both levels built, `signoff run` on each, then the project's own checks (doc/signoff.rst) |
| `make signoff-rejects` | each own check on its bad inputs |
| `make views`, `make views-rejects` | the hand-off views of both levels under `build/views/`, after `make signoff`, each timing view checked against its layout (Integration notes); the model check on a view with one arc moved |
| `make scan-check`, `make power-check`, `make ir-check` | scan shift, power and clock gating, and static drop, also run by `make signoff` |
| `make model` | the Murphi models and the crossbar cycle model (outside CI) |
