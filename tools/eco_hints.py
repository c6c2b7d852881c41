#!/usr/bin/env python3
"""Hints for eqcheck on the row-clamping revision's netlist against the patched RTL.

The revision's layout netlist is the base layout's with the change added cell by cell, so it keeps the base
synthesis's structure everywhere but in the change. gatesyn's inner stages (--stages) guide eqcheck from the RTL to a
netlist of the same synthesis; the base's stages lack the change, and the patched RTL's own synthesis builds the
arithmetic of the unchanged datapath differently. This script writes the middle netlists that hints.lec names as the
base synthesis's, with the cones of the register and macro inputs that the two syntheses build differently taken from
the revision's synthesis, except in the units named to keep, whose RTL the change leaves alone. The ladder is the
revision's, with the base's instance names for the registers that the base has. eqcheck believes nothing in the hints:
a wrong splice can only leave the proof open.

Usage: eco_hints.py BASE_STAGES REVISION_STAGES OUT_DIR KEEP_UNITS
  KEEP_UNITS: comma-separated first name parts of registers and macros (such as u_cost) whose cones stay as the base
  built them, the units whose RTL the change leaves alone.
"""
import hashlib
import os
import re
import sys
from collections import Counter

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdo][0-9a-fA-FxzXZ_]+)|(\d+)|(/\*.*?\*/)|(.))", re.S)

OUTPUTS = {"$dff": ("Q",), "$dffe": ("Q",), "$fa": ("X", "Y"), "$alu": ("X", "Y", "CO"),
           "ICGx1_ASAP7_75t_R": ("GCLK",), "fakeram7_128x64": ("rd_out",), "fakeram_256x128": ("rd_out",),
           "fakeram_256x64": ("rd_out",), "fakeram7_64x21": ("rd_out",)}
LEAF_TYPES = {"$dff", "$dffe", "ICGx1_ASAP7_75t_R", "fakeram7_128x64", "fakeram_256x128", "fakeram_256x64",
              "fakeram7_64x21"}


def tokenize(text):
    out = []
    pos = 0
    n = len(text)
    while pos < n:
        m = TOKEN.match(text, pos)
        if not m:
            break
        pos = m.end()
        esc, ident, sized, num, comment, punct = m.groups()
        if comment is not None:
            continue
        if esc is not None:
            out.append(("id", esc[1:]))
        elif ident is not None:
            out.append(("id", ident))
        elif sized is not None:
            out.append(("const", sized))
        elif num is not None:
            out.append(("num", int(num)))
        elif punct is not None and punct.strip():
            out.append(("p", punct))
    return out


