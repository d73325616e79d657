#!/usr/bin/env python3
# Mask XOR of two GDS tops

import argparse
import os
import re
import resource
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import numpy
import klayout.db as db

PASS, FAIL, ERROR = 0, 1, 2

METAL_NAME = re.compile(r"^M[1-9]$")
VIA_NAME = re.compile(r"^V[1-8]$")
WIRE_PURPOSES = {"drawing", "pin", "label", "net"}
BOUNDARY_NAMES = {"BOUNDARY", "DIEAREA"}
PURPOSE_WORDS = {"drawing", "pin", "label", "net", "blockage"}
MAP_SUFFIXES = {"PIN": "pin", "LABEL": "label"}
FAILING_CLASSES = ("base", "boundary")


class Refused(Exception):
    pass


def say(text):
    print(f"gds_xor: {text}", flush=True)


def classify(name, purpose):
    base_name = name.strip()
    if METAL_NAME.match(base_name) and purpose in WIRE_PURPOSES:
        return "metal"
    if VIA_NAME.match(base_name) and purpose in WIRE_PURPOSES:
        return "via"
    if base_name.upper().replace(" ", "") in BOUNDARY_NAMES:
        return "boundary"
    return "base"


# Layer names of the flow's technology
def split_purpose(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSE_WORDS:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), "drawing"


def names_from_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Refused(f"cannot read layer properties {path}: {error}") from error
    names = []
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        label = (entry.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)", source)
        if not match or not label:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", label)
        label = re.sub(r"\s*-\s*\d+\s*/\s*\d+\s*$", "", label)
        name, purpose = split_purpose(label)
        names.append(((int(match.group(1)), int(match.group(2))), name, purpose, os.path.basename(path)))
    return names


def names_from_def_map(map_text, source):
    names = []
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", map_text):
        base_name, _, suffix = name.partition(".")
        purpose = MAP_SUFFIXES.get(suffix.upper(), "drawing" if not suffix else suffix.lower())
        names.append(((int(layer), int(datatype)), base_name, purpose, source))
    return names


def resolve(path, folders):
    if os.path.isabs(path):
        return path if os.path.isfile(path) else None
    for folder in folders:
        candidate = os.path.normpath(os.path.join(folder, path))
        if os.path.isfile(candidate):
            return candidate
    return None


def names_from_def_reader(technology, tech_path, flow_home):
    """Layers that the DEF reader numbers itself, learned from a small DEF read as the flow reads its DEF."""
    options = technology.load_layout_options
    config = options.lefdef_config.dup()
    folders = [flow_home, os.path.dirname(tech_path)]
    lefs = []
    for lef in config.lef_files:
        found = resolve(lef, folders)
        if not found:
            raise Refused(f"technology LEF {lef} of {tech_path} not found under {' or '.join(folders)}")
        lefs.append(found)
    config.lef_files = lefs
    config.read_lef_with_def = False
    units = round(1.0 / config.dbu)
    options.lefdef_config = config

    # Write the probe DEF
    probe = (
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN probe ;\n"
        f"UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( 0 0 ) ( {10 * units} {10 * units} ) ;\n"
        f"REGIONS 1 ;\n    - probe_region ( 0 0 ) ( {units} {units} ) ;\nEND REGIONS\n"
        f"BLOCKAGES 1 ;\n    - PLACEMENT RECT ( {2 * units} {2 * units} ) ( {3 * units} {3 * units} ) ;\n"
        "END BLOCKAGES\nEND DESIGN\n"
    )
    with tempfile.TemporaryDirectory(prefix="gds_xor_") as folder:
        probe_path = os.path.join(folder, "probe.def")
        with open(probe_path, "w") as stream:
            stream.write(probe)
        layout = db.Layout()
        layout.read(probe_path, options)

    names = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            base_name, _, suffix = info.name.partition(".")
            purpose = MAP_SUFFIXES.get(suffix.upper(), "drawing")
            names.append(((info.layer, info.datatype), base_name, purpose, "DEF reader"))
    return names


