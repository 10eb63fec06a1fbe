Saurimo-FD specification
========================

Saurimo-FD is the frontier distributor of one cluster of 16 processing engines
in a graph-analytics accelerator. It takes 64-bit activations from eight update
units, drops every vertex that has already been visited, and hands the survivors
to the engines. A vertex of low degree goes whole to the engine that owns it. A
vertex of high degree is cut into chunks of edges, which are dealt round-robin
over all 16 engines. The design is implemented in ASAP7 at 1.2 GHz as a top
level ``fd_top`` that holds a spine and four copies of one hardened partition,
``fd_slice``.

What is seen at the ports and registers is specified in the interface manual
(Saurimo-FD interface). This specification describes how the design produces
that behaviour, and derives its sizes, budgets and margins.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 46 24

   * - Level
     - Instances
     - Units
     - Macros
   * - ``fd_top``
     - 1
     - Ingress buffers (8), crossbar, splitter, chunk cutter, chunk queues (4),
       register block (APB domain), clock and reset control, BIST controller
     - 1 split queue, 4 chunk queues
   * - ``fd_slice``
     - ``u_slice0`` to ``u_slice3``
     - Input register, lane FIFOs (2), banks (8), survivor router, return
       FIFO, chunk FIFO, chunk dealer, engine queues (4), slice control, BIST
       controller
     - 8 bitmap banks, 4 engine queues

The design holds 53 macros. The planned size is 24,000 cells for each slice and
26,000 for the top, about 122,000 in all, counted as the logic cells of the
synthesized netlist without buffers and ties. The top's figure was first set
at 16,000. The four-entry ingress buffers that the sustained rate needs add
about 2,050 flip-flops to it, so it was raised to 26,000 at RTL freeze. The
per-bank request queue depth ``BANK_QUEUE_DEPTH`` in the RTL package sets the
slice size. It was set to 5 after the first synthesis to bring the slice
nearest its planned size. Each bank's request queue takes one push a cycle,
since the two lanes never request one bank in the same cycle, and the slice
synthesizes to about 20,800 cells.

Macros, clock gates, clock muxes and synchronizers are instantiated only through
their wrappers (``fd_ram_256x32``, ``fd_regfile_64x64``, ``fd_regfile_128x64``,
``fd_clock_gate``, ``fd_clock_mux``, ``fd_sync``, ``fd_reset_sync``).

Data formats
------------

An activation carries a vertex ID, a saturated degree and an epoch tag. The
vertex ID must be below 2\ :sup:`18`, and its low bits select the owning slice,
the bank, the bit and the word of the visited bitmap. Engine queue ``q`` of
slice ``s`` drives engine ``4s + q`` and takes survivors from banks ``q`` and
``q + 4`` only. A word to an engine is either the activation unchanged (kind 0)
or a chunk (kind 1). A chunk carries its vertex, its edge count and the offset
of its first edge, so an engine does not need the chunk length setting. The bit
tables are in Saurimo-FD interface, section Data formats.

Pipeline and latency
--------------------

The uncontended path from the update port to the engine queue write takes 8
cycles, which is the specification's limit.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Cycle
     - Stage
     - Place
   * - 0
     - Transfer at the update port into the ingress buffer, or a range error
       dropped and counted
     - Top, west end of the spine
   * - 1
     - Owner decode, round-robin grant of up to two per slice
     - Top, west end of the spine
   * - 2
     - Spine crossing to the crossbar output register of the owning slice
     - Top, spine beside the slice
   * - 3
     - Boundary crossing into the slice's input register
     - Slice, spine edge
   * - 4
     - Lane FIFO entry, or its bypass
     - Slice, lane FIFOs
   * - 5
     - Bank queue write or bypass, bank read issued
     - Slice, bank
   * - 6
     - Read data, merge with sets in flight, repeat decision
     - Slice, bank
   * - 7
     - Low-degree survivor written to its engine queue
     - Slice, engine edge

The lanes keep the order of arrival of each bank across the two lanes, which
takes about 280 ps of logic. A crossbar port leaves the slice only half the
period, so both lanes enter an input register at the slice boundary and that
logic starts from the register in the next cycle.

