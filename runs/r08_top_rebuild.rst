Top rebuilt on the present flow
===============================

This pass adds a setup round to the ECO stage, takes the slice through it,
and rebuilds the top from the slice's new views with the flow of run record
Slice rebuilt, test clock feed and route repairs.

ECO stage: setup round by threshold-voltage swap
------------------------------------------------

The slice's final report read setup -10.0 ps at SS on 3 endpoints after the
route stage (run record Slice rebuilt, test clock feed and route repairs),
and the ECO stage had no setup round. The kit's flavours of a cell (R, L, SL)
have the same footprint and pins in their LEF and differ only in the implant
layers (RVTN and RVTP against LVTN and LVTP, or SLVTN and SLVTP), so a cell
can take a faster flavour on the routed database without new wires. The
round (``doc/flow.rst``, ECO stage) swaps the slowest stage of the worst path
one at a time and undoes a swap that takes hold through the cell under the
hold margin at FF. The slice loads R and L only, the top also SL.

On the routed slice of ``296e5bb``, with a margin of 5 ps, ``make slice
THREADS=4`` redid ECO, final, GDS and views in about 8 minutes::

    swap place6002 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L at u_bist.g_bank[4].u_march.active_reg/D (-10.0 ps, stage 119.0 ps), hold 118.3 -> 108.7 ps
    swap _40853_ OR4x1_ASAP7_75t_R -> OR4x1_ASAP7_75t_L at u_clocks.g_bank[3].u_gate.u_icg/ENA (-4.6 ps, stage 80.7 ps), hold 202.4 -> 199.1 ps
    swap place5744 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L at g_bank[6].u_bank.u_survivors.head_data[50]_reg/D (-1.0 ps, stage 94.5 ps), hold 212.7 -> 204.9 ps
    swap place4642 BUFx10_ASAP7_75t_R -> BUFx10_ASAP7_75t_L at _41010_/ENA (0.2 ps, stage 57.3 ps), hold 132.0 -> 128.0 ps
    swap _40792_ AND3x4_ASAP7_75t_R -> AND3x4_ASAP7_75t_L at u_clocks.g_bank[7].u_gate.u_icg/ENA (0.7 ps, stage 79.9 ps), hold 207.6 -> 203.5 ps
    swap _27984_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L at g_bank[3].u_bank.u_queue.slots[40]_reg/D (4.7 ps, stage 63.0 ps), hold 145.7 -> 139.1 ps

    final slow setup_wns 5.4 setup_tns 0.0 hold_wns 33.9 hold_tns 0.0
    final fast setup_wns 185.9 setup_tns 0.0 hold_wns 8.9 hold_tns 0.0
    final slow registers 6042 insertion_max 431.8 insertion_min 340.0 skew 91.8 mean 368.4

