Chunk words and the slice rebuild
=================================

Flat timing of the previous recorded runs (slice ``e8f10c9``, top
``17b7023``) missed setup at SS by 54.2 ps on
``u_slice2/u_chunk.u_fifo.boundary_data[29]_reg/D`` and by 40.3 ps on
slice 0's ``boundary_data[37]``, while the top's own run, which times the
slices through their Liberty models, had met them. This pass finds the cause
on those databases, fixes it in the top's constraints, and rebuilds the slice
on the near-square outline to its final database and views.

Chunk words into slices 0 and 2
-------------------------------

The four chunk queues stand at the spine's east end. The chunk words of
slices 0 and 2 run about 214 um from the queues' output registers to the
slices' chunk pins, the worst of them almost wholly on M2. Flat timing of
the worst path at SS, read with ``tests/signoff/flat_timing.tcl`` on the
recorded netlists and parasitics::

    542.7  g_chunk[2].u_chunk_queue.chunk_data[29]_reg/CLK
    686.5  place8551/Y (BUFx3_ASAP7_75t_L), 50.5 fF
    949.6  u_slice2/hold13721/A, slew 800.4
   1266.0  u_slice2/u_chunk.u_fifo.boundary_data[29]_reg/D
   1211.9  data required time
    -54.2  slack

The top's own timing reads the same arrival and slew at the slice pin
(949.5 ps, 800.1 ps), but the slice model's setup arc is a single value,
-108.5 ps, taken at zero input slew and without the 5% OCV, and the model's
pins carry no slew limit, so neither the top's setup nor its slew report saw
the miss (+98.2 ps there). The 152.4 ps between the two views split as
follows.

.. list-table::
   :header-rows: 1

   * - Cause
     - ps
   * - slew at the slice pin, 800 ps against the model's zero
     - -123.2
   * - OCV inside the slice, data path late and capture clock early
     - -31.8
   * - clock pin load and the stitching of the two SPEF files
     - +2.4

With the slew at the slice pin set to 15 ps, flat slack became +69.4 ps on
slice 2 and +84.3 ps on slice 0; the chunk words of slices 1 and 3, about
45 um long, had +168 ps. In the slice's own run the same input meets with
94.3 ps to spare at its budget of half a period from the registers' mean
arrival, so the top met its half of the period in time and lost the path to
slew.

The top's constraints now hold every pin to the cells' 320 ps
(``set_max_transition 320 [current_design]``), which gives the slices' model
pins a limit, so that the flow's design repair buffers these nets like any
other (40% under the limit at the route stage). The 31.8 ps of OCV that the
model leaves out is not covered by a margin; at a slew near the repair's
target the path keeps an estimated +27 ps even if the wire's delay stayed
as it was.

Queues beside their slices
--------------------------

Moving the chunk queues of slices 0 and 2 west, beside their slices' chunk
pins, would shorten those nets to about 45 um. A trial placed each queue in
the spine just east of its slice's crossbar and chunk pins, on the views of
the placed slice, and globally routed it with the route stage's settings
(same netlist and views as the near-square trial of the previous pass).

.. list-table::
   :header-rows: 1

   * - Queues
     - Overflow
     - Nets across the spine at x = 20, 45, 70, 100 um
     - Setup at SS, placed
     - Setup at SS, global route, before repair
   * - at the east end
     - 0
     - 978, 1,452, 1,307, 752
     - -3.7 ps
     - -32.8 ps (TNS -2,938.5)
   * - beside each slice
     - 0
     - 1,279, 1,335, 1,090, 891
     - -6.4 ps
     - -51.2 ps (TNS -3,521.1)

The queues of slices 0 and 2 walled the ingress in between x = 15 and
82 um, and the worst paths moved into the ingress and the crossbar's
arbitration (``u_xbar.head_dropped[6]_reg``, the ingress ports'
``head_target`` registers). The queues stay at the east end, and the long
chunk words are buffered instead.

Slice rebuild
-------------

