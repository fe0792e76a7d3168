========================================
ECO 1: bit-plane polarity on release 1.3
========================================

1 Change and cone
=================

ECO 1 makes configuration bit [57] the bit-plane polarity (interface
specification, section 4). The patch in ``eco/eco1.patch`` adds two
registers to the configuration decoder and 64 XOR gates behind the bit-plane
skid's head register. ``make eco1`` synthesizes the patched copy with the
base's settings and compares it with release 1.3's synthesized netlist by
simulated signatures (``scripts/eco_cone.py``). The cone report of every run
below read as follows.

::

   base endpoints      12791
   patched endpoints   12797
   changed endpoints   64
   new endpoints       6
   removed endpoints   0
   new registers       2
   cone cells          75
   reused base nets    5

The 64 changed endpoints are the ``bp_out_data`` ports, and the new ones are
the pins of ``u_cfg/polarity`` and ``u_cfg/pending_polarity``. The cone holds
64 ``sg13g2_xor2_1``, ten gates of load logic and one tie cell. It reads five
nets of the base by name (``apply_pending``, ``beat[57]``, ``load_active``,
``load_pending`` and ``reset_n``). The patched netlist has 26,235 cells
against 25,960, since ABC maps four quantizers differently once the netlist
changes. Those cones compare equal and are not copied.

The bounds of the sign-off configuration's ECO goals were derived from this
report before the release run: 146 cells added at most (77 of the cone, 5
taps, 7 drive buffers, 11 fanout buffers, 6 delay cells and 40 antenna
diodes), none removed or moved, and 223 nets rerouted at most.

2 Trials
========

Each trial ran ``make eco1`` on release 1.3's final database, rebuilt in
``/work``'s build folder from commit 79ef536 with a DEF equal to
release-47's. The table gives what each one found and the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Result
     - Fix
   * - eco1-1, eco1-2
     - Stopped at the first port and at the first clock leaf. Ports have
       plain names in the database, and the path from ``clk`` to an ungated
       leaf passes delay cells of the latency chains.
     - Ports looked up by their plain names; leaves traced through buffers
       and delay cells.
   * - eco1-3 to eco1-5
     - ``estimate_parasitics -global_routing`` stopped with EST-0005 inside
       the incremental global route, and timing with ``scan_en`` and
       ``test_mode`` freed by ``unset_case_analysis`` ended in a
       segmentation fault.
     - Hold on the new pins is read after extraction in a session of its own
       (``flow/eco1_check.tcl``), with ``scan_en`` set to 1 for the scan
       inputs.
   * - eco1-6, eco1-7
     - Routed and extracted. The polarity register, placed beside its loads
       on the south edge, missed setup by 1.19 ns from ``lane_3``'s
       ``pixel_valid`` through the drain condition.
     - Registers are placed by their inputs.
   * - eco1-8
     - 97 electrical misses: XOR outputs at 1.06 ns of slew, the polarity's
       long net at 1.02 ns, and the macros left PLACED instead of FIRM by
       the legalization, which the final stage refused.
     - Gates are placed by their loads, a far-reaching new net gets a
       sg13g2_buf_8 beside its driver, and each start cell gets its own
       placement status back.
   * - eco1-9, eco1-10
     - The polarity's clock leaf lay 362 to 423 um away. With the registers
       moved among their leaves' registers, ``load_active`` reached 1.18 ns of
       slew and 11 loads.
     - Each register moves among the registers of its leaf. New loads of a
       base net hang on a tap buffer beside the net's driver, or on a buffer
       that the driver feeds when the driver is at the fanout limit.
   * - eco1-11
     - Passed, with the figures of section 3.
     - None.

3 Result of eco1-11
===================

The stage's own lines, from ``eco1_record.txt`` in the ECO's reports folder,
were the following.

