--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -23,6 +23,8 @@
 NONE = 0xFFFFFFFF
 MASK128 = (1 << 128) - 1
 ASSUMED_LH = 25
+ERROR_WORD = 0xFFFF_FFFF_FFF0_0000      # every cost bit, err and pair 0, before the id
+ERROR_CASES = ("tlast", "stream")       # runs that the testbench fails without an errored result
 
 
 class CaseError(Exception):
@@ -273,9 +275,12 @@
             state = "complete" if s.abandoned is None else f"abandoned at subblock {s.abandoned} of {count}"
             lines.append(f"  slot {s.slot}  pair {s.pair} ({m.FILTER_NAMES[hf]}, {m.FILTER_NAMES[vf]})"
                          f"  cost {s.cost}  {state}")
-        shown = "saturated" if r.cost > m.RESULT_COST_MAX else str(r.cost)
-        lines.append(f"  h* {r.hbest}  chosen pair {r.pair}  cost {shown}  err {r.err}"
-                     f"  expect {r.word:016x} mask {r.mask:016x}")
+        if r.err:
+            chosen = f"reported pair {r.pair}  cost all ones"
+        else:
+            shown = "saturated" if r.cost > m.RESULT_COST_MAX else str(r.cost)
+            chosen = f"chosen pair {r.pair}  cost {shown}"
+        lines.append(f"  h* {r.hbest}  {chosen}  err {r.err}  expect {r.word:016x} mask {r.mask:016x}")
         lines.append("")
     return lines
 
@@ -299,12 +304,16 @@
             require(len(e.beats) == n, "a normal frame has N beats")
             ref, src = m.decode_frame(e.beats, b.width, b.height)
             require(np.array_equal(ref, b.ref) and np.array_equal(src, b.src), "frame decodes to the block")
-            require(e.result.mask == m.MASK64, "a normal block is fully checked")
+            require(e.result.err == 0, "a normal block has no error flag")
         else:
             require(len(e.beats) != n, "an error frame has a wrong length")
-            require(e.result.mask == m.ERROR_MASK and e.result.err == 1, "an error block checks id and err")
+            require(e.result.err == 1 and e.result.word == ERROR_WORD | b.ident,
+                    "an error block reports pair 0 and every cost bit set")
+        require(e.result.mask == m.MASK64, "every result is fully checked")
     ids = [e.block.ident for e in case.entries]
     require(len(set(ids)) == len(ids), "block ids are unique")
+    if case.name in ERROR_CASES:
+        require(any(e.result.err for e in case.entries), "an error case has an errored block")
 
 
 # CASE BUILDERS
@@ -641,6 +650,16 @@
     for width, height in sizes[4:]:
         case.add(case.make_block(width, height), junk=True)
 
+    # errored frames at full rate, each followed by a normal block
+    plans = [
+        (16, 16, ("early", 5)),
+        (32, 16, ("early", m.reference_beat_count(32, 16) + 20)),
+        (8, 8, ("late", 3)),
+    ]
+    for width, height, framing in plans:
+        case.add(case.make_block(width, height), framing=framing, junk=True)
+        case.add(case.make_block(rng.choice(m.SIZES[:3]), rng.choice(m.SIZES[:3])), junk=True)
+
     group = case.entries[first:first + 5:2]
     for a, b in zip(group, group[1:]):
         for (_, x), (_, y) in zip(a.beats, b.beats):
--- a/model/ifs_model.py
+++ b/model/ifs_model.py
@@ -71,7 +71,8 @@
 LAMBDA_MAX = (1 << 24) - 1
 QLOG_MAX = (1 << 11) - 1
 MASK64 = (1 << 64) - 1
-ERROR_MASK = 0x0000_0000_0010_FFFF   # id and err of a block with the error flag
+ERROR_PAIR = 0                       # reported by a block with the error flag
+ERROR_COST = RESULT_COST_MAX
 
 
 def round2(x, n):
@@ -397,9 +398,11 @@
     assert hsim == hbest, "h* differs under abandonment"
     assert best_slot == chosen, "abandonment changed the choice"
 
+    # The slots of an errored block are still searched, and only its reported pair and cost are replaced.
+    if err:
+        pair, cost = ERROR_PAIR, ERROR_COST
     word = result_word(block.ident, pair, err, cost)
-    mask = ERROR_MASK if err else MASK64
-    return BlockResult(slots, hbest, pair, cost, err, word, mask)
+    return BlockResult(slots, hbest, pair, cost, err, word)
 
 
 # STREAM FRAMING
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -131,6 +131,20 @@
     assert m.result_word(0, 0, 0, m.RESULT_COST_MAX) >> 21 == m.RESULT_COST_MAX
 
 
+def check_error_result():
+    rng = random.Random(15)
+    ref = np.array([[rng.randrange(1024) for _ in range(15)] for _ in range(15)])
+    src = np.array([[rng.randrange(1024) for _ in range(8)] for _ in range(8)])
+    block = m.Block(0xBEEF, 8, 8, 3, 5, 1, 700, 300, ref, src)
+    table = m.default_table()
+    clean = m.search(block, table)
+    errored = m.search(block, table, err=1)
+    assert errored.word == 0xFFFF_FFFF_FFF0_BEEF, f"errored result {errored.word:016x}"
+    assert errored.mask == m.MASK64 and clean.mask == m.MASK64
+    assert (clean.word >> 20) & 1 == 0 and clean.word == m.result_word(0xBEEF, clean.pair, 0, clean.cost)
+    assert [s.cost for s in errored.slots] == [s.cost for s in clean.slots]
+
+
 def check_frame():
     rng = random.Random(13)
     for width in m.SIZES:
@@ -159,6 +173,7 @@
     check_clamps,
     check_hand_example,
     check_saturation,
+    check_error_result,
     check_frame,
 ]
 
