Ingress, snapshot and scan enable round
=======================================

Three design bugs and one constraint gap were mended in one RTL and
constraint round, and both levels are laid out again from it. The build cache
of the last routed top did not carry over, so both levels run from synthesis.

Design bugs
-----------

Range errors waited in the ingress buffer and in the crossbar. Every
transfer was written into the buffer, and a range error was dropped and
counted only at the stage-1 grant, after a request to the slice that bits 1:0
named. It needed a lane credit of that slice and waited behind its back
pressure, and ``RANGE_ERRORS`` stayed short while it did. The ingress port now
drops a range error at the transfer: it is written nowhere, takes no place,
no grant and no credit, and is counted beside ``ACCEPTED`` (transfer, two
registers, counter, so three core cycles).

Behind a waiting head only one entry passed. The port kept a hole where a
second entry had left ahead of its head, and while the hole stood the port
offered no second entry and counted the hole as occupied, so ``upd_ready``
fell with three activations held. A first mend moved the head's 64 bits into
the freed place. On placement (trials below) its grant-selected data path
read -51.3 ps at the entries of port 4 and took the top from -5.6 ps to
-62.5 ps. The entries now stay in the slots where they were written, and a
list of four 2-bit slot numbers gives their order from the head back. A
second entry that leaves alone goes to the back of the list with its slot, so
the entry behind it is offered in the next cycle and the free places stay
free. The grants reach only the list, the count and the owner registers, as
the read pointer did before.

A core reset reloaded the snapshot word under an acknowledge already on its
way. During a reset the snapshot sink's ``take`` fired in every cycle, so
``snapshot_data`` was reloaded from the counters, already 0. The snapshot
sink now takes only out of reset (``accept`` is ``rst_n``). The BIST result
crossed as ``bist_finished`` and ``bist_failed`` on separate synchronizer bits
that a reset cleared on one edge. It now crosses as ``bist_passed`` and
``bist_failed``, which are never both high, so a start, a result and a reset
each change one crossing bit, and ``DONE`` is their OR. The configuration and
command sinks load only registers that a core reset overrides, and the APB
side loads the held data only when its handshake is idle, so no other
crossing needed a change.

Tests
-----

The bench's new checks, each run on the RTL before and after the mends
(``signoff run --only design,bench`` at both levels):

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Before the mends
     - After
   * - ``backpressure``
     - a range error behind a full slice counted within the read, and 20
       vertices of another slice taken and delivered
     - ``RANGE_ERRORS`` 0, 4 of 21 taken, 19 of 20 not delivered
     - 21 taken in 21 cycles
   * - ``backpressure``
     - 10 vertices of slice 3 behind a waiting head of slice 2, and
       ``upd_ready[3]`` high below four held
     - 4 of 11 taken, ``upd_ready`` low with at most 3 held
     - 11 taken in 11 cycles
   * - ``backpressure``
     - ``RANGE_ERRORS`` and ``ACCEPTED`` exact 20 cycles after a stream with
       range errors behind a full slice
     - 132 against 133
     - exact
   * - ``hazards``
     - eight ports offering only range errors take at least 7.9 a cycle
     - 6.838 a cycle
     - 8.000 a cycle
   * - ``resets``
     - an ``ACCEPTED`` read of 47 with a core reset swept over it returns 47
       before the release
     - 0 in 23 steps
     - 47 in every read that completed in the reset
   * - ``bist_fault``
     - ``BIST_CTRL`` reads 0x6 or 0x0 across a core reset after a failed
       BIST
     - passes (no delays, see below)
     - passes

The ``BIST_CTRL`` check cannot fail in RTL simulation, where both bits change
on one edge and are sampled together. A scratch bench with a synchronizer
model that delays one bit by 0.8 ns read ``DONE`` 1 with ``FAIL`` 0 in 4 of
200 reads before the mend and in none after; that bench is not in the
project. The workload's sustained rate rose from 6.318 to 6.418 at depth 5,
and the uncontended latency stays at 8 cycles.

Scan enable in mode shift
-------------------------

Both SDC files held ``scan_en`` by case analysis in every mode, so no path
started at it. Mode ``shift`` now holds only ``scan_mode`` and times
``scan_en`` as an input with the mode's 3 ns budget. On the slice's stitched
database at FF, with ideal clocks, the nearest SE pins were reached 11.6 ps
after the port (``u_control.stat_bist_fail[7]_reg``, +2.2 ps), less than the
spread of the registers' clock arrivals about their mean, from which the
budget counts. The slice's flow now repairs hold in mode ``shift`` too
(``hold_modes``), as the top's does in ``shift`` and ``capture``.

