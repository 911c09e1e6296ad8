# ============================================================================
# logic.py
# And-inverter graph, simulation and proofs of equality
# ============================================================================

import heapq
import random
import re
from collections import deque

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Expression tree of a Liberty function: ('pin', name), ('const', v),
    ('not', e), ('and', [e..]), ('or', [e..]) or ('xor', [e..])."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("pin", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("sym", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in (("sym", "|"), ("sym", "+")):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == ("sym", "^"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [unary()]
        while True:
            kind, value = peek()
            if (kind, value) in (("sym", "&"), ("sym", "*")):
                take()
                terms.append(unary())
            elif kind in ("pin", "const") or (kind, value) in (("sym", "("), ("sym", "!")):
                terms.append(unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        kind, value = take()
        if (kind, value) == ("sym", "!"):
            node = ("not", unary())
        elif (kind, value) == ("sym", "("):
            node = disjunction()
            if take() != ("sym", ")"):
                raise ValueError(f"logic: unbalanced function '{text}'")
        elif kind in ("pin", "const"):
            node = (kind, value)
        else:
            raise ValueError(f"logic: cannot read function '{text}'")
        while peek() == ("sym", "'"):
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"logic: cannot read function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return function_pins(tree[1])
    return set().union(*(function_pins(term) for term in tree[1]))


def verilog_expression(tree, name_of):
    kind = tree[0]
    if kind == "pin":
        return name_of(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        inner = verilog_expression(tree[1], name_of)
        return inner[1:] if inner.startswith("~") else f"~{inner}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(term, name_of) for term in tree[1]) + ")"


# ----------------------------------------------------------------------------
# Graph
# ----------------------------------------------------------------------------
# A literal is twice a node index, plus one when complemented. Node 0 is the
# constant, so literal 0 is false and 1 is true.
FALSE = 0
TRUE = 1
LEAF = -1


class Graph:
    def __init__(self, width=4096, seed=1):
        self.left = [LEAF]
        self.right = [LEAF]
        self.leaf_name = {0: "0"}
        self.leaves = {}
        self.table = {}
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = [0]

    def leaf(self, name):
        node = self.leaves.get(name)
        if node is None:
            node = len(self.left)
            self.left.append(LEAF)
            self.right.append(LEAF)
            self.leaf_name[node] = name
            self.leaves[name] = node
        return 2 * node

    def is_leaf(self, node):
        return self.left[node] == LEAF and node != 0

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == FALSE or a == (b ^ 1):
            return FALSE
        if a == TRUE or a == b:
            return b
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[key] = node
        return 2 * node

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, high, low):
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def evaluate(self, tree, pins):
        """Literal of a function tree, with pins mapped to literals."""
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return TRUE if tree[1] else FALSE
        if kind == "not":
            return self.evaluate(tree[1], pins) ^ 1
        terms = sorted(self.evaluate(term, pins) for term in tree[1])
        result = terms[0]
        for term in terms[1:]:
            if kind == "and":
                result = self.conj(result, term)
            elif kind == "or":
                result = self.disj(result, term)
            else:
                result = self.xor(result, term)
        return result

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------
    def cone(self, literals):
        """Nodes under the literals, in increasing order (fan-ins first)."""
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if self.left[node] != LEAF:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sorted(seen)

    def support(self, literals):
        return [node for node in self.cone(literals) if self.is_leaf(node)]

    # ------------------------------------------------------------------------
    # Random simulation
    # ------------------------------------------------------------------------
    def signature(self, literal):
        """Values of the literal under the graph's random patterns."""
        node = literal >> 1
        values = self.values
        if node >= len(values):
            for index in range(len(values), len(self.left)):
                left = self.left[index]
                if left == LEAF:
                    values.append(self.random.getrandbits(self.width))
                    continue
                right = self.right[index]
                first = values[left >> 1] ^ (self.mask if left & 1 else 0)
                second = values[right >> 1] ^ (self.mask if right & 1 else 0)
                values.append(first & second)
        return values[node] ^ (self.mask if literal & 1 else 0)

    def simulate(self, literals, patterns, width):
        """Values of the literals for given leaf patterns of a width."""
        mask = (1 << width) - 1
        values = {0: 0}
        for node in self.cone(literals):
            if node == 0:
                continue
            left = self.left[node]
            if left == LEAF:
                values[node] = patterns[node] & mask
                continue
            right = self.right[node]
            first = values[left >> 1] ^ (mask if left & 1 else 0)
            second = values[right >> 1] ^ (mask if right & 1 else 0)
            values[node] = first & second
        return [values[literal >> 1] ^ (mask if literal & 1 else 0) for literal in literals]


