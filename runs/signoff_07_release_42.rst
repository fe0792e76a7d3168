Sign-off of release-42
======================

Release-42 (commit ``6b470bd``) was built by ``make signoff`` at 8 threads in a fresh clone with
an empty home folder. It differs from release-41 in the route stage and the ECO only. The clock
trunks are routed alone first and held as fixed shapes while the other nets are routed, and the
ECO holds them in the same way (run record "Clock trunks routed ahead of the other nets"). The
ECO's first round also sizes endpoints that meet setup by less than its 0.05 ns margin. The
databases up to scan stitching are identical to release-41's. The tree stage's detailed
placement mirrored one instance more (15,589 against 15,588), and the global route gives the
same figures.

Flow
----

The trunk session routed the twelve trunk nets in 34 s and redrew five short Metal3 jogs at
trunk buffer pins, with no DRC marker in its windows::

    trunk_access: 5 of 5 stubs fixed, 0 left, removed Metal3 5.220 um, added Metal4 3.780 um, 5 windows DRC clean, 12 trunk nets connected

The detailed route had no DRC marker and no antenna net, and read setup at -0.028 ns on two
endpoints. The ECO sized two cells in its first round::

    eco: round 1 reads setup -0.028, hold slow 0.122, fast -0.022 ns, 2 electrical misses, 0 antenna nets, 21 SRAM pins over 0.45 ns
    eco: round 2 reads setup 0.070, hold slow 0.150, fast 0.029 ns, 9 electrical misses, 0 antenna nets, 1 SRAM pins over 0.45 ns
    eco: round 3 reads setup 0.070, hold slow 0.150, fast 0.029 ns, 0 electrical misses, 0 antenna nets, 0 SRAM pins over 0.45 ns

Its two rounds routed 105 and 7 nets again and kept every trunk wire. The final stage's pin
access step found no jog below Metal4.

Sign-off
--------

Sign-off passed every check that applies::

    PASS  slack        30 of 30 items passed, 105 s
    PASS  drc          3 of 3 items passed, 1194 s
    SIGNOFF PASS crake_dth: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The main figures are given in the following table, with release-41 for comparison.

=====================================  =====================  =====================
Figure                                 release-41             release-42
=====================================  =====================  =====================
Setup, func, slow                      +0.051 ns              +0.070 ns
Hold, worst (fast)                     +0.093 ns              +0.083 ns
Register clock-pin slew, typical       102.5 ps               91.8 ps
Port skew, worst                       0.219 ns               0.221 ns
Power at the workload                  116.6 mW               116.6 mW
IR drop                                0.20%                  0.20%
SRAM input slew, worst (slow)          0.447 ns               0.448 ns
Cells after synthesis / routed         25,951 / 40,318        25,951 / 40,331
Cell area                              570,123 um2            570,309 um2
DRC markers, antenna nets              0, 0                   0, 0
Trunk report                           FAIL, Metal3 6.24 um   PASS
=====================================  =====================  =====================

The worst setup path is a loop path of lane 1 (``left[27]`` to ``left[3]``) at +0.070 ns. The
result-stage endpoints of lane 3 read +0.081 ns (``odd_partial[12]``) and +0.168 ns
(``even_sum[12]``), and the fabric bus +0.994 ns. The worst hold is +0.083 ns at the fast corner,
on an SRAM data input (``u_res_1``, ``A_DIN[13]``), in both modes.

The first start of ``signoff run --release`` in the same clone failed before any check, because
its output folder held files of an earlier, aborted start of this run::

    SIGNOFF ERROR: build/signoff_release holds files that signoff did not write; give another --out

It was run again with a new output folder, where nothing may be open, and passed::

    SIGNOFF PASS crake_dth: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clone, since the locked limits lie outside the
repository.

Own checks
----------

Every own check passed::

    trunk_report: PASS 12 trunk nets, rules CRAKE_CLOCK_TRUNK, 99 segments (Metal4 1378.020 um, Metal5 5168.960 um), 225 vias and patches
    check_topmetal2: PASS no shape on TopMetal2 (134/*) in crake_dth
    kit_antenna: PASS 31 categories read, no marker
    four_state_sim: PASS rtl: no unknown control output at 2500 clk and 2818 fab_clk edges (208 beats in, 169 residue, 21 bit-plane, 1388 fabric out)
    scan_shift_sim: PASS 9 chains, 708 cycles at 40 ns

Clock slew at every tree pin passed at every corner and mode (0.237 ns worst at slow). The kit's
antenna deck took 450 s. ``make signoff`` exited with 0. The run took 73 minutes (stages and
views 44, sign-off 20, own checks 9).
