Tree edit and the top's clock classes
=====================================

The top of run record Useful skew and the routed top failed sign-off on
clocks (port skew 52.8 ps against 41.65 ps, clock slew 83.4 ps against
60 ps) and kept setup at -11.6 ps at SS on the loop from the ingress head
registers into the crossbar's grant and credit registers. This pass adds a
top-only stage that edits the built tree, changes the skew stage in three
ways, and routes the top again from its tree stage's database (the slice and
the top's stages up to the tree are unchanged and were not run again).

Tree edit stage
---------------

``flow/tree_edit.tcl`` runs between the tree stage and global routing (doc
flow notes, Tree edit stage). On the tree stage's database, ``make
top-tree_edit THREADS=4`` at ``a6f6c45`` (95 s) wrote:

.. code-block:: text

   spine branch: clkbuf_regs_1_core_clk/A fed from clknet_1_0_0_core_clk (2.4 um) through
     tree_edit_spine_gate, 12 delay buffers removed, arrival 377.8 ps before
   gate _41490_: clock driver clkbuf_leaf_12_core_clk 87.2 um away, now fed from
     delaynet_92_core_clk (24.5 um) through tree_edit_feed_0, estimate off by 3.5 ps
   gate _41513_: clock driver delaybuf_0_core_clk 69.2 um away, now fed from
     clknet_leaf_13_core_clk (22.9 um) through tree_edit_feed_1, estimate off by 8.9 ps
   gate _41483_: clock driver 40.7 um away, no tree net within 25 um and 10 ps of its arrival, kept
   gate _41482_: clock driver 54.9 um away, no tree net within 25 um and 10 ps of its arrival, kept
   loop ingress to crossbar at SS: -11.7 ps before, 19.3 ps after

