Clock trunks routed ahead of the other nets
===========================================

Release-41 failed one own check: the trunk report found a Metal3 jog of 6.24 um at the input of
the fab_clk tap (``fab_tap_west/A``) on ``fab_trunk_root_out``. The jog was already in the routed
database (``5_2_route``), before any ECO. The final stage's pin access step (run record "Trunk
pin access redrawn after routing") could not replace it::

    trunk_access: not fixed: fab_trunk_root_out stub at (704.640 618.240): fab_tap_west/A: 179 stack positions tried, at the router's access point no clean leg from (710.880 618.240) to one part of the net (18 tried, the shortest 6.240 um on Metal4 to (704.640 618.240) near net5828 on Metal4 at (705.980 605.120) (706.180 619.180))

Cause
-----

The shapes around the pin were listed from release-41's ECO database (a script outside the
repository that prints every wire, via and special wire in a window). The tap stands among the
fabric pipeline's bus registers, where the bus runs east on Metal3 and Metal5:

- Metal5 tracks over the pin are all taken: ``net16894`` runs on Metal5 at y 618.14 to 618.34 from
  x 697.34 to 986.50 um, straight over the pin at y 618.24, and its neighbours lie on every
  0.42 um track from y 606 to 642 um.
- Metal4 between the pin (x 710.88) and the trunk's Metal4 leg (x 704.64) is crossed by four
  nets at y 618.24: the tap's own output net at x 705.60, ``net5828`` at 706.08, ``net18419`` at
  706.56 (568.70 to 696.46 um) and ``net16864`` at 708.48.
- A Metal4 leg straight up from the pin to the trunk at y 633.78 would pass within the trunk
  rule's 0.42 um of the via stubs of ``net16840`` (x 710.40), ``net16820`` (x 710.88) and
  ``net5810`` (x 711.36).

So no redraw after routing can reach this pin on Metal4 or Metal5 without moving several other
nets: the router had given the trunk's pin access away to nets that it routed at the same time.

Change
------

The route stage now routes the trunks before any other net (``flow/trunk_route.tcl``, a session
of its own on a copy of the filled database). There every other signal net loses its pins, the
block pins of those nets become obstructions, and global and detailed routing see only the twelve
trunk nets, the cells' pin shapes, the power grid and the macros. The pin access step then runs
in that session too. The trunk wires go back to the stage, which holds them while it routes every
other net (``flow/trunk_wires.tcl``): each trunk net becomes special for that time, with its
wires drawn as fixed shapes at their real width. The router does not route such a net and keeps
its spacing to its shapes. After the antenna rounds the same wires are written back as the net's
routed wire under the trunk rule. They are read back and compared, and the net must be one
connected group with all of its pins.

Holding the trunks as routed nets is not enough. The router reads a routed wire at its layer's
default width (0.20 um), without the trunk rule, and reroutes such nets near the nets it
is routing. That is why the ECO of release-38 left three trunk nets open, and why every ECO round
since then routed all trunk nets again among routed nets.

The ECO now holds the trunks the same way and no longer routes them again. A round that touches a
trunk net stops. The final stage's pin access step stays. It should find nothing.

With the trunks held, the ECO's first round also sizes the cells of the last endpoints under
its 0.05 ns setup margin. Until now it sized only below zero. The first run below read +0.004 ns
at route and would have gone to sign-off unsized. Later rounds still size only below zero, for
the reason shown by ``trunk-t2`` below.

Runs
----

