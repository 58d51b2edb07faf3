import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rttmodel.descriptor import unpack  # noqa: E402
from rttmodel.engine import Engine  # noqa: E402


def main(path):
    operations = []
    losses = {}
    results = defaultdict(list)
    slots = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "op":
            operations.append(([int(word, 16) for word in fields[2:]] + [0], dict(losses)))
        elif fields[0] == "loss":
            losses[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "result":
            number, slot, port, kind, value = (int(field) for field in fields[1:])
            results[number].append((slot, port, kind, value))
        elif fields[0] == "slot":
            slots[int(fields[1])] = (int(fields[2], 16), [int(word, 16) for word in fields[3:]])

    engine = Engine(0)
    mismatches = 0
    for number, (words, loss_times) in enumerate(operations):
        expected = sorted((r.slot, r.port, r.kind, r.value)
                          for r in engine.process(unpack(words), loss_times))
        got = sorted(results.get(number, []))
        if expected != got:
            mismatches += 1
            if mismatches <= 10:
                print(f"operation {number}: results {got}, model {expected}")

    word_mismatches = 0
    for slot, status in engine.status.items():
        hardware_status, hardware_words = slots.get(slot, (0, [None] * 20))
        if status.pack() != hardware_status:
            word_mismatches += 1
            if word_mismatches <= 10:
                print(f"slot {slot}: status {hardware_status:05x}, model {status.pack():05x}")
        for number in range(20):
            value = engine.slots[slot].current(number)
            if value is not None and value != hardware_words[number]:
                word_mismatches += 1
                if word_mismatches <= 10:
                    print(f"slot {slot} word {number}: {hardware_words[number]:09x}, model {value:09x}")

    extra = set(slots) - set(engine.status)
    print(f"{len(operations)} operations, {sum(len(v) for v in results.values())} results, "
          f"{len(engine.status)} flows; {mismatches} operations differ, "
          f"{word_mismatches} slot differences, {len(extra)} slots only in hardware")
    if mismatches or word_mismatches or extra or not operations:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
