Scan chains
===========

Every flip-flop of both levels is a scan flip-flop (``SDFHx1_ASAP7_75t_R``)
except the synchronizers of the top. Those are the two stages of every
``fd_sync`` and of both reset synchronizers, which stay plain flip-flops and
are on no chain. Each level has eight chains of its own flip-flops. Chain ``i``
of a slice runs from ``scan_in[i]`` to ``scan_out[i]``. Chain ``i`` of the top
runs from ``scan_in[i]`` through chain ``i`` of slices 0, 1, 2 and 3, as the RTL
joins them, and then through the top's segment ``i`` to ``scan_out[i]``. The
slices' scan inputs thus keep the drivers that the RTL gives them, and the
stitched top stays equal to its synthesised netlist with ``scan_en`` low; with
the segment first, sign-off's equivalence check found the eight scan inputs of
slice 0 changed.

Shift runs at 100 MHz on ``core_clk`` with ``scan_mode`` and ``scan_en`` at 1.
The test clock mux gives the APB domain ``core_clk`` when ``scan_mode`` is 1,
so both domains of the top shift on one clock and a chain may hold flip-flops
of both without a lockup latch. An ``SDFHx1`` has only the inverted output
``QN``, so every stage inverts. A bit leaves a chain of odd length inverted.

Chain lengths
-------------

The figures are from ``make scan-stitch`` on the placed databases of both
levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flip-flops
     - Chains 0 to 3
     - Chains 4 to 7
   * - ``fd_slice``
     - 5,940
     - 743
     - 742
   * - ``fd_top``, own segment
     - 6,939
     - 867
     - 867 (chain 4), 868 (chains 5 to 7)
   * - ``fd_top``, whole chain with four slices
     - 30,699
     - 3,839
     - 3,835 (chain 4), 3,836 (chains 5 to 7)

A slice gives its remainder to the lowest chains and the top gives its own to
the highest, so the whole chains differ by four at most. One load or unload of
the longest chain takes 3,839 cycles, or 38.4 us at 100 MHz.

Stitching
---------

``flow/scan_stitch.tcl`` is a flow stage between placement and clock tree
synthesis. It reads ``place.odb`` of its level and writes ``stitch.odb`` and
the chain list ``scan_chains.txt``. Each line of the list holds the chain
index and then the scan cells in shift order, from ``scan_in``. At the top the
line starts with the four slice hops, named by the slice's ``scan_in`` pin
(``u_slice0/scan_in[3]``), and then gives the top's segment.

The stage makes these changes, in this order:

#. The test enable of every leaf clock gate is connected to ``scan_en``.
   Synthesis ties these enables low, which would stop the clock of their
   flip-flops in shift. Each gate takes the nearest branch of the buffered
   ``scan_en`` net of the flip-flops. In capture the leaf gates follow their
   functional enables. Root and unit gates keep their test enable on
   ``scan_mode``.
#. The flip-flops of the level are cut into eight bands of equal count across
   the longer spread of their positions. Each band goes to the chain whose
   start (a slice's ``scan_in`` pin; at the top, slice 3's ``scan_out`` pin)
   lies in the same order along that axis.
#. Each band is split in two halves across its width. The chain runs out along
   one half and back along the other, in strips across the half, and starts at
   the end nearer its ``scan_in`` pin. Both ends of a chain therefore lie near
   that end of its band.
#. The APB flip-flops of a chain come first, so that a chain changes clock tree
   once at most.
#. No chain or top segment ends on a flip-flop whose data comes from the other
   clock domain or from an asynchronous reset input, or on a handshake
   register of ``fd_cdc_sink`` or ``fd_cdc_source``. The crossing check would
   otherwise see the scan output or the slice pin as a second load of the
   crossing. Such a flip-flop is moved ahead of the last one that may end the
   chain.
#. The chain is connected from its start through ``SI`` and ``QN`` of its
   flip-flops. The tie cells on a slice's ``scan_out`` are removed. At the top
   the segment starts on the net of ``u_slice3/scan_out[i]`` and the port
   ``scan_out[i]`` moves to the segment's end.
#. Each chain leaves through a ``BUFx2_ASAP7_75t_R`` beside its last flip-flop
   (``scan_end_buffer_i``), so that the wire to the scan output loads no
   functional path. Detailed placement then legalizes these cells.

Before the database is written, the stage checks the result and stops on the
first fault. It requires that:

- every scan flip-flop is on exactly one chain,
- every ``SI`` is on the ``QN`` net of the cell before it,
- each chain reaches its ``scan_out``, at the top through the four slices
  and then the segment (buffers are allowed on the way),
- the lengths of a level differ by one at most,
- no chain ends on a crossing flip-flop,
- every clock gate's test enable comes from ``scan_en`` or ``scan_mode``.

The top can be loaded after stitching only with slice views written from a
stitched slice, because the top's ``scan_out`` has no timing arc through a
slice whose ``scan_out`` is tied.

Shift test
----------

``tests/scan/scan_shift.py`` simulates the gate-level netlist of a level in
Icarus Verilog with the platform's Verilog cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``) and the project's macro
models. The top's netlist is simulated with its four ``fd_slice`` instances
bound to the slice's netlist. Cells of the LVT
and SLVT flavours are simulated with the RVT model of the same cell. The kit's
flip-flop models switch in the same time step as their clock, so a flip-flop
behind a deeper branch of clock gates and buffers would take its neighbour's
new value in a zero-delay simulation. Every scan flip-flop is therefore
simulated through a stand-in (``tests/scan/scan_flops.sv``) that adds 50 ps from
clock to output to the kit's model.

