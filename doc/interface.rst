===================================
Crake-DTH interface specification
===================================

1 Ports
=======

The block ``crake_dth`` takes a stream of pixel beats on ``clk`` and returns a
residue stream and a bit-plane stream on the same clock. A 289-bit write bus
on ``fab_clk`` passes through it unchanged. The ports are given in the
following table. The column "In reset" gives the value of an output while its
domain is in reset.

+----------------+------------+--------+---------------+------------+--------------------------------------------+
| Port           | Direction  | Width  | Clock         | In reset   | Function                                   |
+================+============+========+===============+============+============================================+
| clk            | In         | 1      |               |            | Dither clock, 118 MHz                      |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| rst_n          | In         | 1      | Asynchronous  |            | Reset of the dither domain, active low     |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| pix_in_data    | In         | 128    | clk           |            | Pixel beat or configuration beat           |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| pix_in_cfg     | In         | 1      | clk           |            | 1 marks a configuration beat               |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| pix_in_valid   | In         | 1      | clk           |            | Beat valid                                 |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| pix_in_ready   | Out        | 1      | clk           | 0          | Ready, from a register                     |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| res_out_data   | Out        | 48     | clk           | Not reset  | Residue beat                               |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| res_out_first  | Out        | 1      | clk           | 0          | 1 on the residue beat of word 0 of a       |
|                |            |        |               |            | subframe                                   |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| res_out_valid  | Out        | 1      | clk           | 0          | Residue beat valid                         |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| res_out_ready  | In         | 1      | clk           |            | Receiver ready                             |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| bp_out_data    | Out        | 64     | clk           | Not reset  | Bit-plane beat                             |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| bp_out_first   | Out        | 1      | clk           | 0          | 1 on the bit-plane beat of group 0 of a    |
|                |            |        |               |            | subframe                                   |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| bp_out_valid   | Out        | 1      | clk           | 0          | Bit-plane beat valid                       |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| bp_out_ready   | In         | 1      | clk           |            | Receiver ready                             |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_clk        | In         | 1      |               |            | Fabric clock, 133 MHz, asynchronous to clk |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_rst_n      | In         | 1      | Asynchronous  |            | Reset of the fabric pipeline, active low   |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_in_data    | In         | 256    | fab_clk       |            | Write data from the west                   |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_in_be      | In         | 32     | fab_clk       |            | Byte enables from the west                 |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_in_valid   | In         | 1      | fab_clk       |            | Write valid from the west                  |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_out_data   | Out        | 256    | fab_clk       | Not reset  | Write data to the east                     |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_out_be     | Out        | 32     | fab_clk       | Not reset  | Byte enables to the east                   |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| fab_out_valid  | Out        | 1      | fab_clk       | 0          | Write valid to the east                    |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| scan_en        | In         | 1      |               |            | Scan shift enable                          |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| test_mode      | In         | 1      |               |            | Opens the clock gates and bypasses the     |
|                |            |        |               |            | reset synchronizers                        |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| scan_in        | In         | 9      | clk, fab_clk  |            | Scan inputs, chains 0 to 7 on clk and      |
|                |            |        |               |            | chain 8 on fab_clk                         |
+----------------+------------+--------+---------------+------------+--------------------------------------------+
| scan_out       | Out        | 9      | clk, fab_clk  |            | Scan outputs, 0 until scan insertion       |
+----------------+------------+--------+---------------+------------+--------------------------------------------+

The flags ``res_out_first`` and ``bp_out_first`` mark the first beat of each
subframe on their streams. Without them the output ports would carry only
data, valid and ready, and a receiver that has lost count after a truncated
subframe or a reset of the dither domain alone could not find the start of a
subframe again. Receivers realign on them.

The scan ports are declared in the RTL. In the RTL ``scan_in`` and ``scan_en``
are unused and ``scan_out`` is 0, and the chains are inserted by the flow.

2 Handshake
===========

The three streams use valid and ready. A transfer takes place at a rising edge
of ``clk`` at which valid and ready are both 1.

