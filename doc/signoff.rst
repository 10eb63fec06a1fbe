Sign-off checks
===============

Each level of Saurimo-FD is signed off with the ``signoff`` command, first
``fd_slice`` and then ``fd_top``. At the top the slices are timed through their
Liberty view, and a few targets of the specification are not measured by the
command at all. The project's own checks cover these on the final netlists,
parasitics and databases of both levels, read as one design where the target
spans the hierarchy.

``make signoff`` runs ``signoff run`` on both levels, records each verdict and
then runs the own checks in the order of the table below. Each check writes its
log under ``build/own/``, and the run ends with a table of results. The target
fails when a verdict is FAIL or missing, or when any own check fails or can't
run. A verdict of OPEN is recorded and does not fail the target, because what
failed is then listed as pending.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Check
     - Reads
     - Passes when
   * - ``xcheck``
     - RTL of ``fd_top``, the macro models, the clock gate model
     - No control output is unknown from the end of the minimum reset until
       1,024 core cycles after its release, and ``upd_ready`` is high on every
       port by then.
   * - ``flat_MODE_CORNER``
     - Both final netlists, each level's SPEF, the top's SDC
     - Setup and hold slack are not negative in modes ``func``, ``shift`` and
       ``capture`` at SS and FF, every loaded net carries parasitics, and every
       register and macro clock pin is reached by a clock.
   * - ``clock_tree``
     - Clock arrivals of the ``func`` session at SS
     - Insertion delay is at most 595 ps, skew over all registers of both
       levels at most 100 ps, and every port register lies within 5% of the
       period of the port registers' mean.
   * - ``slvt_share``
     - Both final netlists
     - At most 32% of the standard cells are SLVT in each level and over the
       chip.
   * - ``utilization_LEVEL``
     - ``build/LEVEL/final.odb``
     - The figure is reported. It fails above 100%, or above a ceiling given in
       ``SIGNOFF_UTIL_MAX_PCT``. The specification states no ceiling.
   * - ``scan-check``, ``power-check``, ``ir-check``
     - The make targets of scan and power
     - The target passes. A target that is not defined fails.

Running
-------

After the verdicts, the own checks run in three groups side by side: the X
check, SLVT share and utilization; flat timing (``SIGNOFF_JOBS`` sessions at
a time) and then the clock tree check, which reads the arrivals of func at
SS; and the make targets of scan and power, one after another. Each check
writes its own log and result line, and the summary lists them in the order
of the table above; a check that wrote no result line counts as failed.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Make variable
     - Default
     - Use
   * - ``SIGNOFF_RUN``
     - 1
     - 0 skips the sign-off runs and takes the verdicts from
       ``build/signoff/LEVEL/report.json``.
   * - ``SIGNOFF_JOBS``
     - 2
     - Jobs of each sign-off run, and flat timing sessions at a time.
   * - ``SIGNOFF_FLAT_MODES``
     - ``func shift capture``
     - Modes of the flat timing sessions.
   * - ``SIGNOFF_STAGE``
     - ``final``
     - ``placed`` reads the views that ``make signoff-placed`` writes from the
       placed databases, for use before the final layout exists.
   * - ``SIGNOFF_SLICE_NETLIST``, ``SIGNOFF_TOP_NETLIST``
     - ``build/signoff/LEVEL/layout/final.v``
     - Final netlists.
   * - ``SIGNOFF_SLICE_SPEF_SLOW`` and the three others
     - ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``
     - Extracted parasitics.
   * - ``SIGNOFF_SLICE_ODB``, ``SIGNOFF_TOP_ODB``
     - ``build/LEVEL/final.odb``
     - Final databases.

``make signoff-rejects`` runs every own check on its bad inputs and calls
``scan-rejects`` and ``power-rejects``. It passes only if every bad input is
rejected with the message that names its fault.

Four-state simulation after reset
---------------------------------

