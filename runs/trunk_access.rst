Trunk pin access redrawn after routing
======================================

The detailed router reaches a few trunk buffer pins (Metal1) with short jogs below Metal4, which
the trunk report rejects. ``flow/trunk_access.tcl`` is sourced on the routed database after the
last detailed route. A stub is a group of touching trunk-net wires, vias and patches that lies
wholly below Metal4 and holds at least one wire, on Metal3, Metal2 or both. Its vias down to a pin
can lie anywhere along it. The step removes each stub with the vias up from it, keeping only the
router's vias at each pin that the stub reaches, and joins every part of the net that the stub
joined to a new via stack at that pin. A stub that reaches no pin is replaced by legs from the
trunk end of one of its vias up. Each part is joined by the shortest straight or L-shaped leg on
Metal4 or Metal5, drawn with the trunk rule, that keeps the rule's 0.42 um spacing to every shape
of other nets, the power grid, block pins and macros. The old way down from the trunk is trimmed
back. The router kept 0.42 um around all 104 of its own trunk via landings on Metal4 and Metal5 in
release-39, so the via landing at the pin is held to the same spacing. Where no leg is clean from
the router's access point, the stack moves along the pin shape by up to three tracks, and then off
the tracks in steps of the manufacturing grid where its own landings keep the spacing. The step
stops with an error that names every stub it cannot fix, after the checks below have run on the
stubs that it fixed.

The router reads every wire at its layer's default width (0.20 um) and ignores the trunk rule, so
its DRC check sees a 0.40 um leg as 0.20 um wide. A leg that ends on a via landing 0.21 um wide
then shows a 5 nm notch (one Metal Spacing marker at clk_sram_upper_east/A on the fence1
database). Such a leg gets a patch as wide as the landing along its length. The patch lies inside
the leg, so the layout is unchanged.

The runs below loaded the two release-39 databases and a database from the current flow run
with a changed fence (fence1, after the ECO) with the flow's ``load_stage``, and sourced the step
at 3 threads. The trunk report was then run on the written databases. On fence1 the step stopped
on one stub, and the database was written anyway for the report.

=====================================  ==============================  =======================================  ========
Database                               Trunk report before             Trunk report after the step              Step
=====================================  ==============================  =======================================  ========
route, before the ECO (5_2_route)      FAIL, Metal3 0.96 um            PASS, 74 segments, 226 vias and patches  10 s
after the ECO (5_3_eco)                FAIL, Metal3 6.72 um            PASS, 88 segments, 226 vias and patches  13 s
fence1, after the ECO                  FAIL, Metal3 11.94 um,          FAIL, Metal2 1.26 um                     17 s
                                       Metal2 2.10 um (8 faults)       (clk_sram_lower_east_repeater_out)
=====================================  ==============================  =======================================  ========

On the release-39 databases the step draws the same legs as before. The two extra vias and
patches on 5_2_route and five on 5_3_eco are the patches along the legs. On fence1 it fixed five
of six stubs. One of them was a Metal3 jog with a Metal2 piece at its far end, where the pin
(fab_tap_west/A) lies. Another net's Metal4 wire 0.28 um from the via landing at the router's
access point left no stack on the tracks clean, so the stack moved 0.145 um off the track::

    trunk_access: fixed fab_trunk_root_out at fab_tap_west/A (710.735 618.240): Metal3 6.240 um, Metal2 0.840 um in 2 wires removed, new Metal5 (710.735 618.240)-(704.640 618.240) and Metal4 (704.640 618.240)-(704.640 619.080), fab_tap_west/A moved from the router's access point: ... near net16876 on Metal4 at (711.260 611.420) (711.460 641.020)
    trunk_access: fixed clk_sram_upper_east_repeater_out at clk_sram_upper_east/A (2313.120 992.040): Metal3 2.340 um in 2 wires removed, new Metal4 (2313.120 992.040)-(2311.200 992.040) and Metal4 (2311.200 992.040)-(2311.200 991.620)

The stub that remains is the router's Metal2 access to clk_sram_lower_east/A (1.26 um from the
pin at (2313.120 270.480) to its stack at (2313.120 269.220)). A Metal3 wire of
clk_delay_net_34017731 (2311.10 to 2318.02 um by 270.38 to 270.58 um) runs over the whole pin, so
no via stack can rise from it without a wire below Metal4. The step stops with::

    trunk_access: 1 of 6 stubs not fixed:
    clk_sram_lower_east_repeater_out stub at (2313.120 269.220): clk_sram_lower_east/A: 2 stack positions tried, at the router's access point no clean leg from (2313.120 270.480) to one part of the net (6 tried, the shortest 1.260 um on Metal4 to (2313.120 269.220) near clk_delay_net_34017731 on Metal3 at (2311.100 270.380) (2318.020 270.580)), off the tracks first near clk_delay_net_34017731 on Metal3 at (2311.100 270.380) (2318.020 270.580)

This stub needs the other net moved off the pin by the router, which the step does not do.

