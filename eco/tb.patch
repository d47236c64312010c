--- a/tb/hme_bench_env.sv
+++ b/tb/hme_bench_env.sv
@@ -115,6 +115,13 @@
     // policy pool of the current traffic
     int policy_pool[$];
 
+    // bytes and frames offered to the check, by role and by fill byte
+    longint role_seen[int];
+    longint fill_seen[int];
+    longint past_end_seen;
+    longint fill_frames[int];
+    longint fill_failed[int];
+
   
     // inputs as the bench wants them; the top module copies them to the pins
     logic pin_rst_n;
@@ -192,7 +199,9 @@
       if (egress_empty !== empty) return $sformatf("beat %0d empty %0d, expected %0d", index, egress_empty, empty);
       for (int i = 0; i < BEAT_BYTES; i++) begin
         if (mask[8*i] && egress_data[8*i +: 8] !== value[8*i +: 8]) begin
-          return $sformatf("beat %0d byte %0d (frame byte %0d) is %02h, expected %02h", index, i, index * BEAT_BYTES + i, egress_data[8*i +: 8], value[8*i +: 8]);
+          string text = expected.byte_text(index * BEAT_BYTES + i);
+          return $sformatf("beat %0d byte %0d (frame byte %0d) is %02h, expected %02h%s%s", index, i, index * BEAT_BYTES + i,
+                           egress_data[8*i +: 8], value[8*i +: 8], text.len() > 0 ? ", " : "", text);
         end
       end
       return "";
@@ -286,10 +295,22 @@
       counter_reads = '{};
     endfunction
 
+    // the first carried result of each frame stands for what the frame offers
+    function void note_roles(outcome expected);
+      if (expected.drop != DROP_NONE || expected.length == 0) return;
+      fill_frames[expected.fill()]++;
+      for (int i = 0; i < expected.length; i++) begin
+        role_seen[expected.role[i]]++;
+        if (expected.role[i] == ROLE_MASKED) fill_seen[expected.fill()]++;
+      end
+      if (expected.mask_past_end && expected.fill() != 0 && expected.length % BEAT_BYTES != 0) past_end_seen++;
+    endfunction
+
     function void start_frame();
       if (active.at_risk && !active.rule_drop && !active.scheduled) fail($sformatf("bench: no schedule result for %s", frame_text(active)));
       model.prune(cycle);
       model.process(active);
+      if (active.alternatives.size() > 0) note_roles(active.alternatives[0]);
       live = active.alternatives;
       active_beat = 0;
       active_failed = 0;
@@ -315,9 +336,9 @@
         for (int i = 0; i < expected.parsed.count; i++) records = {records, $sformatf(" (%0d,%0d,%0d)", expected.parsed.state[i], expected.parsed.offset[i], expected.parsed.kind[i])};
         $display("  parse complete %0b, leaf end %0d, records (state,offset,kind):%s", expected.parsed.complete, expected.parsed.leaf_end, records);
         policy = policy_entry_t'(expected.policy);
-        $display("  policy %016h: profile %0d mask %0b strip %0b state %0d last %0b start %0d length %0d truncate mode %0d length %0d",
+        $display("  policy %016h: profile %0d mask %0b strip %0b state %0d last %0b start %0d length %0d truncate mode %0d length %0d fill %02h",
                  expected.policy, policy.profile, policy.mask_enable, policy.strip_enable, policy.strip_state, policy.strip_last,
-                 $signed(policy.strip_start), policy.strip_length, policy.truncate_mode, policy.truncate_length);
+                 $signed(policy.strip_start), policy.strip_length, policy.truncate_mode, policy.truncate_length, policy.fill);
         if (policy.mask_enable) $display("  profile %064h", expected.profile);
       end
       $display("  result: drop %0d, strip error %0b, %0d bytes", expected.drop, expected.strip_error, expected.length);
@@ -353,6 +374,7 @@
       end
       foreach (live[i]) if (beat_matches(live[i], active_beat)) kept.push_back(live[i]);
       if (kept.size() == 0) begin
+        fill_failed[live[0].fill()]++;
         fail($sformatf("%s: %s", frame_text(active), beat_difference(live[0], active_beat)));
         explain(active, live[0], active_beat);
         if (active_beat == 0 && !egress_valid) missed.push_back(active);