On ``res_out`` and ``bp_out`` the engine holds valid, data and the first flag
from the cycle in which valid rises until the transfer. The receiver may
change ready at any edge. Valid does not wait for ready. Only a reset of the
dither domain takes a beat off the port without a transfer (section 7.1).

On ``pix_in`` the source may change valid, data and ``pix_in_cfg`` at any
edge, and the engine does not rely on them being held. ``pix_in_ready`` comes
from a register and can fall while a beat is on its way. The beat offered at
the edge where ready is 1 is taken, and a skid buffer inside the engine holds
it, so the source needs no look-ahead.

3 Word and beat formats
=======================

3.1 Pixel word
--------------

A pixel word has 16 bits, as given in the following table.

+-----------+-------------+------------------------------------------------------+
| Bits      | Field       | Encoding                                             |
+===========+=============+======================================================+
| [9:0]     | Target t    | Unsigned, 0 to 1023                                  |
+-----------+-------------+------------------------------------------------------+
| [15:10]   | Residue r   | Two's complement, -32 to 31, in units of 32 target   |
|           |             | codes                                                |
+-----------+-------------+------------------------------------------------------+

3.2 Pixel beat
--------------

A column pair p of one row forms a 32-bit lane word, as given in the following
table.

+-----------+----------------------------------------------+
| Bits      | Content                                      |
+===========+==============================================+
| [15:0]    | Pixel word of the even column x = 2p         |
+-----------+----------------------------------------------+
| [31:16]   | Pixel word of the odd column x = 2p + 1      |
+-----------+----------------------------------------------+

A pixel beat carries one lane word for each lane, as given in the following
table.

+----------------------+--------------------------------------------------+
| Bits of pix_in_data  | Content                                          |
+======================+==================================================+
| [32k+31:32k]         | Lane word of lane k (row 4b + k), k = 0 to 3     |
+----------------------+--------------------------------------------------+

3.3 Residue beat
----------------

A residue beat carries the new residues of one word index w for each lane, as
given in the following table.

+----------------------+------------------------------------------------------------------+
| Bits of res_out_data | Content                                                          |
+======================+==================================================================+
| [12k+5:12k]          | New residue r' of the even column of lane k, two's complement    |
+----------------------+------------------------------------------------------------------+
| [12k+11:12k+6]       | New residue r' of the odd column of lane k, two's complement     |
+----------------------+------------------------------------------------------------------+

3.4 Bit-plane beat
------------------

A bit-plane beat carries the decisions of the eight words w = 8g to 8g + 7 of
group g for each lane, as given in the following table. The lowest bit of each
lane is the first column.

+----------------------+------------------------------------------------------------------------+
| Bits of bp_out_data  | Content                                                                |
+======================+========================================================================+
| [16k+2i]             | Decision b of the even column of word 8g + i in lane k, i = 0 to 7     |
+----------------------+------------------------------------------------------------------------+
| [16k+2i+1]           | Decision b of the odd column of word 8g + i in lane k                  |
+----------------------+------------------------------------------------------------------------+

A bit-plane beat covers 16 columns of four rows. Because C is a multiple of
16, a bit-plane beat of a full subframe does not span two bands.

The table gives the beat at a bit-plane polarity of 0 (section 4). At a
polarity of 1 every bit of ``bp_out_data`` is the complement of that value,
the padding bits of a truncated subframe included (section 5.3). The polarity
does not change ``bp_out_first``, ``bp_out_valid``, the order or number of
beats, the residue stream or any decision of the engine.

4 Configuration settings
========================

A beat with ``pix_in_cfg`` = 1 is a configuration beat. Its fields are given
in the following table, with the clamping that is applied to illegal values.

