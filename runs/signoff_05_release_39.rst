Release run 39 (release 1.0)
============================

Release-39 was ``make signoff`` in a fresh clone of commit ``f7971cd`` with an empty home folder
and eight threads, followed in the same clone by ``signoff run signoff/crake_dth.toml --release
-j 8``. It differs from release-38 in the ECO, which now routes every trunk net and both clock
pin nets again in each round, in the extraction's check for open nets, and in the pending list.
The stages took 42 minutes (detailed route 12, ECO 6, views 12), sign-off 21 and the own checks
10, so ``make signoff`` ended after 73 minutes.

The placement, tree, global-route and route reports are identical to release-38's. The ECO's
first round read setup -0.545 ns, hold -0.037 ns at fast, one electrical miss and 19 SRAM
inputs over 0.45 ns, routed 123 nets again, and left nothing to repair for the second round::

    eco: round 1 reads setup -0.545, hold slow 0.070, fast -0.037 ns, 1 electrical misses, 0 antenna nets, 19 SRAM pins over 0.45 ns
    eco: round 1 reroutes 123 nets
    Found 0 partially unannotated drivers.

Sign-off's verdict::

    SIGNOFF OPEN crake_dth (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.5448 ns (at least 0), lane_3.u_lane_3/u_quantizer/left[30]$_DFF_P_/Q to lane_3.u_lane_3/u_quantizer/left[5]$_DFF_P_/D; 174 of 7107 endpoints miss, by 31.88 ns in all

The following table compares it with the two release runs before it.

=============================  ==============  ==============  ==============
Figure                         release-36      release-38      release-39
=============================  ==============  ==============  ==============
Setup, func, slow              -0.921 ns       -0.545 ns       -0.545 ns
Failing setup endpoints        258             174             174
Hold, worst                    +0.076 ns       +0.078 ns       +0.081 ns
Antenna nets (sign-off)        10              0               0
Electrical misses              1               0               0
Open nets                      0               3               0
DRC markers                    0               3               0
Kit antenna deck markers       10              0               0
Trunk stubs off Metal4/5       10.0 um         532.8 um        6.72 um
SRAM read lead, least (slow)   0.230 ns        0.359 ns        0.358 ns
Power                          118.1 mW        118.0 mW        118.0 mW
IR drop                        0.22%           0.16%           0.16%
Routed cells                   41,222          40,929          40,929
=============================  ==============  ==============  ==============

Of the own checks, clock slew at every tree pin passed at every corner and mode (0.268 ns
worst, slow), TopMetal2 passed, the kit's antenna deck found no marker (448 s on four threads),
the four-state run found no unknown control output, and scan shift flushed all nine chains with
no wrong bit. The trunk report failed on five Metal3 stubs at ``clk_trunk_hub`` and
``clk_trunk_upper``, 6.72 um in all::

    trunk_report: FAIL 5 faults, 12 trunk nets, rules CRAKE_CLOCK_TRUNK, 89 segments (Metal4 1410.900 um, Metal5 5518.040 um, Metal3 6.720 um), 221 vias and patches

``signoff run --release`` took 12 minutes and ended as follows, since the release bars allow no
open item::

    SIGNOFF FAIL crake_dth (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

Not run: an LVS of the hand-off CDL netlist by another tool than sign-off's, and any check of the
typical-corner timing models against the block.
