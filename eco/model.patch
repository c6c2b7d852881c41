diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 21:20:46.231354661 +0000
+++ b/model/gen_cases.py	2026-12-26 21:20:46.249748387 +0000
@@ -118,12 +118,13 @@
         self.ctus = []
         self.jobs = []
         self.windows = []
+        self.heights = []
 
     def add_ctu(self, samples):
         self.ctus.append(samples)
         return len(self.ctus) - 1
 
-    def add_job(self, ctu, block_x, block_y, mvd_x, mvd_y, qp, last, window, tag=None, window_row=None):
+    def add_job(self, ctu, block_x, block_y, mvd_x, mvd_y, qp, last, window, tag=None, window_row=None, height=0):
         if window_row is None:
             window_row = 64 * self.ctu_row + 8 * block_y + self.rng.randint(-64, 64) - 4
         job = model.Job(tag=self.rng.randrange(1024) if tag is None else tag, mvd_x=mvd_x, mvd_y=mvd_y, qp=qp,
@@ -131,6 +132,7 @@
                         window_row=window_row)
         self.jobs.append(job)
         self.windows.append(window)
+        self.heights.append(height)
         return job
 
     def beats(self, filler_rng=None):
@@ -142,11 +144,13 @@
         return src, ref, [job.word() for job in self.jobs]
 
 
-def write_case(name, stream, lambdas, regs, regs_alt=None, junk_seed=None, out_dir=None):
+def write_case(name, stream, lambdas, regs, regs_alt=None, junk_seed=None, out_dir=None, heights_alt=None):
     path = (out_dir or REPO / "tests" / "cases") / name
     path.mkdir(parents=True, exist_ok=True)
     src, ref, jobs = stream.beats(random.Random(junk_seed) if junk_seed is not None else None)
-    results = model.run_stream(src, ref, jobs, lambdas, regs)
+    # Only a case that sets HEIGHT gets a height file, and every other case runs at HEIGHT 0
+    heights = stream.heights if any(stream.heights) else None
+    results = model.run_stream(src, ref, jobs, lambdas, regs, heights=heights)
 
     model.write_hex(path / "counts.hex", [len(src), len(ref), len(jobs), len(results)], 8)
     model.write_hex(path / "lambda.hex", lambdas, 6)
@@ -155,16 +159,24 @@
     model.write_hex(path / "ref.hex", ref, 64)
     model.write_hex(path / "job.hex", jobs, 16)
     model.write_hex(path / "res.hex", [r.word() for r in results], 24)
+    if heights is not None:
+        model.write_hex(path / "height.hex", heights, 4)
     outcome = {"default": results}
     if regs_alt is not None:
-        alternate = model.run_stream(src, ref, jobs, lambdas, regs_alt)
+        alternate = model.run_stream(src, ref, jobs, lambdas, regs_alt, heights=heights)
         model.write_hex(path / "regs_alt.hex", regs_alt.words(), 8)
         model.write_hex(path / "res_alt.hex", [r.word() for r in alternate], 24)
         outcome["alternate"] = alternate
+    if heights_alt is not None:
+        other = model.run_stream(src, ref, jobs, lambdas, regs, heights=heights_alt)
+        model.write_hex(path / "height_alt.hex", heights_alt, 4)
+        model.write_hex(path / "res_height_alt.hex", [r.word() for r in other], 24)
+        outcome["other height"] = other
 
     # read back through the model's own file reader
-    for alt in ([False, True] if regs_alt is not None else [False]):
-        case = model.load_case(path, alt)
+    readings = [(False, False)] + [(True, False)] * (regs_alt is not None) + [(False, True)] * (heights_alt is not None)
+    for alt, other_height in readings:
+        case = model.load_case(path, alt, other_height)
         again = [r.word() for r in model.run_case(case)]
         if again != case.expected:
             raise model.ModelError(f"{path}: results read back differ")
@@ -253,6 +265,185 @@
     return random_case("reset", 47, (32, 32), out_dir)
 
 
