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

The block passes sign-off, and every own check passes. Release 1.2 is commit
`6b470bd`, built by release-42: `make signoff` in a fresh clone with an empty
home folder at 8 threads, in which the sign-off command ended with
`SIGNOFF PASS` (all 28 checks that apply passed), among them setup and hold in
both modes at every corner, DRC, LVS, routing, antennas, parasitics,
equivalence, the benches on the RTL and both netlists, coverage, mutants,
clocks, slew, capacitance and fanout, power and IR drop. Clock slew at every
tree pin, the trunk report, TopMetal2, the kit's antenna deck, the four-state
run and scan shift through all nine chains passed, and `make signoff` exited
with 0 (`runs/signoff_07_release_42.rst`). `signoff run --release` in the
same clone passed as well (29 passed).
Release 1.1 (commit `5a24eed`, release-41) passed sign-off but failed the
trunk report on one jog, and release 1.0 (commit `f7971cd`, release-39)
missed setup by 0.545 ns. Commits after `6b470bd` change only documents,
records, the README and `signoff/pending` (removed, since nothing is open).

The trunk report's last fault was closed by routing the clock trunks alone,
ahead of every other net, and holding them as fixed shapes while the rest is
routed and through the ECO (`runs/trunk_preroute.rst`).

Setup was closed in the layout, with the RTL unchanged. Each lane's quantizer
is placed in an exclusive fence about 295 um square, its registers have a
clock tree of their own, hold repair may no longer cost setup, and the ECO
sizes the last few setup misses on the extracted layout
(`runs/quantizer_fences.rst`).

The RTL is frozen at commit `92247d1`, the last change under `rtl/`. The
change since the first freeze (`18d7088`) gives each lane its own copy of the
share setting; the setup miss of release-36's sign-off report was its reason,
and an engineer who did not write it reviewed it (design review, section 4).
The outline, 2525.28 x 1262.52 um, is stated in the specification (section
13.1) and held by the sign-off limits.

