Trunk pin-access stubs
======================

The trunk report requires every trunk segment from each clock pin to the last buffer before the
gates to lie on Metal4 or Metal5 under the trunk rule. In every routed layout so far the router
reached a few trunk buffer pins with a short jog on Metal3 (or Metal2) from the via stack at the
pin's access point to the track of the trunk wire. The trials below were judged with
``scripts/trunk_report.tcl``.

=====================================================  =============  ===========================
Layout                                                 Stubs          Where
=====================================================  =============  ===========================
release-36, final (full reroute in every ECO round)    10.0 um, 5     root, hub, upper east
                                                                      repeater, fab root outputs
release-39, routed database before the ECO             0.96 um, 2     hub and upper trunk nets
release-39, final (ECO routes the trunk nets again)    6.72 um, 5     hub and upper trunk nets
route-39v: release-39's global route, detailed route   1.92 um, 2     hub and upper trunk nets
with ``-via_access_layer Metal4``
=====================================================  =============  ===========================

The report lines of route-39v::

    trunk_report: clk_trunk_upper_out: Metal3 segment (1668.000 992.040) to (1669.440 992.040), layer not allowed
    trunk_report: clk_trunk_hub_out: Metal3 segment (1245.600 617.820) to (1246.080 617.820), layer not allowed
    trunk_report: FAIL 2 faults, 12 trunk nets, rules CRAKE_CLOCK_TRUNK, 78 segments (Metal4 1407.660 um, Metal5 5523.320 um, Metal3 1.920 um), 222 vias and patches

The stubs are one to seven track pitches long (0.48 to 3.84 um). On release-36's layout the
trunk wire at the hub came down on Metal4 at x = 1246.56 um while the pin access sat at
x = 1249.92 um, and three other nets' Metal4 wires ran between the two, so no Metal4 jog could
replace that stub. Moving a trunk buffer by the stub's offset was tried as a script that found
each stub's buffer and offset, and not built further: of the five stubs on release-36 one ran
0.42 um in y, which no move along the row can take out, and for two the script found no buffer
pin under either end. Setting the router's via access layer to Metal4 halved neither the count
nor the length and cost 0.06 ns of setup at the route (-0.604 ns against -0.545 ns). The ECO's
new routing of the trunk nets, which release-38's open nets made necessary, lengthened the
stubs from 0.96 um to 6.72 um.

Not built: trunk buffers placed so that a pin lies under the trunk's own track, and trunk wires
drawn by script down to the pins. The item stays in the pending list.
