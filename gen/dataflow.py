import contextlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from mle_model import field, miller, tower  # noqa: E402

ZERO = field.ZERO
ONE = field.ONE

MUL = "mul"
ADD = "add"
SUB = "sub"
NEG = "neg"
MOV = "mov"
INPUT = "input"
CONST = "const"

ADDER_OPS = (ADD, SUB, NEG, MOV)

# integer versions, kept before tracing replaces the model's functions
_fp_add = field.fp_add
_fp_sub = field.fp_sub
_fp_neg = field.fp_neg
_fp_mul = field.mont_mul


class Node:
    __slots__ = ("index", "op", "args", "name", "value")

    def __init__(self, index, op, args=(), name=None, value=None):
        self.index = index
        self.op = op
        self.args = args
        self.name = name
        self.value = value

    def __repr__(self):
        if self.op == INPUT:
            return "<%r>" % (self.name,)
        if self.op == CONST:
            return "<const %s>" % ("one" if self.value == ONE else "zero")
        return "<n%d %s %s>" % (self.index, self.op, ",".join("n%d" % a.index for a in self.args))


class Graph:
    """Fp operations of one section, with constant folding and common subexpressions merged."""

    def __init__(self, name):
        self.name = name
        self.nodes = []
        self.known = {}
        self.inputs = {}
        self.outputs = []

    def _make(self, op, args=(), name=None, value=None):
        key = (op, tuple(a.index for a in args), name, value)
        if key in self.known:
            return self.known[key]
        node = Node(len(self.nodes), op, tuple(args), name, value)
        self.nodes.append(node)
        self.known[key] = node
        return node

    def input(self, name):
        node = self._make(INPUT, name=name)
        self.inputs[name] = node
        return node

    def const(self, value):
        if value not in (ZERO, ONE):
            raise ValueError("only zero and one are available as constants")
        return self._make(CONST, value=value)

    def _node(self, x):
        return x if isinstance(x, Node) else self.const(x)

    @staticmethod
    def _is(node, value):
        return node.op == CONST and node.value == value

    def mul(self, a, b):
        a, b = self._node(a), self._node(b)
        if a.op == CONST and b.op == CONST:
            return self.const(_fp_mul(a.value, b.value))
        for x, y in ((a, b), (b, a)):
            if self._is(x, ZERO):
                return self.const(ZERO)
            if self._is(x, ONE):
                return y
        if a.index > b.index:
            a, b = b, a
        return self._make(MUL, (a, b))

    def add(self, a, b):
        a, b = self._node(a), self._node(b)
        if a.op == CONST and b.op == CONST:
            return self.const(_fp_add(a.value, b.value))
        if self._is(a, ZERO):
            return b
        if self._is(b, ZERO):
            return a
        if b.op == NEG:
            return self.sub(a, b.args[0])
        if a.op == NEG:
            return self.sub(b, a.args[0])
        if a.index > b.index:
            a, b = b, a
        return self._make(ADD, (a, b))

    def sub(self, a, b):
        a, b = self._node(a), self._node(b)
        if a.op == CONST and b.op == CONST:
            return self.const(_fp_sub(a.value, b.value))
        if a is b:
            return self.const(ZERO)
        if self._is(b, ZERO):
            return a
        if self._is(a, ZERO):
            return self.neg(b)
        if b.op == NEG:
            return self.add(a, b.args[0])
        return self._make(SUB, (a, b))

    def neg(self, a):
        a = self._node(a)
        if a.op == CONST:
            return self.const(_fp_neg(a.value))
        if a.op == NEG:
            return a.args[0]
        return self._make(NEG, (a,))

    def mov(self, a):
        # a fresh node, never merged, so that one value can be stored at two places
        node = Node(len(self.nodes), MOV, (self._node(a),))
        self.nodes.append(node)
        return node

    def set_outputs(self, pairs):
        self.outputs = [(location, self._node(node)) for location, node in pairs]

    def count(self, op):
        return sum(1 for node in self.nodes if node.op == op)


@contextlib.contextmanager
def tracing(graph):
    """Run the model's tower code on graph nodes instead of integers."""
    saved = (field.fp_mul, field.fp_add, field.fp_sub, field.fp_neg)
    field.fp_mul = graph.mul
    field.fp_add = graph.add
    field.fp_sub = graph.sub
    field.fp_neg = graph.neg
    try:
        yield graph
    finally:
        field.fp_mul, field.fp_add, field.fp_sub, field.fp_neg = saved


# locations shared by every section: ("f", k), ("p", j), ("next", j), ("result", k), ("coef", q, e)

def _f_inputs(graph):
    return tower.fp12_from_list([graph.input(("f", k)) for k in range(12)])


def _line_inputs(graph, q):
    return [graph.input(("coef", q, e)) for e in range(6)]


def _point_inputs(graph, q):
    return (graph.input(("p", 2 * q)), graph.input(("p", 2 * q + 1)))


def _f_outputs(graph, f):
    graph.set_outputs([(("f", k), node) for k, node in enumerate(tower.fp12_to_list(f))])


def build_start():
    graph = Graph("START")
    graph.set_outputs([(("p", j), graph.mov(graph.input(("next", j)))) for j in range(4)])
    return graph


def build_line_first():
    graph = Graph("LINE_FIRST")
    with tracing(graph):
        f = tower.FP12_ONE
        for q in range(2):
            f = miller.evaluate_line(f, _line_inputs(graph, q), _point_inputs(graph, q))
        _f_outputs(graph, f)
    return graph


def build_line():
    graph = Graph("LINE")
    with tracing(graph):
        f = _f_inputs(graph)
        for q in range(2):
            f = miller.evaluate_line(f, _line_inputs(graph, q), _point_inputs(graph, q))
        _f_outputs(graph, f)
    return graph


def build_square():
    graph = Graph("SQUARE")
    with tracing(graph):
        _f_outputs(graph, tower.fp12_square(_f_inputs(graph)))
    return graph


def build_end():
    graph = Graph("END")
    with tracing(graph):
        result = tower.fp12_to_list(tower.fp12_conjugate(_f_inputs(graph)))
    graph.set_outputs([(("result", k), node) for k, node in enumerate(result)])
    return graph


def build_sections():
    return [build_start(), build_line_first(), build_square(), build_line(), build_end()]


def evaluate(graph, inputs):
    """Integer value of every node, for checking a graph against the model."""
    values = {}
    for node in graph.nodes:
        if node.op == INPUT:
            values[node.index] = inputs[node.name]
        elif node.op == CONST:
            values[node.index] = node.value
        else:
            args = [values[a.index] for a in node.args]
            if node.op == MUL:
                values[node.index] = _fp_mul(*args)
            elif node.op == ADD:
                values[node.index] = _fp_add(*args)
            elif node.op == SUB:
                values[node.index] = _fp_sub(*args)
            elif node.op == NEG:
                values[node.index] = _fp_neg(*args)
            else:
                values[node.index] = args[0]
    return values