+----------------------+--------------------+------------------------------+----------------------------------------+
| Bits of pix_in_data  | Setting            | Legal values                 | Clamping                               |
+======================+====================+==============================+========================================+
| [10:0]               | Columns C          | 64 to 1024, a multiple of 16 | Below 64 becomes 64, above 1024        |
|                      |                    |                              | becomes 1024, then rounded down to a   |
|                      |                    |                              | multiple of 16                         |
+----------------------+--------------------+------------------------------+----------------------------------------+
| [23:16]              | Bands B (4B rows)  | 1 to 255                     | 0 becomes 1                            |
+----------------------+--------------------+------------------------------+----------------------------------------+
| [41:32]              | Threshold T        | 0 to 1023                    | None needed                            |
+----------------------+--------------------+------------------------------+----------------------------------------+
| [49:48]              | Temporal share     | 0 for 0, 1 for 1/4, 2 for    | 3 becomes 2                            |
|                      |                    | 1/2. 0 in the last subframe  |                                        |
|                      |                    | of a field, whose residues   |                                        |
|                      |                    | are discarded                |                                        |
+----------------------+--------------------+------------------------------+----------------------------------------+
| [56]                 | First subframe of  | 0 or 1. With 1 the incoming  | None needed                            |
|                      | a field            | residues are read as 0       |                                        |
+----------------------+--------------------+------------------------------+----------------------------------------+
| [57]                 | Bit-plane polarity | 0 or 1. With 1 every bit of  | None needed                            |
|                      |                    | bp_out_data is complemented  |                                        |
+----------------------+--------------------+------------------------------+----------------------------------------+
| [15:11], [31:24],    | Reserved           | 0                            | Ignored                                |
| [47:42], [55:50],    |                    |                              |                                        |
| [127:58]             |                    |                              |                                        |
+----------------------+--------------------+------------------------------+----------------------------------------+

The settings are the only software-visible registers of the block. They are
written by configuration beats alone and cannot be read back. Reset clears
them, so the polarity is 0 after reset, and pixel beats are discarded until
the first configuration beat. Settings that arrive in IDLE apply from the next
pixel beat. Settings that arrive within a subframe are held pending and apply
from the first pixel beat after the subframe has drained (section 5.3). The
polarity follows the same rule, so every bit-plane beat carries the polarity
of the subframe that it belongs to (section 8.3).

The polarity setting is added by ECO 1, which makes release 1.4. Release 1.3
treats bit [57] as reserved and ignores it, so its bit-plane stream always has
polarity 0.

5 Stream order and framing
==========================

5.1 Order
---------

A subframe of C columns and B bands has B x C/2 words. Pixel beats are sent in
the order of the word index w = b x C/2 + p, for band b = 0 to B - 1 and
column pair p = 0 to C/2 - 1, and every beat carries one word for each lane.
The engine sends one residue beat for each word, in the same order, and one
bit-plane beat for each group of eight words. The residue of residue beat w
returns in pixel beat w of the next subframe.

5.2 Subframe framing
--------------------

Subframes are framed by configuration beats. The source sends a configuration
beat, then the pixel beats of the subframe. ``pix_in_ready`` falls just after
the edge that follows the last pixel beat, so one more beat can be accepted at
that edge. It is normally the configuration beat of the next subframe, which
waits inside the engine. Ready rises again just after the edge that follows
the transfer of the last residue and bit-plane beats of the subframe. The
latencies from a pixel beat to its output beats, and from the last pixel beat
of a subframe to the next beat accepted after its drain, are given in the
Crake-DTH specification, section 3.5.

The residue beat of word 0 has ``res_out_first`` = 1, and the bit-plane beat
of group 0 has ``bp_out_first`` = 1. All other beats have the flag at 0.

Pixel beats that arrive while no subframe runs, after reset or after the last
word of a subframe, are accepted and discarded.

5.3 Configuration beat within a subframe
----------------------------------------

A configuration beat that arrives after W words of a subframe, with W below
B x C/2, ends that subframe. The engine sends exactly W residue beats and
ceil(W/8) bit-plane beats. In the last bit-plane beat the bits of the missing
words are 0 at polarity 0 and 1 at polarity 1, since the polarity of the old
subframe applies to the whole beat. ``pix_in_ready`` falls just after the edge
that follows the configuration beat, if it is not 0 already, and rises again
just after the edge that follows the transfer of the last of these beats. The
new settings then apply, and the next pixel beat, including one accepted at
the edge that followed the configuration beat, is word 0 of the new subframe.
Its first beats carry the first flags again.

