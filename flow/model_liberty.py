#!/usr/bin/env python3
import argparse
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, args, items):
        self.name = name
        self.args = args
        self.items = items

    def groups(self, name):
        return [item for item in self.items if isinstance(item, Group) and item.name == name]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value.strip('"')
        return None


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, args):
        self.name = name
        self.args = args


class Comment:
    def __init__(self, text):
        self.text = text


def parse(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    tokens = []
    position = 0
    for comment in re.finditer(r"/\*(.*?)\*/", text, re.S):
        tokens += TOKEN.findall(text[position:comment.start()])
        tokens.append(("comment", comment.group(1).strip()))
        position = comment.end()
    tokens += TOKEN.findall(text[position:])
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: ends inside a group")
        index += 1
        return tokens[index - 1]

    def statements():
        items = []
        while index < len(tokens) and tokens[index] != "}":
            token = take()
            if isinstance(token, tuple):
                items.append(Comment(token[1]))
                continue
            separator = take()
            if separator == ":":
                value = take()
                if take() != ";":
                    raise LibertyError(f"{path}: no ';' after {token}")
                items.append(Attribute(token, value))
            elif separator == "(":
                args = []
                while (argument := take()) != ")":
                    if argument != ",":
                        args.append(argument)
                if index < len(tokens) and tokens[index] == "{":
                    take()
                    items.append(Group(token, args, statements()))
                    if take() != "}":
                        raise LibertyError(f"{path}: group {token} not closed")
                else:
                    if index < len(tokens) and tokens[index] == ";":
                        take()
                    items.append(Complex(token, args))
            else:
                raise LibertyError(f"{path}: unexpected '{separator}' after {token}")
        return items

    items = statements()
    libraries = [item for item in items if isinstance(item, Group) and item.name == "library"]
    if index != len(tokens) or len(libraries) != 1:
        raise LibertyError(f"{path}: not one library group")
    comments = [item.text for item in items if isinstance(item, Comment)]
    return libraries[0], comments


def write(library, comments, path):
    lines = [f"/* {text} */" for text in comments]

    def emit(group, depth):
        indent = "  " * depth
        lines.append(f"{indent}{group.name} ({','.join(group.args)}) {{")
        for item in group.items:
            inner = "  " * (depth + 1)
            if isinstance(item, Group):
                emit(item, depth + 1)
            elif isinstance(item, Attribute):
                lines.append(f"{inner}{item.name} : {item.value};")
            elif isinstance(item, Comment):
                lines.append(f"{inner}/* {item.text} */")
            elif item.name == "values" and len(item.args) > 1:
                rows = ",\\\n ".join(item.args)
                lines.append(f" {item.name}({rows});")
            elif item.name == "values":
                lines.append(f" {item.name}({item.args[0]});")
            else:
                lines.append(f"{inner}{item.name} ({','.join(item.args)});")
        lines.append(f"{indent}}}")

    emit(library, 0)
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def pins(cell):
    for item in cell.items:
        if isinstance(item, Group) and item.name == "pin":
            yield item.args[0].strip('"'), item
        elif isinstance(item, Group) and item.name == "bus":
            yield from pins(item)


def the_cell(library, path):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: not one cell")
    return cells[0]


def sdc_derates(path):
    derates = {}
    generated = {}
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_timing_derate"]:
            options = set(words[1:])
            numbers = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
            kinds = options & {"-cell_delay", "-net_delay"}
            sides = options & {"-early", "-late"}
            if len(numbers) != 1 or len(sides) != 1 or len(kinds) != 1 or len(options) != 3:
                raise LibertyError(f"{path}: derate this script can't fold into a model: {line.strip()}")
            derates[(sides.pop()[1:], kinds.pop()[1:])] = float(numbers[0])
        elif words[:1] == ["create_generated_clock"] and "-divide_by" in words:
            name = words[words.index("-name") + 1]
            generated[name] = int(words[words.index("-divide_by") + 1])
    factors = {}
    for side in ("early", "late"):
        cell, net = derates.get((side, "cell_delay"), 1.0), derates.get((side, "net_delay"), 1.0)
        if cell != net:
            raise LibertyError(f"{path}: {side} derates differ between cells ({cell}) and nets ({net})")
        factors[side] = cell
    return factors, generated


def scale_tables(timing, names, factor):
    for table in timing.groups(names[0]) + timing.groups(names[1]):
        for item in table.items:
            if isinstance(item, Complex) and item.name == "values":
                item.args = ['"' + ",".join(f"{float(value) * factor:.5f}" for value in row.strip('"').split(",")) + '"'
                             for row in item.args]


def numbers(item):
    return [float(value) for row in item.args for value in row.strip('"').split(",")]


def table_points(timing, name, templates):
    points = {}
    for table in timing.groups(name):
        indices = {}
        for source in (templates.get(table.args[0]), table):
            for item in source.items if source else []:
                if isinstance(item, Complex) and item.name in ("index_1", "index_2"):
                    indices[item.name] = numbers(item)
        values = next(numbers(item) for item in table.items if isinstance(item, Complex) and item.name == "values")
        first, second = indices.get("index_1", [0.0]), indices.get("index_2", [0.0])
        if len(values) != len(first) * len(second):
            raise LibertyError(f"{name} table does not fit its template {table.args[0]}")
        for row, x in enumerate(first):
            for column, y in enumerate(second):
                points[(round(x, 6), round(y, 6))] = values[row * len(second) + column]
    return points


def derate(library, cell, factors, path):
    templates = {template.args[0]: template for template in library.groups("lu_table_template")}
    counts = {"early": 0, "late": 0}
    for pin, group in pins(cell):
        arcs = {}
        for timing in group.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind in TREE_TYPES:
                scale_tables(timing, ("cell_rise", "cell_fall"), factors[TREE_TYPES[kind]])
                counts[TREE_TYPES[kind]] += 1
            elif kind in DELAY_TYPES:
                # the writer gives each delay arc twice, the early group marked by an sdf_cond
                side = "early" if timing.attribute("sdf_cond") is not None else "late"
                key = (timing.attribute("related_pin"), kind)
                if side in arcs.setdefault(key, {}):
                    raise LibertyError(f"{path}: {pin} has two {side} arcs from {key[0]}")
                arcs[key][side] = timing
        for key, sides in arcs.items():
            if set(sides) != {"early", "late"}:
                raise LibertyError(f"{path}: {pin} arc from {key[0]} has no {({'early', 'late'} - set(sides)).pop()} "
                                   f"group")
            for table in ("cell_rise", "cell_fall"):
                early = table_points(sides["early"], table, templates)
                late = table_points(sides["late"], table, templates)
                common = set(early) & set(late)
                if not common or any(early[point] > late[point] + 1e-5 for point in common):
                    raise LibertyError(f"{path}: {pin} {table} from {key[0]}: early group above the late one")
            for side, timing in sides.items():
                scale_tables(timing, ("cell_rise", "cell_fall"), factors[side])
                counts[side] += 1
    return counts


def graft(library, cell, forwarded_library, forwarded_cell, pin_name, path):
    target = dict(pins(cell)).get(pin_name)
    source = dict(pins(forwarded_cell)).get(pin_name)
    if target is None or source is None:
        raise LibertyError(f"{path}: no pin {pin_name}")
    arcs = source.groups("timing")
    if not arcs:
        raise LibertyError(f"{path}: the forwarded model has no arc to {pin_name}")
    if target.groups("timing"):
        raise LibertyError(f"{path}: the model has arcs to {pin_name} of its own")
    templates = {template.args[0]: template for template in library.groups("lu_table_template")}
    shapes = {}
    for name, template in templates.items():
        shapes[signature(template)] = name
    forwarded_templates = {template.args[0]: template for template in forwarded_library.groups("lu_table_template")}
    renamed = {}
    for timing in arcs:
        for table in timing.items:
            if not isinstance(table, Group) or table.args[0] == "scalar":
                continue
            name = table.args[0]
            if name not in renamed:
                shape = signature(forwarded_templates[name])
                if shape not in shapes:
                    new_name = f"template_{len(templates) + 1}"
                    while new_name in templates:
                        new_name += "_forwarded"
                    copy = Group("lu_table_template", [new_name], forwarded_templates[name].items)
                    last = max(i for i, item in enumerate(library.items) if isinstance(item, Group)
                               and item.name == "lu_table_template")
                    library.items.insert(last + 1, copy)
                    templates[new_name] = copy
                    shapes[shape] = new_name
                renamed[name] = shapes[shape]
            table.args = [renamed[name]]
    target.items += arcs


def signature(template):
    return tuple((item.name, tuple(item.args) if isinstance(item, Complex) else item.value)
                 for item in template.items if not isinstance(item, Comment))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("writer")
    parser.add_argument("forwarded")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--forwarded-clock", default="tx_clk")
    parser.add_argument("--master-pin", default="core_clk")
    options = parser.parse_args()
    try:
        library, comments = parse(options.writer)
        forwarded_library, _ = parse(options.forwarded)
        cell = the_cell(library, options.writer)
        factors, generated = sdc_derates(options.sdc)
        if options.forwarded_clock not in generated:
            raise LibertyError(f"{options.sdc}: no generated clock {options.forwarded_clock}")

        graft(library, cell, forwarded_library, the_cell(forwarded_library, options.forwarded), options.forwarded_clock,
              options.forwarded)
        counts = derate(library, cell, factors, options.writer)

        # the forwarded clock for readers that take a generated clock from the library
        clock = Group("generated_clock", [options.forwarded_clock], [
            Attribute("clock_pin", f'"{options.forwarded_clock}"'),
            Attribute("master_pin", f'"{options.master_pin}"'),
            Attribute("divided_by", str(generated[options.forwarded_clock]))])
        first_pin = next(i for i, item in enumerate(cell.items)
                         if isinstance(item, Group) and item.name in ("pin", "bus"))
        cell.items.insert(first_pin, clock)

        note = (f"On-chip variation is in every arc: delays and clock tree paths late x{factors['late']} and early "
                f"x{factors['early']}, checks as timed with the same derates, so no derate applies to this cell. "
                f"{options.forwarded_clock} is generated at its pin from {options.master_pin} divided by "
                f"{generated[options.forwarded_clock]}, with its latency in the arc from {options.master_pin}. Paths "
                f"between two branches of one clock keep the derates on their common part, which flat timing takes "
                f"back. Reset setup arcs relate the release to the clock at the pin, internal latency included.")
        library.items = [item for item in library.items if not (isinstance(item, Attribute) and item.name == "comment")]
        library.items.insert(0, Attribute("comment", f'"{note}"'))
        write(library, comments, options.output)
    except (OSError, LibertyError, KeyError, ValueError, StopIteration) as error:
        print(f"model_liberty: {error}")
        return 1
    print(f"{options.output}: {counts['late']} late and {counts['early']} early arcs derated, "
          f"{options.forwarded_clock} arc from {options.master_pin} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
