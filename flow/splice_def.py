#!/usr/bin/env python3
import argparse
import re
import sys


class SpliceError(Exception):
    pass


def read_def(path):
    with open(path, encoding="latin-1", newline="") as file:
        lines = file.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"{path}: no single NETS section")
    head = lines[: starts[0]]
    tail = lines[ends[0] :]
    nets = {}
    name = None
    for line in lines[starts[0] + 1 : ends[0]]:
        if line.startswith("    - "):
            name = line.split()[1]
            if name in nets:
                raise SpliceError(f"{path}: net {name} is written twice")
            nets[name] = [line]
        elif name is None:
            raise SpliceError(f"{path}: text before the first net: {line.strip()}")
        else:
            nets[name].append(line)
    return head, lines[starts[0]], {name: "".join(entry) for name, entry in nets.items()}, tail


def read_names(path):
    with open(path, encoding="latin-1") as file:
        return file.read().split()


def section_of(lines, index):
    for line in reversed(lines[: index + 1]):
        if re.match(r"[A-Z]+ \d+ ;", line):
            return line.split()[0]
    return "the header"


def compare_lines(start, result, part):
    for index, (old, new) in enumerate(zip(start, result)):
        if old != new:
            raise SpliceError(
                f"{part} differs from the start in {section_of(start, index)}: {old.strip()!r} against {new.strip()!r}"
            )
    if len(start) != len(result):
        raise SpliceError(f"{part} has {len(result)} lines against {len(start)} in the start")


def section_entries(lines, section):
    inside = False
    count = 0
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            return count
        elif inside and line.lstrip().startswith("- "):
            count += 1
    raise SpliceError(f"no {section} section")


def vias(lines):
    inside = False
    found = set()
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.lstrip().startswith("- "):
            found.add(line.strip())
    return found


def split_components(lines, path):
    """Lines outside COMPONENTS, and the component entries by name."""
    starts = [index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END COMPONENTS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"{path}: no single COMPONENTS section")
    components = {}
    for line in lines[starts[0] + 1 : ends[0]]:
        if not line.startswith("    - ") or not line.rstrip().endswith(";"):
            raise SpliceError(f"{path}: component not on one line: {line.strip()}")
        components[line.split()[1]] = line
    return lines[: starts[0]] + lines[ends[0] :], components


def compare_components(start, result, cells):
    for name, entry in start.items():
        if name in cells:
            if name in result:
                raise SpliceError(f"component {name}, which the change list removes, is still there")
            continue
        if name not in result:
            raise SpliceError(f"component {name} is missing, and the change list does not remove it")
        if result[name] != entry:
            raise SpliceError(f"component {name} differs from the start: {entry.strip()!r} against {result[name].strip()!r}")
    for name in result:
        if name not in start and name not in cells:
            raise SpliceError(f"component {name} is new, and the change list does not add it")
    for name in cells:
        if name not in start and name not in result:
            raise SpliceError(f"component {name} of the change list is in neither layout")


def pins(entry):
    return sorted(re.findall(r"\( (\S+ \S+) \)", re.split(r"\s[+;]", entry, maxsplit=1)[0]))


def splice(arguments):
    changed = read_names(arguments.changed)
    removed = read_names(arguments.removed)
    start_head, _, start_nets, start_tail = read_def(arguments.start)
    head, nets_line, nets, tail = read_def(arguments.patched)
    routed_head, _, routed_nets, _ = read_def(arguments.routed)

    new_vias = vias(routed_head) - vias(head)
    if new_vias:
        raise SpliceError(f"the routed layout uses vias that the patched layout lacks: {sorted(new_vias)}")

    for name in changed:
        if name not in nets:
            raise SpliceError(f"changed net {name} is not in the patched layout")
        if name not in routed_nets:
            raise SpliceError(f"changed net {name} is not in the routed layout")
        if pins(routed_nets[name]) != pins(nets[name]):
            raise SpliceError(f"changed net {name} has other pins in the routed layout")
        if len(pins(nets[name])) > 1 and "+ ROUTED" not in routed_nets[name]:
            raise SpliceError(f"changed net {name} is not routed")
        nets[name] = routed_nets[name]
    for name in removed:
        if name in nets:
            raise SpliceError(f"removed net {name} is still in the patched layout")

    cells = read_names(arguments.cells) if arguments.cells else []
    if cells:
        start_outside, start_components = split_components(start_head, arguments.start)
        outside, components = split_components(head, arguments.patched)
        compare_components(start_components, components, set(cells))
        compare_lines(start_outside, outside, "the part ahead of NETS outside COMPONENTS")
    else:
        compare_lines(start_head, head, "the part ahead of NETS")
    compare_lines(start_tail, tail, "the part after NETS")

    exempt = set(changed) | set(removed)
    compared = 0
    for name, entry in start_nets.items():
        if name in exempt:
            continue
        if name not in nets:
            raise SpliceError(f"net {name} is missing, and the change list does not change it")
        if nets[name] != entry:
            raise SpliceError(f"net {name} differs from the start, and the change list does not change it")
        compared += 1
    for name in nets:
        if name not in start_nets and name not in exempt:
            raise SpliceError(f"net {name} is new, and the change list does not create it")
    for name in removed:
        if name not in start_nets:
            raise SpliceError(f"removed net {name} is not in the start")

    with open(arguments.output, "w", encoding="latin-1", newline="") as file:
        file.writelines(head)
        file.write(nets_line)
        file.writelines(nets.values())
        file.writelines(tail)

    components = section_entries(start_head, "COMPONENTS")
    if cells:
        print(f"splice: {components - len(set(cells) & set(start_components))} of {components} components and every"
              f" other line outside NETS as in the start, {len(cells)} cells added or removed by the change list")
    else:
        print(f"splice: {components} components and every line outside NETS as in the start")
    print(f"splice: {compared} of {len(start_nets)} net entries compared, all as in the start")
    print(f"splice: {len(changed)} changed nets spliced, {len(removed)} removed: {' '.join(changed + removed)}")


def main():
    parser = argparse.ArgumentParser(
        description="Put the changed nets' routes into the patched DEF, and check every other part against the start."
    )
    parser.add_argument("start", help="DEF of the layout before the change list")
    parser.add_argument("patched", help="DEF with the change list applied and the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the session that routed the changed nets")
    parser.add_argument("changed", help="names of the changed nets, one a line")
    parser.add_argument("removed", help="names of the nets that the change list left without pins")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--cells", help="names of the cells that the change list added or removed, one a line")
    try:
        splice(parser.parse_args())
    except (SpliceError, OSError) as error:
        print(f"splice: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