Beats are taken into the subframe in the order of their transfers. Pixel beats
that were transferred before the configuration beat and still wait inside the
engine, because the target buffers were full, belong to the old subframe and
count among its W words.

A configuration beat that directly follows a configuration beat gives a
subframe with W = 0. It sends no beat and no first flag, and the second
configuration applies. ``pix_in_ready`` is then 0 for one cycle, from just
after the edge that follows the second beat or, where that beat waited in the
skid buffer, from just after the edge that follows the rise of ready at the
end of the drain before it. Each further configuration beat of such a chain
adds one more cycle of ready 0 in the same way.

6 Fabric bus
============

The bus has no ready. A beat sampled with ``fab_in_valid`` = 1 at edge n of
``fab_clk`` appears on ``fab_out_data``, ``fab_out_be`` and ``fab_out_valid``
just after edge n + 1, unchanged. A beat can be sampled at each edge. When no
beat is sampled, ``fab_out_valid`` is 0 one clock later. While it is 0,
``fab_out_data`` and ``fab_out_be`` carry no beat. The first beat taken after
reset is given in section 7.2.

7 Reset at the ports
====================

7.1 Dither domain
-----------------

The reset ``rst_n`` is synchronized on both edges. The registers that drive
the ports follow it one clock ahead of the logic behind them, so a port has
closed before that logic enters reset and opens only after it has left. The
edges of ``clk`` are counted from E0, the first edge at which ``rst_n`` is
sampled low with setup met, and from F0, the first edge at which it is sampled
high again. What the ports show is given in the following table.

+------------------+----------------------------------------------------------------------------------+
| Edge of clk      | Seen at the ports                                                                |
+==================+==================================================================================+
| E0               | rst_n is sampled low. The domain still runs.                                     |
+------------------+----------------------------------------------------------------------------------+
| E1               | pix_in_ready, res_out_valid and bp_out_valid are still 1 if they were. A pixel   |
|                  | beat transferred at E1 is lost with everything in flight. An output beat         |
|                  | transferred at E1 is a correct beat of the interrupted subframe.                 |
+------------------+----------------------------------------------------------------------------------+
| E2               | The same as at E1. The port registers are cleared at this edge.                  |
+------------------+----------------------------------------------------------------------------------+
| Just after E2    | pix_in_ready, res_out_valid, res_out_first, bp_out_valid and bp_out_first are 0  |
|                  | and stay 0 during reset.                                                         |
+------------------+----------------------------------------------------------------------------------+
| E3 to F2         | The logic behind the ports is cleared at each of these edges, and no beat is     |
|                  | transferred at them.                                                             |
+------------------+----------------------------------------------------------------------------------+
| F0               | rst_n is sampled high.                                                           |
+------------------+----------------------------------------------------------------------------------+
| Just after F2    | pix_in_ready rises. The logic behind the ports leaves reset at the same time.    |
+------------------+----------------------------------------------------------------------------------+
| F3               | First edge at which a beat is accepted. The engine is in IDLE, so a pixel beat   |
|                  | is discarded and a configuration beat starts a subframe.                         |
+------------------+----------------------------------------------------------------------------------+

The minimum length of ``rst_n`` is given in the Crake-DTH specification,
section 8.3. A reset of the dither domain does not touch the fabric bus.

7.2 Fabric pipeline
-------------------

The reset ``fab_rst_n`` is synchronized in the same way on ``fab_clk``. The
fabric pipeline holds port registers only, and both of its valid registers
follow the port reset. What the ports show is given in the following table.

