========================
Crake-DTH design review
========================

1 Method
========

The architecture plan of Crake-DTH was reviewed before design work by reading
it against the Crake-DTH requirements. Concrete cases were worked through the
plan step by step: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the hazards
of the design itself. The budgets were recomputed. Only faults that could be
shown with a failing case were reported, and the plan was fixed for each of
them before the specification was written. Later changes to the architecture
are reviewed in the same way and added here.

2 Findings
==========

The findings on the plan are given in the following table. Bench runs are
named by their plusargs. Serious findings are covered by a named bench run or
layout run.

+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| Finding  | Failing case                                 | Severity | Fix                                  | Covered by                               |
+==========+==============================================+==========+======================================+==========================================+
| R1       | A 512 x 64 subframe ends and a configuration | Serious  | Each lane has an active flag and a   | test=config (a subframe that ends with   |
|          | beat follows. Lane 0 waits for word 4,096,   |          | valid bit per stage, and lane k      | no further input, and subframes that end |
|          | which is never sent while ready is low, and  |          | starts k x S clocks after lane 0.    | with one output stream stalled),         |
|          | the single enable stops all lanes with lane  |          | The wait for an unwritten word is    | test=frame (a 1024 x 600 subframe to its |
|          | 3 about 15 to 22 words short. The drain      |          | dropped once lane 0 has read the     | last beat), word for word against the    |
|          | never ends. Lanes 1 to 3 also have no        |          | last word, so the wavefront drains.  | model                                    |
|          | defined idle state at the start of a         |          |                                      |                                          |
|          | subframe.                                    |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R2       | A gap of one clock on the input at pair p.   | Serious  | The read-data register is gated with | test=stall_input (random gaps of one and |
|          | The read-data register captured B_DOUT       |          | the lane, and B_REN and B_MEN follow | several clocks on pix_in_valid, and      |
|          | during the stall and overwrote word p - 1    |          | the registered enable. No read is    | dense short gaps across band starts,     |
|          | before the base sum used it, so the row came |          | issued in a stalled cycle and B_DOUT | where lane 0 reads the line-error        |
|          | out as p - 2, p, p.                          |          | holds.                               | buffer), against the model               |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R3       | At 1024 columns with res_out_ready low for   | Serious  | Residue space is judged on the write | test=stall_output (each output stream    |
|          | 600 clocks. Space in the residue buffer was  |          | count of lane 0 against the read     | held low for 700 or 800 clocks at 1024   |
|          | judged on lane 3, but lane 0 writes each     |          | count of the collector, with margin  | columns), and the assertion in every     |
|          | address 3S words earlier, so it overwrote 15 |          | for the registered enable. The       | SRAM wrapper that no read and write meet |
|          | to 18 unread words and met a collector read  |          | specification states the usable      | on one address in one cycle              |
|          | on one address.                              |          | depth.                               |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R4       | Share 0 with incoming residue -32 on a black | Serious  | The spatial error d is limited to    | test=edges (share 0 with t = 0, r = -32  |
|          | area. Every pixel decides 0, eA grows by     |          | -4096 to 4095 before the split, in   | and with t = 1023, r = 31 over 64 rows   |
|          | about 1024 per row and wraps the 16-bit      |          | the specification, the model and the | and on rows of 1024 columns),            |
|          | line-error word at row 32, so black turns    |          | RTL.                                 | test=arith, against the model            |
|          | white.                                       |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R5       | rst_n alone at beat 2,000 while the frame    | Serious  | Subframes are framed by              | test=resets (rst_n alone in mid-subframe |
|          | reader is not reset. The engine counts the   |          | configuration beats. Pixel beats     | with traffic going on, and in each of    |
|          | next beat as beat 0, a later configuration   |          | before the first configuration beat  | the first cycles after a configuration   |
|          | beat lands inside a subframe and ready stays |          | after reset are discarded. A         | beat), test=config (a configuration beat |
|          | low. Columns set to 1000 leave a partial     |          | configuration beat inside a subframe | in mid-subframe, illegal column and band |
|          | bit-plane beat that never drains.            |          | ends it, with a drain and a partial  | values)                                  |
|          |                                              |          | bit-plane beat padded with zeros.    |                                          |
|          |                                              |          | Illegal fields are clamped.          |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R6       | A_DIN of a target buffer at the slow corner. | Serious  | Hold is judged and repaired at both  | Hold at both corners on every SRAM input |
|          | Hold needs 1.03 + 0.05 ns, and the register  |          | corners. One delay cell per SRAM     | after the tree, with the count of hold   |
|          | delivers data about 0.62 ns after an SRAM    |          | data and address pin is budgeted     | cells (cts-30, release-38), and hold in  |
|          | clock that is 0.3 ns early, a slack of -0.46 |          | (about 6,300 um2) and placed in the  | both modes at every corner at sign-off   |
|          | ns. The plan had budgeted hold at the fast   |          | pin channels.                        | (release-38)                             |
|          | corner only, and about 390 SRAM pins are     |          |                                      |                                          |
|          | affected.                                    |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R7       | A clock gate that drives eight scan flip-    | Serious  | The tree is built to about 0.2 ns at | Clock-pin slew at the typical corner at  |
|          | flops over 100 um of wire gives 0.165 ns of  |          | the slow corner, and a clock gate    | sign-off (release-38), and the project's |
|          | clock slew at the typical corner, over the   |          | drives one buffer or at most four    | clock slew script at every tree pin,     |
|          | 150 ps limit at register clock pins. The     |          | clock pins. The 150 ps limit at the  | corner and mode (release-36, since it    |
|          | plan had sized the tree against 0.5 ns only. |          | typical corner is stated.            | could not run on release-38)             |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R8       | At 1024 columns a stalled stream fills the   | Minor    | The claim is corrected. Sources must | The specification states the figure.     |
|          | buffers after about 490 words, not after a   |          | sustain one beat per clock on        | test=stall_output exercises it.          |
|          | row as the plan claimed.                     |          | average, with their stalls inside    |                                          |
|          |                                              |          | the spare clocks of a subframe less  |                                          |
|          |                                              |          | the drain.                           |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R9       | Back-to-back 512 x 64 subframes lose about   | Minor    | Throughput is measured from the      | test=workload, figure                    |
|          | 32 clocks each to the drain and the          |          | first to the last pixel beat of one  | bench_pixels_per_clock                   |
|          | configuration beat, which gives 7.94 pixels  |          | subframe.                            |                                          |
|          | per clock when measured across subframes.    |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R10      | The plan quoted the port skew rule as 2% or  | Minor    | The rule is corrected. The tree      | Port skew per interface from the         |
|          | 300 ps and forbade gated port registers      |          | balances the gated and ungated       | project's clock report at every corner   |
|          | while it gated the fabric and stream         |          | registers of each interface.         | (cts-30, release-38), and the skew at    |
|          | registers. With macros in the block the rule |          |                                      | port registers checked at sign-off       |
|          | is 3% or 500 ps, and a gated stage of 289    |          |                                      | (release-38)                             |
|          | flip-flops sits about 0.5 ns deeper than its |          |                                      |                                          |
|          | ungated valid register.                      |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R11      | bp_out_ready low for 40 clocks with          | Minor    | A word is read only when both paths  | test=stall_output (each ready stalled    |
|          | res_out_ready high. Each residue word is     |          | can take it, and each stream has its | alone and both together, each stream     |
|          | read once for both streams, so the residue   |          | own skid buffer.                     | checked against the model)               |
|          | stream must stop once the bit-plane skid is  |          |                                      |                                          |
|          | full, while the plan claimed that the        |          |                                      |                                          |
|          | streams stall independently.                 |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R12      | A fabric beat in the first cycles after      | Minor    | The specification states the first   | test=fabric (fab_rst_n at several        |
|          | fab_rst_n rises is dropped by the            |          | fab_clk edge at which a beat is      | lengths and phases, with beats in each   |
|          | synchronized reset, and the bus has no ready |          | taken after reset.                   | of the first cycles after it rises),     |
|          | to hold it.                                  |          |                                      | test=resets                              |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+