The clock report is unchanged byte for byte. The slice's views did change:
the LEF gains five LVTN obstruction rectangles (the abstract carries the
cells' implant layers), and the Liberty's constraint values move by under
0.01 ps. The top's first stages had been started on the views before the
swaps; that run was stopped in its tree stage and started again from scan
insertion on the new views, so that the top below is built from the views
that ``make`` writes.

Slice sign-off after the swaps
------------------------------

``signoff run signoff/fd_slice.toml -j 6 --record`` on the new final stage,
21.5 minutes beside the top's early stages: SIGNOFF OPEN, 26 checks pass;
slack now passes (54 of 54 items: setup +5.4 ps at SS, hold +8.9 ps at FF);
power 61.514 mW at TT. The one open item is port skew, as before:
``u_clocks.root_enable_reg`` at 431.8 ps against the port registers' mean
of 368.4 ps at SS (63.4 ps against 41.65; 47.3 ps at TT).

Port skew: cause
----------------

The full-clock path into ``u_clocks.root_enable_reg/D`` on the final slice
(extracted, SS) shows the register's clock pin behind ``port_skew_07180``
(BUFx4_ASAP7_75t_R, 28.2 ps), the one port skew buffer that the tree stage
added (``cts: 1 port skew buffers``). Without that buffer the register sits at
about 374.6 ps, 6 ps from the mean. The buffer was added because the path
from ``xbar_wake`` (input delay half the period, 416.5 ps) missed setup
after the tree: synthesis built the enable ``xbar_wake || wake_arrival ||
slice_active || !root_gate_en || clock_on`` with ``xbar_wake`` at the deep end
of an eight-gate chain (OR4, NOR2, AND4, NAND2, OR2, OR5, OR5, OR4; 334 ps
from the port buffer to D), since synthesis sees no input delay. With the
buffer the path meets setup by 26.6 ps; without it, it would miss by about
1.6 ps. The tree stage's rule adds a port skew buffer without regard to the
port window. Not changed in this pass: a change to the slice's tree stage
changes its views and so the top's inputs.

Power of the two-of-eight run, by kind
--------------------------------------

The own power check on the final netlists of the previous runs (run record
Top routed to GDS) read the two-of-eight run at 48.47% of full load. The
same activity (the last ``make power-check`` dumps), with the present
slice's final netlist and SPEF and the previous top's, split by level and by
kind of cell (clock: clock gates and clock tree buffers by name; sequential;
combinational; the SRAMs apart), in mW at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - Two of eight
     - Full load
     - Share
   * - top clock
     - 4.64
     - 8.08
     - 57%
   * - top sequential
     - 2.50
     - 4.99
     - 50%
   * - top combinational
     - 7.32
     - 13.28
     - 55%
   * - slices' clock
     - 6.27
     - 11.44
     - 55%
   * - slices' sequential
     - 2.95
     - 8.29
     - 36%
   * - slices' combinational
     - 7.07
     - 16.88
     - 42%

OpenSTA's own grouping reads the clock network at 18.7 of 145 mW (cells and
SRAMs) in the two-of-eight run and 30.5 of 257 mW at full load. The clock
trees (about 39% of the cell power at two of eight, 31% at full load) and
the top's logic are the parts that fall least with the load. This split was
read once and not broken down further (hold buffers apart, say).

Port skew: a trial of the cause's fix
-------------------------------------

A development build of the slice through the tree stage (``make slice-cts
THREADS=4`` in a scratch checkout, not committed), with the enable's own
terms kept as one net (``(* keep *) logic root_hold``) so that ``xbar_wake``
stands one gate ahead of the register: synthesis gave 18,855 logic cells
(18,594 before), the tree stage added no port skew buffer, and the slice's
registers spanned 365.5 to 433.0 ps at SS after repair (skew 67.4 ps, mean
388.7 ps), against 349.4 to 440.4 ps (91.0 ps) in the slice's build. That
tree put another port register early instead: ``input_data[24]_reg`` at
341.5 ps, 47 ps ahead of the mean, behind five hold buffers on long wires,
with setup -73.3 ps at SS from ``xbar_data[38]``. So the RTL change removes
the late register, but the slice's tree stage needs its own pull of the port
registers toward the mean, both ways; nothing of it is in this pass.

Top, tree stage
---------------

``make top THREADS=14`` from scan insertion on the new slice views. The tree
stage took 72 minutes (hold and setup repair most of it)::

    tree slow setup_wns -187.1 setup_tns -18006.9 hold_wns -78.2 hold_tns -97937.5
    tree slow registers 6814 insertion_max 545.5 insertion_min 515.3 skew 30.2 mean 527.2
    tree slow hierarchy insertion_max 600.3 insertion_min 497.1 skew 103.2
    cts slow setup_wns 3.8 setup_tns 0.0 hold_wns 11.1 hold_tns 0.0
    cts fast setup_wns 160.1 setup_tns 0.0 hold_wns -1.0 hold_tns -1.8
    cts slow registers 6814 insertion_max 541.4 insertion_min 507.0 skew 34.4 mean 523.8
    cts slow hierarchy insertion_max 619.9 insertion_min 496.4 skew 123.5