The testbench ``tests/signoff/fd_xcheck_tb.sv`` drives ``fd_top`` in Icarus
Verilog from the unknown state in which every register and macro word starts.
Both resets are asserted by an edge before the first clock edge. The outputs
are checked from the end of the minimum reset length given in the interface
manual (Saurimo-FD interface, section Resets), 48 core cycles and four APB
cycles, and each reset is released at the next edge of its clock. Every input
other than the clocks and resets is held at 0, which is idle for every port,
so ``scan_mode`` and ``scan_en`` are 0 too.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Outputs checked
     - Sampled at
   * - top
     - ``upd_ready``, ``eng_valid``, ``scan_out``
     - every falling edge of ``core_clk``
   * - top
     - ``apb_pready``, ``apb_pslverr``
     - every falling edge of ``apb_pclk``
   * - each slice
     - ``xbar_credit``, ``chunk_credit``, ``split_valid``, ``eng_valid``,
       ``scan_out``, ``stat_busy``, ``stat_sweep``, ``stat_bist_done``,
       ``stat_survivors``, ``stat_repeats``
     - every falling edge of ``core_clk``

``eng_data``, ``apb_prdata`` and ``stat_bist_fail`` are data that is valid
only with its qualifier, so they are not checked.

Icarus 13 can't read one construct of the RTL. An enum variable assigned a
conditional of two of its labels (``state <= c ? A : B``) is refused with
"This assignment requires an explicit cast", although the language allows it.
The script therefore compiles a copy of the RTL in which each line that Icarus
names gets a cast to the variable's own type. At present these are
``rtl/fd_apb.sv`` line 195 and ``rtl/fd_top_control.sv`` line 231, and the log
lists them. Icarus also makes an ``always_comb`` process with a constant part
select sensitive to the whole vector, which changes no value.

Note that an ``if`` on an unknown condition takes its ``else`` branch in RTL
simulation, so an unknown that hardware would keep can disappear. The resets
are asserted ahead of the first clock edge so that the reset synchronizers give
a known reset from the first cycle, and a register without a reset then stays
unknown.

Flat timing
-----------

Each mode and corner is timed in a session of OpenSTA of its own. The slice's
final netlist and the top's are read and linked as ``fd_top``. The top's SPEF is
read as it is and the slice's once for each of ``u_slice0`` to ``u_slice3``
(``read_spef -path``), before the top's SDC. The libraries are the PDK's NLDM
views of all three threshold voltages at the corner and the macros' typical
views.

OpenSTA passes no rising edge through an ``ICGx1`` whose ``ENA`` or ``SE`` is
tied high while its clock arc carries a ``when`` condition, and synthesis ties
``ENA`` high on some leaf gates. The sequential libraries are therefore read
from a copy in the session's folder without that condition on the clock arcs.
In the placed netlists 135 registers of the crossbar have no clock arrival
without it.

The top's SDC derates only the top's macros by 10%. The session gives
``fakeram7_256x32`` the same derate, as the slice's SDC does. While the SDC is
read, ``at_mean_arrival`` sees only the top's own registers, as in the top's
run, so that the port budgets count from the same reference. Over the
registers of both levels the mean came about 23 ps earlier at FF, which read
hold at -24.8 ps on the update ports' entry registers against -1.8 ps in the
top's run. A session fails when the reference is no register of the top. Clocks
are propagated once the tree is built. A session fails on a negative slack, on
a loaded net without parasitics, on a register or macro clock pin that no clock
reaches, and on an unclocked register, a loop or a bad generated clock that
``check_setup`` reports. Its reports (WNS and TNS,
endpoints, worst paths, annotation) are in ``build/own/flat_MODE_CORNER/``.

Clock tree across the hierarchy
-------------------------------

