#!/usr/bin/env python3
# Unused spare input on a used spare's output
# deliberate test bug: an unused gate takes the output of a used gate of its group on one input instead of the tie net

import sys

from spare_nets import Fault, Layout, State, arguments, plain, read_map

# Flops, latches and tie cells are no gates here.
OTHER_MASTERS = ("SDFH", "DLL", "TIELO", "TIEHI")


def say(message):
    print(f"spare_unused_rewired: {message}", flush=True)


def pick(usage, state):
    used = {entry["spare"] for entry in usage}
    for entry in usage:
        if entry["kind"] != "gate" or entry["spare"] not in state.masters:
            continue
        group = entry["group"]
        tie = state.tie_net(group)
        outputs = [net for _, net in state.signal_pins(entry["spare"], "OUTPUT")
                   if net is not None and plain(net) != plain(tie)]
        if not outputs:
            continue

        # take the first unused gate of the group with a tied input
        for name, master in state.masters.items():
            if name in used or not name.startswith(f"spare_{group}_") or master.startswith(OTHER_MASTERS):
                continue
            for pin, net in state.signal_pins(name, "INPUT"):
                if net is not None and plain(net) == plain(tie):
                    return name, group, pin, tie, entry["spare"], outputs[0]
    return None


def main():
    args = arguments()
    usage = read_map(args.map)
    say(f"reading {args.state}")
    state = State(args.state)

    # pick an unused gate beside a used one
    picked = pick(usage, state)
    if picked is None:
        raise Fault(f"no group of {args.map} has a used gate with an output net and an unused gate with a tied input")
    name, group, pin, tie, driver, net = picked
    say(f"{name} ({state.masters[name]}, group {group}): input {pin} moves from the tie net {tie} to {net}, "
        f"the output net of the used {driver}")

    # move the pin in both copies
    state.move(name, pin, tie, net)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file)
    layout.move(name, pin, tie, net)
    state.write(args.state_out)
    layout.write(args.def_out)
    say(f"wrote {args.state_out} and {args.def_out}")


if __name__ == "__main__":
    try:
        main()
    except Fault as error:
        sys.exit(f"spare_unused_rewired: FAIL, {error}")
