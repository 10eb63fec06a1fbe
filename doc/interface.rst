Saurimo-FD interface
====================

This manual gives what is seen at the ports and registers of ``fd_top`` and of
its hardened partition ``fd_slice``. It is the reference for verification: every
outcome that the testbench checks is stated here, and where two requests can meet
on one address or resource the outcome is given, or the order is stated to be free.

Top-level ports
---------------

All ports other than the APB ports belong to ``core_clk``. Inputs are sampled and
outputs change at the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 833 ps in mode ``func`` and 10 ns in mode ``shift``.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer.
   * - ``upd_valid``
     - in
     - 8
     - Port ``p`` offers an activation.
   * - ``upd_data``
     - in
     - 512
     - Activation of port ``p`` in bits ``64p+63:64p``.
   * - ``upd_ready``
     - out
     - 8
     - Port ``p`` accepts. A transfer takes place in a cycle with both
       ``upd_valid[p]`` and ``upd_ready[p]`` high. Driven from a register.
   * - ``eng_valid``
     - out
     - 16
     - Engine ``e`` receives a word. Engines 0 to 7 sit on the north edge,
       8 to 15 on the south edge.
   * - ``eng_data``
     - out
     - 1024
     - Word for engine ``e`` in bits ``64e+63:64e``.
   * - ``eng_credit``
     - in
     - 16
     - Engine ``e`` returns one credit in each cycle in which this bit is high.
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``core_clk``.
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the cycle in which ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase. Some accesses insert wait states (see the
       register map).
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Selects ``core_clk`` for the APB domain, bypasses the reset
       synchronizers and forces every root and unit clock gate open. Held at 0
       in mode ``func``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens every leaf clock gate. Held at 0 in
       mode ``func``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains. Chain ``i`` runs through chain ``i`` of slices 0 to 3
       and then the top's segment ``i``.

Data formats
------------

An activation is one 64-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Vertex ID. Must be below 2\ :sup:`18`.
   * - 55:32
     - Degree, saturated at 0xFFFFFF.
   * - 63:56
     - Epoch tag.

The vertex ID selects the resources.

.. list-table::
   :header-rows: 1

   * - Vertex bits
     - Use
   * - 1:0
     - Owning slice ``s``.
   * - 4:2
     - Bank ``b`` within the slice. Bits 3:2 also give the engine queue ``q``.
   * - 9:5
     - Bit within the 32-bit bitmap word.
   * - 17:10
     - Word within the bank.

A word to an engine has its kind in bit 31. A whole vertex (kind 0) is the
activation unchanged. A chunk (kind 1) is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - Vertex ID.
   * - 29:18
     - Edge count, 1 to 4095.
   * - 30
     - Set on the last chunk of a vertex whose degree is saturated.
   * - 31
     - 1 (chunk).
   * - 55:32
     - Offset of the first edge of the chunk.
   * - 63:56
     - Epoch tag.

Normal operation
----------------

Each activation accepted at an update port is treated as follows.

1. If any of vertex bits 31:18 is set, the activation is dropped and counted
   as a range error.
2. Otherwise it is sent to slice ``s`` (vertex bits 1:0), where bank ``b``
   tests and sets the vertex's bit in the visited bitmap. If the bit was set,
   the activation is a repeat, is dropped and is counted.
3. A survivor whose degree is 0, or below ``THRESHOLD``, goes whole to engine
   ``4s + q``.
4. Any other survivor is split. Its edges 0 to ``degree - 1`` are cut in
   order into chunks of ``CHUNK_LEN`` edges, the last one shorter where the
   degree is not a multiple of ``CHUNK_LEN``. Every chunk of a vertex uses the
   ``CHUNK_LEN`` in force when its first chunk is cut. The last chunk of a
   vertex of degree 0xFFFFFF has bit 30 set.

Chunks are dealt in the order in which they are cut. The ``n``-th chunk cut
since the last core reset goes to slice ``n mod 4``, and the ``m``-th chunk
that slice ``s`` receives goes to its engine queue ``m mod 4``, so to engine
``4s + (m mod 4)``. Split vertices are cut one after another, in the order in
which they enter the split queue. That order, across slices, is set by
arbitration and is free. Within one slice, the survivors of one bank enter the
split queue in the order of that bank's decisions, and the order between banks
is free. The deal continues across a clear and a BIST, and restarts at slice 0
only at a core reset.

Exactly once
~~~~~~~~~~~~

