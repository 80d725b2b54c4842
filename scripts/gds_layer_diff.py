#!/usr/bin/env python3
"""Layers on which two GDS streams of a block differ, flat, by layer and datatype."""

import argparse
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

layouts = {}


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"gds_layer_diff: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layer_diff: {path} has {len(tops)} top cells, not one")
    if not list(layout.layer_indexes()):
        raise SystemExit(f"gds_layer_diff: {path} has no layers")
    return layout


def layer_names(path):
    """Names of the kit's layer properties, by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"gds_layer_diff: cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        text = entry.findtext("name") or ""
        if source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label or text.strip()
    if not names:
        raise SystemExit(f"gds_layer_diff: no layers in {path}")
    return names


def flat(side, key):
    layout = layouts[side]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    top = layout.top_cell()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


def compare(key):
    base, base_texts = flat("base", key)
    changed, changed_texts = flat("changed", key)

    # shape for shape, then as the mask sees it (merged)
    base.merged_semantics = False
    changed.merged_semantics = False
    removed = base.not_in(changed).count()
    added = changed.not_in(base).count()
    base.merged_semantics = True
    changed.merged_semantics = True
    xor = base ^ changed

    def labels(texts):
        return sorted((text.string, text.x, text.y) for text in texts.each())

    text_changes = len(set(labels(base_texts)) ^ set(labels(changed_texts)))
    box = xor.bbox() if not xor.is_empty() else None
    return {
        "key": key,
        "base": base.count() + base_texts.count(),
        "changed": changed.count() + changed_texts.count(),
        "removed": removed,
        "added": added,
        "texts": text_changes,
        "polygons": xor.count(),
        "area": xor.area(),
        "box": box,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer names")
    parser.add_argument("--jobs", type=int, default=1, help="layers compared side by side")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    layouts["base"] = read_layout(args.base)
    layouts["changed"] = read_layout(args.changed)
    dbu = layouts["base"].dbu
    if layouts["changed"].dbu != dbu:
        raise SystemExit(f"gds_layer_diff: database units differ ({dbu} and {layouts['changed'].dbu})")
    keys = sorted({(info.layer, info.datatype) for side in layouts.values() for info in side.layer_infos()})

    # The children fork after the read, so they share both layouts.
    if args.jobs > 1:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            results = pool.map(compare, keys, chunksize=1)
    else:
        results = [compare(key) for key in keys]

    # table and summary
    lines = [f"base {args.base}", f"changed {args.changed}", "",
             f"{'layer':>7} {'name':<16} {'base':>9} {'changed':>9} {'removed':>8} {'added':>8} "
             f"{'texts':>6} {'xor':>6} {'xor_um2':>10}  xor_box_um"]
    changed_layers = []
    differing_lists = []
    for result in results:
        layer, datatype = result["key"]
        name = names.get(result["key"], "")
        area = result["area"] * dbu * dbu
        box = ""
        if result["box"]:
            box = "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value * dbu for value in (
                result["box"].left, result["box"].bottom, result["box"].right, result["box"].top)))
        lines.append(f"{layer:>4}/{datatype:<3} {name:<16} {result['base']:>9} {result['changed']:>9} "
                     f"{result['removed']:>8} {result['added']:>8} {result['texts']:>6} "
                     f"{result['polygons']:>6} {area:>10.4f}  {box}")
        label = f"{name or 'unnamed'} ({layer}/{datatype})"
        if result["polygons"] or result["texts"]:
            changed_layers.append(label)
        elif result["removed"] or result["added"]:
            differing_lists.append(label)
    lines.append("")
    lines.append(f"layers changed: {len(changed_layers)}: {', '.join(changed_layers) or 'none'}")
    lines.append(f"shape lists differ, same geometry: {', '.join(differing_lists) or 'none'}")
    lines.append(f"layers compared: {len(results)}")

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
