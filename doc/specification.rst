=======================
Crake-DTH specification
=======================

1 Design
========

Crake-DTH is the spatiotemporal error-diffusion dither engine of the
ferroelectric LCoS controller in an automotive head-up display. The block
``crake_dth`` converts linear 10-bit targets into binary subframes for a panel
of 1024 x 600 pixels. It is one flat level on IHP SG13G2 with nine two-port
SRAMs, clocked by ``clk`` at 118 MHz. The 256-bit frame-memory write bus of
the neighbouring blocks passes through it from west to east on the 133 MHz
fabric clock ``fab_clk``. This specification describes release 1.4, which is
release 1.3 with ECO 1, the bit-plane polarity setting (section 18).

1.1 Rate
--------

A colour field is shown as eight binary subframes, and three fields make one
frame at 60 Hz. The engine quantizes eight pixels per clock, and 6.7% is added
for the turnaround between bands. The rate chain is derived in the following
table.

+----------------------------------+------------------------------------------------------+------------------------+
| Figure                           | Derivation                                           | Value                  |
+==================================+======================================================+========================+
| Pixel rate of the panel          | 1024 x 600 pixels x 8 subframes x 3 fields x 60 Hz   | 884.7 Mpixel/s         |
+----------------------------------+------------------------------------------------------+------------------------+
| Clock at eight pixels per clock  | 884.736 Mpixel/s / 8                                 | 110.6 MHz              |
+----------------------------------+------------------------------------------------------+------------------------+
| Dither clock clk                 | 110.592 MHz x 1.067, for band turnaround             | 118.0 MHz (8.474 ns)   |
+----------------------------------+------------------------------------------------------+------------------------+
| Clocks per subframe              | 118 MHz / (60 Hz x 3 x 8)                            | 81,944                 |
+----------------------------------+------------------------------------------------------+------------------------+
| Clocks that carry pixels         | 150 bands x 512 clocks                               | 76,800                 |
+----------------------------------+------------------------------------------------------+------------------------+
| Spare clocks per subframe        | 81,944 - 76,800                                      | 5,144                  |
+----------------------------------+------------------------------------------------------+------------------------+

A subframe of 1024 x 600 pixels has 150 bands of four rows. Each band takes
512 clocks, because each lane quantizes two pixels per clock.

1.2 Lanes and wavefront
-----------------------

Four row lanes work on one band of four image rows. Lane k holds row 4b + k of
band b and quantizes the two pixels of one column pair per clock. The lanes
run as a wavefront, with lane k + 1 a fixed number of clocks behind lane k, so
that the errors from the row above are complete when they are needed. The
below errors of lane 3 wait in the line-error buffer for one row time and are
read by lane 0 in the next band.

Each subframe is an independent pass over the image. The temporal residue of
each pixel leaves on the residue stream and returns with its target in the
next subframe, so the engine keeps no image state between subframes.

The lane count is the package parameter ``LANES`` (3 to 4). The product has
``LANES = 4``. Three lanes with six subframes per field are accepted as a
fallback only, at the same clock. The pixel, residue and bit-plane ports carry
32, 12 and 16 bits per lane.

1.3 Units
---------

The units are listed in data-flow order in the following table.

+------------------------+----------------------------+--------------------------------------------------------------+
| Unit                   | Instance                   | Function                                                     |
+========================+============================+==============================================================+
| Input distributor      | u_dist                     | Registers the pixel stream, keeps a skid buffer behind the   |
|                        |                            | registered ready, separates configuration beats and writes   |
|                        |                            | each lane word into its target buffer                        |
+------------------------+----------------------------+--------------------------------------------------------------+
| Configuration decoder  | u_cfg                      | Clamps the fields of a configuration beat and holds a        |
|                        |                            | pending configuration until the current subframe has drained |
+------------------------+----------------------------+--------------------------------------------------------------+
| Sequencer              | u_seq                      | Word, column, band and subframe counters, the advance        |
|                        |                            | enable, the states IDLE, RUN and DRAIN, and drain detection  |
+------------------------+----------------------------+--------------------------------------------------------------+
| Lanes 0 to 3           | u_lane_0 to u_lane_3       | Each reads its target buffer, forms the base sums, quantizes |
|                        |                            | two pixels per clock, writes its residue buffer and hands    |
|                        |                            | its below errors to the next lane                            |
+------------------------+----------------------------+--------------------------------------------------------------+
| Line-error path        | u_line_error, u_lerr       | Carries the below errors of lane 3 north to the line-error   |
|                        |                            | buffer, and reads them for lane 0 in the next band           |
+------------------------+----------------------------+--------------------------------------------------------------+
| Output collector       | u_coll                     | Reads the four residue buffers at one address and forms the  |
|                        |                            | residue and bit-plane streams, each with its own skid buffer |
|                        |                            | and applies the bit-plane polarity at the port               |
+------------------------+----------------------------+--------------------------------------------------------------+
| Fabric pipeline        | u_fab                      | Carries the 289-bit write bus from west to east through two  |
|                        |                            | register stages on fab_clk, with no logic                    |
+------------------------+----------------------------+--------------------------------------------------------------+
| Reset synchronizers    | u_rst_sync, u_fab_rst_sync | Synchronize rst_n to clk and fab_rst_n to fab_clk, with a    |
|                        |                            | port reset one clock ahead of the logic reset                |
+------------------------+----------------------------+--------------------------------------------------------------+

2 Arithmetic
============

All values are signed integers, and ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. The model, the RTL and the testbench use
the following rule for the pixel at column x and row y of a subframe, with
y = 4b + k for lane k in band b and C columns.

