--- a/model/test_wmc_model.py
+++ b/model/test_wmc_model.py
@@ -270,3 +270,104 @@
         lines = generator.randint(1, 40)
         warp = warp_of(lambda thread: LINE * generator.randrange(lines) + 4 * generator.randrange(32))
         check_every_thread_delivered(warp, model.return_cycles(warp, sort_width=4))
+
+
+# --------------------------------------------------------------
+# Register map
+# --------------------------------------------------------------
+
+def test_revision_reads_the_release_and_ignores_writes():
+    registers = model.Registers()
+    assert registers.read(model.REVISION) == 0x0201
+    for data in (0, 0x0102, 0xFFFF_FFFF):
+        registers.write(model.REVISION, data)
+        assert registers.read(model.REVISION) == 0x0201
+    assert registers.read(model.ENABLE) == 0xFF
+
+
+def test_unmapped_addresses_read_zero():
+    registers = model.Registers()
+    mapped = {model.ENABLE, model.STATUS, model.ERROR, model.REVISION}
+    mapped |= set(range(model.WARPS, model.WARPS + model.COUNTERS))
+    unmapped = sorted(set(range(64)) - mapped)
+    for address in unmapped:
+        registers.write(address, 0xFFFF_FFFF)
+    for address in unmapped:
+        assert registers.read(address) == 0
+    assert registers.read(model.ENABLE) == 0xFF
+
+
+@pytest.mark.parametrize("index", range(model.COUNTERS))
+def test_write_of_any_value_clears_one_counter(index):
+    registers = model.Registers()
+    for data in (0, 1, 0xFFFF_FFFF):
+        for _ in range(5):
+            registers.step({k: 1 + k for k in range(model.COUNTERS)})
+        before = [registers.read(model.WARPS + k) for k in range(model.COUNTERS)]
+        registers.write(model.WARPS + index, data)
+        for k in range(model.COUNTERS):
+            assert registers.read(model.WARPS + k) == (0 if k == index else before[k])
+
+
+def test_counter_names_follow_the_map():
+    assert model.WARPS + model.TILES == model.REQUESTS
+    assert model.REQUESTS + model.PORTS == model.REPLIES
+    assert model.REPLIES + model.PORTS == model.UNMATCHED
+    assert model.UNMATCHED + 1 == model.DROPPED == model.WARPS + model.COUNTERS - 1
+
+
+def test_clear_drops_the_event_of_its_cycle_and_counts_from_the_next():
+    registers = model.Registers()
+    registers.step({3: 1})
+    registers.write(model.WARPS + 3, 0, increments={3: 1})
+    assert registers.read(model.WARPS + 3) == 0
+    registers.step({3: 1})
+    assert registers.read(model.WARPS + 3) == 1
+
+
+def test_clear_drops_a_pending_carry():
+    counter = model.EventCounter()
+    counter.low = 0xFFFF
+    counter.step(1)
+    assert counter.carry == 1 and counter.value == 0x0001_0000
+    counter.step(0, clear=True)
+    assert counter.value == 0
+    counter.step(1)
+    assert counter.value == 1
+
+
+def test_counter_carries_into_the_high_half_and_wraps():
+    counter = model.EventCounter()
+    for _ in range(0x1_0002):
+        counter.step(1)
+    assert counter.value == 0x1_0002
+    counter.low, counter.high = 0xFFFF, 0xFFFF
+    counter.step(1)
+    counter.step(0)
+    assert counter.value == 0
+
+
+def test_error_bits_clear_by_writing_one():
+    registers = model.Registers()
+    registers.set_errors(0xFFFF_FFFF)
+    assert registers.read(model.ERROR) == 0x00FF_03FF
+    registers.write(model.ERROR, 0x0001_0101)
+    assert registers.read(model.ERROR) == 0x00FE_02FE
+
+
+def test_core_reset_clears_every_counter_and_keeps_revision():
+    registers = model.Registers()
+    registers.step({k: 1 for k in range(model.COUNTERS)})
+    registers.write(model.ENABLE, 0x0F)
+    registers.core_reset()
+    assert registers.read(model.ENABLE) == 0xFF
+    assert all(registers.read(model.WARPS + k) == 0 for k in range(model.COUNTERS))
+    assert registers.read(model.REVISION) == 0x0201
+
+
+def test_clear_window_at_the_ports():
+    # reg_req rises at cycle 100 and reg_ack at cycle 145
+    events = [80, 91, 92, 100, 120, 145, 146, 200]
+    least, most = model.clear_window(events, 100, 145)
+    assert (least, most) == (2, 6)
+    assert model.clear_window([], 100, 145) == (0, 0)
--- a/model/wmc_model.py
+++ b/model/wmc_model.py
@@ -262,3 +262,98 @@
     slot_to_cache = 7
     reply_to_free = 2 + 1 + GROUPS + 2
     return round_trip - slot_to_cache - reply_to_free
