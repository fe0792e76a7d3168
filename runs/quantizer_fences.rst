Quantizer fences and clock trees
================================

Release-39 missed setup by 0.545 ns on 174 endpoints, all in the four quantizer loops. The loop
alone has 1.14 ns of slack without wires, so the loss lay in the layout. Two causes were read
from release-39's placed database and its sign-off paths.

* Each quantizer was spread over about 500 x 140 um (5 to 95% of its cells), between the lane's
  SRAMs on the west and its line-error and collector paths on the east. The worst path held nine
  placer buffers with 1.94 ns between them, and xnor2_1 cells drove 19 to 30 fF at 0.28 to
  0.42 ns of slew.
* The lane's clock tree parts just below its clock gate, eight buffer levels above the
  registers, and the loop registers of one quantizer hung on 15 to 19 leaf buffers of it. The
  launch and capture clocks of the worst path differed by 0.225 ns after reconvergence credit
  (launch late-derated, capture early-derated over seven levels each).

Fences
------

``place.tcl`` now runs a first global placement without timing, takes the centroid of each
quantizer, and gives the quantizer an exclusive square fence there. The fence holds the
quantizer's cell area, padding included, at ``fence_fill`` of the fence times the target density
of 0.90, clear of the macros' halos and of the other fences. The timing-driven placement then
places each fence's cells in it (the installed global placer gives each region its own bin
grid). Cells that later stages add join their quantizer's fence before each legalization: cells
under the quantizer's hierarchy, and buffers or delay cells whose loads all lie in one fence.
The fences are dropped before fill, since fill goes everywhere and later stages add only a few
cells.

The fill was chosen at placement, judged by a global route with the fitted layer RC and ideal
clocks (setup on clk at the slow corner with the derates), from release-39's floorplan.

==========  ==========================  ==============================================
Fill        Setup, WNS / TNS (ns)       Global route
==========  ==========================  ==============================================
no fence    -0.703 / -108.4             no overflow (release-39's placement)
0.85        not timed                   overflow, the stage stops (GRT-0116)
0.75        -21.31 / -4,919             overflow, routed round it
0.65        -0.292 / -17.2              no overflow
0.60        -30.65 / -2,157             overflow of one track in 209 cells of lane 1's fence
0.55        -1.164 / -65.4              no overflow; worst paths into lane 0's base sums
==========  ==========================  ==============================================

The fences at 0.65 are 295 to 297 um square. The result does not move smoothly with the fill:
the placement inside a fence is close to the routing limit, and 0.60 overflowed where 0.65 did
not. The flow's global route stops on any overflow, so a fence placement that cannot be routed
fails the stage rather than passing with detours.

Hold cells and slew
-------------------

The first full run with fences (fence1) improved setup at every stage (table below), but the
repair passes at global route made it worse before they made it better (-0.375 to -0.501 to
-0.277 ns). Hold repair ran with ``-allow_setup_violations`` and a 0.10 ns margin, and put a
0.748 ns delay cell on a quantizer output register that drives a lane path; that path became
the worst of the routed layout (``above_out[25]``, -0.085 ns). Hold repair now runs without
``-allow_setup_violations`` at global route and in the ECO, and the slew repair follows it in the
same pass. fence1 also left six distributor nets over the 1.0 ns slew limit after three ECO
rounds: the router took them round the crowded area north of the lane 0 and lane 1 fences, and
the resizer, which judges wires by its own estimate, left them alone. Each ECO round now also
gives every net over the slew or capacitance limit on the extraction a buffer beside its driver.

Quantizer clock trees
---------------------

After the lane trees are built, ``cts.tcl`` moves each quantizer's 103 registers to a tree of
their own below the lane tree's root net: a root buffer at their centre, a middle level and 16
leaf buffers of at most eight registers. A delay chain in front of the root brings their mean
arrival to that of the rest of the lane, and the 33 lane tree buffers left without loads are
removed. On fence1's scan-stitched placement:

=====================================  ======================  ======================
Figure                                 Lane tree (fence1)      Own trees (qtree)
=====================================  ======================  ======================
Quantizer clock arrival spread         0.057 to 0.161 ns       0.022 to 0.053 ns
Setup after the tree stage             -0.051 ns               +0.186 ns
Setup at a fresh global route          -0.317 ns (TNS -2.5)    -0.094 ns (TNS -0.7)
Hold cells after the tree stage        441                     530
=====================================  ======================  ======================

ECO sizing
----------

With the quantizer trees (fence3, the flow of commit ``8c8efe7``), setup at global route read
+0.006 ns after the repair passes, and the routed layout read -0.062 ns on one endpoint, a lane
3 below sum (``even_sum[12]``) fed by the quantizer's pixel register through 37 cells. The
paths into the quantizers from the lane read +0.07 ns, so moving the quantizer clock was no
remedy. The ECO now sizes the last setup misses (sizing and pin swaps, 0.05 ns margin) and
buffers, before the resizer runs, the driver of every net over the slew or capacitance limit on
the extraction. On fence3's routed database (three rounds):

======  ===============================================  ==========  ================  ==========
Round   Reads                                            Setup       Hold slow/fast    Electrical
======  ===============================================  ==========  ================  ==========
1       the routed layout; 2 cells sized up              -0.062 ns   +0.142/-0.021     1
2       round 1's layout                                 +0.073 ns   +0.167/+0.043     9
3       round 2's layout; nothing left to repair         +0.073 ns   +0.167/+0.043     0
======  ===============================================  ==========  ================  ==========

The nine misses of round 2 came from the buffers that round 1 put at 22 SRAM inputs and from a
scan enable net that the resizer had buffered for a route it did not get (1.09 ns).

Runs
----

Setup on clk at the slow corner with the derates, WNS in ns. fence2 is fence1's placement and
tree with the hold and slew changes, fence3 adds the quantizer trees. fence1 and fence2 ran
their ECO without sizing, fence3's ECO ran as a separate trial (above), and fence2's ECO was
stopped after its first round.

=================  ==========  ==========  ==========  ==========
Stage              release-39  fence1      fence2      fence3
=================  ==========  ==========  ==========  ==========
Placement          -0.287      -0.053      -0.053      -0.053
Clock tree         -0.278      -0.051      -0.051      +0.186
Global route       -0.767      -0.375      -0.375      -0.143
After repair       -0.695      -0.277      -0.263      +0.006
Routed             -0.545      -0.085      -0.212      -0.062
ECO, extracted     -0.545      -0.085      not run     +0.073
=================  ==========  ==========  ==========  ==========

fence2's routed layout read -0.212 ns at a configuration register (``u_cfg/active[17]``) and
had 138 electrical misses, 100 of them in the distributor, whose nets the router took round the
crowded area north of the lane 0 and lane 1 fences. With the quantizer trees the repair passes
left no miss, and the routed layout of fence3 had one.

Release-40 and release-41 were built with these changes at 8 threads and read the same as
fence3 through global route. Release-41, with the ECO sizing, met setup at sign-off with
+0.051 ns (run record "Sign-off of release-40 and release-41").