+------------------+----------------------------------------------------------------------------------+
| Edge of fab_clk  | Seen at the ports                                                                |
+==================+==================================================================================+
| E0               | fab_rst_n is sampled low. A beat sampled at E0 still appears on fab_out just     |
|                  | after E1.                                                                        |
+------------------+----------------------------------------------------------------------------------+
| E1 and later     | Beats sampled at these edges are dropped.                                        |
+------------------+----------------------------------------------------------------------------------+
| Just after E2    | fab_out_valid is 0 and stays 0 during reset.                                     |
+------------------+----------------------------------------------------------------------------------+
| F0               | fab_rst_n is sampled high.                                                       |
+------------------+----------------------------------------------------------------------------------+
| F1               | A beat sampled at F1 or earlier is dropped.                                      |
+------------------+----------------------------------------------------------------------------------+
| F2               | First edge at which a beat is taken. It appears on fab_out just after F3.        |
+------------------+----------------------------------------------------------------------------------+

A reset of the fabric pipeline does not touch the three streams.

7.3 Test mode
-------------

With ``test_mode`` = 1 the synchronizers are bypassed. Each reset pin then
acts directly on its domain, so the ports close at the same edge at which the
logic enters reset.

Test mode serves scan test alone. With ``test_mode`` = 1 the streams carry
no beats, and only the port levels of this section are specified.

8 Meetings on one address or resource
=====================================

8.1 Same address on a two-port SRAM
-----------------------------------

The SRAM macros have no conflict handling, and a read and a write of one
address in one cycle would return undefined data. The design guarantees that
the two ports of a macro never address one word in the same cycle, and an
assertion in each SRAM wrapper checks it. The order of the accesses to one
address is fixed on each buffer, as follows.

Target buffer k. The distributor writes word w at address w mod 512 of all
four target buffers at once. Lane k reads it k x S clocks after lane 0. Lane 0
reads a word only after the write of that word has been counted in a register,
so the read of word w comes at least one clock after its write. The
distributor writes word w only after lane 3 has read word w - 512, so the last
read of the same address was at least one clock before the write. The order at
one address is the read of word w - 512, the write of word w, and the read of
word w.

Residue buffer k. Lane k writes word w at address w mod 512. The collector
reads word w from all four residue buffers only after lane 3 has written it,
which is after the writes of lanes 0 to 2, so the read comes at least one
clock after the last write. Lane 0 writes word w only after the collector has
read word w - 512, at least two clocks before, and lanes 1 to 3 write it later
still. The order at one address is the collector's read of word w - 512, the
writes of word w by lanes 0 to 3, and the collector's read of word w.

Line-error buffer. Lane 3 writes the line errors of column pair p of band b at
address p, and lane 0 reads them at column pair p of band b + 1. The write
comes after lane 0 has read pair p of band b and before it reads pair p of
band b + 1. The margins on both sides are derived in the Crake-DTH
specification, section 4.3, and the smaller one is positive for all rows of 64
columns or more. The order at one address is the read in band b, the write
from band b, and the read in band b + 1.

Each buffer has one writer and one reader, so no other pair of accesses shares
an address.

After a truncated subframe or a reset of the dither domain, the buffers still
hold words of the old subframe. They are never read. The addresses of the next
subframe start at 0, every target and residue word is written before it is
read, and lane 0 reads no line errors in the first band of a subframe.

8.2 Output streams stalling
---------------------------

Each residue word is read once for both streams. The collector reads a word
only when both paths can take it, and each path has its own skid buffer. The
beats of each stream are never lost, repeated or reordered by a stall.

Residue stream alone. While ``res_out_ready`` is 0, ``res_out_valid`` stays 1
with the same beat. The collector stops reading once four residue beats wait
in the residue skid buffer, counting the beat on the port. The bit-plane
stream sends the beats that are already complete, then holds ``bp_out_valid``
at 0 until words are read again.

Bit-plane stream alone. While ``bp_out_ready`` is 0, ``bp_out_valid`` stays 1
with the same beat. The collector goes on reading until four bit-plane beats
wait in the bit-plane skid buffer and the next seven words wait in the gather
register. It then stops before the eighth word of that group, and the residue
stream runs dry and holds ``res_out_valid`` at 0 until words are read again.

Both streams. Both valids stay 1 with their beats. The collector stops at the
first read that either of the two limits above forbids, so at most four beats
wait in each skid buffer and at most seven words in the gather register. The
readies may rise again in either order or at the same edge, and each stream
then resumes with its own next beat. Between the two streams the order of
transfers is free. While both readies are 1, a bit-plane beat is transferred
together with the residue beat of the last word of its group, except the
flushed last beat of a truncated subframe, which is transferred one edge after
the residue beat of its last word. A receiver must not rely on this order
otherwise.

