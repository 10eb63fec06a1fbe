Near-square top
===============

The top was 264.06 by 318.33 um, 1.21 to 1, because its spine needs 72.09 um
of height and the slices were 116.1 by 112.86 um. This pass makes the slice
wider than high at the same 53% starting utilization, re-lays its pins for the
crossbar's grant path, and judges the new outline at the top's placement and
global route before the full rebuild.

Slice outline
-------------

In the same round the bank request queue lost its second push port, which
never fires (the assertion ``lanes_apart`` now guards the claim in every
bench run). Synthesis went from 18,855 to 14,749 logic cells, 20,805 in all,
and the standard-cell area after scan replacement from about 3,988 to
3,632.1 um2. At 129.978 by 100.98 um, the outline first drawn for the old
cell count, the rows would have been filled to 48.8%, so the slice keeps its
374 row heights and narrows to 2,296 sites. The floorplan step reads::

    core_um2 12038.6
    macro_um2 3745.3
    row_um2 6854.0
    cell_um2 3632.1
    fill_pct 53.0

The slice is 123.984 by 100.98 um (12,520 um2, 1.23 to 1), and the top
279.828 by 294.57 um (82,429 um2, 1.05 to 1) with the channel at 11.76 um.

Lane 1 of the crossbar used to stand 22 um east of the slice's middle, after
the control pins, and the widened slice would have moved it 21 to 28 um
farther from the west ingress, on a grant path that had +5.3 ps at SS in the
routed top. Lane 1 now starts beside the clock pin at the middle, and the
control, status, scan and split pins follow it. The east end stays 13 um
short of the core edge, so that the chunk queues still fit east of the pins.
At the slice's floorplan, slice 1's lane 1 pins stand at x = 209.8 to
216.1 um in the top, against 218.3 to 230.6 um before.

Judged at placement and global route
------------------------------------

A trial top was placed on views written from the placed slice (ideal clocks)
and globally routed with the route stage's settings, and the old top's placed
database went through the same global route. Overflow was 0 in both. The
western spine's congestion is set by the nets that cross a vertical cut near
the ingress; counted from the route guides inside the spine:

.. list-table::
   :header-rows: 1

   * - Nets across the spine at x (um)
     - 20
     - 45
     - 70
     - 100
     - 140
     - 180
     - 220
   * - old outline (placed top of ``17b7023``)
     - 1,028
     - 1,666
     - 1,300
     - 754
     - 764
     - 874
     - 940
   * - new outline (trial)
     - 978
     - 1,452
     - 1,307
     - 752
     - 727
     - 691
     - 804

The chunk pins of slices 0 and 2 now stand about 20 um farther east, so their
64-bit words no longer cross the cut at 45 um. Setup at SS on global-route
parasitics, before any repair, read -32.8 ps against -34.6 ps on the old
database, in both cases on the split queue's write data and the crossbar's
credit counters. The worst grant path into the crossbar output registers read
105.6 ps of slack (slice 1, lane 0) against 113.5 ps (slice 3, lane 1); the
old database read the routed slice's views, so the two differ by more than
the outline.

Floorplan review items
----------------------

The bump rule counted columns and rows as the integer part of side over
pitch. It now fits floor((side - 16) / 50) + 1 and fails where an edge lies
more than half a pitch beyond the outer bumps. The top's grid stage reads::

    bumps of VDD: 18, M9 straps under each pad: 3
    bumps of VSS: 18, M9 straps under each pad: 3

Run on the old outline, the stage stops::

    FLOW-ERROR: die edge in x lies 32.03 um beyond the outer bumps, more than half the 50.0 um pitch

The top's clock pin now drives the root through a buffer beside it, and the
blocks' clock trunk stands at the centre of the four slices' clock pins. Both
are in the tree stage and wait for the top's rebuild.