+# Row clamping
+# Picture heights in the order the case sets them, each with the window rows of its jobs. Every last valid row from 0
+# to 15 occurs, with windows that end exactly on the last row (row HEIGHT - 16) and one row further, windows below the
+# picture and rows past 2047. The first and last three jobs of every height are clamped differently under the
+# neighbouring height, so jobs in flight when HEIGHT changes show which value they took. Jobs 0 and 1 are clamped to
+# their row 0 under every height, so a HEIGHT left over from before a core reset shows in their results.
+CLAMP_PLAN = (
+    (0, (8191, 8190, 5000, 4330)),
+    (1080, (1065, 1088, 1070, 1064, 1000, 1076, -4, 1079, 1080, 1069, 1072, 1067)),
+    (2160, (2145, 2157, 2152, 2144, 2100, 2160, 2158, 2150, 2147)),
+    (4320, (4305, 4316, 4311, 4304, 4200, 4319, 4328, 4310, 4313)),
+    (8191, (8176, 8185, 8179, 8175, 8000, 8191, 8190, 8180, 8183, 8186)),
+    (45, (30, 31, 40, 29, -8192, -6, 45, 100, 44, 36, 42, 33)),
+    (0, (3000, 8191, 60, 44)),
+)
+CLAMP_CTU_JOBS = 30
+
+
+def last_valid_row(height, window_row):
+    return min(15, model.valid_rows(height, window_row) - 1)
+
+
+def clamp_job(rng, stream, scene, ctu, ctu_stats, height, window_row, last, lambdas, regs):
+    """Adds a job whose result changes if its last valid row is one more or one less."""
+    row = last_valid_row(height, window_row)
+    others = (0, 14) if height == 0 else [r for r in (row - 1, row + 1) if 0 <= r <= 15]
+    for _ in range(100):
+        bx, by = rng.randrange(8), rng.randrange(8)
+        tx, ty = rng.randint(-3, 3), rng.randint(1, 3)
+        window = scene_window(rng, scene, bx, by, tx, ty)
+        if height:
+            # rows past the picture hold whatever the cache sends
+            for r in range(row + 1, 17):
+                window[r] = [rng.randrange(1024) for _ in range(17)]
+        mvd_x, mvd_y = vector_difference(rng), vector_difference(rng)
+        qp = rng.randint(24, 54)
+        probe = model.Job(0, mvd_x, mvd_y, qp, bx, by, ctu % 2, 0, window_row)
+        source = model.block_source(ctu_stats, bx, by)
+
+        def result(last_row):
+            clamped = model.clamp_window(window, last_row + 1)
+            return model.score_job(probe, clamped, source, lambdas[qp], regs).word()
+
+        own = result(row)
+        if all(result(r) != own for r in others):
+            return stream.add_job(ctu, bx, by, mvd_x, mvd_y, qp, last, window, window_row=window_row, height=height)
+    raise model.ModelError(f"no content found in which window row {window_row} shows its clamp at height {height}")
+
+
+def clamp(out_dir):
+    rng = random.Random(89)
+    stream = Stream(rng)
+    lambdas = realistic_lambdas()
+    regs = model.Registers()
+    plan = [(height, window_row) for height, rows in CLAMP_PLAN for window_row in rows]
+    for n, (height, window_row) in enumerate(plan):
+        if n % CLAMP_CTU_JOBS == 0:
+            scene = Scene(rng, contrast=0.6)
+            samples = scene_ctu(rng, scene)
+            ctu_stats = model.SourceCtu(samples)
+            ctu = stream.add_ctu(samples)
+        last = n % CLAMP_CTU_JOBS == CLAMP_CTU_JOBS - 1 or n == len(plan) - 1
+        clamp_job(rng, stream, scene, ctu, ctu_stats, height, window_row, last, lambdas, regs)
+    outcome = write_case("clamp", stream, lambdas, regs, junk_seed=90, out_dir=out_dir)
+
+    # the case under one HEIGHT throughout, for each height it uses
+    case = model.load_case((out_dir or REPO / "tests" / "cases") / "clamp")
+    heights = case.heights
+    expected = case.expected
+    under = {}
+    for height in set(heights):
+        results = model.run_stream(case.src, case.ref, case.jobs, case.lambdas, case.regs,
+                                   heights=[height] * len(heights))
+        under[height] = [r.word() for r in results]
+
+    rows = Counter(last_valid_row(h, r.job.window_row) for h, r in zip(heights, outcome["default"]) if h)
+    require(all(rows[r] for r in range(16)), "every last valid row from 0 to 15 at a nonzero height")
+    for k in range(1, len(heights)):
+        if heights[k] != heights[k - 1]:
+            require(all(under[heights[k]][j] != expected[j] for j in range(max(0, k - 3), k)),
+                    f"the three jobs before job {k} change under its height {heights[k]}")
+            require(all(under[heights[k - 1]][j] != expected[j] for j in range(k, min(len(heights), k + 3))),
+                    f"jobs {k} to {k + 2} change under the height {heights[k - 1]} before them")
+    for height in set(heights) - {0}:
+        require(under[height][0] != expected[0] and under[height][1] != expected[1],
+                f"jobs 0 and 1 change under a height of {height} left over from before a core reset")
+    return outcome
+
+
+# HEIGHT written while jobs wait
+# The bench writes the two heights in turn while jobs stream in. 4095 and 4096 differ in all 13 bits and by one line, so
+# a window row gives a count in range under both, one apart. A HEIGHT mixed from their bits can be any height, and so
+# give any count, and with old and new counts of 7 and 8 so can a count mixed from their bits. Every job therefore
+# gives its own result under each of the 16 counts that are not its old or new one, and a mixed count fails the job.
+SWEEP_HEIGHTS = (4095, 4096)
+SWEEP_LAST_ROWS = (7, 3, 7, 11, 0, 7, 5, 9, 7, 1, 13, 7, 2, 6, 7, 10, 4, 7, 8, 12, 7, 14)
+SWEEP_CTU_JOBS = 32
+
+
+def bit_mixes(a, b, width):
+    """Every value whose bits each come from a or from b."""
+    differ = [bit for bit in range(width) if (a ^ b) >> bit & 1]
+    values = set()
+    for pick in range(1 << len(differ)):
+        value = a
+        for n, bit in enumerate(differ):
+            if pick >> n & 1:
+                value ^= 1 << bit
+        values.add(value)
+    return values
+
+
+def mixed_counts(heights, window_row):
+    """Old and new last valid rows of a window under two heights, and every other row that a mix gives."""
+    old, new = (last_valid_row(height, window_row) for height in heights)
+    counts = bit_mixes(old, new, 4) | {last_valid_row(height, window_row) for height in bit_mixes(*heights, 13)}
+    return old, new, counts - {old, new}
+
+
+def sweep_job(rng, stream, scene, ctu, ctu_stats, window_row, last, lambdas, regs):
+    """Adds a job whose results under the two heights differ, and differ from those of every mixed count."""
+    old, new, mixed = mixed_counts(SWEEP_HEIGHTS, window_row)
+    for _ in range(200):
+        bx, by = rng.randrange(8), rng.randrange(8)
+        tx, ty = rng.randint(-3, 3), rng.randint(1, 3)
+        window = scene_window(rng, scene, bx, by, tx, ty)
+        for r in range(max(old, new) + 1, 17):
+            window[r] = [rng.randrange(1024) for _ in range(17)]
+        mvd_x, mvd_y = vector_difference(rng), vector_difference(rng)
+        qp = rng.randint(24, 54)
+        probe = model.Job(0, mvd_x, mvd_y, qp, bx, by, ctu % 2, 0, window_row)
+        source = model.block_source(ctu_stats, bx, by)
+
+        def result(last_row):
+            clamped = model.clamp_window(window, last_row + 1)
+            return model.score_job(probe, clamped, source, lambdas[qp], regs).word()
+
+        own = {result(old), result(new)}
+        if len(own) == 2 and not any(result(row) in own for row in sorted(mixed)):
+            return stream.add_job(ctu, bx, by, mvd_x, mvd_y, qp, last, window, window_row=window_row,
+                                  height=SWEEP_HEIGHTS[0])
+    raise model.ModelError(f"no content found in which window row {window_row} tells every count apart")
+
+
+def clamp_sweep(out_dir):
+    rng = random.Random(97)
+    stream = Stream(rng)
+    lambdas = realistic_lambdas()
+    regs = model.Registers()
+    rows = [SWEEP_HEIGHTS[0] - 1 - SWEEP_LAST_ROWS[n % len(SWEEP_LAST_ROWS)] for n in range(2 * SWEEP_CTU_JOBS)]
+    for n, window_row in enumerate(rows):
+        if n % SWEEP_CTU_JOBS == 0:
+            scene = Scene(rng, contrast=0.6)
+            samples = scene_ctu(rng, scene)
+            ctu_stats = model.SourceCtu(samples)
+            ctu = stream.add_ctu(samples)
+        sweep_job(rng, stream, scene, ctu, ctu_stats, window_row, n % SWEEP_CTU_JOBS == SWEEP_CTU_JOBS - 1, lambdas,
+                  regs)
+    outcome = write_case("clamp_sweep", stream, lambdas, regs, junk_seed=98, out_dir=out_dir,
+                         heights_alt=[SWEEP_HEIGHTS[1]] * len(rows))
+
+    # the written results, read back, against every count that a mix of the heights or of the counts gives
+    case_dir = (out_dir or REPO / "tests" / "cases") / "clamp_sweep"
+    first = model.load_case(case_dir)
+    second = model.load_case(case_dir, other_height=True)
+    require(all(a != b for a, b in zip(first.expected, second.expected)), "every job changes with the height")
+    mixes = Counter()
+    for n, window_row in enumerate(rows):
+        old, new, mixed = mixed_counts(SWEEP_HEIGHTS, window_row)
+        require((old, new) == (last_valid_row(first.heights[n], window_row),
+                               last_valid_row(second.heights[n], window_row)), f"job {n} counts {old} and {new}")
+        require(len(mixed) == 16 - len({old, new}), f"job {n}: the mixes reach every other count")
+        mixes[len(bit_mixes(old, new, 4) - {old, new})] += 1
+    require(mixes[14] > 0, "a job whose old and new counts differ in all four bits")
+    outcome["notes"] = ["jobs by the number of third counts mixed from their old and new counts alone "
+                        + " ".join(f"{k}:{mixes[k]}" for k in sorted(mixes))]
+    return outcome
+
+
 def single(out_dir):
     rng = random.Random(53)
     stream = Stream(rng)
