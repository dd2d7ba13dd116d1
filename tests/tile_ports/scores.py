"""Holds every tile result of a monitored bench run to the reference model's score hint: scores.py LOG"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import edgecheck_model as model  # noqa: E402

TILES = 8


def expected_score(words, root, hit, reach, pose):
    geometry = model.Geometry(words)
    angles = [(pose >> (16 * j)) & 0xFFFF for j in range(model.JOINTS)]
    lo, hi, _, _, _ = model.decode_node(root)
    centres = model.sphere_centres(geometry, angles)
    touched = sum(model.sphere_touches_box(centre, radius + reach, lo, hi)
                  for centre, radius in zip(centres, geometry.radius))
    if hit and touched == 0:
        return None
    return min(255, 16 * touched) if hit else 0


def main(path):
    words = [[0] * model.GEO_WORDS for _ in range(TILES)]
    roots = [0] * TILES
    results = 0
    misses = []
    for line in open(path, errors="replace"):
        fields = line.split()
        if not fields or not fields[0].startswith("TILE-") or fields[0] not in ("TILE-CFG", "TILE-ROOT", "TILE-RESULT"):
            continue
        tile = int(fields[1])
        if fields[0] == "TILE-CFG":
            words[tile][int(fields[2])] = int(fields[3], 16)
        elif fields[0] == "TILE-ROOT":
            roots[tile] = int(fields[2], 16)
        else:
            hit, score, reach, pose = int(fields[2]), int(fields[3]), int(fields[4], 16), int(fields[5], 16)
            expected = expected_score(words[tile], roots[tile], hit, reach, pose)
            results += 1
            if expected != score:
                misses.append(f"tile {tile}: a {'hit' if hit else 'free result'} with score {score}, where the model "
                              + ("finds no sphere touching the root" if expected is None else f"gives {expected}"))
    if misses:
        print(f"TILE-PORTS FAIL: {len(misses)} of {results} scores differ from the model; first, {misses[0]}")
        return 1
    print(f"TILE-SCORES {results} results match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
