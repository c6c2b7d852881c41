"""Self-test of the reference model: python3 -m unittest model/test_model.py"""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spce_model as model  # noqa: E402


def random_window(rng):
    return [[rng.randrange(1024) for _ in range(17)] for _ in range(17)]


# luma filter coefficients of the standard, typed in separately from the model's
STANDARD_TAPS = (
    None,
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)


def hevc_prediction(window, fx, fy):
    """The standard's luma sample interpolation, case by case, then the default uni-prediction rounding."""
    taps = STANDARD_TAPS
    x_frac, y_frac = fx & 3, fy & 3
    x_int, y_int = 4 + (fx >> 2), 4 + (fy >> 2)

    def ref(x, y):
        return window[y][x]

    prediction = []
    for j in range(8):
        row = []
        for i in range(8):
            x, y = x_int + i, y_int + j
            if x_frac == 0 and y_frac == 0:
                value = ref(x, y) << 4
            elif y_frac == 0:
                value = sum(taps[x_frac][k] * ref(x + k - 3, y) for k in range(8)) >> 2
            elif x_frac == 0:
                value = sum(taps[y_frac][k] * ref(x, y + k - 3) for k in range(8)) >> 2
            else:
                temp = [sum(taps[x_frac][k] * ref(x + k - 3, y + n - 3) for k in range(8)) >> 2 for n in range(8)]
                value = sum(taps[y_frac][k] * temp[k] for k in range(8)) >> 6
            row.append(min(1023, max(0, (value + 8) >> 4)))
        prediction.append(row)
    return prediction


def ctu_with_block(rng, block_x, block_y, block):
    samples = [[rng.randrange(1024) for _ in range(64)] for _ in range(64)]
    for j in range(8):
        for i in range(8):
            samples[8 * block_y + j][8 * block_x + i] = block[j][i]
    return model.SourceCtu(samples)


class Prediction(unittest.TestCase):
    def test_taps_sum_to_64(self):
        for phase, taps in enumerate(model.TAPS):
            self.assertEqual(sum(taps), 64, f"phase {phase}")

    def test_integer_candidate_copies_window(self):
        window = random_window(random.Random(1))
        prediction = model.predict(window, 0, 0)
        for j in range(8):
            for i in range(8):
                self.assertEqual(prediction[j][i], window[4 + j][4 + i])

    def test_matches_standard_cases(self):
        rng = random.Random(2)
        windows = [random_window(rng) for _ in range(3)]
        windows.append([[1023 * ((r + c) % 2) for c in range(17)] for r in range(17)])
        for window in windows:
            for fy in range(-3, 4):
                for fx in range(-3, 4):
                    self.assertEqual(model.predict(window, fx, fy), hevc_prediction(window, fx, fy), (fx, fy))

    def test_row_and_column_16_unused(self):
        rng = random.Random(3)
        window = random_window(rng)
        other = [row[:16] + [rng.randrange(1024)] for row in window[:16]] + [random_window(rng)[0]]
        for fx, fy in [(3, 3), (-3, -3), (3, -3), (-3, 3), (2, 1)]:
            self.assertEqual(model.predict(window, fx, fy), model.predict(other, fx, fy))


class Arithmetic(unittest.TestCase):
    def test_reciprocal_within_6(self):
        for m in range(32768, 65536):
            r = model.reciprocal(m)
            self.assertLessEqual(abs(r - 2 ** 31 / m), 6, m)
            self.assertLessEqual(m * r, 2 ** 31, m)

    def test_reciprocal_by_hand(self):
        # m = 60280: x = 117 mod 64 = 53, T = 131307 // 470 = 279, R = 279 * 16736312 >> 17 = 35624
        self.assertEqual(model.reciprocal(60280), 35624)
        # c2 / c2 normalises to 60280 / 60280, and 60280 * 35624 >> 17 = 16383
        self.assertEqual(model.ratio(3857925, 3857925), 16383)
        self.assertEqual(model.ratio(0, 0), 16384)
        self.assertEqual(model.ratio(5, 0), 16384)
        self.assertEqual(model.ratio(0, 7), 0)

    def test_bits(self):
        expected = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, 8: 9, 4095: 25, -4096: 27}
        for v, length in expected.items():
            self.assertEqual(model.bits(v), length, v)

    def test_rate_and_distortion_by_hand(self):
        # bits(3 - 2) + bits(-1 + 1) = 3 + 1, lambda 10.0
        self.assertEqual(model.rate(160, 3, -1, -2, 1), 40)
        regs = model.Registers()
        source = model.BlockSource([[100] * 8 for _ in range(8)], (20, 20, 20, 20), 6400, 640000)
        sums = model.accumulate([[100] * 8 for _ in range(8)], source)
        self.assertEqual(sums, {"sum_p": 6400, "sum_pp": 640000, "sum_ps": 640000, "sse": 0, "wsse": 0})
        terms = model.score(sums, source, regs)
        self.assertEqual(terms["num1"], 2 * 6400 * 6400 + 428658)
        self.assertEqual(terms["den1"], terms["num1"])
        self.assertEqual((terms["num2"], terms["den2"]), (3857925, 3857925))
        self.assertEqual(terms["q2"], 16383)
        # (16384 - ssim) * 256 >> 6 with ssim = q1 * 16383 >> 14
        ssim = terms["q1"] * 16383 >> 14
        self.assertEqual(terms["ssim"], ssim)
        self.assertEqual(terms["dist"], (16384 - ssim) * 256 >> 6)

    def test_weights(self):
        self.assertEqual(model.block_stats([300] * 16)[2], 20)
        self.assertEqual(model.block_stats([0, 1023] * 8), (8 * 1023, 8 * 1023 * 1023, 7))
        # a = 16 * 2 - 2 * 2 = 28 has five bits
        self.assertEqual(model.block_stats([1, 1] + [0] * 14)[2], 18)


