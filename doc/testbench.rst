Testbench
=========

The testbench ``fd_tb`` drives ``fd_top`` (instance ``dut``) through its ports
alone and checks every engine word, every drop and every register read against
a reference model written from the Saurimo-FD interface manual. It runs under
Verilator with ``--timing`` and needs no DPI, no files and no access inside the
design. Besides the ports, it reads what the project's macro models count at
the pins of the 53 macros (Macro pins, below). The same bench signs off
``fd_slice`` as ``dut.u_slice0``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/fd_tb.sv``
     - Bench top: clocks, resets, the design, the register map and the twelve
       runs.
   * - ``tb/fd_tb_model.sv``
     - Package ``fd_tb_model``: reference model, configuration history,
       random numbers and the activation generator.
   * - ``tb/fd_tb_update.sv``
     - Eight update sources. Each holds ``upd_valid`` until the transfer,
       unless the run withdraws the offer, takes scripted or generated
       activations and counts its transfers.
   * - ``tb/fd_tb_engine.sv``
     - Sixteen engines. Each holds the words it received and returns one
       credit per word after a delay drawn per word, or withholds them.
   * - ``tb/fd_tb_apb.sv``
     - APB3 master with a time-out of 600 APB cycles. An access in progress
       at an APB reset is abandoned. Under ``scan_mode`` it runs on
       ``core_clk``, as the APB domain does.
   * - ``tb/fd_tb_checker.sv``
     - Port behaviour during and after a core reset.
   * - ``macros/fd_sram_fault_pkg.sv``
     - Package shared by the macro models and the bench: the stuck bit of the
       fault run, and each macro's count of clock edges and accesses.

``core_clk`` runs at the period given by ``+period_ns`` and ``apb_pclk`` at
10 ns with an offset of 3.7071067 ns, so that the two clocks never share an
edge. Every port other than the resets is driven and sampled at the rising
edge of its clock from ``always`` blocks, and the test sequence only posts
requests to them. The bench
draws its random numbers from its own generator seeded by ``+seed``, so a run
repeats exactly.

Reference model
---------------

Survival
~~~~~~~~

The model keeps one entry for each in-range vertex accepted since the last
clear. A clear ends at the completion of its ``CLEAR`` write, a BIST start at
the completion of its ``BIST_CTRL`` write, and a core reset at its third core
edge. An entry holds the first activation of its vertex from each port, since
any of them may survive. It is settled by exactly one whole word or one
series of chunks of one of those activations. A word that settles no entry
(a repeat that survived, a word accepted before a core reset, a wrong split
decision) fails the run, and so does an entry still open after the final
drain. Activations with any of vertex bits 31:18 set are counted as range
errors and owe nothing.

A whole word must equal one of the entry's activations and arrive at engine
``4s + q`` of its vertex. It is accepted only where the degree is 0 or below a
threshold that may have been in force.

Chunks
~~~~~~

Chunk ``n`` goes to slice ``n mod 4`` as its chunk ``n div 4``, and so to
engine queue ``(n div 4) mod 4`` of that slice. The ``i``-th chunk to arrive at
engine ``e`` is therefore chunk ``16 i + 4 (e mod 4) + e div 4`` since the last
core reset. The model numbers the chunks this way, rebuilds the sequence in
which they were cut and reads it in order. Each vertex must appear as one
unbroken series with offsets from 0 upward, an edge count equal to the chunk
length except on the last chunk, bit 30 on the last chunk of a saturated
degree, and the epoch tag of one of its activations. The order of split
vertices is not checked, since the interface leaves it free across slices, and
whole words may fall anywhere between chunks at an engine.

Configuration
~~~~~~~~~~~~~

Every ``THRESHOLD`` and ``CHUNK_LEN`` value is kept with the cycle at which its
write began and the cycle at which a read of ``STATUS`` with ``CFG_PENDING`` low
completed after the next write. A vertex may use any value whose span meets
the span from its acceptance to its first word at an engine. An APB reset
counts as a write of the reset values, and its first low ``CFG_PENDING`` is
trusted only 20 APB cycles after the release.

Credits and counters
~~~~~~~~~~~~~~~~~~~~