The ``func`` session at SS writes the arrival of ``core_clk`` at the clock pin
of every edge-triggered register and every macro clock pin of both levels to
``build/own/arrivals.txt``. An arrival is taken midway between the early and the
late arrival, so that the derates cancel. Clock gates and latches are not
sinks. The port registers are those that the update and engine ports reach
through logic alone, at either level. Macro clock pins count for the insertion
delay and are reported against the registers' mean, but not in the skew.
Sinks of the APB clock are counted and not judged. A register counts under a
clock only if the timer propagates that clock to its clock pin in the mode:
``all_registers -rise_clock`` lists a register under every clock of its
fan-in, case analysis aside, and so listed the APB domain's registers, which
sit behind the test clock mux, under ``core_clk`` at about 180 ps (the
figures of make signoff before this rule). A register that no clock reaches
in the mode fails the session. The SRAMs' clock pins, which ``all_registers``
lists too, count once, as macros (before this rule they also counted as
registers, in the skew).

SLVT share and utilization
--------------------------

The SLVT share counts the instances of cells named ``*_ASAP7_75t_R``, ``_L`` and
``_SL`` in each final netlist. Macros and the slice instances are not counted,
and taps and fill are not in the netlist. The chip counts four slices and the
top.

Utilization is the area of the cells, taps and macros over the core area, as
in the sign-off placement check. Fill and decap cells are left out. At the top
the four slices count as macros.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Input
     - Rejected with
   * - ``xcheck_ready_reset``
     - ``tests/cases/signoff_xcheck_ready_reset.patch``, ``upd_ready`` without
       its reset
     - ``upd_ready`` unknown in reset
   * - ``xcheck_patch_missing``
     - a patch that does not exist
     - the patch does not apply
   * - ``flat_timing_uncertainty``
     - ``tests/cases/signoff_flat_timing_uncertainty.sdc``, a setup
       uncertainty of 900 ps
     - setup slack below -500 ps
   * - ``flat_timing_no_spef``
     - a top SPEF that does not exist
     - missing file
   * - ``clock_tree_skew``
     - ``tests/cases/signoff_clock_skew_150ps.txt``, 150 ps between registers
     - skew over all registers
   * - ``clock_tree_no_ports``
     - the same list without port registers
     - no port registers
   * - ``slvt_heavy``
     - ``tests/cases/signoff_slvt_heavy.v``, 3 SLVT cells of 5
     - SLVT share of ``fd_slice``
   * - ``slvt_no_netlist``
     - a netlist that does not exist
     - missing netlist
   * - ``utilization_ceiling``
     - the slice's database against a ceiling of 40%
     - above 40%
   * - ``utilization_no_database``
     - a database that does not exist
     - missing database

Results on the placed databases
-------------------------------

No level has been through a full sign-off run yet. The checks were run with
``make signoff SIGNOFF_RUN=0 SIGNOFF_STAGE=placed`` on the views that
``make signoff-placed`` wrote from the databases of ``make slice-place`` and
``make top-place``. Those have no clock tree and carry estimated parasitics,
and every figure that involves the SRAMs rests on their typical views, so the
figures are estimates. The verdicts, the clock tree check and the checks of
scan and power were not part of that run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``xcheck``
     - Pass. ``upd_ready`` is high on every port from core cycle 318.
   * - Flat timing, ``func``
     - SS setup WNS -5.7 ps (TNS -38.7 ps), SS hold -29.3 ps, FF setup
       190.6 ps, FF hold -14.7 ps, with ideal clocks and no hold repair.
   * - Flat timing, ``shift`` and ``capture``
     - Setup above 6 ns at both corners, hold -29.3 ps at SS and -14.7 ps
       at FF.
   * - ``clock_tree``
     - Not measured, no clock tree.
   * - ``slvt_share``
     - Slice 0.00% (0 of 27,424), top 4.92% (1,588 of 32,290), chip 1.12%.
   * - ``utilization``
     - Slice 64.2%, top 78.3%.

The worst hold slack at SS is the removal check of the APB reset synchronizer
from ``apb_presetn``, and the worst hold slack of ``core_clk`` paths is
-7.4 ps on the update port data into the ingress buffers.