Between two bitmap clears (a core reset counts as a clear), every vertex that is
accepted at least once, in range, survives exactly once. Activations of one
vertex that are accepted at one port are judged in the order of acceptance, so
the first of them survives unless an activation of the same vertex from another
port survives first. Across ports the order is free, and exactly one of the
activations survives. Two activations of one vertex that reach a slice in the
same cycle on its two lanes are ordered lane 0 first.

Order at an engine
~~~~~~~~~~~~~~~~~~

Each engine queue is written by bank ``q``, bank ``q + 4`` and the chunk dealer,
under round-robin arbitration, so the order of words at an engine is free
between those three sources. Words from one bank reach the engine in the order
of that bank's decisions, and chunks of one slice reach each engine queue in the
order in which they were dealt. Activations that one port sends to one bank are
decided in the order of acceptance.

Latency
~~~~~~~

Uncontended, an activation that is transferred at an update port in cycle 0 is
written into its engine queue in cycle 7, which counts as 8 cycles from the
transfer to the queue write and meets the limit of 8. A word written into an
engine queue in cycle ``t`` appears at its engine port in cycle ``t + 3`` when
the queue was empty and a credit is available, so the uncontended word leaves
in cycle 10.
The testbench therefore reports the transfer-to-write latency as the cycle
distance from the transfer to the engine word less 2.

Flow control
~~~~~~~~~~~~

``upd_ready[p]`` is high when the ingress buffer of port ``p`` can take one more
activation and the ports are open. It is low during a core reset, during the
bitmap sweep that follows it, from the moment a clear or BIST command is taken
by the core until that command has finished, and while the core waits for its
first configuration after a reset.

Each engine port has a credit counter. It is loaded from ``CREDIT_INIT`` once the
reset sweep has ended and the configuration has been received again, is
decremented for each word sent, and is incremented for each
cycle in which ``eng_credit`` is high. No word is sent while the counter is 0.
The engine may return a credit in the same cycle as a word is sent; the counter
then stays as it is. An engine must never return more credits than it holds
words; the count of words that an engine holds never exceeds ``CREDIT_INIT``.
``CREDIT_INIT`` takes effect at the next core reset only, and the engines must
leave that reset with empty buffers and no credit owed.

Register map
------------

All registers are 32 bits. Bits not listed read 0 and ignore writes. An access
to an address that is not listed, or a write to a read-only register, completes
with ``apb_pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46440100
     - Design identifier.
   * - 0x004
     - ``THRESHOLD``
     - RW
     - 0x000040
     - Bits 23:0. A survivor of degree at least 1 and at least this value is
       split.
   * - 0x008
     - ``CHUNK_LEN``
     - RW
     - 0x010
     - Bits 11:0, edges per chunk. A write with bits 11:0 at 0 completes with
       ``apb_pslverr`` and keeps the old value.
   * - 0x00C
     - ``CREDIT_INIT``
     - RW
     - 0x8
     - Bits 3:0, engine credits after a core reset. A write with bits 3:0 at 0
       completes with ``apb_pslverr`` and keeps the old value.
   * - 0x010
     - ``POWER_CTRL``
     - RW
     - 0x1
     - Bit 0 ``ROOT_GATE_EN``: root clock gates may close. Bit 1 ``CLOCK_ON``:
       every root and unit clock gate is held open.
   * - 0x014
     - ``CLEAR``
     - RW
     - 0x0
     - Write 1 to bit 0 to clear the visited bitmap. Reads give bit 0 high
       while a clear is pending or running.
   * - 0x018
     - ``BIST_CTRL``
     - RW
     - 0x0
     - Write 1 to bit 0 to start memory BIST. Reads give bit 0 ``BUSY``,
       bit 1 ``DONE`` (results are valid), bit 2 ``FAIL`` (some macro failed).
   * - 0x01C
     - ``STATUS``
     - RO
     - (snapshot)
     - Bit 0 ``READY``: the update ports are open. Bit 1 ``CLEAR_BUSY``: a
       clear taken by the core is running (the sweep after a core reset shows
       only as ``READY`` 0).
       Bit 2 ``BIST_BUSY``. Bit 3 ``CFG_PENDING``: the core does not yet hold
       the configuration written last.
   * - 0x020
     - ``BIST_FAIL_LO``
     - RO
     - (snapshot)
     - Fail flags of macros 31 to 0.
   * - 0x024
     - ``BIST_FAIL_HI``
     - RO
     - (snapshot)
     - Bits 20:0, fail flags of macros 52 to 32.
   * - 0x040
     - ``ACCEPTED``
     - RO
     - (snapshot)
     - Transfers at the update ports, range errors included.
   * - 0x044
     - ``SURVIVORS``
     - RO
     - (snapshot)
     - Survivors, whole and split.
   * - 0x048
     - ``REPEATS``
     - RO
     - (snapshot)
     - Activations dropped as repeats.
   * - 0x04C
     - ``CHUNKS``
     - RO
     - (snapshot)
     - Chunks cut.
   * - 0x050
     - ``RANGE_ERRORS``
     - RO
     - (snapshot)
     - Activations dropped at ingress for vertex bits 31:18.

