# Fit the wire capacitance per micron of each routing layer to an extraction
#
# Generator of the layer capacitances in flow/irx_top/set_rc.tcl. Run in
# OpenROAD's Python on a routed database and the typical-corner SPEF of the
# same layout:
#
#   IRX_FIT_ODB=final.odb IRX_FIT_SPEF=typ.spef openroad -python -exit flow/fit_rc.py
#
# For every routed signal net it sums the drawn wire length on each layer, and
# fits the net's total capacitance in the SPEF (ground and coupling) to those
# lengths by least squares over the nets longer than 20 um. It prints the fit,
# and the mean capacitance per micron of the nets whose length lies for 85%
# or more on one layer, as a cross-check of each layer's figure.

import os
import sys

import odb
from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
ALL_LAYERS = ["Metal1"] + LAYERS


def wire_lengths(block):
    lengths = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        per_layer = dict.fromkeys(ALL_LAYERS, 0.0)
        path_itr = odb.dbWirePathItr()
        path_itr.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer in per_layer:
                    dx, dy = shape.getDX(), shape.getDY()
                    per_layer[layer] += (max(dx, dy) - min(dx, dy)) / 1000.0
        lengths[net.getName().replace("\\", "")] = per_layer
    return lengths


def spef_caps(path):
    names, caps = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        sys.exit("fit_rc: FAIL no *D_NET in %s" % path)
    return caps


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        if rows[col][col] == 0:
            sys.exit("fit_rc: FAIL singular fit (no wire on a layer)")
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["IRX_FIT_ODB"])
    lengths = wire_lengths(design.getBlock())
    caps = spef_caps(os.environ["IRX_FIT_SPEF"])
    samples = []
    for name, per_layer in lengths.items():
        if name in caps and sum(per_layer.values()) > 20:
            samples.append(([per_layer[layer] for layer in LAYERS], caps[name]))
    if len(samples) < 1000:
        sys.exit("fit_rc: FAIL only %d nets matched between database and SPEF" % len(samples))
    normal = [[sum(x[i] * x[j] for x, _ in samples) for j in range(4)] for i in range(4)]
    right = [sum(x[i] * c for x, c in samples) for i in range(4)]
    fit = solve(normal, right)
    print("fit_rc: %d routed nets, %d matched and longer than 20 um" % (len(lengths), len(samples)))
    for layer, value in zip(LAYERS, fit):
        dominant = [(sum(x), c) for x, c in samples if x[LAYERS.index(layer)] > 0.85 * sum(x)]
        mean = sum(c for _, c in dominant) / sum(l for l, _ in dominant) if dominant else float("nan")
        print("fit_rc: %s %.4e pF/um fitted, %.4e pF/um mean of %d nets mostly on it"
              % (layer, value, mean, len(dominant)))
    total = sum(c for _, c in samples) / sum(sum(x) for x, _ in samples)
    print("fit_rc: all layers %.4e pF/um" % total)


main()
