Back-end flow
=============

The flow is a chain of Yosys and OpenROAD stages under ``make``, one script a
stage in ``flow/``, with the settings of each level in ``flow/fd_slice.tcl``
and ``flow/fd_top.tcl``. Each stage reads the database of the stage before and
writes its own under ``build/LEVEL/``, with its reports beside it. A stage
runs again when the content of one of its inputs changes (a stamp holds the
hash of the inputs), not when only their dates do. The top is built on the
routed slice's views (LEF and one Liberty file a corner).

OpenROAD reads a stage's script as it goes: a route run whose script was
edited during the run failed after two hours of detailed routing, at its last
lines, on a command cut in two (``_antennas``), and its database was lost.
A script is therefore never edited in place while a stage may read it; a new
file renamed over the old one leaves a running stage reading the old.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Does
   * - synth
     - ``synth.tcl``
     - Yosys with ``read_slang``: clock gates by ``clockgate``, flops on the
       scan-ready masters, ABC against the period; a clock gate whose enable
       folded to a constant 1 is replaced by a wire (``clock_gate_map.v``),
       since OpenSTA passes no clock edge through it
   * - scan
     - ``scan_replace.tcl``
     - flops to scan flops, clock gates' test enable to ``scan_en``
   * - floorplan, pdn
     - ``floorplan.tcl``, ``pdn.tcl``, ``LEVEL_macros.tcl``, ``LEVEL_grid.tcl``
     - outline, macros, pins, rows and taps; the power grid, and at the top the
       bump points for the drop analysis and sign-off
   * - global, place
     - ``global_place.tcl``, ``place.tcl``
     - timing-driven global placement, repair, legalization; a level may pad
       masters (``cell_padding``: the top's OA222x2 and OA22x2 read
       multiplexers get one site each side)
   * - stitch
     - ``scan_stitch.tcl``
     - eight chains by location (``doc/scan.rst``)
   * - cts
     - ``cts.tcl``
     - see below
   * - tree_edit (top only)
     - ``tree_edit.tcl``
     - two edits of the built tree ahead of global routing (see below)
   * - global_route
     - ``global_route.tcl``
     - see below; saves the repaired, filled database before detailed routing
   * - skew (top only)
     - ``skew.tcl``
     - useful skew on the global route stage's database, then setup and hold
       repair again (see below)
   * - route
     - ``route.tcl``
     - detailed routing of that database
   * - eco
     - ``eco.tcl``
     - see below
   * - mend (top only)
     - ``mend.tcl``
     - late port registers' trim buffers out, hold buffers, the ECO stage's
       marker nets routed again (see below)
   * - trim (top only)
     - ``trim.tcl``
     - capture registers under the setup margin at SS take a faster flavour
       (see below)
   * - final, gds, views
     - ``final.tcl``, ``gds.py``, ``abstract.tcl``, ``views.tcl``
     - checks, DEF, netlist, SPEF, reports as sign-off reads the layout; GDS;
       the slice's LEF, and its Liberty views one corner a session, with the
       hand-off's corrections to ``write_timing_model`` (Integration notes,
       Timing views)

Clock tree stage
----------------

Macro clock pins, the slices' clock pins at the top and the test clock mux's
``core_clk`` input are held off the tree builder. After the tree:

- the top's clock pin drives the root through a buffer beside it
  (``clock_port_buffer``), so that the port's wire across the die is driven
  hard and insertion does not grow with the die;
- each SRAM's clock pins get a buffer of their own, fed from the net of their
  branch whose arrival plus one buffer step is nearest the branch's
  registers (both levels). The step is then measured on the placed buffer,
  and an SRAM more than half a step off the branch's mean moves to the net
  that the measured step puts nearest. The engine queues' two clock pins had
  come out about 47 ps behind the feeding net's driver against the 25 ps
  assumed;
- the slices' clock pins are driven from a trunk buffer at the centre of the
  four pins, one buffer beside each pin, and registers clocked well ahead of
  the latest are trimmed one buffer a round (top);
- the test clock mux's ``core_clk`` input is fed, through a few buffers, from
  the ungated core tree net whose arrival puts the APB registers at the core
  registers' mean. The offset from the mux input to those registers is
  measured in function mode (``core_clk`` up to the mux cell with
  ``scan_mode`` free, then ``apb_clk`` from the mux output to its registers'
  mean), and the buffer count is corrected from the measured arrival. In shift
  and capture the APB domain then sits with the core's registers instead of a
  whole APB tree behind them.

