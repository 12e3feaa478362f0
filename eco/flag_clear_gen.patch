--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -198,6 +198,7 @@
         self.bits = 0
         self.chunk_lengths = []
         self.notes = ""
+        self.held_drops = set()  # word numbers of requests sent while the reply before is held
 
     def packet(self, words, idle=0, last=True):
         for i, data in enumerate(words):
@@ -206,7 +207,9 @@
     def config(self, rotation, width, height, separations, idle=0):
         self.packet(config_words(rotation, width, height, separations), idle)
 
-    def status(self, tag, idle=0):
+    def status(self, tag, idle=0, held_drop=False):
+        if held_drop:
+            self.held_drops.add(len(self.words))
         self.packet([status_word(tag)], idle)
 
     def start(self, lane, job, idle=0):
@@ -252,10 +255,93 @@
             turn += 1
 
 
+# ERROR REPORT
+
+class PacedEngine(Engine):
+    """The engine as the bench drives it. A request that the case answers waits on the bus
+    until every earlier reply has been transferred, so once no group ahead of the earlier
+    request is open it is answered, not dropped. A request in held_drops waits until the
+    reply before it is on the output bus, held there by out_ready, so the parser takes it
+    while that reply is outstanding and already offered: it is dropped and its setting is
+    reported by the next reply."""
+
+    def __init__(self, held_drops=()):
+        super().__init__()
+        self.held_drops = set(held_drops)
+        self.held_settings = set()
+
+    def status(self, tag):
+        if self.words_seen - 1 in self.held_drops:
+            assert self.last_status is not None, "a held drop needs a reply before it"
+            self.fault("second status request")
+            self.held_settings.add(self.words_seen)
+            return
+        previous = self.last_status
+        if previous is not None and not any(g.chunks < CHUNKS and g.tiles_in_band() for g in previous.waiting):
+            self.last_status = None
+        super().status(tag)
+
+    def surely_after(self, setting, index):
+        """Whether a setting comes after the first offer of reply index: it is made by a word
+        accepted no earlier than the next request, which waits until that reply has left."""
+        replies = self.replies()
+        if setting[1] is None and setting[0] in self.held_settings and replies[index].word < setting[0]:
+            return True
+        return index + 1 < len(replies) and setting[0] >= replies[index + 1].word
+
+    def error_report(self):
+        """For each reply (bit 12, bit 12 left to bus timing, a setting may land at the edge of
+        its first offer, it and the reply before report one setting between them, a setting
+        is reported by it or by the reply before), and the end value of flag_error with
+        whether bus timing decides it and whether a setting is reported by the last reply or
+        stays on the flag. The last two are the interval rule: a setting caused by words
+        between answered requests k-1 and k is reported by reply k-1 or reply k."""
+        replies = self.replies()
+        settings = self.settings
+
+        def before(setting, index):
+            return index < 0 or self.surely_before(setting, replies[index])
+
+        def after(setting, index):
+            return index < 0 or self.surely_after(setting, index)
+
+        def candidates(index):
+            return {i for i, s in enumerate(settings) if not after(s, index) and not (index > 0 and before(s, index - 1))}
+
+        report = []
+        for index in range(len(replies)):
+            possible = candidates(index)
+            sure = {i for i in possible if before(settings[i], index) and after(settings[i], index - 1)}
+            open_edge = any(not before(settings[i], index) for i in possible)
+            free = not sure and bool(possible)
+            pair = False
+            some = False
+            if index > 0:
+                both = possible | candidates(index - 1)
+                pair = (report[-1][1] and len(both) == 1 and before(settings[min(both)], index)
+                        and after(settings[min(both)], index - 2))
+                some = any(before(settings[i], index) and after(settings[i], index - 2)
+                           for i in possible & candidates(index - 1))
+            report.append((int(bool(sure)), free, open_edge, pair, some))
+        last = len(replies) - 1
+        if not replies:
+            end = (int(self.error), False, False)
+        elif any(self.surely_after(s, last) for s in settings):
+            end = (1, False, False)
+        elif all(before(s, last) for s in settings):
+            end = (0, False, False)
+        else:
+            end = (0, True, any(not before(settings[i], last) for i in candidates(last)))
+        return report, end
+
+    def reply_errors(self):
+        return [report[0] for report in self.error_report()[0]]
+
+
 # CASE CHECKS
 
 def run_engine(stream):