The review also recomputed the following figures and found them sound: the
rate chain (884.7 Mpixel/s, 118 MHz, 81,944 clocks per subframe), the macro
areas and the core of 2,530 x 1,265 um, the macro stack with 206 to 226 um
left for the bus channel, the pin counts per edge, the Metal5 tracks over the
SRAM strips (366 of 523 free), the fabric segments of 3.59 ns, the margin of
the line-error buffer at 64 columns, the beat packing and the SRAM read slack
of about 0.4 ns before the early SRAM clock. Whether the quantizer loop fits
its budget could not be shown either way by reading. It is settled by the
timing of the loop at the slow corner, and the measured figures are given in
the Crake-DTH specification, section 12.6.

The first clock tree run on the current RTL (runs cts-30 and grt-30 of the run
table) gave the figures for R6, R7 and R10. For R6, hold repair added 344
cells, 92 of them on 64 of the 386 SRAM data and address pins, and six
endpoints still missed hold at slow by up to 31 ps after the tree. For R7, the
slew at every tree pin stayed under 0.5 ns at every corner, but the
collector's leaf cluster reached 193 ps at its register clock pins at the
typical corner, over the 150 ps limit, so R7 is still open. For R10, the port
registers of each interface lay within 0.068 to 0.138 ns of their mean clock
arrival, inside the 3% limits.

