Integration notes
=================

Saurimo-FD is delivered as one hard block, ``fd_top``, which contains four
copies of the hardened partition ``fd_slice``. This note lists what the
surrounding cluster must provide. Ports, registers and the behaviour seen at
them are specified in the interface manual (Saurimo-FD interface).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``core_clk``
     - 1.2 GHz (833 ps) in function, 100 MHz in scan shift. The block's
       insertion delay is at most 595 ps at SS, so that the engines can be
       balanced with it.
   * - ``apb_pclk``
     - 100 MHz, asynchronous to ``core_clk``. Unused in scan mode, when the
       APB domain runs on ``core_clk``.
   * - ``core_rst_n``
     - Active low, asserted asynchronously. At least four APB cycles
       (48 core cycles). The engines must share this reset and leave it with
       empty buffers and no credit owed.
   * - ``apb_presetn``
     - Active low, asserted asynchronously. At least four APB cycles.

Outline
-------

The block is 279.828 by 294.57 um. Its pins are on M4 (west and east edges) and
M5 (north and south edges): update ports, ``core_clk``, ``core_rst_n`` and the
scan ports on the west edge around the spine (y = 147.3 um), APB on the east
edge around the spine, and each engine's ports on the north or south edge
above or below its slice's column.

Interfaces
----------

The update ports (west edge) use valid and ready, with 330 ps outside the block
in each direction. The engine ports (north edge for engines 0 to 7, south edge
for 8 to 15) are credit ports with 420 ps outside. An engine returns one credit
for each word it has taken out of its buffer, and must never hold more words
than ``CREDIT_INIT``. The APB3 port (east edge) has 5 ns outside. In scan shift
every port has 3 ns.

Scan
----

``scan_mode`` and ``scan_en`` are held at 0 in function. Scan shift holds both
at 1. The block has eight chains; chain ``i`` runs from ``scan_in[i]`` through
slices 0 to 3 and then the top's own segment to ``scan_out[i]``. Memory BIST is
started from the register block and covers all 53 SRAMs.

Power
-----

The block is fed from a VDD and VSS bump array at a 50 um pitch over its whole
outline, the two rails alternating in a checkerboard, on M9. Signal routing
stops at M7. The static drop of the block is budgeted at 2.4% of the supply at
the workload's power, 2.0% at the top and 0.4% in a slice.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels under
``build/views/fd_slice/`` and ``build/views/fd_top/``, from the final
databases that ``make signoff`` leaves and after it. It reads the final files
and sign-off's folders as they stand and never starts a stage of the flow.
``make views-slice`` and ``make views-top`` write one level each. The top's
timing views are written and checked on the slice's views of the same corner.
A timing view that fails its model check fails the target. The target reads
the own power report of ``make power-check`` (``build/power/power.txt``,
or the file named by ``VIEWS_POWER_REPORT``) and stops without it. Nothing
under ``build/`` is committed.