Each bank issues a read and, for a survivor, the write of the merged word two
cycles later on its single port. Writes take the port ahead of reads. A read
whose word has a set in flight merges that set in the cycle after its access,
so no set is lost and a second activation of the same vertex becomes a repeat.
The address matches are computed in the issue cycle and registered, which leaves
only the OR of the masks, the bit test and the word select behind the access.
With the bank's 218 ps access and the 10% derate of the typical-only model, the
read data arrive about 240 ps into cycle 6, which leaves about 520 ps for the
merge and the decision (estimate). Two activations of one vertex that reach a
slice in one cycle on its two lanes are ordered lane 0 first.

Each bank has a two-entry survivor buffer ahead of the engine queue arbiter and
the return FIFO. A bank issues a read only when that buffer has room for the
read and for every read still in flight, so the bitmap write always lands two
cycles after its read, and a survivor that loses arbitration or meets a full
queue waits in the buffer. The write port of engine queue ``q`` is arbitrated
round-robin between banks ``q`` and ``q + 4`` and the chunk dealer.

High-degree survivors of all eight banks leave the slice through one return
FIFO. The splitter writes one vertex per cycle into the split queue. The chunk
cutter reads the next vertex ahead and cuts up to four chunks per cycle, one
into each chunk queue, and chunk queue ``k`` feeds slice ``k``. Each slice deals
its chunks round-robin to its four engine queues. All chunks of a vertex use the
chunk length in force when its first chunk is cut.

Throughput
----------

Peak input is 8 activations per cycle. With all ports busy and owners uniform,
the sustained rate must be at least 6.0 activations per cycle for a bank queue
depth of 3 to 6, and at least 5.5 at a depth of 2.

With a single head per ingress port and two grants per slice, head-of-line
blocking limits the crossbar to about 5.9 activations per cycle in the cycle
model (see the models manual), which is below the requirement. Each update port
therefore has a four-entry ingress buffer, and the entry behind the head is
offered too when it belongs to another slice than the head. In each slice the
heads are granted first, and second entries take the lanes that the heads leave
free, so a port can send its head and its second entry in one cycle to two
slices. When the second entry leaves alone, the entry behind it becomes the
second entry and is offered in the next cycle. Two activations of one vertex
have the same owner, so taking the second entry never reorders them. A range
error takes no place in the buffer.

Chunking also limits the rate. If a share ``h`` of the survivors is split into
``c`` chunks on average, the cutter caps the rate at ``4 / (h c)``. The workload
is fixed so that ``6 h c`` is at most 3, which keeps the cutter at most three
quarters busy at the required rate. The workload run of the testbench uses the
following mix.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Active ports
     - All 8, ``upd_valid`` held high throughout the measured window
   * - Vertex IDs
     - Uniform below 2\ :sup:`18`, so owners are uniform over the four slices
   * - ``THRESHOLD``
     - 48
   * - ``CHUNK_LEN``
     - 24
   * - Degree, one new vertex in eight (``h`` = 0.125)
     - Uniform from 48 to 96, so ``c`` is 2 to 4
   * - Degree, other vertices
     - Uniform from 0 to 47
   * - Repeats
     - One activation in ten repeats one of the last 64 new vertices
   * - Mean chunks per split vertex ``c``
     - 170 / 49 = 3.47
   * - ``6 h c``
     - 2.60
   * - Cutter cap ``4 / (h c)``
     - 9.2 activations per cycle, above the peak of 8

Repeats only lower the share of split vertices among accepted activations, so
the figures above, computed as if all activations survive, are upper bounds.

Flow control
------------

Update ports use valid and ready, with ``upd_ready`` driven from a register.
Every signal between ``fd_top`` and ``fd_slice`` leaves a register on one side
and enters a register on the other, and flow control across that boundary is by
credits. Each credit loop holds at least as many credits as its round trip has
cycles, so that it can carry one word in every cycle. The lane FIFOs, the chunk
FIFO and the splitter's return FIFOs hold ``LANE_CREDITS``, ``CHUNK_CREDITS``
and ``SPLIT_CREDITS`` (6 each) entries, as many as their loops have credits, so
none of them can overflow. The steps of each loop are given below, with step 0
the cycle in which the sender spends the credit.