@@ -481,8 +672,13 @@
     "edges": edges,
     "regs": regs_case,
     "reset": reset,
+    "clamp": clamp,
+    "clamp_sweep": clamp_sweep,
 }
 
+# The revision's build asks for clamp alone, and gets its sweep case with it
+COMPANIONS = {"clamp": ("clamp_sweep",)}
+
 
 # Summary
 
@@ -511,9 +707,19 @@
         print("  " + ", ".join(seen))
     print(f"  largest bits {largest_bits}, ssim {min(r.best.terms['ssim'] for r in results)}"
           f" to {max(r.best.terms['ssim'] for r in results)}")
+    heights = Counter(r.height for r in results)
+    if set(heights) != {0}:
+        rows = Counter(min(15, r.rows - 1) for r in results if r.height)
+        print("  heights " + " ".join(f"{h}:{heights[h]}" for h in sorted(heights)))
+        print("  last valid row " + " ".join(f"{r}:{rows[r]}" for r in range(16)))
     if "alternate" in outcome:
         changed = sum(a.best.number != r.best.number for a, r in zip(outcome["alternate"], results))
         print(f"  winner changes under the alternate registers: {changed}")
+    if "other height" in outcome:
+        changed = sum(a.best.number != r.best.number for a, r in zip(outcome["other height"], results))
+        print(f"  winner changes under the second height: {changed}")
+    for note in outcome.get("notes", ()):
+        print("  " + note)
 
 
 def main():
