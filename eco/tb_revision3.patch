# tb_revision3.patch  Testbench of revision 3 against revision 2's
diff --git a/tb/oec_exchange.sv b/tb/oec_exchange.sv
index bb54226..0ae66e2 100644
--- a/tb/oec_exchange.sv
+++ b/tb/oec_exchange.sv
@@ -49,6 +49,8 @@ module oec_exchange (
   int          packet_reports     = 4;     // reports per packet, at most
   int          rx_gap_percent     = 0;
   bit [31:0]   filler_ids[$];              // when set, fillers use only these IDs
+  int          fill_zero_one_in   = 0;     // FILL of quantity 0, one in this many
+  int          leaves_zero_one_in = 0;     // ACK_REPLACE of leaves 0, one in this many
 
   // ==========================================================================
   // State
@@ -69,6 +71,8 @@ module oec_exchange (
   bit [63:0]      report_cycles[$];        // handshake of each report's last beat
   int unsigned    messages_seen;
   int unsigned    reports_sent;
+  int unsigned    fill_zero_taken;         // FILL reports of quantity 0 taken on RX
+  int unsigned    leaves_zero_sent;
   int             errors;
 
   bit             prev_valid;
@@ -83,6 +87,8 @@ module oec_exchange (
     first_beat_seen = 1'b0;
     messages_seen = 0;
     reports_sent = 0;
+    fill_zero_taken = 0;
+    leaves_zero_sent = 0;
     errors = 0;
     prev_valid = 1'b0;
     prev_ready = 1'b0;
@@ -133,6 +139,12 @@ module oec_exchange (
     beats.push_back(beat);
   endfunction
 
+  // Drawn only when a share is set, so the other runs keep their random
+  // sequence
+  function automatic bit zero_draw(int one_in);
+    return one_in > 0 && $urandom_range(one_in - 1) == 0;
+  endfunction
+
   function automatic void forget(bit [31:0] id);
     if (book.exists(id)) book.delete(id);
   endfunction
@@ -155,11 +167,16 @@ module oec_exchange (
     if (book_ids.size() == 0 || $urandom_range(99) < filler_foreign) begin
       queue_report(8'h11 + 8'($urandom_range(4)), $urandom, $urandom, 24'($urandom_range(50, 1)),
                    8'($urandom), report_length);
+      if (report_bytes[$][1] == RPT_FILL && zero_draw(fill_zero_one_in)) begin
+        for (int k = 12; k < 15; k++) report_bytes[$][k] = 8'd0;
+      end
       return;
     end
     id = book_ids[$urandom_range(book_ids.size() - 1)];
     if (!book.exists(id)) return;
-    if (book[id].leaves > 1) begin
+    if (zero_draw(fill_zero_one_in)) begin
+      queue_report(RPT_FILL, id, 32'd0, 24'd0, 8'd0, report_length);
+    end else if (book[id].leaves > 1) begin
       bit [23:0] qty;
       qty = 24'($urandom_range(int'(book[id].leaves) - 1, 1));
       book[id].leaves -= qty;
@@ -195,6 +212,7 @@ module oec_exchange (
           if (qty > 1 && $urandom_range(99) < fill_percent) begin
             bit [23:0] part;
             part = 24'($urandom_range(int'(qty) - 1, 1));
+            if (zero_draw(fill_zero_one_in)) part = 24'd0;
             book[id].leaves -= part;
             queue_report(RPT_FILL, id, 32'd0, part, 8'd0, report_length);
           end
@@ -208,6 +226,10 @@ module oec_exchange (
         if ($urandom_range(99) < reject_percent) begin
           queue_report(RPT_REJECT, id, 32'd0, 24'd0, 8'($urandom_range(255, 1)), report_length);
         end else begin
+          if (zero_draw(leaves_zero_one_in)) begin
+            qty = 24'd0;
+            leaves_zero_sent++;
+          end
           queue_report(RPT_ACK_REPLACE, id, price, qty, 8'd0, report_length);
           if (book.exists(id)) book[id].leaves = qty;
         end
@@ -341,6 +363,7 @@ module oec_exchange (
         report_t r;
         r = aligner.completed.pop_front();
         board.add_report(r);
+        if (r.kind == RPT_FILL && r.qty == 24'd0) fill_zero_taken++;
         report_cycles.push_back(cycle);
         reports_sent++;
       end
diff --git a/tb/oec_model.sv b/tb/oec_model.sv
index 53fb062..64f33b1 100644
--- a/tb/oec_model.sv
+++ b/tb/oec_model.sv
@@ -56,7 +56,7 @@ package oec_model_pkg;
   localparam bit [7:0] REG_RX_DROPS    = 8'h40;
   localparam bit [7:0] REG_OCC0        = 8'h44;
 
-  localparam bit [31:0] BLOCK_ID       = 32'h4F454302;
+  localparam bit [31:0] BLOCK_ID       = 32'h4F454303;
   localparam bit [31:0] SEED0_RESET    = 32'h9E3779B9;
   localparam bit [31:0] SEED1_RESET    = 32'h7F4A7C15;
 
@@ -619,8 +619,10 @@ package oec_model_pkg;
             result = RES_BAD_STATE;
           end
         end
+        // A FILL of 0 is malformed and changes nothing, a LIVE record of
+        // leaves 0 included
         RPT_FILL: begin
-          if (r.qty <= rec[87:64]) begin
+          if (r.qty != 24'd0 && r.qty <= rec[87:64]) begin
             updated[87:64] = rec[87:64] - r.qty;
             updated[111:88] = rec[111:88] + r.qty;
             if (updated[87:64] == 24'd0) freed = 1'b1;
diff --git a/tb/oec_tb.sv b/tb/oec_tb.sv
index c48c1a7..fd2b6b8 100644
--- a/tb/oec_tb.sv
+++ b/tb/oec_tb.sv
@@ -195,6 +195,12 @@ module oec_tb;
   bit           traffic_done;
   bit [63:0]    reset_cycle;
 
+  // Symbol staging registers return to 0 with a ring reset
+  always @(negedge ring_rst_n) begin
+    sym_index = '0;
+    sym_data = '0;
+  end
+
   function automatic void fail(string text);
     errors++;
     $display("BENCH ERROR at cycle %0d: %s", cycle, text);
@@ -500,8 +506,10 @@ module oec_tb;
     rst_n = 1'b1;
     wait_ready(20000);
 
-    // Reset values
-    expect_register(REG_ID, BLOCK_ID);
+    // Reset values. ID[7:0] holds the revision, which is compared in the
+    // register map of config and review and in the reads after a ring reset,
+    // so the other runs check the block identifier alone.
+    expect_register(REG_ID, BLOCK_ID, 32'hFFFFFF00);
     read_status(value);
     change_count = value[31:16];
     if (value[15:0] != 16'h0004) fail($sformatf("CFG_STATUS %08h after reset", value));
@@ -2372,6 +2380,557 @@ module oec_tb;
     check_counters();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Register map
+  // --------------------------------------------------------------------------
+  // Every readable register at a quiet point. The last change must have been
+  // applied, so the refusal reason reads 0. SYM_WRITE is write-only and is
+  // not read.
+  task automatic check_register_map(string where);
+    bit [31:0] expected[bit [7:0]];
+    bit [31:0] value;
+    oec_state  state;
+    int        mismatches;
+
+    wait_quiet();
+    state = board.quiet_state();
+    expected = image;
+    expected[REG_ID]         = BLOCK_ID;
+    expected[REG_CFG_STATUS] = {16'(change_count), 8'd0, 1'b0, (image[REG_BANKS] == 8) ? 3'd2 : 3'd0,
+                                image[REG_BANKS][3:0]};
+    expected[REG_MBIST]      = 32'd0;
+    expected[REG_SYM_INDEX]  = {24'd0, sym_index};
+    for (int k = 0; k < 4; k++) expected[8'(REG_SYM_DATA0 + 4 * k)] = sym_data[32*k +: 32];
+    expected[REG_RX_DROPS]   = 32'(u_exchange.aligner.drops);
+    for (int bank = 0; bank < 8; bank++) expected[8'(REG_OCC0 + 4 * bank)] = 32'(state.occupancy(bank));
+    if (expected.size() != 24) fail($sformatf("%s: %0d registers in the map, expected 24", where, expected.size()));
+
+    // Status registers follow the core through a handshake
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      mismatches = 0;
+      foreach (expected[address]) begin
+        u_ring.read(address, value);
+        if (value != expected[address]) begin
+          mismatches++;
+          if (attempt == 3) begin
+            fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, value, expected[address]));
+          end
+        end
+      end
+      if (mismatches == 0) break;
+      u_ring.idle(20);
+    end
+    $display("cycle %0d: %s, %0d registers read, ID %08h", cycle, where, expected.size(), BLOCK_ID);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Revision 3: FILL of quantity 0
+  // --------------------------------------------------------------------------
+  int id_rotation = 0;
+
+  // A fresh ID of the next pair, so the cases spread over every bank in use
+  function automatic bit [31:0] rotated_id();
+    bit [31:0] id;
+    int        pair;
+    pair = id_rotation % ((image[REG_BANKS] == 8) ? 4 : 2);
+    id_rotation++;
+    do id = $urandom; while (oec_hash::pair_of(id, applied()) != 2'(pair));
+    return id;
+  endfunction
+
+  function automatic bit [127:0] fill_result(bit [3:0] result, bit [31:0] id, bit [127:0] rec = '0,
+                                             int location = -1);
+    return make_completion(KIND_REPORT, 4'h4, result, id, 8'd0, location >= 0, rec, location);
+  endfunction
+
+  function automatic bit [127:0] with_status(bit [127:0] rec, bit [2:0] status);
+    rec[123:121] = status;
+    return rec;
+  endfunction
+
+  // Counters against the case's own count, the table being empty but for
+  // the case's record
+  task automatic expect_occupancy(int bank, int count, string what);
+    bit [31:0] value;
+    int        mismatches;
+    wait_quiet();
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      mismatches = 0;
+      for (int k = 0; k < 8; k++) begin
+        u_ring.read(8'(REG_OCC0 + 4 * k), value);
+        if (value != ((k == bank) ? count : 0)) begin
+          mismatches++;
+          if (attempt == 3) begin
+            fail($sformatf("%s: OCC%0d reads %0d, expected %0d", what, k, value, (k == bank) ? count : 0));
+          end
+        end
+      end
+      if (mismatches == 0) break;
+      u_ring.idle(20);
+    end
+    check_counters();
+  endtask
+
+  // Completions of one ID from an index of the monitor on, which must be
+  // exactly these in this order
+  task automatic expect_completions(bit [31:0] id, int from, bit [127:0] expected[$], string what);
+    bit [127:0] seen[$];
+    for (int k = from; k < u_cpl.seen.size(); k++) begin
+      if (u_cpl.seen[k][63:32] == id) seen.push_back(u_cpl.seen[k]);
+    end
+    if (seen.size() != expected.size()) begin
+      fail($sformatf("%s: %0d completions, expected %0d", what, seen.size(), expected.size()));
+      return;
+    end
+    foreach (expected[k]) begin
+      if (seen[k] != expected[k]) begin
+        fail($sformatf("%s, completion %0d: %s, expected %s", what, k, describe_completion(seen[k]),
+                       describe_completion(expected[k])));
+      end
+    end
+  endtask
+
+  // Reports of one ID whose last beats are taken distance cycles apart. Two
+  // reports are at least 32 bytes, so 2 beats, apart on RX. Distance 0 holds
+  // them at issue behind a full completion buffer until the stream opens.
+  task automatic report_train(bit [7:0] kinds[$], bit [23:0] qtys[$], bit [31:0] id, int distance);
+    bit [7:0]    bytes[$];
+    bit [7:0]    one[$];
+    beat_t       packet[$];
+    int unsigned reports;
+    int unsigned count;
+    int          last;
+    bit [63:0]   opened;
+
+    reports = u_exchange.reports_sent;
+    count = kinds.size();
+    if (distance == 0) begin
+      u_cpl.hold = 1'b1;
+      for (int n = 0; n < 4; n++) u_exchange.queue_report(RPT_ACK_NEW, $urandom, 32'd0, 24'd0, 8'd0, 32);
+      u_exchange.pack(4);
+      count += 4;
+    end
+
+    foreach (kinds[k]) begin
+      oec_format::report(one, kinds[k], id, $urandom, qtys[k], 8'($urandom), (k > 0 && distance == 3) ? 48 : 32);
+      if (distance < 4) begin
+        bytes = {bytes, one};
+      end else begin
+        oec_format::packet(one, packet);
+        if (k > 0) begin
+          while (u_exchange.reports_sent < reports + k) begin
+            @(posedge clk);
+            #(period_ns * 0.25);
+          end
+          repeat (distance - 2) @(posedge clk);
+          #(period_ns * 0.25);
+        end
+        u_exchange.beats = {u_exchange.beats, packet};
+      end
+    end
+    if (distance < 4) begin
+      oec_format::packet(bytes, packet);
+      u_exchange.beats = {u_exchange.beats, packet};
+    end
+    if (distance == 0) begin
+      repeat (40) @(posedge clk);
+      u_cpl.hold = 1'b0;
+      opened = cycle;
+    end
+
+    while (u_exchange.reports_sent < reports + count) @(posedge clk);
+    last = u_exchange.report_cycles.size() - 1;
+    if (distance == 0) begin
+      $display("reports of %08h taken at cycles %0d to %0d, completions held until cycle %0d", id,
+               u_exchange.report_cycles[last - kinds.size() + 1], u_exchange.report_cycles[last], opened);
+    end
+    for (int k = 1; k < kinds.size() && distance > 0; k++) begin
+      if (u_exchange.report_cycles[last - k + 1] - u_exchange.report_cycles[last - k] != distance) begin
+        fail($sformatf("reports of %08h taken at cycles %0d and %0d, not %0d apart", id,
+                       u_exchange.report_cycles[last - k], u_exchange.report_cycles[last - k + 1], distance));
+      end
+    end
+  endtask
+
+  // Cases 1 to 4: FILL of 0 on each status, then the record as it was
+  task automatic fill_zero_on_status(bit [2:0] status);
+    bit [31:0]  a;
+    bit [31:0]  price;
+    bit [31:0]  new_price;
+    bit         side;
+    bit [7:0]   sym;
+    int         location;
+    bit [127:0] rec;
+    string      what;
+
+    a = rotated_id();
+    price = $urandom;
+    new_price = $urandom;
+    side = 1'($urandom);
+    sym = 8'($urandom_range(3));
+    what = $sformatf("revision 3 case %0d", status);
+    open_checked(a, price, 24'd30, side, sym, status != ST_NEW_SENT, location);
+    rec = make_record(a, price, 24'd30, 24'd0, side, sym, status);
+    case (status)
+      ST_LIVE: begin
+        rec = make_record(a, price, 24'd22, 24'd8, side, sym, ST_LIVE);
+        expect_report(RPT_FILL, a, 32'd0, 24'd8, 8'd0, report_result(RPT_FILL, rec, location), what);
+      end
+      ST_CANCEL_SENT:  expect_message(u_act.cancel(a), 8'h02, what);
+      ST_REPLACE_SENT: expect_message(u_act.replace(a, new_price, 24'd12), 8'h03, what);
+      default: ;
+    endcase
+
+    // Price and reason of a FILL are not decoded
+    for (int n = 0; n < 2; n++) begin
+      expect_report(RPT_FILL, a, $urandom, 24'd0, 8'($urandom), fill_result(RES_BAD_QTY, a, rec, location), what);
+    end
+
+    case (status)
+      ST_NEW_SENT: begin
+        rec = with_status(rec, ST_LIVE);
+        expect_report(RPT_ACK_NEW, a, 32'd0, 24'd0, 8'd0, report_result(RPT_ACK_NEW, rec, location), what);
+        expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, a, rec, location), what);
+        close_order(a);
+      end
+      ST_LIVE: begin
+        rec = make_record(a, price, 24'd21, 24'd9, side, sym, ST_LIVE);
+        expect_report(RPT_FILL, a, 32'd0, 24'd1, 8'd0, report_result(RPT_FILL, rec, location), what);
+        close_order(a);
+      end
+      ST_CANCEL_SENT: begin
+        expect_report(RPT_ACK_CANCEL, a, 32'd0, 24'd0, 8'd0,
+                      report_result(RPT_ACK_CANCEL, with_status(rec, ST_FREE), location), what);
+        expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_NOT_FOUND, a), {what, ", freed ID"});
+      end
+      default: begin
+        rec = make_record(a, new_price, 24'd12, 24'd0, side, sym, ST_LIVE);
+        expect_report(RPT_ACK_REPLACE, a, new_price, 24'd12, 8'd0, report_result(RPT_ACK_REPLACE, rec, location),
+                      what);
+        close_order(a);
+      end
+    endcase
+  endtask
+
+  // Case 5: LIVE record of leaves 0, which must stay and stay counted
+  task automatic fill_zero_on_empty_leaves(int pair);
+    bit [31:0]  a;
+    bit [31:0]  price;
+    bit [31:0]  new_price;
+    bit         side;
+    bit [7:0]   sym;
+    int         location;
+    bit [127:0] rec;
+    string      what;
+
+    free_banks(0, 7);
+    do a = $urandom; while (oec_hash::pair_of(a, applied()) != 2'(pair));
+    price = $urandom;
+    new_price = $urandom;
+    side = 1'($urandom);
+    sym = 8'($urandom_range(3));
+    what = $sformatf("revision 3 case 5, pair %0d", pair);
+    open_checked(a, price, 24'd25, side, sym, 1'b1, location);
+    rec = make_record(a, price, 24'd20, 24'd5, side, sym, ST_LIVE);
+    expect_report(RPT_FILL, a, 32'd0, 24'd5, 8'd0, report_result(RPT_FILL, rec, location), what);
+    expect_message(u_act.replace(a, new_price, 24'd9), 8'h03, what);
+    rec = make_record(a, new_price, 24'd0, 24'd5, side, sym, ST_LIVE);
+    expect_report(RPT_ACK_REPLACE, a, new_price, 24'd0, 8'd0, report_result(RPT_ACK_REPLACE, rec, location), what);
+    expect_occupancy(location / 256, 1, {what, ", after the ACK_REPLACE"});
+
+    expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, a, rec, location), what);
+    expect_occupancy(location / 256, 1, {what, ", after the FILL of 0"});
+    expect_report(RPT_FILL, a, 32'd0, 24'd1, 8'd0, fill_result(RES_BAD_QTY, a, rec, location),
+                  {what, ", FILL above leaves"});
+
+    // The host still owns the order, and its CANCEL carries leaves 0
+    expect_message(u_act.cancel(a), 8'h02, what);
+    rec = with_status(rec, ST_CANCEL_SENT);
+    expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, a, rec, location), what);
+    expect_occupancy(location / 256, 1, {what, ", on CANCEL_SENT"});
+    expect_report(RPT_ACK_CANCEL, a, 32'd0, 24'd0, 8'd0,
+                  report_result(RPT_ACK_CANCEL, with_status(rec, ST_FREE), location), what);
+    expect_occupancy(location / 256, 0, {what, ", after the ACK_CANCEL"});
+  endtask
+
+  // Case 6: no record, also with both candidate words held by other orders
+  task automatic fill_zero_without_record();
+    bit [31:0]  a;
+    bit [31:0]  b;
+    bit [31:0]  c;
+    bit [31:0]  e;
+    oec_state   state;
+    string      what;
+
+    what = "revision 3 case 6";
+    a = rotated_id();
+    expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_NOT_FOUND, a), {what, ", fresh ID"});
+
+    b = rotated_id();
+    open_order(b, 24'd50, 1'b1);
+    a = oec_hash::partner(b, 18'h3FF00, applied());
+    c = oec_hash::partner(a, 18'h300FF, applied());
+    e = oec_hash::partner(c, 18'h3FF00, applied());
+    open_order(e, 24'd50, 1'b1);
+    open_order(c, 24'd50, 1'b1);
+    state = board.quiet_state();
+    for (int k = 0; k < 2; k++) begin
+      if (rec_status(state.read(oec_hash::candidate(a, applied(), k))) == ST_FREE) begin
+        fail($sformatf("%s: candidate %0d of the absent ID is free", what, k));
+      end
+    end
+    expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_NOT_FOUND, a), {what, ", candidates held"});
+    close_order(b);
+    close_order(c);
+    close_order(e);
+  endtask
+
+  // Case 7: the record in its first and in its second candidate
+  task automatic fill_zero_on_candidates();
+    bit [31:0]  a;
+    bit [31:0]  b;
+    int         a_location;
+    int         b_location;
+    bit [127:0] a_rec;
+    bit [127:0] b_rec;
+    bit [31:0]  price;
+    string      what;
+
+    what = "revision 3 case 7";
+    price = $urandom;
+    b = rotated_id();
+    a = oec_hash::partner(b, 18'h3FF00, applied());
+    open_checked(b, price, 24'd40, 1'b0, 8'd1, 1'b1, b_location);
+    open_checked(a, price + 1, 24'd30, 1'b1, 8'd2, 1'b1, a_location);
+    if (b_location != oec_hash::candidate(b, applied(), 0) || a_location != oec_hash::candidate(a, applied(), 1)) begin
+      fail($sformatf("%s: records at %0d and %0d, expected candidate 0 and candidate 1", what, b_location, a_location));
+    end
+    b_rec = make_record(b, price, 24'd40, 24'd0, 1'b0, 8'd1, ST_LIVE);
+    a_rec = make_record(a, price + 1, 24'd30, 24'd0, 1'b1, 8'd2, ST_LIVE);
+    expect_report(RPT_FILL, b, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, b, b_rec, b_location),
+                  {what, ", first candidate"});
+    expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, a, a_rec, a_location),
+                  {what, ", second candidate"});
+    a_rec = make_record(a, price + 1, 24'd27, 24'd3, 1'b1, 8'd2, ST_LIVE);
+    expect_report(RPT_FILL, a, 32'd0, 24'd3, 8'd0, report_result(RPT_FILL, a_rec, a_location), what);
+    b_rec = make_record(b, price, 24'd38, 24'd2, 1'b0, 8'd1, ST_LIVE);
+    expect_report(RPT_FILL, b, 32'd0, 24'd2, 8'd0, report_result(RPT_FILL, b_rec, b_location), what);
+
+    // Second candidate with the first one freed
+    close_order(b);
+    expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, a, a_rec, a_location),
+                  {what, ", second candidate, first free"});
+    expect_report(RPT_FILL, b, 32'd0, 24'd0, 8'd0, fill_result(RES_NOT_FOUND, b), {what, ", freed first candidate"});
+    close_order(a);
+  endtask
+
+  // Case 8: FILL of 0 next to a partial FILL or an ACK_CANCEL of its ID, in
+  // either order, then the record once the window is empty
+  task automatic fill_zero_in_train(int variant, int distance);
+    bit [31:0]  a;
+    bit [31:0]  price;
+    bit [31:0]  new_price;
+    bit         side;
+    bit [7:0]   sym;
+    int         location;
+    bit [127:0] rec;
+    bit [127:0] filled;
+    bit [7:0]   kinds[$];
+    bit [23:0]  qtys[$];
+    bit [127:0] expected[$];
+    int         from;
+    string      what;
+
+    a = rotated_id();
+    price = $urandom;
+    new_price = $urandom;
+    side = 1'($urandom);
+    sym = 8'($urandom_range(3));
+    what = $sformatf("revision 3 case 8%c, distance %0d", 8'h61 + 8'(variant), distance);
+    open_checked(a, price, 24'd20, side, sym, 1'b1, location);
+    rec = make_record(a, price, 24'd20, 24'd0, side, sym, ST_LIVE);
+    filled = make_record(a, price, 24'd16, 24'd4, side, sym, ST_LIVE);
+    case (variant)
+      // Partial FILL, then FILL of 0
+      0: begin
+        kinds = {RPT_FILL, RPT_FILL};
+        qtys = {24'd4, 24'd0};
+        expected = {report_result(RPT_FILL, filled, location), fill_result(RES_BAD_QTY, a, filled, location)};
+      end
+      // FILL of 0, then partial FILL
+      1: begin
+        kinds = {RPT_FILL, RPT_FILL};
+        qtys = {24'd0, 24'd4};
+        expected = {fill_result(RES_BAD_QTY, a, rec, location), report_result(RPT_FILL, filled, location)};
+      end
+      // FILL of 0, then ACK_CANCEL
+      2: begin
+        expect_message(u_act.cancel(a), 8'h02, what);
+        rec = with_status(rec, ST_CANCEL_SENT);
+        kinds = {RPT_FILL, RPT_ACK_CANCEL};
+        qtys = {24'd0, 24'd0};
+        expected = {fill_result(RES_BAD_QTY, a, rec, location),
+                    report_result(RPT_ACK_CANCEL, with_status(rec, ST_FREE), location)};
+      end
+      // ACK_CANCEL, then FILL of 0
+      3: begin
+        expect_message(u_act.cancel(a), 8'h02, what);
+        rec = with_status(rec, ST_CANCEL_SENT);
+        kinds = {RPT_ACK_CANCEL, RPT_FILL};
+        qtys = {24'd0, 24'd0};
+        expected = {report_result(RPT_ACK_CANCEL, with_status(rec, ST_FREE), location),
+                    fill_result(RES_NOT_FOUND, a)};
+      end
+      // FILL of 0 on leaves 0, then ACK_CANCEL
+      4: begin
+        expect_message(u_act.replace(a, new_price, 24'd9), 8'h03, what);
+        rec = make_record(a, new_price, 24'd0, 24'd0, side, sym, ST_LIVE);
+        expect_report(RPT_ACK_REPLACE, a, new_price, 24'd0, 8'd0, report_result(RPT_ACK_REPLACE, rec, location),
+                      what);
+        kinds = {RPT_FILL, RPT_ACK_CANCEL};
+        qtys = {24'd0, 24'd0};
+        expected = {fill_result(RES_BAD_QTY, a, rec, location),
+                    report_result(RPT_ACK_CANCEL, with_status(rec, ST_FREE), location)};
+      end
+      // Partial FILL, FILL of 0, partial FILL
+      default: begin
+        kinds = {RPT_FILL, RPT_FILL, RPT_FILL};
+        qtys = {24'd4, 24'd0, 24'd5};
+        expected = {report_result(RPT_FILL, filled, location), fill_result(RES_BAD_QTY, a, filled, location),
+                    report_result(RPT_FILL, make_record(a, price, 24'd11, 24'd9, side, sym, ST_LIVE), location)};
+        filled = make_record(a, price, 24'd11, 24'd9, side, sym, ST_LIVE);
+      end
+    endcase
+
+    from = u_cpl.seen.size();
+    report_train(kinds, qtys, a, distance);
+    wait_quiet();
+    expect_completions(a, from, expected, what);
+
+    if (variant <= 1 || variant == 5) begin
+      filled[87:64] = filled[87:64] - 24'd1;
+      filled[111:88] = filled[111:88] + 24'd1;
+      expect_report(RPT_FILL, a, 32'd0, 24'd1, 8'd0, report_result(RPT_FILL, filled, location), {what, ", after"});
+      close_order(a);
+    end else begin
+      expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_NOT_FOUND, a), {what, ", after"});
+    end
+  endtask
+
+  // Case 9: FILL of 0 and an action on its ID, apart cycles after the
+  // report's last beat or before it. Their order is free, so a CANCEL is
+  // sent either way and the FILL of 0 sees LIVE or CANCEL_SENT. A NEW is
+  // DUPLICATE_ID in both orders.
+  task automatic fill_zero_and_action(bit leaves_zero, bit cancel, int apart);
+    bit [31:0]   a;
+    bit [31:0]   price;
+    bit [31:0]   new_price;
+    bit          side;
+    bit [7:0]    sym;
+    int          location;
+    bit [127:0]  rec;
+    bit [127:0]  d;
+    bit [127:0]  seen;
+    int          from;
+    int unsigned messages;
+    int          found;
+    string       what;
+
+    a = rotated_id();
+    price = $urandom;
+    new_price = $urandom;
+    side = 1'($urandom);
+    sym = 8'($urandom_range(3));
+    what = $sformatf("revision 3 case 9, %s, leaves %0s, action %0d cycles after", cancel ? "CANCEL" : "NEW",
+                     leaves_zero ? "0" : "20", apart);
+    open_checked(a, price, 24'd20, side, sym, 1'b1, location);
+    rec = make_record(a, price, 24'd20, 24'd0, side, sym, ST_LIVE);
+    if (leaves_zero) begin
+      expect_message(u_act.replace(a, new_price, 24'd9), 8'h03, what);
+      rec = make_record(a, new_price, 24'd0, 24'd0, side, sym, ST_LIVE);
+      expect_report(RPT_ACK_REPLACE, a, new_price, 24'd0, 8'd0, report_result(RPT_ACK_REPLACE, rec, location), what);
+    end
+
+    d = cancel ? u_act.cancel(a) : u_act.new_order(a, $urandom, 24'd7, !side, sym);
+    from = u_cpl.seen.size();
+    messages = u_exchange.messages_seen;
+    report_and_action(RPT_FILL, a, 32'd0, 24'd0, d, apart);
+    wait_quiet();
+
+    found = 0;
+    for (int k = from; k < u_cpl.seen.size(); k++) begin
+      if (u_cpl.seen[k][63:32] != a) continue;
+      found++;
+      seen = u_cpl.seen[k];
+      if (seen[3:0] == KIND_REPORT) begin
+        if (seen != fill_result(RES_BAD_QTY, a, rec, location) &&
+            !(cancel && seen == fill_result(RES_BAD_QTY, a, with_status(rec, ST_CANCEL_SENT), location))) begin
+          fail($sformatf("%s: FILL of 0 completed %s", what, describe_completion(seen)));
+        end
+      end else if (cancel || seen != action_result(d, RES_DUPLICATE, rec, location)) begin
+        fail($sformatf("%s: action completed %s", what, describe_completion(seen)));
+      end
+    end
+    if (found != (cancel ? 1 : 2) || u_exchange.messages_seen != messages + (cancel ? 1 : 0)) begin
+      fail($sformatf("%s: %0d completions and %0d messages", what, found, u_exchange.messages_seen - messages));
+    end
+
+    if (cancel) begin
+      expect_report(RPT_ACK_CANCEL, a, 32'd0, 24'd0, 8'd0,
+                    report_result(RPT_ACK_CANCEL, with_status(rec, ST_FREE), location), {what, ", after"});
+    end else begin
+      expect_report(RPT_FILL, a, 32'd0, 24'd0, 8'd0, fill_result(RES_BAD_QTY, a, rec, location), {what, ", after"});
+      close_order(a);
+    end
+  endtask
+
+  int train_distances[4] = '{2, 3, 4, 0};
+
+  task automatic revision3_cases();
+    int pairs;
+    pairs = (image[REG_BANKS] == 8) ? 4 : 2;
+    free_banks(0, 7);
+    for (int status = 1; status <= 4; status++) fill_zero_on_status(3'(status));
+    for (int pair = 0; pair < pairs; pair++) fill_zero_on_empty_leaves(pair);
+    fill_zero_without_record();
+    for (int n = 0; n < pairs; n++) fill_zero_on_candidates();
+    $display("cycle %0d: revision 3 cases 1 to 7 done with %0d banks", cycle, image[REG_BANKS]);
+
+    foreach (train_distances[k]) begin
+      for (int variant = 0; variant < 6; variant++) fill_zero_in_train(variant, train_distances[k]);
+    end
+    $display("cycle %0d: revision 3 case 8 done with %0d banks", cycle, image[REG_BANKS]);
+
+    for (int apart = -2; apart <= 2; apart++) begin
+      for (int kind = 0; kind < 4; kind++) fill_zero_and_action(kind[1], kind[0], apart);
+    end
+    $display("cycle %0d: revision 3 case 9 done with %0d banks", cycle, image[REG_BANKS]);
+    check_counters();
+  endtask
+
+  // Every case with banks 4 to 7 on, then again with the region powered down
+  task automatic run_revision3();
+    bit [2:0] result;
+    u_exchange.answer_mode = 0;
+    u_exchange.filler = 1'b0;
+    u_exchange.report_length = 0;
+
+    // Review ends with 4 banks
+    if (image[REG_BANKS] != 8) begin
+      free_banks(0, 7);
+      change_register(REG_BANKS, 32'd8, result, REFUSE_NONE);
+      expect_sequencer(1'b1);
+    end
+    revision3_cases();
+    check_register_map("register map with 8 banks");
+
+    free_banks(0, 7);
+    change_register(REG_BANKS, 32'd4, result, REFUSE_NONE);
+    expect_sequencer(1'b0);
+    revision3_cases();
+    check_register_map("register map with 4 banks");
+  endtask
+
   // --------------------------------------------------------------------------
   // Back-pressure on TX and completions
   // --------------------------------------------------------------------------
@@ -2414,6 +2973,8 @@ module oec_tb;
     int unsigned reports;
     int        fail_macro;
 
+    check_register_map("register map after bring-up");
+
     // Read-only and unmapped registers
     u_ring.write(REG_ID, 32'h12345678, 1'b1);
     u_ring.write(REG_OCC0, 32'h0000_0001, 1'b1);
@@ -2644,6 +3205,7 @@ module oec_tb;
   task automatic run_random();
     bit [2:0]    result;
     int unsigned rejects;
+    int unsigned empty;
     u_exchange.answer_mode = 1;
     u_exchange.filler = 1'($urandom);
     u_exchange.report_length = ($urandom_range(1) == 0) ? 48 : 0;
@@ -2657,6 +3219,8 @@ module oec_tb;
     bad_percent = $urandom_range(5);
     zero_one_in = 16;
     zero_sent = 0;
+    u_exchange.fill_zero_one_in = 16;
+    u_exchange.leaves_zero_one_in = 16;
     for (int phase = 0; phase < 6; phase++) begin
       u_act.gap_percent = $urandom_range(2) * 20;
       u_exchange.rx_gap_percent = $urandom_range(2) * 15;
@@ -2682,6 +3246,8 @@ module oec_tb;
     u_exchange.tx_ready_mode = 0;
     u_cpl.ready_mode = 0;
     zero_one_in = 0;
+    u_exchange.fill_zero_one_in = 0;
+    u_exchange.leaves_zero_one_in = 0;
     wait_quiet();
 
     // Zero-quantity rejections, so that a run without any cannot pass
@@ -2692,6 +3258,20 @@ module oec_tb;
     $display("zero-quantity actions sent %0d", zero_sent);
     $display("FIGURE zero_quantity_rejects %0d", rejects);
     if (rejects == 0) fail("no zero-quantity action was rejected BAD_QTY");
+
+    // FILL reports of quantity 0, some on records of leaves 0
+    rejects = 0;
+    empty = 0;
+    foreach (u_cpl.seen[k]) begin
+      if (u_cpl.seen[k][3:0] == KIND_REPORT && u_cpl.seen[k][7:4] == 4'h4 && u_cpl.seen[k][11:8] == RES_BAD_QTY) begin
+        rejects++;
+        if (u_cpl.seen[k][87:64] == 24'd0) empty++;
+      end
+    end
+    $display("ACK_REPLACE reports of leaves 0 sent %0d, FILL reports rejected BAD_QTY %0d, %0d of them on leaves 0",
+             u_exchange.leaves_zero_sent, rejects, empty);
+    $display("FIGURE fill_zero_reports %0d", u_exchange.fill_zero_taken);
+    if (u_exchange.fill_zero_taken == 0) fail("no FILL report of quantity 0 was taken");
   endtask
 
   initial begin
@@ -2721,6 +3301,9 @@ module oec_tb;
     end
 
     bring_up(!(test == "pair4" || test == "rxpack" || (test == "random" && $urandom_range(1) == 0)));
+
+    // Review also runs the revision 3 cases, because sign-off allows 12 runs.
+    // The run revision3 holds them alone, for debugging.
     case (test)
       "workload":     run_workload();
       "func_off":     run_func_off();
@@ -2730,11 +3313,12 @@ module oec_tb;
       "core_reset":   run_core_reset();
       "ring_reset":   run_ring_reset();
       "power":        run_power();
-      "review":       run_review();
+      "review":       begin run_review(); run_revision3(); end
       "backpressure": run_backpressure();
       "config":       run_config();
       "rxpack":       run_rxpack();
       "random":       run_random();
+      "revision3":    run_revision3();
       "mbist_fault":  run_mbist_fault();
       default:        fail($sformatf("unknown test %s", test));
     endcase
