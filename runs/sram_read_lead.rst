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

Release-42
----------

Release-42 keeps the tree of release-41 and routes the clock trunks ahead of the other nets (run
record "Clock trunks routed ahead of the other nets"), so every signal route and the ECO differ.
``scripts/clock_report.tcl`` was run on the final database of release-42 with the slow SPEF of
its final stage. The slacks come from a short OpenSTA script, run in OpenROAD at 4 threads on
the same database with the slow and the fast SPEF of the final stage. The script is not in the
repository. It loads the design as ``scripts/clock_report.tcl`` does (the kit's cell library and
SRAM views of the corner, the ``func`` constraints, which apply the grade derates of that
corner, propagated clocks and the SPEF) and takes for each macro the worst slack of the
setup paths through ``B_DOUT``, and of the setup and hold paths that end at its connected input
pins other than the clocks. The following table gives the figures in the form used above, read
and input setup at the slow corner with the derates, input hold at the fast corner.

=========================  ========  ============  =============  ============
Macro                      Lead ns   Read setup    Input setup    Input hold
=========================  ========  ============  =============  ============
``lane_3.u_res_3``         0.685     +1.040        +4.547         +0.098
``lane_3.u_tgt_3``         0.642     +0.783        +3.041         +0.085
``u_lerr``                 0.465     +0.308        +4.103         +0.068
``u_res_0``                0.611     +0.869        +3.761         +0.103
``u_res_1``                0.525     +0.864        +3.757         +0.048
``u_res_2``                0.613     +1.032        +3.429         +0.104
``u_tgt_0``                0.727     +0.839        +2.967         +0.081
``u_tgt_1``                0.725     +0.669        +2.830         +0.111
``u_tgt_2``                0.495     +0.584        +1.796         +0.130
=========================  ========  ============  =============  ============

Every read clock leads by more than the planned 0.3 ns. The line-error SRAM again leads by the
least, 0.465 ns, against the 0.622 ns that the tree stage estimated for it. Its read path also has
the least slack, +0.308 ns. The worst one passes two buffers between ``B_DOUT[7]`` and the
register ``u_line_error/above_out[7]``, which take 0.334 ns at the slow corner::

     1    0.037    0.115    7.405    9.595 ^ u_lerr/u_macro/B_DOUT[7] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     2    0.011    0.046    0.184    9.779 ^ wire18477/X (sg13g2_buf_4)
     1    0.009    0.042    0.150    9.929 ^ u_line_error/sram_output_618323/X (sg13g2_buf_4)
                                     0.308   slack (MET)

The input hold slack at the fast corner is +0.048 ns (``u_res_1``, ``A_DIN[13]``) to +0.130 ns.
At the slow corner with its derates the same inputs read +0.096 ns (``u_lerr``) to +0.498 ns, and
the ``shift`` constraints give the same hold slacks at both corners. These are the project's own
readings on the final stage's SPEF. Sign-off's hold check, on its own extraction of the same
layout, passed and reads more on the same pins: +0.083 ns at the fast corner at ``A_DIN[13]`` of
``u_res_1``, its worst hold path of the block, and +0.150 ns at the slow corner at ``A_DIN[20]``
of ``u_lerr``, where the script reads +0.096 ns. The cause of the difference was not looked into.
Sign-off's electrical check also passed, with 0.448 ns as the worst slew at an SRAM input at the
slow corner (``lane_3.u_res_3``, ``A_DIN[8]``).
