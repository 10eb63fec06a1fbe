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

Not yet run
-----------

The slice's full rebuild on this floorplan is in its route stage, and the top
has not been rebuilt. Setup at SS at the top's global route with the routed
slice's views, the clock tree across the hierarchy and sign-off at both
levels are still to be read.
