Repair at global route and the incremental ECO
==============================================

Release-36 lost setup after routing in two places. The global-route estimate read -1.344 ns
where the routed layout read -0.801 ns, so no repair was judged there, and the ECO stage routed
every net again in each round, which took the routed -0.801 ns to -0.921 ns and reopened ten
antenna nets. The runs below were made on release-36's clock tree (its ``4_cts.odb``, RTL and
flow of commit ``47ef9f2``) with the flow changes of this record, and then on the revised RTL.

Layer RC for the estimates
--------------------------

The platform's layer RC (``setRC.tcl``) gives 2.5 ohm/um and 0.169 fF/um on Metal2. The routed
layout of release-36 was extracted with the kit's rules and compared net by net with the global
routes of the same nets (``scripts/layer_rc_fit.tcl``, then ``scripts/layer_rc_fit.py``, a least
squares fit without intercept over 39,707 signal nets). The global router counts 1.94 times the
routed Metal2 length on the quantizers' short nets, and the platform's values then give 28% more
capacitance than extraction on those nets. The fit reads::

    layer_rc_fit: 39707 nets, fitted capacitance 414365 fF against 411019 fF extracted
        Metal2  {0.5895 0.0943}
        Metal3  {0.4854 0.1529}
        Metal4  {0.5827 0.1162}
        Metal5  {0.4946 0.1941}

The values stand in ``flow/settings.tcl`` and are set from global route on, with the slow and
fast corners' capacitance scaled by 1.12 and 0.88 as sign-off's extraction is. On the quantizer
nets the fitted values give 3.7% more capacitance than extraction, on the others 0.1%. The same
values used at placement (exp-B and exp-C below) made placement worse, because the repair there
then left long nets unbuffered, so placement keeps the platform's values.

Repair at global route
----------------------

The global-route stage now repairs slew, capacitance, setup (sizing, swaps, clones and load
splits, 0.05 ns margin) and hold in two passes with incremental global routing, and holds the
SRAM inputs to 0.45 ns against their 0.595 ns limit. After detailed routing, antenna rounds
(diodes only, then the router again) run until ``check_antennas`` is clean, at most three.

The following table compares release-36 with the new stages on the same clock tree.

=================================  ==================  ==================
Figure                             release-36          grt-37 / route-37
=================================  ==================  ==================
Setup at global route, estimate    -1.344 ns           -0.916 ns
Setup after the repair passes      -1.344 ns           -0.904 ns (TNS -50.0)
Setup routed, extracted            -0.801 ns           -0.644 ns (TNS -29.7)
Hold routed, slow / fast           +0.056 / -0.040     +0.180 / +0.054
Antenna nets routed                9                   0 (two rounds)
DRC markers routed                 0                   0
SRAM input slew, worst             0.603 ns (final)    0.410 ns (global route)
=================================  ==================  ==================

Incremental ECO
---------------

Each ECO round now records every cell's master and place, removes the fill, repairs inside an
incremental global route, legalizes with every unchanged cell locked, and destroys the wires of
the nets on new, resized or moved cells only. The router then routes those nets, the antenna
rounds follow, and a net without wires or an open at extraction stops the stage. Four trials on
route-37 decided its form.

==========  ===================================================  =============================
Run         Round 1                                              Result
==========  ===================================================  =============================
eco-37a     fanout repair counting antenna diodes, sizing,       fab_clk open at extraction;
            SRAM buffers                                         stopped (also on release-36)
eco-37b     as eco-37a, clock pin nets routed again              -1.117 ns, 265 nets rerouted
eco-37c     diodes left out of the fanout count, sizing,         -0.742 ns, 218 nets
            SRAM buffers
eco-37d     as eco-37c with sizing within the footprint          -0.742 ns, 218 nets
eco-37e     SRAM buffers and hold only                           -0.644 ns, 17 nets
==========  ===================================================  =============================

The tools' lines of these trials::

    eco-37a  [WARNING RCX-0114] Net 345 fab_clk does not start from an iterm or a bterm.
             Error: eco.tcl, 165 extraction: open nets in the routed database:
    eco-37b  8 0.158 0.996 0.882 4.691 ^ fanout23746/X (sg13g2_buf_1)
    eco-37e  eco: round 1 reroutes 17 nets
             eco: setup_wns_slow_ns      -0.644

In eco-37a the router of the ECO session dropped the 25.5 um Metal5 segment of ``fab_clk`` from
its die-edge pin, a net that no repair had touched. The nets of both clock pins are therefore
reconnected and routed again in every round. In eco-37b the only electrical misses were two
placer buffers with fanout 10 against 8, of which two loads were antenna diodes, which sign-off
does not count. The repair put a ``sg13g2_buf_1`` on that net (the new net has no parasitics
yet), which slewed at 1 ns. ``electrical_count`` now leaves diodes out of the fanout. In
eco-37c the resizer read 0.10 ns of setup gained on the extracted layout, and routing the resized
cells' nets again lost it and 0.10 ns more. Sizes within the footprint (eco-37d) chose the same
cells and gave the same result. Setup is
therefore repaired at global route only, and the ECO repairs hold, slew, capacitance, the SRAM
inputs and antennas.

The incremental router did reroute only the touched nets in all four trials. The earlier
failure, in which it left 230 of 767 nets without wires (``runs/flow_checks.rst``, check 7), came
from destroying wires on nets that the global router had not been told about.

Placement density on the revised RTL
------------------------------------

The revised RTL (lane-local share copy, ``runs/quantizer_loop_revision.rst``) placed at -0.464 ns
with the platform's estimates. Placement variants of it were judged alike: each placed database
was routed globally and timed with the fitted layer RC and ideal clocks. The following table
lists them.

========  ==========================================  ==========  ===========
Run       Placement                                   Setup ns    TNS ns
========  ==========================================  ==========  ===========
qloop-5   density 0.75 (as before)                    -0.935      -89.3
exp-38a   density 0.90                                -0.703      -108.4
exp-38b   fitted RC for the placement estimates       -1.448      -253.0
exp-38c   fitted RC, density 0.90                     -1.727      -285.9
exp-38e   density 0.95                                -0.751      -105.8
========  ==========================================  ==========  ===========

A larger ``-timing_driven_net_weight_max`` (5) gave a database identical to the run without it.
Through the tree and the new global-route stage, density 0.90 read -0.695 ns after repair
(grt-38a) against -0.879 ns at 0.75 (grt-38f), and routed at -0.545 ns, TNS -31.9 ns, with DRC 0
and no antenna net after two rounds (route-38a). The flow now places at 0.90. The loop still
misses: the worst paths of route-38a run from ``left`` back to ``left`` as before.

Not run or not checked: sign-off on route-37 or eco-37d, and any ECO round with hold repair on a
layout that needs it.