On the routed and extracted layout of run full-33, every hold check passed at
both corners and in both modes (worst +0.021 ns), with 354 hold cells after
the tree, 95 of them on SRAM inputs (R6). The collector's leaf met the 150 ps
limit, but one read-data register of a target buffer reached 163 ps at typical
on a tree level that ran about 800 um along the SRAM's pin edge, so R7 stayed
open on that layout and the tree now splits clock wires longer than 300 um.
The port registers lay within 0.199 ns of their interface's mean, inside the
3% limits (R10).

On release-36, built from a clean checkout with that split, the clock-pin slew
at typical was 99.5 ps, which closed R7, and the project's clock slew script
read 0.210 ns at worst at any pin of the tree, under 0.5 ns at every corner.

On release-38 the clock-pin slew at typical was 86.4 ps at sign-off (R7). The
clock slew script could not run on that layout, because three ``clk`` trunk
nets are open and only partly extracted, so release-36 holds its last figure.
Hold passed in both modes at every corner (worst +0.078 ns, shift mode at the
fast corner), with 368 hold cells after the tree, 91 of them in front of 58
SRAM inputs (R6). The port registers lay within 0.210 ns of their interface's
mean at the slow corner (R10). Every bench run named in the tables of this
document passed in the same sign-off run on the RTL and on the synthesized and
final netlists, with 100% line and branch coverage.

3 Second reading
================

A second reading of the corrected plan found the three further cases given in
the following table. Each of them held for the plan and was fixed in the
specification.

+--------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| Case   | Failing case                                 | Severity | Fix                                      | Covered by                         |
+========+==============================================+==========+==========================================+====================================+
| S1     | The output ports carry only data, valid and  | Serious  | The flags res_out_first and bp_out_first | test=resets (receivers realign on  |
|        | ready. After a truncated subframe or a reset |          | mark the first beat of each subframe and | the first flags after a reset of   |
|        | of the dither domain alone, a receiver that  |          | travel with their beats through the skid | the dither domain), test=config    |
|        | counts beats stays misaligned for good.      |          | buffers. Receivers realign on them.      | (truncated subframes)              |
+--------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S2     | An asynchronous reset assertion changes the  | Serious  | Both edges of each reset are             | test=resets (each reset alone and  |
|        | port outputs at any time, inside the setup   |          | synchronized in functional mode. The     | both together at the minimum       |
|        | window of the neighbouring blocks.           |          | registers that drive control ports are   | length, and in test mode),         |
|        |                                              |          | cleared synchronously, and bus data and  | test=fabric, test=soak (resets     |
|        |                                              |          | byte enables are not reset. The minimum  | from random states), and the       |
|        |                                              |          | reset length counts these clocks.        | timing of the reset synchronizers  |
|        |                                              |          |                                          | at sign-off                        |
+--------+----------------------------------------------+----------+------------------------------------------+------------------------------------+
| S3     | The throughput figure measured from the      | Serious  | The figure is also measured from the     | test=workload, test=frame          |
|        | first to the last pixel beat reads 8.00 on   |          | first to the last residue beat, and a    |                                    |
|        | an engine that misses the frame rate,        |          | 1024 x 600 subframe must drain within    |                                    |
|        | because the buffers absorb a slow collector. |          | 81,944 clocks of its configuration beat. |                                    |
+--------+----------------------------------------------+----------+------------------------------------------+------------------------------------+

The fix of S1 added two pins on the south edge, which now has 138 pins.

4 Review of the loop change
===========================

