import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# values used while a unit's include file does not exist yet
PLACEHOLDERS = {
    "LANE_LATENCY": 300,
    "LANE_HOLD": 290,
    "LANE_INTERVAL": 292,
    "ADDSUB_LATENCY": 3,
}

SOURCES = {
    "READ_LATENCY": "rtl/mle_params.vh",
    "LANE_LATENCY": "rtl/mle_lane_timing.vh",
    "LANE_HOLD": "rtl/mle_lane_timing.vh",
    "LANE_INTERVAL": "rtl/mle_lane_timing.vh",
    "ADDSUB_LATENCY": "rtl/mle_addsub_timing.vh",
}

PARAMETER = re.compile(r"^\s*(?:localparam|parameter)\b[^=;]*?\b(\w+)\s*=\s*([^;]+);", re.M)


def read_parameters(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    values = {}
    for name, expression in PARAMETER.findall(text):
        expression = expression.strip()
        number = re.fullmatch(r"(?:\d+\s*'[sS]?[dD]\s*)?(\d+)", expression)
        if number is None:
            raise ValueError("%s: cannot read %s = %s" % (path, name, expression))
        values[name] = int(number.group(1))
    return values


def load(root=ROOT, allow_placeholders=True):
    """Timing constants from the include files, and the names that fell back to placeholders."""
    constants = {}
    missing = []
    cache = {}
    for name, relative in SOURCES.items():
        path = os.path.join(root, relative)
        if os.path.exists(path):
            if path not in cache:
                cache[path] = read_parameters(path)
            if name not in cache[path]:
                raise ValueError("%s does not define %s" % (relative, name))
            constants[name] = cache[path][name]
        elif name in PLACEHOLDERS and allow_placeholders:
            constants[name] = PLACEHOLDERS[name]
            missing.append(name)
        else:
            raise FileNotFoundError(relative)
    return constants, missing