The bench holds ``scan_mode`` at 1 and the functional inputs at 0. It applies
both resets for eight cycles with ``scan_en`` at 0, releases them, and then
shifts with ``scan_en`` at 1. Chain ``i`` is fed a single 1 at bit ``i`` among
zeros up to bit 11, then 32 bits of the pattern 0011 in a phase of its own, and
then zeros. From cycle ``L`` on, where ``L`` is the chain's length from the chain lists,
``scan_out[i]`` must show that sequence bit for bit, inverted when ``L`` is odd,
for 52 cycles. An unknown value is a miss. A chain that is one stage too long
or too short, broken, shorted to another chain or stuck fails. The test passes
only if no bit of any chain is missed. The test also fails when a chain list or
netlist is missing, when the number of scan cells in the netlists differs from
the chain lists, or when the simulator stops early or runs over its time limit.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make scan-stitch``
     - The stitch stage on ``place.odb`` of both levels into ``build/scan``,
       with a netlist of each stitched database, ahead of the back end.
   * - ``make scan-check``
     - The shift test of the slice, then of the top.
   * - ``make scan-rejects``
     - The two bad inputs below, which must both be rejected.

The netlists default to ``final.v`` of each level and the chain lists to
``scan_chains.txt`` in each level's build folder. ``SCAN_SLICE_NETLIST``,
``SCAN_TOP_NETLIST``, ``SCAN_SLICE_CHAINS`` and ``SCAN_TOP_CHAINS`` select
others, such as the stitched netlists in ``build/scan``. The cut chain is made
from the stitched slice database, ``stitch.odb`` in the slice's build folder
unless ``SCAN_SLICE_DB`` names another.

Bad inputs
----------

``tests/cases/scan_broken_link.tcl`` cuts chain 3 of a stitched slice in the
middle, where the flip-flop takes its own output again as before stitching.
The shift test must fail on wrong bits of chain 3.
``tests/cases/scan_closed_gate.tcl`` puts the test enable of one leaf clock
gate of the placed slice on its functional enable. The stitch stage must stop
on that gate.

Results
-------

The runs below are ``make scan-stitch``, ``make scan-check`` with the stitched
netlists in ``build/scan`` and ``make scan-rejects``, on the placed databases
of both levels, at one thread each.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - stitch, ``fd_slice``
     - 140 leaf gates opened, 8 chains of 742 to 743, 8,571 um between cells
     - about 20 s
   * - stitch, ``fd_top``
     - 134 leaf gates opened, 8 segments of 867 to 868, 12,049 um between cells,
       117 crossing flip-flops kept from the ends, one clock-tree change (chain 7)
     - about 35 s
   * - shift, ``fd_slice``
     - PASS, 795 cycles, 416 bits checked, none wrong
     - 12 s compile, 62 s shift
   * - shift, ``fd_top``
     - PASS, 3,891 cycles, 416 bits checked, none wrong
     - 38 s compile, 1,785 s shift
   * - bad input, cut chain
     - rejected, 52 wrong bits on chain 3 and none on the others
     - 8 s compile, 59 s shift
   * - bad input, closed gate
     - rejected, the stage stopped on the gate
     - 20 s

Stitching costs setup slack on functional paths at placement, because every
``QN`` now also drives the ``SI`` wire of the next cell of its chain. With
ideal clocks and placement parasitics at SS, and the top read with a slice
view written from the stitched slice, the figures are:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - TNS before (ps)
     - TNS after (ps)
   * - ``fd_slice``
     - -7.3
     - -15.7
     - -17
     - -252
   * - ``fd_top``
     - -4.1
     - -27.1
     - -21
     - -1,943

The worst top path starts at ``u_split.u_cutter.remaining[1]_reg``, whose
``QN`` load rose from 2.1 fF to 4.5 fF. The stage repairs no timing, so the
repair after clock tree synthesis must recover these paths. The ``SI`` paths
themselves have 127 ps or more of slack in mode ``func``.

Open items
----------

- The APB flip-flops hang on their own tree below the test clock mux, which is
  balanced in mode ``func`` only, where the flow takes no hold between the two
  domains. The tree builder used to balance the mux's ``core_clk`` input as a
  sink, to the registers' full insertion, so that in ``shift`` and
  ``capture`` the APB tree came on top of it (869 ps at SS against the core's
  508 ps in a development run of the tree stage; hold down to -366 ps in the
  routed top's sign-off run). The tree stage now holds that input off the tree
  builder and feeds it afterwards, through a few buffers, from the core tree
  net whose arrival puts the APB registers at the core registers' mean
  (``feed_test_clock_inputs`` in ``flow/cts.tcl``). Hold where a chain
  changes tree is still repaired in ``func`` only and judged by sign-off in
  ``shift``.
- At the top the bands are columns of the spine and the channels, and every
  segment starts and ends at the same end of its column. The figures of the
  table above are from the earlier order, with the segment ahead of the
  slices; with the segment after them, the stitch of the placed top gives
  867 to 868 flip-flops a segment and 11,599 um between cells (development
  run of the stitch stage), and the heads of the segments lie near slice 3's
  scan pins.
- The shift test is a zero-delay simulation. It proves the order and the
  connection of every chain, not shift timing, which sign-off checks in mode
  ``shift``.
- Capture is not simulated.
- The test has run on the slice's routed ``final.v`` (PASS, 8 chains of 742
  to 743) and on the stitched placed top with that slice netlist, in the
  order slices first and segment last (PASS, 3,891 cycles, chains of 3,835 to
  3,839). It must run again on the top's ``final.v`` once the back end writes
  it.