The release-36 sign-off run failed setup in the quantizer loops, with its
worst path starting at the configuration register. The RTL change that
followed gives each lane its own registered copy of the share setting, one
clock behind the configuration register, and checks with an immediate
assertion that the copy equals the setting while the lane is busy. One
engineer who did not write the change reviewed it from the requirements, the
specification and the change alone, and worked the cases of the following
table cycle by cycle.

+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+
| Case   | Case worked                    | Result                               | Verdict   | Covered by                         |
+========+================================+======================================+===========+====================================+
| L1     | Configuration beat at a        | The setting loads at a + 27 and the  | No fault  | test=config and test=random (back- |
|        | subframe boundary, next pixel  | copy at a + 28. Lane 0 loads its     |           | to-back subframes), test=soak,     |
|        | beat as early as section 3.5   | base stage at a + 31, so the copy is |           | each with the lane assertion       |
|        | allows (last pixel beat at     | ready two edges early.               |           | active                             |
|        | edge a)                        |                                      |           |                                    |
+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+
| L2     | Configuration beat in mid-     | The beat is held pending until the   | No fault  | test=config (a configuration beat  |
|        | subframe                       | drain ends, when every lane is       |           | inside a subframe), test=limits    |
|        |                                | empty.                               |           | (subframes ended early with        |
|        |                                |                                      |           | collector reads in flight)         |
+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+
| L3     | rst_n alone, and during a      | The copy has no reset but is known   | No fault  | test=resets (rst_n in mid-subframe |
|        | configuration load             | one edge after the setting is        |           | and in each of the first cycles    |
|        |                                | cleared, before the logic runs       |           | after a configuration beat),       |
|        |                                | again. It feeds the datapath only.   |           | test=soak, and the four-state run  |
|        |                                |                                      |           | (release-38)                       |
+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+
| L4     | advance low for many clocks,   | The copy runs on the free clock. The | No fault  | test=stall_input,                  |
|        | and lane 3 at its 15-clock     | setting changes only in IDLE or at   |           | test=stall_output (streams held    |
|        | skew                           | the end of a drain, at least four    |           | over 512 clocks), the skew         |
|        |                                | clocks after lane 3's last busy      |           | assertion of the top level in      |
|        |                                | cycle.                               |           | every bench run                    |
+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+
| L5     | Arithmetic and latencies       | Bit-identical to section 2 of the    | No fault  | test=arith, test=edges and         |
|        |                                | Crake-DTH specification, with the    |           | test=limits against the model, and |
|        |                                | stages and latencies of sections 3.1 |           | equivalence of the netlists at     |
|        |                                | and 3.5 unchanged.                   |           | sign-off (release-38)              |
+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+
| L6     | Assertion from a random start  | With reset_n at 1, read_valid at 1   | Weakness, | test=config from 16 random starts  |
|        | state (reset_n = 1, read_valid | and the copy unequal before the      | open      | with each guard tried below, and a |
|        | = 1, share = 01, copy = 10,    | logic reset acts, the assertion      |           | copy of the lane whose copy loads  |
|        | reset pin low from time 0)     | fires at the first edge (4 of 16     |           | only in reset (test=config)        |
|        |                                | seeds on a reduced model of the      |           |                                    |
|        |                                | check, 7 of 16 random starts of      |           |                                    |
|        |                                | test=config in the bench).           |           |                                    |
+--------+--------------------------------+--------------------------------------+-----------+------------------------------------+

The reviewer found no functional fault. The weakness L6 stands, because the
assertion is guarded by reset_n only and not by a completed reset. The
assertion was seen to fire on a copy of the design in which a mid-subframe
configuration beat writes the settings at once (bench runs config, random,
soak and limits), and it has not fired in the project's bench runs. The
reviewer also noted items that the inputs did not decide, and they were
settled as follows.

* The sequencer keeps ``advance`` at 1 in DRAIN until no lane holds a pair,
  except while the residue buffers are full, and the settings load only once
  the drain is complete. This was read in the sequencer RTL.
* Apart from the valid bits, the copy is the one lane register on the
  ungated clock. The Crake-DTH specification lists it in sections 3.1, 8.1
  and 10. The comment in the lane RTL now names the copy and the reset of the
  valid bits as the exceptions to the rule that lane registers move only on
  an advance. With that change alone the synthesized netlist (make synth)
  equals release-45's byte for byte, once the checkout path in its source
  attributes is replaced.
