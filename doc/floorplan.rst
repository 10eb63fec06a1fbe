Floorplan
=========

The design is placed as one top level, ``fd_top``, that holds four copies of the
hardened partition ``fd_slice``. Each slice is laid out in four columns, one
for each engine queue, and the top places the slices in two rows on either side
of a horizontal spine. Macros and pins are placed by the rules in
``flow/fd_slice_macros.tcl`` and ``flow/fd_top_macros.tcl``, which find every
object by its master and instance index.

Slice
-----

The slice's spine edge is its south edge and its engine edge is its north
edge. Column ``q`` holds banks ``q`` and ``q + 4`` back to back on the spine
edge, bank ``q`` in orientation R0 and bank ``q + 4`` in MY, so that the pins of
both face the logic channels on either side of the pair. Engine queue ``q``
stands on the engine edge above the pair. The band between the bank row and the
engine queue row holds the lane FIFOs, the survivor router and the return
FIFO.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south, west half
     - ``chunk_*``, lane 0 of ``xbar_*``
   * - south, middle
     - ``core_clk`` at the centre, then ``xbar_wake`` and lane 1 of ``xbar_*``
       in the 22 um east of it
   * - south, east part
     - ``cfg_*``, ``stat_*``, ``scan_*``, ``core_rst_n``, ``split_*``, ending
       13 um short of the core's east edge
   * - north, column ``q``
     - ``eng_valid[q]``, ``eng_credit[q]``, ``eng_data[64q+63:64q]``

Signal pins are on M5 and the supply pins are the M6 straps. Signal routing
stops at M6.

Slice size
~~~~~~~~~~

The core is sized so that the standard cells after scan replacement fill 53% of
the rows that remain outside the macros and their 2 um halos, and it is wider
than high so that the top comes out near square around its 72 um spine. The
figures below are from the synthesis of the slice RTL at ``BANK_QUEUE_DEPTH`` 5
with the bank request queue's single push port (``make slice-synth``) and the
floorplan step that follows it (``build/fd_slice/floorplan_report.txt``), at
the commit that carries this table.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after synthesis (logic, flops, clock gates, ties)
     - 20,805 (14,749 logic with clock gates, 6,042 flops, 2 ties, 12 macros)
   * - standard-cell area after scan replacement
     - 3,632.1 um2
   * - macro area (8 banks, 4 engine queues)
     - 3,745.3 um2
   * - row area at 53%
     - 3,632.1 / 0.53 = 6,853 um2
   * - core area
     - 12,038.6 um2

The core's height is 366 rows (98.82 um), so that with a 1.08 um margin on each
side the die is 100.98 um high, and its width is the 2,296 sites (123.984 um
die) that give 53.0% of the rows at that height. The die is 123.984 by
100.98 um (12,520 um2), an aspect ratio of 1.23. The floorplan step reports
6,854.0 um2 of rows and a fill of 53.0%. Each of the four columns is 30.5 um
wide. Removing the bank request queue's second push port took about 4,100
cells out of the slice (run record Near-square top), which is why it is now
smaller than the 24,000 cells planned for it.

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Position
   * - die
     - 279.828 by 294.57 um (82,429 um2), 1.05 to 1
   * - slice 0, slice 1 (R0)
     - lower left at (10.08, 183.33) and (145.824, 183.33)
   * - slice 2, slice 3 (MX)
     - lower left at (10.08, 10.26) and (145.824, 10.26)
   * - channel between west and east slices
     - 11.76 um
   * - strips to the die edge
     - 10 um on every side
   * - spine
     - 111.24 to 183.33 um (72.09 um, 267 rows)
   * - split queue (R0)
     - lower left at (135.702, 130.464), centred in the spine
   * - chunk queues 1 and 3 (R0, pins west)
     - lower left at (249.318, 153.312) and (249.318, 113.28)
   * - chunk queues 0 and 2 (MY, pins east)
     - lower left at (259.632, 153.312) and (259.632, 113.28)

Every macro pin is an M4 square centred 12 nm above a multiple of 48 nm, as
the M4 tracks are, so the macros stand on a 48 nm grid in y, and the slices'
origins lie on a 48 nm grid in x so that their M5 pins fall on the top's
tracks. Off that grid the detailed router finds no way into the pins.

The split queue stands at the centre of the spine. The chunk queues stand
east of the last spine pin of slices 1 and 3, where few nets cross the spine,
in two back-to-back columns: queues 1 and 3 face west into the spine, queues 0
and 2 face east into the register block's corner. Each column holds a northern
and a southern queue against the spine's edges. The ingress, the crossbar
output registers, the splitter and the register block are placed by the placer
from their pins: update ports on the west edge within 100 um of the spine, APB
ports on the east edge at the spine, and engine ports on the north and south
edges above and below the columns of their slices. The top's signals route up
to M7.

