ECO routing and the slice's hold
================================

The rebuilt slice (run record Chunk words and the slice rebuild) was signed
off as OPEN on three hold misses at its crossbar lane 0 input port
registers, -25.4 ps at FF, and the ECO stage's buffer round, which should
have mended them, had not converged on either level. This pass finds why,
fixes the round, rebuilds the slice from its ECO stage, and runs the top
through the tree, global route and routing on the near-square outline.

Why the ECO's routing did not converge
--------------------------------------

The round puts 14 buffers before the three registers, locks every other
cell while they are legalized, unroutes the three nets that lost a load and
routes the layout again from the routed database. In the previous session
its router read 801, 789 and 789 markers in its first three passes (28, 17
and 15 minutes at 12 threads) and then stopped with DRT-1231 on two scan
input pins of nets that no buffer touched.

Run again at ``1aee85d`` (5 threads) with those two nets' wires destroyed
ahead of routing, as the closing help's recipe for DRT-1231 says, the
router read 801 and then 789 markers again. The router's report after its
second pass (``eco_drc.rpt-1.rpt``, written by ``-drc_report_iter_step``)
gave the cause:

.. list-table::
   :header-rows: 1

   * - Markers after the second pass
     - Count
   * - metal spacing on M2 between the M2 rails and a clock net
     - 371
   * - metal spacing on M2 between the rails and another net
     - 167
   * - metal spacing on M2 between a clock net and another net
     - 125
   * - metal spacing on M1, mostly a clock gate and its output net
     - 91
   * - other (shorts, end-of-line rules, one cut spacing)
     - 35
   * - total
     - 789

The clock nets there are the tree's root and gate nets, 470 of them, which
the tree builder gives a non-default rule of double spacing. The route stage
routed them under that rule and ended at 0 markers, and sign-off's deck
reads none of these. Run a second time on the routed database, the router
reads the rule against the wires that it drew itself and does not mend them:
the markers stand where the rails, the gates' pins and the clock wires meet,
nowhere near the new buffers, and they are the same in every try. The rule
is a routing preference, not a rule of the deck, so the ECO stage now takes
it off all nets before its routing; the clock wires keep the spacing they
were drawn with (``4c5589c``).

The same round with the rules off read 28, 18, 8 and 0 markers in four
passes, 15 minutes at 5 threads, first as a trial with the two nets
destroyed ahead and then through ``make slice`` at ``4c5589c`` without
them, with the same markers in every pass and no DRT-1231. The retry after
DRT-1231 that the stage now has (the named nets' wires destroyed, the router
run once more) was therefore not exercised.

.. list-table::
   :header-rows: 1

   * - Slice, extracted
     - Route stage, ECO swaps only (``f22c416``)
     - ECO buffer round (``4c5589c``)
   * - setup at SS
     - +9.6 ps
     - +9.6 ps
   * - hold at FF
     - -26.1 ps, 3 endpoints
     - +1.8 ps
   * - hold at SS
     - not read
     - +31.3 ps
   * - registers at SS
     - 350.3 to 410.5 ps
     - 350.3 to 410.5 ps

The chains were sized at 9 ps a buffer to reach the route stage's 15 ps
margin, and came to +1.8 ps, so a buffer gives about 3 ps at FF on these
paths.

Slice sign-off
--------------

