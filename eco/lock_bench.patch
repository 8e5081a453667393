diff -ruN a/model/acl_model.py b/model/acl_model.py
--- a/model/acl_model.py
+++ b/model/acl_model.py
@@ -105,6 +105,121 @@
 
 
 # ============================================================================
+# APB registers
+# ============================================================================
+
+RULE_INDEX = 0x00
+COMMIT = 0x24
+STATUS = 0x28
+CONFIG = 0x2C
+LOCK = 0x30
+STAGING_WORDS = 9
+STATUS_CANCELLED = 1 << 3
+STAGING_MASKS = (0x7FF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFF)
+CONFIG_VALUE = RULES << 16 | SLICES << 8 | KEYS_PER_PASS
+
+ACCEPTED = "accepted"
+REFUSED = "refused"
+
+
+class Registers:
+    """APB side of the engine, one transfer at a time.
+
+    PENDING, BUSY and ENGINE_READY follow the main domain, so the caller sets
+    them."""
+
+    def __init__(self):
+        self.staging = [None] * STAGING_WORDS
+        self.locked = False
+        self.pending = False
+        self.busy = False
+        self.engine_ready = True
+        self.cancelled = False
+
+    def write_outcome(self, address):
+        word = (address & 0xFFF) >> 2
+        if word < STAGING_WORDS:
+            return REFUSED if self.locked or self.pending else ACCEPTED
+        if word == COMMIT >> 2:
+            if self.locked or self.pending or self.busy or not self.engine_ready:
+                return REFUSED
+            return ACCEPTED
+        if word <= LOCK >> 2:
+            return ACCEPTED
+        return REFUSED
+
+    def write(self, address, data):
+        """Applies a write and returns its outcome; a commit returns the rule."""
+        outcome = self.write_outcome(address)
+        if outcome != ACCEPTED:
+            return outcome, None
+        word = (address & 0xFFF) >> 2
+        if word < STAGING_WORDS:
+            self.staging[word] = data & STAGING_MASKS[word]
+        elif word == COMMIT >> 2 and data & 1:
+            self.pending = True
+            return outcome, staged_rule(self.staging)
+        elif word == STATUS >> 2 and data & STATUS_CANCELLED:
+            self.cancelled = False
+        elif word == LOCK >> 2 and data & 1:
+            self.locked = True
+        return outcome, None
+
+    def read(self, address):
+        """Returns the read data and PSLVERR of the registers kept here."""
+        word = (address & 0xFFF) >> 2
+        if word < STAGING_WORDS:
+            return self.staging[word], 0
+        if word == STATUS >> 2:
+            return (int(self.pending) | int(self.busy) << 1 | int(self.engine_ready) << 2
+                    | int(self.cancelled) << 3), 0
+        if word == CONFIG >> 2:
+            return CONFIG_VALUE, 0
+        if word == LOCK >> 2:
+            return int(self.locked), 0
+        if word == COMMIT >> 2:
+            return 0, 0
+        return 0, 1
+
+    def write_done(self):
+        self.pending = False
+
+    def apb_reset(self):
+        """presetn alone keeps the staging registers."""
+        self.locked = False
+        self.pending = False
+        self.cancelled = False
+
+    def main_reset(self):
+        """rst_n alone cancels a pending commit and leaves the lock as it is."""
+        if self.pending:
+            self.cancelled = True
+        self.pending = False
+        self.busy = False
+
+
+def staging_words(index, rule):
+    lower = pack(rule.lower)
+    upper = pack(rule.upper)
+    return [index,
+            lower >> 72, (lower >> 40) & 0xFFFFFFFF, (lower >> 8) & 0xFFFFFFFF, lower & 0xFF,
+            upper >> 72, (upper >> 40) & 0xFFFFFFFF, (upper >> 8) & 0xFFFFFFFF, upper & 0xFF]
+
+
+def staged_rule(words):
+    if None in words:
+        raise ValueError("commit with staging registers never written")
+    lower = words[1] << 72 | words[2] << 40 | words[3] << 8 | words[4] & 0xFF
+    upper = words[5] << 72 | words[6] << 40 | words[7] << 8 | words[8] & 0xFF
+    return words[0] & (RULES - 1), Rule(unpack(lower), unpack(upper))
+
+
+def rule_transfers(index, rule):
+    """The nine staging writes and the commit of one rule."""
+    return [(word * 4, value) for word, value in enumerate(staging_words(index, rule))] + [(COMMIT, 1)]
+
+
+# ============================================================================
 # Rule shapes
 # ============================================================================
 
@@ -421,6 +536,111 @@
     return entries, [(group, key, table.classify(key)) for group, key in keys]
 
 