The spine's height is set by its horizontal routing, not by its macros. About
1,500 nets cross its western half (the ingress words on their way to every
slice's crossbar output register), and only M2, M4 and M6 run east-west there,
since the slices obstruct M1 to M6. At 44 um, with the chunk queues beside
their slices' chunk pins, a trial global route overflowed by 22,980 at
placement, most of it where a 28 um SRAM closed M2 to M4 over most of the
spine's height. At 72.09 um with the chunk queues at the east end it overflowed
by 89 (run record Top spine height). With slices of 116.1 by 112.86 um the
die was 1.21 times as high as it was wide. The slices are now wider than high,
so the die is near square: 1.05 to 1. The chunk words of slices 0 and 2 cross
about 190 um of the spine from a register that the placer puts between queue
and slice.

Power grid
----------

Each slice carries its own grid up to M6, and its M6 straps are its supply
pins. The top adds M7, M8 and M9 over the whole die and lands M7 on the slices'
M6 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - slice
     - M1, M2
     - cell rails, 0.018 um
   * - slice
     - M5
     - 0.12 um at 2.7 um pitch, across the banks onto their M4 supply pins
   * - slice
     - M5
     - five 0.12 um pairs at 1.344 um pitch over each engine queue, onto its
       M4 supply pins, with one pair over the macro's middle
   * - slice
     - M5
     - a 0.12 um pair at each row end beside an engine queue that has no
       strap of either net within 1.35 um
   * - slice
     - M6
     - 0.288 um at 5.4 um pitch, the block's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the slice's core grid, in the spine and channels
   * - top
     - M7
     - 0.544 um at 5.4 um pitch, joined to each slice's M6 pins
   * - top
     - M8
     - 1.8 um at 5.6 um pitch
   * - top
     - M9
     - 1.5 um at 5.0 um pitch, set by the bump columns

M5 runs at half the M6 pitch in both levels. At 5.4 um, the rows in the
channels beside the banks were fed from a single strap, and the slice's worst
drop was three times that of the rest of the block.

In sign-off the drop analysis feeds each engine queue's M4 pins at the pin's
middle. Under the core's straps alone the queues dropped 0.75% on VDD and
0.71% on VSS, almost all of it in the 0.096 um pins, the two-cut vias onto
them and the 0.12 um straps, so each queue gets five pairs of its own at half
the core's pitch, one over its middle, all within the pins' length. Rows
beside the queues end at the halo, and a clock buffer at a row end 2.4 um past
the last strap dropped 0.48%, so such a row end gets a pair of its own.

The queue straps were first 0.216 um wide, which took bar vias of 16 cuts
onto each pin. pdngen draws those vias with 0.216 by 0.096 um M4 pads. In the
slice's own run the queues' pins are drawn under them, but inside the slice
at the top the queues are empty cells, and the deck read every such pad as an
M4.W.3 error (312 in the windows that the top's run drew, 888 in each slice's
GDS when the rule is run on all of it). At 0.12 um the vias are the core's
two-cut kind, whose M4 pads meet the rule.

The bumps stand at a 50 um pitch in a checkerboard of VDD and VSS centred on
the die, six columns by six rows, with 18 of each net. The grid stage fits as
many as the die holds with the pads inside it, floor((side - 16 um) / 50 um) + 1
along each side, and fails where an edge lies more than half a pitch beyond
the outer bumps. Ten M9 pairs
fit in one bump pitch, and each bump column lies midway between a VDD and a VSS
strap. Three straps of each net therefore lie under every 16 um pad, 1.25, 3.75
and 6.25 um from its centre line, and each bump feeds only the straps of its
own net. M8 and M9 keep the 1 um spacing that the kit requires between wide
straps, and M8 stays below the kit's maximum width of 2 um. Each net fills 30%
of M9 and 32% of M8. The platform gives M8 and M9 no resistance, so the flow
sets the extraction rules' 8.4e-3 and 8.9e-3 kOhm per um at the minimum width,
which is 0.34 and 0.36 Ohm per square. Across the mesh, each net then has about
1.2 Ohm per square on M9 and 1.05 Ohm per square on M8.

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between
M8 and M9 a cut pitch of 0.114 um, because the default via arrays break the cut
spacing rules of the kit. The pdn step writes the bumps to
``build/fd_top/bumps.txt``, and seven points 2 um apart along each strap of the
bump's own net under each pad to ``build/fd_top/power_sources.toml``, as
sign-off's feed points.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times full-load power, with the
slice's own drop and the top's drop at the slice's pins added. At full load it
is shared as 0.4% for the slice and 2.0% for the top. ``make ir-check`` runs
PDNSim on both levels at the slow corner's supply of 0.63 V and scales the
drop by 1.25. Every macro draws the specification's power for an accessed
macro, and the standard cells draw their power from the workload run's
activity on the same netlist, or from an estimate where that run is not made.
The slice is fed along its M6 pins. The top is fed over the area of every bump
pad, and each slice in it draws its current through one tile for each 5.4 um
piece of its M6 straps, with the power that the slice's own run found under
that piece. A single node for the whole slice would short its straps
through the analysis and hide the drop across it.
