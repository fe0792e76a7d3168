Hand-off model check
====================

The timing models of ``make views`` were compared once with the block's own timing on the
routed database of release-36 (the build of commit ``47ef9f2``). The run, views-check, built
the views with ``make views`` at commit ``a42050f`` on two threads in 7 min 48 s, of which the
six model pairs took 6 min 51 s. It then timed a few ports of each interface twice: in the
block, as sign-off times it, and in a chip wrapper that holds the block as its max and min
models. Setup was read at the slow corner and hold at the fast
corner, in functional mode and, for the scan ports, in shift mode.

Before this run the models held each arc without derates and clock-to-output from the late
path only, and had no scan arcs. The integration notes then asked the chip to derate the
block's delay arcs (1.113 late at slow, 1.05 late at fast, 0.95 early). Now each mode and
corner has a max and a min model. ``write_timing_model`` writes a frame, and every value is
timed again in the same session with the grade's derates: the late clock-to-output delays go
into the max model, the early ones into the min model, and the derated checks and clock tree
latencies into both. The session stops unless its own derate-free timing matches every value
that the tool wrote, within 0.5 ps for a scalar and 2 ps for a table read at the port's load.
All 2,526 values of each functional model and 2,582 of each shift model matched.

Results
-------

The setup slack at the slow corner is given in the following table, in ns. The old model is
the release-36 model with the old notes' derates on the block's instance. The new one is the
max and min pair of views-check. The scan ports are timed in shift mode, where the old model
had no arcs.

=================  =============  ========  =========  =========  ===========
Port               Interface      Block     Old model  New model  New - block
=================  =============  ========  =========  =========  ===========
pix_in_data[0]     Pixel in       3.252     3.437      3.241      -0.011
pix_in_valid       Pixel in       2.831     3.075      2.848      +0.017
pix_in_ready       Pixel in       3.934     3.965      3.971      +0.037
pix_in_cfg         Configuration  3.150     3.342      3.138      -0.012
res_out_valid      Residue out    3.192     3.221      3.228      +0.036
res_out_ready      Residue out    0.968     1.276      0.960      -0.007
bp_out_data[63]    Bit-plane out  4.016     4.045      4.052      +0.036
fab_in_valid       Fabric in      1.298     1.386      1.302      +0.004
fab_out_valid      Fabric out     1.934     1.958      1.969      +0.035
scan_in[0]         Scan           29.001    none       28.990     -0.011
scan_in[8]         Scan           29.090    none       29.080     -0.011
scan_out[0]        Scan           30.041    none       30.077     +0.036
scan_out[8]        Scan           29.771    none       29.806     +0.035
=================  =============  ========  =========  =========  ===========

The hold slack at the fast corner is given in the following table, in ns.

=================  =============  ========  =========  =========  ===========
Port               Interface      Block     Old model  New model  New - block
=================  =============  ========  =========  =========  ===========
pix_in_data[0]     Pixel in       0.248     0.315      0.253      +0.005
pix_in_valid       Pixel in       0.365     0.434      0.367      +0.002
pix_in_ready       Pixel in       0.226     0.218      0.218      -0.009
pix_in_cfg         Configuration  0.271     0.340      0.276      +0.005
res_out_valid      Residue out    0.325     0.317      0.317      -0.008
res_out_ready      Residue out    0.288     0.360      0.294      +0.006
bp_out_data[63]    Bit-plane out  0.090     0.082      0.082      -0.008
fab_in_valid       Fabric in      0.232     0.281      0.236      +0.004
fab_out_valid      Fabric out     0.449     0.442      0.442      -0.007
scan_in[0]         Scan           0.306     none       0.312      +0.006
scan_in[8]         Scan           0.393     none       0.398      +0.005
scan_out[0]        Scan           0.202     none       0.194      -0.008
scan_out[8]        Scan           0.275     none       0.267      -0.007
=================  =============  ========  =========  =========  ===========

Cause
-----

The old model's input checks were formed without derates, and a cell delay derate on the
instance does not reach a check arc. Its setup at the inputs was therefore up to 0.309 ns
optimistic at slow (``res_out_ready``) and its hold up to 0.072 ns optimistic at fast. Read
without the old notes' derates, as a chip would read a Liberty file by default, its hold slack
at ``res_out_valid`` was 0.384 ns against the block's 0.325 ns. With the derates timed into
every value, the new models are within 37 ps at every port above.