.. list-table::
   :header-rows: 1
   :widths: 7 31 31 31

   * - Step
     - Lane loop (top to slice)
     - Chunk loop (top to slice)
     - Split loop (slice to top)
   * - 0
     - Stage-1 grant takes a lane credit (pipeline cycle 1)
     - Read of chunk queue ``k`` issued, credit taken
     - Head of the return FIFO loaded into the split output register, credit
       taken
   * - 1
     - Spine crossing into the crossbar output register
     - Read data into the chunk output register
     - ``split_valid`` crosses the boundary into the top's input register
   * - 2
     - Boundary crossing into the slice's input register
     - Boundary crossing into the chunk FIFO
     - Spine crossing into the splitter's return FIFO
   * - 3
     - Input register into the lane FIFO
     - Chunk written into an engine queue, entry freed, ``chunk_credit``
       registered
     - Vertex written into the split queue, entry freed, ``split_credit``
       registered
   * - 4
     - Activation leaves for its bank queue, entry freed, ``xbar_credit``
       registered
     - Credit crosses the boundary into the top
     - Credit crosses the boundary into the slice
   * - 5
     - Credit crosses the boundary into the top
     - Credit spent again, counter incremented beside the chunk queue
     - Credit spent again, counter incremented in the slice
   * - 6
     - Credit spent again, counter incremented at the west end of the spine
     -
     -

A sender spends a returning credit in the cycle in which it arrives, ahead of
its counter. The lane loop therefore takes 6 cycles, one more than the chunk
and split loops because of the slice's input register, and has no spare credit.
The chunk and split loops take 5 cycles and keep one spare credit each.

A lane sender that spends one credit per cycle from cycle 0 has the following
credits at the start of cycles 0 to 7, counting its counter and the credit that
returns in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Credits, cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 6 (package value)
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 1
     - 1
   * - 5
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
     - 1
     - 1

With 6 credits the credit spent in cycle ``n`` returns in cycle ``n + 6``, in
time for the next word, so the loop never stalls. With 5 the sender has none in
cycle 5 and again every six cycles after that (11, 17 and so on), so the loop
carries at most five words in six cycles. A receiver that frees an entry later
than its step in the table delays the credit but needs no deeper FIFO.

Engine ports are credit ports. Each engine port has a credit counter that is
loaded from ``CREDIT_INIT`` at the end of the reset sweep, as described in
Saurimo-FD interface, section Flow control.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 10 10 28

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
     - Access
   * - Bitmap bank
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 32
     - Slice
     - Single port, read and a write two cycles later
   * - Engine queue
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - 16
     - Slice
     - Write from survivors and chunks, read to the engine port
   * - Chunk queue
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - 4
     - Top
     - Write from the cutter, read to slice ``k``
   * - Split queue
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - Top
     - Write from the return FIFOs, read by the cutter

The PDK gives the macros a typical Liberty view only. They are timed with a 10%
derate, and figures that rest on them are estimates. ``fakeregfile`` has
no GDS and is a black box at DRC and LVS. The ``fakeregfile`` models shipped
with the PDK have the wrong ports, so the project keeps its own models in
``macros/``, which also let the testbench inject a stuck bit. Chip enables, read
enables and write enables are low in every cycle in which a macro is not
accessed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 833 ps (1.2 GHz)
     - 10 ns, the only shift clock
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``
     - Replaced by ``core_clk`` through the test clock mux

Mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0, and mode ``shift``
holds ``scan_mode`` at 1 and times ``scan_en`` as an input. In scan mode the APB clock mux selects ``core_clk``, the reset
synchronizers are bypassed and the root and unit clock gates are forced open
through their test enable. The leaf clock gates open on ``scan_en``, so every
flip-flop is clocked while the chains shift. Setup uncertainty is 25 ps and
hold uncertainty 10 ps. Setup is signed off at SS (0.63 V, 100 C), and hold at
SS and FF.