The 312 M4.W.3 markers of the top's last sign-off run lie on the engine
queues of the south slices, not on the banks: reading the marker coordinates
through the MX placement puts each pair on a 0.216 by 0.096 um M4 pad of a
bar via (``VIA_via4_5_216_96_2_1_250_58``) where a 0.216 um queue strap
crosses a queue's 0.096 um supply pin. The deck flags vertical M4 edges
whose length is an even multiple of 24 nm on shapes narrower than 481 nm.
In the slice's own run the queue's pins are drawn under the pads and merge
with them; at the top the queues inside the slice are empty cells. The same
rule on the whole of the old top's GDS gives 888 markers in each slice, north
and south alike, at every origin and orientation tried; the run's 173
windows fell on the south slices' queues only. The queue straps are now
0.12 um, where pdngen drops the core's two-cut vias (``VIA45_1_2_58_58``,
0.104 by 0.024 um pads), five pairs at 1.344 um pitch within the pins'
length.

Slice clock tree
----------------

The slice's tree stage had left the root gate's enable register 63.4 ps from
the port registers' mean, behind a port skew buffer, and the slice spanning
91.8 ps. Three changes went into the tree stage: the enable's terms other
than ``xbar_wake`` stay one net in the RTL, so ``xbar_wake`` takes one gate to
the register; port registers outside 75% of the port window are pulled toward
the mean (a buffer on an early clock pin, a late one moved up a buffer); and
each SRAM's clock feed is measured on its placed buffer and moved to the net
that the measured step puts nearest its branch's mean. Before that last step
the engine queues' clock pins came out 436 to 450 ps at SS, against
registers at 366 to 417 ps::

    cts: g_queue\[1\].u_queue.u_regfile.u_macro at 449.7 ps against 403.2 ps, moved to clknet_1_0__leaf_g_queue\[1\].u_queue.clk
    cts: port registers pulled toward the mean: 0 buffers on early ones, 3 clock pins moved up
    cts: 0 port skew buffers
    cts slow registers 6042 insertion_max 418.3 insertion_min 365.6 skew 52.6 mean 386.7

.. list-table::
   :header-rows: 1

   * - Slice tree at SS
     - Before (``e8f10c9``)
     - After (``c8ac681``)
   * - registers
     - 340.0 to 431.8 ps
     - 365.6 to 418.3 ps
   * - SRAM clock pins
     - up to 450 ps (engine queues, first run of this pass)
     - 374.9 to 411.2 ps
   * - span over both
     - 91.8 ps or more
     - 52.7 ps
   * - port skew buffers
     - 1
     - 0

At the top, the trial's tree stage on the placed slice's views placed the
port buffer beside the clock pin (``BUFx16f_ASAP7_75t_SL at 1.08 147.28 um``)
and trimmed the registers to a 99th percentile of 577.1 ps at SS, against
600.3 ps in the tree stage of ``17b7023``. Its hold repair then stopped::

    [ERROR RSZ-0060] Max buffer count reached.