2,819 hold buffers (5,424 in the development run on the previous views).
Across the hierarchy the tree stage starts 3.2 ps over the 100 ps skew
limit, since the slice's own registers span 91.8 ps and the four slices'
clock pins arrive 11.4 ps apart (157.1 to 168.5 ps). After repair it is
123.5 ps: the slices' pins read 188.1, 168.5, 156.4 and 168.3 ps, slice 0's
later by 19.6 ps, one BUFx4_ASAP7_75t_SL. The tree stage's port skew rule
added it (``cts: 1 port skew buffers``; the ``-net`` warning of a single
load pin): it delays the clock pin of a cell that an input port reaches
late, and a hardened block's clock pin is such a pin. On the tree stage's
database (placement parasitics, SS) the only input paths into a slice that
missed setup were ``scan_in[1]``, ``[2]`` and ``[3]`` into slice 0's scan
inputs (-52.4, -10.7 and -5.6 ps), which func mode times with scan enable
free: the flow lifts setup to the flops' SI pins, not to a block's scan
inputs. The rule should leave blocks alone, and the scan
inputs of blocks should have the false path that SI pins have; neither is
changed in this pass, since the tree stage took 72 minutes and both levels
would be rebuilt.

Top, route stage
----------------

3 h 0 min (10,780 s) at 14 threads, 2 h 16 min of it in detailed routing::

    global_route slow setup_wns -32.5 setup_tns -2870.6 hold_wns 8.4 hold_tns 0.0
    global_route fast setup_wns 149.6 setup_tns 0.0 hold_wns -10.4 hold_tns -818.5
    repaired slow setup_wns -13.4 setup_tns -152.3 hold_wns 25.4 hold_tns 0.0
    repaired_again slow setup_wns -11.4 setup_tns -12.2 hold_wns 25.4 hold_tns 0.0
    repaired_again fast setup_wns 169.7 setup_tns 0.0 hold_wns -1.3 hold_tns -4.6

Global routing had no overflow (17.45% of the resources, M7 2.04%).
Detailed routing went 25,803 / 7,851 / 6,990 / 699 / 102 markers over the
five passes that the top allows (24,788 / 7,701 / 6,075 / 402 / 90 in run
record Top spine height, where the run that stopped after pass 4 left 141).
No antenna violation. All 102 markers lie in the western spine (x 3.5 to
71.6 um, y 136.1 to 185.0 um), the same place as before, 44 of them between x
40 and 60 um and y 140 and 160 um: 24 end-of-line keep-outs on M2, 22 metal
spacings on M3 (several against VSS rails and between clock root nets), 21
shorts on M2 to M4. The padding of the read multiplexers did not clear that
spot; the update ports' entry from the west edge and the clock root's
double-spaced nets there remain the likely cause, not yet broken down.

Top, ECO stage
--------------

On the extracted routed top::

    route slow setup_wns -46.3 setup_tns -902.1 hold_wns 16.8 hold_tns 0.0
    route fast setup_wns 166.6 setup_tns 0.0 hold_wns -4.0 hold_tns -47.5
    route slow registers 6814 insertion_max 538.3 insertion_min 495.2 skew 43.1 mean 515.2
    route slow hierarchy insertion_max 603.8 insertion_min 481.5 skew 122.3

Extraction reads setup 35 ps worse than the route stage's estimate, all of
it in the crossbar's send registers (``u_xbar.send_head`` and
``send_second`` bits 100 to 190, fed through the OA22x2 and OA222x2 read
multiplexers) and its credit counters. The setup round swapped 41 cells (R
to L on the multiplexers and NAND2 gates, L to SL on buffers), none undone
for hold, and reached +5.3 ps at SS.

First attempt (at ``7915e0e``, buffer round). The hold round found 37
endpoints under 0 ps at FF (worst -4.0 ps) and added 37 buffers; 50 of
94,555 fill cells gave way to 213 one-site filler cells. Its detailed
routing ended the first pass with 1,305 markers after about 20 minutes. That
run was stopped in the second pass, and the stage was run again from the
routed database (``make top THREADS=14``, same flow): the first pass again ended at 1,305 markers (20 min 51 s), the second at
1,169 (21 min 13 s: 314 metal spacings on M1, 733 on M2, the rest end-of-line
keep-outs, shorts and cut spacings), and the third stopped after 11 minutes
with ``[ERROR DRT-1231] Pin u_split.g_return\[0\].u_return.entry\[2\]\[35\]_reg/SI
does not have access point``, a pin on a net that no buffer had touched. The
router's peak memory was 27.5 GB. A round that routes again at about 20
minutes a pass, from 1,305 markers where the route stage had left 102, does
not fit the top.