The step's lines on the release-39 ECO database (the reasons for the moved stacks are shortened)::

    trunk_access: fixed clk_trunk_upper_out at clk_sram_upper_lerr/A (1689.600 999.600): Metal3 4.320 um in 2 wires removed, new Metal4 (1689.600 999.600)-(1689.600 996.240) and Metal4 (1689.600 996.240)-(1687.680 996.240), Metal4 (1689.600 999.600)-(1692.000 999.600), trimmed Metal4 3.360 um, moved from the router's access point: ... near u_res_0/net20647 on Metal4 at (1688.540 999.920) (1688.740 1000.960)
    trunk_access: fixed clk_trunk_upper_out at clk_tap_upper_east/A (1667.520 992.040): Metal3 1.440 um in 1 wires removed, new Metal4 (1667.520 992.040)-(1667.520 996.240), trimmed Metal4 4.200 um, moved from the router's access point: ... near clk_tap_upper_east_out on Metal4 at (1668.380 939.020) (1668.580 992.140)
    trunk_access: fixed clk_trunk_hub_out at clk_trunk_hub/X (1245.600 618.240): Metal3 0.960 um in 2 wires removed, new Metal4 (1245.600 618.240)-(1245.120 618.240), Metal4 (1245.600 618.240)-(1246.080 618.240)
    trunk_access: 3 of 3 stubs fixed, removed Metal3 6.720 um, Metal4 7.560 um, added Metal4 12.840 um, 3 windows DRC clean, 12 trunk nets connected
    trunk_report: PASS 12 trunk nets, rules CRAKE_CLOCK_TRUNK, 88 segments (Metal4 1416.180 um, Metal5 5518.040 um), 226 vias and patches

Two of the three pins could not be reached at the router's access point, because another net's
Metal4 wire lies 0.33 um (clk_sram_upper_lerr/A) and 0.38 um (clk_tap_upper_east/A) from the via
landing there. Both stacks moved one track along the pin. About 5 s of each step time is the DRC
session.

A stub that reaches no pin did not occur in these databases. It was tried on a copy of the fixed
fence1 database, in which 2 um of the Metal4 wire of clk_trunk_hub_out at (1247.520 800.000) was
redrawn as a Metal3 jog with two vias up. The step replaced it with a Metal4 leg, the window had no
DRC marker and the trunk report listed only the Metal2 stub above.

Checks
------

The step relies on three checks, each seen failing once on a bad input:

* DRC: the router's ``check_drc`` (``drt::check_drc``, OpenROAD 26Q2) in a 2 um window around
  every change, which found no marker on any of the three databases. It checks the trunk legs at
  0.20 um, not their drawn 0.40 um (see above), so the rule's spacing at the full width rests on
  the step's own search. The router reads the design once per session and then ignores later
  wire edits, so a second call in one session missed a planted violation. The check therefore
  runs in a child OpenROAD session on a copy of the edited database. On the fixed ECO database, a
  floating Metal4 square of the trunk net 0.08 um from clk_tap_upper_east_out gave 3 markers (two
  Metal Spacing, one Min Area). While the step was being extended, the check stopped it on the
  notch described above and on a Metal3 Min Area marker at clk_trunk_hub/X, where a version kept
  the router's short Metal3 patch without the stub's wire.
* Connectivity: every trunk net, read back from the database, must form one group of touching
  shapes that holds every pin shape. The square above gave "clk_trunk_upper_out falls into 2
  parts (1 without a pin)". With the new Via3 at (1667.520 992.040) left out, the check gave
  "falls into 2 parts (0 without a pin)", and the whole step stopped on that database before any
  change.
* Read-back: every edited net must decode exactly as it was written. Writing all twelve trunk
  nets back unchanged gave a trunk report identical to the original line for line.

The flow's extraction (``extract_corners``) was run as a second view on the written databases. It
found no open net and every driver annotated on all three. On the database without the Via3 it
stopped with "1 drivers on open nets" at clk_trunk_upper/X to clk_tap_upper_east/A.

Not done
--------

The step was run in a session that had only loaded a database, not in an ECO session after
``detailed_route``. The sign-off DRC and LVS and timing were not run on the edited databases. The
new connections add 12.84 um of Metal4 and remove 7.56 um of Metal4 on clk_trunk_upper_out, a
change in its load that was not timed, and the fence1 changes were not timed either. The
connectivity and read-back checks were not seen failing again after the step was extended. A
stub that reaches two pins and a pin reached by a wire rather than a via did not occur, so the
code for them has not run. A macro counts as a solid block on each layer that it uses, which may
refuse a leg that would be clean next to a macro.

In release-41 the step fixed four of five jogs in the final stage and left a 6.24 um Metal3 jog
at ``fab_tap_west/A``, where another net's Metal4 wire (net5828) runs 1.3 um from the pin along
the whole leg. The trunk report fails on that jog alone (run record "Sign-off of release-40 and
release-41").