In all three cases the residue buffers then fill, the lanes stop when lane 0
would overwrite a word that the collector has not read, and the target buffers
fill behind them. ``pix_in_ready`` falls once the target buffers are full, as
derived in the Crake-DTH specification, section 4.2. When the stall ends, both
streams resume at one beat per clock.

8.3 Configuration beat between and within subframes
---------------------------------------------------

The settings are written only by configuration beats and are read by every
lane and, for the polarity, at the bit-plane port. A configuration beat can
meet a subframe in the cases given in the following table. The settings never
change while a lane holds a pair of the subframe or while a beat of the
subframe waits in the output collector.

+------------------------------------------+-----------------------------------------------------------------+
| Configuration beat                       | Outcome                                                         |
+==========================================+=================================================================+
| Between subframes (IDLE)                 | Accepted. The settings load at once and apply from the next     |
|                                          | pixel beat.                                                     |
+------------------------------------------+-----------------------------------------------------------------+
| At the edge after the last pixel beat of | Accepted and held inside the engine while the subframe drains.  |
| a subframe                               | It then loads and starts the next subframe.                     |
+------------------------------------------+-----------------------------------------------------------------+
| Offered during the drain                 | Not accepted, because pix_in_ready is 0. It is taken once ready |
|                                          | rises.                                                          |
+------------------------------------------+-----------------------------------------------------------------+
| Within a subframe, after W words         | Ends the subframe after W words (section 5.3). The new settings |
|                                          | load when the drain is complete.                                |
+------------------------------------------+-----------------------------------------------------------------+
| Directly after a configuration beat      | The first one gives a subframe with W = 0 and no output beat,   |
|                                          | and the second one applies.                                     |
+------------------------------------------+-----------------------------------------------------------------+
| Transferred at E1 or E2 of a reset of    | Lost with the other beats in flight (section 7.1). The settings |
| the dither domain                        | are cleared and pixel beats are discarded until the next        |
|                                          | configuration beat.                                             |
+------------------------------------------+-----------------------------------------------------------------+

A change of polarity takes effect at a subframe boundary. A configuration beat
accepted in IDLE loads its polarity at once, while no bit-plane beat is
waiting, and the polarity applies to every bit-plane beat of the subframe that
starts with the next pixel beat. A configuration beat accepted within a
subframe, or at the edge after its last pixel beat, is held until the drain is
complete, and the drain waits until both output skid buffers are empty. The
order of events for a configuration beat that changes the polarity within a
subframe is given in the following table.

+-------+-------------------------------------------------------------------------------------------+
| Step  | Event                                                                                     |
+=======+===========================================================================================+
| 1     | The configuration beat is accepted after W words and held pending. pix_in_ready falls.    |
|       | The old polarity stays active.                                                            |
+-------+-------------------------------------------------------------------------------------------+
| 2     | The lanes drain the W words. The collector sends their residue beats and ceil(W/8)        |
|       | bit-plane beats, the flushed last beat of a partial group included, at the old polarity.  |
+-------+-------------------------------------------------------------------------------------------+
| 3     | While bp_out_ready is 0, the beats waiting in the bit-plane skid buffer, the one on the   |
|       | port included, keep the old polarity, and the drain does not complete.                    |
+-------+-------------------------------------------------------------------------------------------+
| 4     | The last residue and bit-plane beats of the old subframe are transferred. The drain is    |
|       | complete, the pending settings become active with the new polarity, and pix_in_ready      |
|       | rises.                                                                                    |
+-------+-------------------------------------------------------------------------------------------+
| 5     | The next pixel beat is word 0 of the new subframe. Every bit-plane beat of that subframe, |
|       | from the one with bp_out_first = 1 on, carries the new polarity.                          |
+-------+-------------------------------------------------------------------------------------------+

