Static IR drop on the placed grids
==================================

The first analysis of the placed grids missed the drop limit at both levels,
the top's VSS by far. The grid was rebuilt and the analysis changed in the
way that it feeds the top and draws the slices. Both levels now meet the
limit of 3% per rail at 1.25 times full load on the placed databases.

First run
---------

The placed databases of both levels at commit ``544ac70`` were analyzed with
``flow/ir.tcl`` (``make slice-ir``, then ``make top-ir``), which runs PDNSim on
VDD and VSS against the slow corner's supply of 0.63 V. The standard cells drew
OpenSTA's power at the slow corner with 0.1 toggles per cycle at every input,
and the macros drew the specification's powers. The slice was fed at its own
M6 pins. The top was fed at one point on each M9 strap under a bump pad, and
each slice instance in it drew its total power through a single node::

  fd_top  VDD_drop_mv 22.70   VDD_worst_pin u_slice3/VDD M1 196.0260 67.1430
  fd_top  VSS_drop_mv 60.50   VSS_worst_pin u_slice2/VSS M1 68.0940 67.5270
  fd_slice VDD_drop_mv 7.67   VDD_worst_pin fd_slice_6424/VDD M1 82.8090 1.3500

Cause
-----

The top's M9 pairs stood at a 10 um pitch, which put two VDD straps but only
one VSS strap under the 16 um pads, so VSS was fed at 12 points against 26.
M8 and M9 filled 16% of each layer for each net. A single point on each strap
also stands for a pad that feeds the strap along its whole width.

In the slice, the worst pins stood in the channel between the bank pairs of
columns 2 and 3. pdngen removed the vias of the M5 strap that fell inside the
halo of bank 6 (PDN-0195 at x = 82.626 um), so the rows of that channel were
fed from one strap 5.4 um away, and drew 7.7 mV where the rest of the slice
drew under 3.5 mV.

PDNSim joins every pin shape of one instance to one node. A slice instance of
the top therefore shorted its own M6 straps, drew its current wherever the
top's grid was strongest, and hid the drop across the slice.

Fix
---

The grid scripts now place M9 at ten pairs for each bump pitch, 1.5 um wide,
with every bump column midway between a VDD and a VSS strap, so that three
straps of each net lie under every pad. M8 is 1.8 um wide at a 5.6 um pitch.
M5 runs at 2.7 um in both levels, so that every row segment between the
macros meets a strap. The Power grid section of the floorplan manual gives
the sizes.

``flow/ir.tcl`` now feeds the top over the whole area of each bump pad, on
the straps of the pad's own net, and fails if a pad covers no strap of its
net. Each slice instance is drawn as one tile for each 5.4 um piece of its M6
straps, 441 in all, with the power that the slice's own run placed under that
piece. The script reports the drop at 1.25 times full load of each rail for
the slice alone, for the top's own cells, and at each slice's pins with the
slice's own drop added, and fails above 3%. The cells draw the workload run's
power where the power check has simulated the netlist (``make ir-check``), or
the estimate above.

Second run
----------

The slice is the flow's placed database with the new grid
(``build/fd_slice/place.odb`` of the slice run that followed the grid change).
The top's flow had not yet placed the new grid, so the top is the placed
database of commit ``ab8e931`` with its grid built again by
``flow/pdn.tcl``'s grid script over the placed cells. Both used the estimated
cell power, as in the first run::

  fd_slice VDD_drop_mv 2.56   VDD_worst_pin fd_slice_6424/VDD M1 82.8090 1.3500
  fd_slice VSS_drop_mv 2.14   VSS_worst_pin fd_slice_6427/VSS M1 90.1530 1.6200
  fd_top   VDD_at_u_slice3_drop_mv 5.82   VDD_at_u_slice3_drop_pct_at_1.25 1.662 pass
  fd_top   VSS_at_u_slice0_drop_mv 6.84   VSS_at_u_slice0_drop_pct_at_1.25 1.783 pass
  fd_top   VDD_drop_mv 7.00   VDD_worst_pin rebuffer14032/VDD M1 135.5400 101.7900

The worst of the top's own cells now stand in the channel between slices 2 and
3, and the worst slice pins at the outer corners of the slices, between bump
columns.

Results
-------

Drop in percent of 0.63 V. "Both levels" adds the slice's own worst drop to
the top's worst drop at the pins of any slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - First run, full load
     - Second run, full load
     - Second run, 1.25 times full load
     - Share at full load
   * - ``fd_slice``
     - VDD
     - 1.22
     - 0.41
     - 0.51
     - 0.5
   * - ``fd_slice``
     - VSS
     - 0.98
     - 0.34
     - 0.43
     - 0.5
   * - ``fd_top``, at the slices' pins
     - VDD
     - 3.60 (one node a slice)
     - 0.92
     - 1.16
     - 1.9
   * - ``fd_top``, at the slices' pins
     - VSS
     - 9.60 (one node a slice)
     - 1.09
     - 1.36
     - 1.9
   * - ``fd_top``, own cells
     - VDD
     -
     - 1.11
     - 1.39
     - 1.9
   * - ``fd_top``, own cells
     - VSS
     -
     - 0.99
     - 1.23
     - 1.9
   * - both levels
     - VDD
     - 4.82
     - 1.33
     - 1.66
     - 2.4
   * - both levels
     - VSS
     - 10.58
     - 1.43
     - 1.78
     - 2.4