Second attempt (``17b7023``, swaps only). The ECO stage now mends hold by
swapping cells on the failing paths to a slower flavour, and leaves the
buffer round to levels that set ``eco_hold_buffers`` (``doc/flow.rst``, ECO
stage). The slice's ECO stage reran first, since its script changed: its
database came out identical byte for byte (1 min 29 s at 4 threads), so its
final stage and views stood. At the top (``make top THREADS=14``)::

    eco: 41 cells swapped to a faster flavour for setup, 0 undone for hold; worst setup 5.3 ps at SS
    eco: 2 cells swapped to a slower flavour for hold, 1 undone for setup; worst hold -4.0 ps at FF
    eco: 35 hold endpoints to mend, 0 left (ports or no setup slack)
    eco: buffer round off (eco_hold_buffers 0), 35 hold endpoints left open

Two input buffers went from L to R (entry registers of ingress port 7, -2.2
and -0.4 ps); the third, ``input12568`` on ``upd_data[65]``, was undone (setup
29.7 to 4.1 ps). The worst paths, read on the ECO database with its
extracted parasitics at FF in a scratch session, have nothing left to slow:

- ``upd_data[65]`` to ``u_ingress.g_port[1].u_port.entry[3][1]_reg/D``
  (-4.0 ps): the input delay counts from the register nearest the mean
  (319.1 ps at FF), the data passes an input buffer (L) and a hold buffer
  (R), and the capture register sits on a late branch behind a chain of the
  tree builder's root delay buffers;
- ``u_ingress.g_port[6].u_port.entry[2][3]_reg/QN`` to ``entry[3][3]_reg/SI``
  (-3.6 ps) and most of the others: a flop's output straight to the next
  flop's scan input, both R, the capture branch later than the launch.

So the top keeps 35 hold endpoints under 0 ps at FF (worst -4.0 ps, total
-44.6 ps), all in the ingress ports' entry registers. Mending them needs
the tree stage (a hold margin that counts these scan paths, or the port
registers pulled toward the mean), not this stage.

The ECO script was then reorganized (``7138467``: one procedure for the next
flavour and one for the worst slack through a cell); ``make slice-eco`` and
``make top-eco`` ran again and both databases came out identical byte for
byte, so the final stages, GDS and sign-off runs below stand for that
revision too.

Top, final stage and GDS
------------------------

``make top THREADS=14`` at ``17b7023``, final stage::

    final slow setup_wns 5.3 setup_tns 0.0 hold_wns 16.8 hold_tns 0.0
    final fast setup_wns 166.6 setup_tns 0.0 hold_wns -4.0 hold_tns -44.6
    final slow registers 6814 insertion_max 538.3 insertion_min 495.2 skew 43.1 mean 515.2
    final slow hierarchy insertion_max 603.8 insertion_min 481.5 skew 122.3
    final fast registers 6814 insertion_max 360.7 insertion_min 328.0 skew 32.8 mean 345.0
    final fast hierarchy insertion_max 369.2 insertion_min 295.0 skew 74.2
    gds: 1687 port labels, 1687 pin shapes in fd_top

The flow's own slew report on the final database lists 10 pins over 320 ps
at SS (worst 360.3 ps at ``_39600_/Y``, then the scan enable pins of nine
crossbar send registers, 321 to 333 ps), against 112 in the top of run
record Top routed to GDS. The routed picture is
``doc/images/fd_top_routed.png``.

Top, sign-off run
-----------------

