import argparse
import re
import sys
from collections import Counter

VIA_LAYER = re.compile(r"^(TopVia\d|Via\d)")
ORDER = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]


WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
ATTRIBUTE = re.compile(r"\+ (?:USE|SOURCE|WEIGHT|SHAPE|ORIGINAL|PATTERN|PROPERTY)\b[^+;]*")


def read_def(path):
    """Components and, for each net, its pins and its wiring as a multiset of statements."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if not text.startswith("- "):
                continue
            name = text.split()[1]
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (text.split()[2],) + (place.groups() if place else ())
                continue
            text = ATTRIBUTE.sub(" ", text.rstrip(";"))
            parts = WIRING.split(text)
            head = parts[0]
            wires = Counter(" ".join(part.split()) for part in parts[1:] if part.strip())
            nets[(section, name)] = {"pins": set(re.findall(r"\( (\S+) (\S+) \)", head)), "wires": wires}
    return components, nets


def statement_layers(text):
    words = text.split()
    layers = {words[0]}
    for word in words[1:]:
        match = VIA_LAYER.match(word)
        if match:
            layers.add(match.group(1))
    return layers


def compare(base_path, eco_path):
    base_components, base_nets = read_def(base_path)
    eco_components, eco_nets = read_def(eco_path)
    cells = []
    for name in sorted(set(base_components) | set(eco_components)):
        if base_components.get(name) != eco_components.get(name):
            cells.append((name, base_components.get(name), eco_components.get(name)))
    rerouted = {}
    layers = Counter()
    for key in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(key, {"pins": set(), "wires": Counter()})
        after = eco_nets.get(key, {"pins": set(), "wires": Counter()})
        changed = (before["wires"] - after["wires"]) + (after["wires"] - before["wires"])
        if changed or before["pins"] != after["pins"]:
            net_layers = set()
            for text in changed:
                net_layers |= statement_layers(text)
            rerouted[key] = net_layers
            for layer in net_layers:
                layers[layer] += 1
    return cells, rerouted, layers


# A range of routing layers, Metal1-Metal4, stands for those layers and the cut layers between them.
def mask_layers(names):
    found = []
    for name in names:
        low, _, high = name.partition("-")
        if low not in ORDER or (high and high not in ORDER):
            sys.exit(f"ECO FAIL: '{name}' names no layer of {' '.join(ORDER)}")
        found += ORDER[ORDER.index(low):ORDER.index(high) + 1] if high else [low]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the routed start")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--touched", help="file of the nets that the ECO edited, one a line")
    parser.add_argument("--layers", nargs="+", help="layers that the ECO may change, or ranges such as "
                        "Metal1-Metal4 with the cut layers between; any other fails")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    cells, rerouted, layers = compare(arguments.base, arguments.eco)
    touched = set()
    if arguments.touched:
        touched = {line.split("\t")[0].strip().replace("\\", "") for line in open(arguments.touched) if line.strip()}
    lines = [f"cells changed {len(cells)}"]
    lines += [f"  {name}: {before} -> {after}" for name, before, after in cells[:20]]
    lines.append(f"nets rerouted {len(rerouted)}")
    others = sorted(name for (section, name) in rerouted if name.replace("\\", "") not in touched)
    if arguments.touched:
        lines.append(f"nets rerouted that the ECO did not edit {len(others)}")
        lines += [f"  {name}: {' '.join(sorted(rerouted[('NETS', name)] if ('NETS', name) in rerouted else rerouted[('SPECIALNETS', name)]))}"
                  for name in others[:20]]
    lines.append("layers changed " + " ".join(sorted(layers, key=ORDER.index)))
    lines.append("fill layers " + " ".join(layer for layer in ORDER if layer in layers and "Metal" in layer))
    for layer, count in sorted(layers.items(), key=lambda item: ORDER.index(item[0])):
        lines.append(f"  {layer}: {count} nets")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    faults = []
    if cells:
        faults.append(f"{len(cells)} cells differ from the start")
    if arguments.layers:
        allowed = mask_layers(arguments.layers)
        outside = sorted(set(layers) - set(allowed), key=ORDER.index)
        if outside:
            faults.append(f"the ECO changes {' '.join(outside)}, outside the masks {' '.join(allowed)}")
    if faults:
        sys.exit("ECO FAIL: " + "; ".join(faults))


if __name__ == "__main__":
    main()