Registers on port paths outside 75% of the port window (5% of the period)
around the registers' mean are then pulled toward it: an early one gets a
buffer on its clock pin, a late one moves to the net that feeds its clock
buffer. A gate's output is never left, so gating stands. Repair at both
corners follows: design rules, setup, port skew buffers for input registers
that an input port reaches late and that stay inside the window with one
more buffer (never on a hardened block's pin), hold, and setup again. A
hardened block's scan inputs are false paths for setup in function mode,
since they lead only to its chains' scan inputs.

Tree edit stage (top)
---------------------

On the top's tree the spine gate, which clocks about 4,000 registers, sits
about 45 um east of the leaf buffer that feeds it, and its own register
branch (the crossbar's grant, credit and stage registers among them) hangs
below a chain of 12 delay buffers. The ingress registers and those crossbar
registers then share no clock beyond the root buffer, and the 5% derate
falls on about 400 ps of tree on each side of the ingress-to-crossbar loop
(run record Useful skew and the routed top, Where the tree parts). The stage
makes two edits through the timer's own commands, then legalizes:

- the branch's first buffer is fed through a copy of the spine gate (same
  enable and test enable) placed beside it and clocked from the first-level
  trunk net nearest to it; the delay chain is removed. The stage fails if the
  spine gate has no single delay chain of at least four buffers. Since the
  edit also moves the crossbar's registers earlier on the clock, it is first
  made in a trial session of its own (the same script with
  ``TREE_EDIT_TRIAL=1``, legalized, on placement parasitics) and kept only
  where the trial raises the loop's slack at SS; otherwise the branch stays
  as the tree stage built it;
- a first-level clock gate whose clock driver lies more than 40 um away is
  fed through one trim buffer beside it, from the ungated tree net within
  25 um whose arrival plus the buffer's 22 ps at SS comes within 10 ps of
  the gate's old arrival; a gate with no such net is kept and logged.

The edits are written to ``tree_edit.txt`` with the trial's figures and the
loop's slack before and after (the trial's own log is
``tree_edit_trial.log``). On the tree stage's database of ``a6f6c45`` the loop went from -11.7 to
+19.3 ps at SS on placement parasitics, two far gates were fed anew, and skew
over both levels read 88.7 ps at SS (85.0 before). Hold at FF fell to -14.7
ps on scan inputs, which the global route stage's hold repair takes. On the
tree stage's database of the RTL with the ingress slot list (``3d2e6cb``),
the same edit took the loop from +2.9 to -31.8 ps at SS, which is why it is
now tried first.

Global route and route stages
-----------------------------

Global route, then repair on its parasitics: design rules with a 25% slew
margin (40% at the top, ``route_slew_margin``; the extracted wires of the
routed top read 112 slew misses at SS where global route had found 6), setup,
hold, and setup again, since hold buffers lengthen some setup paths.
Legalization and the incremental route follow. A level may repair setup once
more after them
(``route_setup_after_legalize``), since legalization took setup at SS from
+5.2 to -36.1 ps on the slice and from +5.1 to -42.3 ps on a development
route of the top. A level may list test modes (``hold_modes``; the top
lists shift and capture) whose hold is then repaired with setup guarded in
every mode. Their scenes are defined when the database is loaded, since
OpenROAD cannot clear constraints or add scenes once parasitics are
estimated, and their constraints are read after function mode's repairs.
Their register libraries are read without the ``when`` condition on the clock
gates' arcs, as sign-off reads them: with the stock arcs OpenSTA passes no
clock through a gate whose test enable is held at 1, and in shift only 2,935
of the top's 6,976 registers were clocked. Fill goes in ahead of detailed
routing. The global route stage ends there and saves its database, so that
detailed routing (the route stage) can be run again without the repairs. A
level may cap the router's passes (``detail_route_end_iter``; the top stops
after pass 4).

At the top, the skew stage comes between global route and detailed routing.
Setup repair cannot mend a register whose clock arrives well before that of
the registers that feed it. On the top's tree the ingress ports and the
crossbar part near the root, so the 5% derate falls on nearly the whole
insertion of both: at the tree stage the worst setup path, from an ingress
head register into a crossbar credit counter, was launched at 548.6 ps and
captured at 457.6 ps at SS, where the two registers' own arrivals differ by
about 19 ps. The stage routes the saved database again without its
fill, and moves each register that fails setup at SS behind one more trim
buffer (``BUFx4``) on its own clock net. A register is moved only where the
paths that it launches keep 22 ps above the setup margin at SS and its data
and scan inputs keep 13 ps above the hold margin at FF, the buffer's delay at
a light load at each corner. Three rounds at most are made, and the moves
are written to ``skew_moves.txt``. A register on a port path is never
moved, since sign-off holds those within 5% of the period of the mean (a
moved ingress ready register read 52.8 ps from it), nor one whose clock
would then arrive after the latest register or SRAM clock of both levels at
SS or FF, so that the hierarchy's skew does not grow.