The power was 33.9 mW for each slice (cells 17.1, macros 16.8) and 165.6 mW
for the top (cells 20.6, spine macros 9.4, slices 135.6). The limit of 3% at
1.25 times full load is 2.4% at full load. Both rails keep about 40% of the
limit in reserve, and every level stays within its share.

With the workload's activity
----------------------------

``make ir-check`` then took the cell power from the workload run's activity on
the same placed netlists (run record Power and clock gating from the bench's
activity), with the top's database as above::

  fd_slice power_source workload activity, build/power/activity/workload.vcd, 105898 of 106163 pins
  fd_slice cell_power_mw 5.104   total_power_mw 21.904
  fd_slice VDD_drop_mv 1.40   VDD_worst_pin g_queue\[1\].u_queue.u_regfile.u_macro/VDD M1 43.7620 97.6200
  fd_top   cell_power_mw 10.291   total_power_mw 107.307
  fd_top   VSS_at_u_slice0_drop_pct_with_block 0.951   VSS_at_u_slice0_drop_pct_at_1.25 1.189 pass
  fd_top   VSS_drop_pct 0.742   VSS_drop_pct_at_1.25 0.927 pass

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Full load (%)
     - 1.25 times full load (%)
   * - ``fd_slice``
     - VDD
     - 0.22
     - 0.28
   * - ``fd_slice``
     - VSS
     - 0.21
     - 0.26
   * - ``fd_top``, own cells
     - VDD
     - 0.70
     - 0.87
   * - ``fd_top``, own cells
     - VSS
     - 0.74
     - 0.93
   * - both levels
     - VDD
     - 0.87
     - 1.08
   * - both levels
     - VSS
     - 0.95
     - 1.19

The workload's cells draw 5.1 mW in a slice and 10.3 mW in the top, against
the estimate's 17.1 and 20.6 mW, so the macros' fixed powers now carry most
of the drop, and the worst pins sit at the engine and chunk queues.

The check was seen to fail on a bad input (``make power-rejects``): the same
top with seven of every eight M8 straps taken out read 4.18% on VSS at 1.25
times full load, and a top run without the slice's result stopped with an
error.

On the final netlists
---------------------

The last ``make ir-check`` took the final databases of both levels, their
SS parasitics and the workload run's activity on the final netlists::

  fd_slice cell_power_mw 8.443   total_power_mw 25.243
  fd_slice VDD_drop_pct 0.396   VDD_worst_pin clkbuf_leaf_5_root_clk/VDD M1 32.9400 26.1900
  fd_top   cell_power_mw 26.131   total_power_mw 136.503
  fd_top   VDD_at_u_slice1_drop_pct_with_block 1.099   VDD_at_u_slice1_drop_pct_at_1.25 1.374 pass
  fd_top   VSS_drop_pct 1.165   VSS_drop_pct_at_1.25 1.457 pass

Every SRAM draws the specification's power of an accessed macro in every
cycle, as in the specification's grid derivation, so the disabled figure is
not used. The top adds the slice's own worst drop at the pins of each slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Full load (%)
     - 1.25 times full load (%)
   * - ``fd_slice``
     - VDD
     - 0.40
     - 0.50
   * - ``fd_slice``
     - VSS
     - 0.26
     - 0.33
   * - ``fd_top``, own cells
     - VDD
     - 1.09
     - 1.36
   * - ``fd_top``, own cells
     - VSS
     - 1.17
     - 1.46
   * - both levels, at the slices' pins
     - VDD
     - 1.10
     - 1.37
   * - both levels, at the slices' pins
     - VSS
     - 0.92
     - 1.15

Sign-off's drop check, run on both levels with ``--only power,ir`` and the
present configurations, reads the same grids at TT against 0.7 V, with each
SRAM at its Liberty power over the workload window. The slice's run reads
0.405% on VDD (2.83 mV) against the slice's limit of 0.4%, at the same leaf
clock buffer as the estimate's 0.396%, although its SRAMs draw 39.8 mW
against the estimate's 16.8 mW. The slice's miss therefore comes from the
cells around that buffer and not from the SRAMs' power. Over the whole run,
with the specification's power added to Liberty's, it had read 0.337%.

The top's run reads 2.60% on VDD and 2.64% on VSS against its limit of
2.0%, at the pins of slices 3 and 2, with 309.3 mW through its grid (each
slice at the 61.51 mW of the slice's recorded run, against 50.31 mW in the
slice's run over the window, and the spine's register files at about 6.6 mW
each). The estimate puts 136.5 mW through the same grid and reads 0.70% and
0.66% at the slices' pins. With the specification's SRAM power, sign-off's
top would carry about 149 mW (top cells 30.3, spine SRAMs 9.4, four slices
at 10.5 mW of cells and 16.8 mW of SRAMs), and its drop, scaled with the
current, would be about 1.3%. The top misses its limit because of the
SRAMs' Liberty power. The scaling is an estimate and was not run.

Limits of the analysis
----------------------

These figures are estimates. The cell power rests on an assumed activity or
on the activity of placed netlists, the macros on their typical-only views,
and the databases are placed, without clock tree, hold buffers or routing. The top's database carries the new grid
over an older placement, not a run of the flow. Every slice of the top draws
slice 0's power map. The slice's own drop is taken with its pins as ideal
sources and added to the top's worst drop at any slice pin, which can overstate
the sum, since the two worst points need not meet. PDNSim snaps each source to
the M9 nodes inside the pad, which lie where M8 crosses. Electromigration and
dynamic drop were not checked.
