Slice rebuilt, test clock feed and route repairs
================================================

This pass takes the fixes found by the top's first sign-off run into the
flow, rebuilds the slice from its present RTL (input register at the slice
boundary) and grid (the engine queues' own M5 straps), and tries the top's
changes in development runs on the previous slice views. The top itself was
not rebuilt: the slice's route had to be run again (below), and the top's
run takes about three and a half hours after it.

Flow changes
------------

- Tree stage: the test clock mux's ``core_clk`` input is held off the tree
  builder and fed after the tree from the ungated core tree net whose arrival
  puts the APB registers at the core registers' mean (``doc/flow.rst``).
- Route stage: slew repair with a 25% margin; setup repaired again after hold
  repair; a level may repair setup once more after legalization and the
  incremental route (both levels do).
- ECO stage: a scripted hold round on the extracted routed database.
- Placement: the top pads its OA222x2 and OA22x2 cells by one site a side.
- Slice: each SRAM's clock pins get a buffer of their own at their branch's
  mean arrival; hold is repaired to 15 ps.

Test clock feed (top, development runs)
---------------------------------------

On the tree-stage database of the development run with the gate fix (run
record Top routed to GDS), timed in shift at SS with the slow corner alone:

.. list-table::
   :header-rows: 1

   * - Ungated registers
     - Before (mean, ps)
     - With the feed (mean, ps)
   * - core, 239
     - 507.5
     - 507.5
   * - APB, 39
     - 869.4
     - 468.1

Only ungated registers are counted there, since OpenSTA passes no edge through
a clock gate whose test enable is held at 1. In function mode the feed
measured 234.3 ps from the mux input to the mean of all 153 APB registers,
and the first estimate of seven buffers put that mean at 510.5 ps against
the core registers' 509.8 ps. In the development run of the whole tree stage
(below) it chose four buffers from ``delaynet_85_core_clk`` and expected
504.8 ps against 513.7 ps. The line of delay buffers that the tree builder
had built to the mux input is gone.

Top, development run through global route
-----------------------------------------

From the gate-fixed netlist's grid (development run of run record Top routed
to GDS) on the previous slice views, with the present flow, 5 threads:

- placement: 59,043 um2, 71%; with the padding no OA222x2 abuts a logic cell
  on its left, against 830 of 2,697 without it;
- tree stage::

    cts slow setup_wns 3.6 setup_tns 0.0 hold_wns 12.7 hold_tns 0.0
    cts fast setup_wns 161.9 setup_tns 0.0 hold_wns -5.7 hold_tns -16.8
    cts slow registers 6814 insertion_max 527.1 insertion_min 489.8 skew 37.3 mean 509.8
    cts slow hierarchy insertion_max 588.1 insertion_min 489.8 skew 98.4

  with 5,424 hold buffers; before repair the worst hold endpoint was an
  ingress entry fed from an update port (-76 ps at FF);
- global route: no overflow, 17.4% of the resources; repair::

    global_route slow setup_wns -64.9 setup_tns -2974.3 hold_wns 1.7 hold_tns 0.0
    repaired slow setup_wns -42.3 setup_tns -358.2 hold_wns 9.2 hold_tns 0.0
    repaired fast setup_wns 120.8 setup_tns 0.0 hold_wns -10.6 hold_tns -167.2

  Setup repair had reached +5.1 ps before legalization and the incremental
  route; the worst endpoints after them were ``scan_out[0]`` (-42.3 ps, a
  chain end at the spine's east end driving the west edge's port through
  repeaters) and then the split queue's write data and the crossbar's credit
  counters (-18.1 to -6.8 ps). On that database, with a fresh global route
  (-38.7 ps), one more setup repair with legalization reached -3.4 ps at SS.
  That is the route stage's ``route_setup_after_legalize``.

Detailed routing of that database (first pass only) ran at 4 threads beside
the slice's route. It was stopped at 80% of the first pass with 15,717
markers, to give the slice's route the cores; the top's first pass in run
record Top routed to GDS ended at 24,314 without the padding, the test clock
feed and the present repairs. Where the markers lie was not read.

ECO round (trial on the previous routed slice)
----------------------------------------------