@@ -1061,6 +1083,12 @@
       return policy;
     endfunction
 
+    function policy_entry_t with_fill(policy_entry_t policy, bit [7:0] fill);
+      policy_entry_t result = policy;
+      result.fill = fill;
+      return result;
+    endfunction
+
     function policy_entry_t with_strip(policy_entry_t policy, int state, bit last, int start, int length);
       policy_entry_t result = policy;
       result.strip_enable = 1;
@@ -1179,6 +1207,7 @@
       context_max = 0;
       strip_min = 0;
       strip_max = 0;
+      past_end_seen = 0;
       for (int i = 0; i < 8; i++) staging[i] = 0;
 
       pin_rst_n = 0;
@@ -1274,6 +1303,11 @@
         "step_limit": test_step_limit();
         "rate_drop": test_rate_drop();
         "short_reset": test_short_reset();
+        "fill_policies": test_fill_policies();
+        "fill_checksum": test_fill_checksum();
+        "fill_patches": test_fill_patches();
+        "fill_last_beat": test_fill_last_beat();
+        "fill_apb": test_fill_apb();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -1367,6 +1401,26 @@
       fail("test short_reset is not built into this bench");
     endtask
 
+    virtual task test_fill_policies();
+      fail("test fill_policies is not built into this bench");
+    endtask
+
+    virtual task test_fill_checksum();
+      fail("test fill_checksum is not built into this bench");
+    endtask
+
+    virtual task test_fill_patches();
+      fail("test fill_patches is not built into this bench");
+    endtask
+
+    virtual task test_fill_last_beat();
+      fail("test fill_last_beat is not built into this bench");
+    endtask
+
+    virtual task test_fill_apb();
+      fail("test fill_apb is not built into this bench");
+    endtask
+
     endclass
 
 endpackage
--- a/tb/hme_bench_pkg.sv
+++ b/tb/hme_bench_pkg.sv
@@ -24,6 +24,15 @@
 
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
+  // what an output byte is, for messages and for the runs' own coverage
+  localparam int ROLE_DATA = 0;
+  localparam int ROLE_LENGTH = 1;
+  localparam int ROLE_KEPT_LENGTH = 2;
+  localparam int ROLE_UDP_CHECKSUM = 3;
+  localparam int ROLE_KEPT_CHECKSUM = 4;
+  localparam int ROLE_IPV4_CHECKSUM = 5;
+  localparam int ROLE_MASKED = 8;
+
   // register map
   localparam bit [11:0] REG_ID = 12'h000;
   localparam bit [11:0] REG_STATUS = 12'h004;