Each engine checks on every word that fewer words than the credit setting are
held. The setting is the ``CREDIT_INIT`` value at the last core reset. The
engines drop what they hold during a core reset and return no credit then.
At every quiescent point the bench reads ``ACCEPTED``, ``SURVIVORS``,
``REPEATS``, ``CHUNKS`` and ``RANGE_ERRORS`` and compares them exactly with the
model's counts since the last core reset. A range error is counted at its
transfer and owes no engine word. Where a run reads a counter while a slice
holds traffic back, every transfer more than four cycles before the start of
the read must be counted.

Ingress buffer
~~~~~~~~~~~~~~

A run can watch one update port against its four-entry buffer. An activation
leaves the buffer at least eight cycles before its word reaches an engine, so
the activations of the port whose words have reached an engine up to seven
cycles after a given cycle had left the buffer by then. The port's transfers
before that cycle less those words bound what the buffer held. Where the bound
is below four, ``upd_ready`` must be high in that cycle. The watch counts the
words of the port's activations by their epoch tag, which no other traffic of
the run uses at the time.

Resets
~~~~~~

``upd_ready`` must be low from the second core edge of a core reset and
``eng_valid`` from the third, because the slice sees the reset one register
later. Both stay low for 256 cycles after the release. For the reset from
power-up, outputs are judged from the eighth edge, since gates and registers
then start from unknown states. Transfers and engine words in a cycle that
ends under reset are dropped by the model.

A counter read that completes before the release of a core reset must return
the snapshot taken before the reset, because the core takes none during it. A
read that completes after the release may return that snapshot or the count
after the release. After a failed BIST, no ``BIST_CTRL`` read may show
``DONE`` without ``FAIL``, also while a core reset clears both.

Runs
----