.. list-table::
   :header-rows: 1

   * - Placement parasitics, SS
     - Before the edits
     - After
   * - setup (worst)
     - -11.7 ps (the loop)
     - -8.0 ps (a crossbar leaf gate's enable)
   * - hold at FF
     - -0.1 ps
     - -14.7 ps (scan inputs; the global route stage's hold repair takes them)
   * - skew over registers and SRAM pins of both levels
     - 85.0 ps
     - 88.7 ps
   * - insertion, latest
     - 573.4 ps
     - 573.4 ps

A first form of the gate rule took any net within 25 um and moved gate
``_41482_`` onto the slices' clock feed, 262 ps off its arrival: insertion's
minimum fell to 240.6 ps and hold to -210 ps. The rule now keeps a gate
whose best net is more than 10 ps off.

Global route stage
------------------

``make top THREADS=12`` at ``a6f6c45`` ran the global route stage on the
edited tree in 41 minutes (2,463 s), against 2 hours 5 minutes on the last
tree, since setup repair had less to mend:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - global route
     - -34.5
     - -20.9
   * - slew (232 nets, 413 buffers), setup, hold (935 buffers) repairs
     - -11.0
     - +2.4
   * - setup again after legalization
     - -6.5
     - -10.8
   * - shift and capture hold (-56.4 ps at FF before)
     - -6.5
     - +5.0 in every mode

The last tree's stage ended at -41.3 ps at SS.

Skew stage
----------

Three changes to ``flow/skew.tcl``, each from a cause read on the last top:

- registers on port paths are no longer moved, nor one whose clock would
  then arrive after the latest register or SRAM clock of both levels at SS
  or FF. Sign-off's port skew of 52.8 ps was at an ingress ready register
  that the stage had moved;
- a leaf clock net whose register pins read more than 90 ps at SS on the
  fresh global route has its registers grouped behind trim buffers. The
  global router holds a clock net to the clock layers (M4 to M7) only where
  no register clock pin is on it. The control's register branch
  ``clknet_2_0_0_core_clk_regs`` (a ``BUFx16f`` with 10 registers up to
  70 um away) had been routed on M2 and M3: its guides on the last top's
  skew database were 30 on M2, 17 on M3 and 3 on M4, and it read 83.4 ps of
  slew at TT at sign-off. On the fresh route it reads 135.5 ps at SS; the
  next net, which passes at sign-off, reads 76.6 ps;
- slew is repaired again, with the global route stage's margin, ahead of the
  stage's setup and hold repairs. On the last top's global route database a
  fresh route read 53 nets over the margin, worst 285 ps at SS at the
  crossbar send registers' ``SE`` pins (336 to 349 ps on the extracted
  wires at sign-off); a trial of ``repair_design`` there put 80 buffers on
  them and left one pin over 200 ps (was 180), with setup unchanged.

``all_fanout`` is not a command of this OpenROAD; port registers are the
endpoints of paths from the data inputs and the startpoints of paths to the
outputs: 2,312 registers, against sign-off's 2,177 port registers.

The first run of the stage, before the slew repair was added (``1fe1c82``,
313 s), ended at +4.0 ps at SS and +5.0 ps at FF, and was stopped so that
the slew repair could go in. The second (``e24e46a``, 389 s):

.. code-block:: text

   skew: 1 clock nets over 90 ps split behind 2 buffers
   skew: 2312 registers on port paths kept; latest clock 574.9 ps at SS, 386.5 ps at FF
   skew: round 0, 16 endpoints under 5.0 ps at SS, 3 registers delayed, 13 left
   skew: round 1, 13 endpoints under 5.0 ps at SS, 0 registers delayed, 13 left
   skew: 3 buffers inserted
   skew_repaired_1 slow setup_wns 4.0 setup_tns 0.0 hold_wns 35.1 hold_tns 0.0
   skew_repaired_1 fast setup_wns 174.4 setup_tns 0.0 hold_wns 4.7 hold_tns 0.0

The slew repair found 44 nets and put 69 buffers on them; the hold repair
added 30 buffers. The three registers delayed are
``u_ingress.g_port[1].u_port.read_pointer[1]_reg`` (-5.1 ps),
``u_xbar.credit_count[3][2]_reg`` (-4.3 ps) and
``u_split.u_cutter.beyond[2]_reg`` (+3.8 ps). The last top's stage had
delayed 48 registers behind 20 buffers and ended at -11.9 ps.

Power, gating and drop on the last top's final netlists
-------------------------------------------------------

``make power-check ir-check POWER_THREADS=3`` on the final netlists of the
last top (sign-off run at ``ac39783``) and the signed-off slice
(``57407f3``), with sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - flops behind a gate
     - 99.66% (31,029 of 31,135; top 98.65%, each slice 99.95%)
     - at least 95%
   * - SRAM enables through the idle run
     - 106 enables of 53 SRAMs, none high or unknown
     - all low
   * - standard-cell power, idle / two of eight / full load
     - 5.051 / 27.226 / 56.550 mW
     -
   * - idle
     - 8.93%
     - at most 15%
   * - two of eight ports
     - 48.14% (was 49.29% on the old builds)
     - at most 45% (miss)
   * - macro power at the Liberty figures, idle / two / full
     - 6.832 / 112.721 / 191.777 mW
     -
   * - static drop at 1.25 times full load, top
     - 1.158% on VDD, 1.248% on VSS (worst at the spine's delay buffers,
       132.9, 148.2 um)
     - at most 3%
   * - at each slice's pins with the slice's own drop added
     - 0.907% to 0.970% on VDD, 0.873% to 0.901% on VSS
     - at most 3%
   * - slice alone, 1.25 times
     - 0.327% on VDD, 0.328% on VSS
     - within its 0.4% share

The drop estimate takes the specification's SRAM powers: 16.8 mW of SRAMs
within a slice (24.7 mW with its cells), and at the top 108.2 mW fixed, the
four slices at 24.7 mW each and the spine's five register files.

Detailed routing
----------------

``make top THREADS=12`` at ``e24e46a`` routed the skew stage's database in
2 hours 16 minutes (8,190 s), capped at pass 4 as before:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (min)
     - Last top (14 threads)
   * - 0
     - 25,818
     - 29
     - 26,149
   * - 1
     - 7,633
     - 40
     - 7,648
   * - 2
     - 6,584
     - 31
     - 6,391
   * - 3
     - 584
     - 22
     - not read
   * - 4
     - 119
     - 11
     - 85

All 119 markers lie in the western spine, x 0 to 80 um and y 100 to 180 um
(38 end-of-line keep-outs, 37 metal spacings, 29 shorts, 15 cut and
end-of-line spacings), as the last top's 85 did.

ECO and final stages
--------------------

On the extracted routing, before any change, setup read -30.4 ps at SS
(the global-route estimate had +4.0 ps) and hold -19.7 ps at FF. The ECO
stage (27.5 minutes, 1,652 s):

.. code-block:: text

   eco: 40 cells swapped to a faster flavour for setup, 0 undone for hold; worst setup 5.2 ps at SS
   eco: 0 cells swapped to a slower flavour for hold, 0 undone for setup; worst hold -19.7 ps at FF
   eco: 0 drivers swapped to a faster flavour for slew, 0 undone for hold; 0 pins over their slew limit
   eco: 78 hold endpoints to mend, 0 left (ports or no setup slack)
   eco: 101 hold buffers
   eco slow setup_wns 5.0 setup_tns 0.0 hold_wns 28.8 hold_tns 0.0
   eco fast setup_wns 179.4 setup_tns 0.0 hold_wns -0.3 hold_tns -0.4
   eco: 0 setup and 2 hold endpoints open

No pin is over its slew limit on the extracted wires (7 at SS on the last
top). The buffer round's routing went 200, 117, 114, 56 and 13 markers in
five passes. The 13 left are 7 shorts, 5 metal spacings and one
end-of-line keep-out; 11 of them lie at the west edge (x 4.0 to 4.4 um, y
119.6 to 132.0 um and 170.2 um), one at (41.9, 146.4) um.

The final stage (284 s) reads setup +5.0 ps at SS and hold -0.3 ps at FF,
and its own clock report 545.7 ps of latest register insertion at SS, 83.1
ps of skew over the top's registers and 102.0 ps over both levels' registers
and SRAM pins (564.6 to 462.6 ps).

Sign-off
--------

``signoff run signoff/fd_top.toml -j 12 --record`` at ``44c0ed7`` (30
minutes):

.. code-block:: text

   SIGNOFF FAIL fd_top (not signed off): 22 passed; failed: clocks, electrical;
     open: routing, ir, drc, lvs, slack

.. list-table::
   :header-rows: 1

   * - Check
     - Last top (``ac39783``)
     - This top (``44c0ed7``)
   * - setup at SS
     - -11.6 ps, 5 endpoints (the loop)
     - +6.5 ps, every mode
   * - hold at FF
     - 0.0 ps in func; -0.08 ps in shift and capture (one input)
     - -0.3 ps on 2 endpoints in func, 3 in shift and capture:
       ``u_xbar.send_second[1][160]_reg/QN`` to
       ``u_ingress.g_port[6].u_port.entry[0][35]_reg/SI``
   * - electrical
     - 7 slew pins at SS (8 at FF), worst 349.0 ps
     - none; fails only on its pending row, with nothing under it
   * - clock slew at TT
     - 83.4 ps at 11 pins
     - passes; fails only on its pending row
   * - port skew at SS
     - 52.8 ps, 4 of 2,177 (two moved ready registers)
     - 46.1 ps, 32 of 2,177 (42.0 ps at TT, 3 over), worst
       ``u_ingress.g_port[1].u_port.entry[3][46]_reg`` at 538.4 ps against
       the mean 492.3 ps
   * - routing
     - 9 markers, 6 shorts
     - 13 markers, 6 shorts, 12 of them at the west edge (x 4.0 to 4.5 um)
   * - drc
     - 2 M4.AUX.3
     - 4 M4.AUX.3 at (4.03 to 4.13, 124.75 to 126.36) um
   * - lvs
     - 3 shorts
     - 3 shorts (net17775 to upd_data[309], VDD to VSS to net12375 to
       net15971, net21299 to net21302)
   * - ir (``tool:`` row)
     - 2.05% on VDD
     - 2.05% on VDD, at chunk queue 3's register file
   * - power
     - 259.7 mW
     - 259.5 mW

The two failures are pending rows that nothing fails under any more (clock
slew and electrical slew); they are removed. The two hold endpoints are the
ECO stage's: its buffer round counts each buffer's delay from an estimate,
and left them at -0.3 ps. The port skew's cause has not been read: the skew
stage moved no port register, the registers' mean fell by 2.9 ps, and the
ingress entry registers of port 1 arrive about 5 ps later than the last
top's. The routing markers moved from the spine's middle (x 52 to 64 um) to
the west edge beside the update pins and the rails.

With the two rows removed, ``signoff run signoff/fd_top.toml --only
clocks,electrical --out build/signoff/fd_top_pending -j 4`` on the same
database reads electrical PASS (19 of 19) and clocks OPEN, 16 of 18 items
passing, port skew at SS and TT being the open ones.

Own checks
----------

``make signoff SIGNOFF_RUN=0 SIGNOFF_JOBS=4`` at ``44c0ed7`` on the final
netlists of this top and the signed-off slice:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, setup at SS
     - +6.5 ps in func, shift and capture
   * - flat timing, hold at FF
     - -1.5 ps in every mode: ``u_slice0/u_router.split_data[57]_reg`` to
       ``u_split.arrival_data[0][43]_reg`` (-1.50 ps) and ``[0][15]``
       (-1.44 ps), then the top's scan inputs (-0.32 and -0.06 ps), and in
       shift and capture ``u_control.u_snapshot_sink.u_req_sync.stage1_reg``
       (-0.23 ps); at SS +28.8 ps in func and +20.4 ps in shift and capture
   * - clock tree across the hierarchy
     - pass: 462.6 to 545.7 ps at SS over registers and SRAM pins of both
       levels, 83.1 ps of skew, port registers within 25.5 ps of their mean
       (3,225 of them)
   * - scan shift
     - pass: 8 chains of 755 to 756 flops in the slice, 8 chains of 3,887 to
       3,891 flops through the four slices at the top (31,107 scan flops,
       3,943 cycles, 923 s of simulation)
   * - X check, SLVT share, utilization
     - pass (top 71.5%)
   * - clock gating, SRAM enables
     - pass: 99.66% of flops behind a gate (top 98.65%, each slice
       99.95%); 106 enables of 53 SRAMs low through idle
   * - standard-cell power, idle / two of eight / full load
     - 5.026 / 27.003 / 56.313 mW: idle 8.93% (pass), two of eight 47.95%
       against 45% (miss; 48.14% on the last top's netlists)
   * - drop at 1.25 times full load, specification's SRAM powers
     - pass: top 1.020% on VDD and 1.137% on VSS, at a slice's pins with
       its own drop 0.968% and 0.899% at worst, slice alone 0.327% and
       0.328%

The verdict lines read signoff_fd_slice pass and signoff_fd_top FAIL (the
recorded run, before the two rows were removed); 5 checks failed in all:
the top's sign-off, flat hold in three modes, and the two-of-eight power.
