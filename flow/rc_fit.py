"""Fit the estimate's wire resistance and capacitance to an extraction.

Run with OpenROAD's Python (openroad -python -exit flow/rc_fit.py) and these
environment variables:
  RC_FIT_ODB   a routed database
  RC_FIT_SPEF  its extracted SPEF at one corner (the file's *C_UNIT scale is
               divided out, so the fit is nominal)
  RC_FIT_RUN   the run's name, written into the output's header
  RC_FIT_OUT   the Tcl file to write (flow/layer_rc.tcl)

For every signal net with a wire it takes the routed length on each routing
layer and the number of cuts on each via layer from the database, and the
total wire capacitance and the sum of the resistors from the SPEF. It then
solves, by least squares over all nets:
  capacitance = sum over layers of c(layer) * length(layer)
  resistance - sum over via layers of r(via) * cuts(via)
             = sum over layers of r(layer) * length(layer)
with the cut resistances that flow/extract.tcl gives the extraction (the
technology LEF's; the database holds the estimate's values instead).
Placement estimates know no layers, so they get one value each for signal
and clock nets: the extracted totals over the nets longer than 200 um,
divided by their length, vias included.

The Tcl it writes sets these values for the slow and fast corners, with the
capacitance 12% high and 12% low as in flow/extract.tcl, and is sourced
after the kit's own values, which it overrides for Metal2 to Metal5 and the
vias between them only. The script stops with an error, writing nothing,
when a fitted value is not positive or when fewer than 1,000 nets match.
"""

import os
import re
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
# Ohms per cut, as flow/extract.tcl sets them for extraction.
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0}
CORNERS = [("slow", 1.12), ("fast", 0.88)]
LONG_NET_UM = 200.0


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def net_geometry(block):
    """Per net: length per routing layer (um), cuts per via layer, type."""
    geometry = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        previous = None
        layer = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT):
                previous = None
                layer = decoder.getLayer().getName()
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None and layer in lengths:
                    lengths[layer] += (abs(point[0] - previous[0])
                                       + abs(point[1] - previous[1])) / 1000.0
                previous = point
            elif op == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                for box in via.getBoxes():
                    name = box.getTechLayer().getName()
                    if name in cuts:
                        cuts[name] += 1
                layer = decoder.getLayer().getName()
            elif op == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
                for box in via.getBoxes():
                    name = box.getTechLayer().getName()
                    if name in cuts:
                        cuts[name] += 1
                layer = decoder.getLayer().getName()
        geometry[net.getName().replace("\\", "")] = (lengths, cuts, net.getSigType())
    return geometry


def read_spef(path):
    """Per net: total capacitance (pF, nominal) and summed resistance (ohm)."""
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    current = None
    section = None
    in_name_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if fields[2] != "PF":
                    fail(f"unexpected unit line: {line.strip()}")
                scale = float(fields[1])
            elif line.startswith("*NAME_MAP"):
                in_name_map = True
            elif line.startswith("*D_NET"):
                in_name_map = False
                _, key, total = line.split()
                current = names.get(key, key).replace("\\", "")
                capacitance[current] = float(total)
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
                section = None
            elif in_name_map and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unparsed resistor line: {line.strip()}")
                resistance[current] += float(fields[3])
    if scale is None:
        fail("no *C_UNIT line in the SPEF")
    # The file's values are in units of `scale` pF; dividing the scale out
    # leaves the nominal extraction.
    return capacitance, resistance, scale


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["RC_FIT_ODB"])
    block = db.getChip().getBlock()
    via_ohms = CUT_OHMS

    geometry = net_geometry(block)
    capacitance, resistance, _scale = read_spef(os.environ["RC_FIT_SPEF"])

    names = [name for name, (lengths, _, kind) in geometry.items()
             if kind == "SIGNAL" and name in capacitance and sum(lengths.values()) > 5.0]
    if len(names) < 1000:
        fail(f"only {len(names)} signal nets found in both the database and the SPEF")
    lengths = np.array([[geometry[n][0][l] for l in LAYERS] for n in names])
    cuts = np.array([[geometry[n][1][c] for c in CUTS] for n in names], dtype=float)
    cap = np.array([capacitance[n] for n in names])
    res = np.array([resistance[n] for n in names])

    cap_fit, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
    via_part = cuts @ np.array([via_ohms[c] for c in CUTS])
    res_fit, *_ = np.linalg.lstsq(lengths, res - via_part, rcond=None)
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        fail(f"a fitted value is not positive: c {cap_fit}, r {res_fit}")
    cap_error = (lengths @ cap_fit).sum() / cap.sum() - 1.0
    res_error = (lengths @ res_fit + via_part).sum() / res.sum() - 1.0

    averages = {}
    for kind in ("SIGNAL", "CLOCK"):
        chosen = [n for n, (l, _, k) in geometry.items()
                  if k == kind and n in capacitance and sum(l.values()) > LONG_NET_UM]
        if not chosen:
            fail(f"no {kind.lower()} net longer than {LONG_NET_UM} um")
        total_length = sum(sum(geometry[n][0].values()) for n in chosen)
        averages[kind] = (sum(resistance[n] for n in chosen) / total_length,
                          sum(capacitance[n] for n in chosen) / total_length,
                          len(chosen))

    run = os.environ.get("RC_FIT_RUN", "unnamed run")
    out = []
    out.append("# Generated by flow/rc_fit.py; do not edit. Source: run %s, its routed" % run)
    out.append("# database and its extraction (flow/extract.tcl). Sourced after the kit's")
    out.append("# values by flow/setup.tcl.")
    out.append("#")
    out.append("# Nominal fit over %d signal nets (resistance in ohm/um, capacitance in" % len(names))
    out.append("# fF/um; the fitted totals differ from the extracted ones by %+.1f%% and" % (100 * cap_error))
    out.append("# %+.1f%%):" % (100 * res_error))
    for layer, r, c in zip(LAYERS, res_fit, cap_fit):
        out.append("#   %-7s r %.4f  c %.4f" % (layer, r, c * 1000))
    for kind, (r, c, count) in averages.items():
        out.append("#   %s nets over %.0f um (%d): r %.4f with vias, c %.4f"
                   % (kind.lower(), LONG_NET_UM, count, r, c * 1000))
    out.append("# Units below are the estimator's: kohm/um and pF/um; vias in kohm.")
    for corner, factor in CORNERS:
        for layer, r, c in zip(LAYERS, res_fit, cap_fit):
            out.append("set_layer_rc -corner %s -layer %s -resistance %.6e -capacitance %.6e"
                       % (corner, layer, r / 1000, c * factor))
        for cut in CUTS:
            out.append("set_layer_rc -corner %s -via %s -resistance %.6e"
                       % (corner, cut, via_ohms[cut] / 1000))
        for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            r, c, _ = averages[kind]
            out.append("set_wire_rc -corner %s %s -resistance %.6e -capacitance %.6e"
                       % (corner, flag, r / 1000, c * factor))
    with open(os.environ["RC_FIT_OUT"], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


main()
