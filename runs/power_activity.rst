Power and clock gating from the bench's activity
================================================

The standard-cell power of the idle and two-port runs, the clock gating and
the SRAM enables were first measured from the bench's own activity on the
gate-level netlists of both levels (``make power-check``). Every figure meets
its target. The netlists are the placed ones, so the figures are estimates
until the sign-off runs give the final netlists and parasitics.

Method
------

The bench of ``designs/fd_top.json`` runs on the top's netlist with each slice
instance bound to the slice's netlist, under Verilator, with the kit's cells
modelled from their Liberty functions. A wrapper of its own dumps a window of
1,000 cycles that starts where the bench's own measured window starts (the
idle run's once the ports are open and the APB has been quiet for 200 cycles),
and ends the run there. The dump holds the netlists' nets and the SRAM ports,
because a dump of every cell pin made the model too large to compile in under
an hour. Each net is then declared again for every cell pin on it, and
OpenSTA reads the activity by pin at the slow corner, with the parasitics
that the placement estimates for each level and each slice's SPEF read under
its instance. Standard-cell power is the total less the macros' Liberty power.

Results
-------

``make power-check`` on the placed slice and top (the slice's database after
the grid change, the top's of commit ``ab8e931``) gave::

  gated_flops_top 6689 of 6967, 96.01% pass
  gated_flops_u_slice0 5937 of 5940, 99.95% pass
  gated_flops_all 30437 of 30727, 99.06% pass
  sram_enables_idle 106 enables of 53 SRAMs, 0 high or unknown pass
  annotated_pins_workload 551149 of 555124, 99.3%
  cell_power_pct_idle 3.21 limit 15.0 pass
  cell_power_pct_two_ports 37.45 limit 45.0 pass

.. list-table::
   :header-rows: 1

   * - Run
     - Activations in the window
     - Standard-cell power (mW)
     - Share of the workload's
     - Limit
   * - ``workload``
     - 6,383 (6.38 a cycle)
     - 30.41
     - 100%
     -
   * - ``two_ports``
     - 2,000
     - 11.39
     - 37.45%
     - 45%
   * - ``idle``
     - 0
     - 0.98
     - 3.21%
     - 15%

Each slice runs three flops free: the root gate's enable register, the
register that takes the wake from the top, and the reset register. Of the
top's 278 free flops, 144 are the ingress block's pointers, counts, targets
and ``upd_ready`` registers on the trunk, and most of the rest are the
control block's and the APB block's state, status and handshake registers,
synchronizers included. All four slices read the same, since each binds the
same netlist. A run with a window of 500 cycles gave 3.22% and
36.51%.

``make power-rejects`` shows each check failing on a bad input: the idle run
replaced by the workload run (idle share and SRAM enables), both netlists
with every clock gate bypassed by a buffer (gating), and a missing activity
file.

Against sign-off's power
------------------------

Sign-off's power check reads the workload run on the final netlists at the
typical corner, with the extracted TT parasitics. Both configurations now
count it over the bench's measured window, 662.2 to 3161.2 ns, and add no
macro power to Liberty's. The own check reads the slow corner over 1,000
cycles. For the comparison the own method was run on the same final
netlists at TT with the TT parasitics, on a dump of 3,000 cycles of the
workload run from the start of the bench's window (``POWER
window_start_ns 662.7``, ``POWER window_end_ns 3161.7``). Sign-off's slice
figure comes from the slice's own run, in which the slice stands as
``u_slice0``.

.. list-table::
   :header-rows: 1

   * - Standard-cell power at TT (mW)
     - Sign-off
     - Own method
     - Own method, clocks propagated
   * - ``fd_top``, own cells
     - 30.34
     - 28.93
     - 29.66
   * - ``fd_slice`` (``u_slice0``)
     - 10.50
     - 10.43
     - 10.37

The SRAMs agree within 1% instance by instance over the same window
(sign-off reads ``fakeram7_256x32`` at 1.64 to 1.86 mW and
``fakeregfile_64x64`` at 6.42 to 6.59 mW). At SS the 3,000 cycles read
60.20 mW of cell power against 59.84 mW for the check's 1,000.

Three causes are left. The own check reads the constraints without
propagating the clocks, so OpenSTA takes an ideal slew at every pin of the
clock trees and reads the internal power of the clock buffers low.
Sign-off's session defines no clock and computes every slew. Propagating
the clocks adds 0.74 mW at the top. At SS the own method then reads
5.751, 29.634 and 60.091 mW for the idle, two-port and workload runs, or
9.57% and 49.32% of full load, against 9.38% and 49.07% with ideal clocks.

The nets between the top and the slices carry no parasitics in the
check's flat session. The top's SPEF gives ``chunk_valid[0]`` 41.5 fF,
where the session reports no wire capacitance and only the pin of the
slice's input buffer. The 905 cells of the top that drive such nets account
for 0.55 of the 0.68 mW still missing at the top. The remaining 0.13 mW was
not broken down.

The check now reads the constraints with the clocks propagated, as the flow
does once the tree is built, and runs in OpenSTA alone, where each slice's
SPEF joins the top's on all 2,337 nets through the slice ports (OpenROAD's
hierarchical network filed them under one net and looked them up under
another). ``make power-check`` on the same final netlists and activity then
reads 5.765, 29.879 and 60.625 mW for the idle, two-port and workload runs,
or 9.51% and 49.29% of full load, so the two-port share still exceeds its
45% limit.

The slice's own sign-off run loads each output with the 10 fF of its port
constraints, where the flat session sees the top's wiring. Its output
buffers take 0.11 of the 0.14 mW by which sign-off reads the slice higher.

Before the window was set, sign-off counted the whole run (3,589 ns at the
top and 3,599 ns in the slice, with bring-up and drain), read 25.09 mW of
top cells and 8.80 mW of slice cells, and added the specification's macro
power to Liberty's, which already exceeds it.

Limits
------

The netlists carry no clock tree, hold buffers or scan stitching and the
parasitics are estimated from placement, so the figures will move with the
final netlists, which ``make power-check`` takes as soon as sign-off has
written them. Glitches are not counted, since the cell models have no delay.
A flop counts as gated only when its clock pin is reached from a clock gate
through buffers alone, so a clock inverter in the tree would count as a miss.
