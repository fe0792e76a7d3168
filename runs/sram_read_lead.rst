SRAM read clock lead on release-38
==================================

On release-36 the line-error SRAM's read clock led the registers that take its ``B_DOUT`` by
0.230 ns at the slow corner, against the planned 0.3 ns. Its read clock driver had 11 chain
buffers in front, which the tree stage had sized from placement estimates for a 0.45 ns lead,
and routing made that chain 0.24 ns slower than estimated (clock pin at 2.087 ns after the tree,
2.324 ns routed). The tree stage now aims at a 0.6 ns lead (``flow/cts.tcl``), so fewer chain
buffers stand in front of each read clock driver.

``scripts/clock_report.tcl`` and a report of the worst path through each macro were run on the
final database of release-38 with sign-off's slow and fast parasitics. The following table
gives each read clock's lead beside the slacks of the read path and of the macro's inputs.
Read and input setup are at the slow corner with the derate, input hold at the fast corner.

=========================  ========  ============  =============  ============
Macro                      Lead ns   Read setup    Input setup    Input hold
=========================  ========  ============  =============  ============
``lane_3.u_res_3``         0.550     +0.99         +4.74          +0.07
``lane_3.u_tgt_3``         0.701     +0.93         +2.94          +0.09
``u_lerr``                 0.359     +0.60         +4.03          +0.06
``u_res_0``                0.552     +0.93         +4.43          +0.12
``u_res_1``                0.475     +0.91         +3.90          +0.07
``u_res_2``                0.476     +0.99         +4.34          +0.06
``u_tgt_0``                0.633     +0.75         +3.07          +0.13
``u_tgt_1``                0.571     +0.69         +3.75          +0.07
``u_tgt_2``                0.599     +0.70         +2.64          +0.14
=========================  ========  ============  =============  ============

Every read clock leads by the planned 0.3 ns or more. The line-error SRAM leads by 0.359 ns, the
least, 0.25 ns below the 0.613 ns that the tree stage estimated. The input hold slack of 0.06 to
0.14 ns is what the hold cells in front of the macro inputs give; sign-off's hold check on the
same layout is the judge of it.
Release-39 shares the routed layout of release-38 and routed the trunk nets again in its ECO.
Its read clocks lead by 0.358 ns (``u_lerr``) to 0.701 ns at the slow corner, and sign-off passed
its hold and electrical checks. The lead report is a measurement of the project's own and is not
part of ``make own-checks``.