Placement trials
----------------

Each trial places the top at 3 threads in a folder of its own, on the views
of the placed slice (``make slice-placed-views``), so its figures are not
comparable with routed ones:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS at SS (ps)
     - TNS (ps)
     - Worst endpoints
   * - before the mends (``ff9001d``)
     - -5.6
     - -32.2
     - crossbar credit counts
   * - head moved into the freed place (``564afca``)
     - -62.5
     - -42,596.6
     - credit counts, ingress counts, the entries of port 4 (-51.3)
   * - slot list (``5691540``)
     - -6.4
     - -34.9
     - a split return count, credit counts, the slot list of port 1

Slice
-----

``make slice THREADS=12`` from synthesis (``5143fca`` for the stages up to
detailed routing, ``c3c1de4`` from the ECO stage on). The slice's RTL did
not change, and synthesis gave the same 20,805 cells. The ECO stage stopped
first in its slew round on ``input_data[52]_reg``, whose odb name carries
escaped brackets, so the round now finds the instance through the timer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - clock tree
     -
     -
     - registers 365.6 to 418.3 ps at SS, skew 52.6 ps
   * - global route, before repair
     - -78.2
     - -4.4
     -
   * - after repair and the second legalization
     - +4.6
     - -9.3
     - shift before its repair: -18.7 at FF (TNS -119.7), -12.8 at SS
   * - after hold in ``func`` and ``shift``
     - +5.2
     - +9.8, shift +11.1
     - 905 s
   * - detailed route, extracted
     - -9.3
     - -7.7
     - 12,325, 2,136, 1,695, 91, 13, 13 and 0 markers, 7,704 s
   * - ECO stage
     - +6.0
     - +7.1
     - 7 setup swaps, 1 slew driver swap, 3 hold buffers for 1 endpoint,
       routed in four passes (5, 2, 1, 0 markers), 984 s
   * - final
     - +6.0
     - +7.1
     - registers 351.6 to 410.4 ps at SS, skew 58.8 ps

The shift mode's hold before its repair is the ``scan_en`` net that
sign-off now times.

``signoff run signoff/fd_slice.toml -j 12 --record`` at ``c3c1de4`` (about
11 minutes) reads **SIGNOFF PASS**, 28 checks passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off slice before (``57407f3``)
     - This round
   * - setup at SS
     - +9.6 ps
     - +6.0 ps
   * - hold at FF, every mode
     - +1.7 ps
     - +7.1 ps
   * - port skew
     - 32.9 ps
     - 32.2 ps of 41.65
   * - clock slew
     - 48.8 ps
     - 58.5 ps of 60
   * - drop
     - 0.365%
     - 0.364% of 0.4%
   * - power over the workload's window
     - 49.62 mW
     - 49.91 mW
   * - mutants killed
     - 93.3%
     - 96.7% (17 of 20 in control)

The clock slew of 58.5 ps leaves 1.5 ps to its limit, and was not read
further. The slice's release run, ``signoff run signoff/fd_slice.toml
--release -j 3 --out build/signoff/fd_slice_release`` at ``3d2e6cb`` on the
same build, read SIGNOFF PASS with 29 checks passing (the release bars,
``record`` among them within 2% of the row above; 35 minutes beside the top's
tree stage).

The last top of the previous RTL
--------------------------------

Before this round the top of the previous RTL was routed once more with the
mend stage (``flow/mend.tcl``, flow manual Mend stage) after its ECO stage,
``make top-mend THREADS=12`` at ``4119121`` (30 minutes, its database
repeated bit for bit in a second run). It resized 9 far trim buffers and
took 15 out, put 233 hold buffers in (148 ingress scan inputs, 22 split
arrival registers fed from the slices), and its router went 1,015, 129,
114, 8, 8, 2, 2 and 0 markers. The port registers' latest arrival fell from
+46.1 to +37.3 ps after their mean at SS, against 41.65 ps. Its sign-off run
(``signoff run signoff/fd_top.toml -j 12 --record`` at ``4119121``) read
nothing under the slack, routing, drc, lvs and port skew rows of
``signoff/pending``, and those rows were removed at ``2116520``; the drop's
``tool:`` row stayed open at 2.051% on VDD. That build did not carry over to
this round, and its figures in ``signoff.csv`` were not committed, so the
table keeps the figures of the run before it.

Top
---

The top of this revision's RTL is not laid out to the end. ``make top`` needs
the slice's final views, and the slice's rebuild from synthesis took most of
the time that this round had at first. It stays open as ``top_layout`` in
``signoff/pending``, with the own checks of both levels, the two-of-eight
power and the drop row, which need it.