Targets against measured results are listed in the following table. Every
figure names its run; runs are recorded in `runs/runs.csv` and the records
beside it, and the sign-off figures of release-42 in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, 512 x 64 subframe | 7.99 pixels per clock or more | 8.00 | release-42 (bench `test=workload`) |
| 1024 x 600 subframe drained | 81,944 clocks or fewer | 76,825 | release-42 (bench `test=frame`) |
| RTL coverage (lines, branches) | 90% | 100%, 100% | release-42 |
| Mutants caught (all, control) | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; the two survivors proven equivalent in functional mode | release-42; proofs in `runs/mutant_proofs.rst` |
| Size | about 30,000 instances (ceiling 60,000 cells) | 25,951 cells after synthesis, 40,331 routed (sign-off's count) | release-42 |
| Outline | 2:1, long side north, 50% starting utilization; die at most 3,188,220 um2 | 2525.28 x 1262.52 um (3,188,217 um2), 50.07% at the start | release-42 |
| Placed setup WNS, `clk` / `fab_clk` (slow, derated) | -0.42 / -0.38 ns or better at placement | -0.053 / +1.373 ns | release-42 (ci-41 read the same) |
| Setup, func, slow, sign-off | no negative slack | +0.070 ns (quantizer loop, lane 1) | release-42 |
| Hold, both modes, every corner | no negative slack | +0.083 ns worst (fast, SRAM data input) | release-42 |
| Register clock-pin slew at typical | 150 ps | 91.8 ps | release-42 |
| Clock slew at every tree pin, every corner and mode | 0.5 ns | 0.237 ns worst (slow) | release-42 (own script) |
| Port registers from the mean clock arrival | 3% of the period or 500 ps | 0.221 ns worst | release-42 |
| Clock trunks on Metal4 and Metal5 under the double rule | every segment | 6.55 mm under the rule (Metal4 1,378.02 um, Metal5 5,168.96 um), nothing below Metal4 | release-42 (own trunk report) |
| Static IR drop, supply fed at the chip's TopMetal2 crossings | 2% per rail | 0.20% | release-42 |
| Power at the workload | none given | 116.6 mW | release-42 |
| DRC, LVS, routing | clean | 0 markers, LVS passed, no open or short | release-42 |
| Antenna, sign-off | the kit's rule | 0 nets | release-42 |
| Antenna, the kit's deck on the GDS (stands in for the SRAM inputs, whose LEF has no antenna area) | no marker | no marker (450 s) | release-42 (own script) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; SRAM inputs 0.448 ns worst against 0.595 ns | release-42 |
| TopMetal2 left to the chip | no shape | none | release-42 (own script) |
| Scan shift through every chain | no wrong or unknown bit | 9 chains, 708 cycles, 0 wrong | release-42 (own script) |
| No unknown control output after reset | four-state run | none | release-42 (own script) |

## Open items

Nothing fails, so `signoff/pending` is gone. What remains are weaknesses:

- Setup is met by 0.070 ns at sign-off. The quantizer fences lie close to the
  routing limit: at a fence fill of 0.60 and 0.75 the global route overflowed
  inside a fence, and the flow then stops at global route
  (`runs/quantizer_fences.rst`). Small differences move it: the trunk trial
  started from release-41's global route, release-42's tree stage mirrored one
  instance more with the same global-route figures, and after detailed routing
  they read +0.004 and -0.028 ns (`runs/trunk_preroute.rst`).
- The placed setup of at least +0.6 ns that the closure plan set as the gate
  before the clock tree was never reached: placed WNS on `clk` is -0.053 ns.
  Setup was closed in the layout instead.
- The ECO sizes only in its first round, and below zero in later ones. In one
  trial a second round of sizing lost 0.013 ns once routed; it also buffered
  and repaired slew, so the loss is not shown to come from the sizing alone.
- The trunk session's stop on a DRC marker of the trunks routed alone was not
  run on a bad input. The route stage's other trunk stops and the
  connectivity check of held trunks were (`runs/flow_checks.rst`, checks 18
  to 21).
- Sign-off's mutant draw leaves two control mutants alive
  (`crake_collector.sv` line 246, `crake_lane.sv` line 129). Both are proven
  equivalent in functional mode by SBY (`tests/formal/run_proofs.sh`); the
  second differs from the original with `test_mode` high during operation,
  which sign-off's proof leaves free, so no bench case exists for it.
- The lane's share copy assertion can fire from a random start state before
  reset acts (design review, case L6), and the comment in `crake_lane.sv` that
  every lane register moves only on an advance no longer holds for the copy.
- The Liberty models of `make views` carry the derates of their corner but
  assume a sharp edge at each port. With the SDC's driver at the ports their
  clock-to-output delays are up to 36 ps short at slow, and their input hold
  slack up to 6 ps high at fast (`runs/views_model_check.rst`). They were
  compared with the block on release-39's layout only.
- `flow/trunk_access.tcl` holds two duplicated 9-line bounding-box loops,
  left as they are since the file is part of the release commit.
- 5,228 of the cells are tie cells on the reset pins of flip-flops without a
  reset, since the kit has no scan flip-flop without a reset pin.

## Tools

The project needs the installed EDA tools on `PATH`: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, SBY
with Yices for the mutant proofs, and the IHP SG13G2 kit in `$PDK_ROOT`. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the four-state run, then synthesis through global placement with the floorplan check and the early sign-off run |
| `make bench` | The testbench runs on the RTL, judged by `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages, each from the database of the stage before |
| `make check-floorplan`, `make early` | Floorplan and scan settings check, early sign-off on the placed database |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Scan chains, clock trees (with one tree for each quantizer), global route with setup, slew and hold repair, detailed route with the clock trunks routed first and held and with antenna rounds, the ECO rounds on the extracted layout, and the final database with a last trunk pin access step, DEF, netlist, SPEF per corner and GDS in `build/flow/final` |
| `make views` | The hand-off views in `build/flow/final/views`, one OpenROAD session each: GDS, abstract LEF, gate netlist with the scan chain list, CDL and Verilog netlists with every cell for LVS, SPEF per corner, SDC per mode, and a max and a min Liberty model for each mode and corner (`make view-NAME` rebuilds one; integration notes, section 10) |
| `make signoff` | Rebuilds every stage that changed, the views, runs every check of `signoff` (writing `runs/signoff.csv`), then the project's own checks (`make own-checks`: clock slew at every tree pin per corner and mode, trunk report, TopMetal2 rule, the kit's antenna deck on the GDS, four-state run, scan shift through every chain) |
| `tests/formal/run_proofs.sh` | The equivalence proofs of the two mutants that sign-off's draw leaves alive (`runs/mutant_proofs.rst`) |
| `make picture`, `make layout-picture` | The placed and the routed layout as small pictures under `runs/` |

`.ci/run` installs what CI needs and runs `make ci`. Stages are skipped when
their inputs' contents are unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, four-state bench and scan shift bench |
| `model/` | Reference model of the arithmetic and stream formats |
| `tests/cases/` | Generated bench inputs and expected results, with their generator |
| `tests/formal/` | Equivalence proofs of the surviving mutants |
| `flow/` | Constraints by mode, grade set-up and the flow stages |
| `scripts/` | The project's own checks, the layer RC fit and the generator of the power feed points |
| `signoff/` | Sign-off configuration and locked limits; the list of open items (`signoff/pending`) stands here whenever a check is open |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
