# Crake-DTH

Crake-DTH (`crake_dth`) is the spatiotemporal error-diffusion dither engine of
the ferroelectric LCoS controller in an automotive head-up display. It turns
linear 10-bit targets into binary subframes for a 1024 x 600 panel at eight
pixels per clock: four row lanes run as a wavefront, each quantizing two pixels
per clock with Floyd-Steinberg weights and a temporal residue. The 289-bit
frame-memory write bus of its neighbours crosses the block from west to east
on the fabric clock. The block is one flat level on IHP SG13G2, for AEC-Q100
Grade 2 at 118 MHz, with nine two-port SRAMs.

![Routed crake_dth](runs/crake_dth_layout.png)

The specification is in `doc/specification.rst`, the port-level behaviour in
`doc/interface.rst`, the plan review in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Status

Release 1.4 is release 1.3 with ECO 1, the bit-plane polarity setting.
Configuration bit [57], reserved until release 1.3, now inverts every bit of
`bp_out_data` in the subframes that it applies to (interface specification,
section 4; specification, section 18). Release 1.4 is commit `fedb882`,
built by release-48, which ran `make signoff` in a fresh clone with an empty
home folder at 8 threads, beside the locked limits. That run rebuilt release
1.3's layout from its frozen sources and scripts, applied the patch in `eco/`
to a copy of the sources, and ran ECO 1 as a scripted stage on release 1.3's
routed database (`make eco1`, `runs/eco1_polarity.rst`). The clone was made from commit
`1b4c1d7`. Before its ECO sign-off started, it was brought to `fedb882`,
which adds only the run record, a paragraph of the specification, the ECO's
row in `runs/signoff.csv` (from signoff-eco1-record on the same layout) and
`--record` on the ECO's sign-off line of the Makefile, which the running make
had already read. The ECO layout of release-48 equalled that of trial
eco1-11 byte for byte (DEF). Later commits change documents, records, this
README and the tests around the locked testbench: the pause bench, the fault
that it must catch, and the sign-off configurations and CI target that run
them. None of these builds a part of the layout, so every layout and sign-off
figure below is that of `fedb882`. Release-49 ran `make signoff` on commit
`5e1a7e4`, which adds the pause bench, in a fresh clone with an empty home
folder at 8 threads beside the locked limits, in 132 minutes. It gave
release-48's figures in both configurations, left `runs/signoff.csv`
unchanged and ended with SIGNOFF OPEN on the power goal alone (29 checks
passed for release 1.3 and 30 for ECO 1, the planted fault caught in each).
Every own check passed, and make signoff exited with 0.

For release 1.3's configuration the sign-off command ended with
`SIGNOFF OPEN crake_dth (not signed off): 28 passed; open: goals`, the power
goal alone, with figures equal to release-47's. For ECO 1's configuration it
ended with `SIGNOFF OPEN crake_dth_eco1 (not signed off): 30 passed; open:
goals`: every check passed, the lock, the frozen table and the record among
them, and the goals failed only on the pending power row, at 114.26 mW. The
ECO's own goals were met: 100 cells added (at most 146), none removed, moved
or resized, 207 nets rerouted (at most 223), and a cost of 0.048 mW and
1,513 um2 against release 1.3. Every own check passed on both layouts: clock
slew at every tree pin per corner and mode (0.4105 ns worst, slow), the trunk
report (91 segments on Metal4 and Metal5, the trunks unchanged), TopMetal2,
the kit's antenna deck, the four-state run (on the patched RTL for ECO 1),
scan shift through all nine chains and the Liberty model check. The whole run took 164 minutes, and make signoff
exited with 0. `signoff run --release` was not run for release-48; with the
power row open it cannot pass.

Release 1.4 is not signed off, because the power goal that the design keeps
from release 1.3 is open in both configurations. Release 1.2 (commit `6b470bd`, release-42) stays the last
signed-off release.