+# Comparator and write-merge cells that the mutation check found unreached
+# by the other cases: local rules 10 and 14 of slice 7, local rule 186 of
+# slice 5 below its lane A lower bounds, local rule 128 of slice 6 on its
+# upper bounds in the pass after one above them, local rule 0 of slice 5
+# written over a rule whose lane B upper bounds are all ones, and local
+# rules 200 and 201 of slice 1, one encoder chunk, with the same bounds.
+LOCK_POSITIONS = ((7, 10), (7, 14), (5, 186), (6, 128), (5, 0), (1, 200))
+REWRITTEN = (5, 0)
+CARRY_CHECKED = (6, 128)
+SHADOW = {(1, 200): (1, 201)}
+
+
+def edge_keys(rng, rule, every_field=False):
+    """Keys on both bounds and inside, then keys that leave the rule by one
+    below its lower bound and above its upper bound, in one field or in
+    each."""
+    keys = [rule.lower, rule.upper]
+    for _ in range(2):
+        keys.append(tuple(rng.randint(low, high) for low, high in zip(rule.lower, rule.upper)))
+    fields = range(len(FIELDS)) if every_field else [rng.randrange(len(FIELDS))]
+    for field in fields:
+        below = list(rng.choice(keys[2:4]))
+        above = list(rng.choice(keys[2:4]))
+        if rule.lower[field] > 0:
+            below[field] = rule.lower[field] - 1
+            keys.append(tuple(below))
+        if rule.upper[field] < FULL_UPPER[field]:
+            above[field] = rule.upper[field] + 1
+            keys.append(tuple(above))
+    return keys
+
+
+def case_lock(rng):
+    """Rules loaded before the lock, one rule whose commit is pending when
+    LOCK is set, and rule writes after it. The lock refuses every transfer
+    of the later writes, so the expected results come from the table
+    without them. The pending commit rewrites a loaded rule with smaller
+    lane B upper bounds."""
+    entries = []
+    for slice_number in range(SLICES):
+        index = slice_number * RULES_PER_SLICE + rng.randrange(RULES_PER_SLICE)
+        entries.append((0, index, box_rule(rng, tight=False)))
+    for slice_number, local in LOCK_POSITIONS:
+        rule = box_rule(rng)
+        while rule.upper[1] == FULL_UPPER[1] or rule.upper[3] == FULL_UPPER[3]:
+            rule = box_rule(rng)
+        if (slice_number, local) == REWRITTEN:
+            upper = list(rule.upper)
+            upper[1] = FULL_UPPER[1]
+            upper[3] = FULL_UPPER[3]
+            rule = Rule(rule.lower, upper)
+        entries.append((0, slice_number * RULES_PER_SLICE + local, rule))
+        if (slice_number, local) in SHADOW:
+            shadow_slice, shadow_local = SHADOW[(slice_number, local)]
+            entries.append((0, shadow_slice * RULES_PER_SLICE + shadow_local, rule))
+    loaded = [index for _, index, _ in entries]
+    pending_index = REWRITTEN[0] * RULES_PER_SLICE + REWRITTEN[1]
+    pending_rule = box_rule(rng)
+    entries.append((1, pending_index, pending_rule))
+
+    # a changed rule, an erased rule, a catch-all above every rule and a
+    # second write of the pending rule's index
+    attempts = ((loaded[2], box_rule(rng, tight=False)), (loaded[5], EMPTY_RULE),
+                (0, Rule(FULL_LOWER, FULL_UPPER)), (pending_index, box_rule(rng)))
+    entries.extend((2, index, rule) for index, rule in attempts)
+
+    registers = Registers()
+    table = RuleTable()
+    for phase, index, rule in entries:
+        for address, data in rule_transfers(index, rule):
+            outcome, committed = registers.write(address, data)
+            assert outcome == (REFUSED if phase == 2 else ACCEPTED), (phase, address, outcome)
+            if committed:
+                table.write(*committed)
+        if phase == 1:
+            assert registers.write(LOCK, 1) == (ACCEPTED, None)
+        registers.write_done()
+
+    # Keys of the loaded and pending rules come three times in a row, so
+    # that at full rate each copy takes another key slot of the pass.
+    positions = [slice_number * RULES_PER_SLICE + local for slice_number, local in LOCK_POSITIONS]
+    shadows = [slice_number * RULES_PER_SLICE + local for slice_number, local in SHADOW.values()]
+    keys = []
+    for phase, index, rule in entries:
+        if rule.is_empty() or rule.lower == FULL_LOWER or index in shadows:
+            continue
+        if phase == 2:
+            keys.extend((2, key) for key in edge_keys(rng, rule))
+            continue
+        aimed = edge_keys(rng, rule, every_field=index in positions)
+        if index == CARRY_CHECKED[0] * RULES_PER_SLICE + CARRY_CHECKED[1]:
+            above = list(rule.upper)
+            above[1] += 1
+            above[3] += 1
+            aimed += [tuple(above), rule.upper]
+        for key in aimed:
+            keys.extend([(phase, key)] * KEYS_PER_PASS)
+    keys.append((3, FULL_LOWER))
+    keys.append((3, FULL_UPPER))
+    for _ in range(16):
+        keys.append((3, random_key(rng)))
+    assert table.classify(pending_rule.upper) == (True, pending_index)
+    return entries, [(group, key, table.classify(key)) for group, key in keys]
+
+
 def preload_inside(rng, field):
     low, high = PRELOAD_LOWER[field], PRELOAD_UPPER[field]
     choice = rng.random()
@@ -593,6 +813,10 @@
     write_rules(os.path.join(out, "winners_rules.hex"), command, rules)
     write_keys(os.path.join(out, "winners_keys.hex"), command, keys)
 
+    rules, keys = case_lock(rng_for(70))
+    write_rules(os.path.join(out, "lock_rules.hex"), command, rules)
+    write_keys(os.path.join(out, "lock_keys.hex"), command, keys)
+
 
 # ============================================================================
 # Self-check of the matching rules
@@ -613,6 +837,29 @@
     assert unpack(pack(FULL_UPPER)) == FULL_UPPER
     assert pack(FULL_UPPER) == (1 << KEY_BITS) - 1
 
+    # lock and refusals
+    registers = Registers()
+    assert registers.write(LOCK, 0xFFFFFFFE) == (ACCEPTED, None)
+    assert registers.read(LOCK) == (0, 0)
+    assert registers.write_outcome(LOCK + 4) == REFUSED and registers.read(LOCK + 4) == (0, 1)
+    for address, data in rule_transfers(9, Rule(FULL_LOWER, FULL_UPPER))[:-1]:
+        registers.write(address, data)
+    assert registers.write(LOCK, 0xFFFFFFFF) == (ACCEPTED, None)
+    assert registers.read(LOCK) == (1, 0)
+    assert registers.write(COMMIT, 1) == (REFUSED, None)
+    assert registers.write(COMMIT, 0) == (REFUSED, None)
+    assert all(registers.write_outcome(word * 4) == REFUSED for word in range(STAGING_WORDS))
+    assert registers.write_outcome(STATUS) == ACCEPTED
+    assert registers.write_outcome(CONFIG) == ACCEPTED
+    assert registers.write(LOCK, 0) == (ACCEPTED, None) and registers.locked
+    registers.main_reset()
+    assert registers.locked and registers.write_outcome(RULE_INDEX) == REFUSED
+    registers.apb_reset()
+    assert not registers.locked and registers.staging[0] == 9
+    outcome, (index, rule) = registers.write(COMMIT, 1)
+    assert outcome == ACCEPTED and index == 9 and rule.lower == FULL_LOWER and rule.upper == FULL_UPPER
+    assert registers.write_outcome(RULE_INDEX) == REFUSED
+
 
 def main():
     parser = argparse.ArgumentParser(description="Generate the testbench vector files.")
diff -ruN a/tb/acl_engine_tb.v b/tb/acl_engine_tb.v
--- a/tb/acl_engine_tb.v
+++ b/tb/acl_engine_tb.v
@@ -48,6 +48,8 @@
   localparam [11:0] COMMIT         = 12'h024;
   localparam [11:0] STATUS         = 12'h028;
   localparam [11:0] CONFIG         = 12'h02C;
