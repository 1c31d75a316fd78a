"""Splice the routed entries of the touched nets from a scratch DEF into the patched DEF."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def read_def(path):
    """Text before the NETS entries, the entries by name in order, and the text after them."""
    with open(path) as file:
        lines = file.readlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        raise SpliceError(f"{path}: no NETS section")
    declared = int(re.fullmatch(r"NETS (\d+) ;\n", lines[start]).group(1))
    entries = {}
    name = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            if name is not None and not entries[name][-1].rstrip().endswith(";"):
                raise SpliceError(f"{path}:{number + 1}: net {name} does not end before the next one")
            name = line.split()[1]
            if name in entries:
                raise SpliceError(f"{path}:{number + 1}: net {name} twice")
            entries[name] = [line]
        elif line.startswith("      ") and name is not None:
            entries[name].append(line)
        else:
            raise SpliceError(f"{path}:{number + 1}: line not understood: {line.rstrip()}")
    else:
        raise SpliceError(f"{path}: no END NETS")
    if len(entries) != declared:
        raise SpliceError(f"{path}: NETS declares {declared} nets and holds {len(entries)}")
    return "".join(lines[: start + 1]), {key: "".join(text) for key, text in entries.items()}, "".join(lines[number:])


def connections(entry):
    """An entry without its routing, with its line breaks closed up."""
    return " ".join(re.split(r"\+ ROUTED ", entry)[0].split()).rstrip(" ;")


def sections(head):
    """The parts of a DEF head that hold the layout: all but the SPECIALNETS section and the NETS line."""
    kept = re.sub(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", "", head, flags=re.S | re.M)
    return re.sub(r"^NETS \d+ ;\n", "", kept, flags=re.M)


def splice(patched_path, routed_path, touched):
    head, entries, tail = read_def(patched_path)
    routed_head, routed_entries, routed_tail = read_def(routed_path)

    # The scratch session holds its other nets as special ones, so only those sections differ.
    if sections(routed_head) != sections(head) or routed_tail != tail:
        raise SpliceError(f"{routed_path} differs from {patched_path} outside the nets (cells, pins or vias)")

    for name in touched:
        if name not in entries:
            raise SpliceError(f"touched net {name} is missing from {patched_path}")
        if name not in routed_entries:
            raise SpliceError(f"touched net {name} is missing from {routed_path}")
        pins = connections(entries[name])
        if connections(routed_entries[name]) != pins:
            raise SpliceError(f"touched net {name} has other connections in {routed_path}")
        if "+ ROUTED" not in routed_entries[name] and len(re.findall(r"\( \S+ \S+ \)", pins)) > 1:
            raise SpliceError(f"touched net {name} is not routed in {routed_path}")
        entries[name] = routed_entries[name]
    return head, entries, tail


def via_layers(head, lef_paths):
    """Layers of each via, from the DEF's VIAS section and the technology LEF."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", head, flags=re.S | re.M)
    for name, body in re.findall(r"^    - (\S+)(.*?);$", section.group(1) if section else "", flags=re.M):
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        layers[name] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", body))
    for path in lef_paths:
        with open(path) as file:
            for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", file.read(), flags=re.S | re.M):
                layers.setdefault(name, set(re.findall(r"^\s*LAYER (\S+)", body, flags=re.M)))
    return layers


def lef_layers(lef_paths):
    """Routing and cut layers of the LEFs, bottom up."""
    layers = []
    for path in lef_paths:
        with open(path) as file:
            layers += re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (?:ROUTING|CUT) ;", file.read(), flags=re.M)
    return layers


def wiring(entry):
    """Routing statements of an entry: each a wire, a via or a patch, and the layer it is drawn on."""
    if "+ ROUTED " not in entry:
        return []
    statements = []
    for text in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + " ".join(entry.split()).rstrip(" ;"))[1:]:
        found = re.fullmatch(r"(\S+)(?: TAPER| TAPERRULE \S+)? \( (\d+) (\d+) \) (?:\( (\S+) (\S+) \)|(RECT \(.*\))|(\S+))", text)
        if not found:
            raise SpliceError(f"routing statement not understood: {text}")
        layer, x, y, next_x, next_y, patch, via = found.groups()
        if via:
            statements.append((text, "via", via, 0))
        elif patch:
            statements.append((text, "layer", layer, 0))
        else:
            length = abs(int(x) - int(next_x)) if next_y == "*" else abs(int(y) - int(next_y))
            statements.append((text, "layer", layer, length))
    return statements