On the routed slice of run record Top back end, first pass (hold -1.3 ps at
FF), with a margin of 5 ps, the round found 19 endpoints and added 19
buffers; 28 of 31,346 fill cells gave way to 48 one-site filler cells and
the rest went back where they were. The router's first pass then read 749
markers, as many as in an earlier trial that placed the fill anew, so the
fill is not their cause. The trial was stopped in the second pass (3
threads, 80 minutes in) to give the slice's route the cores: the round's
convergence, its time and its slack after extraction are not known. The
stage's margin is now 0 ps, so that it runs only on real misses.

Slice route lost once
---------------------

The slice's first route of this pass ran detailed routing to 0 markers in
1 h 57 min at 10 threads, and then stopped on ``invalid command name
"_antennas"``: ``route.tcl`` had been edited in place during the run, and
OpenROAD reads a script as it goes. The database was not written. The route
was run again from synthesis (the slice's settings had changed meanwhile),
with setup repaired once more after legalization, which the first route had
shown to be needed (+5.2 ps before legalization, -36.1 ps after it).

Slice rebuilt
-------------

``make slice THREADS=10`` at ``296e5bb`` (the route stage's second run of
this pass), 2 h 34 min in all, of which 2 h 15 min in the route stage:

- synthesis: 18,594 logic cells, 6,042 flops, 12 macros;
- tree stage: each SRAM on a buffer of its own at its branch's mean::

    cts slow setup_wns 6.3 setup_tns 0.0 hold_wns 41.7 hold_tns 0.0
    cts fast setup_wns 193.5 setup_tns 0.0 hold_wns 12.0 hold_tns 0.0
    cts slow registers 6042 insertion_max 440.4 insertion_min 349.4 skew 91.0 mean 379.4

- route stage::

    global_route slow setup_wns -36.0 setup_tns -2142.7 hold_wns 29.9 hold_tns 0.0
    repaired slow setup_wns -30.8 setup_tns -79.0 hold_wns 31.4 hold_tns 0.0
    repaired_again slow setup_wns 4.2 setup_tns 0.0 hold_wns 31.4 hold_tns 0.0
    repaired_again fast setup_wns 175.9 setup_tns 0.0 hold_wns 5.3 hold_tns 0.0

  Detailed routing went 14,364 / 2,515 / 1,943 / 75 / 9 / 9 / 0 markers
  over seven passes;
- ECO stage: no hold miss on the extracted database, so no change (3 setup
  endpoints open);
- final stage, extracted at both corners::

    final slow setup_wns -10.0 setup_tns -15.7 hold_wns 33.9 hold_tns 0.0
    final fast setup_wns 185.9 setup_tns 0.0 hold_wns 8.9 hold_tns 0.0
    final slow registers 6042 insertion_max 431.8 insertion_min 340.0 skew 91.8 mean 368.4

  The setup misses are ``u_bist.g_bank[4].u_march.active_reg/D`` (-10.0
  ps), the enable of bank 3's clock gate (-4.6 ps) and bank 6's survivor
  word bit 50 (-1.0 ps). No slew or capacitance miss. Cell area 8,911 um2,
  71% of the core with the macros. The routed slice is
  ``doc/images/fd_slice_routed.png`` (``make slice-image``).

Sign-off of the rebuilt slice
-----------------------------

``signoff run signoff/fd_slice.toml -j 12 --record`` read the final stage in
about 16 minutes, beside a CI run, and wrote its figures to ``signoff.csv``.
24 checks passed, among them drc, lvs, routing, equiv, rtl, gatesim,
coverage, mutants, electrical, power (61.51 mW at TT on the workload run)
and ir, now 0.34% on VDD and 0.27% on VSS against the slice's 0.5% share
(worst at a leaf clock buffer and at engine queue 1's macro). Clock slew at
TT is 38.4 ps against 60 on every register clock pin. The verdict was FAIL,
because three pending rows named misses that no longer fail (hold at FF, ir,
clock slew at TT); the rows were removed. Still missed:

- setup at SS: -10.0 ps on 3 of 12,890 endpoints, worst
  ``u_clocks.reset_reg`` to ``u_bist.g_bank[4].u_march.active_reg``, as in
  the flow's final report;
- port skew: ``u_clocks.root_enable_reg`` at 431.8 ps against the port
  registers' mean of 368.4 ps at SS (63.4 ps, 47.3 ps at TT, against 41.65);
  it is the slice's latest register, and the only port register over.

The same database was judged again with the rows brought up to date
(``--out build/signoff/fd_slice_open``, 11 minutes): SIGNOFF OPEN, 26
checks passed (record among them), slack and clocks open.
