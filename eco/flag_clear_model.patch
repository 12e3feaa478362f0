diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -257,7 +257,8 @@
     engine = Engine()
     feed(engine, [[header(9, 1), status_word(1)], [status_word(0x3C)]])
     assert engine.error
-    assert engine.beats() == [(1, 1, 0, 0x3C | LANES << 8)]
+    assert engine.beats() == [(1, 1, 0, 0x3C | LANES << 8 | 1 << 12)]
+    assert engine.final_error() == 0
 
     engine = Engine()
     feed(engine, [[status_word(0x11)]])
@@ -286,7 +287,9 @@
     beats = engine.beats()
     assert len(beats) == 2 * 32 + 1
     assert beats[0][2] == 48 + 16 * 8 + 0
-    assert beats[-1] == (1, 1, 0, 5 | LANES << 8 | 1 << 16)
+    # The short configuration came after the request but before the group ahead of it closed
+    assert beats[-1] == (1, 1, 0, 5 | LANES << 8 | 1 << 12 | 1 << 16)
+    assert engine.final_error() == 0
     assert all(beat[3] == 0 for beat in beats[:-1])
 
 
@@ -320,6 +323,70 @@
     assert len(parse_faults()) == 6
 
 
+def zero_chunks(count):
+    state = GroupState()
+    tiles = [[0] * 256 for _ in range(4)]
+    return [encode_chunk(state, tiles)[0] for _ in range(count)]
+
+
+def chunk_packets(lane, chunks):
+    return [[chunk_header(lane, len(words))] + words for words in chunks]
+
+
+def timing_dependent(action):
+    try:
+        action()
+    except TimingDependent:
+        return True
+    return False
+
+
+def test_error_report():
+    band = config_words(0, 8, 1, [(0, 8)] * 4)
+    chunks = zero_chunks(CHUNKS)
+
+    # No setting: bit 12 is 0, and the flag stays 0
+    engine = Engine()
+    feed(engine, [band, [group_word(0, 0, 0, 0)], [status_word(1)]] + chunk_packets(0, chunks))
+    assert engine.reply_errors() == [0] and engine.final_error() == 0
+    assert engine.beats()[-1] == (1, 1, 0, 1 | LANES << 8 | 1 << 16)
+
+    # A second request dropped while the group ahead is open is reported by the first reply
+    engine = Engine()
+    feed(engine, [band, [group_word(0, 0, 0, 0)]] + chunk_packets(0, chunks[:5]))
+    feed(engine, [[status_word(2)], [status_word(3)]] + chunk_packets(0, chunks[5:]))
+    assert [reason for _, reason in engine.faults] == ["second status request"]
+    assert engine.reply_errors() == [1] and engine.final_error() == 0
+
+    # A code error of the group ahead, in a chunk after the request, waits for no timing
+    engine = Engine()
+    feed(engine, [band, [group_word(1, 0, 0, 0)], [status_word(4)]] + chunk_packets(1, chunks[:31]))
+    feed(engine, [[chunk_header(1, 1), 0]])
+    assert engine.faults[-1][1] == "code: four leading zeros"
+    assert engine.reply_errors() == [1] and engine.final_error() == 0
+
+    # With nothing ahead of the request, an error after it may come before or after the reply
+    engine = Engine()
+    feed(engine, [[status_word(5)], [header(9, 0)]])
+    assert timing_dependent(engine.beats) and timing_dependent(engine.final_error)
+
+    # A chunk header with in_last, for a group behind the request and sent while the group
+    # ahead is open: the reply reports the parser's setting, and the lane's may stay on the flag
+    engine = Engine()
+    feed(engine, [band, [group_word(0, 0, 0, 0)], [status_word(6)], [group_word(1, 0, 4, 0)]])
+    feed(engine, chunk_packets(1, chunks[:31]) + chunk_packets(0, chunks[:10]))
+    feed(engine, [[chunk_header(1, 3)]])
+    feed(engine, chunk_packets(0, chunks[10:]))
+    assert [reason for _, reason in engine.faults] == ["early in_last", "code: code runs past the chunk"]
+    assert engine.reply_errors() == [1]
+    assert timing_dependent(engine.final_error)
+
+    # Without a reply every setting stays on the flag
+    engine = Engine()
+    feed(engine, [[header(9, 0)]])
+    assert engine.beats() == [] and engine.final_error() == 1
+
+
 # CASE FILES
 
 def read_hex(path):
diff -ruN a/model/tile_model.py b/model/tile_model.py
--- a/model/tile_model.py
+++ b/model/tile_model.py
@@ -365,8 +365,8 @@
     return [tuple(beat) for beat in beats]
 
 