def const_bits(text):
    width, rest = text.split("'")
    width = int(width)
    base = rest[0]
    digits = rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [("const", (value >> i) & 1) for i in range(width - 1, -1, -1)]  # MSB first


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}      # wire -> (msb, lsb) or None
        self.kinds = {}       # wire -> input/output/wire
        self.header = None
        self.driver = {}      # bit -> ('expr', ast) | ('alias', bit) | ('cell', inst, port, i)
        self.cells = {}       # inst -> (type, params_tokens, {port: [bits MSB first]})
        self.order = []
        self.parse(open(path).read())

    # bits are (name, index) with index None for a scalar wire, or ('const', v)
    def wire_bits(self, name):
        r = self.ranges.get(name)
        if r is None:
            return [(name, None)]
        msb, lsb = r
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]

    def parse(self, text):
        start = text.index("module ")
        end = text.index(";", start) + 1
        self.header = text[start:end]
        body = text[end:text.rindex("endmodule")]
        toks = tokenize(body)
        self.toks = toks
        i = 0
        n = len(toks)
        while i < n:
            kind, val = toks[i]
            if kind == "id" and val in ("wire", "input", "output"):
                i = self.parse_decl(i)
            elif kind == "id" and val == "assign":
                i = self.parse_assign(i)
            elif kind == "id":
                i = self.parse_cell(i)
            else:
                raise SyntaxError(f"{self.path}: unexpected {toks[i]} at token {i}")
        del self.toks

    def parse_decl(self, i):
        toks = self.toks
        kind = toks[i][1]
        i += 1
        rng = None
        if toks[i] == ("p", "["):
            msb = toks[i + 1][1]
            lsb = toks[i + 3][1]
            rng = (msb, lsb)
            i += 5
        name = toks[i][1]
        i += 1
        assert toks[i] == ("p", ";"), toks[i]
        if name not in self.kinds or kind != "wire":
            self.kinds[name] = kind
        self.ranges[name] = rng
        return i + 1

    def parse_ref(self, i):
        """A bit list (MSB first) from an identifier, select, constant or concatenation."""
        toks = self.toks
        kind, val = toks[i]
        if kind == "const":
            return const_bits(val), i + 1
        if toks[i] == ("p", "{") and toks[i + 1][0] == "num" and toks[i + 2] == ("p", "{"):
            count = toks[i + 1][1]
            inner, i = self.parse_ref(i + 2)
            assert toks[i] == ("p", "}"), toks[i]
            return inner * count, i + 1
        if toks[i] == ("p", "{"):
            bits = []
            i += 1
            while True:
                b, i = self.parse_ref(i)
                bits.extend(b)
                if toks[i] == ("p", ","):
                    i += 1
                    continue
                assert toks[i] == ("p", "}"), toks[i]
                return bits, i + 1
        assert kind == "id", toks[i]
        name = val
        i += 1
        if i < len(toks) and toks[i] == ("p", "["):
            a = toks[i + 1][1]
            if toks[i + 2] == ("p", ":"):
                b = toks[i + 3][1]
                step = -1 if a >= b else 1
                return [(name, k) for k in range(a, b + step, step)], i + 5
            return [(name, a)], i + 3
        return self.wire_bits(name), i

    def parse_expr(self, i):
        # | lowest, then ^, then &, then unary ~
        return self.parse_binary(i, ["|", "^", "&"])

    def parse_binary(self, i, ops):
        if not ops:
            return self.parse_unary(i)
        left, i = self.parse_binary(i, ops[1:])
        while self.toks[i] == ("p", ops[0]):
            right, i = self.parse_binary(i + 1, ops[1:])
            left = (ops[0], left, right)
        return left, i

    def parse_unary(self, i):
        toks = self.toks
        if toks[i] == ("p", "~"):
            sub, i = self.parse_unary(i + 1)
            return ("~", sub), i
        if toks[i] == ("p", "("):
            sub, i = self.parse_expr(i + 1)
            assert toks[i] == ("p", ")")
            return sub, i + 1
        bits, i = self.parse_ref(i)
        if len(bits) != 1:
            raise SyntaxError(f"multi-bit operand in expression: {bits[:3]}")
        return ("bit", bits[0]), i

    def parse_assign(self, i):
        toks = self.toks
        lhs, i = self.parse_ref(i + 1)
        assert toks[i] == ("p", "="), toks[i]
        # Expression or plain bit list?
        j = i + 1
        depth = 0
        has_op = False
        while toks[j] != ("p", ";"):
            if toks[j] in (("p", "~"), ("p", "&"), ("p", "|"), ("p", "^")):
                has_op = True
            j += 1
        if has_op:
            ast, k = self.parse_expr(i + 1)
            assert k == j, (k, j)
            assert len(lhs) == 1, lhs
            self.set_driver(lhs[0], ("expr", ast))
        else:
            rhs, k = self.parse_ref(i + 1)
            assert k == j
            assert len(rhs) == len(lhs), (lhs[:2], len(lhs), len(rhs))
            for a, b in zip(lhs, rhs):
                self.set_driver(a, ("alias", b))
        return j + 1

    def set_driver(self, bit, drv):
        if bit in self.driver:
            raise ValueError(f"{self.path}: two drivers on {bit}")
        self.driver[bit] = drv

    def parse_cell(self, i):
        toks = self.toks
        ctype = toks[i][1]
        i += 1
        params = []
        if toks[i] == ("p", "#"):
            assert toks[i + 1] == ("p", "(")
            depth = 0
            j = i + 1
            while True:
                if toks[j] == ("p", "("):
                    depth += 1
                elif toks[j] == ("p", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                j += 1
            params = toks[i + 2:j]
            i = j + 1
        inst = toks[i][1]
        i += 1
        assert toks[i] == ("p", "("), toks[i]
        i += 1
        pins = {}
        while toks[i] != ("p", ")"):
            assert toks[i] == ("p", "."), toks[i]
            port = toks[i + 1][1]
            assert toks[i + 2] == ("p", "(")
            if toks[i + 3] == ("p", ")"):
                bits = []
                i += 4
            else:
                bits, i = self.parse_ref(i + 3)
                assert toks[i] == ("p", ")"), toks[i]
                i += 1
            pins[port] = bits
            if toks[i] == ("p", ","):
                i += 1
        assert toks[i + 1] == ("p", ";")
        if ctype not in OUTPUTS:
            raise ValueError(f"{self.path}: unknown cell type {ctype}")
        self.cells[inst] = (ctype, params, pins)
        self.order.append(inst)
        for port in OUTPUTS[ctype]:
            bits = pins.get(port, [])
            n = len(bits)
            for k, b in enumerate(bits):
                self.set_driver(b, ("cell", inst, port, n - 1 - k))
        return i + 2


def params_text(params):
    out = []
    for kind, val in params:
        if kind == "id":
            out.append(val)
        elif kind == "num":
            out.append(str(val))
        else:
            out.append(val)
    return "".join(out)


def hval(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).digest()


class Hasher:
    def __init__(self, nl):
        self.nl = nl
        self.memo = {}

    def leaf_key(self, bit):
        nl = self.nl
        if bit[0] == "const":
            return ("const", bit[1])
        drv = nl.driver.get(bit)
        if drv is None:
            if nl.kinds.get(bit[0]) == "input":
                return ("in", bit)
            return ("undriven", bit)
        if drv[0] == "cell":
            ctype = nl.cells[drv[1]][0]
            if ctype in ("$dff", "$dffe"):
                return ("reg", bit)
            if ctype in LEAF_TYPES:
                return ("leaf", drv[1], drv[2], drv[3])
        return None

    def deps(self, bit):
        """Bits whose hashes this bit's hash needs."""
        drv = self.nl.driver[bit]
        if drv[0] == "alias":
            return [drv[1]]
        if drv[0] == "expr":
            out = []
            stack = [drv[1]]
            while stack:
                node = stack.pop()
                if node[0] == "bit":
                    out.append(node[1])
                else:
                    stack.extend(node[1:])
            return out
        ctype, params, pins = self.nl.cells[drv[1]]
        out = []
        for port in sorted(pins):
            if port not in OUTPUTS[ctype]:
                out.extend(pins[port])
        return out

    def ast_hash(self, node):
        if node[0] == "bit":
            return self.memo[node[1]]
        if node[0] == "~":
            return hval("~", self.ast_hash(node[1]))
        a = self.ast_hash(node[1])
        b = self.ast_hash(node[2])
        return hval(node[0], *sorted((a, b)))

    def compute(self, bit):
        lk = self.leaf_key(bit)
        if lk is not None:
            return hval(*lk)
        drv = self.nl.driver[bit]
        if drv[0] == "alias":
            return self.memo[drv[1]]
        if drv[0] == "expr":
            return self.ast_hash(drv[1])
        ctype, params, pins = self.nl.cells[drv[1]]
        parts = [ctype, params_text(params), drv[2], drv[3]]
        for port in sorted(pins):
            if port not in OUTPUTS[ctype]:
                parts.append((port, tuple(self.memo[b] for b in pins[port])))
        return hval(*parts)

    def hash(self, bit):
        memo = self.memo
        if bit in memo:
            return memo[bit]
        stack = [bit]
        while stack:
            b = stack[-1]
            if b in memo:
                stack.pop()
                continue
            if self.leaf_key(b) is None:
                missing = [d for d in self.deps(b) if d not in memo]
                if missing:
                    stack.extend(missing)
                    continue
            memo[b] = self.compute(b)
            stack.pop()
        return memo[bit]


def sinks(nl):
    """Compare points: register and box inputs and output ports, each with its bit list."""
    out = {}
    for inst in nl.order:
        ctype, params, pins = nl.cells[inst]
        if ctype in ("$dff", "$dffe"):
            q = pins["Q"]
            assert len(q) == 1, (inst, q)
            for port in pins:
                if port != "Q":
                    out[("reg", q[0], port)] = pins[port]
        elif ctype in LEAF_TYPES:
            for port in pins:
                if port not in OUTPUTS[ctype]:
                    out[("box", inst, port)] = pins[port]
    for name, kind in nl.kinds.items():
        if kind == "output":
            out[("out", name)] = nl.wire_bits(name)
    return out


def render_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def render_bit(bit):
    if bit[0] == "const":
        return "1'h%d" % bit[1]
    name, idx = bit
    if idx is None:
        return render_name(name)
    return render_name(name) + "[%d]" % idx


def splice(base_path, eco_path, out_path, keep_units):
    """Writes the base stage with the cones of the changed registers taken from the revision's stage."""
    base = Netlist(base_path)
    eco = Netlist(eco_path)
    hb, he = Hasher(base), Hasher(eco)
    sb, se = sinks(base), sinks(eco)

    def unit(key):
        return (key[1][0] if key[0] == "reg" else key[1]).split(".")[0] if key[0] in ("reg", "box") else None

    take = set()
    for key, bits in se.items():
        if key not in sb:
            if key[0] != "reg":
                raise SystemExit(f"eco_hints: {key} is new and is no register input")
            take.add(key)
            continue
        if tuple(he.hash(b) for b in bits) != tuple(hb.hash(b) for b in sb[key]):
            if unit(key) in keep_units:
                continue
            if key[0] == "out":
                raise SystemExit(f"eco_hints: {key} differs and is no register or macro input")
            take.add(key)
    registers = sorted({key[1] for key in take if key[0] == "reg"}, key=str)
    boxes = {}
    for key in take:
        if key[0] == "box":
            boxes.setdefault(key[1], set()).add(key[2])
    print(f"eco_hints: {len(take)} inputs of {len(registers)} registers and {len(boxes)} macros from the revision;",
          Counter(unit(k) for k in take), file=sys.stdout)

    # The revision's register cells by their Q bit
    eco_reg = {}
    for inst in eco.order:
        ctype, params, pins = eco.cells[inst]
        if ctype in ("$dff", "$dffe"):
            eco_reg[pins["Q"][0]] = inst
    base_reg = {}
    for inst in base.order:
        ctype, params, pins = base.cells[inst]
        if ctype in ("$dff", "$dffe"):
            base_reg[pins["Q"][0]] = inst

    # Map a bit of the revision's netlist into the spliced one
    renamed = {}

    def map_bit(bit):
        if bit[0] == "const":
            return bit
        drv = eco.driver.get(bit)
        if drv is None:
            if eco.kinds.get(bit[0]) == "input":
                return bit
            raise SystemExit(f"eco_hints: undriven bit {bit} in the revision's cone")
        if drv[0] == "cell":
            inst, port, idx = drv[1], drv[2], drv[3]
            ctype = eco.cells[inst][0]
            if ctype in ("$dff", "$dffe"):
                if bit[0].startswith("_") and bit[0].endswith("_"):
                    raise SystemExit(f"eco_hints: register output on an anonymous net {bit}")
                return bit
            if ctype in LEAF_TYPES:
                if inst not in base.cells:
                    raise SystemExit(f"eco_hints: no {inst} in the base")
                bits = base.cells[inst][2][port]
                return bits[len(bits) - 1 - idx]
        new = ("e$" + (bit[0] if bit[1] is None else "%s[%d]" % bit), None)
        renamed[bit] = new
        return new

    # Cone statements of the revision
    statements = []
    seen_bits = set()
    seen_cells = set()
    stack = []
    for q in registers:
        for port, bits in eco.cells[eco_reg[q]][2].items():
            if port != "Q":
                stack.extend(bits)
    for inst, ports in boxes.items():
        for port in ports:
            stack.extend(eco.cells[inst][2][port])
    while stack:
        bit = stack.pop()
        if bit in seen_bits or bit[0] == "const":
            continue
        seen_bits.add(bit)
        drv = eco.driver.get(bit)
        if drv is None:
            continue
        if drv[0] == "cell":
            inst = drv[1]
            ctype = eco.cells[inst][0]
            if ctype in LEAF_TYPES:
                continue
            if inst in seen_cells:
                continue
            seen_cells.add(inst)
            statements.append(("cell", inst))
            for port, bits in eco.cells[inst][2].items():
                if port not in OUTPUTS[ctype]:
                    stack.extend(bits)
        elif drv[0] == "alias":
            statements.append(("alias", bit))
            stack.append(drv[1])
        else:
            statements.append(("expr", bit))
            todo = [drv[1]]
            while todo:
                node = todo.pop()
                if node[0] == "bit":
                    stack.append(node[1])
                else:
                    todo.extend(node[1:])

    def render_ast(node):
        if node[0] == "bit":
            return render_bit(map_bit(node[1]))
        if node[0] == "~":
            return "~(" + render_ast(node[1]) + ")"
        return "(" + render_ast(node[1]) + " " + node[0] + " " + render_ast(node[2]) + ")"

    def render_bits(bits):
        if len(bits) == 1:
            return render_bit(map_bit(bits[0]))
        return "{ " + ", ".join(render_bit(map_bit(b)) for b in bits) + " }"

    lines = []
    for kind, what in statements:
        if kind == "cell":
            ctype, params, pins = eco.cells[what]
            conns = ",".join(".%s(%s)" % (p, render_bits(bits) if bits else "") for p, bits in pins.items())
            ptext = " #(%s)" % params_text(params) if params else ""
            lines.append("  %s%s %s (%s);" % (render_name(ctype), ptext, render_name("e$" + what), conns))
        elif kind == "alias":
            src = eco.driver[what][1]
            lines.append("  assign %s = %s;" % (render_bit(map_bit(what)), render_bit(map_bit(src))))
        else:
            lines.append("  assign %s = %s;" % (render_bit(map_bit(what)), render_ast(eco.driver[what][1])))

    # Register cells: the changed ones as the revision has them, with the base's instance names
    replaced = {}
    new_regs = []
    for q in registers:
        inst = eco_reg[q]
        ctype, params, pins = eco.cells[inst]
        conns = ",".join(".%s(%s)" % (p, render_bits(bits)) for p, bits in pins.items())
        name = base_reg.get(q, "e$" + inst)
        text = "  %s #(%s) %s (%s);" % (render_name(ctype).rstrip(), params_text(params), render_name(name), conns)
        if q in base_reg:
            replaced[base_reg[q]] = text
        else:
            new_regs.append(text)

    # Macros and clock gates with the revision's cones on the pins that differ
    for inst, ports in boxes.items():
        ctype, params, pins = base.cells[inst]
        eco_pins = eco.cells[inst][2]
        conns = []
        for port, bits in pins.items():
            if port in ports:
                wiring = render_bits(eco_pins[port])
            elif len(bits) == 1:
                wiring = render_bit(bits[0])
            else:
                wiring = "{ " + ", ".join(render_bit(b) for b in bits) + " }" if bits else ""
            conns.append(".%s(%s)" % (port, wiring))
        ptext = " #(%s)" % params_text(params) if params else ""
        replaced[inst] = "  %s%s %s (%s);" % (render_name(ctype).rstrip(), ptext, render_name(inst), ",".join(conns))

    # Declarations: renamed bits and the new registers' wires
    decls = ["  wire %s;" % render_name(new[0]) for new in sorted(set(renamed.values()))]
    new_wires = sorted({q[0] for q in registers if q not in base_reg})
    for wire in new_wires:
        if wire in base.ranges:
            raise SystemExit(f"eco_hints: the base has a wire {wire}")
        rng = eco.ranges[wire]
        decls.append("  wire %s%s;" % ("[%d:%d] " % rng if rng else "", render_name(wire)))

    text = open(base_path).read()
    out = []
    done = set()
    cell_line = re.compile(r"^  (?:\\\$dffe? +#\(.*?\)|%s) +(\S+) +\(" % "|".join(
        sorted(LEAF_TYPES - {"$dff", "$dffe"})))
    body_start = text.index(";", text.index("module ")) + 1
    head, body = text[:body_start], text[body_start:]
    out.append(head)
    out.append("\n" + "\n".join(decls) + "\n")
    for line in body.split("\n"):
        m = cell_line.match(line)
        if m:
            name = m.group(1)
            name = name[1:] if name.startswith("\\") else name
            if name in replaced:
                out.append(replaced[name] + "\n")
                done.add(name)
                continue
        if line.startswith("endmodule"):
            out.append("\n".join(lines) + "\n" + "\n".join(new_regs) + "\n")
        out.append(line + "\n")
    missing = set(replaced) - done
    if missing:
        raise SystemExit(f"eco_hints: register or macro lines not found: {sorted(missing)[:5]}")
    with open(out_path, "w") as f:
        f.write("".join(out).rstrip("\n") + "\n")
    print(f"eco_hints: {len(lines)} statements, {len(replaced) - len(boxes)} registers and {len(boxes)} macros "
          f"rewired, {len(new_regs)} registers added, "
          f"{len(renamed)} nets renamed", file=sys.stdout)




def read_middles(folder):
    middles = []
    with open(os.path.join(folder, "hints.lec")) as f:
        for line in f:
            words = line.split()
            if words and words[0] == "middle":
                middles.append((words[1], words[2]))
    if not middles:
        raise SystemExit(f"eco_hints: no middle netlist in {folder}/hints.lec")
    return middles


def merge_ladder(base_path, revision_path, out_path):
    def fate(line):
        words = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(words) < 3 or words[0] in ("stage", "array"):
            return None
        return words[0]

    base = {}
    with open(base_path) as f:
        for line in f:
            name = fate(line)
            if name is not None:
                base[name] = line
    taken = added = 0
    with open(revision_path) as f, open(out_path, "w") as out:
        for line in f:
            name = fate(line)
            if name is not None and name in base:
                taken += line != base[name]
                line = base[name]
            elif name is not None:
                added += 1
            out.write(line)
    print(f"eco_hints: ladder: {added} registers of the revision only, {taken} fates named as in the base")


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_dir, revision_dir, out_dir, keep = sys.argv[1:]
    keep_units = {unit for unit in keep.split(",") if unit}
    if not keep_units:
        raise SystemExit("eco_hints: no unit to keep")
    middles = read_middles(revision_dir)
    if middles != read_middles(base_dir):
        raise SystemExit("eco_hints: the two syntheses name different middle netlists")
    os.makedirs(out_dir, exist_ok=True)
    for name, file in middles:
        print(f"eco_hints: middle {name}")
        splice(os.path.join(base_dir, file), os.path.join(revision_dir, file), os.path.join(out_dir, file),
               keep_units)
    merge_ladder(os.path.join(base_dir, "ladder.txt"), os.path.join(revision_dir, "ladder.txt"),
                 os.path.join(out_dir, "ladder.txt"))
    with open(os.path.join(revision_dir, "hints.lec")) as f, open(os.path.join(out_dir, "hints.lec"), "w") as out:
        out.write(f.read())


if __name__ == "__main__":
    main()
