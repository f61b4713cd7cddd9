# Functional cell models from Liberty

import argparse
import gzip
import itertools
import re
import sys


class ModelError(Exception):
    pass


# Read Liberty text
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


# Find the end of the group whose opening brace is at start
BRACES = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ModelError("unbalanced braces in Liberty")


# List the groups of one kind directly inside a body, skipping nested ones
def groups(body, kind):
    found = []
    position = 0
    pattern = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        end = group_end(body, match.end() - 1)
        if match.group(1) == kind:
            found.append((match.group(2), body[match.end():end - 1]))
        position = end


# Read a simple attribute of a body, without entering its groups
def attribute(body, name):
    flat = body
    while True:
        match = re.search(r"\{", flat)
        if not match:
            break
        end = group_end(flat, match.start())
        flat = flat[:match.start()] + ";" + flat[end:]
    match = re.search(r"\b%s\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;" % name, flat)
    if not match:
        return None
    return match.group(1).strip().strip('"').strip()


def names(argument):
    return [name for name in re.split(r"[\s,\"]+", argument) if name]


# Turn a Liberty function into a Verilog expression
def expression(text, known):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ModelError("unparsed function %r" % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = "~" + primary()
        elif token == "(":
            result = parse_or()
            if take() != ")":
                raise ModelError("unbalanced function %r" % text)
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token in known:
            result = token
        else:
            raise ModelError("unknown name %r in function %r" % (token, text))
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def parse_xor():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = parse_or()
    if peek() is not None:
        raise ModelError("trailing text in function %r" % text)
    return result


# Write the sum of all prime implicants of a function given by its true and don't-care input levels
def prime_sum(inputs, true, dont_care):
    allowed = true | dont_care
    cubes = [cube for cube in itertools.product("LH-", repeat=len(inputs))
             if all(levels in allowed for levels in cube_points(cube))
             and any(levels in true for levels in cube_points(cube))]
    primes = [cube for cube in cubes
              if not any(other != cube and all(wide in ("-", narrow) for wide, narrow in zip(other, cube))
                         for other in cubes)]
    if not primes:
        return "1'b0"
    terms = []
    for cube in sorted(primes):
        literals = [pin if level == "H" else "~" + pin for pin, level in zip(inputs, cube) if level != "-"]
        terms.append(" & ".join(literals) if literals else "1'b1")
    return " | ".join("(%s)" % term if " & " in term and len(terms) > 1 else term for term in terms)


def cube_points(cube):
    return itertools.product(*[("L", "H") if level == "-" else (level,) for level in cube])


# Write one cell as a Verilog module
def model(name, body):
    pins = {}
    for argument, pin_body in groups(body, "pin"):
        for pin in names(argument):
            pins[pin] = pin_body
    inputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "input"]
    outputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "output"]
    if not outputs:
        raise ModelError("cell %s has no output pin" % name)
    lines = []
    known = set(inputs)

    # Flip-flops
    for argument, ff_body in groups(body, "ff"):
        state, inverse = names(argument)
        for unsupported in ("clear", "preset"):
            if attribute(ff_body, unsupported) is not None:
                raise ModelError("cell %s: flip-flop with %s" % (name, unsupported))
        clock = attribute(ff_body, "clocked_on")
        next_state = attribute(ff_body, "next_state")
        if clock is None or next_state is None:
            raise ModelError("cell %s: flip-flop without clocked_on or next_state" % name)
        edge = expression(clock, known)
        if re.fullmatch(r"\w+", edge):
            edge = "posedge " + edge
        elif re.fullmatch(r"~\w+", edge):
            edge = "negedge " + edge[1:]
        else:
            raise ModelError("cell %s: clock %r" % (name, clock))
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @(%s) %s <= %s;" % (edge, state, expression(next_state, known)))
        known.update((state, inverse))

    # State tables of the clock gates
    # The latch loads the sum of all prime implicants of its table, so that an unknown enable gives an unknown state
    # in a four-state simulation rather than keeping the old one.
    for argument, table_body in groups(body, "statetable"):
        quoted = re.findall(r'"([^"]*)"', argument)
        table_inputs, table_states = names(quoted[0]), names(quoted[1])
        if len(table_states) != 1:
            raise ModelError("cell %s: state table with %d states" % (name, len(table_states)))
        state = table_states[0]
        rows = []
        for row in attribute(table_body, "table").split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(table_inputs) or fields[1] != ["-"]:
                raise ModelError("cell %s: state table row %r" % (name, row))
            if fields[2] not in (["L"], ["H"], ["N"]) or any(level not in "LH-" for level in fields[0]):
                raise ModelError("cell %s: state table row %r" % (name, row))
            rows.append((fields[0], fields[2][0]))
        outcomes = {}
        for levels in itertools.product("LH", repeat=len(table_inputs)):
            matched = {result for pattern, result in rows
                       if all(entry in ("-", level) for entry, level in zip(pattern, levels))}
            if len(matched) != 1:
                raise ModelError("cell %s: state table gives %d results for %s"
                                 % (name, len(matched), " ".join(levels)))
            outcomes[levels] = matched.pop()
        load = {levels for levels, result in outcomes.items() if result != "N"}
        high = {levels for levels, result in outcomes.items() if result == "H"}
        hold = {levels for levels, result in outcomes.items() if result == "N"}
        load_condition = prime_sum(table_inputs, load, set())
        value = prime_sum(table_inputs, high, hold)
        lines.append("  reg %s;" % state)
        lines.append("  always_latch if (%s) %s <= %s;" % (load_condition, state, value))
        known.add(state)
    for pin, pin_body in pins.items():
        node = attribute(pin_body, "internal_node")
        if attribute(pin_body, "direction") == "internal" and node not in known:
            raise ModelError("cell %s: internal pin %s without a state" % (name, pin))

    # Outputs
    for pin in outputs:
        function = attribute(pins[pin], "function") or attribute(pins[pin], "state_function")
        if function is None:
            raise ModelError("cell %s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function, known)))

    ports = ["input " + pin for pin in inputs] + ["output " + pin for pin in outputs]
    header = "module %s (%s);" % (name, ", ".join(ports))
    return "\n".join([header] + lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a file whose modules model cells already")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Collect the netlist's cells
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    modules = set(re.findall(r"^\s*module\s+(\w+)", netlist, flags=re.M))
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", netlist, flags=re.M)
    used = {cell for cell, empty in instances} - modules - {"module"}
    for path in arguments.skip:
        with open(path) as handle:
            used -= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    print("cell_models: %d cell types in %s" % (len(used), arguments.netlist))

    # Give fillers, decaps and taps an empty module
    # A netlist written with its physical cells lists them without connections, and Liberty has no entry for them.
    connected = {cell for cell, empty in instances if not empty}
    physical = sorted(used - connected)
    used -= set(physical)
    if physical:
        print("cell_models: %d cell types without connections, modelled empty" % len(physical))

    # Find each cell in the libraries
    bodies = {}
    for path in arguments.libraries:
        text = read_liberty(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in used and match.group(1) not in bodies:
                bodies[match.group(1)] = text[match.end():group_end(text, match.end() - 1) - 1]
        print("cell_models: read %s" % path)

    # Write the models, failing on any cell without one
    failures = ["no Liberty cell %s" % cell for cell in sorted(used - set(bodies))]
    models = ["module %s;\nendmodule\n" % cell for cell in physical]
    for cell in sorted(bodies):
        try:
            models.append(model(cell, bodies[cell]))
        except ModelError as error:
            failures.append(str(error))
    if failures:
        for failure in failures:
            print("cell_models: FAIL %s" % failure)
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write("// Functional cell models, generated by scripts/cell_models.py from Liberty\n\n")
        handle.write("\n".join(models))
    print("cell_models: wrote %d models to %s" % (len(models), arguments.output))


if __name__ == "__main__":
    main()
