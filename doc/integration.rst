==============================
Crake-DTH integration notes
==============================

1 Placement in the chip
=======================

Crake-DTH sits between the frame reader to the north, the output channel to
the south, the video input block to the west and the memory controller to the
east. It is one flat level with a die of 2,525.28 x 1,262.52 um, the long side
north. The pixel stream enters on the north edge, the residue and bit-plane
streams and the test pins leave on the south edge, and the fabric write bus
enters on the west edge and leaves on the east edge at the height of the bus
channel, each bit at one height on both edges. The signal pins are on Metal2
on the north and south edges and on Metal3 on the west and east edges, with
``clk`` on Metal4 and ``fab_clk`` on Metal5. Their spans on each edge, as
placed in release-42, are given in the Crake-DTH specification, section 13.3,
and the exact pin shapes in the block's LEF.

2 Clocks
========

The block needs the dither clock ``clk`` at 118 MHz on the north edge and the
fabric clock ``fab_clk`` at 133 MHz on the west edge. Their periods and
uncertainties are given in the Crake-DTH specification, section 12.1. The
clocks are asynchronous to each other and no signal crosses between them, so
the chip constraints can declare them as asynchronous groups. Either domain
works while the clock of the other is stopped. Each clock pin
drives a trunk inside the block, and the block's clock latency is given in its
Liberty view. In shift mode both clocks run at 25 MHz.

The insertion delay from each clock pin to the registers, measured on the
routed and extracted layout of release-42 by the project's clock report, is
given in the following table. Each figure is the mean of the registers of
the clock, with their range in parentheses.

+-------------+------------------------------+------------------------------+------------------------------+
| Clock       | Slow corner                  | Typical corner               | Fast corner                  |
+=============+==============================+==============================+==============================+
| clk         | 2.618 ns (2.285 to 3.182)    | 1.588 ns (1.386 to 1.908)    | 1.061 ns (0.924 to 1.255)    |
+-------------+------------------------------+------------------------------+------------------------------+
| fab_clk     | 1.265 ns (1.093 to 1.424)    | 0.779 ns (0.676 to 0.861)    | 0.527 ns (0.461 to 0.580)    |
+-------------+------------------------------+------------------------------+------------------------------+

Release-43 builds the clock trees below their roots from sg13g2_buf_4
(Crake-DTH specification, section 14), and the figures above were not measured
on it. Its clock tree stage balanced the registers of ``clk`` at 3.098 ns and
those of ``fab_clk`` at 1.355 ns at the slow corner, on placement parasitics.
Its routed insertion delays were not read, and the chip takes the latency of a
release from that release's Liberty view.

3 Resets and sequencing
=======================

The resets ``rst_n`` and ``fab_rst_n`` are active low and may be asserted and
released asynchronously. Each is synchronized inside the block on both edges,
``rst_n`` through three stages and ``fab_rst_n`` through two. The port
registers leave and enter reset one clock ahead of the logic behind them, so
no port takes a transfer while that logic is in reset. A reset must stay low
for at least 4 periods of its own clock, as derived in the Crake-DTH
specification, section 8.3, and its clock must run during that time, because
the block clears its registers synchronously. The two resets are independent
and need no order at power-up or later.

After ``rst_n`` is sampled low, ``pix_in_ready`` and the output valids fall
just after the second edge that follows, and the pixel beats taken up to then
are lost. After ``rst_n`` is released the engine is idle. The first beat that
it accepts comes three clocks after the release is sampled, and pixel beats
are discarded until a configuration beat arrives. After ``fab_rst_n`` is
released, the first bus beat taken is the one sampled at the second
``fab_clk`` edge after the release is sampled. Earlier beats are dropped,
because the bus has no ready. The edge-by-edge timing is given in the
Crake-DTH interface specification, section 7.

4 Port timing
=============

The block's budgets assume the external delays, drivers and loads given in the
Crake-DTH specification, section 12.2, counted from the mean clock arrival at
the port registers. The frame reader, the output channel and the two bus
neighbours must keep to those delays, and the block meets its share inside.
Each port has a register next to it inside the block. Outputs come straight
from a register, except that each bit of ``bp_out_data`` passes one polarity
gate after its register (Crake-DTH specification, section 11).