def layer_names(tech_path, flow_home):
    if not os.path.isfile(tech_path):
        raise Refused(f"no technology file {tech_path}")
    try:
        tree = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Refused(f"cannot read technology {tech_path}: {error}") from error
    technology = db.Technology()
    technology.load(tech_path)

    properties_file = (tree.findtext("layer-properties_file") or "").strip()
    if not properties_file:
        raise Refused(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    entries = names_from_properties(properties_path)
    map_text = tree.findtext("reader-options/lefdef/layer-map") or ""
    entries += names_from_def_map(map_text, os.path.basename(tech_path))
    entries += names_from_def_reader(technology, tech_path, flow_home)
    if not entries:
        raise Refused(f"{tech_path} gave no layer names")

    # Keep the first name of each layer, and refuse names that disagree in class
    names = {}
    for key, name, purpose, source in entries:
        known = names.setdefault(key, {"name": f"{name} {purpose}".strip(), "class": classify(name, purpose),
                                       "sources": []})
        known["sources"].append(f"{source}: {name} {purpose}")
        if classify(name, purpose) != known["class"]:
            raise Refused(f"layer {key[0]}/{key[1]} is {known['class']} as {known['name']} "
                          f"but {classify(name, purpose)} as {name} {purpose} in {source}")
    return names


# Reading and checking both files
def read_top(path, top_name, role):
    if not os.path.isfile(path):
        raise Refused(f"{role} GDS {path} does not exist")
    if not os.access(path, os.R_OK):
        raise Refused(f"{role} GDS {path} is not readable")
    say(f"reading {role} {path} ({os.path.getsize(path) / 1e6:.1f} MB)")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Refused(f"cannot read {role} GDS {path}: {error}") from error
    if not layout.has_cell(top_name):
        raise Refused(f"{role} GDS {path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        raise Refused(f"{role} GDS {path} has top cells besides {top_name} ({', '.join(others[:5])}), "
                      "whose shapes the comparison would leave out")
    say(f"read {role} in {time.time() - start:.1f} s: {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None else layout.layer(key[0], key[1])


def text_keys(layout, key, top_name):
    """Hashes of every text on the layer, flat, as string and position."""
    iterator = layout.cell(top_name).begin_shapes_rec(layer_index(layout, key))
    iterator.shape_flags = db.Shapes.STexts
    texts = (item.shape().text.transformed(item.trans()) for item in iterator)
    return numpy.array([hash((text.string, text.x, text.y)) for text in texts], dtype=numpy.int64)


def multiset_difference(left, right):
    keys_left, counts_left = numpy.unique(left, return_counts=True)
    keys_right, counts_right = numpy.unique(right, return_counts=True)
    keys = numpy.union1d(keys_left, keys_right)
    total_left = numpy.zeros(len(keys), dtype=numpy.int64)
    total_right = numpy.zeros(len(keys), dtype=numpy.int64)
    total_left[numpy.searchsorted(keys, keys_left)] = counts_left
    total_right[numpy.searchsorted(keys, keys_right)] = counts_right
    return int(numpy.abs(total_left - total_right).sum())


def compare_layer(released, changed, key, top_name, store):
    top_released = released.cell(top_name)
    top_changed = changed.cell(top_name)
    region_released = db.Region(top_released.begin_shapes_rec(layer_index(released, key)), store)
    region_changed = db.Region(top_changed.begin_shapes_rec(layer_index(changed, key)), store)
    difference = region_released ^ region_changed

    # Count the difference flat and merged
    # A deep result is cut where the cell tree cuts it, which would count one
    # polygon several times.
    if not difference.is_empty():
        difference.flatten()
        difference.merge()
    texts_released = text_keys(released, key, top_name)
    texts_changed = text_keys(changed, key, top_name)
    return {
        "shapes_released": region_released.count(),
        "shapes_changed": region_changed.count(),
        "xor_polygons": difference.count(),
        "xor_area": difference.area() * released.dbu * released.dbu,
        "texts_released": len(texts_released),
        "texts_changed": len(texts_changed),
        "texts_differing": multiset_difference(texts_released, texts_changed),
    }


# Report
COLUMNS = [
    ("Layer", "<", lambda row: f"{row['key'][0]}/{row['key'][1]}"),
    ("Name", "<", lambda row: row["name"]),
    ("Class", "<", lambda row: row["class"]),
    ("Shapes released", ">", lambda row: f"{row['shapes_released']:,}"),
    ("Shapes changed", ">", lambda row: f"{row['shapes_changed']:,}"),
    ("XOR polygons", ">", lambda row: f"{row['xor_polygons']:,}"),
    ("XOR area um2", ">", lambda row: f"{row['xor_area']:.6f}"),
    ("Texts released", ">", lambda row: f"{row['texts_released']:,}"),
    ("Texts changed", ">", lambda row: f"{row['texts_changed']:,}"),
    ("Texts differing", ">", lambda row: f"{row['texts_differing']:,}"),
    ("Judgement", "<", lambda row: row["judgement"]),
]


def table(rows):
    cells = [[heading for heading, _, _ in COLUMNS]] + [[cell(row) for _, _, cell in COLUMNS] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
    lines = []
    for number, line in enumerate(cells):
        parts = [f"{value:{align}{width}}" for value, (_, align, _), width in zip(line, COLUMNS, widths)]
        lines.append("  ".join(parts).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def write_report(path, lines):
    if not path:
        return
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix="." + os.path.basename(path))
    with os.fdopen(handle, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def judge(rows, identical):
    for row in rows:
        differs = row["xor_polygons"] or row["texts_differing"]
        if row["class"] == "unknown":
            row["judgement"] = "UNCLASSIFIED"
        elif not differs:
            row["judgement"] = "same"
        elif row["class"] in FAILING_CLASSES or identical:
            row["judgement"] = "FAIL"
        else:
            row["judgement"] = "allowed"

    def listed(selected):
        return ", ".join(f"{row['key'][0]}/{row['key'][1]} {row['name']}" for row in selected)

    verdict = []
    unknown = [row for row in rows if row["class"] == "unknown"]
    if unknown:
        verdict.append(f"ERROR unclassified: {listed(unknown)} (no name in the layer map)")
    for group in FAILING_CLASSES:
        failed = [row for row in rows if row["class"] == group and row["judgement"] == "FAIL"]
        if failed:
            verdict.append(f"FAIL {group}: {listed(failed)}")
    if identical:
        failed = [row for row in rows if row["class"] not in FAILING_CLASSES and row["judgement"] == "FAIL"]
        if failed:
            verdict.append(f"FAIL identical: {listed(failed)}")
    allowed = [row for row in rows if row["judgement"] == "allowed"]
    if allowed:
        verdict.append(f"ALLOWED metal and via: {listed(allowed)}")
    if unknown:
        return ERROR, verdict + ["XOR ERROR"]
    if any(line.startswith("FAIL") for line in verdict):
        return FAIL, verdict + ["XOR FAIL"]
    return PASS, verdict + ["XOR PASS"]


def run(args):
    started = time.time()
    flow_home = args.flow_home or os.environ.get("FLOW_HOME", "")
    tech_path = args.tech or os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    if not flow_home:
        raise Refused("FLOW_HOME is not set and --flow-home is not given")

    # Names
    say(f"layer names from {tech_path}")
    names = layer_names(tech_path, flow_home)
    say(f"{len(names)} named layers")

    # Layouts
    released = read_top(args.released, args.top, "released")
    changed = read_top(args.changed, args.top, "changed")
    if abs(released.dbu - changed.dbu) > 1e-12:
        raise Refused(f"database units differ: {released.dbu} um released, {changed.dbu} um changed")
    keys = set()
    for layout in (released, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    if not keys:
        raise Refused("neither file holds a layer")

    # Compare layer by layer in deep mode
    # One store serves every layer, so that the cell tree of each file is
    # copied into it once and not for every layer.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for number, key in enumerate(keys, 1):
        layer_start = time.time()
        figures = compare_layer(released, changed, key, args.top, store)
        known = names.get(key)
        row = {"key": key, "name": known["name"] if known else "(none)", "class": known["class"] if known else "unknown"}
        row.update(figures)
        rows.append(row)
        say(f"[{number}/{len(keys)}] {key[0]}/{key[1]} {row['name']} ({row['class']}): "
            f"{figures['shapes_released']:,} and {figures['shapes_changed']:,} shapes, "
            f"{figures['xor_polygons']:,} XOR polygons of {figures['xor_area']:.6f} um2, "
            f"{figures['texts_differing']:,} of {figures['texts_released']:,} texts differ, "
            f"{time.time() - layer_start:.1f} s")

    # Judge and write
    status, verdict = judge(rows, args.require_identical)
    elapsed = time.time() - started
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    lines = [
        f"GDS XOR of {args.top}",
        f"Released: {os.path.abspath(args.released)}",
        f"Changed: {os.path.abspath(args.changed)}",
        f"Layer names: {tech_path}, its layer properties, its DEF layer map and its DEF reader's own layers",
        f"Database unit: {released.dbu} um. Deep mode, {args.threads} threads."
        + (" Every layer must be identical." if args.require_identical else ""),
        "",
    ]
    lines += table(rows)
    lines += [
        "",
        f"Layers: {len(rows)}, differing: {sum(1 for row in rows if row['judgement'] not in ('same', 'UNCLASSIFIED'))}",
        f"Run time: {elapsed:.1f} s, peak memory {peak:.0f} MB",
        "",
    ]
    lines += verdict
    write_report(args.report, lines)
    for line in lines[-len(verdict):]:
        say(line)
    say(f"{len(rows)} layers in {elapsed:.1f} s, peak memory {peak:.0f} MB"
        + (f", report {args.report}" if args.report else ""))
    return status


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS tops, judged for a metal-only ECO")
    parser.add_argument("released", help="the released GDS")
    parser.add_argument("changed", help="the changed GDS")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--top", default="cle_top", help="top cell of both files")
    parser.add_argument("--tech", help="KLayout technology of the flow (default $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt)")
    parser.add_argument("--flow-home", help="folder that the technology's relative LEF paths start from (default $FLOW_HOME)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--require-identical", action="store_true",
                        help="fail on a difference on any layer, metals and vias included")
    args = parser.parse_args()
    if args.threads < 1:
        parser.error("--threads must be at least 1")

    # Every way out but a computed pass or fail is an error, and leaves an error report
    try:
        status = run(args)
    except Refused as error:
        message = str(error)
    except Exception as error:  # noqa: BLE001
        message = f"{type(error).__name__}: {error}"
    except KeyboardInterrupt:
        message = "interrupted"
    else:
        sys.exit(status)
    say(f"error: {message}")
    say("XOR ERROR")
    try:
        write_report(args.report, [f"GDS XOR of {args.top}", f"Error: {message}", "XOR ERROR"])
    except OSError as error:
        say(f"cannot write the report: {error}")
    sys.exit(ERROR)


if __name__ == "__main__":
    main()
