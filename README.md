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

The block is **not signed off**. `make signoff` builds it from a clean
checkout to GDS and the hand-off views and runs every check of `signoff` in
both modes and the project's own checks. The last such run (release-36, commit
`47ef9f2`) ended with `SIGNOFF FAIL`. Of its 28 checks that applied, 25
passed, among them DRC, LVS, routing, parasitics, equivalence, the benches on
the RTL and both netlists, coverage, mutants, clocks, hold in both modes at
every corner, power and IR drop. Setup misses in the lanes' quantizer loops
(open), and the layout misses the antenna rule on 10 nets and a slew limit on
one SRAM input. Of the own checks, clock slew at every tree pin, TopMetal2,
the four-state run and scan shift pass; the trunk report and the strict
antenna deck fail.

The RTL is frozen at commit `18d7088`, the last change under `rtl/`. The
outline that the 50% starting utilization gives from the measured cell and
macro area, 2525.28 x 1262.52 um, is stated in the specification (section 13.1)
and is locked with it. A later RTL change needs a reason from a report, a
review or a failing test; the quantizer loop's setup miss is such a report.

Targets against measured results are listed in the following table. Every
figure names its run; runs are recorded in `runs/runs.csv` and the records
beside it, and the sign-off figures of the last full run in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, 512 x 64 subframe | 7.99 pixels per clock or more | 8.00 | release-36 (bench `test=workload`) |
| 1024 x 600 subframe drained | 81,944 clocks or fewer | 76,825 | release-36 (bench `test=frame`) |
| RTL coverage (lines, branches) | 90% | 100%, 100% | release-36 |
| Mutants caught (all, control) | 26 of 30 and 14 of 20 | 100% and 90% (2 control mutants survive) | release-36 |
| Size | about 30,000 instances | 26,010 cells after synthesis, 41,222 routed (5,221 of them tie cells) | release-36 |
| Outline | 2:1, long side north, 50% starting utilization | 2525.28 x 1262.52 um die, 50.04% at the start, 54.2% routed | release-36 |
| Placed setup WNS, `clk` / `fab_clk` (slow, derated) | -0.42 / -0.38 ns or better at placement | -0.342 / +1.380 ns | release-36 (as place-25) |
| Setup, func, slow, sign-off | no negative slack | **-0.921 ns** (258 endpoints, quantizer loops) | release-36 |
| Hold, both modes, every corner | no negative slack | +0.076 ns worst (shift, fast) | release-36 |
| Register clock-pin slew at typical | 150 ps | 99.5 ps | release-36 |
| Clock slew at every tree pin, every corner and mode | 0.5 ns | 0.210 ns worst (slow) | release-36 (own script) |
| Port registers from the mean clock arrival | 3% of the period or 500 ps | 0.273 ns worst (`fab_out`) | release-36 |
| SRAM read clock ahead of its registers, slow | 0.3 ns (plan) | 0.348 to 0.542 ns; **0.230 ns** at the line-error SRAM | release-36 (own clock report) |
| Clock trunks on Metal4 and Metal5 under the double rule | every segment | 6.29 mm under the rule, **10.0 um** of pin stubs on Metal3 | release-36 (own trunk report) |
| Static IR drop, supply fed at the chip's TopMetal2 crossings | 2% per rail | 0.22% | release-36 |
| Power at the workload | none given | 118.1 mW | release-36 |
| DRC, LVS, routing | clean | 0 markers, LVS passed, no open or short | release-36 |
| Antenna | the kit's rule | **10 nets** over, ratio up to 370.8 | release-36 |
| Antenna at SRAM pins and across drivers joined above (strict copy of the kit's deck) | ratio 220 | **83 of 111 markers** over, up to 452.3 | release-36 (own script) |
| Slew, capacitance, fanout | Liberty and SDC limits | **1 pin**, 0.603 ns against 0.595 ns | release-36 |
| TopMetal2 left to the chip | no shape | none | release-36 (own script) |
| Scan shift through every chain | no wrong or unknown bit | 9 chains, 0 wrong | release-36 (own script) |
| No unknown control output after reset | four-state run | none | release-36 (own script) |

All figures come from release-36: `make signoff` in a fresh clone of commit
`47ef9f2` with an empty home folder (build 35 minutes, sign-off 20 and own
checks about 10 on eight threads; `runs/signoff_03_release_runs.rst`). The best
setup figure so far, -0.688 ns, came from layout 33 of an earlier ECO
(full-33, `runs/signoff_02_current_rtl.rst`).

## Open items

Every miss of the sign-off command and of the own checks stands in
`signoff/pending` with its figure and cause. In short:

- Setup misses by 0.921 ns in the quantizer loops. Sizing after the tree and
  after routing is exhausted, and three placement ideas failed
  (`runs/signoff_02_current_rtl.rst`). A shorter loop needs an RTL change.
- The ECO stage routes every net again in each round, because the
  incremental router of this release left rerouted nets without wires. On
  release-36 the reroutes lost 0.12 ns of setup against the route and left
  10 nets over the antenna rule and one SRAM input 8 ps over its slew limit.
- The trunk report fails on 10 um of pin-access stubs on Metal3 at the trunk
  buffers, and the line-error SRAM's read clock leads by 0.230 ns against the
  planned 0.3 ns, with its read path meeting setup.
- Two control mutants survive: `crake_collector.sv` line 246 (`~fetched.valid`
  in the collector's idle term) and `crake_lane.sv` line 109 (`valid_in` in the
  target read enable). A simulation probe found no input for which either
  changes an output. They stay listed as weaknesses of the bench.
- The sign-off limits set a ceiling of 60,000 cells, twice the requirements'
  estimate of about 30,000 instances. The measured count is within the ceiling.
- 5,221 of the cells are tie cells on the reset pins of flip-flops without a
  reset, since the kit has no scan flip-flop without a reset pin.
- The Liberty models of `make views` carry no derate and only the late
  clock-to-output delay; the integration notes say what the chip must add.

## Tools

The project needs the installed EDA tools on `PATH`: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the four-state run, then synthesis through global placement with the floorplan check and the early sign-off run |
| `make bench` | The testbench runs on the RTL, judged by `signoff` |
| `make synth`, `make floorplan`, `make place` | Flow stages, each from the database of the stage before |
| `make check-floorplan`, `make early` | Floorplan and scan settings check, early sign-off on the placed database |
| `make stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Scan chains, clock trees, global and detailed routing, repairs on the extracted layout, final database, DEF, netlist, SPEF per corner and GDS in `build/flow/final` |
| `make views` | Abstract LEF and one Liberty model per corner in `build/flow/final/views` |
| `make signoff` | Rebuilds every stage that changed, runs every check of `signoff` (writing `runs/signoff.csv`), then the project's own checks (`make own-checks`: clock slew at every tree pin per corner and mode, trunk report, TopMetal2 rule, strict antenna deck, four-state run, scan shift through every chain) |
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
| `flow/` | Constraints by mode, grade set-up and the flow stages |
| `scripts/` | The project's own checks and the generator of the power feed points |
| `signoff/` | Sign-off configuration, locked limits and the one list of open items (`signoff/pending`) |
| `doc/` | Specification and integration notes |
| `runs/` | Run table, run records, sign-off figures and layout pictures |