+
+
+# --------------------------------------------------------------
+# Register map
+# --------------------------------------------------------------
+
+ENABLE = 0x00
+STATUS = 0x01
+ERROR = 0x02
+REVISION = 0x03
+WARPS = 0x10
+REQUESTS = 0x18
+REPLIES = 0x1A
+UNMATCHED = 0x1C
+DROPPED = 0x1D
+
+RELEASE = 0x0201
+TILES = 8
+PORTS = 2
+COUNTERS = TILES + 2 * PORTS + 2
+ERROR_BITS = 0x00FF_03FF
+COUNTER_LAG = 8
+
+
+class EventCounter:
+    """Two 16-bit halves with the carry between them registered for a cycle."""
+
+    def __init__(self):
+        self.low = 0
+        self.high = 0
+        self.carry = 0
+
+    @property
+    def value(self):
+        return (((self.high + self.carry) & 0xFFFF) << 16) | self.low
+
+    def step(self, increment=0, clear=False):
+        """One clk edge. A clear drops the increment and the carry of its own cycle."""
+        if clear:
+            self.low = self.high = self.carry = 0
+            return
+        total = self.low + increment
+        self.high = (self.high + self.carry) & 0xFFFF
+        self.low = total & 0xFFFF
+        self.carry = total >> 16
+
+
+class Registers:
+    """The core's registers as the register port reads and writes them."""
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.enable = 0xFF
+        self.error = 0
+        self.counters = [EventCounter() for _ in range(COUNTERS)]
+
+    def step(self, increments=None, clear=None):
+        """One clk edge with the events that reach the counters and the counter cleared, if any."""
+        increments = increments or {}
+        for index, counter in enumerate(self.counters):
+            counter.step(increments.get(index, 0), clear == index)
+
+    def set_errors(self, bits):
+        self.error |= bits & ERROR_BITS
+
+    def read(self, address, status=0):
+        if address == ENABLE:
+            return self.enable
+        if address == STATUS:
+            return status
+        if address == ERROR:
+            return self.error
+        if address == REVISION:
+            return RELEASE
+        if WARPS <= address < WARPS + COUNTERS:
+            return self.counters[address - WARPS].value
+        return 0
+
+    def write(self, address, data, increments=None):
+        """The clk cycle of a write, with the events that reach the counters in it."""
+        if address == ENABLE:
+            self.enable = data & 0xFF
+        elif address == ERROR:
+            self.error &= ~data & ERROR_BITS
+        clear = address - WARPS if WARPS <= address < WARPS + COUNTERS else None
+        self.step(increments, clear)
+
+
+def clear_window(event_cycles, request_cycle, ack_cycle):
+    """Least and most events that a counter holds after a clear, from the cycles of its events at the ports."""
+    cleared = sum(cycle < request_cycle - COUNTER_LAG for cycle in event_cycles)
+    counted = sum(cycle > ack_cycle for cycle in event_cycles)
+    return counted, len(event_cycles) - cleared