The slice was built again from its tree stage (14 threads; the tree stage's
mirroring does not repeat, see the run record Near-square top), its global
route, repairs and detailed routing at ``8710024`` (11 threads), with the
global route and its repairs now a stage of their own so that detailed
routing can be run again from its database, and its ECO, final stage and
views at ``f22c416`` (12 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - tree
     - +5.3
     - +12.5
     - registers 365.6 to 418.3 ps at SS (52.6 ps), no port skew buffer
   * - global route, before repair
     - -115.1
     - -4.3
     - worst on ``input_data[29]_reg``
   * - after the repairs and legalization
     - +1.8
     - -32.2
     - estimate of the incremental global route
   * - same database, fresh global route
     - not read
     - -8.9
     - four input port registers, ``input_data[28]_reg`` first
   * - detailed routing
     -
     -
     - 12,179, 2,098, 1,710, 113, 15, 9, 1, 0 markers, 2 h 2 min at 11
       threads
   * - extracted, after the ECO stage's swaps
     - +9.6
     - -26.1
     - 11 setup swaps and 1 hold swap; 3 hold endpoints left

The three hold misses are input port registers of crossbar lane 0
(``input_data[29]``, ``[37]`` and ``[28]``), whose clock arrives about 35 ps
after the registers' mean at FF, so the input's budget of zero from the mean
leaves them short. Their paths already run through an input buffer and a
hold buffer at RVT, so no flavour swap can slow them. The ECO stage's buffer
round was turned on by default for this, with each chain aimed at the route
stage's hold margin (15 ps in the slice): it put 5, 5 and 4 buffers before
the three registers, and its detailed routing then read 801, 789 and 789
markers in its first three passes (28, 17 and 15 minutes at 12 threads) and
stopped with DRT-1231 on two scan input pins of nets that no buffer had
touched (``g_bank[2].u_bank.u_queue.slots[77]_reg/SI`` and
``g_bank[7]``'s ``slots[210]``), as it had on the top. Its first pass goes
over every tile, as long as the route stage's own first pass, so each try
costs about as much as routing the slice again. The round is off by default
again, and the three misses stand in the slice's sign-off (pending list).
Two ways remain: destroy the wires of the nets whose pins lose their access
point and route again, or bring the port registers' clock within a tighter
late window at the tree stage, so that the route stage's repair holds.

Slice timing views
------------------

The hand-off's model check (``make views``, Integration notes) compares each
timing view with its level's own timing on the layout. Run on the databases
of the previous recorded runs, the slice's views written by
``write_timing_model`` alone, which the top had been built and signed off
with, failed at SS:

.. list-table::
   :header-rows: 1

   * - Arc
     - View minus layout
     - Cause
   * - setup (``xbar_wake`` first)
     - -35.4 ps
     - the checks are written without the SDC's derates
   * - hold
     - -31.0 ps
     - the same
   * - clock-to-output
     - +37.3 ps
     - written from arrivals left over from the derated timing
   * - the earliest clock-to-output, for hold at the top
     - +69.6 ps
     - one arc a pin, from the latest path

The hand-off's script measures the checks with the derates, times the
arrivals afresh without them before the writer reads them, and writes an
early view beside each view; its views read within 0.005 ps of the layout at
every corner of both levels. The flow's slice views for the top now come from
the same script. The top's flow and sign-off read one view a corner, so the
early views serve flat timing and the chip, not yet the top's own hold.
Read with the corrected views, the old top's function mode gave setup
-11.1 ps at SS into ``u_slice0/scan_in[1]``, which the flow leaves to shift
mode and sign-off times in function mode, and hold -8.6 ps at FF from
``u_slice2/split_data[51]``.

Slice sign-off
--------------

``signoff run signoff/fd_slice.toml -j 10 --record`` on that database reads
SIGNOFF OPEN: 27 checks pass and ``slack`` is open on the three hold misses
alone, which stand in the pending list. The port skew row of the previous
slice was removed, since nothing fails under it now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous slice (``e8f10c9``)
     - This slice (``f22c416``)
   * - die, um
     - 116.1 x 112.86 (1.03 to 1)
     - 123.984 x 100.98 (1.23 to 1)
   * - setup at SS
     - +5.4 ps
     - +9.6 ps
   * - hold at FF
     - +8.9 ps
     - -25.4 ps, 3 endpoints
   * - port skew at SS
     - 63.4 ps (41.65 allowed)
     - 32.9 ps
   * - clock slew at TT
     - 38.4 ps
     - 48.8 ps (60 allowed)
   * - power over the workload's window, TT
     - 61.51 mW (whole run, SRAM power added)
     - 49.62 mW (window, Liberty's SRAM power alone)
   * - static drop, VDD and VSS
     - 0.34% and 0.27%
     - 0.365% and 0.350% (0.4% allowed)

The drc, lvs, routing, electrical, equivalence, gate-level, coverage and
mutant checks pass. The top was not rebuilt in this pass: its placement and
scan stitching ran on the new slice views at ``f22c416``, and its tree
stage, which took 72 minutes at 14 threads in the previous build, did not
fit before the end of the session.

Top tree on the new slice views
-------------------------------

The top's tree stage was started at ``217bdb6`` (12 threads) on the placed
and stitched top and the rebuilt slice's views. Its report after the tree is
built, before the setup and hold repairs, reads at SS::

    tree slow registers 6814 insertion_max 528.2 insertion_min 488.7 skew 39.5 mean 501.4
    tree slow hierarchy insertion_max 573.7 insertion_min 488.7 skew 85.0
    tree fast hierarchy insertion_max 366.0 insertion_min 321.0 skew 45.0

The hierarchy line adds the slice's own register arrivals (its final report,
350.3 to 410.5 ps at SS) at each slice's clock pin; the SRAMs' clock pins are
not in it, and the own check of ``make signoff`` counts them too. Against the
previous build's 455.9 to 579.7 ps (123.9 ps of skew, 600.5 ps of insertion
at slice 0's SRAM clock pins, own check on the final netlists), the clock port
buffer, the slices' trunk at their pins' centre and the slice's narrower
span bring the registers' skew to 85.0 ps and insertion to 573.7 ps, within
the 100 ps and 595 ps, on a tree not yet repaired or routed. Setup before the repairs read
-169.8 ps at SS (-187 ps in the previous build). The stage was cut off by the
end of the session, so its repairs and everything after it are to come.
