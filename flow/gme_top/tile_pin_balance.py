# flavours for the tile clock tree's buffers, from the table of eco_hold.tcl
import sys

CORNERS = ("ss", "ff")
TOLERANCE = 0.05


def read_table(path):
    pins, buffers, latest = {}, [], {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "pin":
            pins[int(words[1])] = [float(value) for value in words[2:6]]
        elif words[0] == "latest":
            latest = dict(zip(CORNERS, map(float, words[1:3])))
        elif words[0] == "buffer":
            buffers.append({"name": words[1], "level": int(words[2]),
                            "pins": [int(index) for index in words[3:]], "options": []})
        elif words[0] == "option":
            shifts = {}
            for entry in words[2:]:
                index, *values = entry.split(":")
                shifts[int(index)] = [float(value) for value in values]
            buffers[-1]["options"].append((words[1], shifts))
        else:
            raise SystemExit(f"unknown line in {path}: {line.strip()}")
    return pins, buffers, latest


def main():
    pins, buffers, latest = read_table(sys.argv[1])
    if not pins or not buffers or not latest:
        raise SystemExit("empty or incomplete table")

    # top-down order, each pin's own buffer right after the buffer above it
    by_name = {buffer["name"]: buffer for buffer in buffers}
    order = []

    def place(buffer):
        if buffer in order:
            return
        parents = [other for other in buffers
                   if other["level"] == buffer["level"] + 1 and set(buffer["pins"]) <= set(other["pins"])]
        for parent in parents:
            place(parent)
        order.append(buffer)

    for buffer in sorted(buffers, key=lambda entry: (entry["pins"][0], entry["level"])):
        place(buffer)
    settled_at = {}
    for position, buffer in enumerate(order):
        for index in buffer["pins"]:
            settled_at[index] = position

    best = {"spread": float("inf"), "changes": 0, "choice": None}
    shifts = {index: [0.0] * 4 for index in pins}
    choice = [0] * len(order)

    def bounds(indices):
        spread = 0.0
        for corner_index, corner in enumerate(CORNERS):
            early = [pins[index][2 * corner_index] + shifts[index][2 * corner_index] for index in indices]
            late = [pins[index][2 * corner_index + 1] + shifts[index][2 * corner_index + 1] for index in indices]
            if max(late) > latest[corner] + TOLERANCE:
                return None
            spread = max(spread, max(late) - min(early))
        return spread

    def search(position, changes, settled):
        if settled:
            spread = bounds(settled)
            if spread is None or spread > best["spread"] + TOLERANCE:
                return
            if abs(spread - best["spread"]) <= TOLERANCE and changes >= best["changes"]:
                return
        if position == len(order):
            if spread < best["spread"] - TOLERANCE or changes < best["changes"]:
                best.update(spread=spread, changes=changes, choice=list(choice))
            return
        buffer = order[position]
        newly = [index for index in buffer["pins"] if settled_at[index] == position]
        for option_index, (_, option_shifts) in enumerate(buffer["options"]):
            for index, values in option_shifts.items():
                for slot in range(4):
                    shifts[index][slot] += values[slot]
            choice[position] = option_index
            search(position + 1, changes + (option_index > 0), settled + newly)
            for index, values in option_shifts.items():
                for slot in range(4):
                    shifts[index][slot] -= values[slot]

    search(0, 0, [])
    if best["choice"] is None:
        raise SystemExit("no flavour set keeps every pin within the latest arrival")
    for position, buffer in enumerate(order):
        print(buffer["name"], buffer["options"][best["choice"][position]][0])
    print("spread", f"{best['spread']:.2f}", "changes", best["changes"])


if __name__ == "__main__":
    main()