Each run is one entry of ``plusargs``, and the bench adds no parameter of its
own. The run passes when its last line is ``BENCH PASS``. A run stops at the
third error, at its watchdog or at an APB time-out with ``BENCH FAIL``. A
failed assertion in the RTL stops the run at once with an error.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Stimulus and checks
     - Design review
   * - ``+test=workload +seed=1``
     - All eight ports busy with uniform owners and the workload mix below,
       prompt credits. The accepted rate over 3,000 cycles after 400 cycles
       of warm-up must be at least min(6.0, 4.5 + 0.5 ``BANK_QUEUE_DEPTH``).
     - R6, R7
   * - ``+test=idle +seed=2``
     - Reset and configuration, then 4,000 cycles without traffic. The ports
       stay open, no engine word appears, no macro is clocked or enabled and
       ``STATUS`` reads 0x1. Then ``POWER_CTRL`` = 0 for 500 cycles without
       traffic, in which no macro is clocked or enabled either.
     - R3
   * - ``+test=two_ports +seed=3``
     - Ports 2 and 5 busy with the workload mix for 3,000 cycles.
     -
   * - ``+test=latency +seed=4``
     - 32 isolated whole activations, one to each engine twice. The
       transfer-to-write latency is the distance to the engine word less 2 and
       must be at most 8.
     -
   * - ``+test=isolated +seed=5``
     - 41 activations 60 to 300 cycles apart on all ports, six of them split
       into 125 to 250 chunks, the last one after the ports have gone idle.
       Engines 6 and 11 return credits 60 to 400 cycles late. After a long
       gap, three activations for slice 0 arrive in one cycle, so the third
       is granted a cycle later with no ``upd_valid`` high.
     - R1, R2, S2
   * - ``+test=hazards +seed=6``
     - Vertices 0x00000 and 0x00010 in one cycle, one vertex on two and on
       eight ports in one cycle, one vertex back to back on one port, all 32
       bits of one bitmap word in consecutive cycles from one port and from
       all ports, range errors, degrees 63, 64, 65 and 128 at threshold 64,
       degree 0, 1 and 17 at threshold 0, degrees 0xFFFFFE and 0xFFFFFF at
       threshold 0xFFFFFF with chunk length 4095, degrees that are exact
       multiples of the chunk length, and chunk length 1. After the single
       range errors, all eight ports offer only range errors (bits 31:18
       nonzero, bits 17:0 random) for 450 cycles. They must be taken at 7.9 a cycle or more
       over the last 400, and ``ACCEPTED`` and ``RANGE_ERRORS`` must be exact
       afterwards.
     - R6, R11
   * - ``+test=backpressure +seed=7``
     - A full slice first. At ``THRESHOLD`` 0xFFFFFF, engines 8 to 11
       withhold their credits and port 0 sends new vertices of slice 2 until
       it has been held off for 200 cycles. Port 6 then sends a range error
       naming slice 2 and 20 vertices of slice 3. ``RANGE_ERRORS`` must count
       the range error in a read that starts five cycles after its transfer,
       and the 20 must be taken within 40 cycles and delivered. Port 3 sends
       slice 2 a vertex, which waits as its head, and then 10 vertices of
       slice 3, which must be taken within 20 cycles and delivered, with port
       3 watched against its buffer (Ingress buffer, above). Once slice 2 has
       drained, engines 0 to 3 withhold their credits and port 0 sends new
       vertices of slice 0 with a range error naming slice 0 as every second
       to fifth activation, until it has been held off for 100 cycles. Twenty
       cycles after it stops, ``RANGE_ERRORS`` and ``ACCEPTED`` must be exact
       while its head waits.
       Lane order follows. Port ``s`` sends slice ``s`` an activation for bank
       1, whose engine withholds its credits, and then nine activations of
       one vertex for bank 2, 110 times over, until ports 0 to 3 have been
       held off for 100 cycles. Once bank 1 has backed up, lane 0 stops with
       part of a run behind its head and the rest of the run goes to lane 1,
       where it must wait, so the first activation of every run survives.
       Then every credit withheld with all traffic owned by engine 0, until
       every port has been held off for 200 cycles. Engine 0 must then hold
       exactly the credit setting. Then six rounds of slow credits with a
       third of the engines withheld in turn.
     - R6, S1
   * - ``+test=clear +seed=8``
     - Two clears in mid-traffic over 4,096 vertices and one while idle,
       each followed by the same vertices. ``CLEAR`` reads 1 after the write,
       no transfer occurs in the 180 cycles after it and 0 is read once the
       clear has ended.
     - R2
   * - ``+test=apb +seed=9``
     - Reset values, with ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` at 0
       before any BIST, pslverr on ten unmapped addresses and on writes to
       every read-only register, masks of every writable field, writes of 0 to
       ``CHUNK_LEN`` and ``CREDIT_INIT``, writes of 0 to the command registers
       without wait states, ``THRESHOLD``, ``CHUNK_LEN`` and ``POWER_CTRL``
       changed against traffic with 2% range errors, bounds of a counter
       snapshot, and ``CREDIT_INIT`` = 4 taking effect only at the next core
       reset (8 words held before it, 4 after it).
     - R5, R11
   * - ``+test=resets +seed=10``
     - Both resets from power-up at the minimum length with every port
       offering. In mid-traffic after a BIST: APB reset, core reset. After a
       clear: APB reset, core reset. Then both together. Every reset lasts
       40 ns, and the first APB access and the first update transfers fall in
       the first cycle after each release. A core reset is swept over 12
       start cycles of a configuration transfer and of a clear and over 6 of a
       BIST start, an APB reset over 6 of a configuration transfer and of a
       clear. Each step is followed by traffic that shows the configuration
       in force and, through repeated vertices, any phantom clear. A core
       reset is then swept over an ``ACCEPTED`` read of 47, starting 15 to
       54 ns after the read's setup edge in steps of one core cycle, under the
       rules of Resets (above). The run
       ends with a core reset under ``scan_mode``, where the synchronizers are
       bypassed: the ports must close and traffic must pass after the sweep.
       The APB domain then runs on ``core_clk``, where a handshake's
       acknowledge is still high when the next access begins. The five
       counters are read back to back and two clears are written back to
       back, and a repeat check shows that the bitmap was cleared. The BIST
       starts with nothing in flight, and its macro accesses are counted as
       in the fault run.
     - R3, R4, R5
   * - ``+test=bist +seed=11``
     - BIST started right after traffic stops. Every word owed before the
       start arrives before the test, the ports stay closed for the test's
       length (see below), all 53 macros pass, and every vertex survives
       again afterwards. The macro accesses are not counted, since the words
       in flight reach the macros during the drain.
     - R2, R4
   * - ``+test=bist_fault +seed=12``
     - BIST with one stuck bit in bank 5 of slice 1, which must fail exactly
       that macro, then three more, each failing only its own macro: a bit
       stuck at 1 in engine queue 0 of slice 3, and bits stuck at 0 in engine
       queue 2 and bank 2 of slice 0. Then BIST without a fault, which must
       pass. Each BIST starts once the words before it have drained, and
       each accesses every macro exactly ten times a word. After each failed
       BIST, ``BIST_CTRL`` is read back to back while a core reset starts,
       at offsets of 0, 7.9, 15.8 and 23.7 ns over the 30 ns of one read,
       and must read 0x6 or 0x0.
     -

The credit check and the reset checks are active in every run. R8, R9 and R10
concern layout and sizes and are not covered by the testbench.

Workload mix
~~~~~~~~~~~~

The workload and two-port runs use ``THRESHOLD`` = 48 and ``CHUNK_LEN`` = 24.
A new vertex is split with probability 1/8 and then has a degree from 48 to
96, so 2 to 4 chunks. Other vertices have degrees from 0 to 47. Vertex IDs are
uniform over 2\ :sup:`18`, and one activation in ten repeats one of the last 64
new vertices. With h the share of split vertices and c their mean chunk count,
6 h c stays near 2.6, inside the specification's bound of 3. The run prints h
and c.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Figure
     - Run
     - Meaning
   * - ``sustained_rate``
     - workload
     - Accepted activations per cycle in the measured window.
   * - ``bank_queue_depth``
     - workload
     - ``BANK_QUEUE_DEPTH`` of the package.
   * - ``update_to_queue_cycles``
     - latency
     - Largest transfer-to-write latency.
   * - ``two_port_rate``
     - two_ports
     - Accepted activations per cycle.
   * - ``window_start_ns``, ``window_end_ns``
     - workload, idle, two_ports
     - Window for power analysis.
   * - ``cycles``
     - every run
     - Core cycles simulated.

Fault injection
~~~~~~~~~~~~~~~

The fault run sets ``stuck_match`` in package ``fd_sram_fault_pkg`` to the
localparam ``FAULT_PATH`` of ``fd_tb`` and forces bit 7 of every read of that
macro to 1. ``FAULT_PATH`` must match the path of exactly one macro model, and
``FAULT_MACRO`` gives its index in ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. Both
are set for bank 5 of slice 1 (macro 17). The path is given in parts split at
``*``, which are found in order (``u_slice1.*g_bank[5].u_bank.u_ram.``),
because a flattened netlist renames the instances between the slice and the
macro and the same run must pick the same macro on RTL and on netlists.

Macro pins
~~~~~~~~~~

Each macro model takes an index in ``fd_sram_fault_pkg`` at time 0 and counts
the rising edges of its clock and the edges at which it is enabled: ``ce_in``
of a bitmap bank, ``ren_in`` and ``wen_in`` of a register file, each port
once. The bench compares the counts across its windows. It reads no signal
inside the design, because sign-off's design check rejects a bench that
reaches inside ``dut`` and its mutant runs simulate a flattened copy of the
design in which the RTL's hierarchical names do not exist. The macros stay
instances with the same models in the RTL, the mutant runs and both netlists,
so the checks below apply unchanged to each of them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check
     - Runs
     - Rule
   * - Macro models
     - idle, resets, bist_fault
     - All 53 macros count their pins, so no check passes on a missing model.
   * - Idle macros
     - idle
     - Through the 4,000 cycles of the measured window no macro clock rises
       and no macro is enabled. Only the synchronizers and the root gates'
       enable registers run free, and no SRAM is enabled in the idle run.
   * - Unit gates
     - idle
     - With ``POWER_CTRL`` at 0, ``ROOT_GATE_EN`` low holds the root gates
       open while the unit gates still close, so through 500 idle cycles no
       macro clock rises and no macro is enabled.
   * - March C- accesses
     - resets, bist_fault
     - March C- makes ten operations on each word. A BIST that starts with
       nothing in flight therefore accesses each bitmap bank 2,560 times,
       each engine queue and chunk queue 640 times and the split queue 1,280
       times between the start of the ``BIST_CTRL`` write and the reopening
       of the ports.

Outcomes left open
------------------

Where the interface manual leaves an outcome open, the testbench accepts each
of the following.

* Which of the first activations of a vertex from different ports survives,
  and with it the epoch tag of the word.
* The order of split vertices in the chunk sequence, and the place of whole
  words among chunks at an engine.
* A ``THRESHOLD`` or ``CHUNK_LEN`` value from the start of its write until a
  read of ``CFG_PENDING`` low after the next write, also for a vertex accepted
  before the write but decided or cut after it.
* A transfer in the cycle in which a core reset is asserted is lost, and so
  are engine words in the first two cycles of a core reset.
* A clear or BIST start cut by an APB reset may run or not. A clear follows
  before further traffic.
* A counter snapshot may trail the port transfers by up to four cycles.
* A counter read that completes after a core reset's release may return the
  snapshot acknowledged before the reset or the count after the release.
* ``BIST_CTRL.FAIL`` while no result is valid.

The bench also relies on the following readings of the manual.

* A clear keeps the ports closed for at least 180 cycles after its write
  completes, because the write completes once the command has been taken and
  the sweep takes 256 cycles.
* March C- takes 10 operations on each of the 256 words of a bitmap bank,
  which at one operation per cycle is 2,560 cycles, and the smaller macros
  are tested alongside. A BIST therefore keeps the ports closed for at least
  2,496 cycles after its write completes, and opens them again at most 2,624
  cycles after the later of that write and the last word owed before it.
  The 64 cycles on each side cover the command handshake, the drain and the
  result.
* The chunk deal continues across a clear and a BIST and restarts only at a
  core reset.
* With every credit withheld and enough words queued, an engine ends up
  holding exactly the credit setting.

Coverage and mutants
--------------------

Coverage and mutants were measured over the twelve runs with the sign-off
command, at each level with its own configuration::

   signoff run signoff/fd_top.toml --only coverage -j 3
   signoff run signoff/fd_slice.toml --only coverage -j 3
   signoff run signoff/fd_top.toml --only mutants -j 3
   signoff run signoff/fd_slice.toml --only mutants -j 3

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``fd_top``
     - 100 % (1,073 of 1,073)
     - 99.8 % (490 of 491)
     - 26 of 30
     - 19 of 20
   * - ``fd_slice``
     - 100 % (399 of 399)
     - 100 % (205 of 205)
     - 29 of 30
     - 17 of 20

The twelve runs take 5 to 7 s together on the RTL of the top level, against the
sign-off command's limit of 40 s (``signoff run signoff/fd_top.toml --only
design,bench``). The bars are 90 % of lines and of branches, 26 of 30 mutants
in all and 14 of 20 in control logic, and the mutants are the command's
default draw. An activation in one lane waits for every older activation of
its bank in the other lane, so the two lanes never request one bank in the
same cycle. The assertion ``lanes_apart`` in each bank (``fd_bank``) fails the
run if they do. The bank request queue (``fd_bank_queue``) therefore has a
single push port, and no part of it is excluded from coverage. The one branch
left uncovered at the top is the response state of the APB block without an
access phase (``fd_apb``). APB3 holds ``apb_psel`` and ``apb_penable`` high
until ``apb_pready``, so that state always ends on an access phase. It is not
excluded, because the exclusion would also take out the arm that the runs
reach.

Mutants
~~~~~~~

Most mutants that no port shows hold a clock gate open or keep a March C-
sequencer running. They change no data result, and the bench catches those
that reach a macro through the macro pin checks (Macro pins, above). The
numbers are those of the default draw in the command's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 10 6 34 50

   * - Level
     - No.
     - Mutant
     - Caught by
   * - ``fd_slice``
     - 14
     - Test enable of bank 6's unit gate inverted
     - Unit gates, idle run: bank 6's macro takes every edge of the open
       root gate.
   * - ``fd_slice``
     - 93
     - Enable of bank 3's unit gate stuck at 1
     - Unit gates, idle run.
   * - ``fd_slice``
     - 104
     - March C- sequencer of bank 2 kept active after its test
     - March C- accesses, resets and fault runs: the sequencer goes on
       reading its last address until the slice's test ends, 2,563 accesses.
   * - ``fd_slice``
     - 107
     - Reset value of the BIST start pulse at 1
     - March C- accesses, resets and fault runs: every sequencer starts when
       a reset ends and stops in mid-sequence when the BIST gate closes. Its
       pending operation reaches the macro at the first edge of the next
       test, 2,561 accesses.
   * - ``fd_top``
     - 93
     - March C- sequencer of engine queue 1 of slice 3 with its start held
       high
     - March C- accesses, resets and fault runs: as 104 of the slice, 2,563
       accesses to the 64-word macro.

The idle window's check was seen to fail on mutant 90 of the slice's draw
(bank 2's busy flag inverted into its active flag, which keeps that bank's
gate and the root gate open), which the other runs also catch.

The following mutants survive. The first needs a run far longer than the
bench allows, and the second a backlog of chunks that no run builds. The next
three are equivalent, the first because the core takes no command during its
reset sweep and the other two wherever the slices sit in the top. The last
four hold open a clock gate that drives no macro, or one that is open whenever
a unit gate below it is, and change nothing that a port or a macro pin shows.

.. list-table::
   :header-rows: 1
   :widths: 10 6 34 50

   * - Level
     - No.
     - Mutant
     - Reason
   * - ``fd_top``
     - 11
     - Bit 24 of ``RANGE_ERRORS`` stuck at 0
     - Needs 2\ :sup:`24` range errors, about 2.1 million cycles at eight per
       cycle. The twelve runs simulate about 140,000 cycles together, and at
       the workload run's 10,000 cycles a second such a run alone would take
       over three minutes.
   * - ``fd_top``
     - 18
     - Bit 5 of the count update of chunk queue 3 stuck at 0
     - Shows only once the queue holds 32 chunks, which needs the engine
       queues and the chunk FIFO of slice 3 full of chunks. No run backs
       chunks up that far.
   * - ``fd_top``
     - 8
     - ``(state == ACCESS_COMMAND) && !command_complete`` inverted in the
       command abort of the APB block
     - A command write that meets a core reset keeps its request for one
       more APB cycle, and the abort then comes from the drop state. The
       core takes no command before its reset sweep has ended, so it never
       sees the request. In the other states the abort clears a request
       that is already low.
   * - ``fd_top``
     - 109
     - ``bist_busy`` stuck at 1 as the enable of the slices' BIST fail flags
       in the top control
     - Loads the flags in every cycle, as before the leaf gate. The slices
       change their flags only while ``bist_busy`` is high, so the register
       takes the same values. The assertion ``bist_fail_steady`` checks this
       in every run, but the mutant runs read the RTL without assertions.
   * - ``fd_slice``
     - 91
     - Chunk FIFO credit left out of reset
     - The credit can differ only after the slice's first reset edge. The
       top entered the reset two cycles earlier and holds its chunk credit
       register in reset until two cycles before the slice leaves it, so no
       bench through the top sees it.
   * - ``fd_top``
     - 25
     - Test enable of slice 2's chunk unit gate inverted
     - Holds the gate open in mode ``func``. The gate clocks only the chunk
       FIFO and its dealer, which drive no macro.
   * - ``fd_slice``
     - 6
     - ``ROOT_GATE_EN`` loaded inverted into the slice
     - Holds the root gate open, or lets it close while ``POWER_CTRL`` holds
       it open. The root enable is loaded one cycle ahead from every event
       that opens a unit gate below it, so every macro clock is the same, and
       the control and router registers on the root clock hold their state
       while idle.
   * - ``fd_slice``
     - 94
     - Reset term of the root gate enable inverted
     - Holds the root gate open outside reset. At the first edge of a reset
       it leaves the gate of an idle slice closed for one edge more, while
       the registers behind it hold their idle values.
   * - ``fd_slice``
     - 103
     - ``!root_gate_en`` stuck at 1 in the root enable's held terms
     - Holds the root gate open, with the effect of 6.

Limitations
-----------

The bench cannot check the order of survivors' decisions within a slice, so
the order of split vertices from one slice is not checked. It does not
exercise scan, which has its own shift simulation. It sees the clock gates
only at the macro pins, where a bank, engine queue, chunk queue or split queue
gate left open through the idle run shows, with ``ROOT_GATE_EN`` high and low.
The root gates, which open whenever a unit gate below them opens, and the
lane, chunk FIFO and BIST gates, which clock no macro, show only in the power
analysis when they stay open, as does an enable that opens any gate more often
than needed during traffic. A March C- sequencer that runs between tests shows
only where its operations reach a macro during the next test. Random start
states come from the gate-level runs, and within Verilator the unknown-value
check on ``eng_valid`` and ``upd_ready`` can never fire.

The ``BIST_CTRL`` check across a core reset cannot fail in a simulation
without delays, because the result bits behind ``DONE`` and ``FAIL`` are
cleared at one core edge and reach the APB synchronizers together. It fails
only on a design in which they change at different core edges. A snapshot word that changes within a core
cycle of the APB capture edge, where silicon can take some bits from each
value, cannot be shown either. The ingress buffer watch knows only an upper
bound of what the buffer holds, so it checks ``upd_ready`` only while the
port's words reach the engines within a few cycles.
