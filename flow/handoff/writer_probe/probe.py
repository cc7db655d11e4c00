"""Compare the writer's setup and hold arcs of the probe with the timing graph's figures.

Reads graph.txt (written by probe.tcl) and the model, and prints one row an input and check: the
graph's figure, the model's (the larger of its rise and fall constraint at zero slews), their
difference and the graph's worst path. The rows are the finding, not a check: exit 0 once every
input has both arcs in the model, 1 otherwise.
"""
import re
import sys


def model_arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'pin\("(\w+)"\) \{(.*?)\n    \}', text, re.S):
        for kind in ("setup", "hold"):
            values = []
            pattern = r'timing_type : ' + kind + r'_rising;(.*?)\n      \}'
            for timing in re.finditer(pattern, pin.group(2), re.S):
                values += [float(v) for v in re.findall(r'values\("([-0-9.]+)', timing.group(1))]
            if values:
                found[(kind, pin.group(1))] = max(values)
    return found


def main():
    folder = sys.argv[1]
    model = model_arcs(f"{folder}/model.lib")
    rows = []
    for line in open(f"{folder}/graph.txt"):
        words = line.split()
        if words[0] == "latency":
            print(f"clock latency at {words[1]}/CLK: {words[2]} ps early, {words[3]} ps late")
            continue
        kind, port, figure, through = words[0], words[1], float(words[2]), words[4]
        if (kind, port) not in model:
            print(f"{port}: no {kind} arc in the model")
            return 1
        rows.append((kind, port, figure, model[(kind, port)], through))
    print(f"{'check':6} {'input':10} {'graph':>8} {'model':>8} {'model-graph':>12}  graph's worst path")
    for kind, port, figure, arc, through in rows:
        print(f"{kind:6} {port:10} {figure:8.2f} {arc:8.2f} {arc - figure:12.2f}  {through}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