Scan capture (``scan_mode`` 1, ``scan_en`` 0) is signed off as a third mode,
``capture``. In capture the APB registers and the core registers share
``core_clk``, so the paths between them become timed paths with hold
requirements at SS and FF.

Configuration and commands
--------------------------

Configuration and commands (bitmap clear, BIST start) cross from the APB domain
to the core under a four-phase request and acknowledge handshake, with the data
held while the request is high. Status and counters return as a snapshot under
the same kind of handshake. A reset of either side returns its half of each
handshake to idle, and a command that is pending at a reset is dropped, not run.
A toggle handshake is not used, because a reset of one side alone would turn a
toggle into a phantom command.

A clear or a BIST start is taken only after the reset sweep has ended. The core
closes the update ports, waits until no activation is between ingress and the
engine queues, and then runs the command. A clear sweeps every bank in 256
cycles and opens the ports again. BIST leaves the bitmap banks cleared and the
queues empty.

The boundary of a clear is the end of the APB write of ``CLEAR``. That write
holds ``apb_pready`` low until the core has taken the command and closed the
update ports, so an activation accepted before the end of the write is judged
against the old bitmap, and none is accepted between the end of the write and
the end of the sweep.

Resets
------

Each domain has its own reset, ``core_rst_n`` and ``apb_presetn``, asserted
asynchronously and released through a two-stage synchronizer. All other
flip-flops use the synchronized reset synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. The synchronized core reset reaches each
slice through one register stage. No port accepts a transfer while the logic
behind it is in reset. The outcome at the ports is given in Saurimo-FD
interface, section Resets.

A core reset alone loses all traffic in the core and leaves the APB registers as
they are. The register block sees the core's reset through a synchronizer,
returns its half of each handshake to idle, drops a pending command and sends
the configuration again. After the release the bitmap is cleared by a sweep of
256 cycles, during which ``upd_ready`` stays low. The engines share
``core_rst_n`` and leave reset with empty buffers and no credit owed, and each
engine credit counter is loaded at the end of the sweep from the resent
configuration. A counter loaded earlier would take the reset value of the
core's copy instead of ``CREDIT_INIT``.

An APB reset alone returns the registers to their reset values. The core adopts
them through the same configuration transfer while traffic continues. A command
that the core has already taken runs to its end. ``CREDIT_INIT`` takes effect at
the next core reset only.

Either reset must be held for at least four APB cycles (40 ns, 48 core cycles).
The length is set by the case in which the other domain must see the reset
before it ends. For a core reset the APB domain must return its request to idle
before the core leaves reset, or the core would take the stale request as a new
command. The worst case, counted from the assertion, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Event
     - Clock
     - Latest time
   * - Synchronized core reset falls (asynchronous assertion)
     - None
     - 0
   * - Slice register stage passes it into the slices
     - Core
     - 0.8 ns
   * - Root enable registers load 1, gates open
     - Core
     - 1.7 ns
   * - First gated edge resets every flip-flop behind the gates
     - Core
     - 2.5 ns
   * - Second gated edge, the first at which every macro sees its enables low
     - Core
     - 3.3 ns
   * - First APB synchronizer stage samples the core's reset
     - APB
     - 10 ns
   * - Second APB synchronizer stage
     - APB
     - 20 ns
   * - APB half of each handshake idle, pending command dropped
     - APB
     - 30 ns
   * - Core request synchronizer (two stages) shows the request low
     - Core
     - 31.7 ns
   * - Minimum length, rounded up to whole APB cycles
     - APB
     - 40 ns

The two stages of the core reset synchronizer delay the release by two more core
edges, and the slices leave reset one edge after the top. An APB reset alone
needs less. The APB registers and the APB half of each handshake are idle at the
first APB edge (10 ns), and the core's two synchronizer stages see the request
low 1.7 ns later. The same 40 ns is specified for both resets.

Clock gating and power
----------------------

