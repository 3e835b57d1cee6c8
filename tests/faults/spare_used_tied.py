#!/usr/bin/env python3
# Used spare input left on its tie net
# deliberate test bug: one input of the first used gate of the map stays on its tie net, as if its patch edit were lost

import sys

from spare_nets import Fault, Layout, State, arguments, plain, read_map


def say(message):
    print(f"spare_used_tied: {message}", flush=True)


def main():
    args = arguments()

    # take the first gate of the map
    gates = [entry for entry in read_map(args.map) if entry["kind"] == "gate"]
    if not gates:
        raise Fault(f"{args.map} uses no spare as a gate")
    name, group = gates[0]["spare"], gates[0]["group"]
    say(f"reading {args.state}")
    state = State(args.state)
    if name not in state.masters:
        raise Fault(f"{name} has no spare record in {args.state}")

    # pick its first input on a signal net
    tie = state.tie_net(group)
    inputs = [(pin, net) for pin, net in state.signal_pins(name, "INPUT")
              if net is not None and plain(net) != plain(tie)]
    if not inputs:
        raise Fault(f"{name} has no input on a signal net in {args.state}")
    pin, net = inputs[0]
    say(f"{name} ({state.masters[name]}, group {group}): input {pin} moves from {net} to the tie net {tie}")

    # move the pin in both copies
    state.move(name, pin, net, tie)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file)
    layout.move(name, pin, net, tie)
    state.write(args.state_out)
    layout.write(args.def_out)
    say(f"wrote {args.state_out} and {args.def_out}")


if __name__ == "__main__":
    try:
        main()
    except Fault as error:
        sys.exit(f"spare_used_tied: FAIL, {error}")
