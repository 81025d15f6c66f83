import json
import os
import statistics
import sys

STAGES = ["cell", "wire", "slew", "launch", "capture", "crpr", "library", "slack"]
SCENES = [f"{mode}_{corner}_{check}" for mode in ("FULL", "LOW", "SHIFT") for corner in ("ss", "ff")
          for check in ("setup", "hold")]


def fail(message):
    sys.exit(f"correlate_table: {message}")


def picoseconds(value):
    return 0.0 if value is None else value * 1e12


def instance(point):
    pin = point["pin"]
    return point.get("instance") or pin


def stages(check):
    """Stage sums of one path in ps: data cells, data wires, end slew, clock latencies from the clock port, CRPR,
    the library's setup or hold time and the slack."""
    source = check.get("source_clock_path") or []
    data = check.get("source_path") or []
    target = check.get("target_clock_path") or []
    if not data:
        fail(f"path to {check.get('endpoint')} has no data points")
    cell = wire = 0.0
    for before, point in zip(data, data[1:]):
        step = picoseconds(point["arrival"]) - picoseconds(before["arrival"])
        if point.get("instance") and instance(point) == instance(before):
            cell += step
        else:
            wire += step
    latency = lambda points: (picoseconds(points[-1]["arrival"]) - picoseconds(points[0]["arrival"])) if points else 0.0
    return {
        "cell": cell,
        "wire": wire,
        "slew": picoseconds(data[-1].get("slew")),
        "launch": latency(source),
        "capture": latency(target),
        "crpr": picoseconds(check.get("crpr")),
        "library": picoseconds(check.get("margin")),
        "slack": picoseconds(check["slack"]),
    }


def read_folder(folder):
    """{(scene_check, startpoint, endpoint): (sign-off slack in ps, stages)} of every file in the folder."""
    if not os.path.isdir(folder):
        fail(f"missing folder {folder}")
    paths = {}
    for name in SCENES:
        file = os.path.join(folder, f"{name}.json")
        if not os.path.exists(file):
            continue
        with open(file) as handle:
            text = handle.read()
        blocks = text.split("path\t")[1:]
        if not blocks:
            fail(f"no paths in {file}")
        for block in blocks:
            head, _, body = block.partition("\n")
            fields = head.split("\t")
            if len(fields) != 5:
                fail(f"unparsed path line in {file}: {head}")
            check, scene, slack, startpoint, endpoint = fields
            try:
                report = json.loads(body)
                checks = report["checks"]
                signoff_slack = float(slack) * 1000.0
            except (ValueError, KeyError) as error:
                fail(f"unparsed path from {startpoint} to {endpoint} in {file}: {error}")
            if len(checks) != 1:
                fail(f"{len(checks)} paths from {startpoint} to {endpoint} in {file}, where one was asked for")
            paths[(name, startpoint, endpoint)] = (signoff_slack, stages(checks[0]))
    if not paths:
        fail(f"no path files in {folder}")
    return paths


def main():
    if len(sys.argv) != 4:
        fail("usage: correlate_table.py FLOW_FOLDER REFERENCE_FOLDER TABLE")
    flow = read_folder(sys.argv[1])
    reference = read_folder(sys.argv[2])
    missing = sorted(set(flow) ^ set(reference))
    if missing:
        fail(f"{len(missing)} paths timed on one side only, first {missing[0]}")

    rows = []
    detail = []
    for name in SCENES:
        keys = [key for key in flow if key[0] == name]
        if not keys:
            continue
        differences = {stage: [flow[key][1][stage] - reference[key][1][stage] for key in keys] for stage in STAGES}
        agreement = max(abs(reference[key][1]["slack"] - reference[key][0]) for key in keys)
        cells = [f"{statistics.mean(values):+.2f} / {max(values, key=abs):+.2f}" for values in differences.values()]
        rows.append([name.replace("_", " "), str(len(keys))] + cells + [f"{agreement:.2f}"])
        for key in keys:
            detail.append([name, key[1], key[2], f"{flow[key][0]:.2f}"]
                          + [f"{flow[key][1][stage]:.2f}" for stage in STAGES]
                          + [f"{reference[key][1][stage]:.2f}" for stage in STAGES])

    header = ["scene", "paths"] + STAGES + ["reference to sign-off"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(sys.argv[3])[0] + "_paths.tsv", "w") as handle:
        handle.write("\t".join(["scene", "startpoint", "endpoint", "signoff_slack"]
                               + [f"flow_{stage}" for stage in STAGES]
                               + [f"reference_{stage}" for stage in STAGES]) + "\n")
        for row in detail:
            handle.write("\t".join(row) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