-    engine = Engine()
+    engine = PacedEngine(stream.held_drops)
     engine.run([(data, last) for _, last, data in stream.words])
     return engine
 
@@ -1068,12 +1154,228 @@
     return stream, engine
 
 
+# ERROR REPORT CASES
+
+def case_report():
+    """Three error cases before a status request and a code error of the group ahead of it sent
+    after it: the reply reports them, and the next reply reports none."""
+    rng = random.Random(9001)
+    stream = Stream()
+    stream.config(0, 4, 1, separations(rng))
+
+    def damage(job, state, words):
+        return replace_code(job, state, 5, 0b0000_1011_0110, 12)[0]
+
+    ahead = stream.start(0, Job(0, 0, 0, contone_group(rng, 2, 10), damage={20: damage}))
+    for _ in range(8):
+        stream.chunk(0, ahead)
+    stream.packet([header(15, 0)])
+    stream.packet([header(3, 1, lane=1), group_word(1, 0, 0, 0)])
+    stream.packet([group_word(0, 1, 4, 0)])
+    stream.status(0x31)
+    while not ahead.done():
+        stream.chunk(0, ahead)
+    stream.status(0x32, idle=40)
+    engine = run_engine(stream)
+    check_lossless(engine, stream, skip=(0,))
+    assert fault_reasons(engine) == ["unknown kind", "length", "group start to an open lane",
+                                     "code: four leading zeros"]
+    report, end = engine.error_report()
+    assert report == [(1, False, False, False, False), (0, False, False, False, False)]
+    assert end == (0, False, False)
+    return stream, engine
+
+
+def case_short_chunk():
+    """Chunk header with in_last for a group behind a status request, sent while the group ahead
+    is open: the reply reports the parser's setting, and the lane's comes before or after it.
+    First with the lane idle and the group ahead slow, then the other way round."""
+    rng = random.Random(9002)
+    stream = Stream()
+    stream.config(0, 8, 1, separations(rng))
+    ahead = stream.start(0, Job(0, 0, 0, contone_group(rng, 2, 10)))
+    stream.status(0x41)
+    behind = stream.start(1, Job(1, 4, 0, contone_group(rng, 2, 10), cut={CHUNKS - 1: 0}))
+    for _ in range(CHUNKS - 1):
+        stream.chunk(1, behind)
+    for _ in range(10):
+        stream.chunk(0, ahead)
+    stream.chunk(1, behind)
+    while not ahead.done():
+        stream.chunk(0, ahead)
+    stream.status(0x42, idle=40)
+
+    # The group ahead has no tile in the band, so the reply leaves once it is decoded, while the
+    # lane behind still decodes a whole group before it reaches the chunk
+    ahead = stream.start(2, Job(2, 200, 0, contone_group(rng, 2, 10)))
+    for _ in range(CHUNKS - 1):
+        stream.chunk(2, ahead)
+    stream.status(0x43)
+    busy = stream.start(3, Job(3, 4, 0, contone_group(rng, 2, 10)))
+    while not busy.done():
+        stream.chunk(3, busy)
+    behind = stream.start(3, Job(3, 0, 0, contone_group(rng, 2, 10), cut={0: 0}))
+    stream.chunk(3, behind)
+    stream.chunk(2, ahead)
+    while not behind.done():
+        stream.chunk(3, behind)
+    stream.status(0x44, idle=40)
+    engine = run_engine(stream)
+    check_lossless(engine, stream, skip=(1, 4))
+    assert fault_reasons(engine) == ["early in_last", "code: code runs past the chunk"] * 2
+    report, end = engine.error_report()
+    assert report == [(1, False, True, False, False), (0, True, False, False, True)] * 2
+    assert end == (0, False, False)
+    return stream, engine
+
+
+def case_error_timing():
+    """Pairs of status requests with an unknown kind between them, 0 to 63 cycles after the
+    first: one of the two replies reports it, and some land on a first offer or a held reply."""
+    stream = Stream()
+    for gap in range(64):
+        stream.status(2 * gap)
+        stream.packet([header(15, 0)], idle=gap)
+        stream.status(2 * gap + 1)
+    engine = run_engine(stream)
+    assert fault_reasons(engine) == ["unknown kind"] * 64
+    report, end = engine.error_report()
+    assert report[0] == (0, True, True, False, False)
+    assert report[1:] == [(0, True, False, True, True), (0, True, True, False, False)] * 63 + [(0, True, False, True, True)]
+    assert end == (0, False, False)
+    return stream, engine
+
+
+def case_report_reset():
+    """Traffic for the reset test: an error case, then a status request behind eight groups,
+    so a reset in mid-traffic falls between the error and its reply."""
+    rng = random.Random(9004)
+    stream = Stream()
+    stream.config(0, 8, 2, separations(rng))
+    stream.packet([header(0, 0)])
+
+    def hook(stream, turn, lane):
+        if (turn, lane) == (CHUNKS + 6, 0):
+            stream.status(0x51)
+
+    jobs = {lane: [Job(lane, 4 * (lane % 2), lane // 2, contone_group(rng)) for _ in range(4)]
+            for lane in range(LANES)}
+    stream.press(jobs, hook=hook)
+    engine = run_engine(stream)
+    check_lossless(engine, stream)
+    assert fault_reasons(engine) == ["unknown kind"]
+    status = engine.replies()
+    assert len(status) == 1 and len(status[0].ahead) == 2 * LANES
+    report, end = engine.error_report()
+    assert report == [(1, False, False, False, False)] and end == (0, False, False)
+    return stream, engine
+
+
+def case_drop_held():
+    """Second status requests sent while the reply before is held on the output bus: the parser
+    takes each after that reply's first offer, so it drops it and the next reply reports the
+    drop. First after a reply that reports nothing, then after one that reports an unknown kind.
+    An unknown kind after the last request is reported by its reply or stays on the flag."""
+    stream = Stream()
+    stream.status(0x61)
+    stream.status(0x62, held_drop=True)
+    stream.status(0x63, idle=20)
+    stream.packet([header(15, 0)])
+    stream.status(0x64)
+    stream.status(0x65, held_drop=True)
+    stream.status(0x66, idle=20)
+    stream.packet([header(15, 0)])
+    engine = run_engine(stream)
+    assert fault_reasons(engine) == ["second status request", "unknown kind", "second status request",
+                                     "unknown kind"]
+    assert [reply.tag for reply in engine.replies()] == [0x61, 0x63, 0x64, 0x66]
+    report, end = engine.error_report()
+    assert report == [(0, False, False, False, False), (1, False, True, False, False),
+                      (0, True, False, False, True), (1, False, True, False, False)]
+    assert end == (0, True, True)
+    return stream, engine
+
+
+def case_long_chunk():
+    """Chunk whose length names one word too few, with in_last on the word after (the third case
+    set at two units): the parser's setting at the named word and the lane's where the codes run
+    past it. First for a group behind a request with the group ahead open, so the reply reports
+    the parser's setting and the lane's comes before or after it; then after a reply whose groups
+    are all decoded, so one of the two replies around the chunk must report it."""
+    rng = random.Random(9005)
+    stream = Stream()
+    stream.config(0, 8, 1, separations(rng))
+
+    def short_by_one(job, state, words):
+        assert len(words) >= 2
+        return words[:-1]
+
+    junk = [0x5555_5555_5555_5555]
+    ahead = stream.start(0, Job(0, 0, 0, contone_group(rng, 2, 10)))
+    stream.status(0x71)
+    behind = stream.start(1, Job(1, 4, 0, contone_group(rng, 2, 10), damage={CHUNKS - 1: short_by_one},
+                                 no_last={CHUNKS - 1}, junk={CHUNKS - 1: junk}))
+    for _ in range(CHUNKS - 1):
+        stream.chunk(1, behind)
+    for _ in range(10):
+        stream.chunk(0, ahead)
+    stream.chunk(1, behind)
+    while not ahead.done():
+        stream.chunk(0, ahead)
+    stream.status(0x72, idle=40)
+
+    late = stream.start(2, Job(2, 0, 0, contone_group(rng, 2, 10), damage={0: short_by_one},
+                               no_last={0}, junk={0: junk}))
+    stream.chunk(2, late)
+    stream.status(0x73)
+    while not late.done():
+        stream.chunk(2, late)
+    stream.status(0x74, idle=40)
+    engine = run_engine(stream)
+    check_lossless(engine, stream, skip=(1, 2))
+    assert fault_reasons(engine) == ["code: code runs past the chunk", "no in_last"] * 2
+    report, end = engine.error_report()
+    assert report == [(1, False, True, False, False), (0, True, True, False, True),
+                      (0, True, False, False, True), (0, False, False, False, False)]
+    assert end == (0, False, False)
+    return stream, engine
+
+
+def case_later_cases():
+    """A group start to a lane whose group still lacks its last chunk, so the 32 chunks sent for
+    the new group close the open one and the other 31 go to a lane with no open group, one
+    setting each. Requests between them put those settings in three request intervals."""
+    rng = random.Random(9006)
+    stream = Stream()
+    stream.config(0, 8, 1, separations(rng))
+    first = stream.start(0, Job(0, 0, 0, contone_group(rng, 2, 10)))
+    for _ in range(CHUNKS - 1):
+        stream.chunk(0, first)
+    stream.status(0x81)
+    second = stream.start(0, Job(0, 4, 0, contone_group(rng, 2, 10)))
+    for _ in range(11):
+        stream.chunk(0, second)
+    stream.status(0x82, idle=40)
+    while not second.done():
+        stream.chunk(0, second)
+    stream.status(0x83, idle=40)
+    engine = run_engine(stream)
+    reasons = fault_reasons(engine)
+    assert reasons[0] == "group start to an open lane"
+    assert reasons.count("chunk with no open group") == CHUNKS - 1
+    assert len(engine_groups(engine)) == 1 and engine_groups(engine)[0].chunks == CHUNKS
+    report, end = engine.error_report()
+    assert report == [(1, False, True, False, False), (0, True, True, False, True),
+                      (0, True, False, False, True)]
+    assert end == (0, False, False)
+    return stream, engine
+
+
 # CASE TABLE
 
-# A case holds at most one status request that gets a reply, because whether an earlier reply
-# has left the output bus depends on the bench's backpressure. A second request is sent only
-# while a group ahead of the first is still open, where its drop is certain. The engine model
-# raises TimingDependent for anything else.
+# The bench holds a request that the case answers until every earlier reply has left the output
+# bus, so a case may hold several. A second request is dropped only when it is sent while a
+# group ahead of the first is still open, where its drop is certain whatever the backpressure.
 
 CASES = [
     ("workload", case_workload),
@@ -1104,6 +1406,13 @@
     ("count", case_count),
     ("lane_ahead", case_lane_ahead),
     ("padding", case_padding),
+    ("report", case_report),
+    ("short_chunk", case_short_chunk),
+    ("error_timing", case_error_timing),
+    ("report_reset", case_report_reset),
+    ("drop_held", case_drop_held),
+    ("long_chunk", case_long_chunk),
+    ("later_cases", case_later_cases),
 ]
 
 # Made only when named: the five-lane workloads, and the order past the bound, whose bench
@@ -1147,18 +1456,34 @@
     folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
 
+    # Bit 65 marks a request that the bench sends only once the reply before it is on the
+    # output bus, held there by out_ready, so that it is dropped.
     lines = []
-    for idle, last, data in stream.words:
+    for number, (idle, last, data) in enumerate(stream.words):
         assert 0 <= idle <= 255
-        lines.append("%020x" % (idle << 72 | last << 64 | data))
+        held_drop = int(number in stream.held_drops)
+        lines.append("%020x" % (idle << 72 | held_drop << 65 | last << 64 | data))
     with open(os.path.join(folder, "input.hex"), "w") as handle:
         handle.write(title + "\n".join(lines) + "\n")
 
-    lines = ["%024x" % (status << 89 | last << 88 | addr << 64 | data) for status, last, addr, data in beats]
+    # Above the beat, a reply line holds how the bench judges its error bit: bit 90 bit 12 is
+    # left to bus timing, bit 91 a setting may land at the edge of its first offer, bit 92 it
+    # and the reply before report one setting between them, bit 93 a setting that one of the
+    # two must report.
+    report, (end_error, end_free, end_some) = engine.error_report()
+    marks = iter([free | open_edge << 1 | pair << 2 | some << 3 for _, free, open_edge, pair, some in report])
+    lines = []
+    for status, last, addr, data in beats:
+        mark = next(marks) if status else 0
+        lines.append("%024x" % (mark << 90 | status << 89 | last << 88 | addr << 64 | data))
     with open(os.path.join(folder, "expect.hex"), "w") as handle:
         handle.write(title + "\n".join(lines) + "\n")
 
-    meta = [len(stream.words), len(beats), int(engine.error), pixel_beats, LANES, 0, 0, 0]
+    # Line 2 is flag_error at the end, line 5 bit 0 whether the case sets it at all, bit 1
+    # whether bus timing decides its end value and bit 2 a setting that the last reply reports
+    # or that stays on the flag.
+    meta = [len(stream.words), len(beats), end_error, pixel_beats, LANES,
+            int(engine.error) | end_free << 1 | end_some << 2, 0, 0]
     with open(os.path.join(folder, "meta.hex"), "w") as handle:
         handle.write(title + "\n".join("%08x" % value for value in meta) + "\n")
 
@@ -1168,7 +1493,7 @@
         "words": len(stream.words),
         "beats": len(beats),
         "pixel_beats": pixel_beats,
-        "error": int(engine.error),
+        "error": end_error,
         "bpp": 64.0 * sum(stream.chunk_lengths) / pixels if pixels else 0.0,
         "code": stream.bits / pixels if pixels else 0.0,
         "notes": stream.notes,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -425,20 +425,25 @@
 
 
 def test_case_files():
+    import gen_cases
     folders = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "")))
     assert len(folders) >= 20, "cases missing, run model/gen_cases.py"
     for folder in folders:
         words = read_hex(os.path.join(folder, "input.hex"))
         expect = read_hex(os.path.join(folder, "expect.hex"))
         meta = read_hex(os.path.join(folder, "meta.hex"))
-        engine = Engine()
+        engine = gen_cases.PacedEngine(number for number, word in enumerate(words) if word >> 65 & 1)
         for word in words:
-            assert word >> 65 & 0x7F == 0
+            assert word >> 66 & 0x3F == 0
             engine.feed(word & ((1 << 64) - 1), word >> 64 & 1)
-        beats = [status << 89 | last << 88 | addr << 64 | data for status, last, addr, data in engine.beats()]
+        report, (end_error, end_free, end_some) = engine.error_report()
+        marks = iter([free | open_edge << 1 | pair << 2 | some << 3 for _, free, open_edge, pair, some in report])
+        beats = [(next(marks) if status else 0) << 90 | status << 89 | last << 88 | addr << 64 | data
+                 for status, last, addr, data in engine.beats()]
         assert beats == expect, folder
         pixel_beats = sum(1 for beat in beats if not beat >> 89 & 1)
-        assert meta == [len(words), len(beats), int(engine.error), pixel_beats, LANES, 0, 0, 0], folder
+        assert meta == [len(words), len(beats), end_error, pixel_beats, LANES,
+                        int(engine.error) | end_free << 1 | end_some << 2, 0, 0], folder
 
 
 def main():
