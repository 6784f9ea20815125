# ============================================================================
# path_table.py : slack through the rerouted nets, start against ECO
# ============================================================================

import sys

rerouted_path, start_path, final_path = sys.argv[1:4]


def read_slack(path):
    table = {}
    for line in open(path).read().splitlines()[1:]:
        net, setup, setup_start, hold, hold_start = line.split()
        table[net] = (setup, setup_start, hold)
    return table


changed = {}
for line in open(rerouted_path):
    fields = line.split()
    if len(fields) >= 4 and fields[0] == "NETS":
        changed[fields[1]] = " ".join(fields[3:-2])
start = read_slack(start_path)
final = read_slack(final_path)


def kind(net):
    setup_start = final[net][1]
    if changed[net] != "wires":
        return "patched"
    if setup_start.startswith("u_cfg_decoder.beat_body") or setup_start.startswith("u_splat_dist.bus_fields"):
        return "match fields"
    return "other"


def number(text):
    return None if text in ("none", "absent") else float(text)


groups = {}
for net in changed:
    if net not in final:
        raise SystemExit(f"no slack for {net} in {final_path}")
    groups.setdefault(kind(net), []).append(net)

print(f"{'nets':14s} {'count':>5s} {'untimed':>7s} {'setup SS, 1.1':>14s} {'setup SS, 1.2':>14s} "
      f"{'hold FF, 1.1':>13s} {'hold FF, 1.2':>13s} {'setup moved':>12s} {'hold moved':>11s}")
for name in ("patched", "match fields", "other"):
    nets = groups.get(name, [])
    timed = [net for net in nets if number(final[net][0]) is not None]

    def worst(table, index):
        values = [number(table[net][index]) for net in timed if number(table[net][index]) is not None]
        return f"{min(values):.1f}" if values else "-"

    moves = [number(final[net][0]) - number(start[net][0]) for net in timed if number(start[net][0]) is not None]
    holds = [number(final[net][2]) - number(start[net][2]) for net in timed
             if number(start[net][2]) is not None and number(final[net][2]) is not None]
    setup_move = f"{min(moves):+.1f}" if moves else "-"
    hold_move = f"{min(holds):+.1f}" if holds else "-"
    print(f"{name:14s} {len(nets):5d} {len(nets) - len(timed):7d} {worst(start, 0):>14s} {worst(final, 0):>14s} "
          f"{worst(start, 2):>13s} {worst(final, 2):>13s} {setup_move:>12s} {hold_move:>11s}")
