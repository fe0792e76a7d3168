Release run 38
==============

Release-38 was ``make signoff`` in a fresh clone of commit ``0e8d687`` with an empty home folder
and eight threads: the revised RTL (lane-local share copy), placement at density 0.9, repair at
global route on the fitted layer RC, antenna rounds after detailed routing and the incremental
ECO. The build with the views took 43 minutes and sign-off 20.

The verdict was ``SIGNOFF FAIL`` with 21 checks passed. Setup was open at -0.545 ns (174 of 7,107
endpoints, all in the quantizer loops), against -0.921 ns on release-36. Hold passed in both
modes at every corner (+0.078 ns worst, shift, fast), and power (118.0 mW), IR drop (0.16%),
clocks (clock-pin slew 86 ps at typical, port skew 0.255 ns), equivalence, the benches on the
RTL and both netlists, coverage, mutants, the cell count and the outline goal passed. The ECO
had mended the fast-corner hold (-0.037 to +0.051 ns) and the 19 SRAM inputs over 0.45 ns with
113 nets routed again. No antenna net and no electrical miss remained, so sign-off failed the
pending rows that still listed them.

Three trunk nets were open::

    fail opens: 3 of 40961 signal nets open: clk_trunk_root_out (clk_trunk_hub/A on Metal1 at
        1252.610 618.235 um does not reach clk_trunk_root/X), clk_trunk_hub_out (...),
        clk_trunk_bus_out (...)
    fail rule/M4.d: 1 of 'Min. Metal4 area (µm²) = 0.144' at (1245.12, 618.24) in crake_dth
    fail rule/M5.d: 2 of 'Min. Metal5 area (µm²) = 0.144' at (1367.52, 633.78) ...

The routing, LVS, parasitics and DRC checks failed on these nets only, and the own clock slew
check stopped on the parasitic annotation report that listed them. The routed database before
the ECO had no open: its extraction gave ``Found 0 partially unannotated drivers``. The ECO's
router had not been given these nets, yet it changed their wires (``clk_trunk_bus_out`` went from
6 to 7 segments and from 12 to 16 vias) while routing the clock pin nets beside them, as it had
dropped a segment of ``fab_clk`` in the trials of ``runs/route_repair_runs.rst``. The stage's own
check of opens at extraction looked only for nets that do not start at a pin (RCX-0114).

Two changes followed. Every ECO round now routes every net under the trunk rule and both clock
pin nets again after a reconnection, so that the router builds them as new nets, and
``extract_corners`` stops on any driver that its net's parasitics do not join to all its loads
(``report_parasitic_annotation``). On release-38's routed database the new round left no partial
driver, and on release-38's ECO database the new check stops with ``3 drivers on open nets``
(check 15 of ``runs/flow_checks.rst``). The trunk report of the new round still reads 6.7 um of
Metal3 stubs at trunk buffer pins. Release-39 is the run with both changes.