def compare(start_path, head, entries, tail, touched, lef_paths):
    """Checks the spliced DEF against the start, and tells what changed on the touched nets."""
    start_head, start_entries, start_tail = read_def(start_path)
    faults = []
    if re.sub(r"^NETS \d+ ;\n", "", start_head, flags=re.M) != re.sub(r"^NETS \d+ ;\n", "", head, flags=re.M):
        faults.append("cells, pins, vias or supply wiring differ from the start")
    if start_tail != tail:
        faults.append("the end of the DEF differs from the start")
    missing = [name for name in start_entries if name not in entries]
    added = [name for name in entries if name not in start_entries and name not in touched]
    changed = [name for name in start_entries if name in entries and name not in touched and entries[name] != start_entries[name]]
    for kind, names in (("removed", missing), ("added untouched", added), ("rewired untouched", changed)):
        if names:
            faults.append(f"{len(names)} nets {kind}, such as {' '.join(names[:5])}")
    if faults:
        raise SpliceError(f"against {start_path}: " + "; ".join(faults))

    # Layers of the statements that went or came
    vias = via_layers(head, lef_paths)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, flags=re.M).group(1))
    rows = []
    changed_layers = set()
    for name in sorted(touched):
        before = wiring(start_entries.get(name, ""))
        after = wiring(entries[name])
        differ = set(item[0] for item in before) ^ set(item[0] for item in after)
        for text, kind, layer, length in before + after:
            if text not in differ:
                continue
            if kind == "via" and layer not in vias:
                raise SpliceError(f"net {name}: via {layer} is neither in the DEF nor in a LEF")
            changed_layers |= vias[layer] if kind == "via" else {layer}
        kept = len(set(item[0] for item in before) & set(item[0] for item in after))
        rows.append((name, sum(item[3] for item in before) / units, sum(item[3] for item in after) / units,
                     len(before), kept, len(after)))
    identical = len([name for name in start_entries if name not in touched])
    return rows, sorted(changed_layers), identical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the edit session")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--start", help="routed DEF that the ECO started from, to compare with")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the vias that the DEF does not define")
    parser.add_argument("--report", help="table of the touched nets and the changed layers")
    args = parser.parse_args()

    with open(args.touched) as file:
        touched = [line.strip() for line in file if line.strip()]
    try:
        head, entries, tail = splice(args.patched, args.routed, touched)
        if args.start:
            rows, layers, identical = compare(args.start, head, entries, tail, set(touched), args.lef)
    except (SpliceError, OSError) as error:
        sys.exit(f"def_splice: {error}")

    with open(args.output, "w") as file:
        file.write(head)
        file.writelines(entries.values())
        file.write(tail)
    print(f"def_splice: {len(touched)} touched nets spliced into {args.output}")
    if not args.start:
        return

    lines = [f"{'net':<24} {'before_um':>10} {'after_um':>10} {'shapes_before':>14} {'shapes_kept':>12} {'shapes_after':>13}"]
    lines += [f"{name:<24} {before:>10.3f} {after:>10.3f} {count_before:>14} {count_kept:>12} {count_after:>13}"
              for name, before, after, count_before, count_kept, count_after in rows]
    lines.append(f"touched_nets {len(rows)}")
    lines.append(f"wire_length_before_um {sum(row[1] for row in rows):.3f}")
    lines.append(f"wire_length_after_um {sum(row[2] for row in rows):.3f}")
    lines.append(f"layers_changed {' '.join(layers)}")
    lines.append(f"layers_unchanged {' '.join(layer for layer in lef_layers(args.lef) if layer not in layers)}")
    lines.append(f"identical_nets {identical}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