The counters are 32 bits wide, wrap, and return to 0 at a core reset. Survivors
and repeats are counted when the bank decides, chunks when they are cut, and
transfers and range errors at the update ports. An event reaches its counter at
most four core cycles after it happens. Macro
``12s + b`` is bank ``b`` of slice ``s``, macro ``12s + 8 + q`` is engine queue
``q`` of slice ``s``, macros 48 to 51 are the chunk queues 0 to 3, and macro 52
is the split queue.

Wait states
~~~~~~~~~~~

Reads of ``ID`` and of the read-write registers, and writes of configuration,
complete in the first access cycle, during a core reset too. ``CLEAR`` and
``BIST_CTRL`` read back the state of the command as the APB domain sees it, so
after an APB reset alone they show a command that the core is still running,
and in the first APB cycles of a core reset they show either the state before
it or 0. ``BIST_FAIL_LO`` and
``BIST_FAIL_HI`` read 0 until a BIST has ended, and ``BIST_CTRL.FAIL`` is 0
while ``DONE`` is 0.

A read of ``STATUS``, ``BIST_FAIL_LO``, ``BIST_FAIL_HI`` or a counter asks the
core for a snapshot and holds ``apb_pready`` low until it arrives. The snapshot
is taken after the access began, so a counter read lies between its values at
the start and at the end of the access, taking into account the counting delay
given above. A read whose snapshot the core has already sent when a core reset
begins can complete in the first APB cycles of the reset, with that snapshot.
Any other read of these registers during a core reset completes after the
release, with a snapshot taken after it.

A write of 1 to ``CLEAR`` or ``BIST_CTRL`` bit 0 holds ``apb_pready`` low until
the core has taken the command and closed the update ports. No activation is
accepted at an update port between the end of that write and the end of the
command. A write of 0 completes at once and does nothing.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``THRESHOLD``, ``CHUNK_LEN``, ``CREDIT_INIT`` and ``POWER_CTRL`` live in the APB
domain and are copied to the core after every write that changes one of them,
after an APB reset and after a core reset. ``STATUS.CFG_PENDING`` is high from
the write until the core holds the new values. A new ``THRESHOLD`` applies to
every activation accepted after ``CFG_PENDING`` has been read low; activations
accepted between the write and that read may be judged with either value. The
same holds for ``CHUNK_LEN`` and the first chunk of a vertex. An activation is
judged with the ``THRESHOLD`` that the core holds when its bank decides.

Commands
~~~~~~~~

A clear or a BIST start is taken by the core only when no other command is
running and the reset sweep has ended. A write during another command, or during
the sweep, waits. On taking the command the core closes the update ports, waits
until no activation is between ingress and the engine queues, and then runs it.

* Clear sweeps every bank to zero in 256 cycles and then opens the ports.
  Activations accepted before the write ends are judged against the old bitmap,
  and those accepted after it against the cleared one.
* BIST waits also until every queue is empty (the engine queues too, so the
  engines must keep returning credits), runs March C- on all 53 macros in
  parallel, records a pass or a fail for each, leaves every bitmap bank cleared
  and every queue empty, and opens the ports. The test takes 2,560 cycles, the
  length of March C- on a 256-word bank (ten operations a word).
  ``BIST_CTRL.DONE`` stays high until the next start or core reset. An APB
  reset alone leaves ``BUSY``, ``DONE``, ``FAIL``, ``BIST_FAIL_LO`` and
  ``BIST_FAIL_HI`` as they are.

A command that is pending when either side is reset is dropped, not run. If the
core is reset while a command write waits, the write completes after the core
reset is released and the command is dropped. A command write that begins during
a core reset completes after the release and is dropped. A command write whose
command the core had already taken when a core reset begins can complete in the
first APB cycles of the reset, and the reset ends the command: its sweep
stands in for a clear, and a BIST leaves no result. A command write that is
under way when ``apb_presetn`` is asserted may still be taken by the core and then runs to
its end; ``upd_ready`` falling tells the two outcomes apart.

