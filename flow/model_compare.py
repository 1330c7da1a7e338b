#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(\S+) (input|output) setup (\S+) (\S+) hold (\S+) (\S+)$")
LATENCY = re.compile(r"^tx_clk latency (max|min) rise (\S+) fall (\S+)$")
SYNCHRONOUS = re.compile(r"^(\S+) synchronous setup (\S+)$")

# bounds with the clock latency ignored, which the model's arcs can't carry
RESETS = ("rst_n", "tap_trst_n")

# pass bar, as derived in the integration notes: 5 ps optimistic, and 15 ps pessimistic beyond the clock
# reconvergence credit that flat timing takes on the path and the model can't
OPTIMISM = 0.005
PESSIMISM = 0.015


class Unparsed(Exception):
    pass


def slack(text):
    return None if text == "none" else float(text)


def read_figures(path):
    ports, latency, synchronous = {}, {}, {}
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if row := ROW.match(line):
                ports[row.group(1)] = {"setup": (slack(row.group(3)), float(row.group(4))),
                                       "hold": (slack(row.group(5)), float(row.group(6)))}
            elif tx_clk := LATENCY.match(line):
                latency[f"latency {tx_clk.group(1)} rise"] = float(tx_clk.group(2))
                latency[f"latency {tx_clk.group(1)} fall"] = float(tx_clk.group(3))
            elif reset := SYNCHRONOUS.match(line):
                synchronous[reset.group(1)] = slack(reset.group(2))
            elif line:
                raise Unparsed(f"{path}: {line}")
    if not ports:
        raise Unparsed(f"{path}: no ports")
    return ports, latency, synchronous


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


class Judgement:
    def __init__(self):
        self.groups = {}
        self.failures = []
        self.count = 0

    def judge(self, mode, corner, name, check, flat, model, credit=0.0, later_is_pessimistic=False):
        difference = model - flat
        low, high = -(PESSIMISM + abs(credit)), OPTIMISM
        if later_is_pessimistic:
            low, high = -high, -low
        excess = max(difference - high, low - difference)
        self.count += 1
        if excess > 1e-9:
            self.failures.append(f"{mode} {corner} {name} {check}: model {model:.3f} flat {flat:.3f}, "
                                 f"{difference:+.3f} outside {low:+.3f} to {high:+.3f} ns")
        key = (mode, corner, bus(name), check)
        entry = self.groups.setdefault(key, {"worst": None, "over": 0})
        entry["over"] += excess > 1e-9
        if entry["worst"] is None or excess > entry["worst"][0]:
            entry["worst"] = (excess, flat, model, difference, low, high, name)


def compare(mode, corner, folder, judgement, bounds):
    flat_ports, flat_latency, flat_synchronous = read_figures(f"{folder}/model_check_flat_{corner}_{mode}.txt")
    model_ports, model_latency, model_synchronous = read_figures(f"{folder}/model_check_model_{corner}_{mode}.txt")
    if set(flat_ports) != set(model_ports):
        raise Unparsed(f"{mode} {corner}: ports differ: {sorted(set(flat_ports) ^ set(model_ports))}")
    for port, checks in flat_ports.items():
        for check, (flat, credit) in checks.items():
            model = model_ports[port][check][0]
            if (flat is None) != (model is None):
                raise Unparsed(f"{mode} {corner}: {port} {check} is timed in one view only")
            if flat is None:
                continue
            if port in RESETS:
                bounds.append(f"{mode:6} {corner:8} {port:12} {check:6} {flat:9.3f} {model:9.3f} {model - flat:+9.3f}")
            else:
                judgement.judge(mode, corner, port, check, flat, model, credit)

    # the forwarded clock is either measured at its pin or timed there as a port
    if set(flat_latency) != set(model_latency):
        raise Unparsed(f"{mode} {corner}: tx_clk latency is measured in one view only")
    if not flat_latency and flat_ports.get("tx_clk", {}).get("setup", (None,))[0] is None:
        raise Unparsed(f"{mode} {corner}: tx_clk is neither measured nor timed")
    # a late latency counts against hold, an early one against setup
    for name, flat in flat_latency.items():
        judgement.judge(mode, corner, "tx_clk", name, flat, model_latency[name],
                        later_is_pessimistic=name.startswith("latency max"))

    if set(flat_synchronous) != set(model_synchronous):
        raise Unparsed(f"{mode} {corner}: resets timed as recovery checks differ: "
                       f"{sorted(set(flat_synchronous) ^ set(model_synchronous))}")
    for port in RESETS:
        if port in flat_ports and flat_ports[port]["setup"][0] is not None and port not in flat_synchronous:
            raise Unparsed(f"{mode} {corner}: {port} has no recovery figure")
    for port, flat in flat_synchronous.items():
        model = model_synchronous[port]
        if (flat is None) != (model is None):
            raise Unparsed(f"{mode} {corner}: {port} recovery is timed in one view only")
        if flat is not None:
            judgement.judge(mode, corner, port, "recovery", flat, model)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    options = parser.parse_args()
    judgement = Judgement()
    bounds = []
    try:
        for mode in options.modes:
            for corner in options.corners:
                compare(mode, corner, options.folder, judgement, bounds)
    except (OSError, Unparsed, ValueError) as error:
        print(f"model comparison: {error}")
        return 1

    print("mode   corner   port         check           flat_ns  model_ns  model-flat  bar_ns           over  port")
    for (mode, corner, name, check), entry in judgement.groups.items():
        excess, flat, model, difference, low, high, port = entry["worst"]
        print(f"{mode:6} {corner:8} {name:12} {check:15} {flat:8.3f} {model:9.3f} {difference:+11.3f}  "
              f"{low:+.3f} {high:+.3f}  {entry['over']:5}  {port}")
    print()
    print("reset bounds with the clock latency ignored, flat figure stands")
    print("mode   corner   port         check    flat_ns  model_ns  model-flat")
    print("\n".join(bounds))
    print()
    if judgement.failures:
        print("\n".join(judgement.failures))
        print(f"model comparison: {len(judgement.failures)} of {judgement.count} figures outside the bar")
        return 1
    print(f"model comparison: {judgement.count} figures within the bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