@@ -524,7 +730,10 @@
     unknown = [name for name in args.cases if name not in CASES]
     if unknown:
         parser.error(f"unknown case {' '.join(unknown)}")
+    names = []
     for name in args.cases or CASES:
+        names += [case for case in (name,) + COMPANIONS.get(name, ()) if case not in names]
+    for name in names:
         summary(name, CASES[name](args.out))
     return 0
 
diff -ruN a/model/spce_model.py b/model/spce_model.py
--- a/model/spce_model.py	2026-12-26 21:20:46.231476870 +0000
+++ b/model/spce_model.py	2026-12-26 21:20:46.249851020 +0000
@@ -101,6 +101,21 @@
     return prediction
 
 
+# Row clamping
+
+def valid_rows(height, window_row):
+    """Window rows inside a picture of height lines, 1 to 17. A height of 0 turns clamping off."""
+    check_width("height", height, 13)
+    if height == 0:
+        return WINDOW_SIZE
+    return min(WINDOW_SIZE, max(1, height - window_row))
+
+
+def clamp_window(window, rows):
+    """The window as the block reads it, with every row from rows on replaced by row rows - 1."""
+    return [window[min(r, rows - 1)] for r in range(WINDOW_SIZE)]
+
+
 # Source statistics
 
 def block_stats(samples):