ECO 1 copies the cones that the patch changes onto the routed database and
leaves every other cell where it was. The patch's synthesized cone has two
registers, 74 gates and a tie cell. The stage adds them with the buffers that
its rules call for, joins the registers to ungated `clk` leaves and to scan
chain 2, and routes again only the nets that it touched. The design review
of the change is section 5 of `doc/design_review.rst`.

Main at `79ef536` (release 1.3's flow with the two stops of the ECO's tree
step and the typical model check added after it) was rebuilt with
`make signoff` from a fresh clone with an empty home folder at 8 threads on a
second host, beside the locked limits, in 86 minutes. It repeated release-47
exactly: setup +0.010076 ns, hold +0.081628 ns, 114.214 mW, 531,004 um2,
35,746 placed cells and a port skew of 0.215 ns, with every own check passing.

Targets against measured results are listed in the following table, for
release 1.4 (release-48, ECO 1 on release 1.3's layout) beside release 1.3
(release-47). Runs are recorded in `runs/runs.csv` and the records beside it,
and the sign-off figures of both configurations in `runs/signoff.csv`.

| Target | Limit | Release 1.4, release-48 | Release 1.3, release-47 |
|---|---|---|---|
| Sustained throughput, 512 x 64 subframe | 7.99 pixels per clock or more | 8.00 | 8.00 |
| 1024 x 600 subframe drained | 81,944 clocks or fewer | 76,825 | 76,825 |
| RTL coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% |
| Mutants caught (all, control) | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 |
| Power at the workload (typical) | 110.7 mW or less (release 1.3 goal) | 114.26 mW, open | 114.21 mW, open |
| Standard-cell area | 541,800 um2 or less (release 1.3 goal) | 532,517 um2 | 531,004 um2 |
| ECO cost against release 1.3 | 0.59 mW and 2,700 um2 at most | 0.048 mW and 1,513 um2 | |
| ECO cells added, removed, moved; nets rerouted | 146, 0, 0; 223 at most | 100, 0, 0; 207 | |
| Size | about 30,000 instances (ceiling 60,000 cells) | 26,235 after synthesis, 35,846 routed | 25,951 after synthesis, 35,746 routed |
| Setup, func, slow, sign-off | no negative slack | +0.010 ns (quantizer loop) | +0.010 ns |
| Hold, both modes, every corner | no negative slack | +0.081 ns worst (fast) | +0.082 ns |
| `bp_out_data` setup (slow, the flow's extraction) | no negative slack | +2.124 ns | +3.086 ns |
| Register clock-pin slew at typical | 150 ps | 130.8 ps | 130.8 ps |
| Clock slew at every tree pin, every corner and mode | 0.5 ns | 0.4105 ns (slow, own script) | 0.410 ns |
| Port registers from the mean clock arrival | 3% of the period or 500 ps | 0.183 ns (the polarity register) | 0.215 ns |
| Clock trunks on Metal4 and Metal5 under the double rule | every segment | 91 segments, unchanged | 91 segments (Metal4 1,391.88 um, Metal5 5,661.08 um), nothing below Metal4 |
| Static IR drop, supply fed at the chip's TopMetal2 crossings | 2% per rail | 0.17% | 0.17% |
| DRC, LVS, routing, sign-off antenna | clean | 0 markers, LVS passed, 0 antenna nets | the same |
| Layout against the synthesized netlist (equiv), against the RTL (rtl) | every point proved | equiv: every register, output and macro input proved; rtl: 18 of 12,966 points on random cycles | equiv proved; rtl: 16 of 12,960 points on random cycles |
| Antenna, the kit's deck on the GDS | no marker | no marker | no marker (412 s) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; SRAM inputs 0.448 ns worst against 0.595 ns | no miss; 0.448 ns |
| Liberty models against the block | 10 ps | every compared port within 10 ps, the test and reset pins included | within 10 ps |
| TopMetal2 left to the chip, scan shift, four-state run | as specified | pass (9 chains, 708 cycles; four-state on the patched RTL) | pass |

## Open items

`signoff/pending` holds the open sign-off items, the power goal in each
configuration:

- The power goal of release 1.3, which release 1.4 keeps. Release-47 drew
  114.21 mW, 2.0% below release 1.2 and short of the 5% asked for, and ECO 1
  adds 0.048 mW (release-48: 114.26 mW), so `signoff run --release` cannot
  pass in either configuration. The SRAMs draw 63.4 mW, all of it per
  access, and the registers 20.8 mW, nearly all of it at their clock pins.
  The clock network fell from 12.4 to 9.0 mW and the hold cells from 1.75 to
  1.04 mW. The fabric pipeline draws 0.7 mW more than in release 1.2, since
  its registers moved to the middle of the die, and holding them at the die
  edges saved 0.3 mW for 12,000 um2 of area, which would have broken the area
  goal. Five attempts are recorded in `runs/power_area_recovery.rst`, and no
  layout change tried reaches the 3.5 mW still missing.

Other items that are not met, not run or weak:

- The setup margin at sign-off is 0.010 ns (release 1.2: 0.070 ns).
- The placed setup of at least +0.6 ns that the closure plan set as the gate
  before the clock tree was never reached (-0.115 ns in release 1.3).
- Power at global route was judged with the workload activity of an earlier
  release matched by pin name, so the trials' logic and repair figures on a
  renamed netlist are rough (`runs/power_area_recovery.rst`).
- A build repeats at a fixed thread count: release-46 wrote release-45's
  figures and final DEF byte for byte (`runs/repeatability.rst`), and the
  rebuild of `79ef536` on a second host gave release-47's figures exactly.
  Release 1.2's build on another host differed from detailed routing on.
- Sign-off's comparison of the layout with the RTL is not a full proof: 16 of
  12,960 compare points (lane 3's `even_sum[10]` to `[12]` and 13 more) rest
  on 20,000 random cycles in release-47, and 18 of 12,966 in ECO 1's run.
  ECO 1's equivalence check with its patched synthesized netlist proved every
  register, output and macro input.
- The testbench and its cases are locked, so the check that lane 0 runs dry
  when the source pauses (specification, section 5.1) is a bench of its own,
  `tb/crake_dth_pause_tb.sv`, with four runs. Sign-off runs such a bench for
  coverage and mutants only, and not at a release, so its bench and gatesim
  checks leave it out and it has not been run on a netlist. Sign-off reads a
  failing run of it as an error, not as a fail, so the fault that it must
  catch, `available_kept` in `rtl/crake_sequencer.sv` with its AND turned into
  an OR (`tests/cases/fault_available_kept.patch`), is judged by the words
  that sign-off's coverage check prints on the planted copy.
- Design review case L6 stands: the lane's share-copy assertion can fire from
  a random start state before reset acts. Of the guards tried, one changed the
  synthesized netlist and one failed sign-off's rule on tool switches, so none
  was kept. From random starts the top level's skew and reset assertions and
  the fabric pipeline's reset assertion fired as well.
- The ECO's tree latency step (the flow's own ECO stage, not ECO 1) passes
  over a chain buffer without `clk_delay` in its name and a gated tree whose
  first register has no clock or two without a stop.
- The Liberty models' test and reset pins: functional mode holds `scan_en`
  and `test_mode` at 0 by case analysis, so its models have no arcs for them.
  The shift models are written with both free, and their setup and hold
  against `clk` and `fab_clk` are now compared, as are `rst_n` and
  `fab_rst_n`, which shift mode times as clocked inputs. Functional mode
  bounds the resets by `set_max_delay -ignore_clock_latency` of one period
  with no hold. Liberty cannot hold that bound, and the models give each
  reset a setup arc with the early clock arrival at its synchronizer folded
  in, so a chip that applies the bound would see 2.81 ns (`rst_n`) and
  1.14 ns (`fab_rst_n`) more slack than the block at slow. These arcs are
  compared as clocked setup only. On release-47's views every newly compared
  port was within 1 ps of the block, and models with one of these arcs
  changed or removed failed the check.
- Sign-off's mutant draw leaves two control mutants alive
  (`crake_collector.sv` line 246, `crake_lane.sv` line 129). Both are proven
  equivalent in functional mode by SBY (`tests/formal/run_proofs.sh`).
- ECO 1's weaknesses (design review, section 5): a lost reset of either
  polarity register cannot be seen on a transferred beat, so such a mutant
  would survive if drawn (none was drawn); the assertion that settings load
  only with the collector idle is checked in simulation only; the full-size
  frame run covers polarity 1 only. The ECO stage picks its cones by
  simulated signatures, and only sign-off's equivalence check proves the
  result. Its hold reading of the scan links holds `test_mode` at 0, and its
  routing part repeats that of the flow's ECO stage instead of sharing a
  procedure, since a change to the shared Tcl would rebuild release 1.3.

## Tools

The project needs the installed EDA tools on `PATH`: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, SBY
with Yices for the mutant proofs, and the IHP SG13G2 kit in `$PDK_ROOT`. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage, mutants and the planted fault on the RTL and on ECO 1's patched copy, the four-state run on both, then synthesis through global placement with the floorplan check and the early sign-off run |
| `make bench` | The testbench runs on the RTL, judged by `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages, each from the database of the stage before |
| `make check-floorplan`, `make early` | Floorplan and scan settings check, early sign-off on the placed database |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Scan chains, clock trees (with one tree for each quantizer), global route with setup, slew and hold repair, detailed route with the clock trunks routed first and held and with antenna rounds, the ECO rounds on the extracted layout, and the final database with a last trunk pin access step, DEF, netlist, SPEF per corner and GDS in `build/flow/final` |
| `make views` | The hand-off views in `build/flow/final/views`, one OpenROAD session each: GDS, abstract LEF, gate netlist with the scan chain list, CDL and Verilog netlists with every cell for LVS, SPEF per corner, SDC per mode, and a max and a min Liberty model for each mode and corner (`make view-NAME` rebuilds one; integration notes, section 10) |
| `make signoff` | Rebuilds every stage that changed, the views and ECO 1, runs every check of `signoff` on release 1.3 and on ECO 1 (writing `runs/signoff.csv`), then the project's own checks (`make own-checks`: clock slew at every tree pin per corner and mode, trunk report, TopMetal2 rule, the kit's antenna deck on the GDS, four-state run, scan shift through every chain, and the Liberty models against the block within 10 ps, `scripts/model_check.sh`), and the power and area breakdown |
| `make eco1-sources` | The copy of the sources in `build/eco1/src` with `eco/eco1.patch` applied and its cases written again from the patched model (`make eco1-patch` writes the patch back from an edited copy) |
| `make eco1` | ECO 1 on release 1.3's final database: the patched copy synthesized, the changed cones found (`scripts/eco_cone.py`), the ECO stage (`flow/eco1.sh`), the final stage and the views, all in `build/eco1/flow`, whose views in `build/eco1/flow/final/views` are those of release 1.4 (integration notes, section 10) |
| `make breakdown` | Power at the workload, cells and area by kind and by unit, from sign-off's instance power table and the final database (`scripts/power_breakdown.tcl`), in the reports folder |
| `tests/formal/run_proofs.sh` | The equivalence proofs of the two mutants that sign-off's draw leaves alive (`runs/mutant_proofs.rst`) |
| `make picture`, `make layout-picture` | The placed and the routed layout as small pictures under `runs/` |

`.ci/run` installs what CI needs and runs `make ci`. Stages are skipped when
their inputs' contents are unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, pause bench, four-state bench and scan shift bench |
| `model/` | Reference model of the arithmetic and stream formats |
| `tests/cases/` | Generated bench inputs and expected results, with their generator, and the patch of the planted fault |
| `tests/formal/` | Equivalence proofs of the surviving mutants |
| `flow/` | Constraints by mode, grade set-up and the flow stages |
| `scripts/` | The project's own checks, the model check of the Liberty views, the power and area breakdown, the layer RC fit and the generator of the power feed points |
| `eco/` | ECO 1's patch of the RTL, model, case generator and bench |
| `signoff/` | Sign-off configurations of release 1.3 and ECO 1 and their locked limits; the list of open items (`signoff/pending`) stands here whenever a check is open |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
