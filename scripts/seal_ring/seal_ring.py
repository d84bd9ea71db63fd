# ============================================================================
# seal_ring.py    the kit's seal ring rules on the whole die and on cut-outs
# ============================================================================
#
# python3 scripts/seal_ring/seal_ring.py cut GDS SIZE OUT_DIR
#     Writes OUT_DIR/ll.gds, lr.gds, ul.gds and ur.gds: the four corners of
#     the die, SIZE um square, each flattened into a top cell of its own.
# python3 scripts/seal_ring/seal_ring.py gap GDS X0 Y0 X1 Y1 OUT
#     A copy of GDS with the Passiv (9/0) inside the box removed: a break in
#     the Passiv ring, for the bad case.
# python3 scripts/seal_ring/seal_ring.py whole LABEL LYRDB
#     The report of the kit's sealring table on the whole die: every rule of
#     the table is in it, and none has a marker.
# python3 scripts/seal_ring/seal_ring.py cuts LABEL DIE_DIR RING_DIR
#     The reports of the sealring table on the die's corner cuts against
#     those on the same cuts of the kit's seal ring alone: each cut's Seal.n
#     markers are the same polygons.
# python3 scripts/seal_ring/seal_ring.py decks LABEL CUT_DIR REPORT_DIR
#     The markers of the kit's full decks on the lower-left and lower-right
#     cuts, each rule's counted as the whole cut (a density judged over the
#     cut), touching the cut's edge, or clear of it. A record, with no
#     verdict; a missing report stops it.
# python3 scripts/seal_ring/seal_ring.py layers LABEL GDS RING_GDS
#     EdgeSeal and Passiv of the die, merged, against the kit's seal ring
#     alone: a record with no verdict.
#
# Needs the klayout Python module. Exit 0 with SEAL RING PASS or
# SEAL RING CUTS PASS, 1 with ... FAIL; a report that is missing, unreadable
# or lacks the Seal.n rule fails as "cannot check".

import os
import sys

import klayout.db as db
import klayout.rdb as rdb

CORNERS = ("ll", "lr", "ul", "ur")
PASSIV = (9, 0)
# The rules of the kit's sealring table that a run without the precheck
# switch writes; Seal.n is the one that wants an unbroken Passiv ring.
SEAL_RULES = ("Seal.l", "Seal.n", "Seal.k", "Seal.m")