What a change of polarity meets on each resource is given in the following
table.

+------------------------------------------+-----------------------------------------------------------------+
| Resource                                 | Outcome                                                         |
+==========================================+=================================================================+
| Bit-plane skid buffer                    | Holds the decisions as computed, and the polarity is applied    |
|                                          | after its head entry. The polarity cannot change while a beat   |
|                                          | waits there, so each waiting beat is sent at the polarity of    |
|                                          | its own subframe, also while the receiver stalls.               |
+------------------------------------------+-----------------------------------------------------------------+
| Gather register                          | Holds up to seven words of the current group, as computed. It   |
|                                          | is empty whenever the polarity changes. The flushed last beat   |
|                                          | of a truncated subframe takes the old polarity, so its missing  |
|                                          | words read as 1 at polarity 1.                                  |
+------------------------------------------+-----------------------------------------------------------------+
| Residue stream                           | Not affected. res_out_data, res_out_first and res_out_valid,    |
|                                          | and every residue that returns in the next subframe, are the    |
|                                          | same at both polarities.                                        |
+------------------------------------------+-----------------------------------------------------------------+
| Port registers                           | The polarity is applied between the head register of the        |
|                                          | bit-plane skid buffer and the pin, and no port register changes |
|                                          | with it. bp_out_first and bp_out_valid do not depend on the     |
|                                          | polarity, and a beat on the port is held unchanged until its    |
|                                          | transfer (section 2). A polarity loaded in IDLE can change      |
|                                          | bp_out_data while bp_out_valid is 0, when the port carries no   |
|                                          | beat.                                                           |
+------------------------------------------+-----------------------------------------------------------------+
| Reset of the dither domain               | The active and pending polarity are cleared to 0 with the other |
|                                          | settings. A beat transferred at E1 or E2 keeps the polarity of  |
|                                          | the interrupted subframe. After the release the polarity is 0   |
|                                          | until a configuration beat sets bit [57], and pixel beats are   |
|                                          | discarded until that beat, so the first bit-plane beat after    |
|                                          | reset has the polarity of its own configuration beat.           |
+------------------------------------------+-----------------------------------------------------------------+

8.4 Reset in mid-transfer
-------------------------

Each reset acts on its own domain only. The outcome of each case is given in
the following table, with the edges of sections 7.1 and 7.2.

+------------------------------------------+-----------------------------------------------------------------+
| Reset                                    | Outcome                                                         |
+==========================================+=================================================================+
| rst_n alone, in mid-subframe             | Every pixel beat in flight and every output beat not yet        |
|                                          | transferred is lost, and a pending configuration is cleared.    |
|                                          | The receivers see an incomplete subframe and find the next one  |
|                                          | by its first flags. The source must restart with a              |
|                                          | configuration beat. The fabric bus goes on unaffected.          |
+------------------------------------------+-----------------------------------------------------------------+
| rst_n alone, with an output stream       | The same. The held beat leaves the port just after E2 without a |
| stalled                                  | transfer.                                                       |
+------------------------------------------+-----------------------------------------------------------------+
| fab_rst_n alone                          | The beats in the two stages are dropped, and the three streams  |
|                                          | go on unaffected.                                               |
+------------------------------------------+-----------------------------------------------------------------+
| Both, at the same time or in any order   | Each domain follows its own sequence on its own clock. The      |
|                                          | order between them is free, and the first beat taken on each    |
|                                          | side is the one given for that domain alone.                    |
+------------------------------------------+-----------------------------------------------------------------+
| First access after the release           | A pixel or configuration beat at F3 of clk is accepted, and a   |
|                                          | fabric beat sampled at F2 of fab_clk is taken.                  |
+------------------------------------------+-----------------------------------------------------------------+
| Either reset in test mode                | The ports close and open at the same edges as the logic         |
|                                          | (section 7.3). The streams carry no beats in test mode.         |
+------------------------------------------+-----------------------------------------------------------------+
| A pulse shorter than the minimum length  | Not allowed. Its outcome is not specified.                      |
+------------------------------------------+-----------------------------------------------------------------+