@@ -304,6 +319,8 @@
     candidates: list
     pass1: Candidate
     best: Candidate
+    height: int = 0
+    rows: int = WINDOW_SIZE
 
     def word(self):
         best = self.best
@@ -397,32 +414,40 @@
     return numbers
 
 
-def score_stream_job(index, src_beats, ref_beats, job_words, lambdas, regs, number, ctus):
+def score_stream_job(index, src_beats, ref_beats, job_words, lambdas, regs, number, ctus, height=0):
     job = Job.from_word(job_words[index])
     if number not in ctus:
         ctus[number] = SourceCtu(unpack_ctu(src_beats[CTU_BEATS * number:CTU_BEATS * (number + 1)]))
-    window = unpack_window(ref_beats[WINDOW_BEATS * index:WINDOW_BEATS * (index + 1)])
+    rows = valid_rows(height, job.window_row)
+    window = clamp_window(unpack_window(ref_beats[WINDOW_BEATS * index:WINDOW_BEATS * (index + 1)]), rows)
     source = block_source(ctus[number], job.block_x, job.block_y)
     lam = check_width("lambda", lambdas[job.qp], 21)
-    return score_job(job, window, source, lam, regs, index, number)
+    result = score_job(job, window, source, lam, regs, index, number)
+    result.height = height
+    result.rows = rows
+    return result
 
 
-def check_stream(src_beats, ref_beats, job_words, lambdas):
+def check_stream(src_beats, ref_beats, job_words, lambdas, heights=None):
     if len(src_beats) % CTU_BEATS:
         raise ModelError(f"{len(src_beats)} source beats is not a whole number of CTUs")
     if len(ref_beats) != WINDOW_BEATS * len(job_words):
         raise ModelError(f"{len(ref_beats)} reference beats for {len(job_words)} jobs")
     if len(lambdas) != LAMBDA_ENTRIES:
         raise ModelError("the lambda table has 64 entries")