A first ``make top THREADS=12`` at ``3d2e6cb``, on the views of the slice
signed off above, reached global routing before the machine stopped:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     -
     -
     - 25,657 cells (18,663 logic, 6,983 flops, 9 macros, 2 ties)
   * - placement
     - -29.8
     -
     - ingress port 6's count and slot list; the report's -93.9 ps was the
       scan outputs ahead of stitching
   * - clock tree
     - -23.5
     - +1.6 at FF
     - 2,878 s
   * - tree edit
     - -31.8
     - -19.0 at FF
     - from -12.6 and -2.4 at its start; the spine branch edit took the
       ingress-to-crossbar loop from +2.9 to -31.8 ps, 99 s

On the previous RTL the same edit had taken the loop from -11.7 to +19.3 ps.
With the slot list the loop starts with slack, and moving the crossbar's
registers earlier on the clock costs more than the shared tree gains, so the
stage now tries the edit in a session of its own and keeps it only where it
raises the loop's slack (flow manual, Tree edit stage). The build of that run
did not carry over either, and both levels were built again from synthesis.

The slice again
~~~~~~~~~~~~~~~

``make slice THREADS=12`` at ``3d2e6cb`` from synthesis (the slice's stage
inputs are those of ``c3c1de4``) took 1 hour 28 minutes on a less loaded
machine (detailed route 3,349 s, ECO stage 461 s) and repeated the signed-off
slice: 20,805 cells, global route repaired to +5.2 ps at SS and +9.8 ps at FF
(shift +11.1), the same markers to 0, the ECO stage's 7 setup swaps, 1 slew
swap and 3 hold buffers, and at the final stage +6.0 ps at SS and +7.1 ps at
FF, registers 351.6 to 410.4 ps at SS. ``signoff run signoff/fd_slice.toml -j
3 --out build/signoff/fd_slice_s17`` at ``c5f1cdb`` on that build reads
**SIGNOFF PASS**, 29 checks passing, ``record`` among them with its 22 figures
within 2% of the recorded run (setup +6.004 ps, hold +7.144 ps, 49.909 mW).