The runs started from release-41's global-route database (``5_1_grt``, identical stages before
it) in build folders outside the repository, and ran the detailed route step
(``CRAKE_ROUTE_STEP=detailed``), ``flow/eco.sh`` and ``flow/final.tcl`` at 8 threads
(``trunk-t2``'s ECO at 6, its final stage at 4). ``trunk-t1`` is the trunk change alone.
``trunk-t2`` and ``trunk-t3`` share ``trunk-t1``'s routed database and differ in the ECO:
``trunk-t2`` sizes under the margin in every round that runs, ``trunk-t3`` (the committed flow)
in the first round only.

=====================================  ==================  ==================  ==================
Figure                                 release-41          trunk-t1            trunk-t2, trunk-t3
=====================================  ==================  ==================  ==================
Trunk session (route alone, pin step)  none                40 s, 5 jogs        as trunk-t1
                                                           redrawn
Trunk report on ``5_2_route``          FAIL, 7 faults      PASS, 99 segments   as trunk-t1
                                       (Metal3 13.86 um,
                                       Metal2 0.49 um)
Route: DRC markers, antenna nets       0, 0                0, 0                as trunk-t1
Route: setup WNS slow (ns)             -0.068              +0.004              as trunk-t1
Route: hold slow / fast (ns)           0.136 / -0.020      0.126 / -0.021      as trunk-t1
ECO rounds, nets rerouted              3; 96, 15           3; 83, 7            3; 88, 9 and 3;
                                                                               88, 7
ECO: setup WNS slow (ns)               +0.051              +0.004              +0.022 and +0.035
Final pin access step                  4 of 5 jogs         0 jogs              0 jogs (trunk-t2)
                                       redrawn, 1 left
Trunk report on the final database     FAIL, Metal3        PASS, 99 segments   PASS, as trunk-t1
                                                                               (trunk-t2)
                                       6.24 um             (Metal4 1,378.02
                                                           um, Metal5
                                                           5,168.96 um)
=====================================  ==================  ==================  ==================

In the trunk session the router still reached five trunk buffer pins by short Metal3 jogs (0.42
to 2.40 um), where nothing else stood in the way, and the pin access step redrew all five with
no DRC marker in its windows::

    trunk_access: 5 of 5 stubs fixed, 0 left, removed Metal3 5.220 um, added Metal4 3.780 um, 5 windows DRC clean, 12 trunk nets connected
    trunk_route: 12 trunk nets written to .../5_2_trunk_items.tcl

The stage then held them, routed the rest, and released them::

    trunk: 12 trunk nets held as fixed shapes
    route: antenna round 1 leaves 0 nets over the rule
    trunk: 12 trunk nets released as routed wires
    route: drc_markers            0
    route: setup_wns_slow_ns      0.004

Setup at route moved from -0.068 to +0.004 ns. The signal routes differ throughout, so this
change is not read as a timing gain of the trunk change. Both ECO rounds of ``trunk-t1`` kept
every trunk wire (the trunk report reads the same 99 segments and 225 vias and patches on the
routed and the final database), and the final stage found no jog::

    trunk_access: 0 stubs below Metal4
    trunk_report: PASS 12 trunk nets, rules CRAKE_CLOCK_TRUNK, 99 segments (Metal4 1378.020 um, Metal5 5168.960 um), 225 vias and patches

``trunk-t2`` and ``trunk-t3`` sized in the first round and read the same on its routed
result::

    eco: round 1 reads setup 0.004, hold slow 0.126, fast -0.021 ns, 2 electrical misses, 0 antenna nets, 21 SRAM pins over 0.45 ns
    eco: round 2 reads setup 0.035, hold slow 0.156, fast 0.040 ns, 9 electrical misses, 0 antenna nets, 1 SRAM pins over 0.45 ns

In its second round ``trunk-t2`` sized again, to +0.078 ns on the resizer's estimate, and read
+0.022 ns once those nets were routed again. ``trunk-t3`` did not size in the second round and
kept +0.035 ns::

    trunk-t2  eco: round 3 reads setup 0.022, hold slow 0.156, fast 0.040 ns, 0 electrical misses, 0 antenna nets, 0 SRAM pins over 0.45 ns
    trunk-t3  eco: round 3 reads setup 0.035, hold slow 0.156, fast 0.040 ns, 0 electrical misses, 0 antenna nets, 0 SRAM pins over 0.45 ns

The second round also buffered one net and repaired slew, so the loss is not shown to come from
the sizing alone. These are the flow's figures; sign-off's reading comes from the release run.

Checks
------

A held net must be one connected group with all of its pins, both when it is held and when it
is released, and a released wire must read back item for item as it was held. The first check
was run on a bad input made outside the repository: the trunk items of ``trunk-t1`` with the
Via4 at (710.880 617.400) of ``fab_trunk_root_out`` removed, held on ``trunk-t1``'s routed
database. The session stopped with exit code 1::

    Error: bad_hold.tcl, 4 trunk: fab_trunk_root_out falls into 2 parts (0 without a pin)

The route stage also stops if the trunk session fails, writes no items, or hands back another
number of trunk nets than the database holds. Each of these stops was seen on a bad input
(checks 19 to 21 of the run record "Flow checks on bad inputs"). The trunk session's own stop on
any DRC marker of the trunks routed alone was not run on a bad input.
