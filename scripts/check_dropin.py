import re
import sys

failures = []


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if macro is None:
        sys.exit(f"FAIL {path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", body, re.M)
    if size is None:
        sys.exit(f"FAIL {path} gives no size")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        name, text = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", text)
        use = re.search(r"USE (\S+) ;", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    return macro.group(1), (size.group(1), size.group(2)), pins


def main():
    built_path, released_path = sys.argv[1], sys.argv[2]
    built_name, built_size, built_pins = read_abstract(built_path)
    released_name, released_size, released_pins = read_abstract(released_path)

    # CELL AND OUTLINE
    if built_name != released_name:
        failures.append(f"macro {built_name}, released as {released_name}")
    if [float(value) for value in built_size] != [float(value) for value in released_size]:
        failures.append(f"size {' x '.join(built_size)} um, released as {' x '.join(released_size)} um")

    # PINS
    # Pin order is the order of the shapes along each edge, so equal shapes keep it.
    for name in sorted(set(released_pins) - set(built_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(built_pins) - set(released_pins)):
        failures.append(f"pin {name} is not in the released abstract")
    for name in sorted(set(built_pins) & set(released_pins)):
        built, released = built_pins[name], released_pins[name]
        for key in ("direction", "use"):
            if built[key] != released[key]:
                failures.append(f"pin {name} {key} {built[key]}, released as {released[key]}")
        if built["shapes"] != released["shapes"]:
            moved = [shape for shape in built["shapes"] if shape not in released["shapes"]]
            failures.append(f"pin {name} shapes differ, first new {moved[:1]} (layer, nm)")

    shapes = sum(len(pin["shapes"]) for pin in built_pins.values())
    print(f"drop-in check: {built_path} against {released_path}")
    print(f"macro {built_name}, {' x '.join(built_size)} um, {len(built_pins)} pins, {shapes} pin shapes")
    for failure in failures:
        print(f"FAIL {failure}")
    print("DROP-IN CHECK FAIL" if failures else "DROP-IN CHECK PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