The rest comes from the edge at the ports. The models are written without the SDC's driving
cells, as ``write_timing_model`` would otherwise count the clock port's driver into every arc,
so the block's clock tree and input paths are timed behind a sharp edge. The SDC's
``sg13g2_buf_4`` makes the real edge slower, and the block's clock arrives about 30 ps later at
slow. Every clock-to-output delay of the model is early by that much (36 ps at slow, 8 ps at
fast), and the input checks shift by up to 17 ps. To confirm it, both sessions were run again
at both corners with no driving cell at any port. The model's slack then matched the block's
within 1.1 ps at all 28 functional port checks.

Commands
--------

The block session ran in OpenROAD once for each mode and corner::

    read_liberty sg13g2_stdcell_CORNER.lib, and the SRAMs' CORNER views
    read_db build/flow/final/crake_dth.odb
    read_spef build/flow/final/views/crake_dth_CORNER.spef
    set ::clock_tree_built 1; read_sdc flow/crake_dth_MODE.sdc; set_propagated_clock [all_clocks]
    find_timing_paths -from|-to PORT -path_delay max|min -group_path_count 1 -endpoint_path_count 1

The model session ran in OpenSTA, with a wrapper ``crake_dth_chip`` that holds one instance of
``crake_dth`` with every port wired straight out::

    read_liberty sg13g2_stdcell_CORNER.lib
    read_liberty -max build/flow/final/views/crake_dth_MODE_CORNER_max.lib
    read_liberty -min build/flow/final/views/crake_dth_MODE_CORNER_min.lib
    read_verilog chip.v; link_design crake_dth_chip
    (clocks, uncertainty, case analysis, sg13g2_buf_4 drivers and loads as in the mode's SDC)
    set_input_delay  -clock CLOCK -max [expr {BUDGET + REFERENCE}] PORT   (-min: 0 + REFERENCE)
    set_output_delay -clock CLOCK -max [expr {BUDGET - REFERENCE}] PORT   (-min: 0 - REFERENCE)

REFERENCE is the clock arrival, in the block session, at the register that the SDC's budgets
count from. OpenSTA takes its late arrival for setup and its early arrival for hold. At slow
that was 2.496 ns for ``clk`` and 1.600 ns for ``fab_clk``, at fast 0.912 ns and 0.590 ns.

Checks on bad inputs
--------------------

Each new check of ``views.tcl`` was run once on a bad input in a scratch build folder. The SDC
copies were given by ``CRAKE_SDC``, whose folder also supplies the shift mode's SDC. The next
table lists them.

====  =================================================  ===================================  ====
No.   Bad input                                          Stopped by                           Exit
====  =================================================  ===================================  ====
1     build folder without ``crake_dth_fast.spef``       files view, missing file             1
2     functional SDC without the case analysis on        SDC view, written SDC                1
      ``test_mode``
3     functional SDC with a source latency of 0.3 ns     func_fast model, 254 values that     1
      on ``clk``, which ``write_timing_model`` drops     do not time as written
4     shift SDC with ``scan_in`` as a false path         shift_fast model, 9 ports without    1
                                                         arcs
====  =================================================  ===================================  ====

The tool's lines, in the same order::

    1  Error: views.tcl, 113 views: .../final/crake_dth_fast.spef is missing or empty
    2  Error: views.tcl, 198 views: constraints .../views/crake_dth_func.sdc are wrong:
       no case analysis 0 on test_mode
    3  Error: views.tcl, 469 views: the model of func_fast does not time as the block (254 faults):
       rising_edge bp_out_first rise: written 1.21087 at 0.0296 pF, timed '1.5108856815531666'
    4  Error: views.tcl, 526 views: timing model .../crake_dth_shift_fast_max.lib is incomplete (9 faults):
       port scan_in[0] without timing arcs

A database copy with an extra SRAM whose CDL is not named stopped the netlist view in
``write_cdl`` itself (ODB-0287).

Not checked
-----------

- The typical models were built but not compared, and neither were the arcs of ``scan_en`` and
  ``test_mode`` in the shift models, since sign-off holds both ports constant and gives no
  block figure to compare with.
- The min model's clock-to-output tables take their slope against the load from the late
  path, and the transition tables of both models are the tool's, without derates.
- The CDL and the Verilog netlist for LVS were not run through an LVS, the written SDCs were
  not read back and timed, and no tool but OpenSTA has read the models.
- The GDS, the scan chain list and the SPEF files are copies of the final stage's files, not
  written again from the database.
