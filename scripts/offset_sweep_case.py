"""Probe case for surviving mutants: every true offset from -3 to 3 in x and y, twice.

Writes a copy of tests/cases into OUT with the case 'single' replaced by 98 jobs whose windows hold the source block
at each quarter-pel offset, so that every lane scores a winning candidate at every vertical offset that it gets.
A mutant bench runs it with +test=single +cases=OUT. The committed cases are not touched.

    python3 scripts/offset_sweep_case.py OUT
"""
import random
import shutil
import sys
from collections import Counter
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))
import gen_cases  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(REPO / "tests" / "cases", out)
    rng = random.Random(91)
    stream = gen_cases.Stream(rng)
    offsets = [(tx, ty) for ty in range(-3, 4) for tx in range(-3, 4)]
    scenes = []
    for _ in range(2):
        scene = gen_cases.Scene(rng)
        scenes.append((scene, stream.add_ctu(gen_cases.scene_ctu(rng, scene))))
    for rep, (scene, ctu) in enumerate(scenes):
        for n, (tx, ty) in enumerate(offsets):
            bx, by = rng.randrange(8), rng.randrange(8)
            stream.add_job(ctu, bx, by, rng.randint(-8, 8), rng.randint(-8, 8), rng.randint(24, 40),
                           n == len(offsets) - 1, gen_cases.scene_window(rng, scene, bx, by, tx, ty))
    outcome = gen_cases.write_case("single", stream, gen_cases.realistic_lambdas(), gen_cases.model.Registers(),
                                   junk_seed=92, out_dir=out)
    winners = Counter((r.best.fx, r.best.fy) for r in outcome["default"])
    print(f"{sum(winners.values())} jobs, {len(winners)} winning offsets:",
          " ".join(f"({x},{y}):{k}" for (x, y), k in sorted(winners.items())))


if __name__ == "__main__":
    main()
