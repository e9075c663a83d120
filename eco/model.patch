diff -ruN a/model/test_vsc_model.py b/model/test_vsc_model.py
--- a/model/test_vsc_model.py
+++ b/model/test_vsc_model.py
@@ -5,7 +5,8 @@
 import pytest
 
 from vsc_model import (Beat, Descriptor, LaneTransfer, apply_beats, check_l2_order, collect, element_image,
-                       merge_and_drain, run, HalfLine)
+                       merge_and_drain, run, HalfLine, CreditCounter, StatusImage, StatusView, status_word,
+                       CREDIT_LIMIT, ID_VALUE, RELEASE_1_0_ID, BUSY, CORE_IN_RESET, CREDIT_ERROR, FLUSH_DONE)
 
 
 def stripe(elements, ew, active=None):
@@ -239,3 +240,91 @@
         transfers = [LaneTransfer(generator.getrandbits(256), generator.getrandbits(32))
                      for _ in range(descriptor.transfers)]
         assert run([descriptor], transfers).memory == element_image([descriptor], transfers)
+
+
+# L2 credits at a full count
+
+def full_counter():
+    counter = CreditCounter()
+    for _ in range(CREDIT_LIMIT):
+        assert not counter.step(True, False)
+    return counter
+
+
+def test_counter_holds_255_credits_without_error():
+    counter = full_counter()
+    assert (counter.count, counter.dropped, counter.error) == (255, 0, False)
+
+
+def test_credit_at_full_count_without_grant_is_dropped():
+    counter = full_counter()
+    counter.step(True, False)
+    assert (counter.count, counter.dropped, counter.error) == (255, 1, True)
+    grants = sum(counter.step(False, True) for _ in range(300))
+    assert grants == 255 and counter.count == 0
+
+
+def test_credit_with_grant_at_full_count_is_kept():
+    counter = full_counter()
+    assert counter.step(True, True)
+    assert (counter.count, counter.error) == (255, False)
+    assert counter.step(False, True)
+    assert counter.count == 254
+
+
+def test_drains_spend_exactly_the_counted_credits_after_a_drop():
+    counter = full_counter()
+    counter.step(True, False)
+    generator = random.Random(3)
+    credits = 0
+    grants = 0
+    for _ in range(2000):
+        credit = counter.count < CREDIT_LIMIT and generator.random() < 0.4
+        grants += counter.step(credit, generator.random() < 0.5)
+        credits += credit
+    assert counter.dropped == 1
+    assert grants > CREDIT_LIMIT
+    assert grants + counter.count == CREDIT_LIMIT + credits
+
+
+def test_error_stays_until_core_reset():
+    counter = full_counter()
+    counter.step(True, False)
+    for _ in range(50):
+        counter.step(True, True)
+        counter.step(False, True)
+    assert counter.error
+    counter.reset()
+    assert (counter.count, counter.dropped, counter.error) == (0, 0, False)
+
+
+# Registers
+
+def test_id_of_this_release():
+    assert ID_VALUE == 0x5653_0002
+    assert RELEASE_1_0_ID == 0x5653_0001
+
+
+def test_status_bits():
+    assert status_word(True, False, False, False, False) == 0x01
+    assert status_word(False, True, True, True, False) == 0x0E
+    assert status_word(False, False, False, False, True) == 0x10
+
+
+def test_credit_error_reads_zero_after_ahb_reset_until_an_image_arrives():
+    view = StatusView()
+    view.arrive(StatusImage(busy=True, credit_error=True))
+    assert view.status() == BUSY | FLUSH_DONE | CREDIT_ERROR
+    view.ahb_reset()
+    assert view.status() & (BUSY | CREDIT_ERROR | CORE_IN_RESET) == 0
+    view.arrive(StatusImage(busy=True, credit_error=True))
+    assert view.status() & CREDIT_ERROR
+
+
+def test_credit_error_is_stale_during_core_reset():
+    view = StatusView()
+    view.arrive(StatusImage(credit_error=True))
+    view.core_reset()
+    assert view.status() & (CORE_IN_RESET | CREDIT_ERROR) == CORE_IN_RESET | CREDIT_ERROR
+    view.arrive(StatusImage())
+    assert view.status() & (CORE_IN_RESET | CREDIT_ERROR) == 0
diff -ruN a/model/vsc_model.py b/model/vsc_model.py
--- a/model/vsc_model.py
+++ b/model/vsc_model.py
@@ -13,6 +13,16 @@
 LINE_BYTES = 64
 BANKS = 8
 ENTRIES = 32