Clock gating has three levels. A root gate sits at the clock root of each slice
and at the root of the spine's datapath from the stage-1 registers on. Unit
gates sit at each bank, each queue, the lane FIFOs with their input register,
the splitter and the BIST controllers. Leaf gates come from the register
enables in synthesis. The ingress buffers and the ``upd_ready`` registers are
not behind the spine's root gate. They sit on the trunk under leaf gates
enabled by ``upd_valid`` and their own state, because the first transfer after
idle must be captured at the edge that ends cycle 0. Only the synchronizers and
the root gates' enable registers run free.

The slice's input register sits behind the root and lane gates. Both open on
``xbar_wake``, registered in the slice, which the top raises one cycle ahead of
every lane transfer, so they are open at the edge that ends the transfer cycle.
The data bits of the input register load only with ``xbar_valid``.

Each root gate's enable register is loaded one cycle ahead from every event that
will reach its level.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Events that open it
   * - Spine
     - Any raw ``upd_valid``. Any ingress buffer not empty. Any stage-1 or
       crossbar output register valid. Any slice busy (``stat_busy``, which
       covers a survivor in its return FIFO ahead of ``split_valid``). Any
       return FIFO of the splitter not empty, the split queue or the chunk
       cutter busy, any chunk queue not empty. Any credit of a lane, chunk or
       split loop not home. A pending command, configuration or snapshot
       transfer. Reset.
   * - Slice ``s``
     - ``xbar_wake`` (a stage-1 grant for slice ``s``, a read of chunk queue
       ``s``, or a command or configuration transfer about to be sent). Its own
       busy flags. Any engine credit not home (counter below its initial value).
       Any split credit not home. Reset.

A credit that is not home counts as busy, so no credit return meets a stopped
clock. The synchronized reset is ORed into every root and unit gate enable, the
enable registers reset to 1, and the gates stay open until the reset sweep ends.
Synchronous reset has priority over every register enable that synthesis turns
into a leaf gate. ``POWER_CTRL`` can keep the root gates open or hold all gates
open.

The enable registers are clocked from branches balanced with the other
registers and are placed beside their gates. A gate near the clock root sees its
edge much earlier than the enable register, so the path from the register to
the gate gets the period less that arrival difference, less the register's clock
to output, the gate's enable setup and the setup uncertainty. The event logic
therefore sits ahead of the register, and only the OR with the reset and the
power controls lies between the register and the gate.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Term (ps, SS)
     - Slice gate
     - Spine gate
   * - Period
     - 833
     - 833
   * - Clock arrival at the enable register less arrival at the gate
     - 350
     - 550
   * - Clock to output of the enable register (``SDFHx1``)
     - 95
     - 95
   * - Enable setup of the gate (``ICGx1``)
     - 65
     - 65
   * - Setup uncertainty
     - 25
     - 25
   * - Left for the path from the register to the gate
     - about 300
     - about 100

The arrival differences are budgets for clock tree synthesis. The slice's gate
sits at the slice's clock pin, which the top's tree reaches about 245 ps after
the clock port, and the spine's gate sits about 45 ps after it, with the
registers at about 595 ps. The cell figures are the PDK's SS RVT Liberty values
at mid-table slew and load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Power and gating target
     - Limit
   * - Standard-cell power in the idle run, against full load
     - At most 15%
   * - Standard-cell power with two of eight ports active, against full load
     - At most 45%
   * - Flip-flops behind a clock gate, leaf gates included
     - At least 95%
   * - SRAMs enabled in the idle run
     - None, in any cycle
   * - SLVT cells
     - At most 32% of instances

Full load is the testbench's workload run, with all ports busy and chunking
active.

Floorplan and clocking
----------------------