class CannotCheck(Exception):
    pass


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_die(path):
    if not os.path.isfile(path):
        raise CannotCheck(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCheck(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def cut(path, size, out_dir):
    layout, top = read_die(path)
    die = top.bbox()
    edge = int(round(float(size) / layout.dbu))
    boxes = {
        "ll": db.Box(die.left, die.bottom, die.left + edge, die.bottom + edge),
        "lr": db.Box(die.right - edge, die.bottom, die.right, die.bottom + edge),
        "ul": db.Box(die.left, die.top - edge, die.left + edge, die.top),
        "ur": db.Box(die.right - edge, die.top - edge, die.right, die.top),
    }
    os.makedirs(out_dir, exist_ok=True)
    for name in CORNERS:
        index = layout.clip(top.cell_index(), boxes[name])
        cell = layout.cell(index)
        cell.name = f"{top.name}_{name}"
        cell.flatten(True)
        options = db.SaveLayoutOptions()
        options.add_cell(index)
        options.write_context_info = False
        out = os.path.join(out_dir, f"{name}.gds")
        layout.write(out, options)
        box = boxes[name].to_dtype(layout.dbu)
        print(f"cut {name}: {out} ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um")


def gap(path, x0, y0, x1, y1, out):
    """The seal ring's Passiv lies in the die's top cell: cut the box out of it."""
    layout, top = read_die(path)
    layer = layout.find_layer(*PASSIV)
    if layer is None:
        raise CannotCheck(f"{path} has no Passiv {PASSIV[0]}/{PASSIV[1]}")
    box = db.DBox(float(x0), float(y0), float(x1), float(y1)).to_itype(layout.dbu)
    shapes = top.shapes(layer)
    passiv = db.Region(shapes)
    before = passiv.area()
    passiv -= db.Region(box)
    removed = (before - passiv.area()) * layout.dbu * layout.dbu
    if removed <= 0:
        raise CannotCheck(f"no Passiv of the top cell inside {box.to_dtype(layout.dbu)}")
    shapes.clear()
    shapes.insert(passiv)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out, options)
    print(f"gap: {out} with {removed:.2f} um2 of Passiv removed inside {box.to_dtype(layout.dbu)}")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_report(path):
    """Marker polygons of each rule in a KLayout report database."""
    if not os.path.isfile(path):
        raise CannotCheck(f"no report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except Exception as error:  # a report that cannot be read stops the check
        raise CannotCheck(f"{path} cannot be read: {error}")
    rules = {}
    for category in report.each_category():
        markers = []
        for item in report.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if value.is_polygon():
                    markers.append(str(value.polygon()))
                elif value.is_edge_pair():
                    markers.append(str(value.edge_pair()))
                elif value.is_box():
                    markers.append(str(value.box()))
                else:
                    markers.append(str(value))
        rules[category.name()] = markers
    if "Seal.n" not in rules:
        raise CannotCheck(f"{path} has no Seal.n rule: the sealring table did not run")
    return rules


def whole(label, path):
    rules = read_report(path)
    missing = [rule for rule in SEAL_RULES if rule not in rules]
    if missing:
        raise CannotCheck(f"{path} lacks {', '.join(missing)}")
    broken = {rule: len(markers) for rule, markers in rules.items() if markers}
    for rule in sorted(rules):
        print(f"{rule:<20} {len(rules[rule])}")
    if broken:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(broken.items()))
        print(f"SEAL RING FAIL: {label}: the kit's sealring table on the whole die has markers: {listed}")
        return 1
    print(f"SEAL RING PASS: {label}: the kit's sealring table on the whole die, "
          f"{len(rules)} rules, no marker (Seal.n included)")
    return 0


def cuts(label, die_dir, ring_dir):
    status = 0
    total = 0
    for name in CORNERS:
        die = read_report(os.path.join(die_dir, f"{name}.lyrdb"))
        ring = read_report(os.path.join(ring_dir, f"{name}.lyrdb"))
        die_seal = sorted(die["Seal.n"])
        ring_seal = sorted(ring["Seal.n"])
        total += len(die_seal)
        others = ", ".join(f"{rule} {len(markers)}" for rule, markers in sorted(die.items())
                           if markers and rule != "Seal.n") or "none"
        if not die_seal:
            print(f"cut {name}: the die has no Seal.n marker in the cut, the ring alone {len(ring_seal)}")
        if die_seal == ring_seal:
            print(f"cut {name}: Seal.n {len(die_seal)} markers, the same as the kit's ring alone; "
                  f"other rules in the cut: {others}")
        else:
            status = 1
            extra = sorted(set(die_seal) - set(ring_seal))
            lacking = sorted(set(ring_seal) - set(die_seal))
            print(f"cut {name}: Seal.n {len(die_seal)} markers against {len(ring_seal)} of the ring alone; "
                  f"only in the die: {extra[:4]}; only in the ring: {lacking[:4]}")
    if status:
        print(f"SEAL RING CUTS FAIL: {label}: the die's corner cuts have Seal.n markers that the kit's ring alone has not")
    else:
        print(f"SEAL RING CUTS PASS: {label}: the {total} Seal.n markers of the four corner cuts are those of the "
              f"kit's seal ring alone cut the same way: the cut breaks the Passiv ring")
    return status


def decks(label, cut_dir, report_dir):
    """Markers of the kit's full decks on the lower corner cuts, by kind."""
    for name in ("ll", "lr"):
        layout, top = read_die(os.path.join(cut_dir, f"{name}.gds"))
        box = top.dbbox()
        reports = sorted(f for f in os.listdir(os.path.join(report_dir, name)) if f.endswith("_full.lyrdb")) \
            if os.path.isdir(os.path.join(report_dir, name)) else []
        if len(reports) != 1:
            raise CannotCheck(f"{len(reports)} reports of the full decks in {os.path.join(report_dir, name)}")
        report = rdb.ReportDatabase("")
        report.load(os.path.join(report_dir, name, reports[0]))
        lines = []
        for category in report.each_category():
            if not category.num_items():
                continue
            counts = {"window": 0, "cut edge": 0, "clear of the cut's edges": 0}
            for item in report.each_item_per_category(category.rdb_id()):
                for value in item.each_value():
                    if value.is_polygon():
                        bbox = value.polygon().bbox()
                    elif value.is_edge_pair():
                        bbox = value.edge_pair().bbox()
                    elif value.is_box():
                        bbox = value.box()
                    else:
                        continue
                    if bbox == box:
                        counts["window"] += 1
                    elif (bbox.left <= box.left + 0.01 or bbox.right >= box.right - 0.01
                          or bbox.bottom <= box.bottom + 0.01 or bbox.top >= box.top - 0.01):
                        counts["cut edge"] += 1
                    else:
                        counts["clear of the cut's edges"] += 1
            kinds = ", ".join(f"{kind} {count}" for kind, count in counts.items() if count)
            lines.append(f"  {category.name():<12} {category.num_items():>3}: {kinds}")
        print(f"{label} {name} cut ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um: "
              f"{len(lines)} rules with markers")
        print("\n".join(lines))
    return 0


def layers(label, die_path, ring_path):
    """EdgeSeal and Passiv of the die, merged, against the kit's ring alone."""
    die_layout, die_top = read_die(die_path)
    ring_layout, ring_top = read_die(ring_path)
    dbu = die_layout.dbu
    for name, (layer, datatype) in (("EdgeSeal", (39, 0)), ("Passiv", PASSIV)):
        regions = []
        for layout, top in ((die_layout, die_top), (ring_layout, ring_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                raise CannotCheck(f"no {name} {layer}/{datatype} in {layout.top_cell().name}")
            regions.append(db.Region(top.begin_shapes_rec(index)).merged())
        die, ring = regions
        extra = die - ring
        lacking = ring - die
        print(f"{label} {name} {layer}/{datatype}: die {die.count()} polygons, ring alone {ring.count()}; "
              f"the ring's shapes all in the die: {'yes' if lacking.is_empty() else 'no'}; "
              f"die's own {extra.count()} polygons, {extra.area() * dbu * dbu:.1f} um2"
              + (", within ({0.left:.1f}, {0.bottom:.1f}) to ({0.right:.1f}, {0.top:.1f}) um".format(
                  extra.bbox().to_dtype(dbu)) if not extra.is_empty() else ""))
    return 0


def main(argv):
    if len(argv) < 2:
        print(__doc__ if __doc__ else "seal_ring.py cut|gap|whole|cuts ...")
        return 2
    command = argv[1]
    try:
        if command == "cut" and len(argv) == 5:
            cut(argv[2], argv[3], argv[4])
            return 0
        if command == "gap" and len(argv) == 8:
            gap(argv[2], *argv[3:7], argv[7])
            return 0
        if command == "whole" and len(argv) == 4:
            return whole(argv[2], argv[3])
        if command == "cuts" and len(argv) == 5:
            return cuts(argv[2], argv[3], argv[4])
        if command == "decks" and len(argv) == 5:
            return decks(argv[2], argv[3], argv[4])
        if command == "layers" and len(argv) == 5:
            return layers(argv[2], argv[3], argv[4])
    except CannotCheck as reason:
        verdict = {"cuts": "SEAL RING CUTS", "decks": "SEAL RING DECKS"}.get(command, "SEAL RING")
        print(f"{verdict} FAIL: cannot check, {reason}")
        return 1
    print(f"seal_ring.py: unknown command or arguments: {' '.join(argv[1:])}")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