In the table, ``LEVEL`` is ``fd_slice`` or ``fd_top``, ``CORNER`` is
``slow``, ``typical`` or ``fast`` (SS, TT and FF), and ``MODE`` is ``func``,
``shift`` or ``capture``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 18 26

   * - File
     - Holds
     - Built by
     - Checked by
   * - ``LEVEL.gds``
     - The layout. The top's holds the slice cell, merged in by the GDS stage.
       The SRAMs are empty cells, since the kit's SRAM macros have no layout.
       In the top's GDS, 144 of the 157 cells below the slice hold each of
       their shapes twice, the same geometry, since the kit's cells and the
       slice's copies of them are merged.
     - ``make slice``, ``make top`` (``flow/gds.py``), copied by
       ``make views``
     - Top: ``tests/views/gds_check.py`` (below)
   * - ``LEVEL.lef``
     - Slice: the abstract that the top was built on, with M1 to M6
       obstructed over the rows, its own shapes in the margins between the
       rows and the edges, signal pins on M5, and VDD and VSS on M6.
       Top: signal pins on M4 and M5, the shapes of every layer it uses as
       obstructions, and VDD and VSS as pins on their M9 straps.
     - Slice: ``make slice`` (``flow/abstract.tcl``), copied by
       ``make views``. Top: ``make views`` (``flow/views_lef.tcl``)
     - The top's script stops unless every net of ``bumps.txt`` is a supply
       net with a port on M9.
   * - ``LEVEL_CORNER.lib``, ``early/LEVEL_CORNER.lib``
     - Timing view of function mode and its early view (below)
     - ``make views`` (``flow/views.tcl``, one corner a session)
     - ``tests/views/model_check.tcl`` against the layout (below), report
       ``check_CORNER.txt``
   * - ``LEVEL.v``
     - Netlist without fill, tap and decap cells
     - ``make slice``, ``make top`` (``flow/final.tcl``), copied by
       ``make views``
     - The same, byte for byte, as the netlist in the ``layout`` folder of
       the sign-off run, which its equivalence and gate-level runs read
   * - ``LEVEL.spef``, with the links ``LEVEL_CORNER.spef``
     - Parasitics of the routed level, for every corner
     - ``make slice``, ``make top`` (``flow/final.tcl``), copied by
       ``make views``
     - The same, but for the date line, as sign-off's
       ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``. The kit has one
       set of extraction rules, and sign-off's three files are one
       extraction.
   * - ``LEVEL_MODE_CORNER.sdc``
     - The constraints of a mode as sign-off reads them, written by
       ``write_sdc``. They are ``constraints/LEVEL.sdc`` read with
       ``SIGNOFF_MODE`` set, with driving cells and loads, and with the port
       budgets counted from the register nearest the mean clock arrival at
       that corner.
     - ``make views`` (``flow/views_reports.tcl``)
     - Read with no constraint that matches nothing
   * - ``paths_MODE_CORNER.txt``
     - Worst setup and hold slack, and the three worst paths of each path
       group, max and min, on the final database with its SPEF
     - ``make views`` (``flow/views_reports.tcl``)
     - Not checked
   * - ``power_workload.txt``
     - Sign-off's power of the level over its workload window, by component
       and by kind of cell. The top's includes each slice at its own run's
       power.
     - ``make views``, from ``report.json`` of the level's sign-off run
     - Sign-off's power check
   * - ``build/views/power.txt``
     - Cell and SRAM power of both levels together in the idle, two-port and
       workload runs, with the clock gating and SRAM enable figures
     - ``make power-check`` in ``make signoff``, copied by
       ``make views``
     - Its own limits (Sign-off checks)
   * - ``drop_VDD.png``, ``drop_VSS.png``, with a ``.txt`` each
     - Maps of sign-off's static drop, the worst drop in each 1 um square
       from blue (none) to red (the level's worst, given in the text file).
       The top's map leaves the slices white, since each slice is analysed
       in its own run.
     - ``make views`` (``flow/drop_map.py``), from the ``ir`` folder of the
       level's sign-off run
     - Not checked

The netlist with supply pins is not handed over. The chip sees the supplies
as the abstract's pins and the GDS, and the block's LVS is part of its
sign-off, whose ``layout/final.pg.v`` a flat LVS of the chip can take.

Timing views
~~~~~~~~~~~~

Each view is written by ``write_timing_model`` in an OpenROAD session with one
corner loaded, on the final database, the SPEF and the SDC of function mode
without driving cells and output loads (``SDC_TIMING_MODEL``). The top's SDC
keeps its 10 fF output load in that case, and the script sets the loads to
zero. A view holds setup and hold at every input against its clock pin,
clock-to-output at every output as a table over the load, and the clock
pins' insertion (``min_clock_tree_path`` and ``max_clock_tree_path``).
``scan_mode`` and ``scan_en`` have no arcs, since function mode holds them at
0, and the views serve function mode only. The SDC's port budgets are read,
and ``write_timing_model`` sets them aside.

The script corrects what ``write_timing_model`` of this OpenROAD gets wrong,
each fault found by the model check:

- Setup and hold are taken again with the SDC's derates.
  ``write_timing_model`` sets the derates aside, while the level above
  derates a view's delay arcs and never its checks. Without the correction
  the slice's checks read 16 to 35 ps short of its layout at SS.
- The arrivals are timed afresh without derates before the view is written,
  since the tool reads clock-to-output from the arrivals standing in the
  session. After the SDC's ``at_mean_arrival`` had timed the level, the
  slice's clock-to-output came out 27 to 36 ps late at SS.
- The insertion is measured across the hierarchy, at every register and
  macro clock pin, with the slice's own clock tree paths added at its clock
  pin. The tool gave the top's ``core_clk`` a latest insertion of 145 ps at
  SS, the latency up to the slices' pins without their own.
- At the top, ``apb_clk`` is a generated clock on the test clock mux's output,
  and the tool relates no arc to a clock without a port. For the view
  ``apb_pclk`` takes its place, with ``core_clk`` stopped at the mux output,
  and the APB ports get their arcs against ``apb_pclk``.
- The cell's area is written without its semicolon, which the script adds.

A view has one clock-to-output arc at each output, from the latest path. The
level above reads that arc early-derated for hold, which comes out later than
the earliest arrival of the layout (the gap is given in each check report).
The early view is the same view with each clock-to-output table moved so that,
early-derated at the port's own load, it gives the earliest arrival. It is
read for min delays::

    read_liberty -max build/views/fd_top/fd_top_slow.lib
    read_liberty -min build/views/fd_top/early/fd_top_slow.lib

The top's views are written on the slice's views and early views alike.

Model check
~~~~~~~~~~~

``tests/views/model_check.tcl`` times the level's layout (final database, its
SPEF, the same corner and the same SDC as the views) in a session of its own.
It compares every arc of the view, and the early view's clock-to-output, with
the same quantity on the layout, as the level above reads the views. The
SDC's derates (0.95 early, 1.05 late) scale the views' delay arcs, and the
checks are taken as written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arc of the view
     - Quantity timed on the layout
   * - Setup at an input
     - Worst over the registers behind the input of the late data delay from
       the port, less the early clock latency, plus the library's setup time
   * - Hold at an input
     - Worst of the late clock latency, less the early data delay, plus the
       library's hold time
   * - Clock-to-output, at the port's own load
     - Latest arrival at the output after the edge at the clock pin
   * - Early clock-to-output
     - Earliest arrival at the output after the edge at the clock pin
   * - Combinational
     - Latest delay from an input to an output
   * - Insertion, min and max
     - Earliest and latest arrival at the register and macro clock pins,
       with a block's own clock tree paths added at its clock pin

