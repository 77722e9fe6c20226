#!/usr/bin/env python3
# =============================================================================
# rc_calibrate.py : wire RC per layer from a routed DEF and its SPEF
# =============================================================================

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------
def read_spef(path):
    """Per net: total, ground and coupling capacitance (fF), resistance (ohm)."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split()
                names[key] = name
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_scale = float(value) * UNITS[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                res_scale = float(value) * UNITS[unit]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                nets[net] = {"total": 0.0, "ground": 0.0, "coupling": 0.0, "res": 0.0, "pins": 0}
            elif net is not None and (line.startswith("*I ") or line.startswith("*P ")):
                nets[net]["pins"] += 1
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = line[1:4]
            elif line.startswith("*END"):
                net = section = None
            elif net is not None and section is not None and line[:1].isdigit():
                fields = line.split()
                if section == "CAP" and len(fields) == 3:
                    nets[net]["ground"] += float(fields[2]) * cap_scale
                    nets[net]["total"] += float(fields[2]) * cap_scale
                elif section == "CAP" and len(fields) == 4:
                    nets[net]["coupling"] += float(fields[3]) * cap_scale
                    nets[net]["total"] += float(fields[3]) * cap_scale
                elif section == "RES" and len(fields) == 4:
                    nets[net]["res"] += float(fields[3]) * res_scale
                else:
                    raise ValueError(f"{path}: unparsed line in {net}: {line.strip()}")
    if cap_scale is None or res_scale is None or not nets:
        raise ValueError(f"{path}: no units or no nets")
    return nets


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def read_def(path):
    """Per net: use, wire length per layer (um) and via count per cut layer."""
    nets = {}
    units = None
    via_cuts = {}
    inside = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("    - ") and "+ LAYERS" in line:
                layers = line.split("+ LAYERS")[1].split()
                via_cuts[line.split()[1]] = layers[1]
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif not inside:
                continue
            elif line.startswith("    - "):
                net = plain(line.split()[1])
                nets[net] = {"use": "SIGNAL", "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
            if not inside or net is None:
                continue
            if "+ USE " in line:
                nets[net]["use"] = line.split("+ USE ")[1].split()[0]
            words = line.split()
            if not words or words[0] not in ("+", "NEW"):
                continue
            if words[0] == "+" and (len(words) < 2 or words[1] != "ROUTED"):
                continue
            layer = words[2] if words[0] == "+" else words[1]
            body = line.split(layer, 1)[1]
            if "RECT" in body or "VIRTUAL" in body:
                continue
            coordinates = point.findall(body)
            previous = None
            length = 0.0
            for x, y in coordinates:
                here = [previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)] \
                    if previous else [float(x), float(y)]
                if previous:
                    length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
                previous = here
            if layer in nets[net]["length"]:
                nets[net]["length"][layer] += length / units
            elif length:
                raise ValueError(f"{path}: wire on {layer} in {net}")
            tail = body.rsplit(")", 1)[-1].split()
            if tail and tail[0] != ";":
                via = tail[0]
                named = re.match(r"(TopVia\d|Via\d)_", via)
                cut = via_cuts.get(via, named.group(1) if named else None)
                if cut not in CUTS:
                    raise ValueError(f"{path}: via {via} in {net} on no known cut")
                nets[net]["vias"][cut] += 1
    if units is None or not nets:
        raise ValueError(f"{path}: no units or no nets")
    return nets


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def compare(arguments):
    flow = read_spef(arguments.flow)
    signoff = read_spef(arguments.signoff)
    common = sorted(set(flow) & set(signoff))
    missing = len(set(signoff) - set(flow))
    print(f"nets: flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}, missing from flow {missing}")
    failed = missing > 0
    for quantity in ("total", "ground", "coupling", "res"):
        pairs = numpy.array([(flow[net][quantity], signoff[net][quantity]) for net in common])
        pairs = pairs[pairs[:, 1] > 0]
        ratio = pairs[:, 0] / pairs[:, 1]
        summed = pairs[:, 0].sum() / pairs[:, 1].sum()
        worst = numpy.max(numpy.abs(ratio - 1))
        verdict = "ok" if abs(summed - 1) <= arguments.tolerance and worst <= arguments.worst else "MISS"
        failed |= verdict != "ok"
        print(f"{quantity:9s} sum {pairs[:, 0].sum():14.1f} {pairs[:, 1].sum():14.1f}  ratio {summed:.4f}"
              f"  median {numpy.median(ratio):.4f}  worst net {worst * 100:7.2f}%  {verdict}")
    # Ratio by net size
    edges = [0, 5, 20, 50, 100, 1e9]
    sizes = numpy.array([signoff[net]["total"] for net in common])
    ratios = numpy.array([(flow[net]["total"], signoff[net]["total"], flow[net]["res"], signoff[net]["res"]) for net in common])
    for low, high in zip(edges, edges[1:]):
        chosen = (sizes >= low) & (sizes < high)
        if chosen.any():
            part = ratios[chosen].sum(axis=0)
            print(f"  nets of {low:g} to {high:g} fF: {chosen.sum():6d}  C ratio {part[0] / part[1]:.3f}  R ratio {part[2] / part[3]:.3f}")
    for net in common[:: max(1, len(common) // max(1, arguments.sample))][: arguments.sample]:
        a, b = flow[net], signoff[net]
        print(f"  {net[:48]:48s} C {a['total']:9.3f} {b['total']:9.3f} fF  cc {a['coupling']:8.3f} {b['coupling']:8.3f}"
              f"  R {a['res']:9.1f} {b['res']:9.1f} ohm")
    print("PASS" if not failed else "FAIL")
    return 1 if failed else 0


def r_squared(measured, predicted):
    return 1 - ((measured - predicted) ** 2).sum() / ((measured - measured.mean()) ** 2).sum()


def fit(arguments):
    if bool(arguments.steiner) != bool(arguments.classes):
        raise ValueError("--steiner and --classes go together")
    wires = read_def(arguments.def_file)
    parasitics = read_spef(arguments.spef)
    via_ohms = numpy.array(arguments.via_ohms)
    nets = [net for net in wires if net in parasitics and sum(wires[net]["length"].values()) > 0]
    lengths = numpy.array([[wires[net]["length"][layer] for layer in LAYERS] for net in nets])
    vias = numpy.array([[wires[net]["vias"][cut] for cut in CUTS] for net in nets])
    capacitance = numpy.array([parasitics[net]["total"] for net in nets])
    resistance = numpy.array([parasitics[net]["res"] for net in nets])
    used = lengths.sum(axis=0) > 0

    # Capacitance per layer
    # Pin access and via pads add a little to every net, which no figure per
    # length holds, so the fit is scaled to keep the summed capacitance.
    cap_per_um = numpy.zeros(len(LAYERS))
    cap_per_um[used] = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)[0]
    raw_cap = lengths @ cap_per_um
    cap_per_um *= capacitance.sum() / raw_cap.sum()

    # Resistance per layer, vias at the LEF's value
    res_per_um = numpy.zeros(len(LAYERS))
    res_per_um[used] = numpy.linalg.lstsq(lengths[:, used], resistance - vias @ via_ohms, rcond=None)[0]
    free = numpy.linalg.lstsq(numpy.hstack([lengths[:, used], vias]), resistance, rcond=None)[0]

    predicted_res = lengths @ res_per_um + vias @ via_ohms
    print(f"nets fitted {len(nets)}, wire {lengths.sum():.0f} um, vias {vias.sum()}")
    print(f"capacitance: r2 {r_squared(capacitance, raw_cap):.4f}, "
          f"scaled by {capacitance.sum() / raw_cap.sum():.4f} to keep the sum")
    print(f"resistance: r2 {r_squared(resistance, predicted_res):.4f}, "
          f"fitted/extracted sum {predicted_res.sum() / resistance.sum():.4f}")
    print("via ohms when left free: " + "  ".join(f"{cut} {value:.1f}" for cut, value in zip(CUTS, free[used.sum():])))
    print(f"{'layer':8s} {'wire um':>12s} {'ohm/um':>9s} {'fF/um':>9s}")
    for index, layer in enumerate(LAYERS):
        if used[index]:
            print(f"{layer:8s} {lengths[:, index].sum():12.0f} {res_per_um[index]:9.4f} {cap_per_um[index]:9.4f}")

    # Per length of the placement estimate
    # The placement estimate knows only its Steiner length, which runs short
    # of the routed wire on long nets, and one average via at each pin. Its
    # figures are the extracted R and C of each class of net over the Steiner
    # length of the same nets. The unit run gives every net 0.1 fF/um; the
    # class run gives non-leaf clock nets 0.2 fF/um, which marks the nets that
    # the estimate times with the clock figures.
    wire_rc = {}
    if arguments.steiner:
        unit = read_spef(arguments.steiner)
        marked = read_spef(arguments.classes)
        pin_ohms = via_ohms.mean()
        for use in ("signal", "clock"):
            chosen = [index for index, net in enumerate(nets)
                      if net in unit and unit[net]["total"] > 0
                      and (marked[net]["total"] / unit[net]["total"] > 1.5) == (use == "clock")]
            steiner = sum(unit[nets[index]]["total"] for index in chosen) / 0.1
            routed = lengths[chosen].sum()
            pins = sum(parasitics[nets[index]]["pins"] for index in chosen)
            wire_rc[use] = ((resistance[chosen].sum() - pins * pin_ohms) / steiner, capacitance[chosen].sum() / steiner)
            print(f"{use:8s} nets {len(chosen):6d}, routed {routed:10.0f} um, Steiner {steiner:10.0f} um, "
                  f"ratio {routed / steiner:.3f}, per Steiner um {wire_rc[use][0]:.4f} ohm {wire_rc[use][1]:.4f} fF")

    # Tcl values, kohm and pF per um at the nominal extraction
    print("set nominal_rc {")
    for index, layer in enumerate(LAYERS):
        if used[index]:
            print(f"    {layer:8s} {res_per_um[index] * 1e-3:.4e} {cap_per_um[index] * 1e-3:.4e}")
    for use, (res, cap) in wire_rc.items():
        print(f"    {'-' + use:8s} {res * 1e-3:.4e} {cap * 1e-3:.4e}")
    print("}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Wire RC of a routed layout: SPEF against SPEF, or a fit per layer")
    commands = parser.add_subparsers(dest="command", required=True)
    comparing = commands.add_parser("compare", help="per-net RC of two SPEF files of one layout")
    comparing.add_argument("flow")
    comparing.add_argument("signoff")
    comparing.add_argument("--tolerance", type=float, default=0.01, help="largest deviation of the summed ratio")
    comparing.add_argument("--worst", type=float, default=0.05, help="largest deviation of any one net")
    comparing.add_argument("--sample", type=int, default=8)
    comparing.set_defaults(run=compare)
    fitting = commands.add_parser("fit", help="per-layer R and C from a routed DEF and its SPEF")
    fitting.add_argument("def_file")
    fitting.add_argument("spef")
    fitting.add_argument("--via-ohms", type=float, nargs=4, default=[20.0, 20.0, 20.0, 20.0])
    fitting.add_argument("--steiner", help="placement estimate of the same database, 0.1 fF/um on every net")
    fitting.add_argument("--classes", help="the same with 0.2 fF/um on clock nets")
    fitting.set_defaults(run=fit)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
