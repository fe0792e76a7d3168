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
| R6       | A_DIN of a target buffer at the slow corner. | Serious  | Hold is judged and repaired at both  | First placed run and first clock tree    |
|          | Hold needs 1.03 + 0.05 ns, and the register  |          | corners. One delay cell per SRAM     | run, hold at both corners on every SRAM  |
|          | delivers data about 0.62 ns after an SRAM    |          | data and address pin is budgeted     | input, with the count of hold cells      |
|          | clock that is 0.3 ns early, a slack of -0.46 |          | (about 6,300 um2) and placed in the  |                                          |
|          | ns. The plan had budgeted hold at the fast   |          | pin channels.                        |                                          |
|          | corner only, and about 390 SRAM pins are     |          |                                      |                                          |
|          | affected.                                    |          |                                      |                                          |
+----------+----------------------------------------------+----------+--------------------------------------+------------------------------------------+
| R7       | A clock gate that drives eight scan flip-    | Serious  | The tree is built to about 0.2 ns at | First clock tree run, slew at every      |
|          | flops over 100 um of wire gives 0.165 ns of  |          | the slow corner, and a clock gate    | clock pin at the typical corner and at   |
|          | clock slew at the typical corner, over the   |          | drives one buffer or at most four    | every corner                             |
|          | 150 ps limit at register clock pins. The     |          | clock pins. The 150 ps limit at the  |                                          |
|          | plan had sized the tree against 0.5 ns only. |          | typical corner is stated.            |                                          |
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
| R10      | The plan quoted the port skew rule as 2% or  | Minor    | The rule is corrected. The tree      | First clock tree run, port skew per      |
|          | 300 ps and forbade gated port registers      |          | balances the gated and ungated       | interface                                |
|          | while it gated the fabric and stream         |          | registers of each interface.         |                                          |
|          | registers. With macros in the block the rule |          |                                      |                                          |
|          | is 3% or 500 ps, and a gated stage of 289    |          |                                      |                                          |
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
slew at every tree pin stayed under 0.5 ns at every corner, but the collector's
leaf cluster reached 193 ps at its register clock pins at the typical corner,
over the 150 ps limit, so R7 is still open. For R10, the port registers of
each interface lay within 0.068 to 0.138 ns of their mean clock arrival, inside
the 3% limits.

On the routed and extracted layout of run full-33, every hold check passed at
both corners and in both modes (worst +0.021 ns), with 354 hold cells after the
tree, 95 of them on SRAM inputs (R6). The collector's leaf met the 150 ps
limit, but one read-data register of a target buffer reached 163 ps at typical
on a tree level that ran about 800 um along the SRAM's pin edge, so R7 stayed
open on that layout and the tree now splits clock wires longer than 300 um.
The port registers lay within 0.199 ns of their interface's mean, inside the
3% limits (R10).

On release-36, built from a clean checkout with that split, the clock-pin slew
at typical was 99.5 ps, which closes R7. Hold passed in both modes at every
corner (worst +0.076 ns) with 460 hold cells after the tree, 94 of them on SRAM
inputs (R6), and the port registers lay within 0.273 ns of their interface's
mean, inside the 500 ps that the rule allows with macros (R10).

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

The release-36 sign-off run failed setup in the quantizer loops, with its worst
path starting at the configuration register. The RTL change that followed gives
each lane its own registered copy of the share setting, one clock behind the
configuration register, and checks with an immediate assertion that the copy
equals the setting while the lane is busy. One engineer who did not write the
change reviewed it from the requirements, the specification and the change
alone, and worked the cases of the following table cycle by cycle.

+--------+----------------------------------------------+------------------------------------------------+----------------+
| Case   | Case worked                                  | Result                                         | Verdict        |
+========+==============================================+================================================+================+
| L1     | Configuration beat at a subframe boundary,   | The setting loads at a + 27 and the copy at    | No fault       |
|        | next pixel beat as early as section 3.5      | a + 28. Lane 0 loads its base stage at a + 31, |                |
|        | allows (last pixel beat at edge a)           | so the copy is ready two edges early.          |                |
+--------+----------------------------------------------+------------------------------------------------+----------------+
| L2     | Configuration beat in mid-subframe           | The beat is held pending until the drain ends, | No fault       |
|        |                                              | when every lane is empty.                      |                |
+--------+----------------------------------------------+------------------------------------------------+----------------+
| L3     | rst_n alone, and during a configuration load | The copy has no reset but is known one edge    | No fault       |
|        |                                              | after the setting is cleared, before the logic |                |
|        |                                              | runs again. It feeds the datapath only.        |                |
+--------+----------------------------------------------+------------------------------------------------+----------------+
| L4     | advance low for many clocks while idle, and  | The copy runs on the free clock. The setting   | No fault       |
|        | lane 3 at its 15-clock skew                  | changes only in IDLE, at least four clocks     |                |
|        |                                              | after lane 3's last busy cycle.                |                |
+--------+----------------------------------------------+------------------------------------------------+----------------+
| L5     | Arithmetic and latencies                     | Bit-identical to section 2; sections 3.1 and   | No fault       |
|        |                                              | 3.5 unchanged.                                 |                |
+--------+----------------------------------------------+------------------------------------------------+----------------+
| L6     | Assertion from a random start state          | With reset_n at 1, read_valid at 1 and the     | Weakness       |
|        | (reset_n = 1, read_valid = 1, share = 01,    | copy unequal before the logic reset acts, the  |                |
|        | copy = 10, reset pin low from time 0)        | assertion fires at the first edge (4 of 16     |                |
|        |                                              | seeds on a reduced model of the check).        |                |
+--------+----------------------------------------------+------------------------------------------------+----------------+

The reviewer found no functional fault. The weakness L6 stands: the assertion
is guarded by reset_n only. It was seen to fire on a copy of the design in
which a mid-subframe configuration beat writes the settings at once (bench runs
config, random, soak and limits), and it has not fired in the project's bench
runs. The reviewer also noted items that the inputs did not decide: whether the
sequencer keeps advance high until lane 3's last pair has left, the comment in
crake_lane.sv that every lane register moves only on an advance (the copy runs
on the free clock), and new hold paths from the copy on the free clock into the
gated lane registers, which the sign-off hold check covers. Hierarchical
synthesis keeps one copy in each lane (four pairs of flip-flops in the netlist).
The change did not shorten the loop: placement read -0.464 ns with it against
-0.342 ns before, within the spread of three placements of one RTL
(runs/quantizer_loop_revision.rst).