5 Obligations of the source
===========================

The frame reader must send a configuration beat before every subframe, then
the B x C/2 pixel beats of the subframe in word order. It must sustain one
beat per clock on average. Its stalls, together with those of the receivers,
must fit within the spare clocks of a subframe given in the Crake-DTH
specification, section 5.4. The residues of one subframe must come back with
the targets of the next, and the first subframe of a field is flagged in its
configuration beat so that no residue is read. The last subframe of a field
must have a share of 0, because its residues are not read again.

6 Obligations of the receivers
==============================

The receivers of the residue and bit-plane streams must take one beat per
clock on average and may stall within the same allowance. A receiver must
start a subframe at a beat with its first flag at 1 (``res_out_first``,
``bp_out_first``), and it must realign on that flag whenever its count
disagrees. A subframe can end early after a configuration beat inside it, or
it can be cut by a reset of the dither domain alone, and only the first flag
shows the start of the next one.

7 Fabric bus
============

A beat sampled at edge n of ``fab_clk`` appears at the east pins just after
edge n + 1, unchanged, which is a latency of one ``fab_clk`` period from pin
to pin plus the delays inside the budgets. A beat can be sent at each edge.

8 Scan and test mode
====================

The block has nine scan chains. Chains 0 to 7 are clocked by ``clk`` and chain
8 by ``fab_clk``, and no chain mixes clocks. In shift mode ``scan_en`` and
``test_mode`` are held at 1 and both clocks run at 25 MHz. With
``test_mode`` = 1 all clock gates inside the block are open and both reset
synchronizers are bypassed, so the reset pins act directly. The streams work
in functional mode alone, in which ``scan_en`` and ``test_mode`` must be held
at 0.

9 Power
=======

The block's supply pins are on TopMetal1. TopMetal2 is left free over the
whole block for the chip's grid, and the kit's spacing rules for wide
TopMetal2 lines above it are the chip's to meet. The block keeps its own
static IR drop within 2% of the supply on each rail. That figure is the
block's share only, and the chip-level drop adds to it.

The supply pins are 33 VDD and 33 VSS straps on TopMetal1, 2.20 um wide and
running over the whole die height. They alternate 37.8 um apart, with the
first VSS strap centred at x = 28.96 um and the first VDD strap at
x = 66.76 um. The block expects the chip to feed VDD and VSS from horizontal
TopMetal2 straps that cross every one of these pins in at least four rows,
spread evenly over the block's height. The sign-off drop figure is computed
with the supply fed at the crossings of four rows at y = 157.81, 473.44,
789.08 and 1,104.70 um, 132 points for each net, and reads 0.17% on VDD
and 0.20% on VSS (release-42).

10 Hand-off views
=================

The release handed over is release 1.4, built by release-48. Its views come
from the ECO 1 layout, which ``make eco1`` builds on release 1.3's routed
database and writes into ``build/eco1/flow/final/views``. The command
``make views`` builds the same views of release 1.3 into
``build/flow/final/views``. Release 1.4 is not signed off. On the ECO 1
layout the sign-off command passes 30 checks and leaves its goals open on the
power goal alone, at 114.26 mW against 110.7 mW. Setup is met by +0.010 ns
at the slow corner and hold by +0.081 ns at the fast corner. Every one of the
project's own checks passes on that layout: the clock slew check, the trunk
report (Crake-DTH specification, section 14), the TopMetal2 check, the kit's
antenna deck, the four-state simulation, the scan shift simulation and the
model check below. Each view is written in an OpenROAD session of its own,
and each timing model in a session that holds one corner and reads that
corner's own parasitics. The views are given in the following table, with the
target of ``make`` that rebuilds each one alone.