@@ -72,8 +81,8 @@
   } state_entry_t;
 
   typedef struct packed {
-    bit [7:0]  reserved_high;
-    bit [16:0] reserved_low;
+    bit [7:0]  fill;
+    bit [16:0] reserved;
     bit [9:0]  truncate_length;
     bit [1:0]  truncate_mode;
     bit [5:0]  strip_length;
@@ -629,6 +638,8 @@
     bit [255:0] profile;
     int length;
     byte unsigned data[];
+    byte unsigned role[];
+    bit mask_past_end;
 
     function bit same(outcome other);
       if (drop != other.drop || strip_error != other.strip_error || length != other.length) return 0;
@@ -638,6 +649,24 @@
       return 1;
     endfunction
 
+    function bit [7:0] fill();
+      return policy[63:56];
+    endfunction
+
+    function string byte_text(int position);
+      bit masked;
+      if (position >= length) return "an unused byte past the frame end, zero whatever FILL holds";
+      masked = (role[position] & ROLE_MASKED) != 0;
+      case (role[position] & 7)
+        ROLE_LENGTH: return {"a written length field", masked ? " inside a mask range" : "", ", output as its patched value"};
+        ROLE_UDP_CHECKSUM: return {"a cleared udp checksum", masked ? " inside a mask range" : "", ", output as zero"};
+        ROLE_IPV4_CHECKSUM: return $sformatf("a rewritten ipv4 header checksum, over the header as output with FILL %02h", fill());
+        ROLE_KEPT_LENGTH: return masked ? $sformatf("a length field left unchanged inside a mask range, output as FILL %02h", fill()) : "";
+        ROLE_KEPT_CHECKSUM: return masked ? $sformatf("a udp checksum left unchanged inside a mask range, output as FILL %02h", fill()) : "";
+        default: return masked ? $sformatf("a masked byte, output as FILL %02h", fill()) : "";
+      endcase
+    endfunction
+
     // a frame left with no byte leaves no beat
     function int beats();
       if (drop != DROP_NONE) return 0;
@@ -854,6 +883,15 @@
       if (position >= 0 && position < data.size()) data[position] = value;
     endfunction
 
+    // a patched byte keeps the note that a mask covered it
+    static function void mark(ref byte unsigned role[], input int position, input int value);
+      if (position >= 0 && position < role.size()) role[position] = 8'((role[position] & ROLE_MASKED) | value);
+    endfunction
+
+    static function void keep(ref byte unsigned role[], input int position, input int value);
+      if (position >= 0 && position < role.size() && (role[position] & 7) == ROLE_DATA) mark(role, position, value);
+    endfunction
+
     function outcome apply(ref byte unsigned data[], input int length, input parse_result parsed, input policy_entry_t policy, input profile_t profile);
       outcome result = new();
       int strip_start = 0;
@@ -916,6 +954,7 @@
       // mask
       masked = new[length];
       foreach (masked[i]) masked[i] = 0;
+      result.mask_past_end = 0;
       if (policy.mask_enable) begin
         for (int r = 0; r < 8; r++) begin
           rule_t item = profile[r];
@@ -923,17 +962,21 @@
           if (!item.enable) continue;
           header = parsed.find(item.state, item.last);
           if (header < 0) continue;
+          if (item.length != 0 && header + item.start + item.length > length) result.mask_past_end = 1;
           for (int i = header + item.start; i < header + item.start + item.length && i < length; i++) masked[i] = 1;
         end
       end
 
-      // stripped and masked bytes, before truncation
+      // stripped and filled bytes, before truncation
       original = new[stripped_length];
       result.data = new[stripped_length];
+      result.role = new[stripped_length];
       for (int j = 0; j < stripped_length; j++) begin
         source = j < strip_start ? j : j + strip_length;
         original[j] = data[source];
-        result.data[j] = masked[source] ? 8'h00 : data[source];
+        result.data[j] = masked[source] ? policy.fill : data[source];
+        result.role[j] = masked[source] ? ROLE_MASKED : ROLE_DATA;
+        if (masked[source] && j >= truncation) result.mask_past_end = 1;
       end
 
       // length and checksum patches
@@ -985,13 +1028,25 @@
         if (write_length) begin
           put(result.data, field, 8'(written >> 8));
           put(result.data, field + 1, 8'(written));
-          if (kind == KIND_UDP && nearest_ip == KIND_IPV4) begin
-            put(result.data, position + 6, 8'h00);
-            put(result.data, position + 7, 8'h00);
-          end
+          mark(result.role, field, ROLE_LENGTH);
+          mark(result.role, field + 1, ROLE_LENGTH);
+        end
+        else begin
+          keep(result.role, field, ROLE_KEPT_LENGTH);
+          keep(result.role, field + 1, ROLE_KEPT_LENGTH);
+        end
+        if (kind == KIND_UDP && write_length && nearest_ip == KIND_IPV4) begin
+          put(result.data, position + 6, 8'h00);
+          put(result.data, position + 7, 8'h00);
+          mark(result.role, position + 6, ROLE_UDP_CHECKSUM);
+          mark(result.role, position + 7, ROLE_UDP_CHECKSUM);
+        end
+        else if (kind == KIND_UDP) begin
+          keep(result.role, position + 6, ROLE_KEPT_CHECKSUM);
+          keep(result.role, position + 7, ROLE_KEPT_CHECKSUM);
         end
 
-        // the checksum sees the header as output: masked, with its own new total length only, and zero from the
+        // the checksum sees the header as output: filled, with its own new total length only, and zero from the
         // end of the output frame, which is the truncation point when the frame is cut inside the header
         if (kind == KIND_IPV4) begin
           bit [31:0] sum = 0;
@@ -1005,6 +1060,8 @@
           while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
           put(result.data, position + 10, 8'(~sum[15:8]));
           put(result.data, position + 11, 8'(~sum[7:0]));
+          mark(result.role, position + 10, ROLE_IPV4_CHECKSUM);
+          mark(result.role, position + 11, ROLE_IPV4_CHECKSUM);
         end
 
         if (kind != KIND_UDP) nearest_ip = kind;
@@ -1014,6 +1071,7 @@
       result.length = truncation;
       if (truncation < stripped_length) begin
         result.data = new[truncation](result.data);
+        result.role = new[truncation](result.role);
       end
       return result;
     endfunction
--- a/tb/hme_bench_tests.sv
+++ b/tb/hme_bench_tests.sv
@@ -1568,6 +1568,394 @@
         check_counters(phase);
       end
     endtask
+
+    // fill byte: what a run offered to the check
+
+    function longint offered(int role);
+      return role_seen.exists(role) ? role_seen[role] : 0;
+    endfunction
+
+    function void expect_offered(int role, longint least, string what);
+      if (offered(role) < least) fail($sformatf("bench: %0d %s offered to the check, %0d meant", offered(role), what, least));
+    endfunction
+
+    function void report_offered();
+      string text = "";
+      foreach (fill_seen[f]) text = {text, $sformatf(" %02h:%0d", f, fill_seen[f])};
+      $display("filled bytes offered by FILL:%s", text);
+      text = "";
+      foreach (fill_frames[f]) text = {text, $sformatf(" %02h:%0d/%0d", f, fill_frames[f], fill_failed.exists(f) ? fill_failed[f] : 0)};
+      $display("frames checked and failed by FILL:%s", text);
+      $display("bytes offered inside masks: %0d written lengths, %0d cleared udp checksums, %0d kept lengths, %0d kept udp checksums, %0d rewritten ipv4 checksums",
+               offered(ROLE_MASKED | ROLE_LENGTH), offered(ROLE_MASKED | ROLE_UDP_CHECKSUM), offered(ROLE_MASKED | ROLE_KEPT_LENGTH),
+               offered(ROLE_MASKED | ROLE_KEPT_CHECKSUM), offered(ROLE_MASKED | ROLE_IPV4_CHECKSUM));
+      $display("frames masked past their end with unused bytes and a non-zero FILL: %0d", past_end_seen);
+    endfunction
+
+    function void expect_fills(bit [7:0] fills[$], longint least);
+      foreach (fills[k]) begin
+        longint seen = fill_seen.exists(fills[k]) ? fill_seen[fills[k]] : 0;
+        if (seen < least) fail($sformatf("bench: %0d bytes filled with %02h offered to the check, %0d meant", seen, fills[k], least));
+      end
+    endfunction
+
+    // per-policy fill bytes, back to back at line rate
+
+    virtual task test_fill_policies();
+      bit [7:0] fills[$] = '{8'h00, 8'hFF, 8'h5A, 8'hA5, 8'h81, 8'h3C};
+      int inner[$];
+      int ports[$];
+      int addresses[$];
+      standard_setup();
+      foreach (fills[k]) begin
+        program_policy(140 + k, with_fill(make_policy(PROFILE_INNER, 1, 0, 0), fills[k]));
+        program_policy(POLICY_UPPER + 150 + k, with_fill(make_policy(PROFILE_PORTS, 1, 0, 0), fills[k]));
+        program_policy(160 + k, with_fill(make_policy(PROFILE_ADDRESSES, 1, 1, 64 + 16 * k), fills[k]));
+        inner.push_back(140 + k);
+        ports.push_back(POLICY_UPPER + 150 + k);
+        addresses.push_back(160 + k);
+      end
+
+      phase = "back-to-back 64-byte frames under six fill bytes";
+      policy_pool = {inner, ports};
+      pace_restart();
+      run_mix(MIX_SHORT, 480);
+
+      // the inner profile masks the last ethernet addresses, so every one of these frames has filled bytes
+      phase = "fill byte changing every frame";
+      for (int i = 0; i < 60; i++) begin
+        while (ingress.size() > 48) @(posedge bus.clk);
+        send_stack(5, 64, inner[i % fills.size()]);
+      end
+      for (int i = 0; i < 60; i++) begin
+        while (ingress.size() > 48) @(posedge bus.clk);
+        send_stack(source.between(3, 8), source.between(128, 256), ports[(i + 3) % fills.size()]);
+      end
+
+      phase = "random envelope under six fill bytes";
+      policy_pool = {inner, ports, addresses};
+      run_mix(MIX_ENVELOPE, 120);
+
+      phase = "single frames";
+      for (int i = 0; i < 8; i++) begin
+        while (ingress.size() > 0) @(posedge bus.clk);
+        push_idle(source.between(40, 90));
+        send_mix(i % 2 == 0 ? MIX_SHORT : MIX_ENVELOPE, i);
+      end
+      check_counters("fill_policies");
+      report_offered();
+      expect_fills(fills, 200);
+    endtask
+
+    // ipv4 header checksums over filled bytes
+
+    // the reference's own result must verify: an ipv4 header with its checksum output sums to ffff,
+    // counting the bytes past the output end as zero
+    function int verify_checksums(frame_builder builder, byte unsigned data[], int policy_number, int strip);
+      parse_result parsed;
+      outcome expected;
+      policy_entry_t policy;
+      int used;
+      int position = 0;
+      int checked = 0;
+      graph_model.window_start = NEVER - 8;
+      graph_model.window_end = NEVER - 8;
+      parsed = graph_model.parse(data, builder.length, 0, used);
+      if (!parsed.complete || parsed.count != builder.headers.size()) fail($sformatf("bench: a checksum frame parses to %0d records, meant %0d", parsed.count, builder.headers.size()));
+      policy = policy_entry_t'(model.current(TABLE_POLICY, policy_number)[63:0]);
+      expected = model.apply(data, builder.length, parsed, policy, profile_t'(model.current(TABLE_PROFILE, policy.profile)));
+      foreach (builder.headers[i]) begin
+        int start = position - (builder.headers[i].kind == H_VLAN || i == 0 ? 0 : strip);
+        if (builder.headers[i].kind == H_IPV4 && start + 11 < expected.length) begin
+          bit [31:0] sum = 0;
+          for (int k = 0; k < builder.headers[i].size(); k += 2)
+            sum += {outcome_byte(expected, start + k), outcome_byte(expected, start + k + 1)};
+          while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
+          if (sum[15:0] != 16'hFFFF) fail($sformatf("bench: reference ipv4 header at output byte %0d sums to %04h under policy %0d", start, sum[15:0], policy_number));
+          checked++;
+        end
+        position += builder.headers[i].size();
+      end
+      return checked;
+    endfunction
+
+    function bit [7:0] outcome_byte(outcome expected, int position);
+      return position < expected.length ? expected.data[position] : 8'h00;
+    endfunction
+
+    virtual task test_fill_checksum();
+      bit [7:0] fills[$] = '{8'h5A, 8'hA5, 8'hFF, 8'h01, 8'h80, 8'h00};
+      header_e shapes[$][$];
+      int words[$][$];
+      int lengths[$];
+      profile_t profile;
+      int checked = 0;
+      standard_setup();
+
+      // odd ranges behind the checksum field of the first ipv4 header
+      profile = '0;
+      profile[0] = rule(graph.state(H_IPV4), 0, 12, 7);
+      profile[1] = rule(graph.state(H_IPV4), 0, 20, 3);
+      program_profile(16, profile);
+
+      // the last ipv4 header's total length, protocol, checksum field and options up to byte 60, and the first one's TOS
+      profile = '0;
+      profile[0] = rule(graph.state(H_IPV4), 1, 3, 4);
+      profile[1] = rule(graph.state(H_IPV4), 1, 9, 4);
+      profile[2] = rule(graph.state(H_IPV4), 1, 20, 40);
+      profile[3] = rule(graph.state(H_IPV4), 0, 1, 1);
+      program_profile(17, profile);
+
+      // whole headers
+      profile = '0;
+      profile[0] = rule(graph.state(H_IPV4), 0, 0, 60);
+      profile[1] = rule(graph.state(H_IPV4), 1, 0, 60);
+      program_profile(18, profile);
+
+      // 0xff over a whole word leaves a ones' complement sum as it was, so the odd ranges above carry that case
+      foreach (fills[k]) begin
+        program_policy(170 + k, with_fill(make_policy(16, 1, 0, 0), fills[k]));
+        program_policy(176 + k, with_fill(make_policy(17, 1, 1, 64), fills[k]));
+        program_policy(182 + k, with_fill(make_policy(18, 1, 2, 8), fills[k]));
+        program_policy(188 + k, with_fill(with_strip(make_policy(17, 1, 1, 96), graph.state(H_VLAN), 0, -2, 4), fills[k]));
+      end
+
+      shapes.push_back('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD});
+      words.push_back('{});
+      lengths.push_back(120);
+      shapes.push_back('{H_ETH, H_VLAN, H_IPV4, H_TCP});
+      words.push_back('{0, 0, 8});
+      lengths.push_back(150);
+      shapes.push_back('{H_ETH, H_IPV4, H_TCP});
+      words.push_back('{0, 15});
+      lengths.push_back(200);
+      shapes.push_back('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD});
+      words.push_back('{});
+      lengths.push_back(200);
+      shapes.push_back('{H_ETH, H_VLAN, H_IPV6, H_IPV4, H_UDP, H_PAYLOAD});
+      words.push_back('{});
+      lengths.push_back(180);
+      pace_restart();
+
+      phase = "ipv4 checksums over filled bytes";
+      for (int p = 170; p < 194; p++) begin
+        foreach (shapes[s]) begin
+          frame_builder builder = new();
+          byte unsigned data[];
+          builder.length = lengths[s];
+          foreach (shapes[s][i]) builder.add(shapes[s][i], i < words[s].size() ? words[s][i] : 0);
+          foreach (builder.headers[i]) if (builder.headers[i].kind == H_IPV4) builder.headers[i].bad_checksum = source.chance(30);
+          builder.build(source, data);
+          checked += verify_checksums(builder, data, p, p >= 188 && shapes[s][1] == H_VLAN ? 4 : 0);
+          send_bytes(data, builder.length, p);
+        end
+      end
+      check_counters("fill_checksum");
+      report_offered();
+      $display("reference ipv4 checksums verified: %0d", checked);
+      expect_offered(ROLE_MASKED | ROLE_IPV4_CHECKSUM, 40, "rewritten ipv4 checksum bytes inside a mask range");
+      expect_fills(fills, 200);
+    endtask
+
+    // patched fields inside mask ranges
+
+    task patch_frame(header_e headers[$], int words[$], int length, int datagram_end, int policy, int records, string what);
+      frame_builder builder = new();
+      builder.length = length;
+      builder.datagram_end = datagram_end;
+      foreach (headers[i]) builder.add(headers[i], i < words.size() ? words[i] : 0);
+      send_checked(builder, policy, records, what);
+    endtask
+
+    virtual task test_fill_patches();
+      bit [7:0] fills[$] = '{8'h5A, 8'hFF, 8'hC3};
+      profile_t profile;
+      standard_setup();
+
+      // exactly the patched fields
+      profile = '0;
+      profile[0] = rule(graph.state(H_IPV4), 0, 2, 2);
+      profile[1] = rule(graph.state(H_IPV4), 1, 2, 2);
+      profile[2] = rule(graph.state(H_UDP), 0, 4, 4);
+      profile[3] = rule(graph.state(H_UDP), 1, 4, 4);
+      profile[4] = rule(graph.state(H_IPV6), 0, 4, 2);
+      profile[5] = rule(graph.state(H_IPV4), 0, 10, 2);
+      program_profile(20, profile);
+
+      // the fields and their neighbours
+      profile = '0;
+      profile[0] = rule(graph.state(H_IPV4), 0, 1, 4);
+      profile[1] = rule(graph.state(H_IPV4), 1, 8, 4);
+      profile[2] = rule(graph.state(H_UDP), 1, 2, 6);
+      profile[3] = rule(graph.state(H_IPV6), 0, 2, 4);
+      program_profile(21, profile);
+
+      foreach (fills[k]) begin
+        program_policy(200 + k, with_fill(make_policy(20, 1, 1, 96), fills[k]));
+        program_policy(203 + k, with_fill(make_policy(21, 1, 1, 96), fills[k]));
+        program_policy(206 + k, with_fill(make_policy(21, 1, 0, 0), fills[k]));
+        program_policy(209 + k, with_fill(make_policy(20, 1, 2, 0), fills[k]));
+        program_policy(212 + k, with_fill(with_strip(make_policy(21, 1, 1, 80), graph.state(H_VLAN), 0, -2, 4), fills[k]));
+        program_policy(215 + k, with_fill(make_policy(20, 1, 1, 64), fills[k]));
+      end
+      pace_restart();
+
+      phase = "patched and kept fields inside masks";
+      for (int p = 200; p < 218; p++) begin
+        patch_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 200, -1, p, 4, "ipv4 udp");
+        patch_frame('{H_ETH, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, '{}, 200, -1, p, 5, "ipv6 udp");
+        patch_frame('{H_ETH, H_VLAN, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 200, 80, p, 5, "datagram ending at byte 80");
+        patch_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{0, 15}, 200, -1, p, 4, "ipv4 with 40 bytes of options");
+        patch_frame('{H_ETH, H_VLAN, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, '{}, 200, -1, p, 6, "ipv6 at byte 22");
+        patch_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 240, -1, p, 8, "vxlan over ipv4");
+        patch_frame('{H_ETH, H_IPV6, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 260, -1, p, 8, "vxlan over ipv6");
+      end
+      check_counters("fill_patches");
+      report_offered();
+      expect_offered(ROLE_MASKED | ROLE_LENGTH, 100, "written length bytes inside a mask range");
+      expect_offered(ROLE_MASKED | ROLE_UDP_CHECKSUM, 50, "cleared udp checksum bytes inside a mask range");
+      expect_offered(ROLE_MASKED | ROLE_KEPT_LENGTH, 100, "unchanged length bytes inside a mask range");
+      expect_offered(ROLE_MASKED | ROLE_KEPT_CHECKSUM, 50, "unchanged udp checksum bytes inside a mask range");
+      expect_offered(ROLE_MASKED | ROLE_IPV4_CHECKSUM, 20, "rewritten ipv4 checksum bytes inside a mask range");
+      expect_fills(fills, 50);
+    endtask
+
+    // unused bytes of the last beat under masks that reach past the end
+
+    virtual task test_fill_last_beat();
+      bit [7:0] fills[$] = '{8'hFF, 8'h80, 8'h01};
+      int lengths[$] = '{69, 100, 127, 129, 150, 191, 193, 242, 300, 1001};
+      profile_t profile;
+      standard_setup();
+
+      // from the leaf to the end of the frame and beyond
+      profile = '0;
+      profile[0] = rule(graph.state(H_TCP), 0, 0, 255);
+      profile[1] = rule(graph.state(H_TCP), 0, 255, 255);
+      profile[2] = rule(graph.state(H_PAYLOAD), 0, 0, 255);
+      profile[3] = rule(graph.state(H_PAYLOAD), 0, 255, 255);
+      profile[4] = rule(graph.state(H_ETH), 1, 0, 12);
+      program_profile(24, profile);
+
+      // only past the end of the shorter frames
+      profile = '0;
+      profile[0] = rule(graph.state(H_PAYLOAD), 0, 200, 255);
+      profile[1] = rule(graph.state(H_TCP), 0, 200, 255);
+      program_profile(25, profile);
+
+      foreach (fills[k]) begin
+        program_policy(220 + k, with_fill(make_policy(24, 1, 0, 0), fills[k]));
+        program_policy(223 + k, with_fill(make_policy(24, 1, 1, 100), fills[k]));
+        program_policy(226 + k, with_fill(make_policy(24, 1, 2, 13), fills[k]));
+        program_policy(229 + k, with_fill(with_strip(make_policy(24, 1, 0, 0), graph.state(H_VLAN), 0, -2, 4), fills[k]));
+        program_policy(232 + k, with_fill(make_policy(25, 1, 0, 0), fills[k]));
+        program_policy(235 + k, with_fill(make_policy(25, 1, 1, 150), fills[k]));
+      end
+      pace_restart();
+
+      phase = "last beats under masks past the end";
+      for (int p = 220; p < 238; p++) begin
+        foreach (lengths[i]) begin
+          if (i % 2 == 0) truncation_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, lengths[i], p, -1, 4, "ipv4 udp under a mask past its end");
+          else truncation_frame('{H_ETH, H_VLAN, H_IPV4, H_TCP}, lengths[i], p, -1, 4, "ipv4 tcp under a mask past its end");
+        end
+        truncation_frame('{H_ETH, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, 133, p, -1, 5, "ipv6 udp of 133 bytes");
+      end
+      check_counters("fill_last_beat");
+      report_offered();
+      if (past_end_seen < 100) fail($sformatf("bench: only %0d frames masked past their end offered to the check", past_end_seen));
+      expect_fills(fills, 200);
+    endtask
+
+    // FILL and bits 55:39 over apb, then in traffic
+
+    // a policy read reported field by field
+    task policy_check(int index, policy_entry_t expected);
+      bit [255:0] value;
+      policy_entry_t seen;
+      table_read(TABLE_POLICY, index, value);
+      seen = policy_entry_t'(value[63:0]);
+      if (seen.fill !== expected.fill) fail($sformatf("policy %0d reads FILL %02h, expected %02h", index, seen.fill, expected.fill));
+      if (seen.reserved !== expected.reserved) fail($sformatf("policy %0d reads bits 55:39 as %05h, expected %05h", index, seen.reserved, expected.reserved));
+      if (value[38:0] !== 39'(expected)) fail($sformatf("policy %0d reads bits 38:0 as %010h, expected %010h", index, value[38:0], 39'(expected)));
+    endtask
+
+    // a new FILL through a byte strobe on DATA1 alone, then a write command
+    task fill_by_strobe(int index, bit [7:0] fill);
+      bit [31:0] value = {fill, 24'(source.next())};
+      apb_write(REG_DATA0 + 12'h4, value, 4'b1000);
+      staging[1][31:24] = fill;
+      table_write(TABLE_POLICY, index, {192'b0, staging[1], staging[0]});
+    endtask
+
+    virtual task test_fill_apb();
+      policy_entry_t entries[int];
+      policy_entry_t policy;
+      bit [63:0] value;
+      standard_setup();
+
+      phase = "FILL and bits 55:39 through the DATA registers";
+      policy = with_fill(make_policy(PROFILE_INNER, 1, 0, 0), 8'h96);
+      policy.reserved = '1;
+      entries[240] = policy;
+      policy.reserved = '0;
+      entries[241] = policy;
+      policy = with_fill(make_policy(PROFILE_PORTS, 1, 1, 200), 8'h69);
+      policy.reserved = 17'(source.next());
+      entries[300] = policy;
+      value = {source.next(), source.next()};
+      policy = policy_entry_t'(value);
+      policy.fill = 8'hFF;
+      policy.reserved = '1;
+      entries[511] = policy;
+      foreach (entries[i]) table_write(TABLE_POLICY, i, {192'b0, entries[i]}, 1);
+      foreach (entries[i]) policy_check(i, entries[i]);
+
+      // staging now holds entry 511, whose FILL alone is replaced
+      phase = "FILL through a byte strobe";
+      fill_by_strobe(242, 8'h3C);
+      policy = entries[511];
+      policy.fill = 8'h3C;
+      entries[242] = policy;
+      policy_check(242, entries[242]);
+      policy_check(511, entries[511]);
+
+      // the same frames under entries that differ only in bits 55:39
+      phase = "bits 55:39 in traffic";
+      pace_restart();
+      for (int i = 0; i < 40; i++) begin
+        frame_builder builder = stack_frame(source.between(2, 5), i % 4 == 0 ? source.between(69, 200) : 64);
+        byte unsigned data[];
+        if (builder == null) continue;
+        builder.build(source, data);
+        while (ingress.size() > 48) @(posedge bus.clk);
+        send_bytes(data, builder.length, 240);
+        send_bytes(data, builder.length, 241);
+        send_bytes(data, builder.length, 300);
+      end
+      wait_drain();
+
+      // frames in flight during a rewrite may take either fill byte
+      phase = "FILL rewritten under traffic";
+      table_write(TABLE_POLICY, 243, {192'b0, with_fill(make_policy(PROFILE_INNER, 1, 0, 0), 8'h00)}, 1);
+      policy_pool = '{243, 240};
+      pace_restart();
+      fork
+        run_mix(MIX_SHORT, 600);
+        begin
+          bit [7:0] fills[$] = '{8'hE7, 8'h00, 8'h18, 8'hFF};
+          foreach (fills[i]) begin
+            wait_cycles(source.between(100, 150));
+            fill_by_strobe(243, fills[i]);
+          end
+        end
+      join
+      policy = with_fill(make_policy(PROFILE_INNER, 1, 0, 0), 8'hFF);
+      policy_check(243, policy);
+      check_counters("fill_apb");
+      report_offered();
+      expect_fills('{8'h96, 8'h69, 8'hE7, 8'h18, 8'hFF}, 50);
+    endtask
   
   endclass
 
