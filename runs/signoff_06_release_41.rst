Sign-off of release-40 and release-41
=====================================

Release-40 (commit ``152e0ee``) and release-41 (commit ``5a24eed``) were each built by
``make signoff`` at 8 threads in a fresh clone with an empty home folder. Both carry the
quantizer fences and the quantizer clock trees (run record "Quantizer fences and clock trees")
and the trunk pin-access step (run record "Trunk pin access redrawn after routing").
Release-41 differs only in the ECO stage, which sizes the last setup misses and buffers the
drivers of nets over the slew or capacitance limit on the extraction before the resizer runs.
Every stage up to the routed database read the same in both runs.

Release-40
----------

Sign-off failed on setup alone, by 0.069 ns on two endpoints, both in lane 3's result stage on
paths from the quantizer's output registers::

    FAIL  slack        29 of 30 items passed, 96 s
            fail setup/func/slow_1p08V_125C: -0.068734 ns (at least 0), lane_3.u_lane_3/u_quantizer/even_pixel[0]$_DFF_P_/Q to lane_3.u_lane_3/even_sum[12]$_DFF_P_/D; 2 of 7109 endpoints miss, by 0.1086 ns in all
    SIGNOFF FAIL crake_dth (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Its own checks were stopped during the kit antenna deck, once release-41 had been started.

Release-41
----------

The ECO read the routed layout at -0.068 ns, sized two cells, and ended after three rounds::

    eco: round 1 reads setup -0.068, hold slow 0.136, fast -0.020 ns, 2 electrical misses, 0 antenna nets, 24 SRAM pins over 0.45 ns
    eco: round 2 reads setup 0.051, hold slow 0.168, fast 0.042 ns, 9 electrical misses, 0 antenna nets, 0 SRAM pins over 0.45 ns
    eco: round 3 reads setup 0.051, hold slow 0.168, fast 0.042 ns, 0 electrical misses, 0 antenna nets, 0 SRAM pins over 0.45 ns

Sign-off passed every check::

    PASS  slack        30 of 30 items passed, 97 s
    PASS  drc          3 of 3 items passed, 1222 s
    SIGNOFF PASS crake_dth: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` in the same clone, where nothing may be open, passed too::

    SIGNOFF PASS crake_dth: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clone, since the locked limits lie outside the
repository. The main figures are given in the following table, with release-39 for comparison.

=====================================  =====================  =====================
Figure                                 release-39             release-41
=====================================  =====================  =====================
Setup, func, slow                      -0.545 ns (174)        +0.051 ns
Hold, worst (shift, fast)              +0.081 ns              +0.093 ns
Register clock-pin slew, typical       86.4 ps                102.5 ps
Port skew, worst                       0.255 ns               0.219 ns
Power at the workload                  118.0 mW               116.6 mW
IR drop                                0.16%                  0.20%
Cells after synthesis / routed         25,951 / 40,929        25,951 / 40,318
Cell area                              579,489 um2            570,123 um2
DRC markers, antenna nets              0, 0                   0, 0
=====================================  =====================  =====================

The worst setup paths are loop paths of lanes 1 and 2 at +0.051 and +0.052 ns, then a path
from lane 1's base register into its loop at +0.067 ns and the result stage of lane 3 at
+0.074 ns.

Own checks
----------

Clock slew at every tree pin passed at every corner and mode (0.237 ns worst at slow), and
TopMetal2 passed. The trunk report failed on one fault::

    trunk_report: fab_trunk_root_out: Metal3 segment (704.640 618.240) to (710.880 618.240), layer not allowed
    trunk_report: FAIL 1 faults, 12 trunk nets, rules CRAKE_CLOCK_TRUNK, 107 segments (Metal4 1414.020 um, Metal5 5156.000 um, Metal3 6.240 um), 225 vias and patches

The final stage redrew four of the five jogs and left the fifth, at the input of the fab_clk
tap, because another net's Metal4 wire runs 1.3 um from the pin along the whole leg::

    trunk_access: not fixed: fab_trunk_root_out stub at (704.640 618.240): fab_tap_west/A: 179 stack positions tried, at the router's access point no clean leg from (710.880 618.240) to one part of the net (18 tried, the shortest 6.240 um on Metal4 to (704.640 618.240) near net5828 on Metal4 at (705.980 605.120) (706.180 619.180))
    trunk_access: 4 of 5 stubs fixed, 1 left, removed Metal3 8.100 um, added Metal4 8.100 um, 4 windows DRC clean, 12 trunk nets connected

The kit's antenna deck read all 31 categories of its report on the GDS and found no marker
(511 s), the four-state run found no unknown control output after reset, and scan shift passed
through all nine chains (708 cycles at 40 ns). ``make signoff`` exits with 2 because the trunk
report fails, although the sign-off command itself passed. The whole run took about 78 minutes
(stages and views 45, sign-off 21, own checks 11).