``signoff run signoff/fd_slice.toml -j 4 --record`` on the slice rebuilt
from its ECO stage at ``4c5589c`` first read SIGNOFF FAIL with 27 checks
passing and one item failing: nothing failed under the pending row for the
slice's hold any more, and the row had to go. With the row removed
(``57407f3``) the same command reads **SIGNOFF PASS fd_slice: 28 passed**
(not applicable: frozen, antenna, rebuilt, levels, faults, record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run (``f22c416``)
     - This run (``57407f3``)
   * - verdict
     - OPEN, 27 checks pass
     - PASS, 28 checks pass
   * - setup at SS, TT, FF
     - +9.6 ps at SS
     - +9.6, +141.6 and +194.5 ps
   * - hold at FF, TT, SS
     - -25.4, -23.7 and -18.1 ps
     - +1.7, +13.7 and +31.5 ps, in every mode
   * - port skew at SS
     - 32.9 ps (41.65 allowed)
     - 32.9 ps
   * - clock slew at TT
     - 48.8 ps
     - 48.8 ps (60 allowed)
   * - insertion (mean register arrival) at SS
     - 377.2 ps
     - 377.2 ps
   * - static drop
     - 0.365% and 0.350%
     - 0.365% (0.4% allowed)
   * - power over the workload's window, TT
     - 49.62 mW
     - 49.62 mW
   * - cell area, wire length
     - 4,680 um2, 217,087 um
     - 4,681 um2, 217,118 um
   * - router and deck markers
     - 0 and 0
     - 0 and 0 (36 of 143 windows drawn)
   * - mutants killed
     - not read
     - 93.3% (control 70%)

The three registers' hold at FF is +1.7 ps in the slice's own run. The
closing help records hold inside a block 4 to 6 ps worse in flat timing than
alone; the flat timing of ``make signoff`` will show whether that holds here,
once the top is rebuilt on these views.

Slice hand-off views
--------------------

``make views-slice VIEWS_THREADS=4`` at ``57407f3`` on that database wrote
the slice's hand-off views (Integration notes). The model check passes at
every corner::

    model check fd_slice slow: PASS, every arc of the views within 5 ps of the layout
    model check fd_slice typical: PASS, every arc of the views within 5 ps of the layout
    model check fd_slice fast: PASS, every arc of the views within 5 ps of the layout
    class setup              430 arcs  worst    +0.00 ps at {xbar_data[67]} core_clk rise fall
    class hold               430 arcs  worst    -0.00 ps at {xbar_data[53]} core_clk rise fall
    class clock_to_output    690 arcs  worst    +0.00 ps at {eng_data[125]} core_clk rise rise
    VDD worst drop 2.56 mV (0.37%) at 46.73 85.78 um, mean 0.14 mV
    VSS worst drop 2.45 mV (0.35%) at 46.73 85.78 um, mean 0.14 mV

Top on the near-square outline
------------------------------

The top ran from its tree stage at ``1aee85d`` (10 threads) on the previous
slice views (``f22c416``): the slice's new views changed while it ran, so
the top is to be built again from its scan stage on them. Its figures show
what the outline gives.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - tree, after its repairs
     - -0.3
     - 0.0
     - registers 483.9 to 522.6 ps at SS (38.7 ps); with the slices' own
       registers 483.9 to 572.9 ps (89.0 ps), 44.3 ps at FF
   * - global route, before repair
     - -44.4
     - -12.1
     - no overflow
   * - after the repairs and legalization
     - -11.0
     - -19.9
     - worst before repair on ``u_xbar.send_head[1][179]_reg``
   * - after the repairs in every mode
     - -4.7
     - +4.4
     - shift and capture hold -62.0 to +5.0 ps at FF
   * - detailed routing
     -
     -
     - 26,650 markers after the first pass (39 minutes at 10 threads;
       25,803 on the old outline), about 17,600 halfway through the second

The route stage was stopped in its second pass, once the slice's views
had changed, and the top was started again from its scan stage on the new
views at ``57407f3`` (10 threads), so that its tree and global route are
those of the build to be signed off. Against the old outline at the same
stages (run record Top rebuilt on the present flow), the tree reads 89.0 ps
of skew across the hierarchy (123.9 ps at the final stage of the old build),
the global route has no overflow, and hold in shift and capture, now
repaired in every mode, goes from -62.0 to +5.0 ps at FF at the global route
stage. Setup at SS before the route stage's repairs reads -44.4 ps, against
-32.8 ps in the trial placement and global route on the placed slice's views
(run record Chunk words and the slice rebuild), and -4.7 ps on global-route
parasitics after the repairs. The worst endpoints are the crossbar's send
and credit registers (``u_xbar.send_head[1][179]_reg`` before repair,
``u_xbar.credit_count[0][2]_reg`` at -15.0 ps after legalization), not the
grant path's ``xbar_data`` registers of the design review's row F1. Whether the western spine
routes clean on this outline is not known yet: the first pass's 26,650
markers are about the old outline's 25,803, and the stopped run wrote no
marker file.

Row F1 of the design review asks for setup at SS into the crossbar output
registers at the top's global route. A fresh global route of that stage's
database (``global_route.odb`` of ``1aee85d``, 4 threads, the route stage's
layer adjustments, global-route parasitics, the slice's views of
``57407f3`` by then in place) reads::

    f1 slow setup_wns -19.7 setup_tns -56.6 hold_wns 32.8 hold_tns 0.0
    f1 fast setup_wns 182.9 setup_tns 0.0 hold_wns -0.9 hold_tns -2.4
    u_xbar.xbar_data[250]_reg/D (SDFHx1_ASAP7_75t_R) 1260.77 1196.25   64.52 (MET)
    u_xbar.send_head[1][182]_reg/D (SDFHx1_ASAP7_75t_R) 1237.22 1256.93  -19.72 (VIOLATED)
    _41418_/ENA (ICGx4_ASAP7_75t_SL)     1133.63 1144.73  -11.11 (VIOLATED)

The grant path into ``xbar_data`` keeps +64.5 ps; the worst endpoints are
the crossbar's send registers and two clock gate enables. A fresh global
route reads setup 15 ps worse than the stage's own estimate after its
incremental routes (-4.7 ps). On the slice the two estimates had also
parted, there on hold (run record Chunk words and the slice rebuild).

The rebuild on the signed-off slice's views (``make top THREADS=10`` at
``57407f3``) finished its tree stage in 53 minutes::

    cts slow setup_wns -6.0 setup_tns -6.0 hold_wns 25.8 hold_tns 0.0
    cts fast setup_wns 158.9 setup_tns 0.0 hold_wns -0.1 hold_tns -0.1
    cts slow registers 6814 insertion_max 540.8 insertion_min 482.2 skew 58.6 mean 499.1
    cts slow hierarchy insertion_max 572.7 insertion_min 482.2 skew 90.5
    cts fast hierarchy insertion_max 368.7 insertion_min 320.9 skew 47.7

Across the hierarchy the skew is 90.5 ps and the insertion 572.7 ps at SS,
within 100 ps and 595 ps; the top's own registers spread over 58.6 ps
against 38.7 ps in the run on the previous views.

Its global route stage had no result before the end of the session. Its log
reads setup -36.3 ps and hold -15.2 ps at FF after the global route, then,
after the slew repair (407 buffers on 223 nets), -49.9 ps before setup repair
and -28.0 ps after it, "unable to repair all setup violations", worst on
``u_xbar.credit_count[3][2]_reg``. The run on the previous views started its
setup repair from -34.8 ps and ended all its repairs at -4.7 ps worst. The crossbar's
credit counters are the first thing to read in the next run.
