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

The block is **not signed off**, and release 1.0 is not signed off. Release
1.0 is commit `f7971cd`, built by release-39: `make signoff` in a fresh clone
with an empty home folder, followed by `signoff run --release` as its last
step. `make signoff` ended with `SIGNOFF OPEN`: 27 checks passed, among them
DRC, LVS, routing, antennas, parasitics, equivalence, the benches on the RTL
and both netlists, coverage, mutants, clocks, hold in both modes at every
corner, slew, capacitance and fanout, power and IR drop. Setup in the lanes'
quantizer loops misses by 0.545 ns and is the one open check. Of the own
checks, clock slew at every tree pin, TopMetal2, the kit's antenna deck, the
four-state run and scan shift through all nine chains pass, and the trunk
report fails on 6.72 um of pin-access stubs on Metal3. `signoff run
--release`, where nothing may be open, ended with `SIGNOFF FAIL` on setup
alone (28 passed). Release-39 is recorded in `runs/signoff_05_release_39.rst`.

The RTL is frozen at commit `92247d1`, the last change under `rtl/`. The
change since the first freeze (`18d7088`) gives each lane its own copy of the
share setting; the setup miss of release-36's sign-off report was its reason,
and an engineer who did not write it reviewed it (design review, section 4).
The outline, 2525.28 x 1262.52 um, is stated in the specification (section
13.1) and held by the sign-off limits.

Targets against measured results are listed in the following table. Every
figure names its run; runs are recorded in `runs/runs.csv` and the records
beside it, and the sign-off figures of release-39 in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, 512 x 64 subframe | 7.99 pixels per clock or more | 8.00 | release-39 (bench `test=workload`) |
| 1024 x 600 subframe drained | 81,944 clocks or fewer | 76,825 | release-39 (bench `test=frame`) |
| RTL coverage (lines, branches) | 90% | 100%, 100% | release-39 |
| Mutants caught (all, control) | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; the two survivors proven equivalent in functional mode | release-39; proofs in `runs/mutant_proofs.rst` |
| Size | about 30,000 instances (ceiling 60,000 cells) | 25,951 cells after synthesis, 40,929 routed (5,228 of them tie cells) | release-39 |
| Outline | 2:1, long side north, 50% starting utilization; die at most 3,188,220 um2 | 2525.28 x 1262.52 um (3,188,217 um2), 50.07% at the start | release-39 |
| Placed setup WNS, `clk` / `fab_clk` (slow, derated) | -0.42 / -0.38 ns or better at placement | -0.287 / +1.841 ns | release-39 (ci-39 read the same) |
| Setup, func, slow, sign-off | no negative slack | **-0.545 ns** (174 endpoints, quantizer loops) | release-39 |
| Hold, both modes, every corner | no negative slack | +0.081 ns worst (shift, fast) | release-39 |
| Register clock-pin slew at typical | 150 ps | 86.4 ps | release-39 |
| Clock slew at every tree pin, every corner and mode | 0.5 ns | 0.268 ns worst (slow) | release-39 (own script) |
| Port registers from the mean clock arrival | 3% of the period or 500 ps | 0.255 ns worst | release-39 |
| SRAM read clock ahead of its registers, slow | 0.3 ns (plan) | 0.358 to 0.701 ns | release-39 (own clock report, `runs/sram_read_lead.rst`) |
| Clock trunks on Metal4 and Metal5 under the double rule | every segment | 6.93 mm under the rule, **6.72 um** of pin stubs on Metal3 | release-39 (own trunk report) |
| Static IR drop, supply fed at the chip's TopMetal2 crossings | 2% per rail | 0.16% | release-39 |
| Power at the workload | none given | 118.0 mW | release-39 |
| DRC, LVS, routing | clean | 0 markers, LVS passed, no open or short | release-39 |
| Antenna, sign-off | the kit's rule | 0 nets | release-39 |
| Antenna, the kit's deck on the GDS (stands in for the SRAM inputs, whose LEF has no antenna area) | no marker | no marker | release-39 (own script) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; SRAM inputs 0.443 ns worst against 0.595 ns | release-39 |
| TopMetal2 left to the chip | no shape | none | release-39 (own script) |
| Scan shift through every chain | no wrong or unknown bit | 9 chains, 0 wrong | release-39 (own script) |
| No unknown control output after reset | four-state run | none | release-39 (own script) |

## Open items

Every miss of the sign-off command and of the own checks stands in
`signoff/pending` with its figure and cause. In short:

- Setup misses by 0.545 ns in the quantizer loops, which hold two
  quantizations in one clock (46 cells and 35 logic levels on the pair alone).
  Repair at global route on layer RC fitted to the kit's extraction and a
  placement density of 0.9 took it from -0.921 ns (release-36) to -0.545 ns.
  Sizing after the tree and after routing, reverted placer buffers, quantizer
  regions and three RTL forms were tried and made it worse
  (`runs/quantizer_loop_revision.rst`, `runs/route_repair_runs.rst`). Closing
  it needs a loop of fewer logic levels.
- The trunk report fails on 6.72 um of pin-access stubs on Metal3 at two trunk
  buffers. The router picks the pin access and jogs to the trunk's track. Full
  and incremental reroutes and the router's via access layer at Metal4 left
  stubs of 0.96 to 10 um; no placement or script that reaches the pins by via
  stacks alone was built (`runs/trunk_stub_trials.rst`).
- The ECO reroutes only the nets of the cells that it changes, plus every
  trunk net and both clock pin nets: on release-38 its router broke three
  trunk nets that it had not been given (`runs/signoff_04_release_38.rst`).
  Setup is not repaired in the ECO, since the resized cells lost their gain
  once routed again (`runs/route_repair_runs.rst`).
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
  slack up to 6 ps high at fast (`runs/views_model_check.rst`).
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
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Scan chains, clock trees, global route with setup, slew and hold repair, detailed route with antenna rounds, the ECO rounds on the extracted layout, and the final database, DEF, netlist, SPEF per corner and GDS in `build/flow/final` |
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
| `signoff/` | Sign-off configuration, locked limits and the one list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
