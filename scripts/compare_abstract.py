import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_KEYS = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
SHOWN = 6

parser = argparse.ArgumentParser(description="Compare two abstracts of one block on size, pins and pin shapes.")
parser.add_argument("abstract", help="abstract under test (LEF)")
parser.add_argument("reference", help="abstract it must match (LEF)")
arguments = parser.parse_args()


class Unparsed(Exception):
    pass


# READER
# Only the statements that the flow's abstract writer emits are read. Any other line stops the comparison, since
# a statement skipped here could hold the difference.
def coordinates(words, units):
    try:
        values = [Decimal(word) * units for word in words]
    except InvalidOperation:
        raise Unparsed()
    if not values or len(values) % 2 or any(value != value.to_integral_value() for value in values):
        raise Unparsed()
    return [int(value) for value in values]


def shape(words, layer, units):
    if layer is None or units is None or words[-1] != ";":
        raise Unparsed()
    values = coordinates(words[1:-1], units)
    if words[0] == "RECT":
        if len(values) != 4:
            raise Unparsed()
        x0, y0, x1, y1 = values
        return (layer, "RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if len(values) < 6:
        raise Unparsed()
    return (layer, "POLYGON", *values)


def read(path):
    abstract = {"units": None, "macros": {}}
    state = "top"
    macro = pin = layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        try:
            if state == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    pass
                elif words == ["UNITS"]:
                    state = "units"
                elif keyword == "MACRO" and len(words) == 2 and words[1] not in abstract["macros"]:
                    macro = {"name": words[1], "keys": {}, "pins": {}, "obstructions": Counter()}
                    abstract["macros"][words[1]] = macro
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise Unparsed()
            elif state == "units":
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[2].isdigit() and words[3] == ";" \
                        and abstract["units"] is None:
                    abstract["units"] = int(words[2])
                elif words == ["END", "UNITS"] and abstract["units"]:
                    state = "top"
                else:
                    raise Unparsed()
            elif state == "macro":
                if keyword in MACRO_KEYS and words[-1] == ";" and keyword not in macro["keys"]:
                    macro["keys"][keyword] = " ".join(words[1:-1])
                elif keyword == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
                    pin = {"keys": {}, "ports": []}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                    state = "pin"
                elif words == ["OBS"]:
                    layer = None
                    state = "obstruction"
                elif words == ["END", macro["name"]]:
                    state = "top"
                else:
                    raise Unparsed()
            elif state == "pin":
                if keyword in PIN_KEYS and len(words) == 3 and words[2] == ";" and keyword not in pin["keys"]:
                    pin["keys"][keyword] = words[1]
                elif words == ["PORT"]:
                    pin["ports"].append([])
                    layer = None
                    state = "port"
                elif words == ["END", pin_name]:
                    state = "macro"
                else:
                    raise Unparsed()
            elif state == "port":
                if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    pin["ports"][-1].append(shape(words, layer, abstract["units"]))
                elif words == ["END"]:
                    state = "pin"
                else:
                    raise Unparsed()
            elif state == "obstruction":
                if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    macro["obstructions"][shape(words, layer, abstract["units"])[0]] += 1
                elif words == ["END"]:
                    state = "macro"
                else:
                    raise Unparsed()
            else:
                raise Unparsed()
        except Unparsed:
            print(f"FAIL unparsed line {number} of {path} (inside {state}): {line.strip()}")
            sys.exit(1)
    if state not in ("top", "done") or len(abstract["macros"]) != 1:
        print(f"FAIL {path} ends inside {state} or holds {len(abstract['macros'])} MACRO, one complete MACRO expected")
        sys.exit(1)
    return abstract


def show(item):
    layer, kind, *values = item
    return f"{layer} {kind} ({' '.join(str(Decimal(value) / units) for value in values)})"


# COMPARE
abstract = read(arguments.abstract)
reference = read(arguments.reference)
differences = []
units = reference["units"]
if abstract["units"] != reference["units"]:
    print(f"FAIL DATABASE MICRONS {abstract['units']} against {reference['units']}, shapes cannot be compared")
    sys.exit(1)
(name, macro), = abstract["macros"].items()
(reference_name, reference_macro), = reference["macros"].items()
if name != reference_name:
    differences.append(f"MACRO {name} against {reference_name}")
for key in MACRO_KEYS:
    value = macro["keys"].get(key, "absent")
    reference_value = reference_macro["keys"].get(key, "absent")
    if value != reference_value:
        differences.append(f"{key} {value} against {reference_value}")

pins = macro["pins"]
reference_pins = reference_macro["pins"]
for pin_name in sorted(set(pins) - set(reference_pins)):
    differences.append(f"pin {pin_name} only in {arguments.abstract}")
for pin_name in sorted(set(reference_pins) - set(pins)):
    differences.append(f"pin {pin_name} only in {arguments.reference}")
for pin_name in sorted(set(pins) & set(reference_pins)):
    pin = pins[pin_name]
    reference_pin = reference_pins[pin_name]
    for key in PIN_KEYS:
        value = pin["keys"].get(key, "absent")
        reference_value = reference_pin["keys"].get(key, "absent")
        if value != reference_value:
            differences.append(f"pin {pin_name} {key} {value} against {reference_value}")
    ports = sorted(sorted(port) for port in pin["ports"])
    reference_ports = sorted(sorted(port) for port in reference_pin["ports"])
    if ports == reference_ports:
        continue
    if len(ports) != len(reference_ports):
        differences.append(f"pin {pin_name} has {len(ports)} PORT against {len(reference_ports)}")
    shapes = Counter(item for port in ports for item in port)
    reference_shapes = Counter(item for port in reference_ports for item in port)
    added = sorted((shapes - reference_shapes).elements())
    removed = sorted((reference_shapes - shapes).elements())
    for label, items in (("only in the abstract", added), ("only in the reference", removed)):
        if items:
            listed = ", ".join(show(item) for item in items[:SHOWN])
            more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
            differences.append(f"pin {pin_name} shapes {label} ({len(items)}): {listed}{more}")
    if not added and not removed:
        differences.append(f"pin {pin_name} shapes are grouped into PORT differently")

# OBSTRUCTIONS
# Obstructions follow the routed shapes and may differ, so they are listed only.
for path, each in ((arguments.abstract, macro), (arguments.reference, reference_macro)):
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(each["obstructions"].items()))
    print(f"INFO OBS of {path}: {sum(each['obstructions'].values())} shapes ({layers or 'none'})")

for difference in differences:
    print(f"DIFF {difference}")
shape_count = sum(len(port) for pin in pins.values() for port in pin["ports"])
if differences:
    print(f"FAIL abstract: {arguments.abstract} differs from {arguments.reference} ({len(differences)} listed above)")
    sys.exit(1)
print(f"PASS abstract: MACRO {name} SIZE {macro['keys'].get('SIZE')}, {len(pins)} pins and {shape_count} pin shapes "
      f"match {arguments.reference}")