* The copy adds hold paths from the free clock into the gated lane registers.
  The sign-off hold check covers them in both modes at every corner
  (release-38).
* Hierarchical synthesis keeps one copy in each lane, four pairs of
  flip-flops, which accounts for the 3,340 flip-flops of release-38 against
  3,332 at RTL freeze.

The change did not shorten the loop by itself. Placement read -0.464 ns with
it against -0.342 ns before, within the spread of three placements of one RTL,
as recorded in the run record "Quantizer loop revision".

A guard for L6 was tried after release-42 and taken back. Each lane kept a
flag that the first clock edge with reset_n low sets, and the assertion was
checked only while the flag and reset_n were both 1. Only the check read the
flag, and the comment named the copy as the exception. The bench was run in
Verilator from random starts (``+verilator+rand+reset+2``, seeds 1 to 16,
test=config), with the error limit raised so that a run goes on after a
failed assertion. The old check fired at the first clock edge in 7 of the 16
runs and the new one in none. In 14 of the 16 runs other assertions fired in
the first clock edges as well (the skew and reset assertions of the top level
and the reset assertion of the fabric pipeline), so they share the weakness
and are not changed. The sign-off bench starts from zeros and shows none of
these. In a copy of the lane whose copy loads only while reset_n is low, the
guarded assertion fired in test=config at 343 ns in lane 0.

Synthesis removed the flag, but the new names changed the order in which
Yosys maps the design, so the synthesized netlist (make synth) differed from
release-42's. The flip-flops were the same. The four lanes, the collector and
the quantizer of lane 3 differed, and each was proved equal to its release-42
netlist with the flip-flops and submodules as cut points. The area went from
1,480,637 um2 to 1,479,208 um2. The fix had to leave the netlist unchanged,
so the guard was taken back. Other forms tried in scratch copies changed the
netlist too (any new variable in the lane), could not be read by the tools
(a concurrent assertion with disable iff in Icarus and read_slang), or
failed sign-off's tool-switch rule (a synthesis ifdef).

Two more forms of the guard were tried on the release-45 RTL, both with the
flag of the trial above. The flow reads the RTL with read_slang, which defines
SYNTHESIS and drops assertions. It still elaborates the condition around the
assertion (reset_n && busy) as a cell that is later removed as unused, and
without that cell Yosys maps the lane differently.

* In the first form the flag, its update and the guarded assertion stand in
  one ifndef SYNTHESIS block, and the old check is removed. Sign-off's design
  and bench checks passed (make bench). Synthesis no longer saw the condition,
  and the netlist changed in the same six modules as in the trial above, from
  25,960 to 25,986 cells and from 1,480,637 um2 to 1,479,923 um2, with the
  same 3,340 flip-flops.
* In the second form the check keeps its condition, and only the assertion
  within it, the declaration of the flag and its update are left out of
  synthesis. The netlist of make synth equalled release-45's byte for byte,
  once the checkout path in its source attributes was replaced, and every
  bench run passed. Sign-off's design check failed on its tool-switch item
  at the ifndef blocks of the declaration and the update, since neither
  holds an assertion. The declaration must come before the condition, so it
  cannot share a block with the assertion.

Both forms were run in Verilator from random starts
(``+verilator+rand+reset+2``, seeds 1 to 16, test=config) with the error
limit raised. The old check fired at the first clock edge in 7 of the 16 runs,
and neither form fired in any. In a copy of the lane whose copy loads only
while reset_n is low, the guard of the second form fired in all 16 random
starts, and from a start of zeros at 343 ns in lane 0.

L6 stays open. The first form would close it with a new netlist, and the
second with an exception to the tool-switch rule.

5 Review of ECO 1
=================