The placed slice's views have ideal clocks, so every slice pin's hold
requirement stands about 390 ps (the slice's insertion at SS) away from the
routed slice's, and the repair ran past its 40% buffer limit. The top's tree
stage and route stage are therefore judged only on the routed slice's
views, in the top's rebuild.

Route stage repairs
-------------------

On the new slice the route stage's second setup repair removed 21 buffers,
hold buffers among them, and hold fell to -12.1 ps at SS and -14.6 ps at FF.
Without buffer removal after the hold repair, setup stayed at -37.7 ps. A
last hold repair with legalization after the setup rounds then took the
slice from +4.8 ps of setup and +3.0 ps of hold to -13.1 and -15.6 ps, so
it was not kept. With the measured SRAM feed the two setup rounds, removal
allowed, give::

    repaired slow setup_wns -106.1 setup_tns -657.1 hold_wns 33.8 hold_tns 0.0
    repaired_again slow setup_wns 4.8 setup_tns 0.0 hold_wns 33.8 hold_tns 0.0
    repaired_again fast setup_wns 177.6 setup_tns 0.0 hold_wns 3.0 hold_tns 0.0

Hold in shift and capture
-------------------------

On the routed top at FF in shift, the worst path runs from
``u_apb.u_config_source.req_reg`` to
``u_control.u_config_sink.u_req_sync.stage1_reg``: launch at 274.7 ps, capture
at 356.8 ps, 53.2 ps of data path, slack -52.0 ps. The APB domain's registers
sit 47 ps (FF) and 33 ps (SS) ahead of the core's mean. The tree stage measured
the mux input's offset with it hanging on the clock port's net, whose slow edge
made the AND gate 83.5 ps at SS against 36.8 ps behind the feed buffers, and
the RVT mux cells slow down more at SS than the SLVT tree. The worst path the
other way, core to APB, has only +22.5 ps at FF, so no skew setting passes
both directions. Hold is now repaired in shift and capture at the top's route
stage. On the top's tree database of ``17b7023``, stopped before detailed
routing:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Before
     - After
   * - hold in shift and capture at FF
     - -51.2 ps (TNS -1,673)
     - +4.9 ps
   * - hold in shift and capture at SS
     - -9.0 ps
     - +21.9 ps
   * - setup in func at SS
     - -4.3 ps
     - -4.2 ps
   * - hold in func at FF
     - -5.2 ps
     - +4.6 ps

It adds 414 hold buffers over 284 endpoints and makes function mode's
repairs about 2.15 times slower. Feeding the test clock mux with SLVT cells
and aiming it at the top control's registers would leave about -22 ps at FF
(estimate on the routed top, not built).

Flat hold
---------

The flat session read hold at -24.8 ps at FF in func against -1.8 ps for the
same endpoint in the top's run. Every cell delay and the capture clock were
equal; the difference was the port budgets' reference pin, which the flat
session took from the mean over both levels' registers (298.2 ps at FF)
where the top's run takes its own (321.3 ps). With the reference from the
top's registers the flat session reads -7.9 ps, now on
``u_slice2/u_router.split_data[36]_reg`` into the top, where the slice's
model gives the output arc about 25 ps late: one late arc for both setup and
hold (about 12 ps) and the SDC's 10 fF output load left in the model (about
14 ps). The model now leaves the load out. The flat script's bad inputs are
still rejected.

Slew
----

The ECO stage's new slew round, on the old routed top, swapped three drivers
(``_39600_`` INVx2 R to L, and one BUFx16f R to L to SL) and left 8 pins
over 320 ps, all scan enable pins of crossbar send registers on one long net
(worst 330.7 ps). The top's route stage now repairs slew to 40% under the
limit on global-route parasitics.

Two-of-eight power
------------------

The split of cell power at SS on the old final netlists puts the whole
excess over 45% at the top:

.. list-table::
   :header-rows: 1

   * - Cell power (mW)
     - idle
     - two of eight
     - workload
     - two over workload
   * - top clock tree
     - 3.41
     - 9.13
     - 15.28
     - 59.8%
   * - top registers
     - 0.32
     - 2.49
     - 4.84
     - 51.5%
   * - top logic
     - 0.38
     - 2.55
     - 6.00
     - 42.6%
   * - each slice, all kinds
     - 0.37
     - 3.70 to 3.87
     - 8.35 to 8.56
     - about 45%

The spine gate stays open in both runs, and 768 flops hang straight off it,
512 of them the crossbar's output data, which loaded every cycle. Each
ingress port's 17 control flops and the 48 BIST fail flags ran on the trunk.
These now sit behind leaf gates (design review rows G1 to G3), estimated at
1.3 to 1.9 mW at two ports, which would leave about 46 to 47%. About 4.6 mW
of clock delay cells run whenever the trunk, the spine gate or a slice root is
open, which the gating cannot reach. Not built yet.

Not yet run
-----------

The slice's rebuild on this floorplan reached detailed routing, whose
markers went 11,830, 2,031, 1,681, 122 and then down to 3, where the run was
stopped before the ECO and final stages. A second run of the slice's tree
stage at the same thread count gave a database in which two cells stand in
another orientation (``optimize_mirroring``), so make redoes the slice from
its tree stage. The top has not been rebuilt. Setup at SS at the top's global
route with the routed slice's views, the clock tree across the hierarchy and
sign-off at both levels are still to be read.