The top is near square. Slices 0 and 1 stand in the north half, west and east.
Slices 2 and 3 stand in the south half, mirrored about the x axis, so that each
slice has its spine edge against the spine and its engine edge against the die
edge. The spine is a horizontal band between the two rows. It holds the ingress
at its west end, the crossbar output registers of each slice beside that slice,
the splitter and the split queue in the middle, each chunk queue beside its
slice, and the register block at its east end.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Size (um)
     - Note
   * - Die
     - 264 x 256
     - 1.03 to 1
   * - Slice, four placed
     - 116 x 96
     - 1.21 to 1
   * - Spine
     - 264 x 44
     - Height set by the split queue (33.6)
   * - Channel between west and east slices
     - 12 wide
     - Plain channel
   * - Strips between slices and die edge
     - 10 wide
     - Port buffers

The width is two slices, the channel and two strips (116 + 12 + 116 + 10 + 10
= 264). The height is two slices, the spine and two strips (96 + 44 + 96 + 10 +
10 = 256).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Pins
   * - West
     - ``upd_valid``, ``upd_data``, ``upd_ready``
     - 528
   * - West, around the spine
     - ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 20
   * - North
     - ``eng_*`` of engines 0 to 7
     - 528
   * - South
     - ``eng_*`` of engines 8 to 15
     - 528
   * - East
     - APB
     - 83
   * - Slice, spine edge
     - Crossbar lanes and wake (133), chunks (66), split return (66),
       ``cfg_*`` (33), ``stat_*`` (23), clock and reset (2), scan (18)
     - 341
   * - Slice, engine edge
     - ``eng_*`` of its four engines
     - 264

Each slice is laid out in four columns, one for each engine queue ``q``. Banks
``q`` and ``q + 4`` stand back to back against the spine edge, with their pins
facing the logic channels, and engine queue ``q`` stands against the engine
edge above them. The lane FIFOs, the survivor router and the return FIFO lie
between the bank row and the engine queue row. Crossbar, chunk and split return
pins sit on the spine edge, engine pins on the engine edge above their columns,
and the clock pin at the middle of the spine edge.

The slice is sized so that the standard cells after scan replacement fill 53%
of the core outside the macros and their halos.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Area (um2)
   * - Standard cells, 24,000 at about 0.14 after scan replacement
     - 3,360
   * - Macros, 8 x 351.1 (256x32) and 4 x 234.1 (64x64)
     - 3,745
   * - Halos, about
     - 800
   * - Cell area at 53% utilization, 3,360 / 0.53
     - 6,340
   * - Core, 3,745 + 800 + 6,340
     - 10,885, about 11,000
   * - Outline, 116 x 96
     - 11,136

This is the planned estimate. The first synthesis corrects it, and the column
layout loses more of the core to the macros than the halo estimate allows, so
the slice as built is 123.984 by 100.98 um, wider than high so that the top
comes out near square. The top is 279.828 by 294.57 um, because its spine
must be 72 um high for the crossbar's east-west wires. The
derivation from the synthesized netlist is in the floorplan manual (Saurimo-FD
floorplan, sections Slice size and Top).

Hold buffers on about 650 macro
inputs and scan hold repair add about 4,700 cells to each slice on the routed
netlist (about 3,600 to the top). At about 0.065 um2 each they add about
300 um2, which raises the slice's utilization to about 58%. The floorplan
absorbs that growth, and hanging the macros' clock pins on the register tree
after clock tree synthesis reduces it. The spine's utilization is low, because
its height is set by its routing and not by its 26,000 cells.

The top's clock tree is driven from ``core_clk`` on the west edge at the height
of the spine. It reaches the spine's root gate and the clock pin of each slice,
and the top's own registers are delayed to match the slices' registers.

Timing budgets
--------------

Budgets count from the mean clock arrival at the port registers, which must lie
within 5% of the period (41.7 ps) of that mean.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside
     - Top
     - Slice
   * - Update, in and out
     - 330 ps
     - 503 ps
     - None
   * - Engine, in and out
     - 420 ps
     - 60 ps (strip)
     - 353 ps
   * - APB
     - 5 ns
     - 5 ns
     - None
   * - Other slice ports
     - None
     - 416.5 ps
     - 416.5 ps