ECO 1 makes configuration bit [57] the bit-plane polarity setting (interface
specification, section 4). Before the change was made, its plan was read
against the requirements, and five faults were fixed in the plan itself. They
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42 40

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The frozen configuration case sets every reserved bit on one beat,
       bit 57 among them, so with the change that subframe's bit-planes come
       out inverted and the patched bench fails on it.
     - Serious
     - The copy's cases are written again from the patched model. The
       configuration case keeps a beat with the remaining reserved bits set,
       at polarity 0 and at polarity 1.
     - test=config on the patched copy (make eco1-sources, then sign-off's
       bench check of crake_dth_eco1)
   * - E2
     - The bench already has twelve runs, the limit of the sign-off command.
       A run of its own for the polarity fails the design check.
     - Serious
     - The polarity cases go into the existing runs, chiefly test=config and
       test=resets, and also test=frame, test=stall_output, test=random and
       test=soak.
     - Sign-off's design check (bench/runs: 12 runs)
   * - E3
     - The settings registers are clocked by clk without a clock gate. A new
       register on a gated tree, or a clock gate with another enable, breaks
       the function and the equivalence check.
     - Serious
     - The ECO stage joins each new register to an ungated leaf of clk with a
       load to spare under the fanout limit of 8.
     - ECO record (leaf, load count and arrival), sign-off's equiv and clocks
       checks
   * - E4
     - The plan asked the hand-off views for arcs that cannot exist: the
       polarity and bit 57 are registered, so no input reaches bp_out_data
       without a register.
     - Minor
     - The views are written again from the ECO database, and only the
       clock-to-output arcs of bp_out_data change.
     - Model check on the ECO views
   * - E5
     - The plan let the ECO configuration drop release 1.3's goals.
     - Serious
     - The ECO configuration carries the power goal (110.7 mW) and the area
       goal (541,800 um2) as the base does, with the missed power goal
       pending, and bounds the ECO's own cost.
     - Goals of crake_dth_eco1

One engineer who had no part in the change then reviewed it from the
requirements, the specification and the change alone, and worked the cases
of the following table. Nothing was simulated for the review; its figures are
estimates from the specification and the kit's Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42 40

   * - Case
     - Case worked
     - Verdict
     - Fix or reason
     - Covered by
   * - P1
     - A configuration beat in IDLE, RUN and DRAIN, with the bit-plane skid
       empty, holding the head only, holding the head and one to three tail
       entries, and with the sink stalled
     - No fault
     - The settings load only when the collector is idle, which needs both
       skids empty and nothing in flight, so every queued beat leaves under
       its own subframe's polarity. A pop at the edge of a load cannot occur.
     - test=config (three changes with four beats waiting in the skid),
       test=stall_output, and the RTL assertion that a load finds the
       collector idle
   * - P2
     - Truncated subframe, flushed last beat at polarity 1
     - No fault
     - Its missing words read as ones.
     - test=config (subframes truncated at 1, 45, 100, 129, 211 and 213
       words)
   * - P3
     - rst_n in mid-subframe at polarity 1 with beats in the skid, and the
       first access after it
     - No fault
     - The port reset clears the skid before the logic reset clears the
       polarity, so no beat leaves under a cleared polarity.
     - test=resets (two cases, configuration beat taken at F3)
   * - F1
     - Full scan. Nothing put the two new registers into a scan chain, and
       the scan shift run would still pass.
     - Serious
     - The ECO stage uses the scan twin of each new register and inserts it
       into the chain of its clock whose member lies nearest. The chain file
       and the scan shift run follow.
     - ECO record, scan shift run on the ECO netlist
   * - F2
     - The polarity register launches paths to all 64 bp_out_data ports, so
       the port budget and the port skew rule apply to it, and its leaf was
       chosen for fanout room only.
     - Medium
     - The leaf is chosen within 0.25 ns of the mean arrival of the
       bit-plane head registers, and the polarity-to-port path is timed in
       the ECO record.
     - ECO record, sign-off's clocks check (port skew) and slack check
   * - F3
     - beat[57] also drives an SRAM data input, whose slew the flow holds to
       0.45 ns. New loads on that net can push it over.
     - Medium
     - A base net that feeds an SRAM input reaches the new loads through a
       buffer beside its driver.
     - ECO record (tap buffer, SRAM input slew), sign-off's electrical check
   * - F4
     - The specification put one XOR at 0.2 to 0.3 ns. An sg13g2_xor2_1
       driving the port buffer takes about 0.36 to 0.40 ns at slow.
     - Minor
     - The measured figure of the ECO run replaces the estimate.
     - ECO record (bp_out_data setup before and after)

The review also found weaknesses that pass but are not tested. The reset of
the two polarity registers cannot be seen on any transferred beat, because a
configuration beat always loads the polarity before a bit-plane beat exists,
so a mutant that drops either reset would survive. The assertion that a load
finds the collector idle is checked in simulation only. The patched bench
reads its cases from a path under the build folder relative to the project's
root. The frame run covers polarity 1 only at full size.