::

   before: bp_out_data setup 3.086 ns (slow), hold 0.193 ns (fast)
   netlist: 2 registers and 75 cone cells added, 64 endpoints rewired, 0 cells swept
   clock: u_cfg/pending_polarity$_SDFFE_PN0P_ on leaf clknet_2_0_0_clk_tap_bus_centre_registers_clk, 9 loads, 208 um away, arrival 3.306 ns against a mean of 3.143 ns
   clock: u_cfg/polarity$_SDFFE_PN0P_ works beside 64 registers of mean arrival 3.301 ns
   clock: u_cfg/polarity$_SDFFE_PN0P_ on leaf clknet_2_2_0_clk_tap_bus_centre_registers_clk, 9 loads, 423 um away, arrival 3.295 ns against a mean of 3.301 ns
   scan: u_cfg/pending_polarity$_SDFFE_PN0P_ into chain 2 after u_lane_2/data_valid$_SDFFE_PN0P_ (3 um away), now 346 long
   scan: u_cfg/polarity$_SDFFE_PN0P_ into chain 2 after u_lane_1/base_slot\[8\]$_DFF_P_ (3 um away), now 347 long
   fanout: net u_cfg/polarity, 66 loads in 9 groups (level 1)
   fanout: net u_cfg/polarity, 9 loads in 2 groups (level 2)
   drive: net u_cfg/polarity reaches 1515 um, sg13g2_buf_8 beside its driver
   route: 175 nets rerouted
   cells: 100 added, 0 removed, 0 moved, 0 antenna nets left
   after: bp_out_data setup 2.124 ns (slow), hold 0.239 ns (fast)
   after: new data pins setup 2.632 ns, hold 0.166 ns (scan inputs with scan_en at 1)
   after: whole design setup 0.010 ns (slow), hold 0.179 ns (slow), 0.026 ns (fast)
   after: 0 electrical misses, 0 antenna nets, SRAM input slew 0.448 ns (0 over 0.45 ns)

The leaf distances in the clock lines are from the register's place before it
moves among the leaf's registers. No hold round was needed. The changed paths
before and after the ECO are compared in the following table (slow corner for
setup, fast for hold, from the flow's extraction).

.. list-table::
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - ``bp_out_data`` setup
     - +3.086 ns
     - +2.124 ns
   * - ``bp_out_data`` hold
     - +0.193 ns
     - +0.239 ns
   * - New registers' data and scan inputs, setup and hold
     - none
     - +2.632 ns, +0.166 ns
   * - Whole design setup, hold (fast)
     - +0.010 ns, +0.027 ns
     - +0.010 ns, +0.026 ns

Sign-off's run on this layout (signoff-eco1-trial, 6 threads) passed every
check but two. The goals were open on the power goal alone: 114.26 mW, an ECO
cost of 0.048 mW and 1,513 um2, with 100 cells added, none removed, moved or
resized, and 207 nets rerouted. The record check had no row for
``crake_dth_eco1`` in ``runs/signoff.csv``, so make signoff now runs the ECO's
sign-off with ``--record``. A second run on the same layout with
``--record`` (signoff-eco1-record, 6 threads) ended with ``SIGNOFF OPEN
crake_dth_eco1 (not signed off): 29 passed; open: goals`` and wrote the
ECO's row. The project's own checks on the same layout passed (clock slew
0.4105 ns worst at slow, trunk report 91 segments, TopMetal2, the kit's
antenna deck with no marker, the four-state run on the patched RTL, scan
shift through 9 chains in 708 cycles, and the model check within 0.010 ns).

4 Release-48
============

Release-48 ran ``make signoff`` in a fresh clone of ``1b4c1d7`` with an empty
home folder at 8 threads, beside the locked limits, and was brought to
``fedb882`` (records, a paragraph of the specification, the ECO's row in
``runs/signoff.csv`` and ``--record`` on the ECO's sign-off line) before its
ECO sign-off started. Release 1.3's stages gave release-47's final DEF, and
the ECO stage gave eco1-11's record line for line and its DEF byte for byte.
The two sign-off runs ended as follows.

::

   SIGNOFF OPEN crake_dth (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN crake_dth_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The ECO's figures against release 1.3 are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-47)
     - Release 1.4 (release-48)
   * - Power at the workload
     - 114.21 mW
     - 114.26 mW (goal 110.7 mW, open)
   * - Standard-cell area
     - 531,004 um2
     - 532,517 um2
   * - Placed cells
     - 35,746
     - 35,846
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 100, 0, 0, 0; 207
   * - Setup, hold (sign-off)
     - +0.010 ns, +0.082 ns
     - +0.010 ns, +0.081 ns
   * - Port registers of clk from the mean (slow)
     - 0.215 ns
     - 0.183 ns (the polarity register)
   * - Comparison with the RTL
     - 16 of 12,960 points on random cycles
     - 18 of 12,966 points on random cycles

5 Not checked
=============

The signatures decide which cones are copied; only sign-off's equivalence
check proves the result. The hold of the scan links is read with
``test_mode`` at 0, and shift-mode timing with both test ports as the shift
constraints set them is left to sign-off. Setup from the fast corner and
hold from the slow one are not read by the stage.