def exhaustive_patterns(leaves):
    """Patterns that together take every value of up to 16 leaves."""
    count = len(leaves)
    width = 1 << count
    full = (1 << width) - 1
    patterns = {}
    for index, node in enumerate(leaves):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        patterns[node] = (full // ((1 << period) - 1)) * block
    return patterns, width


# ----------------------------------------------------------------------------
# SAT
# ----------------------------------------------------------------------------
class Solver:
    """Conflict-driven clause learning on literals 2v and 2v+1 (negated)."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.watches = []
        self.values = []
        self.level = []
        self.reason = []
        self.activity = []
        self.phase = []
        self.trail = []
        self.limits = []
        self.head = 0
        self.heap = []
        self.increment = 1.0
        self.empty = False
        self.units = []

    def variable(self):
        self.count += 1
        self.watches += [[], []]
        self.values += [0, 0]
        self.level.append(0)
        self.reason.append(-1)
        self.activity.append(0.0)
        self.phase.append(1)
        heapq.heappush(self.heap, (0.0, self.count - 1))
        return self.count - 1

    def add(self, literals):
        literals = sorted(set(literals))
        for index in range(len(literals) - 1):
            if literals[index] ^ 1 == literals[index + 1]:
                return
        if not literals:
            self.empty = True
        elif len(literals) == 1:
            self.units.append(literals[0])
        else:
            index = len(self.clauses)
            self.clauses.append(literals)
            self.watches[literals[0]].append(index)
            self.watches[literals[1]].append(index)

    def _assign(self, literal, reason):
        self.values[literal] = 1
        self.values[literal ^ 1] = -1
        variable = literal >> 1
        self.level[variable] = len(self.limits)
        self.reason[variable] = reason
        self.trail.append(literal)

    def _propagate(self):
        values = self.values
        clauses = self.clauses
        watches = self.watches
        while self.head < len(self.trail):
            false = self.trail[self.head] ^ 1
            self.head += 1
            watching = watches[false]
            kept = 0
            index = 0
            size = len(watching)
            while index < size:
                number = watching[index]
                index += 1
                clause = clauses[number]
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], false
                first = clause[0]
                if values[first] == 1:
                    watching[kept] = number
                    kept += 1
                    continue
                for position in range(2, len(clause)):
                    if values[clause[position]] != -1:
                        clause[1], clause[position] = clause[position], false
                        watches[clause[1]].append(number)
                        break
                else:
                    watching[kept] = number
                    kept += 1
                    if values[first] == -1:
                        while index < size:
                            watching[kept] = watching[index]
                            kept += 1
                            index += 1
                        del watching[kept:]
                        return number
                    self._assign(first, number)
            del watching[kept:]
        return -1

    def _analyze(self, conflict):
        seen = set()
        learnt = [0]
        pending = 0
        literal = -1
        index = len(self.trail) - 1
        clause = self.clauses[conflict]
        current = len(self.limits)
        while True:
            for other in clause if literal < 0 else clause[1:]:
                variable = other >> 1
                if variable not in seen and self.level[variable] > 0:
                    seen.add(variable)
                    self._bump(variable)
                    if self.level[variable] == current:
                        pending += 1
                    else:
                        learnt.append(other)
            while (self.trail[index] >> 1) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            seen.discard(literal >> 1)
            pending -= 1
            if pending == 0:
                break
            clause = self.clauses[self.reason[literal >> 1]]
        learnt[0] = literal ^ 1
        back = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda k: self.level[learnt[k] >> 1])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            back = self.level[learnt[1] >> 1]
        return learnt, back

    def _bump(self, variable):
        self.activity[variable] += self.increment
        if self.activity[variable] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.increment *= 1e-100
            self.heap = [(-self.activity[v], v) for v in range(self.count)]
            heapq.heapify(self.heap)
        else:
            heapq.heappush(self.heap, (-self.activity[variable], variable))

    def _backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = literal >> 1
            self.values[literal] = 0
            self.values[literal ^ 1] = 0
            self.reason[variable] = -1
            self.phase[variable] = literal & 1
            heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[level:]
        self.head = len(self.trail)

    def _decide(self):
        while self.heap:
            _, variable = heapq.heappop(self.heap)
            if self.values[2 * variable] == 0:
                return 2 * variable + self.phase[variable]
        return -1

    def solve(self, budget=100000):
        """True (a model), False (no model) or None (budget spent)."""
        if self.empty:
            return False
        for literal in self.units:
            if self.values[literal] == -1:
                return False
            if self.values[literal] == 0:
                self._assign(literal, -1)
        if self._propagate() >= 0:
            return False
        conflicts = 0
        restart = 100
        while True:
            conflict = self._propagate()
            if conflict >= 0:
                conflicts += 1
                if not self.limits:
                    return False
                learnt, back = self._analyze(conflict)
                self._backtrack(back)
                if len(learnt) == 1:
                    self._assign(learnt[0], -1)
                else:
                    number = len(self.clauses)
                    self.clauses.append(learnt)
                    self.watches[learnt[0]].append(number)
                    self.watches[learnt[1]].append(number)
                    self._assign(learnt[0], number)
                self.increment *= 1.05
                if conflicts >= budget:
                    return None
                if conflicts >= restart:
                    restart = int(restart * 1.5) + conflicts
                    self._backtrack(0)
                continue
            literal = self._decide()
            if literal < 0:
                return True
            self.limits.append(len(self.trail))
            self._assign(literal, -1)

    def model(self, variable):
        return self.values[2 * variable] == 1


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
EXHAUSTIVE_LEAVES = 16


class Prover:
    """Decides whether two literals of a graph are the same function."""

    def __init__(self, graph, budget=50000):
        self.graph = graph
        self.budget = budget
        self.counts = {"strash": 0, "exhaustive": 0, "simulation": 0, "sat": 0, "sweep": 0}

    def equal(self, first, second):
        """(verdict, method): verdict is True, False or None (undecided)."""
        graph = self.graph
        if first == second:
            self.counts["strash"] += 1
            return True, "strash"
        leaves = graph.support([first, second])
        if len(leaves) <= EXHAUSTIVE_LEAVES:
            patterns, width = exhaustive_patterns(leaves)
            one, two = graph.simulate([first, second], patterns, width)
            self.counts["exhaustive"] += 1
            return one == two, "exhaustive"
        if graph.signature(first) != graph.signature(second):
            self.counts["simulation"] += 1
            return False, "simulation"
        verdict = self._miter(first, second, self.budget)
        if verdict is not None:
            self.counts["sat"] += 1
            return verdict, "sat"
        first, second = self._sweep(first, second)
        if first == second:
            self.counts["sweep"] += 1
            return True, "sweep"
        verdict = self._miter(first, second, 8 * self.budget)
        if verdict is not None:
            self.counts["sweep"] += 1
            return verdict, "sweep"
        return None, "undecided"

    def _miter(self, first, second, budget):
        """True if no input tells the literals apart, False if one does."""
        graph = self.graph
        solver = Solver()
        variable = {}
        for node in graph.cone([first, second]):
            variable[node] = solver.variable()
            if node == 0:
                solver.add([2 * variable[0] + 1])
            elif not graph.is_leaf(node):
                out = 2 * variable[node]
                left, right = graph.left[node], graph.right[node]
                a = 2 * variable[left >> 1] + (left & 1)
                b = 2 * variable[right >> 1] + (right & 1)
                solver.add([out ^ 1, a])
                solver.add([out ^ 1, b])
                solver.add([out, a ^ 1, b ^ 1])
        one = 2 * variable[first >> 1] + (first & 1)
        two = 2 * variable[second >> 1] + (second & 1)
        solver.add([one, two])
        solver.add([one ^ 1, two ^ 1])
        verdict = solver.solve(budget)
        if verdict is None:
            return None
        return not verdict

    def _sweep(self, first, second):
        """Both literals rebuilt with proved equal inner nodes merged."""
        graph = self.graph
        rebuilt = {0: FALSE}
        classes = {}
        for node in graph.cone([first, second]):
            if node == 0:
                continue
            if graph.is_leaf(node):
                rebuilt[node] = 2 * node
                continue
            left, right = graph.left[node], graph.right[node]
            literal = graph.conj(rebuilt[left >> 1] ^ (left & 1), rebuilt[right >> 1] ^ (right & 1))
            signature = graph.signature(literal)
            phase = signature & 1
            key = signature ^ (graph.mask if phase else 0)
            for candidate in classes.get(key, ()):
                target = candidate ^ (phase ^ (graph.signature(candidate) & 1))
                if target == literal:
                    break
                if self._miter(literal, target, self.budget // 10) is True:
                    literal = target
                    break
            else:
                classes.setdefault(key, []).append(literal)
            rebuilt[node] = literal
        return (rebuilt[first >> 1] ^ (first & 1), rebuilt[second >> 1] ^ (second & 1))


# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
WINDOW_NODES = 48
RARE = 16


class Sweeper:
    """Merges nodes under one set of literals onto equal nodes under a
    reference set, from the leaves up, so that equal cones share nodes."""

    def __init__(self, graph, budget=200):
        self.graph = graph
        self.budget = budget
        self.prover = Prover(graph)
        self.rep = {0: FALSE}
        self.merged = 0
        self.tried = 0
        self.full = 0

    def literal(self, literal):
        node = literal >> 1
        return self.rep.get(node, 2 * node) ^ (literal & 1)

    def run(self, reference, others):
        graph = self.graph
        base = set(graph.cone(reference))
        classes = {}
        for node in sorted(base):
            if node != 0 and not graph.is_leaf(node):
                signature = graph.signature(2 * node)
                key = signature ^ (graph.mask if signature & 1 else 0)
                classes.setdefault(key, []).append(2 * node ^ (signature & 1))
        for node in graph.cone(list(reference) + list(others)):
            if node == 0 or node in self.rep:
                continue
            if graph.is_leaf(node) or node in base:
                self.rep[node] = 2 * node
                continue
            left, right = graph.left[node], graph.right[node]
            literal = graph.conj(self.literal(left), self.literal(right))
            self.rep[node] = self._match(literal, classes, base)

    def _match(self, literal, classes, base):
        graph = self.graph
        if (literal >> 1) in base or literal in (FALSE, TRUE):
            return literal
        signature = graph.signature(literal)
        phase = signature & 1
        key = signature ^ (graph.mask if phase else 0)
        # A full miter is tried only where the random values are not nearly
        # constant, since such nodes are mostly unequal.
        ones = bin(key).count("1")
        plain = RARE < ones < graph.width - RARE
        for normal in classes.get(key, [])[-3:]:
            candidate = normal ^ phase
            self.tried += 1
            if self._window_equal(literal, candidate):
                self.merged += 1
                return candidate
            if plain:
                self.full += 1
                if self.prover._miter(literal, candidate, self.budget * 10) is True:
                    self.merged += 1
                    return candidate
        return literal

    def _window_equal(self, first, second):
        """Equality over a window of the nearest nodes, its frontier taken
        as free inputs: a proof when it holds, no verdict when it fails."""
        graph = self.graph
        window = set()
        frontier = {first >> 1, second >> 1}
        queue = deque(sorted(frontier, reverse=True))
        while queue and len(window) < WINDOW_NODES:
            node = queue.popleft()
            if node not in frontier or graph.is_leaf(node) or node == 0:
                continue
            frontier.discard(node)
            window.add(node)
            for child in (graph.left[node] >> 1, graph.right[node] >> 1):
                if child not in window and child not in frontier:
                    frontier.add(child)
                    queue.append(child)
        cut = sorted(frontier)
        if len(cut) <= EXHAUSTIVE_LEAVES:
            patterns, width = exhaustive_patterns(cut)
            mask = (1 << width) - 1
            values = dict(patterns)
            values[0] = 0
            for node in sorted(window):
                left, right = graph.left[node], graph.right[node]
                one = values[left >> 1] ^ (mask if left & 1 else 0)
                two = values[right >> 1] ^ (mask if right & 1 else 0)
                values[node] = one & two
            one = values[first >> 1] ^ (mask if first & 1 else 0)
            two = values[second >> 1] ^ (mask if second & 1 else 0)
            return one == two
        solver = Solver()
        variable = {}
        for node in cut + sorted(window):
            variable[node] = solver.variable()
            if node == 0:
                solver.add([2 * variable[0] + 1])
            elif node in window:
                out = 2 * variable[node]
                left, right = graph.left[node], graph.right[node]
                a = 2 * variable[left >> 1] + (left & 1)
                b = 2 * variable[right >> 1] + (right & 1)
                solver.add([out ^ 1, a])
                solver.add([out ^ 1, b])
                solver.add([out, a ^ 1, b ^ 1])
        one = 2 * variable[first >> 1] + (first & 1)
        two = 2 * variable[second >> 1] + (second & 1)
        solver.add([one, two])
        solver.add([one ^ 1, two ^ 1])
        return solver.solve(self.budget) is False