Resets
------

Each domain has its own reset. The minimum length of either reset is four APB
cycles (40 ns, 48 core cycles). Both are asserted asynchronously and released
through two-stage synchronizers. The core reset reaches each slice through one
more register stage.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every activation, survivor, chunk and queue word in the core is lost.
       ``upd_ready`` is low from the first core edge of the reset until the
       bitmap sweep (256 cycles) has ended and the core has received the
       configuration again. ``eng_valid`` is low from the third core edge of
       the reset until the sweep has ended; a word sent in the first three
       cycles of a reset is lost, because the engines share the reset. The counters
       return to 0 and the chunk deal restarts at slice 0. The APB registers
       keep their values; snapshot reads wait for the release. A pending
       command is dropped.
   * - ``apb_presetn`` alone
     - The read-write registers return to their reset values and the core adopts
       them through the configuration transfer. An APB access in progress is
       abandoned. Traffic continues. A command not yet taken by the core is
       dropped; one already taken runs to its end.
   * - both
     - As both of the above.

The first transfer after a reset is accepted in the first cycle in which
``upd_ready`` is high, and the first APB access after ``apb_presetn`` is released
completes normally. An access that begins within two APB cycles of the release
of ``apb_presetn`` may wait until the register block has left reset.

fd_slice ports
--------------

Every signal between ``fd_top`` and ``fd_slice`` leaves a register on one side
and enters a register on the other. The slice's clock is ``core_clk``. Credits
are returned as one-cycle pulses, one per entry freed.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous.
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Eight scan chains.
   * - ``xbar_wake``
     - in
     - 1
     - A lane, chunk or control transfer may arrive in the next cycle. The
       wake is taken from the requests, so it can be high with no transfer
       following.
   * - ``xbar_valid``
     - in
     - 2
     - Lane ``l`` carries an activation, which enters the slice's input
       register and reaches the lane FIFO in the next cycle.
   * - ``xbar_data``
     - in
     - 128
     - Activation of lane ``l`` in bits ``64l+63:64l``.
   * - ``xbar_credit``
     - out
     - 2
     - One lane FIFO entry of lane ``l`` was freed.
   * - ``chunk_valid``, ``chunk_data``
     - in
     - 1, 64
     - A chunk word for this slice.
   * - ``chunk_credit``
     - out
     - 1
     - One chunk FIFO entry was freed.
   * - ``split_valid``, ``split_data``
     - out
     - 1, 64
     - A survivor to be split, returned to the top unchanged.
   * - ``split_credit``
     - in
     - 1
     - One entry of the top's return FIFO for this slice was freed.
   * - ``eng_valid``, ``eng_data``, ``eng_credit``
     - out, out, in
     - 4, 256, 4
     - Engine queue ``q`` drives engine ``4s + q`` of the top.
   * - ``cfg_valid``
     - in
     - 1
     - Load ``cfg_threshold``, ``cfg_credit_init``, ``cfg_root_gate_en`` and
       ``cfg_clock_on``.
   * - ``cfg_threshold``
     - in
     - 24
     - Split threshold.
   * - ``cfg_credit_init``
     - in
     - 4
     - Engine credits, loaded into the counters at the end of the reset sweep.
   * - ``cfg_root_gate_en``, ``cfg_clock_on``
     - in
     - 1
     - Power controls.
   * - ``cfg_clear``
     - in
     - 1
     - One-cycle command: sweep every bank to zero.
   * - ``cfg_bist``
     - in
     - 1
     - One-cycle command: wait until the slice's chunk FIFO and engine
       queues are empty, then run March C- on its 12 macros.
   * - ``stat_busy``
     - out
     - 1
     - Some activation is in the input register, a lane FIFO, a bank or a
       survivor buffer, or some survivor is in the return FIFO.
   * - ``stat_sweep``
     - out
     - 1
     - A bitmap sweep is running, or the reset sweep or the first
       configuration after a reset is still awaited.
   * - ``stat_bist_done``
     - out
     - 1
     - BIST has ended and ``stat_bist_fail`` is valid. Cleared by
       ``cfg_bist`` and by reset.
   * - ``stat_bist_fail``
     - out
     - 12
     - Fail flags: bits 7:0 the banks, bits 11:8 the engine queues.
   * - ``stat_survivors``, ``stat_repeats``
     - out
     - 4
     - Decisions registered in the previous cycle, 0 to 8 each.
