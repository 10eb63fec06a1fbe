Constraints
===========

Each level has one SDC file, ``constraints/fd_slice.sdc`` and
``constraints/fd_top.sdc``. The mode is read from the Tcl variable or the
environment variable ``SIGNOFF_MODE`` and is one of ``func``, ``shift`` and
``capture``. Without it the file gives mode ``func``. Times are in ps and loads
in fF, the units of the ASAP7 libraries.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_clk``
   * - ``func``
     - 0
     - 0
     - 833 ps
     - 10 ns on ``apb_pclk``, asynchronous to ``core_clk``
   * - ``shift``
     - 1
     - timed input
     - 10 ns
     - none, the APB domain runs on ``core_clk`` through the test clock mux
   * - ``capture``
     - 1
     - 0
     - 10 ns
     - none, as in ``shift``

In mode ``shift`` only ``scan_mode`` is held by case analysis. ``scan_en`` is
timed as an input with the mode's 3 ns budget, from its port to every SE pin
and clock gate test enable that it drives, so the shift paths and the paths
of the functional data inputs are both timed in that mode.

Mode ``capture`` is kept for the project's own timing of scan capture. It has
no asynchronous clocks, so the paths from the APB registers to the core
registers are timed for hold at the SS and FF corners.

Every mode has a setup uncertainty of 25 ps and a hold uncertainty of 10 ps,
derates of 5% early and late on cells and nets, and 10% on the SRAM macros,
which have a typical view only.

Port budgets
------------

Budgets count from the mean clock arrival at the registers (``at_mean_arrival``).
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. Every
``-min`` delay is 0. The top sets the cells' 320 ps transition limit on every
pin, since the slices' timing models carry no slew limit at their pins and
take every setup and hold value at zero input slew.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Mode ``func``
     - Modes ``shift``, ``capture``
   * - top
     - ``upd_*``
     - 330 ps outside
     - 3 ns
   * - top
     - ``eng_*``
     - 420 ps outside
     - 3 ns
   * - top
     - ``apb_*``
     - 5 ns outside, on ``apb_clk``
     - 3 ns, on ``core_clk``
   * - top
     - ``core_rst_n``, ``scan_*``
     - half the period
     - 3 ns
   * - slice
     - ``eng_*``
     - 480 ps outside, so 353 ps inside
     - 3 ns
   * - slice
     - every other port
     - half the period
     - 3 ns

The slice's engine budget leaves the top 60 ps between the slice pin and the
top's engine port.

Exceptions
----------

The crossings between ``apb_clk`` and ``core_clk`` in mode ``func`` are bounded
by ``set_max_delay 833 -ignore_clock_latency`` in both directions, with
``set_false_path -hold``. The crossings are four-phase handshakes whose data is
held while the request is high, so one core period makes sure that the data has
settled before the synchronized request is seen. There are no clock groups.

The top's SDC has one false path more: setup to the slices' scan inputs
(``u_slice*/scan_in[*]``) in modes ``func`` and ``capture``. Both modes hold
``scan_en`` at 0. In the slice's final netlist each ``scan_in`` bit reaches,
through buffers and inverters only, nothing but the SI pin of its chain's
first scan flop, whose SE pin the slice's ``scan_en`` drives through buffers
and an even number of inverters; in the top's final netlist each slice's
``scan_en`` is driven from the top's the same way. So no
register can take a scan input in those modes. ``make scan-cone-check``
(``tests/scan/scan_in_cone.py``, part of ``make scan-check`` and so of ``make
signoff``) proves both on the final netlists, and ``make scan-rejects`` shows
it failing on a slice whose scan input also reaches a D pin and on a top
whose slice enable comes from a gate (``tests/cases/scan_in_cone_bad.v``).
Setup to those pins is timed in mode ``shift``; hold stays timed in every
mode. The slices' pins are endpoints where a slice is a hardened block and
lie inside paths where its netlist is linked in, so the SDC takes
``-through`` for hierarchical pins and ``-to`` otherwise. The flow
false-paths the same setup for its repairs (``flow/backend.tcl``).

Timing models
-------------

When the environment variable ``SDC_TIMING_MODEL`` is set, the file leaves out
``set_driving_cell``. The slice's Liberty views for the top are written so,
because ``write_timing_model`` would otherwise count the driving cell into
every arc.

Flow use
--------

The flow reads mode ``func`` and then frees ``scan_en`` with a false path from
it, so that repair buffers the scan enable net, which case analysis would hide.
The levels' test-mode scenes (``hold_modes``) time that net in mode ``shift``
and repair its hold, and sign-off times it there.
