Quantizer loop revision
=======================

Sign-off of release-36 failed setup by -0.921 ns at func/slow on 258 endpoints, all in the
quantizer loops or into them. The worst endpoint started at ``u_cfg/active[2]``, the share field
of the configuration register, which fans out across the block into every lane's loop (the form
select of the next left error) and into the output logic. The loop nets (sum, low sums, limit
checks, decision) also drove the resolve logic of both pixels in the same clock. Placement of the
same RTL (place-25) read -0.342 ns, all on loop registers.

Six changes to the RTL were tried against this, each measured on the pair alone or on the
placed block or both. Only the lane copy of the share is kept.

Cause
-----

The loop is deep rather than loaded. Alone, its worst path holds 46 cells, 35 of them logic
levels, and arrives at 6.71 ns against 7.85 ns required. Once placed, the same loop spans about
450 x 130 um per quantizer, and the worst path of the final run picks up 12 placer buffers::

     2    0.02    0.11    0.38    0.38 v u_lane_0/u_quantizer/left[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     4    0.02    0.05    0.17    0.85 ^ u_lane_0/u_quantizer/place19968/X (sg13g2_buf_4)
     7    0.03    0.07    0.31    7.15 ^ u_lane_0/u_quantizer/place16098/X (sg13g2_buf_8)
                                  8.32   data arrival time
                                 -0.46   slack (VIOLATED)

Taking loads off the loop nets did not move this figure beyond the spread that placement shows
on its own: place-25, qloop-4 and qloop-5 below have the same quantizer RTL and read -0.342,
-0.498 and -0.464 ns.

What changed
------------

Each lane keeps a registered copy of the share (``lane_share``, on the free-running clock) and
feeds it to its base stage and its quantizer. The configuration decoder loads the active settings
only on ``load_active``, which the sequencer raises in the idle state, and on ``apply_pending``,
which needs ``drained`` and therefore no lane busy. The copy follows one clock later, and the
first pair of a subframe reaches the base stage at least three clocks after the load. An
assertion in ``crake_lane`` checks that the copy equals the setting whenever the lane holds a
pair. With ``load_pending`` also writing the active settings (a copy of the RTL outside the
repository), the assertion fired in the bench's configuration run, so it is seen to fail.

Placed, the configuration paths no longer reach the loop. In place-25 the worst path from
``u_cfg/active`` ended on a loop register at +0.47 ns. In qloop-5 the worst such path ends on a
base register at +0.81 ns, and the worst path from a lane's copy into its loop is at +0.62 ns.
The placer puts each copy between the configuration register and its loads, 130 to 370 um from
the centre of its loop's registers, since its loads include the base stage.

Tried and rejected
------------------

The following ideas were built and measured. Runs qloop-1 to qloop-3 are commits on the branch,
since reverted. qloop-4 ran copies of the RTL outside the repository.

Pixel values resolved one clock later (qloop-1)
    The pixel register held the loop values only (the carry-save sum, the decision and both limit
    checks, 31 bits a pixel), and error and residue were resolved after it, in front of the
    residue write and the below sums. Alone, the loop slack rose from +1.137 to +1.317 ns. Placed,
    the loop did not improve, and the below sums failed: resolve, quotient and sums lie in one
    cycle, and the ABC area script maps their adders as ripple chains. The residue write data
    reached the SRAM ``A_DIN`` pins with +3.21 ns to spare.

One adder tree per below sum (qloop-2)
    Each below register took one expanded sum of error >>> 4, the residue and the rounding terms.
    Each lane grew by about 4,000 um2, the cell area with scan rose to 468,161 um2, and the derived
    outline became 2540.16 x 1270.08 um.

Next pair's part cleared at its inputs (qloop-3)
    This merged the below-left part of the next pair and the odd sum into one adder tree. The
    worst loop endpoint read -0.37 ns, but 26 below-sum endpoints still failed, worst -0.60 ns
    (``u_lane_1/even_sum[11]``).

Duplicated loop register
    A second copy of ``left`` fed the decision and limit trees. A keep attribute on the variable
    did not stop Yosys from merging the two registers (266 flip-flops). A keep attribute on each
    ``always_ff`` statement did, since read_slang puts it on the flip-flop cell (307 flip-flops
    in the synthesized netlist). Alone, the loop slack moved from +1.317 to +1.435 ns on the form
    above and from +1.137 to +1.273 ns on the final form, which is within ABC's own spread. The
    copy costs about 3,200 um2 a lane. The outline is derived from the cell area in steps of one
    row, and the cell area with scan may grow by no more than about 3,500 um2 (up to 453,536 um2)
    or shrink by no more than about 5,800 um2 before the outline changes. Placed on the final
    form as an experiment (qloop-6, copies of the RTL outside the repository), the cell area with
    scan rose to 465,834 um2 and the outline to 2540.16 x 1270.08 um, and clk WNS fell to
    -1.058 ns on 272 endpoints, all in the quantizers. Each next left error bit then drives two
    registers that the placer pulls apart.

Limit checks taken from the sum tree
    The low and high limits were compared on the pixel sum with a constant offset, which drops two
    trees from the loop register's load and two base sums a pixel. Alone, ABC mapped the compare on
    the shared sum as a ripple chain, and the loop slack fell to +0.022 ns (62 cells on the path).
    The area saved, about 3,700 um2 a quantizer and 60 flip-flops a lane, would also have moved the
    outline.

Composition of the two 7/16 steps, and speculation on the even decision, were judged and not
built. The even decision settles before the left error it selects, so speculation would save one
select and double the odd pixel. The low part of the left error, which carries the only
non-linear term (floor(7m/16)), can be split into a 4-bit table and linear terms, but those add
operands and tree levels to the upper part that the loop shares.

Results
-------

The pair alone was synthesized by the ORFS synthesis script with the project's settings
(hierarchical, ABC area script, the slow Liberty), wrapped in registers on every input and
output, with every flip-flop turned into ``sg13g2_sdfrbpq_1``, and timed by OpenSTA at the slow
corner with 0.254 ns setup uncertainty, late derates of 1.113 on cells and 1.05 on nets, and no
wire load. The wrapper and the scripts are measurement aids outside the repository. Cells count
the launching flip-flop, and levels leave out flip-flops, buffers and inverters.

=====================================  ======  ======  ==========  ===========  ===========
Pair alone                             Cells   Levels  Area um2    Loop slack   Worst slack
=====================================  ======  ======  ==========  ===========  ===========
Before and final (pair unchanged)      46      35      35,412      +1.137       +1.036
Final with a duplicated loop register  55      41      38,588      +1.273       +1.273
Pixel values resolved later            47      35      35,475      +1.317       +1.317
Same with a duplicated loop register   51      37      37,968      +1.435       +1.435
Same with limits from the sum tree     62      45      31,738      +0.022       +0.022
=====================================  ======  ======  ==========  ===========  ===========

In the placed block each quantizer has about 35,500 um2 and each lane without its quantizer
about 28,600 um2 (module areas after synthesis, both before and after). The block figures come
from the project flow through placement, with the placed report at the slow corner with the
derates and ideal clocks. The outline is 2525.28 x 1262.52 um in every run but qloop-2 and
qloop-6.

=========  ===========================  ========  =========  ========  =======  ==========
Run        RTL                          WNS ns    TNS ns     Failing   Cells    Area um2
=========  ===========================  ========  =========  ========  =======  ==========
place-25   before                       -0.342    -6.709     102       37,604   519,031
qloop-1    pixel values resolved later  -0.565    -23.072    154       39,196   532,474
qloop-2    one tree per below sum       -0.787    -43.775    144       41,401   554,301
qloop-3    next part cleared at inputs  -0.604    -13.929    122       38,745   528,883
qloop-4    share copy alone             -0.498    -12.931    126       37,852   522,431
qloop-5    final, commit b3ce694        -0.464    -12.407    136       37,816   522,328
qloop-6    final with duplicated loop   -1.058    -97.270    272       38,827   540,056
=========  ===========================  ========  =========  ========  =======  ==========

The failing endpoints split as follows: place-25, 95 loop registers and 7 odd-pixel output
registers; qloop-1, 128 and 26 below sums; qloop-3, 96 and 26 below sums; qloop-4, 100 and 26
odd-pixel output registers; qloop-5, 104 and 32 odd-pixel output registers. The floorplan stage
read a cell area with scan of 450,965 um2 in qloop-5 (449,951 um2 before), and the floorplan
check and the early sign-off run passed.

On the final RTL the sign-off command passed design, bench (12 runs), coverage (534 of 534
lines, 163 of 163 branches) and mutants (30 of 30 drawn over all modules, 18 of 20 in control
logic). The two survivors are those of release-36: ``~fetched.valid`` stuck at 1 in the idle
logic of the collector, and ``valid_in`` stuck at 1 in the target read enable of lane 0. The
Icarus four-state run passed. The quantizer pair, unchanged, was compared with the plain
arithmetic of section 2 of the specification on 10 million random pairs (five seeds), with all
three shares, thresholds of 0, 1023 and random values, and runs of the saturating extremes; 3.1
million pixels were at a limit and no pair differed. A copy with the share-0 upper limit of the
left error off by one failed at pair 11,045. The rejected forms of the pair passed the same
comparison on 200,000 to 600,000 pairs before they were measured.

Not met or not checked
----------------------

The placed gate of +0.6 ns is missed by 1.06 ns, and the loop itself is the limit. The lock check
had no locked limits to compare with in this checkout. Routing, the
clock tree and sign-off timing were not run on the final RTL, so the effect of the share copy on
the sign-off figure is not measured. Placement was run once for each RTL, and the spread between
netlists was not measured on repeated runs of one netlist.