``signoff run signoff/fd_top.toml -j 12 --record`` on that top (``17b7023``;
about 30 minutes, drc the longest at 1,787 s): **SIGNOFF OPEN**, 22 checks
pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, corners, parasitics,
clocks, sdc, constrained, exceptions, goals); routing, ir, drc, lvs, slack,
electrical and levels are open, each miss under a pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +5.3 ps at SS, +114.9 at TT, +168.8 at FF in func; hold in
       func +16.8 ps at SS, +7.2 at TT, -3.6 at FF (33 endpoints, ingress
       entry registers); in shift and capture hold -21.2 ps at SS (11),
       -38.0 at TT (41), -52.0 at FF (86), from the APB domain's request and
       acknowledge registers into the core's synchronizers
   * - clocks
     - passes: insertion 515.2 ps at SS (the registers' mean), skew 67.3 ps,
       port skew 23.1 ps at SS of 41.65 (2,175 port registers), clock slew
       51.9 ps at TT of 60
   * - electrical
     - 10 slew pins at SS over 320 ps (worst 360.3 ps), 8 at TT, 9 at FF
   * - routing
     - 91 rule markers (24 end-of-line keep-outs on M2, 16 metal spacings
       on M3, 21 shorts), all in the western spine
   * - drc
     - 316 markers in 173 of 864 windows: 4 M4.AUX.3 in the western spine,
       312 M4.W.3 inside the SRAMs of the two mirrored south slices
   * - lvs
     - 15 shorts
   * - ir
     - 2.59% on VDD and 2.63% on VSS against the top's 1.9% share
   * - power
     - 307.3 mW on the workload at TT (macros 282.2 mW, cells 25.1 mW)
   * - size, placement
     - 25,901 cells after synthesis, 45,140 placed, utilization 73.0%
   * - coverage, mutants
     - lines 100%, branches 99.8%; mutants 93.3% (28 of 30 caught)

The M4.W.3 markers come in a regular pattern (pairs of edges 0.216 um
apart, repeating every 0.768 um in y) at x 79 to 86 um, 20 to 30 um and 150
to 160 um of the die, that is inside the fakeram7_256x32 pairs of slices 2
and 3. The top's GDS holds no M4 wire of its own there (its DEF was
searched). The top's run reads that SRAM from the slice's GDS as layout,
where the slice's own run takes it as a black box from its LEF pins. Why
only the south slices show them (whether the windows drawn or the mirroring)
and where the shapes come from is not found yet.

Own checks of make signoff
--------------------------

