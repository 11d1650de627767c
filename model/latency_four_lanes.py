#!/usr/bin/env python3
"""First-beat latency at 4 lanes against 42 + floor(N/8), over every split of N candidates into nine rows."""

FIXED = 32
LANES = 4
ROWS = 9
K = 32
LARGEST = 400


def packet_wait(hits):
    beats = 1 if hits <= 14 else 2 if hits <= 30 else 3
    return beats - 1


def walk_extremes():
    # Longest and shortest walk for each N, with a split that gives the longest
    longest = {0: (0, ())}
    shortest = {0: 0}
    for _ in range(ROWS):
        next_longest = {}
        next_shortest = {}
        for total, (walk, split) in longest.items():
            for count in range(LARGEST - total + 1):
                key = total + count
                beats = walk + -(-count // LANES)
                if key not in next_longest or beats > next_longest[key][0]:
                    next_longest[key] = (beats, split + (count,))
        for total, walk in shortest.items():
            for count in range(LARGEST - total + 1):
                key = total + count
                beats = walk + -(-count // LANES)
                if key not in next_shortest or beats < next_shortest[key]:
                    next_shortest[key] = beats
        longest, shortest = next_longest, next_shortest
    return longest, shortest


def main():
    longest, shortest = walk_extremes()
    for every_hit in (False, True):
        def wait(total):
            return packet_wait(min(total, K)) if every_hit else 0

        def late(total, walk):
            return FIXED + walk + wait(total) - (42 + total // 8)

        label = "every candidate a hit" if every_hit else "one-beat lists"
        smallest = next(total for total in range(LARGEST + 1) if late(total, longest[total][0]) > 0)
        walk, split = longest[smallest]
        always = max(total for total in range(LARGEST + 1) if late(total, shortest[total]) <= 0)
        print(f"{label}: smallest miss N {smallest}, rows {sorted(split)}, W {walk}, "
              f"{FIXED + walk + wait(smallest)} cycles against {42 + smallest // 8}; "
              f"every N above {always} misses")

    print(f"nine rows of 32: {FIXED + 72} cycles, {FIXED + 72 + packet_wait(K)} as three beats, "
          f"against {42 + 9 * 32 // 8}")


if __name__ == "__main__":
    main()