+-------------+---------------------------------+-------------------+------------------------------------------+
| View        | Files                           | Target            | Content                                  |
+=============+=================================+===================+==========================================+
| GDS         | crake_dth.gds                   | view-files        | Layout of the routed block, as the final |
|             |                                 |                   | stage streams it                         |
+-------------+---------------------------------+-------------------+------------------------------------------+
| LEF         | crake_dth.lef                   | view-lef          | Abstract with the pins, the obstructions |
|             |                                 |                   | and the supply pins on TopMetal1         |
+-------------+---------------------------------+-------------------+------------------------------------------+
| Netlist     | crake_dth.v                     | view-netlist      | Gate-level Verilog with the scan chains, |
|             |                                 |                   | without fill cells                       |
+-------------+---------------------------------+-------------------+------------------------------------------+
| Scan chains | crake_dth_scan_chains.txt       | view-files        | Order of the flip-flops in each of the   |
|             |                                 |                   | nine chains                              |
+-------------+---------------------------------+-------------------+------------------------------------------+
| LVS netlist | crake_dth.cdl, crake_dth_lvs.v  | view-netlist      | Every cell, fill included, with its      |
|             |                                 |                   | supply pins, as CDL on the kit's cell    |
|             |                                 |                   | and SRAM subcircuits and as Verilog      |
+-------------+---------------------------------+-------------------+------------------------------------------+
| SPEF        | crake_dth_slow.spef,            | view-files        | Extraction with the kit's rules,         |
|             | crake_dth_typ.spef,             |                   | capacitance times 1.12 at slow and 0.88  |
|             | crake_dth_fast.spef             |                   | at fast, nominal at typical              |
+-------------+---------------------------------+-------------------+------------------------------------------+
| SDC         | crake_dth_func.sdc,             | view-sdc_func,    | Constraints of each mode, without        |
|             | crake_dth_shift.sdc             | view-sdc_shift    | derates                                  |
+-------------+---------------------------------+-------------------+------------------------------------------+
| Liberty     | crake_dth_MODE_CORNER_max.lib,  | view-MODE_CORNER  | Timing models of each mode (func, shift) |
|             | crake_dth_MODE_CORNER_min.lib   |                   | at each corner (slow, typ, fast)         |
+-------------+---------------------------------+-------------------+------------------------------------------+

The timing models of a corner come as a pair. Both hold the setup and hold of
every input and the clock tree latency of each clock port
(``min_clock_tree_path`` and ``max_clock_tree_path``). The max model holds the
late clock-to-output delays and the min model the early ones, so the chip
reads the max model for setup and the min model for hold (in OpenSTA,
``read_liberty -corner CORNER -max`` and ``-min``). Every value carries the
block's derates of its corner, as given in the Crake-DTH specification,
section 15, so the chip must not derate the block's instance again.

The models are written without the SDC's output loads and port budgets, and
the chip's own apply. An output's delay table is indexed by the total
capacitance on the port, which includes the block's own wire (the pin's
capacitance in the model). Every input is timed behind the SDC's driver
(``sg13g2_buf_4``), so the arcs hold the slew of its edge and the delay of the
block's wire from the port. The driver's own delay into the pin's capacitance,
with the derates of the corner, is left out, because the chip's timer adds it
at the pin. The chip must therefore drive every input of the block with that
cell (``set_driving_cell -lib_cell sg13g2_buf_4 -pin X``, as in the SDC) and
time it with the grade's derates. Built from the ECO 1 layout of release-48
and timed in that way, the models come within 10 ps of the block's own setup
slack at slow and hold slack at fast at every compared port, the test and
reset pins of the shift models included. The arcs do not follow the slew
at the pin, so another driver at an input needs a margin of its own. The
method is given in the run record "Hand-off model check" and the figure of
release-48 in the run record "ECO 1: bit-plane polarity on release 1.3".

The functional models give ``scan_en`` and ``test_mode`` no arcs, since
functional mode holds them at 0, and ``scan_in`` none, since it is a false
path there. The shift models time every port with both clocks at 25 MHz. In
them ``scan_en`` and ``test_mode`` are free, so their arcs give the setup and
hold for the entry to shift and the exit from it.

The SDC files hold the derates of no corner, because the chip sets derates by
corner. Their port budgets count from a register clock pin inside the block
(``-reference_pin``), so they serve to time the block flat inside the chip.