+    if heights is not None and len(heights) != len(job_words):
+        raise ModelError(f"{len(heights)} picture heights for {len(job_words)} jobs")
     return assign_ctus(job_words, len(src_beats) // CTU_BEATS)
 
 
-def run_stream(src_beats, ref_beats, job_words, lambdas, regs, only=None):
-    """Score a stream that starts after reset, every job or only job number only. Job n takes window n."""
-    numbers = check_stream(src_beats, ref_beats, job_words, lambdas)
+def run_stream(src_beats, ref_beats, job_words, lambdas, regs, only=None, heights=None):
+    """Score a stream that starts after reset, every job or only job number only. Job n takes window n, and is
+    accepted with HEIGHT at heights[n] (0 for every job when heights is None)."""
+    numbers = check_stream(src_beats, ref_beats, job_words, lambdas, heights)
     ctus = {}
     indices = range(len(job_words)) if only is None else [only]
-    return [score_stream_job(n, src_beats, ref_beats, job_words, lambdas, regs, numbers[n], ctus) for n in indices]
+    return [score_stream_job(n, src_beats, ref_beats, job_words, lambdas, regs, numbers[n], ctus,
+                             0 if heights is None else heights[n]) for n in indices]
 
 
 # Case files
@@ -450,12 +475,21 @@
     ref: list
     jobs: list
     expected: list
+    heights: list = None
 
 
-def load_case(case_dir, alternate=False):
+def load_case(case_dir, alternate=False, other_height=False):
+    """A case as the bench reads it. alternate takes regs_alt.hex and res_alt.hex, and other_height takes
+    height_alt.hex and res_height_alt.hex, the same jobs scored under the case's second height."""
     path = Path(case_dir)
     counts = read_hex(path / "counts.hex")
+    height_file = "height_alt.hex" if other_height else "height.hex"
+    heights = read_hex(path / height_file) if (path / height_file).exists() else None
+    if other_height and heights is None:
+        raise ModelError(f"{path}: no height_alt.hex")
     regs_file, res_file = ("regs_alt.hex", "res_alt.hex") if alternate else ("regs.hex", "res.hex")
+    if other_height:
+        res_file = "res_height_alt.hex"
     case = Case(
         path=path,
         counts=counts,
@@ -465,15 +499,18 @@
         ref=read_hex(path / "ref.hex"),
         jobs=read_hex(path / "job.hex"),
         expected=read_hex(path / res_file),
+        heights=heights,
     )
     found = [len(case.src), len(case.ref), len(case.jobs), len(case.expected)]
     if counts != found or len(case.expected) != len(case.jobs):
         raise ModelError(f"{path}: counts.hex says {counts}, the files hold {found}")
+    if heights is not None and len(heights) != len(case.jobs):
+        raise ModelError(f"{path}: {height_file} holds {len(heights)} heights for {len(case.jobs)} jobs")
     return case
 
 
 def run_case(case, only=None):
-    return run_stream(case.src, case.ref, case.jobs, case.lambdas, case.regs, only)
+    return run_stream(case.src, case.ref, case.jobs, case.lambdas, case.regs, only, case.heights)
 
 
 # Command line
@@ -487,7 +524,8 @@
     source = result.source
     print(f"job {result.index}  tag {job.tag:#05x}  CTU {result.ctu} in half {job.src_half}"
           f"  block ({job.block_x}, {job.block_y})  last {job.last}", file=out)
-    print(f"mvd ({job.mvd_x}, {job.mvd_y})  qp {job.qp}  lambda {result.lam}  window_row {job.window_row}", file=out)
+    print(f"mvd ({job.mvd_x}, {job.mvd_y})  qp {job.qp}  lambda {result.lam}  window_row {job.window_row}"
+          f"  height {result.height}  valid rows {result.rows}", file=out)
     print(f"sum_s {source.sum_s}  sum_ss {source.sum_ss}  weights {list(source.weights)}", file=out)
     print(f"k_sse {regs.k_sse}  k_ssim {regs.k_ssim}  c1 {regs.c1}  c2 {regs.c2}", file=out)
     print(file=out)
@@ -517,13 +555,15 @@
     trace.add_argument("case_dir")
     trace.add_argument("--job", type=int, required=True)
     trace.add_argument("--alt", action="store_true", help="use regs_alt.hex")
+    trace.add_argument("--height-alt", action="store_true", help="use height_alt.hex")
     check = commands.add_parser("check", help="score a case and compare with its expected results")
     check.add_argument("case_dir")
     check.add_argument("--alt", action="store_true", help="use regs_alt.hex and res_alt.hex")
+    check.add_argument("--height-alt", action="store_true", help="use height_alt.hex and res_height_alt.hex")
     args = parser.parse_args(argv)
 
     try:
-        case = load_case(args.case_dir, args.alt)
+        case = load_case(args.case_dir, args.alt, args.height_alt)
         if args.command == "trace":
             if not 0 <= args.job < len(case.jobs):
                 raise ModelError(f"job {args.job} is not in {args.case_dir} ({len(case.jobs)} jobs)")
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 21:20:46.231552882 +0000
+++ b/model/test_model.py	2026-12-26 21:20:46.249915661 +0000
@@ -2,6 +2,7 @@
 
 import random
 import sys
+import tempfile
 import unittest
 from pathlib import Path
 
@@ -211,5 +212,91 @@
             model.assign_ctus(jobs[:4], 4)
 
 
+class Clamping(unittest.TestCase):
+    def test_valid_rows_by_hand(self):
+        cases = [(1080, 1064, 16), (1080, 1065, 15), (1080, 1079, 1), (1080, 1080, 1), (1080, 1088, 1),
+                 (1080, 1000, 17), (2160, 2150, 10), (4320, 4300, 17), (4320, 4310, 10), (8191, 8191, 1),
+                 (8191, -8192, 17), (1, 0, 1), (1, -3, 4)]
+        for height, window_row, rows in cases:
+            self.assertEqual(model.valid_rows(height, window_row), rows, (height, window_row))
+
+    def test_height_zero_never_clamps(self):
+        for window_row in (-8192, -1, 0, 1088, 8191):
+            self.assertEqual(model.valid_rows(0, window_row), 17)
+
+    def test_last_row_formula(self):
+        # the last row that the block reads, 0 to 15, from HEIGHT - 1 - window_row
+        for height in (1, 2, 17, 1080, 2160, 4320, 8191):
+            for window_row in range(-8192, 8192):
+                last = min(15, max(0, height - 1 - window_row))
+                self.assertEqual(min(15, model.valid_rows(height, window_row) - 1), last, (height, window_row))
+
+    def test_height_width(self):
+        with self.assertRaises(model.ModelError):
+            model.valid_rows(8192, 0)
+
+    def test_clamp_window(self):
+        window = random_window(random.Random(7))
+        self.assertEqual(model.clamp_window(window, 17), window)
+        clamped = model.clamp_window(window, 11)
+        self.assertEqual(clamped[:11], window[:11])
+        self.assertTrue(all(row == window[10] for row in clamped[11:]))
+
+    def test_row_16_alone_changes_nothing(self):
+        window = random_window(random.Random(8))
+        clamped = model.clamp_window(window, 16)
+        for fx, fy in [(0, 0), (3, 3), (-3, 3), (2, 1)]:
+            self.assertEqual(model.predict(clamped, fx, fy), model.predict(window, fx, fy))
+
+    def test_window_below_picture(self):
+        # every row a copy of row 0, so each vertical phase gives the integer row's prediction
+        window = model.clamp_window(random_window(random.Random(9)), model.valid_rows(1080, 1088))
+        for fx in range(-3, 4):
+            flat = model.predict(window, fx, 0)
+            self.assertTrue(all(row == flat[0] for row in flat))
+            for fy in range(-3, 4):
+                self.assertEqual(model.predict(window, fx, fy), flat, (fx, fy))
+
+    def test_stream_heights(self):
+        rng = random.Random(10)
+        samples = [[rng.randrange(1024) for _ in range(64)] for _ in range(64)]
+        src = model.pack_ctu(samples)
+        windows = [random_window(rng) for _ in range(2)]
+        ref = [beat for window in windows for beat in model.pack_window(window)]
+        jobs = [model.Job(1, 5, -3, 2, 1, 1, 0, 0, 1070).word(), model.Job(2, 0, 0, 2, 3, 6, 0, 1, 1060).word()]
+        lambdas = [160] * 64
+        regs = model.Registers()
+        base = [r.word() for r in model.run_stream(src, ref, jobs, lambdas, regs)]
+        self.assertEqual([r.word() for r in model.run_stream(src, ref, jobs, lambdas, regs, heights=[0, 0])], base)
+        clamped = model.run_stream(src, ref, jobs, lambdas, regs, heights=[1080, 0])
+        self.assertEqual([r.rows for r in clamped], [10, 17])
+        self.assertNotEqual(clamped[0].word(), base[0])
+        self.assertEqual(clamped[1].word(), base[1])
+        with self.assertRaises(model.ModelError):
+            model.run_stream(src, ref, jobs, lambdas, regs, heights=[1080])
+
+    def test_second_height_files(self):
+        rng = random.Random(11)
+        src = model.pack_ctu([[rng.randrange(1024) for _ in range(64)] for _ in range(64)])
+        ref = model.pack_window(random_window(rng))
+        job = model.Job(3, 0, 0, 2, 1, 1, 0, 1, 1072).word()
+        with tempfile.TemporaryDirectory() as folder:
+            path = Path(folder)
+            files = {"counts.hex": ([len(src), len(ref), 1, 1], 8), "lambda.hex": ([160] * 64, 6),
+                     "regs.hex": (model.Registers().words(), 8), "src.hex": (src, 32), "ref.hex": (ref, 64),
+                     "job.hex": ([job], 16), "res.hex": ([1], 24), "height.hex": ([1080], 4),
+                     "height_alt.hex": ([1081], 4), "res_height_alt.hex": ([2], 24)}
+            for name, (values, digits) in files.items():
+                model.write_hex(path / name, values, digits)
+            first = model.load_case(path)
+            second = model.load_case(path, other_height=True)
+            self.assertEqual((first.heights, first.expected), ([1080], [1]))
+            self.assertEqual((second.heights, second.expected), ([1081], [2]))
+            self.assertEqual(model.run_case(second)[0].rows, 9)
+            (path / "height_alt.hex").unlink()
+            with self.assertRaises(model.ModelError):
+                model.load_case(path, other_height=True)
+
+
 if __name__ == "__main__":
     unittest.main()