class Search(unittest.TestCase):
    def run_search(self, costs):
        def evaluate(number, fx, fy):
            return model.Candidate(number, fx, fy, costs(number, fx, fy))
        return model.search(evaluate)

    def test_tie_keeps_lower_number(self):
        _, pass1, best = self.run_search(lambda n, fx, fy: 5 if n in (3, 6) else 9)
        self.assertEqual((pass1.number, best.number), (3, 3))
        self.assertEqual((best.fx, best.fy), (2, -2))

    def test_pass2_tie_keeps_pass1_winner(self):
        _, pass1, best = self.run_search(lambda n, fx, fy: 5 if n in (4, 12, 13) else 9)
        self.assertEqual((pass1.number, best.number), (4, 4))

    def test_pass2_around_winner(self):
        candidates, pass1, best = self.run_search(lambda n, fx, fy: 100 - n if n < 9 else (1 if n == 15 else 50))
        self.assertEqual(pass1.number, 8)
        self.assertEqual([(c.fx, c.fy) for c in candidates[9:]],
                         [(1, 1), (2, 1), (3, 1), (1, 2), (3, 2), (1, 3), (2, 3), (3, 3)])
        self.assertEqual((best.number, best.fx, best.fy), (15, 2, 3))

    def test_flat_job_ties_to_integer(self):
        window = [[400] * 17 for _ in range(17)]
        ctu = model.SourceCtu([[400] * 64 for _ in range(64)])
        job = model.Job(0, 0, 0, 0, 0, 0, 0, 1, 0)
        result = model.score_job(job, window, model.block_source(ctu, 0, 0), 0, model.Registers())
        self.assertTrue(all(c.cost == result.best.cost for c in result.candidates))
        self.assertEqual(result.best.number, 0)

    def test_source_equal_to_prediction(self):
        rng = random.Random(4)
        window = random_window(rng)
        for number in (0, 3, 7):
            fx, fy = model.PASS1_OFFSETS[number]
            ctu = ctu_with_block(rng, 5, 2, model.predict(window, fx, fy))
            job = model.Job(9, 40, -17, 0, 5, 2, 0, 1, 0)
            result = model.score_job(job, window, model.block_source(ctu, 5, 2), 0, model.Registers())
            self.assertEqual(result.candidates[number].terms["sse"], 0)
            self.assertEqual(result.candidates[number].terms["wsse"], 0)
            self.assertEqual(result.best.number, number)


class Words(unittest.TestCase):
    def test_job_word_round_trip(self):
        job = model.Job(tag=0x2A5, mvd_x=-4096, mvd_y=4095, qp=63, block_x=7, block_y=2, src_half=1, last=1,
                        window_row=-8192)
        self.assertEqual(model.Job.from_word(job.word()), job)
        self.assertEqual(job.word() >> 10 & 0x1FFF, 0x1000)

    def test_window_round_trip(self):
        rng = random.Random(5)
        window = random_window(rng)
        beats = model.pack_window(window, rng.getrandbits)
        self.assertEqual(len(beats), 12)
        self.assertEqual(model.unpack_window(beats), window)
        self.assertEqual(beats[0] & 0x3FF, window[0][0])
        self.assertEqual(beats[1] >> 4 & 0x3FF, window[1][9])
        # W(8, 1) straddles the two beats of line 0
        self.assertEqual((beats[0] >> 250 | beats[1] << 6) & 0x3FF, window[1][8])

    def test_ctu_round_trip(self):
        rng = random.Random(6)
        samples = [[rng.randrange(1024) for _ in range(64)] for _ in range(64)]
        beats = model.pack_ctu(samples, rng.getrandbits)
        self.assertEqual(model.unpack_ctu(beats), samples)
        self.assertEqual(beats[9] >> 16 * 3 & 0x3FF, samples[1][11])

    def test_halves_alternate(self):
        def word(half, last):
            return model.Job(0, 0, 0, 0, 0, 0, half, last, 0).word()
        jobs = [word(0, 0), word(1, 1), word(0, 1), word(0, 1), word(1, 1)]
        self.assertEqual(model.assign_ctus(jobs, 4), [0, 1, 0, 2, 3])
        with self.assertRaises(model.ModelError):
            model.assign_ctus(jobs + [word(0, 1)], 4)
        with self.assertRaises(model.ModelError):
            model.assign_ctus(jobs[:4], 4)


if __name__ == "__main__":
    unittest.main()
