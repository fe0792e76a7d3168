Equivalence proofs of the surviving mutants
===========================================

The sign-off mutants check caught 30 of 30 mutants over all modules and 18 of 20 in control
logic. Two control mutants survived. Its own proof of each was undecided within the check's
time, so both were taken into SBY here. The check was run again after the quantizer loop
revision of the lane, with its own output folder::

    signoff run signoff/crake_dth.toml --only lock,design,mutants -v -j 3 --out build/signoff_mut2

It drew the same mutants and printed these lines::

    pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: survivor 95 (control): rtl/crake_collector.sv:246: '~fetched.valid' stuck at 1, in the logic of u_coll.idle
    note: survivor 103 (control): rtl/crake_lane.sv:129: u_lane_0.valid_in stuck at 1 in 'advance & valid_in', in the logic of u_lane_0.tgt_read

The earlier run (``build/signoff_mut``, before the revision) listed the same two survivors, with
103 at line 109 of the lane. No other survivor appeared.

Mutant 95 removes ``~fetched.valid`` from the collector's idle term. Mutant 103 makes the first
lane read its target buffer in every advance, with or without a valid pair. The draw flattens
the design, so 103 changes ``u_lane_0`` alone and lanes 1 to 3 keep the original read enable.

1 Proof set-up
--------------

The proofs are in ``tests/formal`` and run with ``tests/formal/run_proofs.sh`` (Yosys 0.69 with
``read_slang`` and ``dft_tag``, SBY, ``abc pdr`` and ``smtbmc`` on Yices). ``mutate.py`` writes the mutated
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

3 First lane target read, lane miters (mutant 103)
--------------------------------------------------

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

4 First lane target read, taint proof (mutant 103)
--------------------------------------------------

4.1 Method
~~~~~~~~~~

The second attempt keeps one copy of the design. Every value is that of the original, and a
taint bit beside each bit marks where the mutant's value may differ. Only the target buffer's
read data of the first lane is tainted at the source, after each advance without a valid pair
(the mutant reads, the original holds), and the taint is cleared by the next advance with a
valid pair, in which both designs read one address of equal contents. Stalled cycles hold both.
The taint logic is made by Yosys ``dft_tag`` from the flattened netlist, so no part of the lane
is written again by hand, and the quantizer enters the solver once.

The difference can leave a pair that is not valid in two ways. The below-right part of a pair
is carried into the next pair's below sum unless that pair starts a row, and the quantizer's loop
register passes the left error to the next pair unless the clear for column 0 (section 3.2 of
the specification) replaces it. Both need a valid pair that does not start a row to follow a
pair that is not valid. The runs below show that this never happens, and that no taint reaches
a value that the rest of the engine uses.

The following table lists the runs and what each one shows.

=========================  ====================================================================
Run                        Property
=========================  ====================================================================
``lane_taint``             The first lane with its line error pipeline. No taint on the residue
                           data when written, on the errors to the lane below when
                           ``above_valid`` is set, or on the line error write data when written.
                           No taint at all on the valid bits, slots, write enable and addresses,
                           read enable and address, and ``busy``. A valid pair that does not
                           start a row leaves the lane behind a valid pair.
``lane_taint_inner``       The same for an inner lane, whose error from the lane above is tainted
                           wherever the lane does not take it for a valid pair
``first_order``            In crake_dth, a valid pair that does not start a row enters the first
                           lane in an advance that follows a valid pair. The read stage valid bit
                           of lane k + 1 equals ``above_valid`` of lane k.
=========================  ====================================================================

Both lane runs assume the order at the lane input and functional mode (``test_mode`` = 0), and
leave every other lane input free. ``first_order`` holds the distributor, the decoder, the
sequencer and the four lanes' valid bits as in crake_dth, with both resets and what the line
error pipeline, the collector and the residue writes report to the sequencer left free. Its
induction rests on five stated invariants: the state code is legal, the sequencer's count flags
match its count, the distributor's count of unfreed words equals the first lane's count of
unread words plus the pairs between the first and the last lane's read (so the first lane's
count never wraps), an advance in the run state finds a word, and a first lane that has left an
advance without a valid pair after column 0 stays empty, in the drain state, until the next start.

4.2 Soundness
~~~~~~~~~~~~~

The taint is sound if it over-approximates the data dependence of every cell. ``dft_tag`` taints
an and, or, comparison or multiplexer output only where a tainted input can change it with the
untainted inputs at their values, and taints every output bit of any other cell whenever any of
its input bits is tainted. The untainted inputs are equal in both designs, so both forms are
sound. The 46 warnings of each taint step name the cells that took the second form (20 ``$add``,
10 ``$mul``, 8 ``$sub`` and 8 ``$logic_and``).
Flip-flops are first reduced to plain ones (``async2sync``, ``dffunmap``), because ``dft_tag``
gives a flip-flop with an enable or reset a constant zero taint, and the script stops if the log
reports such a flip-flop. The clear of the loop register and the ``first_col`` and
``pixel_valid`` terms of the below sums are and-or terms and multiplexers whose selects are
control signals, which the runs show untainted, so these clears are kept exactly. Read data and
errors from above take any value in every cycle, which covers every content of the buffers.