::

   r   = first ? 0 : r_in
   v   = t + 32*r + eL + eA
   b   = (v >= T) ? 1 : 0
   e   = v - 1023*b
   q   = e >>> 7  (share 1/4),  e >>> 6  (share 1/2),  0  (share 0)
   r'  = clamp(q, -32, 31)
   d   = clamp(e - 32*r', -4096, 4095)
   dR  = (7*d) >>> 4               to (x+1, y)
   dBL = (3*d) >>> 4               to (x-1, y+1)
   dB  = (5*d) >>> 4               to (x,   y+1)
   dBR = d - dR - dBL - dB         to (x+1, y+1)
   eL(x, y) = 0 when x = 0, else dR(x-1, y)
   eA(x, y) = 0 when y = 0, else dB(x, y-1) + dBL(x+1, y-1) + dBR(x-1, y-1)

Here ``r_in`` is the residue field of the pixel word and ``first`` the
first-subframe setting. The compare is signed, with T zero extended. A term of
eA whose source column lies outside 0 to C - 1 is 0. The four parts add up to
d, and parts that would leave the image are dropped. A pixel that was never
received in a truncated subframe sends no error to any neighbour.

The limit on d acts only with a share of 0. With a share of 1/4 or 1/2 the
limits can be reached but not passed, so no error is lost. With a share of 0
and incoming residues of -32 on a black area, every pixel decides 0, and
without the limit the error would grow by about 1024 per row and wrap a 16-bit
line-error word within 32 rows.

The ranges that set the widths of the datapath are given in the following
table.

+----------------+--------------------+------------------------------------------------------+
| Quantity       | Range              | Bits needed                                          |
+================+====================+======================================================+
| t              | 0 to 1023          | 10 bits, unsigned                                    |
+----------------+--------------------+------------------------------------------------------+
| r, r'          | -32 to 31          | 6 bits, two's complement                             |
+----------------+--------------------+------------------------------------------------------+
| v              | -5120 to 6110      | 14 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| e              | -5120 to 5087      | 14 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| d              | -4096 to 4095      | 13 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| dR (= eL)      | -1792 to 1791      | 12 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| dBL            | -768 to 767        | 11 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| dB             | -1280 to 1279      | 12 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| dBR            | -256 to 258        | 10 bits, two's complement                            |
+----------------+--------------------+------------------------------------------------------+
| eA             | -2304 to 2304      | 13 bits, stored as 16 bits in the line-error buffer  |
+----------------+--------------------+------------------------------------------------------+

3 Pipeline
==========

3.1 Lane stages
---------------

All lanes have the same pipeline, given in the following table. Edges are
counted from c, the edge at which the lane issues the target read of a column
pair, and only edges at which ``advance`` is 1 are counted. Each stage holds
a valid bit on the ungated clock, and its other registers are on the lane's
gated clock. The share copy of section 3.2 is the one other register of the
lane on the ungated clock.

+----------+---------+------------------------------------------------------------------------+
| Edge     | Stage   | Registers loaded and work                                              |
+==========+=========+========================================================================+
| c        | Read    | The target read of word w at address w mod 512 is issued (B_MEN =      |
|          |         | B_REN = 1). Lane 0 also reads line-error word p, except in the first   |
|          |         | band.                                                                  |
+----------+---------+------------------------------------------------------------------------+
| c + 1    | Data    | B_DOUT is registered at the macro pins with no logic in front. In lane |
|          |         | 0 the line-error read data is registered in the same way. Lanes 1 to 3 |
|          |         | register eA from the lane above in a transport register.               |
+----------+---------+------------------------------------------------------------------------+
| c + 2    | Base    | Four sums of each pixel are registered, all formed from t + 32r + eA.  |
|          |         | They are the sum with a bias, and its margins against T and against    |
|          |         | the low and high limits of the share.                                  |
+----------+---------+------------------------------------------------------------------------+
| c + 3    | Pixel   | Both quantizations of the pair are registered, with the left error     |
|          |         | for the next pair. The even pixel is registered as resolved (r', b and |
|          |         | e). The odd pixel is registered for both of its decisions, with the    |
|          |         | decision, and is selected after the register.                          |
+----------+---------+------------------------------------------------------------------------+
| c + 4    | Below   | The residue word is written to the residue buffer. The below-error     |
|          |         | parts of the pair are summed.                                          |
+----------+---------+------------------------------------------------------------------------+
| c + 5    | Above   | eA of the pair for the lane below is registered, completed with dBL of |
|          |         | pair p + 1.                                                            |
+----------+---------+------------------------------------------------------------------------+

3.2 Quantizer loop
------------------

The odd pixel of pair p hands its error dR to the even pixel of pair p + 1 in
the next clock, so two full quantizations lie in one cycle. The loop register
holds the left error as three non-negative vectors whose sum is eL + 12,144.
Two of them are a carry-save pair built from shifted copies of the upper bits
of the previous pixel's sum, and the third is a low vector read from a small
table of its low bits. Each pixel adds these vectors to its four registered
base sums in carry-save form. Every addend is biased to be non-negative, so
the upper bits of a carry-save sum add up exactly.

The decision and the two limit checks are the carry out of trees of their own,
so none of them waits for a resolved sum. For the next left error the sum
E = v + 16,384 is split at bit s into an upper part U and a low part m, and
dR = k x U + floor(7m/16) plus a constant. The pair (s, k) is (4, 7) for
share 0, (6, 14) for share 1/2 and (7, 42) for share 1/4. The table holds k
times the carry out of the low part, floor(7m/16) and every constant, so a
pixel resolves only a 7-bit adder on its low bits. A residue held at its limit
uses the (4, 7) form with tables of its own, and share 0 at a limit gives a
constant left error. The next left error is formed for both decisions, and
the share, the limit checks, the decision and the column-0 clear select it
with one-hot and-or terms. The share comes from a registered copy in each
lane, which follows the configuration one clock later. The settings change
only while every lane is empty, and a lane assertion checks that the copy
equals the setting whenever the lane holds a pair.

The even decision settles before the left error that it selects, so the odd
pixel is computed once from the selected left error, with no speculation on
the even decision. Error and residue are resolved beside the loop. The upper
seven bits of the sum are added for both carries out of the low part, and the
carry picks one of them at the end. The odd pixel is registered for both of
its decisions and picked after the register, so only the loop register waits
for the odd decision. The loop clears its left error one pair ahead of column
0, which keeps the clear off the path into the even pixel. The budget and the
measured timing of the loop are given in section 12.6.

3.3 Wavefront skew
------------------

Lane k + 1 trails lane k by exactly S = 5 enabled clocks, so lane 3 trails
lane 0 by 3S = 15. The skew follows from the error handoff. eA of pair p in
lane k + 1 needs the parts of pairs p - 1, p and p + 1 of lane k, because dBL
comes from the column to the right. They are complete when the pixel stage of
lane k holds pair p + 1, at edge c + 4. The handoff then spans three clocks:
the above register of lane k (c + 5), the transport register of lane k + 1
(c + 6) and the base register of lane k + 1 (c + 7). Lane k + 1 loads its base
register two edges after its read, so it reads pair p at c + 5, and S = 5. The
three-clock handoff keeps the lanes physically stacked, and the handoff from
lane 1 to lane 2 crosses the bus channel within it.

3.4 Lane activity
-----------------

The slot of a column pair (address, first column, first band) passes from
lane k to lane k + 1 with its valid bit after the below stage. Lane 0 becomes
active on the first word of a subframe, and lane k becomes active k x S
enabled clocks later. A lane becomes inactive after its own last pair. An
inactive lane issues no target read, residue write or line-error write, and
holds its registers.

3.5 Latencies
-------------

The latencies are given in the following table. Lane edges count enabled
clocks, and the others assume that the readies are 1.

+------------------------------------------+----------------------------------------------+--------------------------+
| From                                     | To                                           | Edge                     |
+==========================================+==============================================+==========================+
| Pixel beat transferred at edge a         | Target buffer write                          | a + 1                    |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Target read by lane 0 (t0)                   | a + 2 at the earliest    |
+------------------------------------------+----------------------------------------------+--------------------------+
| Target read by lane 0 at t0              | Target read by lane k                        | t0 + 5k                  |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Residue write by lane k                      | t0 + 5k + 4              |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Line-error write from lane 3                 | t0 + 23                  |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Collector read                               | t0 + 20 at the earliest  |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Residue beat transferred                     | t0 + 23 at the earliest  |
+------------------------------------------+----------------------------------------------+--------------------------+
| Pixel beat transferred at edge a         | Its residue beat transferred                 | a + 25 at the earliest   |
+------------------------------------------+----------------------------------------------+--------------------------+
| Last pixel beat of a subframe at edge a  | Last residue beat, and a bit-plane beat that | a + 25                   |
|                                          | closes a group of eight                      |                          |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Flushed last bit-plane beat of a truncated   | a + 26                   |
|                                          | subframe                                     |                          |
+------------------------------------------+----------------------------------------------+--------------------------+
|                                          | Next beat accepted after the drain           | a + 27, or a + 28 after  |
|                                          |                                              | a flushed beat           |
+------------------------------------------+----------------------------------------------+--------------------------+

A bit-plane beat is transferred at the same edge as the residue beat of the
last word of its group, except the flushed last beat of a truncated subframe,
which is transferred one edge after the residue beat of its last word. For a
subframe ended by a configuration beat at edge c, the figures count from
a = c - 1.

4 Memories
==========

4.1 Instances
-------------

All memories are IHP two-port macros with one-cycle access. Port A writes and
port B reads. The instances are listed in the following table, where w is the
word index of the subframe and p the column pair.

+--------------------+---------------------------------+----------------+--------------+--------------+--------------+
| Instance           | Macro                           | Word           | Written by   | Read by      | Address      |
+====================+=================================+================+==============+==============+==============+
| u_tgt_0 to u_tgt_3 | RM_IHPSG13_2P_512x32_c2_bm_bist | Lane word of   | Input        | Its own lane | w mod 512    |
|                    |                                 | two pixels     | distributor  |              |              |
+--------------------+---------------------------------+----------------+--------------+--------------+--------------+
| u_res_0 to u_res_3 | RM_IHPSG13_2P_512x16_c2_bm_bist | Residue word   | Its own lane | Output       | w mod 512    |
|                    |                                 | of two pixels  |              | collector    |              |
+--------------------+---------------------------------+----------------+--------------+--------------+--------------+
| u_lerr             | RM_IHPSG13_2P_512x32_c2_bm_bist | eA of two      | Lane 3       | Lane 0       | Column pair  |
|                    |                                 | pixels         |              |              | p            |
+--------------------+---------------------------------+----------------+--------------+--------------+--------------+

Each macro is instantiated through a wrapper (``crake_sram_512x32``,
``crake_sram_512x16``) whose macro instance is ``u_macro``. The wrapper ties
the BIST inputs to 0, ``A_DLY`` and ``B_DLY`` to 1, the bit masks to all ones,
``A_REN`` to 0 and ``B_WEN`` to 0. The macro clock pins take the ungated
``clk``, and only the memory, read and write enables start an access. The read
data is registered at the macro pins with no logic in front, and that register
is placed in the pin channel. The macros have no conflict handling. The
wrapper holds an assertion that port A and port B do not address one word in
the same cycle, and the design keeps them apart as stated in the Crake-DTH
interface specification, section 8.1.

The residue word has the layout given in the following table.

+----------+----------------------------------------------+
| Bits     | Content                                      |
+==========+==============================================+
| [0]      | Decision b of the even column                |
+----------+----------------------------------------------+
| [6:1]    | New residue r' of the even column            |
+----------+----------------------------------------------+
| [7]      | 0                                            |
+----------+----------------------------------------------+
| [8]      | Decision b of the odd column                 |
+----------+----------------------------------------------+
| [14:9]   | New residue r' of the odd column             |
+----------+----------------------------------------------+
| [15]     | 0                                            |
+----------+----------------------------------------------+

The line-error word has the layout given in the following table.

+----------+----------------------------------------------+
| Bits     | Content                                      |
+==========+==============================================+
| [15:0]   | eA of the even column, sign extended         |
+----------+----------------------------------------------+
| [31:16]  | eA of the odd column, sign extended          |
+----------+----------------------------------------------+

4.2 Queue depth
---------------

The target and residue buffers are circular queues of 512 words, addressed by
w mod 512 whatever the row length. Lane k reads and writes each address k x S
clocks after lane 0, so lane 3 is 3S = 15 words behind.

The distributor writes word w only after lane 3 has read word w - 512, so up
to 512 words lie between the distributor and lane 3, and up to 512 - 3S = 497
words wait ahead of lane 0. Lane 0 writes residue word w only while at most
510 residue words were unread two clocks before, because the count and the
advance enable are both registered. Up to 512 words therefore lie between lane
0 and the collector, and up to 497 words completed by lane 3 wait for the
collector. The usable depth of both queues is 512 - 3S = 497 words.

A stalled output stream stops the lanes once 497 completed words wait in the
residue buffers, and the input stops once another 497 words wait in the target
buffers. From an empty engine a full output stall takes about 1,020 pixel
beats before ``pix_in_ready`` falls.

4.3 Line-error buffer
---------------------

The line-error buffer is addressed by the column pair p and holds one row.
Lane 3 writes word p of band b eight enabled clocks after its target read of
pair p. Five clocks bring the pair to the above register, which waits for dBL
of pair p + 1, and two pipeline registers then carry the word north to the
buffer. Lane 0 reads word p for band b + 1 at its target read of pair p, and
the read data is registered with the target word.

Counted in enabled clocks from the target read of pair p of band b by lane 0,
the write comes at 3S + 8 = 23, and lane 0 reads pair p of band b + 1 at C/2.
The margin is C/2 - 23 clocks, which is smallest at the minimum of 64 columns
with 9 clocks. Lane 0 read the old word 23 clocks before the write, so that
read always comes first. Both margins count enabled clocks, and a stall only
widens them. Lane 0 reads nothing in the first band of a subframe, where eA is
0, so words left from an earlier subframe are not used.

5 Flow control
==============

5.1 Advance enable
------------------

The lanes and the line-error pipeline advance together on one registered
enable ``advance``, so their skew in enabled clocks never changes. The enable
is 1 for the next cycle under the following conditions:

* in RUN, when a word is written in this cycle or lane 0 still has a written
  word after its read in this cycle, so that lane 0 reads only words that have
  been written. A configuration beat also sets it, since it starts the
  drain.
* in DRAIN, until the subframe has drained. All words have then been written,
  and the wavefront drains without waiting for input.
* in both states, only while lane 0 has at most 510 residue words that the
  collector has not read. The count and the enable are both registered, which
  keeps two words of margin.

The enable drives the lane clock gates and the SRAM read enables ``B_REN`` and
``B_MEN``, so no read is issued in a stalled cycle. A word read before a stall
waits on ``B_DOUT``, which the macro holds while no read is issued, and the
read-data register is gated with the rest of the lane.

When the source pauses in RUN, the lanes go on advancing until lane 0 has
read every written word, and then stop with the 19 words that lane 0 read
last still in the lanes, since lane 3 writes the residue of a word 19 enabled
clocks after lane 0 reads it (section 3.5). With both readies at 1, the
engine has then sent the residue beat of every other word of the subframe and
the bit-plane beat of every complete group of eight among them. At most 512
words that lane 0 has written wait for the collector and at most 497 wait for
lane 0, and both drain at one word per clock, so this state is reached once
both readies have been 1 for 1,100 clocks of the pause, and it holds until
the next beat.

The pause bench (``tb/crake_dth_pause_tb.sv``) checks these counts after each
pause. It holds the residue stream, the bit-plane stream or both until the
lanes stop, and then pauses the source with between 1 and 496 words waiting
for lane 0, or pauses it with no stream held.

5.2 Input distributor
---------------------

A port register takes ``pix_in_data`` and ``pix_in_cfg`` at each edge
where ``pix_in_ready`` is 1, and a beat counts when ``pix_in_valid`` was 1 at
the same edge. The ready comes from a register. It is 1 for the next cycle
when the state after this cycle is not DRAIN and the skid buffer of two beats
behind the port register has room for a beat accepted now and one more. The
oldest beat is dispatched from the skid buffer, or straight from the port
register when the skid buffer is empty.

A pixel beat is written to all four target buffers at one address in one
cycle, one clock after its transfer. A word is free once lane 3 has read it,
and the distributor holds its pixel beats while 512 words wait for lane 3.
Configuration beats go to the configuration decoder and are not written to the
buffers.

5.3 Output collector
--------------------

The collector reads the four residue buffers at one address once lane 3 has
written that word, and only when both output paths have credit for it. A word
read at edge r is registered at the macro pins at r + 1 and enters the skid
buffers at r + 2. Each path has a skid buffer of four entries, two for the
words in flight between a read and its push and two more, so a stream that
takes a beat every clock does not stop. The residue path takes one credit per
word. The bit-plane path keeps the decisions of seven words in a gather
register and takes its credit at the read of the eighth word of a group, or at
the flush of a partial group. A stall of one stream therefore stops the other
only once the skid buffer of the stalled stream is full.

The gather register and the bit-plane skid buffer hold the decisions as
computed. The bit-plane polarity (section 7) is applied after the head
register of the bit-plane skid buffer, where ``bp_out_data`` is the head
payload XOR the active polarity repeated 64 times. ``bp_out_first`` and
``bp_out_valid`` bypass the gates, and no register of the gather path or the
skid buffer changes. This is correct because the active settings load only at
``load_active``, in IDLE, or at ``apply_pending``, once the drain is complete,
and the drain completes only with the collector idle: no word written and
unread, no read in flight, the gather register empty and both skid buffers
empty. Every beat of a subframe is therefore sent at the polarity of that
subframe, including beats that wait in the skid buffer while the receiver
stalls and a configuration beat for the next subframe is held pending, and
the flushed last beat of a truncated subframe. An assertion in the RTL checks
that the active settings load only while the collector is idle.

5.4 Source and sink rates
-------------------------

The lanes consume one word per clock, so the frame reader and the two
receivers must sustain one beat per clock on average. A subframe of
1024 x 600 pixels takes 76,800 clocks of pixel beats. The drain from its last
pixel beat to its last output beat takes 25 clocks, and the first pixel beat
of the next subframe follows 27 clocks after the last one, with the next
configuration beat waiting in the skid buffer. Back to back, a subframe thus
takes 76,826 clocks. The stalls of the source and the receivers in one
subframe must fit in 81,944 - 76,826 = 5,118 clocks.

6 Bands and subframes
=====================

6.1 States
----------

Subframes are framed by configuration beats and not by beat counts alone. The
dither domain has the states IDLE, RUN and DRAIN, whose behaviour is given in
the following table. A subframe has B bands and C columns, so it has B x C/2
words.

+---------+----------------+----------------+--------------------------------+--------------------------------+
| State   | pix_in_ready   | Pixel beat     | Configuration beat             | Leaves for                     |
+=========+================+================+================================+================================+
| IDLE    | 1              | Accepted and   | Accepted, its clamped settings | RUN, on a configuration beat   |
|         |                | discarded      | load and apply from the next   |                                |
|         |                |                | pixel beat                     |                                |
+---------+----------------+----------------+--------------------------------+--------------------------------+
| RUN     | 1 while the    | Word w of the  | Accepted, ends the subframe    | DRAIN, after word B x C/2 - 1  |
|         | target buffers | subframe       | with W words and is held as    | or a configuration beat        |
|         | have room      |                | pending                        |                                |
+---------+----------------+----------------+--------------------------------+--------------------------------+
| DRAIN   | 0              | Not accepted   | Not accepted                   | RUN with the pending settings, |
|         |                |                |                                | else IDLE, once every residue  |
|         |                |                |                                | and bit-plane beat of the      |
|         |                |                |                                | subframe has been transferred  |
+---------+----------------+----------------+--------------------------------+--------------------------------+

The register of ``pix_in_ready`` is loaded from the next state, so ready falls
at the edge at which the state enters DRAIN. A beat is still accepted at that
edge, because ready was 1 before it. That beat, normally the configuration
beat of the next subframe, waits in the skid buffer until the state has left
DRAIN.

After reset the state is IDLE. A configuration beat must precede every
subframe. A subframe whose configuration beat is followed by another
configuration beat has W = 0 words and sends nothing.

6.2 Band boundaries
-------------------

A new band starts without a bubble. The word after the last column pair of
band b is the first column pair of band b + 1 in all lanes, and lane 0 finds
its line errors in the line-error buffer as derived in section 4.3.

6.3 Truncated subframes
-----------------------

A configuration beat in RUN ends the subframe after the W words accepted so
far. The lanes quantize these words and drain. Exactly W residue beats and
ceil(W/8) bit-plane beats are sent, and the bits of missing words in the last
bit-plane beat are 0 before the polarity gates, so they read as 1 at polarity
1. A full subframe needs no padding, because C is a multiple of 16, so C/2 is
a multiple of 8 and a bit-plane beat does not span two bands.

6.4 First flags
---------------

The residue beat of word 0 carries ``res_out_first`` = 1 and the bit-plane
beat of group 0 carries ``bp_out_first`` = 1. The flags travel with their
beats through the skid buffers. A receiver that has lost count, after a
truncated subframe or a reset of the dither domain alone, realigns on them.

6.5 Throughput
--------------

With ``pix_in_valid`` and both readies held at 1, the engine accepts one beat
per clock in RUN and sends one residue beat per clock. A subframe of 512
columns and 64 rows has 16 bands x 256 words = 4,096 beats and takes 4,096
clocks. Throughput is measured on one subframe as 8 x beats / clocks, from the
first to the last pixel beat and also from the first to the last residue beat,
and both figures must be 8.00. The sign-off figure ``bench_pixels_per_clock``
must be at least 7.99. A subframe of 1024 x 600 pixels (76,800 words) must
have sent its last residue and bit-plane beat within 81,944 clocks of its
configuration beat.

Measured across back-to-back subframes the figure is lower, because each
subframe pays 26 clocks for its drain and its configuration beat. For 512 x 64
subframes that gives 8 x 4,096 / 4,122 = 7.95 pixels per clock.

7 Configuration
===============

A configuration beat (``pix_in_cfg`` = 1) carries the settings of the next
subframe: columns C, bands B, threshold T, temporal share, the first-subframe
flag and the bit-plane polarity. Its fields, legal values and clamping are
given in the Crake-DTH interface specification, section 4. The decoder clamps
the fields as the beat is accepted. Columns below 64 become 64 and columns
above 1024 become 1024, and the result is rounded down to a multiple of 16
(1000 becomes 992). Zero bands become one band, and the unused share code 3
becomes 1/2.

In IDLE the clamped settings load at once and apply from the next pixel beat.
In RUN the beat ends the subframe and is held as the pending configuration,
which loads when the drain is complete. Only one configuration is pending at a
time, because beats are not dispatched in DRAIN, and a beat accepted at the
first edge of DRAIN waits in the skid buffer (section 6.1). The settings are
the only software-visible registers of the block.

The settings registers of the configuration decoder are given in the
following table. They are on ``clk`` with no clock gate and are cleared by
the logic reset of the dither domain (section 8.1). The two polarity registers
are kept outside the packed settings type ``crake_config_t``, so every
settings register of release 1.3 keeps its name and bit index.

+-------------------+-------+---------------------------------------------+--------------------------------+
| Register          | Bits  | Loaded                                      | Use                            |
+===================+=======+=============================================+================================+
| Active settings   | 30    | Decoded beat at load_active (IDLE), pending | Settings of the running        |
|                   |       | settings at apply_pending                   | subframe                       |
+-------------------+-------+---------------------------------------------+--------------------------------+
| Pending settings  | 30    | Decoded beat at load_pending (RUN)          | Copied to the active settings  |
+-------------------+-------+---------------------------------------------+--------------------------------+
| Pending valid     | 1     | Set at load_pending, cleared at             | Selects apply_pending at the   |
|                   |       | apply_pending                               | end of the drain               |
+-------------------+-------+---------------------------------------------+--------------------------------+
| Active polarity   | 1     | Bit [57] of the beat at load_active,        | Polarity gates of bp_out_data  |
|                   |       | pending polarity at apply_pending           | (section 5.3)                  |
+-------------------+-------+---------------------------------------------+--------------------------------+
| Pending polarity  | 1     | Bit [57] of the beat at load_pending        | Copied to the active polarity  |
+-------------------+-------+---------------------------------------------+--------------------------------+

8 Resets
========

8.1 Structure
-------------

Each clock domain has its own reset pin and synchronizer
(``crake_reset_sync``). The pin ``rst_n`` resets the dither domain on ``clk``
and ``fab_rst_n`` the fabric pipeline on ``fab_clk``. In the dither domain
three flip-flops in a row sample the pin, so both the assertion and the
release are synchronized. The output of the second stage is the port reset,
and the output of the third is the logic reset. The fabric pipeline has port
registers only, so its synchronizer has the first two stages and gives the
port reset alone. With ``test_mode`` = 1 the pin drives both resets directly.

The port reset clears the control registers that drive ports. These are
``pix_in_ready``, the residue and bit-plane skid buffers with their valid and
first-flag registers (``res_out_valid``, ``res_out_first``, ``bp_out_valid``,
``bp_out_first``), and the two valid registers of the fabric pipeline. The
logic reset clears every other control register of the domain, which are the
states, counters, pointers, credits, settings and valid bits. Both clear
synchronously. Datapath registers, bus data, byte enables and SRAM contents
are not reset. The share copy in each lane (section 3.2) has no reset either.
It takes the cleared setting one clock after the logic reset has cleared it,
at E4, which is before the logic runs again at F3. Because the port reset
leads the logic reset by one clock on both edges, no port accepts a transfer
while the logic behind it is in reset.

8.2 Sequence
------------

The sequence is counted in edges of the domain's own clock. E0 is the first
edge at which the pin is sampled low with setup met, and F0 the first edge at
which it is sampled high again. The sequence is given in the following table.

+-----------------+------------------------------------------------------------------------+
| Edge            | Resets and registers                                                   |
+=================+========================================================================+
| E0              | The first synchronizer stage samples the pin low.                      |
+-----------------+------------------------------------------------------------------------+
| Just after E1   | The port reset falls.                                                  |
+-----------------+------------------------------------------------------------------------+
| E2              | The port registers are cleared. The logic behind them still runs.      |
+-----------------+------------------------------------------------------------------------+
| Just after E2   | The logic reset falls.                                                 |
+-----------------+------------------------------------------------------------------------+
| E3 to F2        | Every other control register is cleared at each of these edges. The    |
|                 | port registers are cleared at each edge from E2 to F1.                 |
+-----------------+------------------------------------------------------------------------+
| F0              | The first synchronizer stage samples the pin high.                     |
+-----------------+------------------------------------------------------------------------+
| Just after F1   | The port reset rises.                                                  |
+-----------------+------------------------------------------------------------------------+
| F2              | First edge at which the port registers run. pix_in_ready is set, and   |
|                 | the stage 1 valid register of the fabric pipeline takes the beat       |
|                 | sampled at this edge.                                                  |
+-----------------+------------------------------------------------------------------------+
| Just after F2   | The logic reset rises.                                                 |
+-----------------+------------------------------------------------------------------------+
| F3              | First edge at which the logic runs and a beat can be accepted.         |
+-----------------+------------------------------------------------------------------------+

The port-visible consequences are given in the Crake-DTH interface
specification, section 7.

8.3 Minimum length
------------------

Each reset must stay low for at least 4 periods of its own clock, which is
33.9 ns for ``rst_n`` and 30.1 ns for ``fab_rst_n`` in functional mode. A
pulse of 4 periods spans four clock edges, and at most one of them, at one end
of the pulse, can fall in the setup or hold window. The pin is therefore
sampled low with setup met at three edges at least, so F0 comes at E0 + 3 or
later. The port reset is then low at E2, E3 and E4 at least, and the logic
reset at E3, E4 and E5. One edge of each is enough to clear its registers,
since they are cleared synchronously, and the other two are margin. The third
stage adds one edge at each end but does not lengthen the pulse that is
needed, because both resets follow the same samples of the pin. In shift mode,
with the synchronizers bypassed, the same count of edges applies in periods of
the 25 MHz clock.

8.4 One domain alone
--------------------

A reset of the dither domain alone clears everything in flight there. The
engine returns to IDLE and discards pixel beats until a configuration beat
arrives. The SRAM contents are not cleared, and no stale word is used, because
each word of a new subframe is written before it is read. A reset of the
fabric pipeline alone drops the beats in its two stages and leaves the dither
domain running. No signal crosses between the domains, so the two resets need
no order between them. What each reset shows at the ports is given in the
Crake-DTH interface specification, section 7.

9 Modes and scan
================

The block has two modes, given in the following table.

+--------+----------+------------+----------+----------+--------------------------+
| Mode   | scan_en  | test_mode  | clk      | fab_clk  | Use                      |
+========+==========+============+==========+==========+==========================+
| func   | 0        | 0          | 118 MHz  | 133 MHz  | Operation                |
+--------+----------+------------+----------+----------+--------------------------+
| shift  | 1        | 1          | 25 MHz   | 25 MHz   | Scan load and unload     |
+--------+----------+------------+----------+----------+--------------------------+

Full scan uses nine chains, and no chain mixes clocks. The chains are given in
the following table, with the lengths that the flow stitched from the 3,340
flip-flops of release-42 (section 16).

+---------+----------+------------------------------------------------+------------------+
| Chain   | Clock    | Content                                        | Length           |
+=========+==========+================================================+==================+
| 0 to 7  | clk      | Flip-flops of the dither domain, split by      | 344 to 347       |
|         |          | location                                       |                  |
+---------+----------+------------------------------------------------+------------------+
| 8       | fab_clk  | Fabric pipeline and its reset synchronizer     | 580              |
+---------+----------+------------------------------------------------+------------------+

Chain 8 is the longest, so one load takes 580 x 40 ns = 23.2 us. The scan
ports are declared in the RTL, with ``scan_out`` tied low until the flow
inserts and stitches the chains. A chain does not end on the first flip-flop
of a reset synchronizer. With ``test_mode`` = 1 the reset synchronizers are
bypassed and all clock gates are open through its test enable.

10 Clock gating
===============

Clock gates are instantiated only through the wrapper ``crake_clock_gate``
around ``sg13g2_slgcp_1`` (``GATE`` the enable, ``SCE`` on ``test_mode``,
``CLK`` and ``GCLK``). The gated register groups are given in the following
table.

+------------------------------------------------------------+-----------+--------------------+
| Gated registers                                            | Clock     | Enable             |
+============================================================+===========+====================+
| Lane registers of each lane, read-data register included   | clk       | advance            |
+------------------------------------------------------------+-----------+--------------------+
| Line-error write pipeline and read-data register           | clk       | advance            |
+------------------------------------------------------------+-----------+--------------------+
| Data of the pixel port register                            | clk       | pix_in_ready       |
+------------------------------------------------------------+-----------+--------------------+
| Data of each skid buffer entry (distributor and collector) | clk       | Load of that entry |
+------------------------------------------------------------+-----------+--------------------+
| Collector read-data register                               | clk       | Read in flight     |
+------------------------------------------------------------+-----------+--------------------+
| Collector gather register                                  | clk       | Word arriving,     |
|                                                            |           | flush or start     |
+------------------------------------------------------------+-----------+--------------------+
| Fabric stage 1 data and byte enables                       | fab_clk   | fab_in_valid       |
+------------------------------------------------------------+-----------+--------------------+
| Fabric stage 2 data and byte enables                       | fab_clk   | Valid of stage 1   |
+------------------------------------------------------------+-----------+--------------------+

The SRAM clock pins, the reset synchronizers, the share copy in each lane, the
settings registers with the two polarity registers (section 7) and the control
registers (ready, valid, first flags, states and counters) take the ungated
clock. After the clock tree is built, a clock gate drives one clock buffer or
at most four clock pins, to keep the slew at the register clock pins within
its limit.

11 Interfaces and pins
======================

Each interface has one edge and one clock, as given in the following table.
The signals are specified in the Crake-DTH interface specification, section 1.

+------------------------+------------------------------------------------+--------+----------+-------+
| Interface              | Signals                                        | Edge   | Clock    | Pins  |
+========================+================================================+========+==========+=======+
| Pixel stream in        | pix_in_data[127:0], pix_in_cfg, pix_in_valid,  | North  | clk      | 131   |
|                        | pix_in_ready                                   |        |          |       |
+------------------------+------------------------------------------------+--------+----------+-------+
| Dither clock and reset | clk, rst_n                                     | North  |          | 2     |
+------------------------+------------------------------------------------+--------+----------+-------+
| Residue stream         | res_out_data[47:0], res_out_first,             | South  | clk      | 51    |
|                        | res_out_valid, res_out_ready                   |        |          |       |
+------------------------+------------------------------------------------+--------+----------+-------+
| Bit-plane stream       | bp_out_data[63:0], bp_out_first, bp_out_valid, | South  | clk      | 67    |
|                        | bp_out_ready                                   |        |          |       |
+------------------------+------------------------------------------------+--------+----------+-------+
| Test                   | scan_en, test_mode, scan_in[8:0],              | South  | both     | 20    |
|                        | scan_out[8:0]                                  |        |          |       |
+------------------------+------------------------------------------------+--------+----------+-------+
| Fabric in              | fab_in_data[255:0], fab_in_be[31:0],           | West   | fab_clk  | 289   |
|                        | fab_in_valid                                   |        |          |       |
+------------------------+------------------------------------------------+--------+----------+-------+
| Fabric clock and reset | fab_clk, fab_rst_n                             | West   |          | 2     |
+------------------------+------------------------------------------------+--------+----------+-------+
| Fabric out             | fab_out_data[255:0], fab_out_be[31:0],         | East   | fab_clk  | 289   |
|                        | fab_out_valid                                  |        |          |       |
+------------------------+------------------------------------------------+--------+----------+-------+

The block has 851 pins: 133 on the north edge, 138 on the south edge, 291 on
the west edge and 289 on the east edge. Every port has a register next to it.
Outputs come straight from a register, except that each bit of
``bp_out_data`` passes one polarity gate after its register (section 5.3).
The readies ``res_out_ready`` and ``bp_out_ready`` may pass one gate level
into the skid control before their register.

12 Timing budgets
=================

12.1 Clocks
-----------

The clocks are given in the following table. The functional clocks are
asynchronous to each other, and no signal crosses between them.

+---------------+--------+------------+-----------+-------------------+-------------------+
| Clock         | Mode   | Frequency  | Period    | Setup uncertainty | Hold uncertainty  |
+===============+========+============+===========+===================+===================+
| clk           | func   | 118 MHz    | 8.474 ns  | 0.254 ns (3%)     | 0.050 ns          |
+---------------+--------+------------+-----------+-------------------+-------------------+
| fab_clk       | func   | 133 MHz    | 7.518 ns  | 0.2255 ns (3%)    | 0.050 ns          |
+---------------+--------+------------+-----------+-------------------+-------------------+
| clk, fab_clk  | shift  | 25 MHz     | 40.0 ns   | 1.2 ns (3%)       | 0.050 ns          |
+---------------+--------+------------+-----------+-------------------+-------------------+

12.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers. The
internal budget is the period less the external delay and the setup
uncertainty. It holds the setup time of an input register, or the clock to
output delay of an output register, and the wire to the pin. The budgets are
given in the following table. The minimum external delay is 0 ns on all ports.

+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| Ports                          | Direction | External  | Internal budget                 | Driver        | Load   |
|                                |           | delay     |                                 |               |        |
+================================+===========+===========+=================================+===============+========+
| pix_in_data, pix_in_cfg,       | In        | 3.4 ns    | 8.474 - 3.4 - 0.254 = 4.820 ns  | sg13g2_buf_4  |        |
| pix_in_valid                   |           |           |                                 |               |        |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| pix_in_ready                   | Out       | 3.4 ns    | 4.820 ns                        |               | 10 fF  |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| res_out_data, res_out_first,   | Out       | 3.8 ns    | 8.474 - 3.8 - 0.254 = 4.420 ns  |               | 20 fF  |
| res_out_valid, bp_out_data,    |           |           |                                 |               |        |
| bp_out_first, bp_out_valid     |           |           |                                 |               |        |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| res_out_ready, bp_out_ready    | In        | 3.8 ns    | 4.420 ns                        | sg13g2_buf_4  |        |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| fab_in_data, fab_in_be,        | In        | 3.7 ns    | 7.518 - 3.7 - 0.2255 = 3.592 ns | sg13g2_buf_4  |        |
| fab_in_valid                   |           |           |                                 |               |        |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| fab_out_data, fab_out_be,      | Out       | 3.7 ns    | 3.592 ns                        |               | 10 fF  |
| fab_out_valid                  |           |           |                                 |               |        |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+
| Every port in shift mode       | Both      | 8.0 ns    | 40 - 8 - 1.2 = 30.8 ns          | sg13g2_buf_4  | 10 fF  |
+--------------------------------+-----------+-----------+---------------------------------+---------------+--------+

The polarity gate on each bit of ``bp_out_data`` (section 5.3) lies between
the head register of the bit-plane skid buffer and the output buffer. Before
ECO 1, the ``bp_out_data`` paths met their budget against the 3.8 ns output
delay with +3.09 ns of slack at the slow corner (release-47), and one XOR gate
costs about 0.2 to 0.3 ns of it.

12.3 Fabric bus
---------------

The 289 bits of the bus cross 2,525 um in three segments. The first segment
has 3.592 ns from the west pin to the stage 1 register, setup included. The
middle segment has one period, 7.518 - 0.2255 - 0.53 - 0.35 = 6.41 ns for wire
and buffers, with a derated clock to output of 0.53 ns and a setup of 0.35 ns.
The last segment has 3.592 ns from the stage 2 clock to the east pin, so
3.06 ns remain after the clock to output. The plan put stage 1 in the west
third of the bus channel and stage 2 in the east third, about 850 um apart.
The placement is not constrained. In release-38 the placer put both stages
near the middle of the channel (x = 1,208 um and 1,341 um). In release-40
to release-42, where the fences of lanes 1 and 3 reach into the channel, it
put both at its west end, with the centroid of stage 1 at x = 318 um and that
of stage 2 at x = 386 um. The last segment is then about 2,140 um long and
buffered. The fabric bus met setup with a worst slack of +0.994 ns at
sign-off, on the last segment (release-42), against +1.320 ns in release-38.

12.4 SRAM read
--------------

Clock to ``B_DOUT`` is 6.56 to 6.72 ns at the slow corner, or 7.30 to 7.48 ns
with the late derate of 1.113. The read-data register allows
8.474 - 0.254 - 0.35 = 7.87 ns with the setup of a scan flip-flop, so
7.87 - 7.48 = 0.39 ns are left for the wire and the clock skew. The read data
is registered at the pins, and the SRAM clocks are planned to arrive 0.3 ns
before the lane registers at the slow corner, which raises the margin to 0.69
ns.

The clock tree stage aims each read clock 0.8 ns ahead of the mean arrival at
its read-data registers at the slow corner. In release-36, which aimed at
0.45 ns, routing made the buffer chains in front of the read clock drivers up
to 0.22 ns slower than the tree stage's estimate, and the lead of the
line-error SRAM fell to 0.230 ns. The target was then 0.6 ns up to
release-42. In release-40 to release-42 the tree stage estimated read leads of
0.557 to 0.637 ns. The routed and extracted layout of release-42 gave 0.465 ns
at the line-error SRAM to 0.727 ns (u_tgt_0), from the project's clock report,
at the slow corner. The sg13g2_buf_4 trees of release 1.3 (section 14) spread
the arrivals at the read-data registers further, and a trial with the 0.6 ns
target missed setup on a line-error read path at global routing, so the target
is 0.8 ns (run record "Power and area recovery").

Each write clock is aimed 0.8 ns ahead of the mean arrival at the registers
that drive its write port (``A_DIN``, ``A_ADDR``, ``A_WEN`` and ``A_MEN``), at
the slow corner. Up to release-42 the write clocks were aligned with these
registers, and the write port inputs then took many of the hold delay cells
(section 12.5) while ``A_DIN`` had setup slack to spare. The leads that the tree
stage of release-43 estimated on placement parasitics are given in the
following table, for each group of macros that shares a read and a write clock
driver. The routed leads of release-43 were not read.

+-------------+--------------------+---------------------+---------------------+
| Group       | Macros             | Read clock lead     | Write clock lead    |
+=============+====================+=====================+=====================+
| upper_west  | u_tgt_0, u_tgt_1   | 0.790 ns            | 0.754 ns            |
+-------------+--------------------+---------------------+---------------------+
| upper_east  | u_res_0, u_res_1   | 0.770 ns            | 0.790 ns            |
+-------------+--------------------+---------------------+---------------------+
| upper_lerr  | u_lerr             | 0.787 ns            | 0.767 ns            |
+-------------+--------------------+---------------------+---------------------+
| lower_west  | u_tgt_2, u_tgt_3   | 0.819 ns            | 0.772 ns            |
+-------------+--------------------+---------------------+---------------------+
| lower_east  | u_res_2, u_res_3   | 0.834 ns            | 0.767 ns            |
+-------------+--------------------+---------------------+---------------------+

12.5 SRAM input hold
--------------------

At the slow corner ``A_DIN`` needs up to 1.07 ns of hold and the addresses up
to 1.0 ns, plus the hold uncertainty of 0.05 ns. At the fast corner the
figures are 0.40 ns for ``A_DIN`` and 0.34 ns for the addresses. A register
next to the macro with the SRAM clock 0.3 ns early delivers new data about
0.62 ns after the SRAM clock at the slow corner, which leaves a hold slack of
0.62 - 1.12 = -0.50 ns. One ``sg13g2_dlygate4sd3_1`` (about 0.67 ns at slow,
0.64 ns with the early derate, 0.31 ns at fast) on each data and address pin
turns that into +0.14 ns. The pins that need one are 4 x (32 + 9 + 9) on the
target buffers, 4 x (16 + 9 + 9) on the residue buffers and 32 + 9 + 9 on the
line-error buffer, 386 in all, which take 386 x 16.3 um2 = 6,300 um2 in the
pin channels. The negative setup times of these pins absorb the added delay.
Hold is repaired at both corners. With the write clock 0.8 ns early instead of
0.3 ns (section 12.4), the same register delivers its data about 1.12 ns after
the write clock at the slow corner, which is close to what ``A_DIN`` needs, so
most write port inputs need no delay cell. The floorplan still budgets one for
each of the 386 pins (section 13.1).

The delay cells slew slowly into the SRAM inputs, whose slow view allows
0.595 ns. The flow holds the slew at every SRAM data and address input to
0.45 ns from global routing on, so that a route lengthened by a later repair
stays within the limit, and the ECO stage buffers any such input that exceeds
0.45 ns. In release-40 to release-42 the hold repair after the clock tree
added 530 cells, 69 of them in front of 50 of the 386 SRAM data and address
pins. The worst slew at an SRAM input was 0.414 ns after the repair at global
routing. After detailed routing in release-42, 21 inputs exceeded 0.45 ns, and
the ECO left 0.448 ns as the worst. At sign-off, release-42 meets hold with
+0.083 ns at the fast corner and +0.150 ns at the slow corner, both on SRAM
data inputs (A_DIN[13] of u_res_1 and A_DIN[20] of u_lerr).

In release-43, with the write clocks 0.8 ns early, the hold repair after the
clock tree added 399 cells, 18 of them in front of 18 SRAM data and address
pins. The worst slew at an SRAM input was 0.421 ns after the repair at global
routing. After detailed routing, 22 inputs exceeded 0.45 ns, and the ECO left
0.450 ns as the worst, with no input over the limit. The sign-off hold figures
of release-43 were not read.

12.6 Quantizer loop
-------------------

Two quantizations lie between one register and the next. The budget is
8.474 - 0.254 - 0.53 - 0.35 = 7.34 ns at the slow corner, with the clock to
output of a scan flip-flop (about 0.48 ns at a clock slew of 0.2 ns, 0.53 ns
with the late derate) and a setup of 0.35 ns. Each quantization has about
3.67 ns.

The measured slack of the loop is given in the following table. The pair
alone is synthesized with the project's synthesis settings (ABC area script),
every flip-flop taken as a scan flip-flop, and timed at the slow corner with
the derates and no wire load, as recorded in the run records "Quantizer pair
synthesized alone" and "Quantizer loop revision". The placed figures come
from the placement stage of the project flow (ideal clocks), and the global
route figures from the layer RC fitted to the extraction with the clock tree
built.

+------------------------------------------+--------------------------------+------------------------+
| Run                                      | Timing                         | Slack                  |
+==========================================+================================+========================+
| Quantizer pair alone, ABC area script    | Slow corner, derates, no wires | +1.137 ns (loop),      |
|                                          |                                | +1.036 ns (worst)      |
+------------------------------------------+--------------------------------+------------------------+
| Full design after placement (place-25)   | Slow corner, derates, placed   | -0.342 ns (WNS on clk) |
+------------------------------------------+--------------------------------+------------------------+
| Full design after placement, lane share  | Slow corner, derates, placed   | -0.464 ns (WNS on clk) |
| copy (qloop-5)                           |                                |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at sign-off (release-36)     | Slow corner, derates, sign-off | -0.921 ns (WNS on clk) |
|                                          | extraction                     |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design after placement, density     | Slow corner, derates, placed   | -0.287 ns (WNS on clk) |
| 0.90 (release-38)                        |                                |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at sign-off (release-38 and  | Slow corner, derates, sign-off | -0.545 ns (WNS on clk) |
| release-39)                              | extraction                     |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design after placement, quantizer   | Slow corner, derates, placed   | -0.053 ns (WNS on clk) |
| fences (fence1 and release-40 to         |                                |                        |
| release-42)                              |                                |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design routed, fences, lane trees   | Slow corner, derates,          | -0.085 ns (WNS on clk) |
| (fence1)                                 | extracted after the ECO        |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at a new global route, own   | Slow corner, derates, global   | -0.094 ns (WNS on clk) |
| quantizer trees (qtree)                  | routes                         |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at global route after repair | Slow corner, derates, global   | +0.006 ns (WNS on clk) |
| (release-40 to release-42)               | routes                         |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at sign-off (release-40)     | Slow corner, derates, sign-off | -0.069 ns (WNS on clk) |
|                                          | extraction                     |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at sign-off (release-41)     | Slow corner, derates, sign-off | +0.051 ns (WNS on clk) |
|                                          | extraction                     |                        |
+------------------------------------------+--------------------------------+------------------------+
| Full design at sign-off (release-42)     | Slow corner, derates, sign-off | +0.070 ns (WNS on clk) |
|                                          | extraction                     |                        |
+------------------------------------------+--------------------------------+------------------------+

The worst path of the pair alone holds 46 cells, 35 of them logic levels, and
arrives at 6.71 ns against 7.85 ns required. Each quantizer holds about 3,500
cells and 35,500 um2 after synthesis, and its loop nets carry 10 to 75 fF once
placed, so the wires and the placer's buffers take the margin that the loop
has alone. In qloop-5 the worst placed path has 12 placer buffers, and 104 of
the 136 failing endpoints are loop registers, the rest odd-pixel output
registers. Three placements with the same quantizer RTL read -0.342, -0.498
and -0.464 ns, so the share copy did not measurably shorten the loop.
Placement at a target density of 0.90 instead of 0.75 keeps each quantizer's
cells closer together, and the repair at global routing (section 17) works on
estimates fitted to the extraction. Release-38 and release-39 still missed
setup by 0.545 ns at sign-off, on 174 endpoints that all lie in the quantizers
(136 loop registers and 38 odd-pixel output registers). In release-39 each
quantizer was spread over about 500 x 140 um, its worst path held nine placer
buffers, and the launch and capture clocks of that path differed by 0.225 ns,
because the lane tree parts eight buffer levels above the loop registers.

Each quantizer is therefore placed in an exclusive square fence of about
295 um (section 13.2), and its registers have a clock tree of their own
(section 14). The fences and the trees are recorded in the run record
"Quantizer fences and clock trees", from which the figures of fence1 (the
first full run with fences) and qtree (fence1's placement with the own trees)
in the table come. With the fences, setup after placement rose from -0.287 ns
to -0.053 ns. A routed layout with the lane trees still missed by 0.085 ns
(fence1), and with the own trees setup was met after the repair at global
routing in release-40 to release-42. At sign-off, release-40 met setup on
every loop path, with +0.032 ns at worst (lane 1). It missed by 0.069 ns on
two endpoints, both in lane 3's result stage (even_sum[12] and
odd_partial[12]), on paths that leave the quantizer's output registers on its
own tree and end on registers of the lane tree. Release-41 shares every stage
up to the routed database with release-40. Its ECO sized up two cells in
lane 3 (a buffer in the quantizer and a NAND gate outside it) and swapped the
inputs of two others, which took setup on the ECO's own extraction from
-0.068 ns to +0.051 ns. At sign-off, release-41 met setup with +0.051 ns at
worst, on a loop path of lane 1 (left[38]), and the two result-stage endpoints
of lane 3 read +0.074 ns (odd_partial[12]) and +0.089 ns (even_sum[12]).
Release-42 shares every stage up to scan stitching with release-41. Its tree
stage mirrored one instance more, its global route gives the same figures,
and it routes the clock trunks ahead of the other nets (section 17), so all
its signal routes differ. After detailed routing setup read -0.028 ns on two endpoints,
and the ECO's first round sized up two cells, which took setup on the ECO's
own extraction to +0.070 ns. At sign-off, release-42 meets setup with
+0.070 ns at worst, on a loop path of lane 1 (left[27] to left[3]), and the
two result-stage endpoints of lane 3 read +0.081 ns (odd_partial[12]) and
+0.168 ns (even_sum[12]).

12.7 Lane handoff and line-error path
-------------------------------------

The handoff from one lane to the next spans three clocks, including the
crossing of the bus channel between lanes 1 and 2, which is 199.81 um high.
The plan put the above register of lane 1 on the north side of the bus channel
and the transport register of lane 2 on its south side, so that the crossing
has a full period. In release-42 the placer put the above register of lane 1
in the south part of the bus channel (centroid at y = 560.7 um) and the
transport register of lane 2 just south of the channel (y = 491.0 um), so the
crossing falls inside lane 1, in the stages before its above register, and the
handoff itself is short. The line-error write path from lane 3 to the buffer
on the north edge is latency-tolerant, and its two pipeline registers give
each of its three segments a full period.

13 Floorplan
============

13.1 Outline
------------

The outline is 2:1 with the long side north, at 50% starting utilization. It
is derived from the measured cell and macro area of the synthesized netlist,
as the floorplan stage computes it on every run. The derivation is given in
the following table with the figures of release-42, which release-43 repeats
exactly. Each flip-flop is counted at the size of its scan twin, one tie cell
is counted for each tied pin, as the floorplan places them before placement
shares them (section 16), and one hold delay cell (``sg13g2_dlygate4sd3_1``) is
budgeted for each SRAM data and address input that logic drives.

+--------------------------+----------------------------------------------------------+--------------------+
| Item                     | Derivation                                               | Value              |
+==========================+==========================================================+====================+
| 512 x 32 macros          | 5 x 685.49 um x 219.77 um = 5 x 150,650 um2              | 753,250 um2        |
+--------------------------+----------------------------------------------------------+--------------------+
| 512 x 16 macros          | 4 x 402.61 um x 219.77 um = 4 x 88,482 um2               | 353,928 um2        |
+--------------------------+----------------------------------------------------------+--------------------+
| Cells                    | 29,917 cells after synthesis with tie cells and without  | 444,662 um2        |
|                          | buffers, 3,340 of them flip-flops at scan size           |                    |
+--------------------------+----------------------------------------------------------+--------------------+
| Hold cell budget         | 386 SRAM inputs x 16.33 um2                              | 6,303 um2          |
+--------------------------+----------------------------------------------------------+--------------------+
| Core at 50% utilization  | (1,107,177 + 450,965) um2 / 0.5                          | 3.116 mm2          |
+--------------------------+----------------------------------------------------------+--------------------+
| Core outline at 2:1      | Height sqrt(3.116 mm2 / 2) rounded to 330 rows of        | 2,494.56 x         |
|                          | 3.78 um, width to 0.48 um sites for a 2:1 die            | 1,247.40 um        |
+--------------------------+----------------------------------------------------------+--------------------+
| Die                      | Core with a margin of 15.36 um east and west and 7.56 um | 2,525.28 x         |
|                          | north and south                                          | 1,262.52 um        |
+--------------------------+----------------------------------------------------------+--------------------+

The starting utilization on this core is 50.07%. The outline was locked at RTL
freeze, when the cell area with scan and hold cells was 449,951 um2 (3,332
flip-flops) at 50.04%. The revised RTL with the lane share copies measures
1,014 um2 more, less than the step of one row in the derivation, so the
outline is unchanged.
The plan's estimate of about 30,000 instances at 0.49 mm2 gave 2,530 x
1,265 um for the core, within 1.5% of the measured outline.

13.2 Macro stack
----------------

The data flow sets the placement, from west to east within each lane and from
north to south across the lanes. The west column holds the four target buffers
and the east column the four residue buffers, stacked in lane order. Lanes 0
and 1 face each other across a pin channel, and so do lanes 2 and 3, so the
upper macro of each pair is placed in R0 with its pins south and the lower one
in MX with its pins north. The macros of lanes 0 and 3 sit on the north and
south edges of the core, and the bus channel between lanes 1 and 2 takes the
rest of the height. The macros as placed in release-42 are given in the
following table, in die coordinates.

+-----------+-----------+-------------+--------+----------------------+----------------------+
| Instance  | Macro     | Orientation | Pins   | x range (um)         | y range (um)         |
+===========+===========+=============+========+======================+======================+
| u_tgt_0   | 512 x 32  | R0          | South  | 15.36 to 700.85      | 1,031.94 to 1,251.71 |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_lerr    | 512 x 32  | R0          | South  | 1,341.60 to 2,027.09 | 1,031.94 to 1,251.71 |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_res_0   | 512 x 16  | R0          | South  | 2,107.20 to 2,509.81 | 1,031.94 to 1,251.71 |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_tgt_1   | 512 x 32  | MX          | North  | 15.36 to 700.85      | 729.54 to 949.31     |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_res_1   | 512 x 16  | MX          | North  | 2,107.20 to 2,509.81 | 729.54 to 949.31     |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_tgt_2   | 512 x 32  | R0          | South  | 15.36 to 700.85      | 309.96 to 529.73     |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_res_2   | 512 x 16  | R0          | South  | 2,107.20 to 2,509.81 | 309.96 to 529.73     |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_tgt_3   | 512 x 32  | MX          | North  | 15.36 to 700.85      | 7.56 to 227.33       |
+-----------+-----------+-------------+--------+----------------------+----------------------+
| u_res_3   | 512 x 16  | MX          | North  | 2,107.20 to 2,509.81 | 7.56 to 227.33       |
+-----------+-----------+-------------+--------+----------------------+----------------------+

The macro corners snap to the 3.78 um placement rows, counted from the south
edge of the core, and each pin channel keeps at least 80 um. The rows that
result are given in the following table.

+--------------------------------+----------------------------------------+--------------------------+-----------+
| Row, north to south            | Content                                | y range                  | Height    |
+================================+========================================+==========================+===========+
| Lane 0 macros and u_lerr       |                                        | 1,031.94 to 1,251.71 um  | 219.77 um |
+--------------------------------+----------------------------------------+--------------------------+-----------+
| Pin channel of lanes 0 and 1   | Read-data registers, hold cells        | 949.31 to 1,031.94 um    | 82.63 um  |
+--------------------------------+----------------------------------------+--------------------------+-----------+
| Lane 1 macros                  |                                        | 729.54 to 949.31 um      | 219.77 um |
+--------------------------------+----------------------------------------+--------------------------+-----------+
| Bus channel                    | Fabric bus, lane 1 to lane 2 handoff   | 529.73 to 729.54 um      | 199.81 um |
+--------------------------------+----------------------------------------+--------------------------+-----------+
| Lane 2 macros                  |                                        | 309.96 to 529.73 um      | 219.77 um |
+--------------------------------+----------------------------------------+--------------------------+-----------+
| Pin channel of lanes 2 and 3   | Read-data registers, hold cells        | 227.33 to 309.96 um      | 82.63 um  |
+--------------------------------+----------------------------------------+--------------------------+-----------+
| Lane 3 macros                  |                                        | 7.56 to 227.33 um        | 219.77 um |
+--------------------------------+----------------------------------------+--------------------------+-----------+

The bus channel is 1,247.40 - 4 x 219.77 - 2 x 82.63 - 3.25 = 199.81 um high,
where 3.25 um are left between lane 0's macros and the north edge of the core
by the row grid. The macro stage stops if the bus channel is below 150 um. The
plan's core of 1,265 um would have left 226 um.

The middle region between the columns is 2,107.20 - 700.85 = 1,406.35 um wide,
and no cell row lies within the 10 um halo of a macro. The line-error buffer
sits in R0 on the north edge of the middle region, 80.11 um west of u_res_0,
with its pins south toward lane 0. The read-data registers of every target
buffer lie in its pin channel along the pin edge of the macro, 13 to 17 um
from it, just outside its halo. The placer sets the units in the middle region
as given in the following table (centroids of their standard cells in
release-42).

+----------------------------+------------------------+-----------------+---------------------+
| Unit                       | Instance               | Cells           | Centroid x, y (um)  |
+============================+========================+=================+=====================+
| Input distributor          | u_dist                 | 1,981           | 904, 1,014          |
+----------------------------+------------------------+-----------------+---------------------+
| Configuration decoder      | u_cfg                  | 379             | 844, 950            |
+----------------------------+------------------------+-----------------+---------------------+
| Sequencer                  | u_seq                  | 472             | 1,348, 828          |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 0, quantizer          | u_lane_0/u_quantizer   | 4,500           | 1,472, 865          |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 0, other stages       | u_lane_0               | 2,251           | 1,216, 902          |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 1, quantizer          | u_lane_1/u_quantizer   | 4,368           | 962, 797            |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 1, other stages       | u_lane_1               | 2,231           | 868, 723            |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 2, quantizer          | u_lane_2/u_quantizer   | 4,034           | 1,004, 403          |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 2, other stages       | u_lane_2               | 2,200           | 1,070, 369          |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 3, quantizer          | u_lane_3/u_quantizer   | 4,409           | 1,503, 502          |
+----------------------------+------------------------+-----------------+---------------------+
| Lane 3, other stages       | u_lane_3               | 2,240           | 1,437, 523          |
+----------------------------+------------------------+-----------------+---------------------+
| Line-error path            | u_line_error           | 301             | 1,663, 883          |
+----------------------------+------------------------+-----------------+---------------------+
| Output collector           | u_coll                 | 2,927           | 1,876, 137          |
+----------------------------+------------------------+-----------------+---------------------+
| Fabric stage 1 registers   | u_fab                  | 288 flip-flops  | 318, 632            |
+----------------------------+------------------------+-----------------+---------------------+
| Fabric stage 2 registers   | u_fab                  | 288 flip-flops  | 386, 632            |
+----------------------------+------------------------+-----------------+---------------------+

The counts include the repair buffers that the flow placed inside each unit.

Each lane's quantizer is placed in an exclusive square fence. A first global
placement without timing gives the centroid of each quantizer's cells, and the
fence is centred there. It holds the quantizer's cell area, padded by one site
on each side, at 0.65 of the fence at the target density of 0.90. A fence that
would overlap a macro's halo or a fence placed before it is moved by the least
step that clears it. A cell that a later stage adds joins a fence before each
legalization when it lies under the quantizer's hierarchy, or when it is a
buffer, inverter or delay cell whose loads all lie in the fence. The fences
are dropped before fill. The fences of release-42 are given in the following
table, in die coordinates, with the cells and the padded area at the first
placement.

+-------+--------+-------------+-----------------------+----------------------+---------------------+
| Lane  | Cells  | Padded area | x range (um)          | y range (um)         | Size                |
+=======+========+=============+=======================+======================+=====================+
| 0     | 3,660  | 51,487 um2  | 1,353.12 to 1,650.24  | 721.98 to 1,020.60   | 297.12 x 298.62 um  |
+-------+--------+-------------+-----------------------+----------------------+---------------------+
| 1     | 3,576  | 50,698 um2  | 834.72 to 1,129.44    | 650.16 to 945.00     | 294.72 x 294.84 um  |
+-------+--------+-------------+-----------------------+----------------------+---------------------+
| 2     | 3,576  | 50,698 um2  | 878.88 to 1,173.60    | 245.70 to 540.54     | 294.72 x 294.84 um  |
+-------+--------+-------------+-----------------------+----------------------+---------------------+
| 3     | 3,591  | 50,709 um2  | 1,367.52 to 1,662.24  | 347.76 to 642.60     | 294.72 x 294.84 um  |
+-------+--------+-------------+-----------------------+----------------------+---------------------+

Lanes 1 and 2 sit at the height of their own macros. Lane 0 sits south of its
own pin channel, at the height of lane 1's macros, because the first placement
put its quantizer there and the fence keeps it there. Lane 3 sits beside
lane 2's macros, with its fence reaching into the bus channel, as the placer
put its logic in release-38 without fences. Its read-data registers in the
lower pin channel lie about 240 um south of its base stage, and the paths out
of them met setup with +0.891 ns at the slow corner (release-42). Lane 3's
line-error writes travel about 510 um north to the buffer. The distributor and
the decoder sit west of the line-error buffer, between the north edge and
lane 1's fence, the sequencer at the west side of lane 0's fence, and the
collector at the south edge next to the residue column. Both fabric stages lie
at the west end of the bus channel (section 12.3).

13.3 Pins
---------

Pins follow the interfaces, as placed in release-42 and given in the following
table.

+--------+-------+-----------------------------+------------------------------+----------------------------+
| Edge   | Pins  | Interfaces                  | Span                         | Layer                      |
+========+=======+=============================+==============================+============================+
| North  | 133   | Pixel stream, rst_n, clk    | x 713.28 to 1,329.12 um, clk | Metal2, clk on Metal4      |
|        |       |                             | at 1,262.88 um               |                            |
+--------+-------+-----------------------------+------------------------------+----------------------------+
| South  | 138   | Test, residue and bit-plane | x 1,406.40 to 2,094.72 um    | Metal2                     |
|        |       | streams                     |                              |                            |
+--------+-------+-----------------------------+------------------------------+----------------------------+
| West   | 291   | Fabric in, fab_clk,         | y 540.12 to 719.04 um,       | Metal3, fab_clk on Metal5  |
|        |       | fab_rst_n                   | fab_clk at 619.08 um         |                            |
+--------+-------+-----------------------------+------------------------------+----------------------------+
| East   | 289   | Fabric out                  | y 540.12 to 719.04 um        | Metal3                     |
+--------+-------+-----------------------------+------------------------------+----------------------------+

The pins of an edge are spread evenly over their interval and snapped to the
routing tracks, 0.48 um apart on the north and south edges and 0.42 um apart
on the west and east edges. The pixel pins lie above the distributor, from
the west end of the middle region to 10 um short of the line-error buffer,
with 10 um kept free on each side of ``clk`` at the centre of the edge. The
test pins and then the residue and bit-plane pins, lane by lane, lie in the
east half of the middle region above the collector. Bit n of the fabric bus
enters and leaves at one height within the bus channel, so each bit runs on a
straight line from west to east, and ``fab_clk`` enters in the middle of the
bus. The clock tree stage moves ``clk`` to Metal4 and ``fab_clk`` to Metal5
in place, so that each trunk leaves its pin on a trunk layer.

13.4 Routing and power grid
---------------------------

Signals are routed on Metal2 to Metal5, and on Metal1 only where the router
reaches a cell pin. The upper levels of the clock tree are routed on Metal4
and Metal5. The grid uses
Metal1 rails, Metal5 straps and TopMetal1 straps, with the supply pins on
TopMetal1, and TopMetal2 is left to the chip. The Metal5 straps cross the
vertical Metal4 supply pins of the SRAMs (``VDD!``, ``VDDARRAY!``, ``VSS!``),
which all join the core supply. An SRAM row is 219.77 um high and holds 523
Metal5 tracks at 0.42 um. The strap pitch must leave at least 70% of them,
366 tracks, free for the bus and the clock trunks that cross the SRAM strips.
The grid as built in release-42 is given in the following table.

+------------+-----------------------------------------+----------+------------------------------------+
| Layer      | Shapes                                  | Width    | Pitch                              |
+============+=========================================+==========+====================================+
| Metal1     | VDD and VSS rails along every row       | 0.44 um  | 3.78 um, the row height            |
+------------+-----------------------------------------+----------+------------------------------------+
| Metal5     | Horizontal straps over each SRAM, tied  | 2.00 um  | 40 um for each net, VDD and VSS    |
|            | to its Metal4 pins and to TopMetal1     |          | 20 um apart                        |
+------------+-----------------------------------------+----------+------------------------------------+
| TopMetal1  | 33 VDD and 33 VSS vertical straps over  | 2.20 um  | 75.6 um for each net, VDD and VSS  |
|            | the whole die height, tied to the rails |          | 37.8 um apart, first VSS at x =    |
|            | and the SRAM straps, and the supply     |          | 28.96 um                           |
|            | pins of the block                       |          |                                    |
+------------+-----------------------------------------+----------+------------------------------------+

The Metal5 straps leave 86.9% of the Metal5 tracks over the SRAMs free
(release-42, power grid stage). The chip feeds each supply from TopMetal2
straps that cross the TopMetal1 straps in four rows, at y = 157.81, 473.44,
789.08 and 1,104.70 um, which gives 132 feed points for each net. The static
IR drop is computed with the supply fed at these points and reads 0.17% on
VDD (2.01 mV) and 0.20% on VSS (2.39 mV) at sign-off (release-42), against the
limit of 2% for each rail.

14 Clocking
===========

The ``clk`` pin is at the centre of the north edge. Its trunk runs south on
Metal4 through the middle region and branches east and west on Metal5 along
the two pin channels and the bus channel, which brings it to the SRAM clock
pins and the read-data registers. The ``fab_clk`` trunk runs east from the
west pin along the bus channel on Metal5. A trunk runs from its clock pin to
the last buffer before the clock gates and the SRAM clock drivers, on Metal4
and Metal5 at double width (0.40 um) and double spacing (0.42 um). A
routed-net report shows every trunk segment on these layers at these rules.

The SRAM clocks are planned to arrive at least 0.3 ns before the lane
registers at the slow corner, which the SRAM read of section 12.4 needs. The
150 ps limit at register clock pins at the typical corner is about 0.22 ns at
the slow corner, so the tree is built to about 0.2 ns of slew at the slow
corner. The tree balances the gated and the ungated port registers of each
interface, which are held to the port skew rule of section 15. The registers
of each quantizer have a tree of their own, so the launch and capture clocks
of a loop path part at most two buffer levels above the registers, where the
lane tree parts eight levels above them.

Below their roots, the leaf trees and the quantizer trees use sg13g2_buf_4,
which drives a cluster of eight clock pins within the slew limit. Up to
release-42 the tree builder could choose among sg13g2_buf_2, sg13g2_buf_4 and
sg13g2_buf_8, and the quantizer trees used sg13g2_buf_8 throughout. The
sg13g2_buf_8 buffers below the roots drew much of the clock network's power,
most of it their own internal power, as recorded in the run record "Power and
area recovery". The tree as built in release-43 is given in the following
table, from the log of its clock tree stage.

+------------------------+------------------------------------------------------------------------+
| Part                   | Cells                                                                  |
+========================+========================================================================+
| clk trunk              | A root buffer 30 um below the pin, a hub in the bus channel and three  |
|                        | branch buffers on the spine, one in each pin channel and one in the    |
|                        | bus channel, all sg13g2_buf_16                                         |
+------------------------+------------------------------------------------------------------------+
| clk taps               | Seven sg13g2_buf_16 at the west, centre and east of the branches. The  |
|                        | east tap of the bus channel branch and the west tap of the lower pin   |
|                        | channel branch had no sinks and were left out.                         |
+------------------------+------------------------------------------------------------------------+
| SRAM clock branches    | Five branch buffers, four with a repeater halfway, each driving a read |
|                        | and a write clock driver (sg13g2_buf_8) next to the macro pins of its  |
|                        | group (u_tgt_0 and u_tgt_1, u_res_0 and u_res_1, u_lerr, u_tgt_2 and   |
|                        | u_tgt_3, u_res_2 and u_res_3)                                          |
+------------------------+------------------------------------------------------------------------+
| fab_clk trunk          | A root buffer at the west edge of the core and one tap, since all six  |
|                        | fab_clk sinks (two clock gates, two valid registers, two synchronizer  |
|                        | stages) lie in the west half                                           |
+------------------------+------------------------------------------------------------------------+
| Trunk rule             | 23 trunk buffers and 12 trunk nets on the rule CRAKE_CLOCK_TRUNK       |
+------------------------+------------------------------------------------------------------------+
| Leaf trees             | Built below 7 register root buffers and the 20 clock gates, with       |
|                        | clusters of at most 8 sinks within 50 um. The tree roots and the       |
|                        | register root buffers are sg13g2_buf_8, every level and leaf buffer    |
|                        | below them sg13g2_buf_4. 16 clock nets longer than 300 um were split   |
|                        | by a buffer (sg13g2_buf_8) at their far loads.                         |
+------------------------+------------------------------------------------------------------------+
| Quantizer trees        | For each lane, the 103 quantizer registers on 16 leaf buffers of at    |
|                        | most eight and two middle buffers, all sg13g2_buf_4, below a root      |
|                        | buffer (sg13g2_buf_8) at the registers' centre. The root hangs on the  |
|                        | output of the lane tree's first buffer below the lane's clock gate,    |
|                        | behind a delay chain of 8, 5, 6 and 9 sg13g2_buf_2 for lanes 0 to 3.   |
|                        | The 35 lane tree buffers left without loads were removed, in the order |
|                        | of their net names.                                                    |
+------------------------+------------------------------------------------------------------------+
| Fanout of tree nets    | A tree net with more than 8 loads gets one sg13g2_buf_4 for each group |
|                        | of up to 8 nearby loads, level by level. No net needed it.             |
+------------------------+------------------------------------------------------------------------+
| Balancing chains       | 392 sg13g2_buf_2, 269 in front of tree roots to match the latest mean  |
|                        | arrival of each clock and 123 in front of the SRAM clock drivers       |
+------------------------+------------------------------------------------------------------------+

Release-42 had 8 register root buffers, 15 split nets, delay chains of 5, 3, 5
and 5 in front of the quantizer roots, 33 removed lane tree buffers and 374
balancing chain buffers (241 and 133).

From release 1.3 on (release-47), each balancing chain starts with delay cells
and is topped up with sg13g2_buf_2. Stages of sg13g2_dlygate4sd3_1 (taken as
0.70 ns at slow) go in first, then stages of sg13g2_dlygate4sd2_1 (0.36 ns),
so that no chain overshoots. A nanosecond of delay then costs about a third to
a half of the internal energy of a buf_2 chain. Release-47's tree has 144 chain
cells, 97 in front of tree roots and 47 in front of the SRAM clock drivers:
39 sg13g2_dlygate4sd3_1, 26 sg13g2_dlygate4sd2_1 and 79 sg13g2_buf_2.

The figures of the tree on the routed and extracted layout of release-42 are
given in the following table. The same figures of release-43 were not read.

+------------------------------------+---------------------------+---------------------------+---------------------------+
| Figure                             | Slow                      | Typical                   | Fast                      |
+====================================+===========================+===========================+===========================+
| clk insertion delay, mean (range)  | 2.618 ns (2.285 to 3.182) | 1.588 ns (1.386 to 1.908) | 1.061 ns (0.924 to 1.255) |
+------------------------------------+---------------------------+---------------------------+---------------------------+
| clk skew between registers         | 0.897 ns                  | 0.521 ns                  | 0.331 ns                  |
+------------------------------------+---------------------------+---------------------------+---------------------------+
| fab_clk insertion delay, mean      | 1.265 ns (1.093 to 1.424) | 0.779 ns (0.676 to 0.861) | 0.527 ns (0.461 to 0.580) |
| (range)                            |                           |                           |                           |
+------------------------------------+---------------------------+---------------------------+---------------------------+
| Port registers from the mean       | 0.172 ns (fabric input)   | 0.103 ns                  | 0.067 ns                  |
| arrival of their clock, worst      |                           |                           |                           |
+------------------------------------+---------------------------+---------------------------+---------------------------+
| SRAM read clock ahead of its       | 0.465 ns (u_lerr) to      | 0.271 to 0.433 ns         | 0.165 to 0.298 ns         |
| registers                          | 0.727 ns                  |                           |                           |
+------------------------------------+---------------------------+---------------------------+---------------------------+
| Clock slew at any tree pin, worst  | 0.237 ns                  | 0.180 ns                  | 0.143 ns                  |
+------------------------------------+---------------------------+---------------------------+---------------------------+
| Register clock-pin slew, worst     |                           | 91.8 ps                   |                           |
+------------------------------------+---------------------------+---------------------------+---------------------------+

The insertion delays, skews, port skews and SRAM leads come from the project's
clock report, run on the final database with the SPEF of each corner, the tree
pin slews from the project's clock slew check, and the clock-pin slew is
sign-off's own figure. The latest clk registers are the 129 of the
distributor's first skid entry, at 3.182 ns at the slow corner, and they set
the skew of 0.897 ns against 0.628 ns in release-39. The late clock arrivals
at the 103 registers of one quantizer spread over 0.028 ns (lane 0) to
0.083 ns (lane 1) at the slow corner, read from the same database and SPEF.

The trunk report of release-42 passed. It found 1,378.02 um of trunk on
Metal4 and 5,168.96 um on Metal5, in 99 segments, all at the trunk rule's
width, with 225 vias and patches. In the session that routes the trunks alone,
the router reached five trunk buffer pins by Metal3 jogs of 0.42 to 2.40 um
(clk_trunk_root/X, clk_trunk_hub/X, clk_trunk_bus/X, clk_trunk_upper/A and
clk_sram_upper_east/A). The pin access step redrew all five there, removing
5.22 um of Metal3 and adding 3.78 um of Metal4, with no DRC marker in their
windows. The final stage's pin access step found no jog below Metal4.

15 Corners and sign-off
=======================

The grade set-up is scripted from the installed kit for a 15-year mission at
125 C junction. The corners and derates are given in the following table.

+------------------+-------------+--------------+------------+---------------+----------------------+
| Corner           | Role        | Late cell    | Late net   | Early derate  | Checks               |
|                  |             | derate       | derate     |               |                      |
+==================+=============+==============+============+===============+======================+
| slow_1p08V_125C  | Slow,       | 1.05 x 1.06  | 1.05       | 0.95 on cells | Setup and hold in    |
|                  | maximum RC  | = 1.113      |            | and nets      | both modes           |
+------------------+-------------+--------------+------------+---------------+----------------------+
| typ_1p20V_25C    | Typical     | 1.05         | 1.05       | 0.95 on cells | Clock-pin slew,      |
|                  |             |              |            | and nets      | power                |
+------------------+-------------+--------------+------------+---------------+----------------------+
| fast_1p32V_m40C  | Fast,       | 1.05         | 1.05       | 0.95 on cells | Setup and hold in    |
|                  | minimum RC  |              |            | and nets      | both modes, unaged   |
+------------------+-------------+--------------+------------+---------------+----------------------+

The SRAMs' fast views are characterized at -55 C and stand in for the fast
corner. Setup and hold are judged in both modes at the slow and fast corners
with parasitics extracted from the final layout. Hold is repaired at both
corners, and at the fast corner it is checked without aging.

The electrical limits are given in the following table.

+--------------------------------+------------------------------------------+--------------------------------+
| Limit                          | Value                                    | Where                          |
+================================+==========================================+================================+
| Transition on data nets        | 1.0 ns                                   | Every corner                   |
+--------------------------------+------------------------------------------+--------------------------------+
| Transition on clock nets       | 0.5 ns                                   | Every corner                   |
+--------------------------------+------------------------------------------+--------------------------------+
| Slew at register clock pins    | 150 ps                                   | Typical corner                 |
+--------------------------------+------------------------------------------+--------------------------------+
| Fanout                         | 8                                        | Every net, clock nets included |
+--------------------------------+------------------------------------------+--------------------------------+
| Registers on port paths        | Within 3% of the period or 500 ps of the | Every corner                   |
|                                | mean clock arrival                       |                                |
+--------------------------------+------------------------------------------+--------------------------------+
| Static IR drop                 | 2% of the supply                         | Each rail                      |
+--------------------------------+------------------------------------------+--------------------------------+

The block is one level, so its flat timing is the sign-off timing itself, and
no separate flat run is made.

16 Size
=======

The plan estimated about 30,000 instances, of which about 3,000 are scan
flip-flops. The first synthesis of the full RTL by Yosys with the flow's
settings (hierarchical, ABC area script) gave 25,429 cells. The synthesized,
placed and routed sizes of release-42 are given in the following table.

+-----------------------------+-------------------+-------------------+-------------------+
| Item                        | After synthesis   | After placement   | Routed            |
+=============================+===================+===================+===================+
| Cells, SRAM macros included | 25,960            | 36,407            | 40,340            |
+-----------------------------+-------------------+-------------------+-------------------+
| SRAM macros                 | 9                 | 9                 | 9                 |
+-----------------------------+-------------------+-------------------+-------------------+
| Flip-flops                  | 3,340             | 3,340             | 3,340             |
+-----------------------------+-------------------+-------------------+-------------------+
| Clock gates                 | 20                | 20                | 20                |
+-----------------------------+-------------------+-------------------+-------------------+
| Buffers and inverters       | 4,222             | 9,483             | 11,177            |
+-----------------------------+-------------------+-------------------+-------------------+
| Delay cells                 | 0                 | 0                 | 1,457             |
+-----------------------------+-------------------+-------------------+-------------------+
| Tie cells                   | 42                | 5,228             | 5,219             |
+-----------------------------+-------------------+-------------------+-------------------+
| Antenna diodes              | 0                 | 0                 | 791               |
+-----------------------------+-------------------+-------------------+-------------------+

The floorplan stage replaces the synthesis buffers and adds one tie cell for
each tied pin, which the starting utilization of section 13.1 counts.
Placement adds the repair buffers, and the clock tree, hold repair and antenna
repair add the rest. The routed count leaves out fill cells. In release-42
every tied pin kept its own tie cell to the end.

From release-43 on, placement shares the tie cells after its first global
placement. The tied pins of one tie kind that lie within one 40 um square, and
inside one quantizer fence or outside every fence, share one tie cell, at most
eight pins to a cell (the kit's fanout limit). The shared cell is moved to the
centre of its pins and into their fence. Tie nets with a port keep their own
cell. In release-43, placement removed 4,157 of the 5,228 tie cells, 1,062
cells serve groups of one to eight pins and the other 9 were not shared. The
counts of release-43 that its stage reports give are compared with release-42
in the following table. The routed counts of buffers, delay cells, tie cells
and antenna diodes of release-43 were not read.

+------------------------------------------------+--------------------+--------------------+
| Item                                           | Release-42         | Release-43         |
+================================================+====================+====================+
| Cells after synthesis, SRAM macros included    | 25,960             | 25,960             |
+------------------------------------------------+--------------------+--------------------+
| Cells after placement, SRAM macros included    | 36,407             | 32,120             |
+------------------------------------------------+--------------------+--------------------+
| Tie cells after placement                      | 5,228              | 1,071              |
+------------------------------------------------+--------------------+--------------------+
| Balancing chain buffers (section 14)           | 374                | 392                |
+------------------------------------------------+--------------------+--------------------+
| Hold cells added after the clock tree          | 530                | 399                |
+------------------------------------------------+--------------------+--------------------+
| Hold cells in front of SRAM inputs             | 69, on 50 pins     | 18, on 18 pins     |
+------------------------------------------------+--------------------+--------------------+
| Routed cells, SRAM macros included             | 40,340             | 36,077             |
+------------------------------------------------+--------------------+--------------------+

The requirements give about 30,000 instances. The sign-off limits set a
ceiling of 60,000 cells, twice that estimate, and the synthesized netlist may
have at most 1.5 times the ceiling.

17 Implementation
=================

The flow runs OpenROAD-flow-scripts for synthesis and the project's own Tcl
stages from the floorplan on. The stages and the settings that decide the
layout are given in the following table.

+--------------------+-----------------------------------------------------------------------------+
| Stage              | Work and settings                                                           |
+====================+=============================================================================+
| Synthesis          | Hierarchical, ABC area script, so each lane keeps its own share copy        |
+--------------------+-----------------------------------------------------------------------------+
| Floorplan          | Outline from the cell area (section 13.1), macros, pins, scan insertion and |
|                    | the power grid (sections 13.2 to 13.4)                                      |
+--------------------+-----------------------------------------------------------------------------+
| Placement          | A first global placement without timing gives each lane's quantizer an      |
|                    | exclusive square fence at its centre (section 13.2), with the quantizer's   |
|                    | padded cell area at 0.65 of the fence at the target density. The tie cells  |
|                    | are then shared by up to eight pins within 40 um (section 16). Then         |
|                    | timing-driven global placement at a target density of 0.90, electrical      |
|                    | and setup repair on the platform's layer RC                                 |
+--------------------+-----------------------------------------------------------------------------+
| Scan stitching     | Nine chains by location, one of them on fab_clk (section 9)                 |
+--------------------+-----------------------------------------------------------------------------+
| Clock tree         | Trunks, leaf trees of sg13g2_buf_4 below sg13g2_buf_8 roots, a tree for     |
|                    | each quantizer's registers, tree nets split to at most eight loads and      |
|                    | balancing chains of delay cells and buffers (section 14), read and write    |
|                    | clock lead targets of 0.8 ns (section 12.4), setup repair with a 0.6 ns     |
|                    | margin, hold repair with a                                                  |
|                    | 0.04 ns margin, a delay cell at each reset synchronizer and scan chain head |
+--------------------+-----------------------------------------------------------------------------+
| Global route       | Layer RC fitted to the kit's extraction. Two passes, each repairing slew    |
|                    | and capacitance (30% margin), setup by sizing, swaps, clones and load       |
|                    | splits (0.05 ns margin), then hold (0.10 ns margin) with no loss of setup,  |
|                    | and slew and capacitance again after it. The SRAM inputs are held to        |
|                    | 0.45 ns. Then power recovery sizes down the registers left as               |
|                    | sg13g2_sdfrbpq_2, with every other cell held. Antenna repair on the global  |
|                    | routes.                                                                     |
+--------------------+-----------------------------------------------------------------------------+
| Detailed route     | The fences are dropped. Fill, then the twelve trunk nets are routed alone   |
|                    | in a session of their own, where no other signal net has pins, and their    |
|                    | pin jogs below Metal4 are redrawn there (section 14). The trunks are held   |
|                    | as fixed shapes at their real width while every other net is routed and     |
|                    | through the antenna rounds (diodes only, and the router again on what       |
|                    | changed) until no net breaks the rule or three rounds are spent. They are   |
|                    | then written back as routed wires under the trunk rule. Extraction at the   |
|                    | three corners.                                                              |
+--------------------+-----------------------------------------------------------------------------+
| ECO                | Up to three incremental rounds, with the trunks held as fixed shapes. Each  |
|                    | round first buffers the driver of every net over the slew or capacitance    |
|                    | limit on the extraction, in the order of the net names, then repairs slew   |
|                    | and capacitance, sizes the cells of the last setup misses, buffers SRAM     |
|                    | inputs over 0.45 ns and repairs hold with no loss of setup. The first round |
|                    | sizes the cells of every endpoint under its 0.05 ns setup margin, later     |
|                    | rounds only of those below zero. A round that touches a trunk net stops.    |
|                    | Unchanged cells stay in place, and only the nets of new, resized or moved   |
|                    | cells are routed again.                                                     |
+--------------------+-----------------------------------------------------------------------------+
| Final              | The pin access step runs again on the final trunk wires and would redraw a  |
|                    | jog below Metal4 as a via stack and a Metal4 or Metal5 leg. It found none   |
|                    | in release-42 (section 14). Then database, netlist, SPEF at three corners   |
|                    | and GDS                                                                     |
+--------------------+-----------------------------------------------------------------------------+

Several of these settings are not stock values, for the reasons that follow. A
target density of 0.90 keeps each quantizer's cells closer together. On the
revised RTL, setup at global routing read -0.695 ns at 0.90 against -0.879 ns
at 0.75, and 0.95 gave no more. The platform's layer RC overstates the
capacitance of the quantizers' short nets at global routing by about a
quarter, so no setup repair was judged there in release-36. The values fitted
to the kit's extraction of release-36's routed layout read within 4% of the
extraction on those nets, and setup is now repaired at global routing, where
new cells still get routes of their own. The ECO repairs setup only by sizing
the cells of the last few failing endpoints. In release-36, sizing 124 cells
on the extracted layout gained 0.10 ns and lost it and 0.10 ns more once the
resized cells were routed again, and sizing a few cells moves few wires. An
ECO round that routed every net again lost 0.12 ns against the route in
release-36 and left ten nets over the antenna rule, so a round now routes only
the nets that it touched. The trials behind these choices are recorded in the
run record "Repair at global route and the incremental ECO".

The shared tie cells, the sg13g2_buf_4 trees, the early write clocks and the
register sizing at global routing are meant to reduce power and area, and the
trials behind them are recorded in the run record "Power and area recovery". The power recovery at global routing is
limited to the registers, because in a trial that applied it to every cell it
sized the repeaters of the fabric bus down, and their slower edges cost more
power than the recovery saved elsewhere. In release-43 it sized down 480
registers and left 15 as sg13g2_sdfrbpq_2, with setup unchanged at -0.071 ns
at the slow corner. The clock tree stage removes the unloaded lane tree
buffers, and the ECO places its buffers, in the order of the net names. The
order of the database handles follows their addresses, which change from run
to run, and it decided the ids of the cells made later, as recorded in the run
record "Repeatability of a build".

The fences and the quantizer trees answer the setup miss of release-38 and
release-39 in the quantizer loops (section 12.6). Of the five fills tried from
0.55 to 0.85, only 0.65 gave both a global route without overflow and setup
better than -1 ns. In fence1, the first full run with fences, the clock
arrivals at a quantizer's registers spread by 0.057 to 0.161 ns, depending on
the lane, and the own trees cut that to 0.022 to 0.053 ns (qtree). Hold repair
may no longer cost setup, because in fence1 a 0.748 ns delay cell that it
placed lay on the worst path of the routed layout. The resizer judges wires by
its own estimate, and in fence1 it left six distributor nets over the 1.0 ns
slew limit, which the router had taken round the crowded area north of the
lane 0 and lane 1 fences. Each ECO round therefore buffers the nets that are
over the limits on the extraction, before the resizer runs. These runs are
recorded in the run record "Quantizer fences and clock trees". The router
reaches a few trunk buffer pins by short jogs below Metal4, which the trunk
rule forbids, and a pin access step redraws them as recorded in the run record
"Trunk pin access redrawn after routing". In release-41 that step ran only
after routing, and it could not redraw one jog among the fabric bus registers,
where the router had given the pin's access on Metal4 and Metal5 to other
nets. The trunks are therefore routed alone before any other net and held as
fixed shapes through detailed routing and the ECO, because the router reads a
routed trunk wire at its layer's default width and reroutes it near the nets
that it works on. This change is recorded in the run record "Clock trunks
routed ahead of the other nets".

18 ECO 1
========

ECO 1 adds the bit-plane polarity setting to release 1.3 (release-47) and
makes release 1.4. Configuration bit [57], reserved in release 1.3, sets the
polarity of the bit-plane stream (sections 5.3 and 7). It serves a second
panel source that drives its pixels active-low, and the DC-balance subframes
of the ferroelectric panel, which show the complement of each bit-plane. Both
take the inverted stream from the engine, without a second pass over the frame
memory. ECO 1 is a change of function on the finished layout and is separate
from the ECO stage of the flow (section 17).

Release 1.3 stays frozen, so its RTL, testbench, model, test cases and scripts
are left as they are, and make still rebuilds its routed database. The pause
bench of section 5.1 is not part of the patch and runs on both
configurations. The RTL and
test changes of ECO 1 are a patch in ``eco/``, which make applies with
``patch -p1`` to a copy of the sources in ``build/eco1/src``. The test cases
of the copy are then written again from the patched model, because the
configuration case of release 1.3 sets every reserved bit, bit [57] among
them, on one beat, so its expected bit-plane beats change. The new case keeps
a beat with the other reserved bits set. The netlist changes are a scripted
stage on release 1.3's routed database (``make eco1``). It adds the two
polarity registers with their load logic and the 64 polarity gates. Every cell
of release 1.3 keeps its place, and the ports, pins, outline and clock tree
stay as they are, apart from the two new clock sinks.

The stage compares the patched netlist with release 1.3's by simulated
signatures of every register input and output port, with registers, ports
and macros matched by name. It copies the cones of the changed and new
endpoints onto the routed database, reusing nets of release 1.3 that keep
their name and function, and leaving out synthesis buffers. New registers
take their scan twins and join the nearest scan chain of their clock. Each
new register moves among the registers of the ungated leaf that it joins,
gates are placed by their loads, the new loads of a net of release 1.3 hang
on a tap buffer beside its driver, a new net that reaches far gets an
sg13g2_buf_8 beside its driver, and nets over the fanout limit are buffered
in groups of eight. Only the nets of new cells and those that lose a pin are
routed again. Hold at the new data and scan inputs is read on the extraction
in a session of its own, and a delay cell goes in front of a pin under
0.05 ns, for at most two rounds. The final stage and the views then run on
the ECO database as for the base.

The polarity registers must hang on an ungated ``clk`` leaf with room under
the fanout limit of 8 (section 15). On a gated leaf, such as the
distributor's, which is enabled by ``pix_in_ready``, a configuration beat
taken while ready is low would be lost, and so would the clearing by the logic
reset while the port reset holds ready low. The active polarity drives 64
gates, so its net is buffered to the same limit.

ECO 1 has a sign-off configuration of its own, with the same limits as
release 1.3 and a frozen table that names release 1.3's final database and
what the ECO keeps from it. Release 1.3's goals stay in force, among them the
power goal of 110.7 mW, which release-47 misses at 114.21 mW. The ECO's own
targets hold its cost against release-47 (114.21 mW and 531,004 um2) to at
most 0.59 mW of power at the workload and 2,700 um2 of cell area, with no cell
of release 1.3 moved.