-def status_beat(tag, groups, lanes=LANES):
-    return (1, 1, 0, tag | lanes << 8 | (groups & 0xFFFF) << 16)
+def status_beat(tag, groups, lanes=LANES, error=0):
+    return (1, 1, 0, tag | lanes << 8 | error << 12 | (groups & 0xFFFF) << 16)
 
 
 # ENGINE
@@ -385,6 +385,7 @@
         self.stride = stride
         self.state = GroupState()
         self.chunks = 0
+        self.closed = None
         self.code_errors = []
 
     def tiles_in_band(self):
@@ -399,10 +400,12 @@
 
 
 class Status:
-    def __init__(self, tag, groups, waiting):
+    def __init__(self, tag, groups, waiting, word, ahead):
         self.tag = tag
         self.groups = groups
         self.waiting = waiting
+        self.word = word
+        self.ahead = ahead
 
 
 class Engine:
@@ -419,6 +422,7 @@
         self.last_status = None
         self.error = False
         self.faults = []
+        self.settings = []
         self.words_seen = 0
 
         self.mode = "header"
@@ -427,9 +431,11 @@
         self.lane = 0
         self.payload = []
 
-    def fault(self, reason):
+    def fault(self, reason, group=None):
+        """group is the group whose lane sets flag_error, None for the parser."""
         self.error = True
         self.faults.append((self.words_seen, reason))
+        self.settings.append((self.words_seen, group))
 
     def feed(self, data, last):
         self.words_seen += 1
@@ -529,9 +535,10 @@
         error = decode_chunk(group.state, words)
         if error is not None:
             group.code_errors.append((group.chunks, error[0], error[1]))
-            self.fault("code: " + error[1])
+            self.fault("code: " + error[1], group)
         group.chunks += 1
         if group.chunks == CHUNKS:
+            group.closed = self.words_seen
             self.open[lane] = None
 
     def status(self, tag):
@@ -544,7 +551,8 @@
                 return
             raise TimingDependent("status request after an earlier reply may or may not be out")
         waiting = [g for g in self.open if g is not None]
-        token = Status(tag, self.accepted_groups, waiting)
+        ahead = [g for g in self.tokens if isinstance(g, Group)]
+        token = Status(tag, self.accepted_groups, waiting, self.words_seen, ahead)
         self.last_status = token
         self.tokens.append(token)
 
@@ -556,13 +564,56 @@
     def incomplete(self):
         return [g for g in self.tokens if isinstance(g, Group) and g.chunks < CHUNKS]
 
+    # ERROR REPORT
+
+    def replies(self):
+        return [token for token in self.tokens if isinstance(token, Status)]
+
+    def surely_before(self, setting, reply):
+        """Whether a setting of flag_error comes before the reply is first offered, whatever
+        the timing of the buses."""
+        word, group = setting
+        if word <= reply.word:
+            return True
+        # The reply waits until every group ahead of it is decoded to its last slot
+        if group is not None:
+            return group in reply.ahead
+        return any(g.closed is not None and word <= g.closed for g in reply.ahead)
+
+    def reply_errors(self):
+        """Bit 12 of each reply in order, the flag_error that its first offer reports."""
+        errors = []
+        reported = set()
+        for index, reply in enumerate(self.replies()):
+            surely = {i for i, setting in enumerate(self.settings) if self.surely_before(setting, reply)}
+            unsure = set(range(len(self.settings))) - surely - reported
+            if index == 0 and surely:
+                errors.append(1)
+            elif unsure or surely - reported:
+                raise TimingDependent("a setting of flag_error may come before or after a reply")
+            else:
+                errors.append(0)
+            reported |= surely
+        return errors
+
+    def final_error(self):
+        """flag_error once every reply has been offered: the settings that no reply reports."""
+        replies = self.replies()
+        if not replies:
+            return int(self.error)
+        last = replies[-1]
+        if all(self.surely_before(setting, last) for setting in self.settings):
+            return 0
+        raise TimingDependent("a setting of flag_error may be reported by the last reply or stay")
+
     def beats(self):
         if self.incomplete():
             raise TimingDependent("a group never completes, so the output stops there")
+        errors = iter(self.reply_errors())
         beats = []
         for token in self.tokens:
             if isinstance(token, Group):
                 beats += token.beats()
             else:
-                beats.append(status_beat(token.tag, token.groups, self.lanes))
+                beats.append(status_beat(token.tag, token.groups, self.lanes, next(errors)))
         return beats
