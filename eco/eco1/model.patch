--- a/model/gfpm_model.py
+++ b/model/gfpm_model.py
@@ -36,6 +36,8 @@
 REG_COUNTERS      = 0x200
 REG_CNT_DISCARD   = 0x300
 ID_VALUE          = 0x47465031
+RESP_OKAY         = 0
+RESP_SLVERR       = 2
 
 COUNTER_NAMES     = ("frames", "drop", "oversize", "viol")
 
@@ -360,10 +362,15 @@
         state.write_pointer += len(frame)
         self._count(channel, "frames")
 
-    # Registers
+    # Registers. The port carries address bits [11:0], and bits [1:0] are
+    # ignored.
 
     def write_register(self, address, data, strobe=0xF):
-        if REG_CH_CFG <= address < REG_CH_CFG + 4 * self.num_channels and address % 4 == 0:
+        # A write with no strobe bit set writes nothing and clears no counter
+        if not strobe & 0xF:
+            return
+        address &= 0xFFC
+        if REG_CH_CFG <= address < REG_CH_CFG + 4 * self.num_channels:
             state = self.channels[(address - REG_CH_CFG) // 4]
             mask = 0
             for lane in range(4):
@@ -377,26 +384,40 @@
             state.superblocks = (word >> 2) & 7
             state.fcs = (word >> 5) & 1
             state.upi = (word >> 8) & 0xFF
-        elif REG_COUNTERS <= address < REG_COUNTERS + 16 * self.num_channels and address % 4 == 0:
+        elif REG_COUNTERS <= address < REG_COUNTERS + 16 * self.num_channels:
             channel, index = divmod(address - REG_COUNTERS, 16)
             self.channels[channel].counters[COUNTER_NAMES[index // 4]] = 0
         elif address == REG_CNT_DISCARD:
             self.discard = 0
 
     def read_register(self, address):
+        address &= 0xFFC
         if address == REG_ID:
             return ID_VALUE
         if address == REG_CHANNELS:
             return self.num_channels
-        if REG_CH_CFG <= address < REG_CH_CFG + 4 * self.num_channels and address % 4 == 0:
+        if REG_CH_CFG <= address < REG_CH_CFG + 4 * self.num_channels:
             return self.channels[(address - REG_CH_CFG) // 4].config_word()
-        if REG_COUNTERS <= address < REG_COUNTERS + 16 * self.num_channels and address % 4 == 0:
+        if REG_COUNTERS <= address < REG_COUNTERS + 16 * self.num_channels:
             channel, index = divmod(address - REG_COUNTERS, 16)
             return self.channels[channel].counters[COUNTER_NAMES[index // 4]]
         if address == REG_CNT_DISCARD:
             return self.discard
         return 0
 
+    def register_response(self, address):
+        # OKAY for ID, CHANNELS, CNT_DISCARD and the registers of a channel
+        # below num_channels, SLVERR for every other word. Address bits [1:0]
+        # are ignored, and the response depends on the address alone.
+        word = address & 0xFFC
+        if word in (REG_ID, REG_CHANNELS, REG_CNT_DISCARD):
+            return RESP_OKAY
+        if REG_CH_CFG <= word < REG_CH_CFG + 4 * self.num_channels:
+            return RESP_OKAY
+        if REG_COUNTERS <= word < REG_COUNTERS + 16 * self.num_channels:
+            return RESP_OKAY
+        return RESP_SLVERR
+
     # Client port
 
     def client_cycle(self, channel, data, ctrl, viol):
--- a/model/test_gfpm_model.py
+++ b/model/test_gfpm_model.py
@@ -350,6 +350,84 @@
         mapper.write_register(0x100 + 4 * 12, 0xFF)
         self.assertEqual(mapper.read_register(0x100 + 4 * 12), 0)
 
+    def test_register_responses_of_the_build(self):
+        # boundary addresses of each register group, 12 channels
+        mapper = Mapper(12)
+        for address in (0x000, 0x004, 0x100, 0x12C, 0x200, 0x2BC, 0x300, 0x003, 0x302):
+            self.assertEqual(mapper.register_response(address), gfpm.RESP_OKAY, hex(address))
+        for address in (0x008, 0x0FC, 0x130, 0x1FC, 0x2C0, 0x2FC, 0x304, 0x400, 0x500, 0xB00, 0xFFC):
+            self.assertEqual(mapper.register_response(address), gfpm.RESP_SLVERR, hex(address))
+        for address in (0x130, 0x2C0, 0x2C4, 0x2C8, 0x2CC):
+            self.assertEqual(mapper.register_response(address), gfpm.RESP_SLVERR, hex(address))
+
+    def test_register_responses_cover_the_space(self):
+        # 63 words of the 4 KB space are registers of the build, the same for
+        # each of the four byte addresses of a word
+        mapper = Mapper(12)
+        okay = [a for a in range(0x1000) if mapper.register_response(a) == gfpm.RESP_OKAY]
+        self.assertEqual(len(okay), 4 * 63)
+        for address in range(0, 0x1000, 4):
+            answers = {mapper.register_response(address + i) for i in range(4)}
+            self.assertEqual(len(answers), 1, hex(address))
+            self.assertIn(answers.pop(), (gfpm.RESP_OKAY, gfpm.RESP_SLVERR))
+
+    def test_register_responses_with_16_channels(self):
+        mapper = Mapper(16)
+        for address in (0x13C, 0x2FC, 0x300):
+            self.assertEqual(mapper.register_response(address), gfpm.RESP_OKAY, hex(address))
+        for address in (0x140, 0x304):
+            self.assertEqual(mapper.register_response(address), gfpm.RESP_SLVERR, hex(address))
+
+    def test_register_address_bits_1_0_ignored(self):
+        # each of the four byte addresses of a word reads and writes its register
+        mapper = Mapper(12)
+        configure(mapper, 1, superblocks=2)
+        mapper.client_cycle(1, 0, 0x01, 0x10)
+        mapper.client_cycle(13, 0, 0, 0)
+        viol_1 = gfpm.REG_COUNTERS + 16 * 1 + 4 * gfpm.COUNTER_NAMES.index("viol")
+        for offset in range(4):
+            self.assertEqual(mapper.read_register(gfpm.REG_ID + offset), gfpm.ID_VALUE, offset)
+            self.assertEqual(mapper.read_register(gfpm.REG_CHANNELS + offset), 12, offset)
+            self.assertEqual(mapper.read_register(gfpm.REG_CH_CFG + 4 + offset), config_word(superblocks=2), offset)
+            self.assertEqual(mapper.read_register(viol_1 + offset), 1, offset)
+            self.assertEqual(mapper.read_register(gfpm.REG_CNT_DISCARD + offset), 1, offset)
+        mapper.write_register(gfpm.REG_CH_CFG + 4 * 3 + 2, 0x5A1C)
+        self.assertEqual(mapper.read_register(gfpm.REG_CH_CFG + 4 * 3), 0x5A1C)
+        mapper.write_register(viol_1 + 3, 0)
+        self.assertEqual(mapper.read_register(viol_1), 0)
+        mapper.write_register(gfpm.REG_CNT_DISCARD + 1, 0)
+        self.assertEqual(mapper.read_register(gfpm.REG_CNT_DISCARD), 0)
+
+    def test_write_with_strobes_0000(self):
+        # nothing is written and no counter is cleared; one strobe bit clears
+        mapper = Mapper(12)
+        configure(mapper, 0, superblocks=2)
+        configure(mapper, 1, mode=1)
+        configure(mapper, 9, superblocks=5)
+        mapper.client_cycle(0, 0, 0x01, 0x10)
+        for _ in range(15):
+            mapper.client_cycle(0, 0, 0, 0)
+        for _ in range(3 * 40):
+            mapper.client_cycle(9, 0, 0, 0)
+        mapper.packet(1, bytes(1100))
+        mapper.client_cycle(13, 0, 0, 0)
+        counters = [gfpm.REG_COUNTERS + 16 * c + 4 * k for c in (0, 1, 9) for k in range(4)]
+        before = {address: mapper.read_register(address) for address in counters + [gfpm.REG_CNT_DISCARD]}
+        self.assertEqual(counter(mapper, 0, "frames"), 1)
+        self.assertEqual(counter(mapper, 0, "viol"), 1)
+        self.assertEqual(counter(mapper, 1, "oversize"), 1)
+        self.assertEqual(counter(mapper, 9, "drop"), 1)
+        self.assertEqual(mapper.read_register(gfpm.REG_CNT_DISCARD), 1)
+        for address in before:
+            mapper.write_register(address, 0xFFFFFFFF, strobe=0x0)
+        for address, value in before.items():
+            self.assertEqual(mapper.read_register(address), value, hex(address))
+        mapper.write_register(gfpm.REG_CH_CFG, 0xFFFF, strobe=0x0)
+        self.assertEqual(mapper.read_register(gfpm.REG_CH_CFG), config_word(superblocks=2))
+        for n, address in enumerate(before):
+            mapper.write_register(address, 0xFFFFFFFF, strobe=1 << (n % 4))
+            self.assertEqual(mapper.read_register(address), 0, hex(address))
+
 # =============================================================================
 # Round trips through the receiver
 # =============================================================================
