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

The routed top, M3 to M7, with the four slices and the spine between them
(run record Top routed to GDS). The routed slice alone is
`doc/images/fd_slice_routed.png`.

## Targets and results

Figures name their runs. The bench figures are from the RTL of this
revision (`signoff run --only design,bench`). The slice's layout figures are
from its rebuild on this RTL (the input register at the slice boundary) and
grid, `make slice THREADS=10` at `296e5bb`, with the ECO stage's setup round
of `e8f10c9`, and from the sign-off run on it (run records Slice rebuilt, test
clock feed and route repairs, and Top rebuilt on the present flow). The top
is being rebuilt on the present flow and slice views (`make top THREADS=14`
at `e8f10c9`, whose flow this revision keeps; run record Top rebuilt on the present flow): its
tree stage and route stage figures below are from that run; its sign-off
figures, the routed picture and the own checks of `make signoff`, which read
both levels' final netlists, are still from the RTL and flow before
(`make top THREADS=14` and `signoff run` at `32a05fd`, run record Top routed
to GDS). Power, gating and drop figures marked placed come from the placed
netlists (run records Power and clock gating from the bench's activity, and
Static IR drop on the placed grids). Figures that rest on the typical-only
SRAM views, placed netlists or estimated parasitics are estimates. Nothing is
signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained rate, all 8 ports, chunking active | at least 6.0 at depth 3 to 6 | 6.318 at `BANK_QUEUE_DEPTH` 5 | bench run `workload` |
| Update port to engine queue, uncontended | at most 8 cycles | 8 | bench run `latency` |
| Slice size | 24,000 cells | 24,650 cells, buffers and ties aside, at depth 5 | `make slice-synth` |
| Top size | 16,000 cells | 25,912 (four-entry ingress buffers and held candidate words, about 2,050 flip-flops) | `make top-synth` |
| Clock, 833 ps at SS | WNS 0 | slice routed (flow's final report after the ECO stage's setup round): setup +5.4 ps, hold +8.9 ps at FF; top rebuilt, routed and extracted: setup -46.3 ps (crossbar send registers and credit counters) and hold -4.0 ps at FF (37 endpoints), +5.3 ps at SS after the ECO's 41 threshold-voltage swaps, hold round stopped while routing; the top's last sign-off run (RTL and flow before) read setup -486.3 ps and hold -354.1 ps at SS | slice: `make slice` at `e8f10c9`; top: `make top` at `e8f10c9` (ECO stage's reports), run record Top rebuilt on the present flow; sign-off run, run record Top routed to GDS |
| Sign-off of the slice | SIGNOFF PASS | OPEN: 26 checks pass (record, drc, lvs, routing, equiv, rtl, gatesim, coverage, mutants, electrical, slack with setup +5.4 ps at SS and hold +8.9 ps at FF, ir at 0.34% and 0.27% against the slice's 0.5%, power 61.51 mW among them); clocks is open: port skew 63.4 ps at SS for one of 551 port registers, the root gate's enable register, behind the one port skew buffer of the tree stage | `signoff run signoff/fd_slice.toml --record` on the slice after the ECO stage's setup round (`e8f10c9`), run record Top rebuilt on the present flow |
| Sign-off of the top | SIGNOFF PASS | OPEN: 23 checks pass (equiv, rtl, gatesim, bench, coverage, mutants, crossings, clocks, sdc, power 308.6 mW and record among them); slack, routing, drc and lvs (141 routing markers left after the router's fourth pass, 10 shorts), electrical (112 slew misses at SS), ir (3.31% against the top's 1.9%, 2.61% once the bump points were brought up to date) and levels are open. The recorded run read FAIL, since no pending row named the top yet | `signoff run signoff/fd_top.toml` at `32a05fd` (recorded), then again with the rows (`--out build/signoff/fd_top_open`), run record Top routed to GDS |
| Skew and insertion delay across the hierarchy | 100 ps and 595 ps | rebuilt top, routed and extracted (flow's report, each slice at its own registers' span): 481.5 to 603.8 ps at SS, 122.3 ps, since the slice's registers span 91.8 ps and the tree stage's port skew rule delayed slice 0's clock pin by one buffer (19.6 ps); the own check on the previous final netlists read 180.1 to 833.4 ps (653.4 ps), from 135 crossbar registers the flow then left unclocked and the APB domain counted under `core_clk`; slice alone: 91.8 ps and 340.0 to 431.8 ps | flow's ECO stage report, run record Top rebuilt on the present flow; `make signoff` own check `clock_tree`, run record Top routed to GDS |
| Coverage | 90% of lines and branches | top 100% and 99.8%, slice 100% and 100% | `signoff run --only coverage` |
| Floorplan | slices at most 1.5:1, 53% starting utilization, channels at most 12 um | slice 116.1 x 112.86 um at 52.9%, top 264.06 x 318.33 um (1.21 to 1, above the floorplan check's 1.15 for near square, since the spine needs 72.09 um for its east-west routing), channel 11.772 um | `flow/check_floorplan.tcl` |
| SLVT share | at most 32% of instances | slice 0%, top 12.15%, chip 2.98% (final netlists) | `make signoff` own check `slvt_share` |
| Clock gating | at least 95% of flops behind a gate | 99.06% (top 96.01%, slice 99.95%), final netlists | `make power-check` in `make signoff` |
| Every SRAM disabled through idle | all | 106 enables of 53 SRAMs low through the idle window, final netlists | `make power-check` in `make signoff` |
| Idle and two-port power | at most 15% and 45% of full load | 9.18% and 48.47% (two-port over its limit) on the final netlists, against 3.21% and 37.45% placed | `make power-check` in `make signoff` |
| Static IR drop at 1.25 times full load | at most 3% per rail, both levels added | estimate on the final databases: 1.50% VDD, 1.22% VSS; sign-off's drop check, on its own terms, reads the top alone at 2.61% and 2.64% against its 1.9% share and the rebuilt slice at 0.34% and 0.27% against its 0.5% | `make ir-check` in `make signoff`, sign-off runs |
| Port budgets | 330 ps update, 420 ps engine, 5 ns APB | in the SDC, checked by `signoff --early` on both levels | `make check` |
| Scan | 8 balanced chains a level, top chains through all slices | slice 742 to 743 flops a chain, top 3,835 to 3,839 with the slices (slices 0 to 3, then the top's segment); every chain shifts on the final netlists of both levels | shift test `tests/scan/scan_shift.py` as `make scan-check` runs it in `make signoff` |

## Status

RTL freeze was declared at commit `60e8a24`. Since then the slice has taken
one RTL change, with the slice's sign-off run as its reason: `xbar_valid` and
`xbar_data` are registered at the slice boundary, so that the lanes' ordering
logic no longer starts from a port with half the period (setup -20.8 ps at
SS, run record First back-end pass). The update-to-queue latency is now 8
cycles, the specification's bound, and the bench passes at both levels.

The slice is routed to GDS on this RTL and grid. The ECO stage now has a
setup round that swaps cells on failing paths to a faster threshold voltage
of the same footprint, so the wires stand (`doc/flow.rst`): on the slice six
swaps took setup at SS from -10.0 to +5.4 ps with hold unchanged. Its
sign-off run reads SIGNOFF OPEN with 26 checks passing; only port skew is
open (`u_clocks.root_enable_reg`, 63.4 ps from the port registers' mean at
SS, behind the tree stage's one port skew buffer; cause and a trial in run
record Top rebuilt on the present flow).

The top is being rebuilt on the present flow and slice views (`make top
THREADS=14`): tree stage setup +3.8 ps and hold -1.0 ps at FF after repair,
2,819 hold buffers; global route without overflow; detailed routing stopped
after its fifth pass with 102 markers, all in the western spine; extracted,
setup -46.3 ps and hold -4.0 ps at FF, and the ECO stage's setup round
reached +5.3 ps. Its hold round (37 buffers) was stopped in its second routing pass for
want of time (1,305 markers after the first), so the rebuilt top has no final stage, GDS or sign-off run yet,
and the own checks of `make signoff` still read the previous final netlists.
`make signoff` now runs its own checks in three groups side by side.

Open, in `signoff/pending`: the top's ECO, final stage, GDS and sign-off
run; its routing markers in the western spine; the clock tree across the
hierarchy (122.3 ps at SS on the rebuilt top: the slice's own span of 91.8
ps, the slices' clock pins 11.4 ps apart, and one port skew buffer on slice
0's clock pin, which the tree stage's rule should not give a hardened
block); the slice's port skew; the two-of-eight power; the top's drop; the
ECO round's routing time; and the top's aspect ratio of 1.21.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock gate, clock mux and synchronizer wrappers |
| `macros/` | the project's simulation models of the SRAM macros, with a stuck-bit injection for the BIST fault run |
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
| `make slice`, `make top` | a level through clock tree, routing, ECO and final stage to GDS, with reports under `build/LEVEL/`; `make slice` also writes the slice's views for the top |
| `make slice-place`, `make top-place` and the other stage targets | a level up to that stage |
| `make signoff` | both levels built, `signoff run` on each, then the project's own checks (doc/signoff.rst) |
| `make signoff-rejects` | each own check on its bad inputs |
| `make scan-check`, `make power-check`, `make ir-check` | scan shift, power and clock gating, and static drop, also run by `make signoff` |
| `make model` | the Murphi models and the crossbar cycle model (outside CI) |