``make signoff SIGNOFF_RUN=0 SIGNOFF_JOBS=3`` at ``17b7023`` read the final
netlists and parasitics of the two recorded runs (slice ``e8f10c9``, top
``17b7023``). Scan shift took 19 minutes at the top (3,943 cycles), the
whole run about 40 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff_fd_slice, signoff_fd_top
     - OPEN, OPEN
   * - xcheck, slvt_share, utilization
     - pass: SLVT slice 0%, top 14.00%, chip 3.35%; utilization slice
       70.7%, top 73.0%
   * - flat_func_slow
     - fail: setup -54.2 ps (TNS -126.2) on
       ``u_slice2/u_chunk.u_fifo.boundary_data[29]_reg/D``, -40.3 ps on
       ``u_slice0``'s ``boundary_data[37]``, then three slice paths of -14.7
       to -7.2 ps; hold +16.2 ps
   * - flat_func_fast
     - fail: hold -24.8 ps (TNS -5,880) on the ingress entry registers of
       update ports 1, 3 and 7 (``entry[3][1]_reg/D`` first), and -16.8 ps
       on the removal of the core reset synchronizer from ``core_rst_n``
   * - flat_shift, flat_capture
     - fail: hold -21.2 ps at SS and -52.0 ps at FF (TNS -8,370), the top's
       own shift and capture misses
   * - clock_tree
     - fail (see below)
   * - scan-check
     - pass: the top's chains 3,887 to 3,891 flops through slices 0 to 3
       and the top's segment, the slice's 755 to 756; no bit wrong
   * - power-sources-check
     - pass
   * - power-check
     - fail: idle 9.38% of full load (pass), two of eight 49.06% (29.35 of
       59.82 mW of standard-cell power) against 45%; gating 99.07% (top
       96.01%, slice 99.95%); 106 SRAM enables low through idle
   * - ir-check
     - pass: at 1.25 times full load 1.37% on VDD (slice 1 through the
       top's grid) and 1.46% on VSS (the top)

The flat sessions count each input's budget from the mean arrival of every
register of the hierarchy (the SDC's ``at_mean_arrival``), where the top's
own run counts from the top's registers: that is the likely reason the
same ingress entry registers read -24.8 ps flat against -4.0 ps in the
top's own report; it was not checked. The flat setup misses are slice
registers fed by the top's chunk words, whose drivers are among the slew
misses of the top's sign-off run.

The clock tree check first read 178.3 to 600.5 ps and 422.2 ps of skew: it
counted the APB domain's 153 registers under ``core_clk`` at about 180 ps,
since ``all_registers -rise_clock core_clk`` lists every register in the
clock's fan-in, case analysis aside, while in func only ``apb_clk`` reaches
them through the test clock mux; and it counted the SRAMs' clock pins as
registers as well as macros. The check now keeps a register under a clock
only where the timer propagates that clock to its pin (306 pins left out in
func: the 153 APB registers under ``core_clk`` and ``apb_pclk``), and counts
the SRAMs once, as macros (``be35c21``, ``doc/signoff.rst``). ``make signoff``
was run again on the same inputs::

    level      sinks       count    min ps   mean ps    max ps
    top        registers    6814     495.2     515.2     538.3
    top        macros         10     450.0     461.7     473.6
    u_slice0   registers    6042     487.9     516.3     579.7
    u_slice0   macros         16     532.7     565.3     600.5
    u_slice1   registers    6042     470.3     498.7     561.2
    u_slice2   registers    6042     455.9     484.2     546.9
    u_slice3   registers    6042     471.9     500.3     562.9

    insertion delay, registers and macros              600.5     595.0 FAIL
    skew over all registers                            123.9     100.0 FAIL
    port registers from their mean (3225)               41.0      41.6 pass

Slice 0 is the latest (one port skew buffer on its clock pin, above) and
slice 2 the earliest; within each slice the registers span about 91 ps.

Development trial: port registers at the slice's tree stage
------------------------------------------------------------

Not part of the flow of this revision. In a scratch checkout with its own
build folder (2 threads through the tree stage, 4 for routing), three
changes together:

- RTL: the root enable's terms other than ``xbar_wake`` kept as one net
  (``(* keep *) logic root_hold``), so that ``xbar_wake`` (input delay half
  the period) takes one gate to ``u_clocks.root_enable_reg``;
- tree stage: before the port skew rule, the registers on port paths
  (endpoints of paths from data inputs, startpoints of paths to outputs) are
  pulled toward the registers' mean when the tree put them more than 75% of
  the port window (31.2 ps) from it: an early one gets a buffer on its clock
  pin, a late one moves to the net that feeds its clock buffer, never past a
  clock gate; the port skew rule then adds a buffer only where the register
  stays inside that window, and leaves hardened blocks' pins alone;
- a setup false path to hardened blocks' ``scan_in`` pins, as the SI pins
  have, so that func mode does not time scan inputs into a slice.

Tree stage of the slice::

    cts: port registers round 0, mean 391.1 ps, 0 early and 2 late nets outside 31.2 ps
    cts: port registers pulled toward the mean: 0 buffers on early ones, 3 clock pins moved up
    cts: 0 port skew buffers
    cts slow setup_wns -73.3 setup_tns -73.3 hold_wns 39.8 hold_tns 0.0
    cts slow registers 6042 insertion_max 426.1 insertion_min 365.5 skew 60.6 mean 388.7

against 1 port skew buffer, setup +6.3 ps and a 91.0 ps span on the flow of
this revision. The one setup miss is ``xbar_data[38]`` to
``input_data[24]_reg``, after legalization, through an input buffer and
four hold buffers that hold repair had added (6,845 hold buffers in all,
6,401 on the flow of this revision); a scratch session on the trial's
database read that path's hold at +119.7 ps at FF, so most of those
buffers are not needed there. At the route stage::

    global_route slow setup_wns -89.8 setup_tns -2731.1 hold_wns 31.9 hold_tns 0.0
    repaired slow setup_wns -2.8 setup_tns -7.8 hold_wns 44.7 hold_tns 0.0
    repaired_again slow setup_wns 3.2 setup_tns 0.0 hold_wns 44.7 hold_tns 0.0

(the flow of this revision: -36.0, -30.8 and +4.2 ps). Detailed routing
at 4 threads read 13,977 markers after its first pass and was stopped in the
second, 45 minutes in, for want of time. Whether the slice's port skew then
passes sign-off needs the routed, extracted trial and a sign-off run; the
top's part (the rule off blocks, the scan false path) was not tried at the
top.

``make signoff-rejects`` at ``fd8d966`` (the clock tree rule and the folded
loop in): every own check was rejected on its bad inputs, among them the
flat timing session (an uncertainty above the period, a missing SPEF) and
the clock tree check (150 ps of skew, no port registers); ``0 bad inputs
not rejected``.