The lane runs are joined in cycle order. Lane k + 1 takes its valid bit and slot from the below
stage of lane k and its error from above from ``above_out`` of lane k, and its read stage valid
bit is ``above_valid`` of lane k (``first_order``). The order that lane k delivers and the
untainted ``above_out`` wherever ``above_valid`` is set are then the assumptions of lane k + 1,
and ``first_order`` gives those of the first lane. The last lane writes the line error buffer
with untainted data only, so the first lane's error from above, read back from that buffer, is
untainted. The following facts of the top level were read in the RTL and not run:

- ``tgt_read[0]`` drives only the read enable of ``u_tgt_0``, whose read data reaches only the
  first lane's ``word``, and a read leaves the array unchanged.
- The line error pipeline loads its ``above_out`` from the buffer's read data alone.
- The collector sends residue read data only to its output registers, and the distributor,
  decoder, sequencer and collector take no lane data.

With these, every register outside the lanes and every SRAM's contents agree in both designs in
every cycle, so every output of crake_dth agrees in every cycle. All runs start from zeros, as
the sign-off proof does.

4.3 Runs
~~~~~~~~

The runs were made with::

    tests/formal/run_proofs.sh

The following table lists the results, with the wall time of each SBY run. The run set took
11 min 15 s in all, one proof at a time.

==========================  =======================  ========================  =================================
Run                         Engine                   Result                    Meaning
==========================  =======================  ========================  =================================
``lane_taint``              abc pdr                  PASS, 120 s               Proven, unbounded
``lane_taint_inner``        abc pdr                  PASS, 117 s               Proven, unbounded
``first_order``             smtbmc yices, depth 8    PASS, 1 s                 Proven by k-induction
``lane_taint_fault``        abc pdr                  FAIL at step 8, 134 s     Valid read tainted, must fail
``lane_taint_inner_fault``  abc pdr                  FAIL at step 8, 158 s     Error from above tainted for a
                                                                               valid pair, must fail
``lane_taint_any_order``    abc pdr                  FAIL at step 5, 130 s     Input order dropped
``lane_taint_any_mode``     abc pdr                  FAIL at step 9, 230 s     ``test_mode`` free
``first_order_fault``       smtbmc yices, depth 8    FAIL at step 4, 0 s       Row starts included, must fail
==========================  =======================  ========================  =================================

The two fault runs of the lanes and ``lane_taint_any_mode`` fail at the line error write data,
and ``lane_taint_any_order`` at the order that the lane delivers. ``collector_idle`` and its
fault run were repeated in the same set on the revised RTL, with the results of section 2. A
first version of ``first_order`` with induction depth 2 gave UNKNOWN for its fault run, since the
base case did not reach the first pair, so the depth was raised to 8 and both ``first_order`` runs
were repeated (the table gives the repeat). The ``ANY_MODE`` switch was added to
``lane_taint.sv`` while the set ran, so ``lane_taint`` and ``lane_taint_inner`` were run again on
the committed file and passed in 153 s and 123 s.

The lane runs print ``engine_0 (abc pdr) returned PASS`` and ``DONE (PASS, rc=0)``, and
``first_order`` prints ``successful proof by k-induction``. ``first_order`` also passed with
``smtbmc z3`` (by hand, the same script with the engine changed). Each failing run gives a
counterexample to the over-approximation, which shows that the check can fail and that the
proof needs its assumption, but was not replayed on the two designs. An ``abc pdr`` run of the
order with the last lane's read left free was stopped at frame 21 after 213 s. With that read
free the first lane's count can wrap, which is why the lanes were added.

4.4 Scan mode
~~~~~~~~~~~~~

Every run holds ``test_mode`` at 0, the functional mode of the specification (section 9). The
sign-off configuration holds only ``scan_en`` in its ``[[inserted]]`` table, so the sign-off proof
leaves ``test_mode`` free. With ``test_mode`` = 1 the lane clock gate is open in stalled cycles,
so ``word`` loads the read data while the valid bits stand. After an advance without a valid pair
that follows the last valid pair of a subframe, a stall in the drain (for example with
``res_out_ready`` low) loads the data stage, which is still marked valid, with the mutant's extra
read in the mutant and with the unchanged read data in the original, and the values that follow
from it differ. This was argued from the RTL and is supported by ``lane_taint_any_mode``, which
fails with ``test_mode`` free (its counterexample reaches the line error write data). No bench
case was written, because with the clock gates open in stalled cycles the original itself moves
its slots without their valid bits, and the model cannot predict its outputs.

5 Not proven
------------

For mutant 103 in functional mode, the lane properties and the first lane's order are proven
(section 4.3). The join of the lanes into crake_dth is argued in section 4.2, on top-level facts
that were read in the RTL and not run, and on the SRAM model of section 1 (a read never changes
the array, and the read data holds between reads). By the argument of section 4.4 the mutant
differs from the original when ``test_mode`` rises in operation. The sign-off proof leaves that
pin free, so it cannot show 103 equivalent, and 103 stays a survivor. No input was found that tells the mutant from the original in functional mode, so no
bench case was added. The miters of section 3 stay undecided and are no longer run by default.
Scan shift and the fabric pipeline were not part of any proof. The fabric pipeline has no path
to or from the mutated logic.
