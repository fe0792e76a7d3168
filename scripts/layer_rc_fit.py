#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_rc_fit.py : per-layer wire RC from global-route lengths
# -----------------------------------------------------------------------------
# Usage: layer_rc_fit.py NETS.csv (written by layer_rc_fit.tcl)
import csv
import sys

import numpy

METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    print(f"layer_rc_fit: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: layer_rc_fit.py NETS.csv")
with open(sys.argv[1]) as channel:
    rows = list(csv.DictReader(channel))
if len(rows) < 1000:
    fail(f"only {len(rows)} nets in {sys.argv[1]}")
missing = [name for name in METALS + VIAS if name not in rows[0]]
if missing:
    fail(f"no column for {' '.join(missing)}")

# Least squares without intercept: capacitance on the metal lengths,
# resistance on the metal lengths and via counts.
metal = numpy.array([[float(row[name]) for name in METALS] for row in rows])
via = numpy.array([[float(row[name]) for name in VIAS] for row in rows])
capacitance = numpy.array([float(row["capacitance_ff"]) for row in rows])
resistance = numpy.array([float(row["resistance_ohm"]) for row in rows])
cap_fit = numpy.linalg.lstsq(metal, capacitance, rcond=None)[0]
res_fit = numpy.linalg.lstsq(numpy.hstack([metal, via]), resistance, rcond=None)[0]
if (cap_fit <= 0).any() or (res_fit <= 0).any():
    fail(f"a fitted value is not positive: {cap_fit} {res_fit}")

predicted = metal @ cap_fit
print(f"layer_rc_fit: {len(rows)} nets, fitted capacitance {predicted.sum():.0f} fF "
      f"against {capacitance.sum():.0f} fF extracted")
print("layer_rc {")
for index, name in enumerate(METALS):
    print(f"    {name:<7} {{{res_fit[index]:.4f} {cap_fit[index]:.4f}}}")
print("}")
print("via_resistance {")
for index, name in enumerate(VIAS):
    print(f"    {name:<7} {res_fit[len(METALS) + index]:.2f}")
print("}")