+CREDIT_LIMIT = 255
+
+# registers
+ID_VALUE = 0x5653_0002
+RELEASE_1_0_ID = 0x5653_0001
+CORE_IN_RESET = 1 << 0
+BUSY = 1 << 1
+CFG_PENDING = 1 << 2
+FLUSH_DONE = 1 << 3
+CREDIT_ERROR = 1 << 4
 
 
 @dataclass(frozen=True)
@@ -428,6 +438,77 @@
                    result.beat_count, len(halves), result.error_count)
 
 
+# L2 credits
+
+class CreditCounter:
+    """The core's count of unspent L2 credits, one step a cycle.
+
+    A credit that arrives at a full count in a cycle with no grant is dropped, and the count stays
+    full. It sets the credit error, which only the core reset clears. A credit and a grant in one
+    cycle leave the count as it was, full or not.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.count = 0
+        self.error = False
+        self.dropped = 0
+
+    def step(self, credit, request):
+        """Take one cycle's credit and request, and return whether a half-line is granted."""
+        grant = request and self.count > 0
+        if credit and not grant and self.count == CREDIT_LIMIT:
+            self.dropped += 1
+            self.error = True
+        elif credit and not grant:
+            self.count += 1
+        elif grant and not credit:
+            self.count -= 1
+        return grant
+
+
+# Status on the AHB side
+
+@dataclass(frozen=True)
+class StatusImage:
+    busy: bool = False
+    credit_error: bool = False
+
+
+def status_word(core_in_reset, busy, cfg_pending, flush_done, credit_error):
+    return ((CORE_IN_RESET if core_in_reset else 0) | (BUSY if busy else 0) | (CFG_PENDING if cfg_pending else 0)
+            | (FLUSH_DONE if flush_done else 0) | (CREDIT_ERROR if credit_error else 0))
+
+
+class StatusView:
+    """The AHB copy of the status image, as STATUS shows it.
+
+    hresetn clears the copy, so BUSY and CREDIT_ERROR read 0 until the next image arrives. After a
+    core reset the copy is stale, and CORE_IN_RESET reads 1 until an image taken after the reset
+    arrives.
+    """
+
+    def __init__(self):
+        self.image = StatusImage()
+        self.stale = False
+
+    def ahb_reset(self):
+        self.image = StatusImage()
+        self.stale = False
+
+    def core_reset(self):
+        self.stale = True
+
+    def arrive(self, image):
+        self.image = image
+        self.stale = False
+
+    def status(self, cfg_pending=False, flush_done=True):
+        return status_word(self.stale, self.image.busy, cfg_pending, flush_done, self.image.credit_error)
+
+
 # Case files
 
 def load_case(path):
@@ -561,6 +642,21 @@
             mismatches += 1
     check(f"{cases} random cases match element stores", mismatches == 0)
 
+    # check the credit counter at a full count
+    counter = CreditCounter()
+    for _ in range(CREDIT_LIMIT):
+        counter.step(True, False)
+    check("255 credits fill the counter", (counter.count, counter.error) == (CREDIT_LIMIT, False))
+    counter.step(True, True)
+    check("credit with a grant at a full count kept", (counter.count, counter.error) == (CREDIT_LIMIT, False))
+    counter.step(True, False)
+    check("credit without a grant at a full count dropped", (counter.count, counter.dropped, counter.error)
+          == (CREDIT_LIMIT, 1, True))
+    grants = sum(counter.step(False, True) for _ in range(2 * CREDIT_LIMIT))
+    check("a full count pays for 255 half-lines", (grants, counter.count, counter.error) == (CREDIT_LIMIT, 0, True))
+    counter.reset()
+    check("core reset clears the count and the error", (counter.count, counter.error) == (0, False))
+
     print(f"self-test {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
     return failures == 0
 