+  localparam [11:0] LOCK           = 12'h030;
+  localparam integer LAST_WORD     = 12;
 
   localparam [31:0] CONFIG_VALUE   = {16'd2048, 8'd8, 4'd0, KEYS_PER_PASS[3:0]};
 
@@ -150,6 +152,7 @@
   // ==========================================================================
 
   string  test_name;
+  string  case_folder;
   integer seed;
   real    period_ns;
   real    pclk_phase_ns;
@@ -165,6 +168,8 @@
       test_name = "random";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "build/eco1/src/tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     sram_preload = $test$plusargs("sram_preload");
@@ -284,8 +289,8 @@
         key_file[i] = {128{1'b1}};
       end
       if (name != "workload")
-        $readmemh({"tests/cases/", name, "_rules.hex"}, rule_file);
-      $readmemh({"tests/cases/", name, "_keys.hex"}, key_file);
+        $readmemh({case_folder, "/", name, "_rules.hex"}, rule_file);
+      $readmemh({case_folder, "/", name, "_keys.hex"}, key_file);
       rule_count = 0;
       while (rule_count < CASE_LINES && rule_file[rule_count][223:220] != 4'hF)
         rule_count = rule_count + 1;
@@ -473,6 +478,7 @@
   real        busy_clear_time;
   reg         commit_optional;
   reg         write_held;
+  reg         lock_expected;
 
   task automatic board_flush;
     begin
@@ -856,6 +862,7 @@
         busy_state = 0;
       pend_state = PEND_IDLE;
       cancel_state = 0;
+      lock_expected = 0;
     end
   endtask
 
@@ -1024,8 +1031,12 @@
           fail($sformatf("APB write of %h to %h refused, expected accepted", request_data, request_address));
         if (request_outcome == REFUSE && !transfer_error)
           fail($sformatf("APB write of %h to %h accepted, expected refused", request_data, request_address));
-        if (transfer_word > 11 && !transfer_error)
+        if (transfer_word > LAST_WORD && !transfer_error)
           fail($sformatf("APB write to unmapped address %h completed without PSLVERR", request_address));
+        if (lock_expected && transfer_word <= 9 && !transfer_error)
+          fail($sformatf("APB write of %h to %h accepted while LOCKED", request_data, request_address));
+        if (transfer_word == LAST_WORD && transfer_error)
+          fail($sformatf("APB write of %h to LOCK refused", request_data));
         if (!transfer_error) begin
           if (transfer_word <= 8) begin
             staging_value[transfer_word] = request_data & staging_mask(transfer_word);
@@ -1035,12 +1046,14 @@
             commit_accepted();
           if (transfer_word == 10 && request_data[3])
             cancel_state = 0;
+          if (transfer_word == LAST_WORD && request_data[0])
+            lock_expected = 1;
         end
       end
 
       // contents of a read
       if (!request_write) begin
-        if (transfer_word > 11) begin
+        if (transfer_word > LAST_WORD) begin
           if (!transfer_error || transfer_rdata != 0)
             fail($sformatf("read of unmapped address %h expected 0 with PSLVERR, got %h with PSLVERR %0d",
                            request_address, transfer_rdata, transfer_error));
@@ -1056,6 +1069,8 @@
             check_status(transfer_rdata, apb_done_time);
           if (transfer_word == 11 && transfer_rdata != CONFIG_VALUE)
             fail($sformatf("CONFIG expected %h, got %h", CONFIG_VALUE, transfer_rdata));
+          if (transfer_word == LAST_WORD && transfer_rdata != {31'd0, lock_expected})
+            fail($sformatf("LOCK expected %h, got %h", {31'd0, lock_expected}, transfer_rdata));
         end
       end
       request_rdata = transfer_rdata;
@@ -1081,6 +1096,21 @@
     staged_upper = {staging_value[5], staging_value[6], staging_value[7], staging_value[8][7:0]};
   endfunction
 
+  function automatic [31:0] staging_word(input integer word, input [10:0] index,
+                                         input [103:0] lower, input [103:0] upper);
+    case (word)
+      0:       staging_word = {21'd0, index};
+      1:       staging_word = lower[103:72];
+      2:       staging_word = lower[71:40];
+      3:       staging_word = lower[39:8];
+      4:       staging_word = {24'd0, lower[7:0]};
+      5:       staging_word = upper[103:72];
+      6:       staging_word = upper[71:40];
+      7:       staging_word = upper[39:8];
+      default: staging_word = {24'd0, upper[7:0]};
+    endcase
+  endfunction
+
   task automatic commit_accepted;
     integer word;
     begin
@@ -1178,17 +1208,7 @@
       // staging registers that differ from the intended value
       if (operation_code == OPERATION_STAGE || operation_code == OPERATION_LOAD) begin
         for (operation_word = 0; operation_word <= 8; operation_word = operation_word + 1) begin
-          case (operation_word)
-            0:       operation_data = {21'd0, operation_index};
-            1:       operation_data = operation_lower[103:72];
-            2:       operation_data = operation_lower[71:40];
-            3:       operation_data = operation_lower[39:8];
-            4:       operation_data = {24'd0, operation_lower[7:0]};
-            5:       operation_data = operation_upper[103:72];
-            6:       operation_data = operation_upper[71:40];
-            7:       operation_data = operation_upper[39:8];
-            default: operation_data = {24'd0, operation_upper[7:0]};
-          endcase
+          operation_data = staging_word(operation_word, operation_index, operation_lower, operation_upper);
           if (!staging_known[operation_word] || staging_value[operation_word] != operation_data)
             apb_write(operation_word * 4, operation_data, ACCEPT);
         end
@@ -1270,6 +1290,28 @@
     end
   endtask
 
+  // every staging word of the entry and its commit, each refused by the lock
+  task automatic attempt_entry(input integer entry);
+    integer word;
+    begin
+      if (entry < 0)
+        fail("bench asked for a rule that the case file lacks");
+      for (word = 0; word <= 8; word = word + 1)
+        apb_write(word * 4, staging_word(word, file_rule_index(entry), rule_file[entry][207:104],
+                                         rule_file[entry][103:0]), REFUSE);
+      commit_rule(REFUSE);
+    end
+  endtask
+
+  task automatic attempt_phase(input integer phase);
+    integer entry;
+    begin
+      for (entry = 0; entry < rule_count; entry = entry + 1)
+        if (file_rule_phase(entry) == phase)
+          attempt_entry(entry);
+    end
+  endtask
+
   // Probe keys that tell the newest commit from the table before it,
   // chosen while that commit is still ahead of the reference table.
   reg [103:0] prepared_probe [0:3];
@@ -1735,6 +1777,7 @@
     real       ack_point;
     reg [31:0] value;
     integer    attempt;
+    integer    number;
     begin
       read_cases("basic");
       use_pool();
@@ -1812,6 +1855,40 @@
       wait_clk(250);
       main_reset_assert();
       after_main_reset(1'b0);
+
+      // lock while a commit is pending
+      read_cases("lock");
+      use_pool();
+      load_phase(0);
+      stage_entry(nth_entry(1, 0));
+      commit_rule(ACCEPT);
+      apb_write(LOCK, 32'h0000_0001, ACCEPT);
+      read_status(value);
+      if (!value[0])
+        fail("bench set the lock after the commit had completed");
+      wait_commit(5000.0, took);
+
+      // refused writes, table without them
+      attempt_phase(2);
+      read_status(value);
+      file_check = 1;
+      traffic(KEYS_FULL, 0, TAKE_ALL, 0);
+      send_keys(key_count);
+      drain(40000);
+      file_check = 0;
+
+      // rst_n alone keeps the lock and empties the table
+      traffic(KEYS_FULL, 0, TAKE_ALL, 0);
+      send_forever();
+      wait_clk(150);
+      main_reset_assert();
+      after_main_reset(1'b0);
+      apb_read(LOCK, value);
+      for (number = 0; number < 2; number = number + 1)
+        attempt_entry(nth_entry(number, 0));
+      traffic(KEYS_RANDOM, 60, TAKE_RANDOM, 70);
+      send_keys(90);
+      drain(40000);
       finish_run();
     end
   endtask
@@ -1956,6 +2033,54 @@
       stop_keys();
       send_keys(60);
       drain(20000);
+
+      // lock over a pending commit, then rst_n alone
+      stage_entry(nth_entry(1, 0));
+      commit_rule(ACCEPT);
+      apb_write(LOCK, 32'h0000_0001, ACCEPT);
+      main_reset_assert();
+      after_main_reset(1'b1);
+      apb_read(LOCK, value);
+      attempt_entry(nth_entry(1, 1));
+
+      // presetn alone under traffic, a LOCK read meeting it
+      send_forever();
+      traffic(KEYS_RANDOM, 30, TAKE_RANDOM, 80);
+      apb_reset_assert();
+      fork
+        begin
+          apb_idle(1);
+          apb_read(LOCK, value);
+        end
+        begin
+          apb_idle(6);
+          apb_reset_release();
+        end
+      join
+      if (value != 0)
+        fail("extended LOCK read did not return the reset state");
+      apb_write(RULE_INDEX, 32'h0000_0123, ACCEPT);
+
+      // locked again, a staging write just after presetn
+      apb_write(LOCK, 32'h0000_0001, ACCEPT);
+      apb_write(RULE_INDEX, 32'h0000_0321, REFUSE);
+      apb_reset_assert();
+      apb_idle(3);
+      apb_reset_release();
+      apb_write(RULE_INDEX, 32'h0000_0456, ACCEPT);
+      apb_read(LOCK, value);
+      wait_status_bit(2, 1'b1, 200.0, "ENGINE_READY after presetn");
+
+      // an ordinary commit once the lock is gone
+      stage_entry(nth_entry(1, 1));
+      commit_rule(ACCEPT);
+      prepare_probes();
+      wait_commit(5000.0, took);
+      send_probes();
+      wait_probes(5000);
+      stop_keys();
+      send_keys(60);
+      drain(20000);
       finish_run();
     end
   endtask
@@ -1995,14 +2120,16 @@
 
       // unmapped addresses alias nothing
       for (i = 0; i < 10; i = i + 1) begin
-        word = i < 5 ? 12'h030 + 4 * i : (test_draw() % 1012 + 12) * 4;
+        word = i < 5 ? 12'h034 + 4 * i : (test_draw() % 1011 + 13) * 4;
         apb_read(word, value);
         apb_write(word, 32'hDEAD_BEEF, REFUSE);
       end
       apb_write(12'h800, 32'h0000_0123, REFUSE);
       apb_write(12'h804, 32'h0000_0123, REFUSE);
       apb_write(12'hFE4, 32'h0000_0001, REFUSE);
-      for (word = 0; word <= 11; word = word + 1)
+      for (i = 0; i < 6; i = i + 1)
+        apb_write(LOCK | (12'h040 << i), 32'hFFFF_FFFF, REFUSE);
+      for (word = 0; word <= LAST_WORD; word = word + 1)
         apb_read(word * 4, value);
 
       // refusals while a commit is pending, within its shortest duration
@@ -2044,6 +2171,45 @@
         apb_read(CONFIG, value);
       end
       drain(20000);
+
+      // writes that leave LOCKED clear
+      apb_write(LOCK, 32'h0000_0000, ACCEPT);
+      apb_write(LOCK, 32'hFFFF_FFFE, ACCEPT);
+      apb_read(LOCK, value);
+      apb_write(RULE_INDEX, 32'h0000_0000, ACCEPT);
+
+      // A catch-all staged at index 0 and never committed would take every
+      // key, so a commit that slipped past the lock shows in every result.
+      stage_rule(11'd0, {104{1'b0}}, {104{1'b1}});
+      apb_write(LOCK, 32'h5A5A_A5A5, ACCEPT);
+      apb_read(LOCK, value);
+      for (word = 0; word <= 8; word = word + 1)
+        apb_write(word * 4, ~staging_value[word], REFUSE);
+      commit_rule(REFUSE);
+      apb_write(COMMIT, 32'hFFFF_FFFF, REFUSE);
+      apb_write(COMMIT, 32'h0000_0000, REFUSE);
+      for (word = 0; word <= LAST_WORD; word = word + 1)
+        apb_read(word * 4, value);
+
+      // writes that the lock allows
+      apb_write(LOCK, 32'h0000_0000, ACCEPT);
+      apb_write(LOCK, 32'h0000_0001, ACCEPT);
+      apb_write(STATUS, 32'h0000_0008, ACCEPT);
+      apb_write(CONFIG, 32'h0000_0000, ACCEPT);
+      apb_read(LOCK, value);
+      read_status(value);
+      apb_read(CONFIG, value);
+      for (i = 0; i < 4; i = i + 1) begin
+        apb_read(12'h034 + 4 * i, value);
+        apb_write(12'h034 + 4 * i, 32'h0000_0001, REFUSE);
+      end
+      apb_read(LOCK, value);
+
+      // unchanged table through lookups
+      traffic(KEYS_RANDOM, 60, TAKE_RANDOM, 80);
+      send_keys(key_count);
+      drain(40000);
+      read_status(value);
       finish_run();
     end
   endtask
@@ -2300,6 +2466,7 @@
     busy_clear_time = 0.0;
     commit_optional = 0;
     write_held = 0;
+    lock_expected = 0;
     apb_done_time = 0.0;
     pool_size = 1;
     pool_next = 0;
diff -ruN a/tests/cases/lock_keys.hex b/tests/cases/lock_keys.hex
--- a/tests/cases/lock_keys.hex
+++ b/tests/cases/lock_keys.hex
@@ -0,0 +1,470 @@
+// Generated by python3 model/acl_model.py --seed 1 --out tests/cases; do not edit
+00170F74D50398246757EF270E6C80B1
+00170F74D50398246757EF270E6C80B1
+00170F74D50398246757EF270E6C80B1
+004527035A224AA9D2861763A37980B1
+004527035A224AA9D2861763A37980B1
+004527035A224AA9D2861763A37980B1
+002B6737FB08845F6B7F0C62797880B1
+002B6737FB08845F6B7F0C62797880B1
+002B6737FB08845F6B7F0C62797880B1
+00401B620F2185D5AD86174DB67880B1
+00401B620F2185D5AD86174DB67880B1
+00401B620F2185D5AD86174DB67880B1
+002B6737FB039824667F0C6279780000
+002B6737FB039824667F0C6279780000
+002B6737FB039824667F0C6279780000
+00401B620F224AA9D386174DB6780000
+00401B620F224AA9D386174DB6780000
+00401B620F224AA9D386174DB6780000
+0081FBB7EE42F5FD8268F2F2BF7A8120
+0081FBB7EE42F5FD8268F2F2BF7A8120
+0081FBB7EE42F5FD8268F2F2BF7A8120
+009031B1D65DB3DAAE8D64FBE6818120
+009031B1D65DB3DAAE8D64FBE6818120
+009031B1D65DB3DAAE8D64FBE6818120
+0083A3961C46C6DA117419F2E3818120
+0083A3961C46C6DA117419F2E3818120
+0083A3961C46C6DA117419F2E3818120
+008EF48FB556487D5A889AF9A67A8120
+008EF48FB556487D5A889AF9A67A8120
+008EF48FB556487D5A889AF9A67A8120
+008EF48FB556487D5A889AF9A6790000
+008EF48FB556487D5A889AF9A6790000
+008EF48FB556487D5A889AF9A6790000
+008EF48FB556487D5A889AF9A6820000
+008EF48FB556487D5A889AF9A6820000
+008EF48FB556487D5A889AF9A6820000
+0011FF62BD21210B319C4CDEE2C98268
+0011FF62BD21210B319C4CDEE2C98268
+0011FF62BD21210B319C4CDEE2C98268
+004C6DC0DC5F8FBCD4CCC3E124F98268
+004C6DC0DC5F8FBCD4CCC3E124F98268
+004C6DC0DC5F8FBCD4CCC3E124F98268
+002C6C17743A192BE6C09EE0E0D58268
+002C6C17743A192BE6C09EE0E0D58268
+002C6C17743A192BE6C09EE0E0D58268
+00243C49EB35DE3CE4AC37E0C1CC8268
+00243C49EB35DE3CE4AC37E0C1CC8268
+00243C49EB35DE3CE4AC37E0C1CC8268
+00243C49EB21210B30AC37E0C1CC0000
+00243C49EB21210B30AC37E0C1CC0000
+00243C49EB21210B30AC37E0C1CC0000
+00243C49EB5F8FBCD5AC37E0C1CC0000
+00243C49EB5F8FBCD5AC37E0C1CC0000
+00243C49EB5F8FBCD5AC37E0C1CC0000
+008DF8501AB6DAB00AA7D1A7945783C6
+008DF8501AB6DAB00AA7D1A7945783C6
+008DF8501AB6DAB00AA7D1A7945783C6
+00941EBF55D4F1DC41DC1FAC4E8083C6
+00941EBF55D4F1DC41DC1FAC4E8083C6
+00941EBF55D4F1DC41DC1FAC4E8083C6
+008FFCB233C3586DC3B7A6A8607C83C6
+008FFCB233C3586DC3B7A6A8607C83C6
+008FFCB233C3586DC3B7A6A8607C83C6
+008FE277D6C1E8A957C381A7E15B83C6
+008FE277D6C1E8A957C381A7E15B83C6
+008FE277D6C1E8A957C381A7E15B83C6
+008FFCB233C3586DC3B7A6A860560000
+008FFCB233C3586DC3B7A6A860560000
+008FFCB233C3586DC3B7A6A860560000
+008FFCB233C3586DC3B7A6A860810000
+008FFCB233C3586DC3B7A6A860810000
+008FFCB233C3586DC3B7A6A860810000
+00D22AE4BEC8BF6CE87A60A0E8088413
+00D22AE4BEC8BF6CE87A60A0E8088413
+00D22AE4BEC8BF6CE87A60A0E8088413
+00FCC008C4FCEC809D8F0CDE63218413
+00FCC008C4FCEC809D8F0CDE63218413
+00FCC008C4FCEC809D8F0CDE63218413
+00F130195AD2329DAE8CDCA7520F8413
+00F130195AD2329DAE8CDCA7520F8413
+00F130195AD2329DAE8CDCA7520F8413
+00F69F81AFDA228D518733B0AB088413
+00F69F81AFDA228D518733B0AB088413
+00F69F81AFDA228D518733B0AB088413
+00F130195AD2329DAE8CDCA752070000
+00F130195AD2329DAE8CDCA752070000
+00F130195AD2329DAE8CDCA752070000
+00F130195AD2329DAE8CDCA752220000
+00F130195AD2329DAE8CDCA752220000
+00F130195AD2329DAE8CDCA752220000
+00D2749EB7733A6A0AC20350B0B88523
+00D2749EB7733A6A0AC20350B0B88523
+00D2749EB7733A6A0AC20350B0B88523
+00D907954E7D15D430FC4C86BBF18523
+00D907954E7D15D430FC4C86BBF18523
+00D907954E7D15D430FC4C86BBF18523
+00D58A05687C4C937BE0C56AB7D28523
+00D58A05687C4C937BE0C56AB7D28523
+00D58A05687C4C937BE0C56AB7D28523
+00D497D5257C21451CF67F5D57EC8523
+00D497D5257C21451CF67F5D57EC8523
+00D497D5257C21451CF67F5D57EC8523
+00D497D5257C21451CC2025D57EC0000
+00D497D5257C21451CC2025D57EC0000
+00D497D5257C21451CC2025D57EC0000
+00D58A05687C4C937BFC4D6AB7D20000
+00D58A05687C4C937BFC4D6AB7D20000
+00D58A05687C4C937BFC4D6AB7D20000
+002838BC751D3FA82A97FBBF1D8B8622
+002838BC751D3FA82A97FBBF1D8B8622
+002838BC751D3FA82A97FBBF1D8B8622
+004A1430BF4C6CDF54D1D4C5DBB48622
+004A1430BF4C6CDF54D1D4C5DBB48622
+004A1430BF4C6CDF54D1D4C5DBB48622
+0043EEE84534F74D5E9B64C02DAC8622
+0043EEE84534F74D5E9B64C02DAC8622
+0043EEE84534F74D5E9B64C02DAC8622
+003640480A22B32EA49D72BF598D8622
+003640480A22B32EA49D72BF598D8622
+003640480A22B32EA49D72BF598D8622
+002838BC7434F74D5E9B64C02DAC0000
+002838BC7434F74D5E9B64C02DAC0000
+002838BC7434F74D5E9B64C02DAC0000
+004A1430C034F74D5E9B64C02DAC0000
+004A1430C034F74D5E9B64C02DAC0000
+004A1430C034F74D5E9B64C02DAC0000
+0040A72FD13B11BDFBA2A291B70587DF
+0040A72FD13B11BDFBA2A291B70587DF
+0040A72FD13B11BDFBA2A291B70587DF
+007EDE5D3F5836B553A687C8850687DF
+007EDE5D3F5836B553A687C8850687DF
+007EDE5D3F5836B553A687C8850687DF
+0064901FD83CD90679A58BA2960687DF
+0064901FD83CD90679A58BA2960687DF
+0064901FD83CD90679A58BA2960687DF
+006F47F0D257C7AA64A3759DF90687DF
+006F47F0D257C7AA64A3759DF90687DF
+006F47F0D257C7AA64A3759DF90687DF
+006F47F0D257C7AA64A3759DF9040000
+006F47F0D257C7AA64A3759DF9040000
+006F47F0D257C7AA64A3759DF9040000
+006F47F0D257C7AA64A3759DF9070000
+006F47F0D257C7AA64A3759DF9070000
+006F47F0D257C7AA64A3759DF9070000
+00CB9CD2906A3EB25510D0A2FD58870A
+00CB9CD2906A3EB25510D0A2FD58870A
+00CB9CD2906A3EB25510D0A2FD58870A
+00CB9DCD9E6A3F17911191A33E60870A
+00CB9DCD9E6A3F17911191A33E60870A
+00CB9DCD9E6A3F17911191A33E60870A
+00CB9D0CF26A3EF15D10D4A3235E870A
+00CB9D0CF26A3EF15D10D4A3235E870A
+00CB9D0CF26A3EF15D10D4A3235E870A
+00CB9D2DA26A3EDCE310F3A30B5E870A
+00CB9D2DA26A3EDCE310F3A30B5E870A
+00CB9D2DA26A3EDCE310F3A30B5E870A
+00CB9CD28F6A3EF15D10D4A3235E0000
+00CB9CD28F6A3EF15D10D4A3235E0000
+00CB9CD28F6A3EF15D10D4A3235E0000
+00CB9DCD9F6A3EDCE310F3A30B5E0000
+00CB9DCD9F6A3EDCE310F3A30B5E0000
+00CB9DCD9F6A3EDCE310F3A30B5E0000
+00CB9D0CF26A3EB25410D4A3235E0000
+00CB9D0CF26A3EB25410D4A3235E0000
+00CB9D0CF26A3EB25410D4A3235E0000
+00CB9D0CF26A3F179210D4A3235E0000
+00CB9D0CF26A3F179210D4A3235E0000
+00CB9D0CF26A3F179210D4A3235E0000
+00CB9D2DA26A3EDCE310CFA30B5E0000
+00CB9D2DA26A3EDCE310CFA30B5E0000
+00CB9D2DA26A3EDCE310CFA30B5E0000
+00CB9D2DA26A3EDCE31192A30B5E0000
+00CB9D2DA26A3EDCE31192A30B5E0000
+00CB9D2DA26A3EDCE31192A30B5E0000
+00CB9D2DA26A3EDCE310F3A2FC5E0000
+00CB9D2DA26A3EDCE310F3A2FC5E0000
+00CB9D2DA26A3EDCE310F3A2FC5E0000
+00CB9D2DA26A3EDCE310F3A33F5E0000
+00CB9D2DA26A3EDCE310F3A33F5E0000
+00CB9D2DA26A3EDCE310F3A33F5E0000
+00CB9D0CF26A3EF15D10D4A323570000
+00CB9D0CF26A3EF15D10D4A323570000
+00CB9D0CF26A3EF15D10D4A323570000
+00CB9D0CF26A3EF15D10D4A323610000
+00CB9D0CF26A3EF15D10D4A323610000
+00CB9D0CF26A3EF15D10D4A323610000
+00C81B348089F0045B143ACD3D5D870E
+00C81B348089F0045B143ACD3D5D870E
+00C81B348089F0045B143ACD3D5D870E
+00C81B856F89F06FF91470CDE06B870E
+00C81B856F89F06FF91470CDE06B870E
+00C81B856F89F06FF91470CDE06B870E
+00C81B505389F05EF31462CD8B61870E
+00C81B505389F05EF31462CD8B61870E
+00C81B505389F05EF31462CD8B61870E
+00C81B5D0A89F0593C146BCD5065870E
+00C81B5D0A89F0593C146BCD5065870E
+00C81B5D0A89F0593C146BCD5065870E
+00C81B347F89F05EF31462CD8B610000
+00C81B347F89F05EF31462CD8B610000
+00C81B347F89F05EF31462CD8B610000
+00C81B857089F05EF31462CD8B610000
+00C81B857089F05EF31462CD8B610000
+00C81B857089F05EF31462CD8B610000
+00C81B5D0A89F0045A146BCD50650000
+00C81B5D0A89F0045A146BCD50650000
+00C81B5D0A89F0045A146BCD50650000
+00C81B505389F06FFA1462CD8B610000
+00C81B505389F06FFA1462CD8B610000
+00C81B505389F06FFA1462CD8B610000
+00C81B5D0A89F0593C1439CD50650000
+00C81B5D0A89F0593C1439CD50650000
+00C81B5D0A89F0593C1439CD50650000
+00C81B505389F05EF31471CD8B610000
+00C81B505389F05EF31471CD8B610000
+00C81B505389F05EF31471CD8B610000
+00C81B5D0A89F0593C146BCD3C650000
+00C81B5D0A89F0593C146BCD3C650000
+00C81B5D0A89F0593C146BCD3C650000
+00C81B505389F05EF31462CDE1610000
+00C81B505389F05EF31462CDE1610000
+00C81B505389F05EF31462CDE1610000
+00C81B505389F05EF31462CD8B5C0000
+00C81B505389F05EF31462CD8B5C0000
+00C81B505389F05EF31462CD8B5C0000
+00C81B505389F05EF31462CD8B6C0000
+00C81B505389F05EF31462CD8B6C0000
+00C81B505389F05EF31462CD8B6C0000
+006DC938BCB2A4CD232C96DF3D0285BA
+006DC938BCB2A4CD232C96DF3D0285BA
+006DC938BCB2A4CD232C96DF3D0285BA
+006DC9F31DB2A574222D83DF530885BA
+006DC9F31DB2A574222D83DF530885BA
+006DC9F31DB2A574222D83DF530885BA
+006DC98204B2A549DE2CE9DF410585BA
+006DC98204B2A549DE2CE9DF410585BA
+006DC98204B2A549DE2CE9DF410585BA
+006DC95FDAB2A4D68B2CA1DF4D0685BA
+006DC95FDAB2A4D68B2CA1DF4D0685BA
+006DC95FDAB2A4D68B2CA1DF4D0685BA
+006DC938BBB2A4D68B2CA1DF4D060000
+006DC938BBB2A4D68B2CA1DF4D060000
+006DC938BBB2A4D68B2CA1DF4D060000
+006DC9F31EB2A549DE2CE9DF41050000
+006DC9F31EB2A549DE2CE9DF41050000
+006DC9F31EB2A549DE2CE9DF41050000
+006DC95FDAB2A4CD222CA1DF4D060000
+006DC95FDAB2A4CD222CA1DF4D060000
+006DC95FDAB2A4CD222CA1DF4D060000
+006DC98204B2A574232CE9DF41050000
+006DC98204B2A574232CE9DF41050000
+006DC98204B2A574232CE9DF41050000
+006DC95FDAB2A4D68B2C95DF4D060000
+006DC95FDAB2A4D68B2C95DF4D060000
+006DC95FDAB2A4D68B2C95DF4D060000
+006DC98204B2A549DE2D84DF41050000
+006DC98204B2A549DE2D84DF41050000
+006DC98204B2A549DE2D84DF41050000
+006DC95FDAB2A4D68B2CA1DF3C060000
+006DC95FDAB2A4D68B2CA1DF3C060000
+006DC95FDAB2A4D68B2CA1DF3C060000
+006DC98204B2A549DE2CE9DF54050000
+006DC98204B2A549DE2CE9DF54050000
+006DC98204B2A549DE2CE9DF54050000
+006DC98204B2A549DE2CE9DF41010000
+006DC98204B2A549DE2CE9DF41010000
+006DC98204B2A549DE2CE9DF41010000
+006DC98204B2A549DE2CE9DF41090000
+006DC98204B2A549DE2CE9DF41090000
+006DC98204B2A549DE2CE9DF41090000
+003E7A5334A8CA4553352C782D378680
+003E7A5334A8CA4553352C782D378680
+003E7A5334A8CA4553352C782D378680
+003E7AB96DA8CA5648358A78E03F8680
+003E7AB96DA8CA5648358A78E03F8680
+003E7AB96DA8CA5648358A78E03F8680
+003E7A5FC6A8CA4F79355B78A73C8680
+003E7A5FC6A8CA4F79355B78A73C8680
+003E7A5FC6A8CA4F79355B78A73C8680
+003E7AA31EA8CA45E03534783A388680
+003E7AA31EA8CA45E03534783A388680
+003E7AA31EA8CA45E03534783A388680
+003E7A5333A8CA4F79355B78A73C0000
+003E7A5333A8CA4F79355B78A73C0000
+003E7A5333A8CA4F79355B78A73C0000
+003E7AB96EA8CA45E03534783A380000
+003E7AB96EA8CA45E03534783A380000
+003E7AB96EA8CA45E03534783A380000
+003E7A5FC6A8CA4552355B78A73C0000
+003E7A5FC6A8CA4552355B78A73C0000
+003E7A5FC6A8CA4552355B78A73C0000
+003E7AA31EA8CA56493534783A380000
+003E7AA31EA8CA56493534783A380000
+003E7AA31EA8CA56493534783A380000
+003E7AA31EA8CA45E0352B783A380000
+003E7AA31EA8CA45E0352B783A380000
+003E7AA31EA8CA45E0352B783A380000
+003E7AA31EA8CA45E0358B783A380000
+003E7AA31EA8CA45E0358B783A380000
+003E7AA31EA8CA45E0358B783A380000
+003E7A5FC6A8CA4F79355B782C3C0000
+003E7A5FC6A8CA4F79355B782C3C0000
+003E7A5FC6A8CA4F79355B782C3C0000
+003E7AA31EA8CA45E0353478E1380000
+003E7AA31EA8CA45E0353478E1380000
+003E7AA31EA8CA45E0353478E1380000
+003E7AA31EA8CA45E03534783A360000
+003E7AA31EA8CA45E03534783A360000
+003E7AA31EA8CA45E03534783A360000
+003E7AA31EA8CA45E03534783A400000
+003E7AA31EA8CA45E03534783A400000
+003E7AA31EA8CA45E03534783A400000
+003E7AB96DA8CA5649358A78E13F0000
+003E7AB96DA8CA5649358A78E13F0000
+003E7AB96DA8CA5649358A78E13F0000
+003E7AB96DA8CA5648358A78E03F8680
+003E7AB96DA8CA5648358A78E03F8680
+003E7AB96DA8CA5648358A78E03F8680
+004F51BC25E88BD51CD2648667B80000
+004F51BC25E88BD51CD2648667B80000
+004F51BC25E88BD51CD2648667B80000
+004F5258C2FFFFFFFFD308FFFFBC0000
+004F5258C2FFFFFFFFD308FFFFBC0000
+004F5258C2FFFFFFFFD308FFFFBC0000
+004F51CB31F966C383D28BDE51B90000
+004F51CB31F966C383D28BDE51B90000
+004F51CB31F966C383D28BDE51B90000
+004F51D127E91AA3A1D284DA0CB90000
+004F51D127E91AA3A1D284DA0CB90000
+004F51D127E91AA3A1D284DA0CB90000
+004F51BC24E91AA3A1D284DA0CB90000
+004F51BC24E91AA3A1D284DA0CB90000
+004F51BC24E91AA3A1D284DA0CB90000
+004F5258C3F966C383D28BDE51B90000
+004F5258C3F966C383D28BDE51B90000
+004F5258C3F966C383D28BDE51B90000
+004F51D127E88BD51BD284DA0CB90000
+004F51D127E88BD51BD284DA0CB90000
+004F51D127E88BD51BD284DA0CB90000
+004F51CB31F966C383D263DE51B90000
+004F51CB31F966C383D263DE51B90000
+004F51CB31F966C383D263DE51B90000
+004F51D127E91AA3A1D309DA0CB90000
+004F51D127E91AA3A1D309DA0CB90000
+004F51D127E91AA3A1D309DA0CB90000
+004F51D127E91AA3A1D2848666B90000
+004F51D127E91AA3A1D2848666B90000
+004F51D127E91AA3A1D2848666B90000
+004F51D127E91AA3A1D284DA0CB70000
+004F51D127E91AA3A1D284DA0CB70000
+004F51D127E91AA3A1D284DA0CB70000
+004F51CB31F966C383D28BDE51BD0000
+004F51CB31F966C383D28BDE51BD0000
+004F51CB31F966C383D28BDE51BD0000
+0043D5AE842588B8877BE3D314B881C8
+0043D5AE842588B8877BE3D314B881C8
+0043D5AE842588B8877BE3D314B881C8
+0043D696122589A9D17C95D3B3C481C8
+0043D696122589A9D17C95D3B3C481C8
+0043D696122589A9D17C95D3B3C481C8
+0043D651892589178F7C10D372B881C8
+0043D651892589178F7C10D372B881C8
+0043D651892589178F7C10D372B881C8
+0043D6408525894FC87C53D372BD81C8
+0043D6408525894FC87C53D372BD81C8
+0043D6408525894FC87C53D372BD81C8
+0043D5AE832589178F7C10D372B80000
+0043D5AE832589178F7C10D372B80000
+0043D5AE832589178F7C10D372B80000
+0043D6961325894FC87C53D372BD0000
+0043D6961325894FC87C53D372BD0000
+0043D6961325894FC87C53D372BD0000
+0043D651892588B8867C10D372B80000
+0043D651892588B8867C10D372B80000
+0043D651892588B8867C10D372B80000
+0043D640852589A9D27C53D372BD0000
+0043D640852589A9D27C53D372BD0000
+0043D640852589A9D27C53D372BD0000
+0043D6408525894FC87BE2D372BD0000
+0043D6408525894FC87BE2D372BD0000
+0043D6408525894FC87BE2D372BD0000
+0043D6408525894FC87C96D372BD0000
+0043D6408525894FC87C96D372BD0000
+0043D6408525894FC87C96D372BD0000
+0043D6408525894FC87C53D313BD0000
+0043D6408525894FC87C53D313BD0000
+0043D6408525894FC87C53D313BD0000
+0043D651892589178F7C10D3B4B80000
+0043D651892589178F7C10D3B4B80000
+0043D651892589178F7C10D3B4B80000
+0043D6408525894FC87C53D372B70000
+0043D6408525894FC87C53D372B70000
+0043D6408525894FC87C53D372B70000
+0043D6408525894FC87C53D372C50000
+0043D6408525894FC87C53D372C50000
+0043D6408525894FC87C53D372C50000
+01C1A97A577D0A1019D7B7FF8ECF8500
+01C1A97A577D0A1019D7B7FF8ECF8500
+01C1A97A577D0A1019D7B7FF8ECF8500
+01C1A99CE17D0AB7D7D7C6FFD7D08500
+01C1A99CE17D0AB7D7D7C6FFD7D08500
+01C1A99CE17D0AB7D7D7C6FFD7D08500
+01C1A9926D7D0A7212D7C1FFAFCF8500
+01C1A9926D7D0A7212D7C1FFAFCF8500
+01C1A9926D7D0A7212D7C1FFAFCF8500
+01C1A98C8E7D0A3ACDD7C4FFCED08500
+01C1A98C8E7D0A3ACDD7C4FFCED08500
+01C1A98C8E7D0A3ACDD7C4FFCED08500
+01C1A97A567D0A7212D7C1FFAFCF0000
+01C1A97A567D0A7212D7C1FFAFCF0000
+01C1A97A567D0A7212D7C1FFAFCF0000
+01C1A99CE27D0A3ACDD7C4FFCED00000
+01C1A99CE27D0A3ACDD7C4FFCED00000
+01C1A99CE27D0A3ACDD7C4FFCED00000
+01C1A98C8E7D0A1018D7C4FFCED00000
+01C1A98C8E7D0A1018D7C4FFCED00000
+01C1A98C8E7D0A1018D7C4FFCED00000
+01C1A9926D7D0AB7D8D7C1FFAFCF0000
+01C1A9926D7D0AB7D8D7C1FFAFCF0000
+01C1A9926D7D0AB7D8D7C1FFAFCF0000
+01C1A98C8E7D0A3ACDD7B6FFCED00000
+01C1A98C8E7D0A3ACDD7B6FFCED00000
+01C1A98C8E7D0A3ACDD7B6FFCED00000
+01C1A9926D7D0A7212D7C7FFAFCF0000
+01C1A9926D7D0A7212D7C7FFAFCF0000
+01C1A9926D7D0A7212D7C7FFAFCF0000
+01C1A98C8E7D0A3ACDD7C4FF8DD00000
+01C1A98C8E7D0A3ACDD7C4FF8DD00000
+01C1A98C8E7D0A3ACDD7C4FF8DD00000
+01C1A98C8E7D0A3ACDD7C4FFD8D00000
+01C1A98C8E7D0A3ACDD7C4FFD8D00000
+01C1A98C8E7D0A3ACDD7C4FFD8D00000
+01C1A9926D7D0A7212D7C1FFAFCE0000
+01C1A9926D7D0A7212D7C1FFAFCE0000
+01C1A9926D7D0A7212D7C1FFAFCE0000
+01C1A98C8E7D0A3ACDD7C4FFCED10000
+01C1A98C8E7D0A3ACDD7C4FFCED10000
+01C1A98C8E7D0A3ACDD7C4FFCED10000
+02B57E69389A4B6FC6287D2F45980000
+02C7B3DCE6CEFC71F16822574BC20000
+02C31D9312AFCC75BF4C563FE5A40000
+02C5CD0B15AB97D9F55E4A4C39B00000
+02C31D9312AFCC75BF287C3FE5A40000
+02C5CD0B15AB97D9F568234C39B00000
+02C1C9F2ED46F21FF573530A7FB20000
+02C1CA46CB46F2A06B74320B78BC0000
+02C1CA19A846F22D2973600AD8B90000
+02C1CA15E446F270D573A80B11B90000
+02C1CA15E446F270D573A80B11B10000
+02C1CA15E446F270D573A80B11BD0000
+03000000000000000000000000000000
+03FFFFFFFFFFFFFFFFFFFFFFFFFF0000
+036D52FAE4015F6AD6DF16D7C82A0000
+0377437E61210A607757477C73170000
+0371586C343F62193D762C8D0D9D0000
+03CA7D444A3F3E1161F4F7D9E4BB0000
+03F43CF6EA2772EB8B41631878670000
+0364187719B843CF2600D48700330000
+0349926214DF62056E9D5722A3620000
+03B8018CB3B6A46D6E73ACE76AA10000
+037162CF57D0427A2105B39CB06D0000
+03A1FAAE5CA112D7EE2D67D58FCB0000
+03DFA5534BA311FB25FA24C09D210000
+0375D65187531741313BC9C451630000
+03D118EA0ED03FF00AD27A85AE3A0000
+037AADC45402306792EE652418080000
+03A063B43F8E47648BA1FDD504340000
+03D36F5C09C9FAF2ACA19D04A2560000
+FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/lock_rules.hex b/tests/cases/lock_rules.hex
--- a/tests/cases/lock_rules.hex
+++ b/tests/cases/lock_rules.hex
@@ -0,0 +1,22 @@
+// Generated by python3 model/acl_model.py --seed 1 --out tests/cases; do not edit
+00B1170F74D50398246757EF270E6C4527035A224AA9D2861763A379
+012081FBB7EE42F5FD8268F2F2BF7A9031B1D65DB3DAAE8D64FBE681
+026811FF62BD21210B319C4CDEE2C94C6DC0DC5F8FBCD4CCC3E124F9
+03C68DF8501AB6DAB00AA7D1A79457941EBF55D4F1DC41DC1FAC4E80
+0413D22AE4BEC8BF6CE87A60A0E808FCC008C4FCEC809D8F0CDE6321
+0523D2749EB7733A6A0AC20350B0B8D907954E7D15D430FC4C86BBF1
+06222838BC751D3FA82A97FBBF1D8B4A1430BF4C6CDF54D1D4C5DBB4
+07DF40A72FD13B11BDFBA2A291B7057EDE5D3F5836B553A687C88506
+070ACB9CD2906A3EB25510D0A2FD58CB9DCD9E6A3F17911191A33E60
+070EC81B348089F0045B143ACD3D5DC81B856F89F06FF91470CDE06B
+05BA6DC938BCB2A4CD232C96DF3D026DC9F31DB2A574222D83DF5308
+06803E7A5334A8CA4553352C782D373E7AB96DA8CA5648358A78E03F
+05004F51BC25E88BD51CD2648667B84F5258C2FFFFFFFFD308FFFFBC
+01C843D5AE842588B8877BE3D314B843D696122589A9D17C95D3B3C4
+01C943D5AE842588B8877BE3D314B843D696122589A9D17C95D3B3C4
+1500C1A97A577D0A1019D7B7FF8ECFC1A99CE17D0AB7D7D7C6FFD7D0
+2268B57E69389A4B6FC6287D2F4598C7B3DCE6CEFC71F16822574BC2
+2523FFFFFFFFFFFFFFFFFFFFFFFFFF00000000000000000000000000
+200000000000000000000000000000FFFFFFFFFFFFFFFFFFFFFFFFFF
+2500C1C9F2ED46F21FF573530A7FB2C1CA46CB46F2A06B74320B78BC
+FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
