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
grid: `make slice THREADS=10` at `296e5bb` and the sign-off run on it (run
record Slice rebuilt, test clock feed and route repairs). The top's layout
figures are still from the RTL and flow before (`make top THREADS=14` and
`signoff run` at `32a05fd`, run record Top routed to GDS), and so are the own
checks of `make signoff`, which read both levels' final netlists. Power,
gating and drop figures marked placed come from the placed netlists (run
records Power and clock gating from the bench's activity, and Static IR drop
on the placed grids). Figures that rest on the typical-only SRAM views,
placed netlists or estimated parasitics are estimates. Nothing is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained rate, all 8 ports, chunking active | at least 6.0 at depth 3 to 6 | 6.318 at `BANK_QUEUE_DEPTH` 5 | bench run `workload` |
| Update port to engine queue, uncontended | at most 8 cycles | 8 | bench run `latency` |
| Slice size | 24,000 cells | 24,650 cells, buffers and ties aside, at depth 5 | `make slice-synth` |
| Top size | 16,000 cells | 25,912 (four-entry ingress buffers and held candidate words, about 2,050 flip-flops) | `make top-synth` |
| Clock, 833 ps at SS | WNS 0 | slice routed (flow's final report): setup -10.0 ps (3 endpoints: a BIST march register, a bank clock gate's enable, a survivor word), hold +8.9 ps at FF; top routed, RTL and flow before: setup -486.3 ps, hold -354.1 ps at SS, from 135 crossbar registers behind two clock gates with a constant enable, which the flow left untimed (synthesis now replaces such gates by a wire; not rebuilt) | slice: `make slice` at `296e5bb`, run record Slice rebuilt, test clock feed and route repairs; top: sign-off run, run record Top routed to GDS |
| Sign-off of the slice | SIGNOFF PASS | OPEN: 26 checks pass (record, drc, lvs, routing, equiv, rtl, gatesim, coverage, mutants, electrical, slack with setup +5.4 ps at SS and hold +8.9 ps at FF, ir at 0.34% and 0.27% against the slice's 0.5%, power 61.51 mW among them); clocks is open: port skew 63.4 ps at SS for one of 551 port registers, the root gate's enable register, behind the one port skew buffer of the tree stage | `signoff run signoff/fd_slice.toml --record` on the slice after the ECO stage's setup round (`e8f10c9`), run record Top rebuilt on the present flow |
| Sign-off of the top | SIGNOFF PASS | OPEN: 23 checks pass (equiv, rtl, gatesim, bench, coverage, mutants, crossings, clocks, sdc, power 308.6 mW and record among them); slack, routing, drc and lvs (141 routing markers left after the router's fourth pass, 10 shorts), electrical (112 slew misses at SS), ir (3.31% against the top's 1.9%, 2.61% once the bump points were brought up to date) and levels are open. The recorded run read FAIL, since no pending row named the top yet | `signoff run signoff/fd_top.toml` at `32a05fd` (recorded), then again with the rows (`--out build/signoff/fd_top_open`), run record Top routed to GDS |
| Skew and insertion delay across the hierarchy | 100 ps and 595 ps | 180.1 to 833.4 ps at SS (653.4 ps): the late end is the 135 crossbar registers that the flow left unclocked, the early end the APB domain's registers, which the check counts under `core_clk` through the test clock mux; the other registers and macros span 446.5 to 571.7 ps; port registers 50.0 ps from their mean (41.6 allowed); slice alone, rebuilt: 91.8 ps and 340.0 to 431.8 ps (flow's final report) | `make signoff` own check `clock_tree` on the final netlists and SPEF, run record Top routed to GDS |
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

The slice has been rebuilt to GDS on this RTL and on its new grid (the engine
queues' own M5 straps), with the flow's present repairs: its final report
reads setup -10.0 ps at SS on 3 endpoints and hold +8.9 ps at FF, against
-20.8 ps and -1.3 ps before. Its sign-off run reads SIGNOFF OPEN: 26 checks pass, setup (3 endpoints)
and one port register's skew are open.

The top has not been rebuilt since its first sign-off run (`32a05fd`). The
flow changes that its run called for are in, and tried in development runs
on the previous slice views (run record Slice rebuilt, test clock feed and
route repairs):

- synthesis replaces a clock gate whose enable folded to a constant 1 by a
  wire, so that the 135 crossbar registers behind two such gates are timed;
- the tree stage feeds the test clock mux's `core_clk` input after the tree,
  from the core tree net that puts the APB registers at the core registers'
  mean: in shift at SS the APB domain's ungated registers read 468.1 ps
  against the core's 507.5 ps, where they read 869.4 ps;
- the route stage repairs slew with a margin, setup after hold repair and
  setup once more after legalization (-3.4 ps at SS at global route, from
  -42.3 ps);
- the top's OA222x2 and OA22x2 read multiplexers are padded by one site, where
  most of its routing markers sat;
- the ECO stage mends hold misses on the routed database (`doc/flow.rst`);
  its one trial was stopped before the router converged.

Open, in `signoff/pending`: the top's rebuild and everything its first run
read (timing, routing markers, slew, drop, the clock tree across the
hierarchy, the two-of-eight power), the slice's remaining misses, the ECO
round's convergence, and the top's aspect ratio of 1.21.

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