An input that the SDC relates to a generated clock is timed from its master's
edge at the master's port, as the level above drives it. The check prints
each pin's worst difference and fails when an arc differs by more than 5 ps,
when an arc or a pin is in the view or the layout only, when the early view
differs from the view outside clock-to-output, when a line of a view is not a
group, an attribute or a closing brace or names an attribute that the check
does not know, and on a tool error. The tolerance is the setup margin that the
flow's repairs leave at both levels (``setup_margin``), so a view off by more
can turn a repaired path into a miss at the level above.

``make views-rejects`` writes copies of the slice's slow view and early view
with their first setup arc moved 20 ps later
(``tests/cases/views_shifted_arc.tcl``) and requires the check to fail on
that arc.

The GDS check compares the slice cell in the top's GDS with the slice's own
GDS. It requires the same cells below the slice with the same instance counts,
the same geometry on every layer of every cell (the merged shapes, compared
by XOR), the same outline, and four placements in ``fd_top``.

Results
~~~~~~~

On the final databases of the recorded runs, every view agrees with its
layout to within 0.005 ps at every corner. The slice's views hold 430 setup,
430 hold and 690 clock-to-output arcs, the top's 1,164, 1,164 and 2,180, and
each holds the insertion of its clock pins. Neither level has a combinational
arc. Read
without its early view, the late clock-to-output arc early-derated comes out
later than the layout's earliest arrival by up to:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``fd_slice``
     - 36.9 ps
     - 24.3 ps
     - 16.9 ps
   * - ``fd_top``
     - 42.3 ps
     - 29.0 ps
     - 21.7 ps

The signed-off slice's views (``make views-slice`` at ``57407f3``, 4
threads, on the slice rebuilt from its ECO stage, run record ECO routing and
the slice's hold) agree with its layout to within 0.005 ps at every corner,
with the same arc counts; without its early view the late clock-to-output
arc early-derated reads up to 27.5 ps (SS), 18.4 ps (TT) and 14.0 ps (FF)
after the earliest arrival. Its drop maps read 0.37% on VDD and 0.35% on VSS
at worst, and its power over the workload's window 49.62 mW. The top's views
of this revision (``make views-top VIEWS_THREADS=4`` at ``44c0ed7``, on the
top rebuilt on the edited tree, run record Tree edit and the top's clock
classes) pass the model check at every corner, every arc within 0.005 ps of
the layout. They hold 1,148 setup, 1,164 hold and 2,180 clock-to-output
arcs: 16 fewer setup arcs than hold arcs, where the last top's views held
1,164 of each, and which inputs lost theirs has not been read. Without its
early view the late clock-to-output arc early-derated reads up to 38.4 ps
(SS), 27.9 ps (TT) and 22.0 ps (FF) after the earliest arrival, at
``upd_ready[4]``. Its drop maps, from sign-off's drop check with the SRAMs at
their Liberty power, read 2.05% on VDD (at chunk queue 3's register file)
and 1.94% on VSS, and its power over the workload's window 259.50 mW, 231.41
mW of it in the macros. Its GDS holds the slice's, which the views' GDS
check finds equal to the slice's own, and its abstract has its supply pins
on 55 VDD and 56 VSS M9 straps under 18 bumps of each rail.

The slice's views that the flow wrote for the top's own build before
``e6084b9``
(``build/fd_slice/``, ``flow/abstract.tcl``), which the recorded top and its
sign-off run read, fail this check. Their cell area has no semicolon, and with
it added, at SS their setup arcs are up to 35.4 ps and their hold arcs up to
31.0 ps short of the layout, and their clock-to-output is up to 37.3 ps late
and, early-derated, up to 69.6 ps after the earliest arrival.

Timed on the slice's hand-off views, the top's paths of function mode differ
from its sign-off run. Setup at SS reads -11.1 ps (sign-off +5.3 ps), into
``u_slice0/scan_in[1]``, a path that the flow leaves untimed for setup in
function mode and the SDC does not. Hold at FF reads -8.6 ps (sign-off
-3.6 ps), from ``u_slice2/split_data[51]`` to the split unit's arrival
registers. The slice's reports and the top's in shift and capture equal the
figures of their sign-off runs.