The top on the rebuilt slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top THREADS=12`` at ``c5f1cdb`` from synthesis, on the views of that
slice:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement
     - -93.9 in the report
     -
     - the scan outputs ahead of stitching, as before; 106 s
   * - clock tree
     - -23.5
     - +1.6
     - 1,788 s
   * - tree edit
     - -12.6
     - -2.4
     - trial of the spine edit: loop +2.9 to -23.1 ps, so the branch is
       kept; 1 far gate fed anew (the loop then read -3.5 ps), 117 s
   * - global route, before repair
     - -43.7
     - -14.9
     - no overflow, 527,590 um of wire
   * - after repair
     - -14.0
     - -4.5
     -
   * - after hold in ``func``, ``shift`` and ``capture``
     - -13.1
     - +5.0, shift and capture +2.3 at SS
     - 2,827 s
   * - skew stage
     - -7.5 (TNS -45.5)
     - +2.5
     - 16 registers delayed, 7 buffers, 39 endpoints left under 5 ps, 425 s
   * - detailed route, extracted
     - -15.3 (TNS -102.6)
     - -2.1
     - 24,427, 6,545, 5,875, 385 and 21 markers in five passes (capped), 5,239 s
   * - ECO stage
     - +1.6
     - +0.4
     - 40 setup swaps, 1 hold buffer, routed to 6 markers, 938 s
   * - mend stage
     - +1.6
     - +4.0, every mode
     - 53 hold buffers (worst before them -2.8 ps at a scan input of the
       crossbar's data), the 3 marker nets routed again, port registers'
       latest clock +22.0 ps after their mean at SS, 1,148 s
   * - final
     - +1.6
     - +4.0
     - registers 477.1 to 517.7 ps at SS (40.6 ps of skew, 89.7 ps with the
       slices' roots), 181 s, then GDS (1,687 port labels)

On the previous RTL the global route stage had ended at -6.5 ps and the skew
stage at +4.0 ps and the ECO stage at +6.5 ps with 13 markers.
``doc/images/fd_top_routed.png`` is this top's ``make top-image``.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fd_top.toml -j 12`` on that final database failed on
one check: slack, setup -0.3 ps at SS in mode ``func`` from ``upd_data[410]``
to ``u_ingress.g_port[6].u_port.upd_ready_reg/D``. Every other check passed
but ir, which stayed open on its ``tool:`` row (2.066% on VDD against 2.0%).
The final stage had read that path at +1.6 ps. Timed in the flow on
sign-off's own SS parasitics, every delay of the path was the same to 0.1 ps;
only the input delay's reference differed. The SDC times the update inputs
from the register nearest the mean clock arrival (``at_mean_arrival``), and
sign-off picked ``u_xbar.xbar_data[227]_reg`` at 532.8 ps where the flow,
with its slow and fast corners loaded together, picked a register at
530.9 ps. With the typical corner loaded as well, the flow picked a third
one and read +1.4 ps. The path's stages were all SLVT already (the ECO stage
made 9 swaps for that endpoint, two of them on this path's hold buffer
``hold14473``, R to L to SL). That buffer takes 27 ps, and the worst hold
path through it, to ``u_ingress.g_port[6].u_port.entry[2][26]_reg``, read
+28.5 ps at FF.

In a trial on the final database, the capture register in LVT read +12.5 ps
and in SLVT +19.8 ps, with hold at its input +75.0 ps and +77.5 ps at FF,
and the next register's scan input still met hold. So a trim stage
(``flow/trim.tcl``) now follows the mend stage: endpoints under 5 ps at SS
take a faster flavour of their capture register, one step at a time, each
kept only where hold at FF at its inputs and through its output stays at
4 ps or rises. ``make top THREADS=12`` at ``ca04e03`` reran only trim
(106 s), final (222 s) and the GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - trim
     - +5.2
     - +4.0
     - ``g_port[6]`` and ``g_port[3]`` ``upd_ready_reg`` R to L: +1.6 to
       +12.7 ps and +5.0 to +15.9 ps, hold at their inputs and outputs
       13.7 to 15.4 ps and 30.4 to 21.5 ps
   * - final
     - +5.2
     - +4.0, every mode
     - registers 477.1 to 517.7 ps at SS, as before

``make top`` also wrote the slice's GDS again, since that rule follows file
dates and the checkout was new, and KLayout's GDS carries the time it was
written. The top's first sign-off run on the trimmed database
(``--out build/signoff/fd_top_s18``) therefore failed ``levels`` (no run of
the slice had judged that GDS) and drew the slices at no power, so its drop
read 1.914% and passed; its other checks passed, slack among them (+3.2 ps
at SS). The slice was signed off again on its new GDS, then the top:

* ``signoff run signoff/fd_slice.toml -j 12 --record --out
  build/signoff/fd_slice_s18`` at ``ca04e03``: SIGNOFF PASS, 28 checks, every
  figure as in the slice's runs above (setup +6.0 ps at SS, hold +7.1 ps at
  FF, drop 0.364%, 49.909 mW).
* ``signoff run signoff/fd_top.toml -j 12 --record --out
  build/signoff/fd_top_s18b`` at ``ca04e03``: SIGNOFF OPEN, 28 checks pass
  and ir stays open on its ``tool:`` row. Setup +3.2 ps at
  SS (``upd_valid[0]`` to the enable of clock gate ``_40988_``, which the
  flow read at +4.9 ps with three corners loaded), hold +4.0 ps at FF and
  +2.6 ps at SS in ``shift`` and ``capture``; port skew 22.0 ps of 41.65 at
  SS, clock slew 53.6 ps of 60 at TT; 0 routing markers, drc and lvs pass;
  coverage 100% of lines and 490 of 491 branches, mutants 26 of 30 (19 of 20
  in control); power 262.1 mW over the workload's window, 232.7 mW of it in
  the macros; drop 2.066% on VDD and 1.945% on VSS against 2.0%, worst at
  chunk queue 3's register file (253.5, 127.2 um); 82,429 um2, 1.05 to 1.

The own checks were run alone on the final netlists and databases of these
runs, not as ``make signoff SIGNOFF_RUN=0``: ``make power-check`` reads idle
at 8.81% and two-of-eight at 46.54% of full load (27.23 of 58.52 mW, against
45%, a miss as on the previous RTL's 47.95%), 99.63% of flops behind a gate
and every SRAM enable low through idle; ``make ir-check`` reads 1.148% on VDD
and 1.109% on VSS at the top at 1.25 times full load, and 1.080% at worst at
a slice's pins with the slice added; ``vt_share.tcl`` reads SLVT at 13.16%
of the top's cells and 3.38% of the chip's. ``make scan-check`` shifts every chain of both levels (slice 755 to 756 flops a chain, top 3,889 to 3,893 with the slices). Flat timing,
the clock tree across the hierarchy, the X check and utilization were not
run.
