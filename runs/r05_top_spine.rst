Top spine height
================

The top's global route overflowed by 51,732 after the clock tree and by 22,980
at placement (run record Top back end, first pass). Moving the chunk queues'
SRAMs 48 um east only moved the overflow with them, so the SRAMs were not the
whole cause.

Cause
-----

A count of the placed top's signal nets whose pins span a vertical cut line
(bounding boxes, ``build/fd_top/place.odb``, spine of 44.01 um):

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - 15
     - 45
     - 100
     - 130
     - 160
     - 200
     - 240
   * - Nets across
     - 1,074
     - 1,573
     - 1,167
     - 1,549
     - 866
     - 510
     - 98

Only M2, M4 and M6 run east-west in the spine, because the slices obstruct M1
to M6 over their rows. At 44 um and the route's 25% adjustment, M4 and M6
offer about 800 tracks across the spine, and M2 is mostly taken by the cells'
own wiring. The western half of the spine was short of tracks before any SRAM
stood in it, and a 28 um SRAM there closed M2 to M4 over most of its height.
East of the last spine pin of slices 1 and 3 (x 231 um) fewer than 400 nets
cross.

Fix
---

The spine is now 267 rows (72.09 um) high, the north slices stand at y =
195.21 um and the die is 264.06 by 318.33 um. The chunk queues stand east of
x 231 um in two back-to-back columns, queues 1 and 3 facing west and 0 and 2
facing east, each column with one queue against either edge of the spine. The
split queue stays at the centre.

Trials
------

Development runs of the floorplan, grid and placement stages from the top's
scan database, then one global route with one overflow iteration and
``-allow_congestion`` (8 and 6 threads). WNS is the worst register endpoint at
SS with placement parasitics. The placed ``scan_out`` ports are left out: before
the stitch they are driven straight from the slices, and they read -40 to
-65 ps in every trial (the placed WNS of the trial table in run record Top
back end, first pass, is that port's).

.. list-table::
   :header-rows: 1

   * - Spine
     - Chunk queues
     - WNS (ps)
     - Wire length (um)
     - Overflow
   * - 44.01 um
     - beside the slices' chunk pins (x 22 to 44 and 150 to 172 um)
     - -7.7
     - not read
     - 22,980
   * - 44.01 um
     - 48 um further east
     - -6.7
     - 511,495
     - 11,700
   * - 72.09 um
     - beside the slices' chunk pins
     - -4.6
     - 455,852
     - 1,116 (793 on M4, 254 on M6)
   * - 72.09 um
     - east of the slices' spine pins
     - -7.8
     - 466,616
     - 89

With the taller spine and the SRAMs at the east end, the remaining overflow is
25 gcells of 1 to 5 tracks in the spine at x 50 to 63 um, which the flow's
fifty overflow iterations are left to clear. Placed utilization is 71%
(macros counted), against 78% before. The die's height to width ratio is 1.21.

Not checked here: timing after the clock tree and routing with the new
floorplan, which the full top run that follows reports.

Clock tree with the taller spine
--------------------------------

``make top`` from the new floorplan (14 threads) built the tree stage in 16
minutes. The top's own registers came out earlier than before (419.5 to
490.6 ps at SS, against 489.6 to 576.8 ps on the 44 um spine), while the
slices' registers sit their own 335.5 to 419.0 ps behind clock pins reached
at 163 to 172 ps::

  cts slow setup_wns -23.0 setup_tns -70.9 hold_wns 24.5 hold_tns 0.0
  cts fast setup_wns 161.2 setup_tns 0.0 hold_wns -3.6 hold_tns -4.2
  cts slow registers 6679 insertion_max 490.6 insertion_min 419.5 skew 71.1 mean 450.4
  cts slow hierarchy insertion_max 591.0 insertion_min 419.5 skew 171.5

The trim that delays early registers took its reference from the 99th
percentile of the top's registers and the blocks' mean registers (486.1 ps),
so it found nothing to do, and the skew across the hierarchy is 171.5 ps
against 100. The trim's reference now also counts each block's latest
register (its pin's arrival plus the block's ``insertion_max`` from its clock
report). A development run of the tree stage from the same stitched database
with that change (one thread) trimmed 2,083 leaf nets in five rounds and
ended with::

  cts: trim round 0, 99th percentile 591.0 ps, 748 nets below 506.0 ps
  cts: trim round 5, 99th percentile 591.0 ps, 0 nets below 506.0 ps
  cts slow setup_wns 0.4 setup_tns 0.0 hold_wns 13.1 hold_tns 0.0
  cts fast setup_wns 165.8 setup_tns 0.0 hold_wns -0.1 hold_tns -0.1
  cts slow registers 6679 insertion_max 529.8 insertion_min 500.5 skew 29.4 mean 514.3
  cts slow hierarchy insertion_max 591.0 insertion_min 498.7 skew 92.3

Cell area rose from 60,074 to 60,267 um2 (the trim buffers, less 421 hold
buffers). The latest register, in a slice, is 4 ps inside the 595 ps limit,
so the slices' clock pins (reached through 123 um of port wire from the
west edge to the root) are the next place to gain insertion margin.

The routing that this record's figures come from was started from the tree
before the change; the change was not routed in this pass. A trial that fed
the top's root through a chain of root buffers instead (about 16 ps a step)
was stopped unfinished, since each step took several minutes at one thread.

Routing on the taller spine
---------------------------

The route stage (``make top`` at ``5f15c86``, 14 threads) ran global routing
with no overflow on any layer (17.4% of the resources used, 520,270 um of
wire) and repaired timing on its parasitics::

  global_route slow setup_wns -57.9 setup_tns -1807.8 hold_wns 11.4 hold_tns 0.0
  global_route fast setup_wns 157.4 setup_tns 0.0 hold_wns -24.7 hold_tns -779.8
  repaired slow setup_wns -18.0 setup_tns -143.4 hold_wns 30.1 hold_tns 0.0
  repaired fast setup_wns 168.4 setup_tns 0.0 hold_wns -6.7 hold_tns -31.2

Detailed routing, violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 24,788
     - 7,701
     - 6,075
     - 402
     - 90
     - 45
     - 33
   * - Elapsed (min)
     - 27
     - 37
     - 28
     - 23
     - 15
     - 57
     - 47

Pass 5 spent 57 minutes of wall time on 65 minutes of processor time: one
worker held the pass for most of an hour while the others had ended, and
pass 6 (51 minutes of processor time in 47) waited at 60% in the same way.
Pass 7 had begun when this record was written. The router reports no place for such
a worker, and its marker file is written only at the end, so where the hard
spot lies was not found in this pass. The route stage had not ended when
this record was written, so the top has no routed database, GDS, routed
picture or sign-off run from it. The next run of the stage starts from the
tree with the hierarchy trim, and caps the router's passes
(``-droute_end_iter``) so that the database and its marker file are written
even where a worker stalls.
