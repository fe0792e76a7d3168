Equivalence proofs of the surviving mutants
===========================================

The sign-off mutants check on the current RTL caught 30 of 30 mutants over all modules and 18 of
20 in control logic. Two control mutants survived. Its own proof of each was undecided within
the check's time, so both were taken into SBY here. The run that listed them was::

    signoff run signoff/crake_dth.toml --only lock,design,mutants -v -j 3 --out build/signoff_mut

It printed these lines::

    pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: survivor 95 (control): rtl/crake_collector.sv:246: '~fetched.valid' stuck at 1, in the logic of u_coll.idle
    note: survivor 103 (control): rtl/crake_lane.sv:109: u_lane_0.valid_in stuck at 1 in 'advance & valid_in', in the logic of u_lane_0.tgt_read

Mutant 95 removes ``~fetched.valid`` from the collector's idle term. Mutant 103 makes the first
lane read its target buffer in every advance, with or without a valid pair. The draw flattens
the design, so 103 changes ``u_lane_0`` alone and lanes 1 to 3 keep the original read enable.

1 Proof set-up
--------------

The proofs are in ``tests/formal`` and run with ``tests/formal/run_proofs.sh`` (Yosys 0.69 with
``read_slang``, SBY, ``abc pdr`` and ``smtbmc`` on Yices). ``mutate.py`` writes the mutated
module into ``build/formal``, renamed so that it can be read beside the original, and stops
unless the mutated text occurs exactly once. The RTL's own assertions are removed, so each run
checks only its own properties.

The SRAM macros are replaced by a model without an array (``proof_models.sv``). A read loads the
output register with a free value, and the output holds while no read is issued, as the kit's
model does. This is an over-approximation of every content the array can hold, so a property
that holds for the original with it holds with the real memory. Where two designs are compared,
both designs' buffers receive the same writes, and a read of one address in one cycle is given
one free value in both. A read that only the mutant issues gets a value of its own.

Clock gates (``sg13g2_slgcp_1``) are replaced by clock enables (``ungate.py``). The cell's latch
passes ``GATE | SCE`` while ``CLK`` is low, so a flip-flop behind it loads at a rising edge exactly
when that term was high before the edge, which is what a clock enable gives.

Every proof holds ``test_mode`` at 0, the functional mode in which the mutants are judged. The
reset pin is sampled low at three edges at least, which is what the minimum reset length of the
Crake-DTH specification, section 8.3, guarantees. All registers start at zero, as in the sign-off
tool's own proof, so both synchronizers hold their resets at the start.

2 Collector idle term (mutant 95)
---------------------------------

The mutant and the original differ only in the function that drives ``u_coll.idle``. If the other
terms of idle already rule out ``fetched.valid`` in every reachable state of the original, both
functions agree there, the two designs pass through the same states for every input sequence, and
every output is equal in every cycle. ``collector_idle.sv`` asserts this on the collector and its
reset synchronizer, with every other input of the collector free::

    assert (!(others && u_coll.fetched.valid));

Because the sequencer's and the lanes' inputs are free, the result holds in crake_dth whatever
they drive. A word in the second read stage holds one residue credit until the residue skid buffer
gives it back, so the credit count cannot be 4 while ``fetched.valid`` is set.

The following table lists the runs.

=================================  ===============  =============================================
Run                                Result           Meaning
=================================  ===============  =============================================
``collector_idle``                 PASS, abc pdr    Proven, unbounded
``collector_idle_fault``           FAIL at step 9   Residue credit term dropped, must fail
reset of one sampled edge          FAIL at step 10  Below the minimum reset length
=================================  ===============  =============================================

The mutant is equivalent to the original under the specification's operating conditions. The
last row was run by hand with ``-DANY_RESET``. With a reset pin sampled low at one edge, the port
reset and the logic reset are each low for one edge and never together, a word enters the emptied
residue skid buffer after the credits have been restored, and the credit count then reaches 4 with
a word still in the second read stage. There the ``~fetched.valid`` term is what keeps the drain
correct. Such a reset breaks the specification, so no bench case was written for it.

3 First lane target read (mutant 103)
-------------------------------------

The mutant's extra reads change only the output register of ``u_tgt_0`` (port B never writes),
and that output reaches nothing but the lane's read-data register ``word``. The change can
therefore show only in pairs that are not valid. The proof is split into three parts.

``lane_read`` compares lane 0 of the original with lane 0 of the mutant, with the target read
port modelled as above and every other input shared and free. It asserts that the outputs agree
wherever the rest of the engine uses them: the valid bits, positions, residue write enable and
address in every cycle, the residue data when it is written, the errors to the lane below when
``above_valid`` is set, and the read address. It assumes the order of the lane's input: a valid
pair that does not start a row follows a valid pair in the previous advance. The induction
invariants state that each stage register agrees when its stage holds a valid pair, and that a
valid pair that does not start a row has a valid pair one stage ahead.

``lane_read_inner`` compares an original inner lane with itself, with the errors from the lane
above free in both copies except in the advances where the lane takes them for a valid pair
(``read_valid``, which is the same register as the upper lane's ``above_valid``). With this, the
difference that the first lane may carry in its invalid pairs cannot reach a valid output of
lanes 1 to 3. The line-error pipeline writes only ``staged`` with ``staged_valid`` set, which
follows from the lane's ``above_valid`` through two registers on the advance (by inspection).

``lane_order`` asserts on the original crake_dth the input order that ``lane_read`` assumes for
the first lane. The lanes below repeat that order through their stage registers, and the
``lane_read`` invariants carry it from the read stage to the below stage.

The following table lists the runs.

==================================  =================================  ==========================
Run                                 Result                             Meaning
==================================  =================================  ==========================
``lane_read``, base case depth 3    PASS                               No difference in 3 cycles
``lane_read``, induction depth 3    no answer in 8 min, stopped        Undecided
``lane_read``, induction depth 1    no answer in 6 min, stopped        Undecided
``lane_read``, BMC to depth 24      steps 0 to 3 pass, then stopped    Undecided at step 4
``lane_read_inner``, induction      no answer in 2 min, stopped        Undecided
``lane_order``, abc pdr             frame 20 reached, stopped          Undecided
==================================  =================================  ==========================

Yices spends the time in the two copies of ``crake_quantizer_pair``, whose outputs it must show
equal from equal stage registers. The bounded runs start from zero with free lane inputs, so
they say nothing about states deeper than the pipeline.

4 Not proven
------------

Mutant 103 is undecided. The induction steps of the two lane miters did not finish within the
runs above. The first lane's input order was not proven either, as ``abc pdr`` on the crake_dth
cone (about 1,000 flip-flops after reduction) was still adding frames when it was stopped. The
step from the lane level to crake_dth rests on the argument in section 3, of which the line-error
pipeline and the identity of ``read_valid`` with the upper lane's ``above_valid`` were checked by
inspection only. No bench case was written, since no input sequence has been found that tells the
mutant from the original. Scan shift (``test_mode`` = 1) and the fabric pipeline were not part of
any proof. The fabric pipeline has no path to or from the mutated logic.