Before the moves, the stage splits long leaf clock nets. The global router
keeps a clock net on the clock layers only where no register is on it, so a
leaf net that spans far is routed on the signal layers: the control's
register branch of about 70 um ran on M2 and M3 on the routed top and read
83.4 ps of clock slew at TT against 60 ps. A clock net driven by a buffer
whose register clock pins read more than 90 ps at SS on the fresh global
route has its registers grouped, 25 um at most from the group's farthest
register, each group behind a trim buffer at its centre. The net keeps only
buffers and the tree's dummy loads, and the groups are written to
``skew_clock_split.txt``. Slew is then repaired once more with the global
route stage's margin, since the repairs and legalization after that stage's
own slew repair had left 53 nets over it on the last top (its crossbar send
registers' ``SE`` pins came out at 336 to 349 ps on the extracted wires).
Setup and hold are then repaired in
function mode, the layout legalized and routed incrementally, setup repaired
and legalized once more, and the fill put back. The test modes are not loaded, since they clock these registers
from the same tree and the hold at their scan inputs is timed in function
mode as well.

ECO stage
---------

A setup round and a hold round on the routed database with extracted
parasitics at both corners. ``repair_timing`` does not serve on a routed database in this
OpenROAD (it stopped with RSZ-0074 under an incremental global route, with
EST-0104 on mixed parasitics, and with a segmentation fault in swapMaster's
global-route callback), so the round is scripted:

- extraction runs in a session of its own (``extract.tcl``), since
  ``extract_parasitics`` drops the router's patches from the database in
  memory;
- setup first: while an endpoint's setup slack at SS is under
  ``eco_setup_margin`` (5 ps unless a level sets it), the slowest stage of
  its worst path that has a faster flavour of the same cell takes it (R to L
  to SL, among the flavours that the level loads; flops and clock gates are
  left alone). The kit's flavours of a cell differ only in their implant
  layers, so the wires stand. A swap that brings the hold slack through the
  cell at FF under the hold margin, and lower than it was, is undone. The
  swaps are listed in ``eco_swaps.txt``. On the rebuilt slice (run record
  Top rebuilt on the present flow) six swaps took setup at SS from -10.0 to
  +5.4 ps with hold at FF unchanged at 8.9 ps;
- hold by swaps next: while an endpoint's hold slack at FF is under
  ``eco_hold_margin`` (0 ps unless a level sets it), the first stage of its
  worst path that has a slower flavour of the same cell takes it (SL to L to
  R). A swap that brings the setup slack through the cell at SS under
  ``eco_setup_margin``, and lower than it was, is undone. These swaps are
  appended to ``eco_swaps.txt`` as ``hold swap`` and ``hold undone``. On the
  rebuilt top two swaps held and one was undone; most failing paths there
  run from a flop's output straight to the next flop's scan input, or through
  an input buffer and a hold buffer already at R, and have no stage to slow;
- slew next: the driver of each pin over its slew limit takes the next
  faster flavour, under the same hold guard as the setup round. On the old
  routed top it mended ``_39600_/Y`` (360.3 ps) and left the eight scan
  enable pins of one long net, whose driver was already SLVT; the route
  stage's wider slew margin at the top is for that net;
- the buffer round below runs unless a level sets ``eco_hold_buffers`` to
  0. Hold endpoints left without it stay open and are counted in
  ``eco_slack.txt``. The slice needs it for its input ports, where the
  registers' late clock leaves nothing for a flavour swap to slow (run record
  ECO routing and the slice's hold);
- in the buffer round, each endpoint whose hold slack at FF is under
  ``eco_hold_margin`` gets a chain of buffers in front of its pin, as
  many as its slack needs at an estimated 9 ps each to reach the route
  stage's hold margin (``hold_margin``), and fewer where its setup slack at
  SS would not bear 18 ps each; ports are left out;
- only the new cells move: every other instance is locked while the rows are
  legalized;
- the fill goes back where it was, and a fill cell that a new cell overlaps
  gives way to one-site filler cells of its flavour on the free sites, so
  that the routed wires keep the cells they were routed against;
- the nets that lost a load are unrouted and the incremental global route
  follows;
- the tree's non-default rules (double spacing on its root and gate nets)
  are taken off before detailed routing. Run again on a routed database, the
  router read them against the wires that the route stage had drawn under
  them: 773 of the 789 markers that an earlier form of the round left on the
  slice after its second pass, 558 of them against the M2 rails, none of them
  read by sign-off's deck. The clock wires keep the spacing they were drawn
  with;
- detailed routing runs with a marker report each pass
  (``eco_drc.rpt-N.rpt``). Should it stop with DRT-1231 (a pin without an
  access point, seen on nets that no edit touched), the wires of the nets it
  names are destroyed and it runs once more; a second stop fails the stage.
  That retry has not been needed on the slice since the rules came off,
  and the top has not run the round since;
- the result is extracted and reported again (``eco_slack.txt``).

On the rebuilt slice the round put 14 buffers before three input port
registers; the router went 28, 18, 8 and 0 markers in 15 minutes at 5
threads, and hold at FF went from -26.1 to +1.8 ps with setup at SS unchanged
at +9.6 ps (run record ECO routing and the slice's hold).

With no hold endpoint to mend, or with the buffer round off, the routed
database passes on with the swaps alone, its wires unchanged.

Mend stage (top)
----------------

``flow/mend.tcl`` runs on the top's ECO stage database, ahead of the final
stage (``make top-mend``). It reads the extracted layout, makes three repairs
that the stages before it leave open on the top, and routes them.

Port registers that arrive late on the routed wires come first. The tree
stage balances the registers on port paths on placement parasitics, partly
with trim buffers (``clock_trim_*``). A trim buffer whose port registers
arrive more than ``mend_port_guard`` (0.8) of the port window (5% of the
period) after the registers' mean at a loaded corner is taken out, and its
loads are clocked from the net that fed it. Where a load lies farther than
``mend_trim_reach`` (25 um) from that net's driver, the trim buffer is resized
to ``mend_trim_master`` (BUFx12f) instead, because taking it out left three
registers at 66.1 ps of clock slew at TT in an earlier form of the stage. The
tree's own buffers are kept.

Hold at FF is then mended in function mode and in the test modes that the
level lists (``hold_modes``). Each endpoint under ``mend_hold_target`` (4 ps)
gets a buffer at its pin, one at a time and timed again after each, in up to
four rounds, as long as its setup slack at SS keeps ``mend_setup_cost`` (18 ps)
a buffer over the setup margin. The changed nets carry no wire in that timing,
which reads the data early and the new buffers short, so the estimate errs
toward more hold delay. Room is made by taking out the fill cells within 3 um
and two rows of the endpoint's cell. Every other cell is locked while the rows
are legalized, and the gaps are filled again with filler cells only, since
decap cells placed anew had landed under routed M1 wires.

At the fast corner the stage reads the slice by its early view, whose
clock-to-output gives each output's earliest arrival. The view that the other
stages read there takes each output's latest path (10.2 to 14.7 ps later at
FF), so their hold on the slices' outputs reads high. Sign-off of the top reads
the same early view at FF (``signoff/fd_top.toml``).

Last, the wires of the nets named in the ECO stage's last marker report
(``eco_drc.rpt``) are destroyed with those of every net that the first two
repairs changed. The tree's non-default rules come off as in the ECO stage,
and the router runs up to ``mend_route_end_iter`` (16) passes, with the ECO
stage's retry after DRT-1231. The result is extracted and reported in
``mend_slack.txt``, ``mend_clock.txt`` and ``mend.txt`` (the port registers'
spread).

Trim stage (top)
----------------

``flow/trim.tcl`` runs on the mend stage's database, ahead of the final stage
(``make top-trim``). Each endpoint under ``trim_setup_margin`` (5 ps) at SS
whose capture register has a faster flavour of the same cell takes it, one
step at a time (R to L to SL), until the endpoint meets the margin. A faster
register has a shorter setup time. The ECO stage swaps only data path stages,
and on the top it leaves the update inputs' paths to the port registers'
``upd_ready`` with no faster stage. The flavours differ only in their implant
layers, so the routed wires stand and nothing is routed again. A faster
register also launches earlier, so a swap is undone where it takes the worst
hold slack at FF at the register's inputs, or through its output (which,
with scan enable free, counts the next register's scan input), under
``trim_hold_margin`` (4 ps) and below what it was.

The margin stands for the port budgets' reference register. The SDC times
each port from the register nearest the clock's mean arrival at every loaded
corner (``at_mean_arrival``). The flow loads the slow and fast corners
together, and on the routed top sign-off picked another register, whose
arrival stood 1.9 ps later at SS: an update input path that read +1.6 ps in
the final stage read -0.3 ps in sign-off, on the same parasitics. Swaps and hold figures are written to ``trim.txt``, and the result
to ``trim_slack.txt``.