At the slice boundary each side gets half the period, except on the engine
ports. Those run between the slice's engine registers and the top's ports
without another register in the top, so the slice gets 833 ps less 480 ps (353
ps) and the top's strip the remaining 60 ps. In mode ``shift`` each port of
either level has 3 ns outside. Insertion delay across the hierarchy must be at
most 595 ps and skew over all registers of both levels at most 100 ps, both at
SS.

Power grid and IR drop
----------------------

A VDD and VSS bump array at 50 um pitch covers the whole outline, with the two
rails alternating in a checkerboard, so the nearest bump of the same rail is
71 um away. Each bump is given to sign-off as source points on the M9 straps
under its pad, and M8 and M9 are widened over the slices' macro rows. The top's
grid is on M7, M8 and M9 and joins each slice on its M6 straps. Each slice's
grid runs from the M1 rails through M2, M5 and M6, with M6 as its pin layer.
Signal routing stops at M6 in the slices and at M7 in the top.

The drop must be at most 3% per rail at 1.25 times full-load power. Static drop
scales with current, so the limit at the workload's power is 2.4%, divided
between the levels because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - At the workload's power
     - At 1.25 times full load
   * - Top
     - 1.9%
     - 2.375%
   * - Slice
     - 0.5%
     - 0.625%
   * - Sum
     - 2.4%
     - 3.0%

The share may be moved once between the levels after the first grid run, with
the sum kept at 2.4%. For IR the macros draw the following in place of their
Liberty power.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Macro
     - Power
   * - ``fakeram7_256x32``, accessed
     - 1.2 mW
   * - ``fakeregfile_64x64``, accessed
     - 1.8 mW
   * - ``fakeregfile_128x64``, accessed
     - 2.2 mW
   * - Any macro, disabled
     - 0.05 mW

With all 53 macros accessed this is 76.6 mW, or 1.13 W/mm2 over the die.

Scan and memory test
--------------------

Each slice has 8 balanced chains, and the top has 8 balanced chains of its own
flip-flops. At the top, chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of
slices 0, 1, 2 and 3 and then the top's segment ``i`` to ``scan_out[i]``.
Scan replacement and stitching are done by the project's scripts on the
placed database, stitched by location. Shift runs at 100 MHz.

Each BIST controller runs March C- on each of its macros, started from the
register block, and reports pass or fail for each macro. The macros of one
controller are tested in parallel, so the length of a run is set by the
256-word banks, at 2,560 operations each. BIST must pass on the final netlist
and must report a fail when the testbench's macro model injects a stuck bit. The
macro numbering is given in Saurimo-FD interface, section Register map.

Verification
------------

The specification and a cycle-level reference model come before the RTL. The
self-checking testbench is written from the specification, independently of the
RTL, and checks each engine word and each drop against the model. Its runs
are listed below and described in the testbench manual.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Purpose
   * - ``workload``
     - Sustained rate with the mix above, activity for full-load power
   * - ``idle``
     - Idle power, gating and SRAM enables
   * - ``two_ports``
     - Power with two of eight ports active
   * - ``latency``
     - Uncontended latency
   * - ``isolated``
     - Single activations after gaps longer than the gates' closing delay,
       with a chunk tail and late engine credits
   * - ``hazards``
     - Same-word and same-vertex cases, configuration extremes
   * - ``backpressure``
     - Engine back-pressure
   * - ``clear``
     - Clear in mid-traffic
   * - ``apb``
     - APB access and configuration changes at their limits
   * - ``resets``
     - Each reset alone and both, at the minimum length
   * - ``bist``
     - Memory BIST
   * - ``bist_fault``
     - Memory BIST with a stuck bit injected

The workload run prints ``FIGURE sustained_rate`` and ``FIGURE
bank_queue_depth``, and the latency run prints ``FIGURE
update_to_queue_cycles``.

Exactly-once survival rests on the bank pipeline's read and later write, so two
small Murphi models are checked before the bank RTL is written. One covers the
messages between top and slice (lanes, credits, clear and reset). The other
covers one bank's pipeline cycle by cycle, with its queue, read, merge and write
slots and the survivor buffer's issue stall, and no other stall or bypass. Both
run under ``make model``, outside CI, and are described in the models manual.
