`timescale 1ns/1ps

package hme_bench_tests_pkg;
  import hme_bench_pkg::*;
  import hme_bench_env_pkg::*;

  class hme_bench_tests extends hme_bench;

    function new(virtual hme_bench_if bus);
      super.new(bus);
    endfunction

    // beats of a frame, for runs that place them by hand

    function void frame_beats(byte unsigned data[], int length, int policy, ref beat_t beats[$]);
      int count = (length + BEAT_BYTES - 1) / BEAT_BYTES;
      beats = '{};
      for (int k = 0; k < count; k++) begin
        beat_t beat;
        beat = '0;
        beat.valid = 1;
        beat.sop = k == 0;
        beat.eop = k == count - 1;
        beat.empty = beat.eop ? 6'(count * BEAT_BYTES - length) : 6'd0;
        beat.policy = 9'(policy);
        beat.data = source.beat();
        for (int i = 0; i < BEAT_BYTES && k * BEAT_BYTES + i < length; i++) beat.data[8*i +: 8] = data[k * BEAT_BYTES + i];
        beats.push_back(beat);
      end
    endfunction

    function void builder_beats(frame_builder builder, int policy, ref beat_t beats[$]);
      byte unsigned data[];
      builder.build(source, data);
      frame_beats(data, builder.length, policy, beats);
    endfunction

    function void push_beats(beat_t beats[$]);
      foreach (beats[i]) push_item(beats[i], traffic_risk, ACTION_NONE);
    endfunction

    function frame_builder stack(header_e headers[$], int length);
      frame_builder builder = new();
      builder.length = length;
      foreach (headers[i]) builder.add(headers[i]);
      return builder;
    endfunction

    // a directed frame whose parse the bench checks before sending
    function void send_checked(frame_builder builder, int policy, int records, string what);
      byte unsigned data[];
      parse_result parsed;
      int used;
      builder.build(source, data);
      graph_model.window_start = NEVER - 8;
      graph_model.window_end = NEVER - 8;
      parsed = graph_model.parse(data, builder.length, 0, used);
      if (records > 0 && !(parsed.complete && parsed.count == records))
        fail($sformatf("bench: %s parses to %0d records (complete %0b), meant %0d", what, parsed.count, parsed.complete, records));
      if (records == 0 && parsed.complete) fail($sformatf("bench: %s parses to its leaf, meant to stop short", what));
      send_bytes(data, builder.length, policy);
    endfunction

    // workload: sustained line rate over the envelope

    virtual task test_workload();
      standard_setup();
      pace_restart();
      phase = "uniform 64-byte five-header";
      run_mix(MIX_UNIFORM_64, 600);
      phase = "uniform 69-byte five-header";
      run_mix(MIX_UNIFORM_69, 400);
      phase = "uniform 128-byte eight-header";
      run_mix(MIX_UNIFORM_128, 300);
      phase = "periodic 128/8 with four 64/5";
      run_mix(MIX_PERIODIC_64, 300);
      phase = "periodic 128/8 with four 69/5";
      run_mix(MIX_PERIODIC_69, 300);
      phase = "random envelope";
      run_mix(MIX_ENVELOPE, 500);
      phase = "random 69/5 and 128/8";
      run_mix(MIX_HALF, 400);
      check_counters("workload");
    endtask

    // latency: back-to-back 64-byte frames, then frames alone

    virtual task test_latency();
      standard_setup();
      policy_pool = '{POLICY_PASS, POLICY_MASK_ADDRESSES, POLICY_SLICE_64};
      pace_restart();
      phase = "back-to-back 64-byte";
      run_mix(MIX_SHORT, 600);
      phase = "single frames";
      for (int i = 0; i < 12; i++) begin
        while (ingress.size() > 0) @(posedge bus.clk);
        push_idle(source.between(40, 90));
        send_mix(i % 2 == 0 ? MIX_SHORT : MIX_ENVELOPE, i);
      end
      check_counters("latency");
    endtask

    // tables: every register and every entry over APB

    virtual task test_tables();
      bit [31:0] value;
      bit [255:0] state_entries[64];
      bit [63:0] policy_entries[512];
      bit [255:0] profile_entries[64];
      bit error;
      bit [11:0] address;

      phase = "local registers";
      apb_expect(REG_ID, ID_VALUE, "ID");
      apb_expect(REG_ID + 12'h3, ID_VALUE, "ID at an unaligned address");
      apb_expect_error(1, REG_ID, 32'h1234_5678, "write to ID");
      apb_expect(REG_ID, ID_VALUE, "ID after a write");
      apb_expect(REG_STATUS, 32'h1, "STATUS");
      apb_expect_error(1, REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
      apb_expect(REG_STATUS, 32'h1, "STATUS after a write");
      for (int w = 0; w < 8; w++) apb_expect(REG_DATA0 + 12'(4 * w), 0, "DATA after reset");
      apb_expect(REG_COMMAND, 0, "COMMAND after reset");

      phase = "staging strobes";
      for (int w = 0; w < 8; w++) begin
        address = REG_DATA0 + 12'(4 * w);
        value = source.next();
        apb_write(address, value, 4'hF);
        staging[w] = value;
        apb_expect(address, staging[w], "DATA");
        for (int strobe = 0; strobe < 16; strobe++) begin
          value = source.next();
          apb_write(address + 12'(source.below(4)), value, 4'(strobe));
          for (int b = 0; b < 4; b++) if (strobe[b]) staging[w][8*b +: 8] = value[8*b +: 8];
          apb_expect(address, staging[w], $sformatf("DATA%0d after strobe %04b", w, 4'(strobe)));
        end
      end

      phase = "counter registers";
      for (int i = 0; i < COUNTERS; i++) begin
        apb_expect(REG_RX_FRAMES + 12'(4 * i), 0, "counter before traffic");
        apb_expect_error(1, REG_RX_FRAMES + 12'(4 * i), source.next(), "write to a counter");
      end

      phase = "error addresses";
      for (int a = 'h00C; a < 'h020; a += 4) begin
        apb_expect_error(0, 12'(a), 0, "read of an unused address");
        apb_expect_error(1, 12'(a), source.next(), "write to an unused address");
      end
      for (int a = 'h058; a < 'h1000; a += (a < 'h100 ? 4 : 'h0C4)) begin
        apb_expect_error(0, 12'(a), 0, "read of an unused address");
        apb_expect_error(1, 12'(a), source.next(), "write to an unused address");
      end
      apb_expect_error(0, 12'hFFC, 0, "read of the last address");
      apb_expect_error(1, 12'hFFF, source.next(), "write to the last address");
      for (int w = 0; w < 8; w++) apb_expect(REG_DATA0 + 12'(4 * w), staging[w], "DATA after error accesses");

      phase = "state table";
      for (int i = 0; i < 64; i++) begin
        state_entries[i] = source.wide();
        table_write(TABLE_STATE, i, state_entries[i], 1);
        apb_expect(REG_COMMAND, {14'b0, 10'(i), 5'b0, 1'b1, 2'(TABLE_STATE)}, "COMMAND");
      end
      phase = "policy table";
      for (int i = 0; i < 512; i++) begin
        policy_entries[i] = {source.next(), source.next()};
        table_write(TABLE_POLICY, i, {192'b0, policy_entries[i]}, 1);
      end
      phase = "profile table";
      for (int i = 0; i < 64; i++) begin
        profile_entries[i] = source.wide();
        table_write(TABLE_PROFILE, i, profile_entries[i], 1);
      end

      phase = "read-back";
      for (int i = 0; i < 64; i++) table_check(TABLE_STATE, i, state_entries[i]);
      for (int i = 0; i < 512; i++) table_check(TABLE_POLICY, i, {192'b0, policy_entries[i]});
      for (int i = 0; i < 64; i++) table_check(TABLE_PROFILE, i, profile_entries[i]);
      apb_expect(REG_COMMAND, {14'b0, 10'd63, 5'b0, 1'b0, 2'(TABLE_PROFILE)}, "COMMAND after a read");

      phase = "bad commands";
      stage(TABLE_STATE, source.wide(), 1);
      begin
        bit [31:0] bad[$];
        bad.push_back({14'h3FFF, 10'd5, 5'h1F, 1'b1, 2'd3});
        bad.push_back({14'b0, 10'd5, 5'b0, 1'b0, 2'd3});
        bad.push_back({14'b0, 10'd64, 5'b0, 1'b1, 2'(TABLE_STATE)});
        bad.push_back({14'b0, 10'd1023, 5'b0, 1'b1, 2'(TABLE_STATE)});
        bad.push_back({14'b0, 10'd512, 5'b0, 1'b1, 2'(TABLE_POLICY)});
        bad.push_back({14'b0, 10'd1023, 5'b0, 1'b1, 2'(TABLE_POLICY)});
        bad.push_back({14'b0, 10'd64, 5'b0, 1'b1, 2'(TABLE_PROFILE)});
        bad.push_back({14'b0, 10'd100, 5'b0, 1'b1, 2'(TABLE_PROFILE)});
        bad.push_back({14'b0, 10'd64, 5'b0, 1'b0, 2'(TABLE_STATE)});
        bad.push_back({14'b0, 10'd512, 5'b0, 1'b0, 2'(TABLE_POLICY)});
        bad.push_back({14'b0, 10'd900, 5'b0, 1'b0, 2'(TABLE_PROFILE)});
        foreach (bad[i]) begin
          bit [31:0] read_data;
          int waits;
          apb_transfer(1, REG_COMMAND, bad[i], 4'(source.next()), read_data, error, waits);
          if (!error) fail($sformatf("COMMAND %08h ended without pslverr", bad[i]));
          apb_expect(REG_COMMAND, bad[i] & 32'h0003_FF07, "COMMAND after a failed command");
        end
      end
      for (int w = 0; w < 8; w++) apb_read(REG_DATA0 + 12'(4 * w), staging[w]);
      table_check(TABLE_STATE, 0, state_entries[0]);
      table_check(TABLE_STATE, 5, state_entries[5]);
      table_check(TABLE_STATE, 63, state_entries[63]);
      table_check(TABLE_POLICY, 0, {192'b0, policy_entries[0]});
      table_check(TABLE_POLICY, 5, {192'b0, policy_entries[5]});
      table_check(TABLE_POLICY, 511, {192'b0, policy_entries[511]});
      table_check(TABLE_PROFILE, 0, profile_entries[0]);
      table_check(TABLE_PROFILE, 5, profile_entries[5]);
      table_check(TABLE_PROFILE, 36, profile_entries[36]);

      // the model starts from what was written
      for (int i = 0; i < 64; i++) begin
        model.state_table[i] = state_entries[i];
        model.profile_table[i] = profile_entries[i];
      end
      for (int i = 0; i < 512; i++) model.policy_table[i] = policy_entries[i];
      model.log = '{};

      phase = "traffic on the programmed tables";
      standard_setup();
      pace_restart();
      run_mix(MIX_ENVELOPE, 60);
      check_counters("tables");
    endtask

    // table commands under line-rate traffic

    // a read counts the events up to the third clk edge after the setup phase, and none of those at the last
    // edges before the transfer completes, which span three pclk cycles
    task counter_bounds(int number);
      counter_read read = new();
      bit error;
      int response_edges = int'($ceil(15.0 / period_ns));
      read_counter(number, read.value, error);
      read.number = number;
      read.first_edge = apb_setup_edges + 3;
      read.last_edge = apb_complete_edges - response_edges;
      read.where = $sformatf("%s, read in cycles %0d to %0d", phase, apb_start_cycle, apb_end_cycle);
      if (error) fail($sformatf("counter %0d read under traffic ended with pslverr", number));
      else counter_reads.push_back(read);
    endtask

    // one-beat frames of 24 bytes, one a cycle while frames_on is set, until the phase ends

    bit frames_on;
    bit feeding;

    task feed_short_frames();
      beat_t beat;
      while (feeding) begin
        while (frames_on && ingress.size() < 8) begin
          beat = '0;
          beat.valid = 1;
          beat.sop = 1;
          beat.eop = 1;
          beat.empty = 6'(BEAT_BYTES - 24);
          beat.policy = 9'(pick_policy());
          beat.data = source.beat();
          push_item(beat, 1, ACTION_NONE);
        end
        @(posedge bus.clk);
      end
    endtask

    // a table write under the short frames, timed from the edge that ends the setup phase of its COMMAND
    // transfer to the edge at which it completes
    task timed_write(int table_id, int index, bit [255:0] value, int limit, string limit_text);
      longint setup;
      longint took;
      bit done = 0;
      stage(table_id, value, 1);
      fork
        begin
          table_write(table_id, index, value);
          done = 1;
        end
        begin
          @(apb_access);
          setup = apb_setup_edges;
          while (!done && cycle <= setup + limit) @(posedge bus.clk);

          // the frames stop so that a held command can complete and the run can end
          if (!done) frames_on = 0;
        end
      join
      took = apb_complete_edges - apb_setup_edges;
      $display("%s: table %0d entry %0d written in %0d cycles, cycles %0d to %0d", phase, table_id, index, took,
               apb_setup_edges, apb_complete_edges);
      if (took > limit)
        fail($sformatf("COMMAND %08h (table %0d entry %0d) completed %0d cycles after its setup phase, limit %0d (%s)%s",
                       {14'b0, 10'(index), 5'b0, 1'b1, 2'(table_id)}, table_id, index, took, limit, limit_text,
                       frames_on ? "" : ", frames stopped at the limit"));
      frames_on = 1;
    endtask

    virtual task test_tables_traffic();
      state_entry_t entry;
      bit [255:0] value;
      profile_t profile;
      bit done = 0;
      int limit;
      string limit_text;
      bit [31:0] earlier;
      bit [31:0] later;
      bit error;
      standard_setup();
      pace_restart();
      fork
        begin
          phase = "traffic under table commands";
          run_mix(MIX_ENVELOPE, 700);
          done = 1;
        end
        begin
          wait_cycles(150);

          // policy in use changes
          program_policy(POLICY_PASS, make_policy(PROFILE_ADDRESSES, 1, 1, 96));
          wait_cycles(source.between(30, 90));
          program_policy(POLICY_HEADERS_ONLY, with_strip(make_policy(PROFILE_PORTS, 1, 2, 0), graph.state(H_VLAN), 1, -2, 4));
          wait_cycles(source.between(30, 90));

          // profile in use changes
          profile = '0;
          profile[0] = rule(graph.state(H_IPV4), 1, 8, 4);
          profile[5] = rule(graph.state(H_UDP), 0, 4, 4);
          profile[7] = rule(graph.state(H_ETH), 0, 6, 6);
          program_profile(PROFILE_ADDRESSES, profile);
          wait_cycles(source.between(30, 90));

          // state writes while frames parse: vxlan off and on, ipv4 as a leaf and back
          entry = state_entry_t'(graph.entry[graph.state(H_UDP)]);
          for (int i = 0; i < 4; i++) entry.candidate[i].valid = 0;
          table_write(TABLE_STATE, graph.state(H_UDP), entry);
          wait_cycles(source.between(20, 60));
          table_write(TABLE_STATE, graph.state(H_UDP), graph.entry[graph.state(H_UDP)]);
          wait_cycles(source.between(20, 60));
          entry = state_entry_t'(graph.entry[graph.state(H_IPV4)]);
          entry.leaf = 1;
          table_write(TABLE_STATE, graph.state(H_IPV4), entry);
          table_write(TABLE_STATE, graph.state(H_IPV4), graph.entry[graph.state(H_IPV4)]);
          wait_cycles(source.between(20, 60));

          // the root entry, used by the ingress copy
          entry = state_entry_t'(graph.entry[0]);
          for (int i = 0; i < 4; i++) if (entry.candidate[i].next == 6'(graph.state(H_MPLS))) entry.candidate[i].valid = 0;
          table_write(TABLE_STATE, 0, entry);
          wait_cycles(source.between(40, 80));
          table_write(TABLE_STATE, 0, graph.entry[0]);

          // reads and counters while frames flow
          table_check(TABLE_STATE, graph.state(H_IPV6), graph.entry[graph.state(H_IPV6)]);
          table_check(TABLE_POLICY, POLICY_SLICE_128, model.current(TABLE_POLICY, POLICY_SLICE_128));
          table_check(TABLE_PROFILE, PROFILE_ADDRESSES, profile);
          counter_bounds(COUNTER_RX);
          counter_bounds(COUNTER_TX);
          counter_bounds(COUNTER_STRIP);
          for (int i = 0; i < 6 && !done; i++) begin
            value = source.wide();
            entry = state_entry_t'(graph.entry[graph.state(H_MPLS)]);
            entry.reserved = value[21:0];
            table_write(TABLE_STATE, graph.state(H_MPLS), entry);
            program_policy(POLICY_SLICE_64, make_policy(PROFILE_INNER, source.next(), 1, source.between(0, 200)));
            counter_bounds(COUNTER_RX);
            counter_bounds(i % 2 == 0 ? COUNTER_TX : COUNTER_STRIP);
          end
        end
      join
      check_counters("tables_traffic");

      // a command completes within 200 cycles plus the crossing, 3 clk edges in and 3 pclk and 1 clk periods back
      phase = "one-beat frames in every cycle";
      limit = 200 + 3 + int'($ceil((15.0 + period_ns) / period_ns));
      limit_text = $sformatf("200 cycles, 3 edges into the core, 3 pclk and 1 clk periods back at %0.4f ns", period_ns);
      read_counter(COUNTER_NO_CONTEXT, earlier, error);
      frames_on = 1;
      feeding = 1;
      fork
        feed_short_frames();
        begin
          wait_cycles(300);
          timed_write(TABLE_STATE, 0, model.current(TABLE_STATE, 0), limit, limit_text);
          wait_cycles(source.between(40, 80));
          timed_write(TABLE_STATE, graph.state(H_IPV4), model.current(TABLE_STATE, graph.state(H_IPV4)), limit, limit_text);
          wait_cycles(source.between(40, 80));
          timed_write(TABLE_POLICY, POLICY_MASK_ADDRESSES, model.current(TABLE_POLICY, POLICY_MASK_ADDRESSES), limit, limit_text);
          wait_cycles(source.between(40, 80));
          timed_write(TABLE_PROFILE, PROFILE_INNER, model.current(TABLE_PROFILE, PROFILE_INNER), limit, limit_text);
          wait_cycles(40);
          feeding = 0;
        end
      join
      check_counters(phase);
      read_counter(COUNTER_NO_CONTEXT, later, error);
      if (later - earlier < 100) fail($sformatf("short frames in every cycle dropped %0d for lack of a context", later - earlier));
    endtask

    // core reset alone, in mid-traffic and during a state-table write

    // STATUS.CORE_READY rises within four pclk cycles after the core leaves reset at edge B + 2
    task core_access_after_release(int releases);
      bit [31:0] value;
      bit error;
      int waits;
      longint deadline;
      wait (core_releases > releases);
      deadline = core_release_cycle + 3 + longint'($ceil(4 * 5.0 / period_ns)) + 1;
      apb_transfer(0, REG_STATUS, 0, 0, value, error, waits);
      if (error || waits != 0 || value > 1) fail($sformatf("STATUS right after the core release: %08h, pslverr %0b, %0d wait states", value, error, waits));
      read_counter(COUNTER_RX, value, error);
      if (!error && value > 32'(expect_rx)) fail($sformatf("RX_FRAMES right after the core release reads %0d, only %0d frames accepted", value, expect_rx));
      for (int i = 0; i < 20; i++) begin
        apb_transfer(0, REG_STATUS, 0, 0, value, error, waits);
        if (value == 1) break;
        if (apb_start_cycle > deadline) begin
          fail($sformatf("STATUS.CORE_READY still low %0d cycles after the core release", apb_start_cycle - core_release_cycle));
          break;
        end
      end
    endtask

    virtual task test_core_reset();
      beat_t beats[$];
      bit [31:0] value;
      bit error;
      command_record command;
      state_entry_t entry;
      int cut = 0;
      standard_setup();
      pace_restart();

      phase = "traffic before the core reset";
      run_mix(MIX_ENVELOPE, 120);
      begin
        frame_builder builder = stack_frame(4, 1000);
        send_frame(builder, POLICY_MASK_PAYLOAD);
        ingress[ingress.size() - 6].action = ACTION_ASSERT;
      end
      phase = "traffic during the core reset";
      run_mix(MIX_ENVELOPE, 10);
      wait (core_asserts > 0);

      // core accesses while in reset
      wait_cycles(12);
      for (int i = 0; i < 20; i++) begin
        apb_read(REG_STATUS, value);
        if (value == 0) break;
      end
      if (value != 0) fail("STATUS.CORE_READY stayed high in core reset");
      read_counter(COUNTER_RX, value, error);
      if (!error) fail("counter read in core reset ended without pslverr");
      stage(TABLE_POLICY, {192'b0, 64'h0123_4567_89AB_CDEF}, 1);
      begin
        bit [31:0] read_data;
        int waits;
        apb_transfer(1, REG_COMMAND, {14'b0, 10'(POLICY_SLICE_64), 5'b0, 1'b1, 2'(TABLE_POLICY)}, 4'hF, read_data, error, waits);
        if (!error) fail("table write in core reset ended without pslverr");
        apb_transfer(1, REG_COMMAND, {14'b0, 10'(3), 5'b0, 1'b0, 2'(TABLE_STATE)}, 4'hF, read_data, error, waits);
        if (!error) fail("table read in core reset ended without pslverr");
      end
      apb_expect(REG_COMMAND, {14'b0, 10'd3, 5'b0, 1'b0, 2'(TABLE_STATE)}, "COMMAND after a command in core reset");

      // release: a frame in cycle B is ignored, the next in cycle B + 1 is taken
      phase = "release";
      while (ingress.size() > 0) @(posedge bus.clk);
      push_idle(4);
      ingress[ingress.size() - 1].action = ACTION_RELEASE;
      builder_beats(stack_frame(3, 64), POLICY_PASS, beats);
      push_beats(beats);
      builder_beats(stack_frame(5, 100), POLICY_MASK_ADDRESSES, beats);
      push_beats(beats);
      fork
        core_access_after_release(core_releases);
      join_none
      pace_restart();
      phase = "traffic after the core release";
      run_mix(MIX_ENVELOPE, 40);
      wait_core_ready();
      check_counters("first core reset");
      for (int w = 0; w < 8; w++) apb_read(REG_DATA0 + 12'(4 * w), staging[w]);
      table_check(TABLE_POLICY, POLICY_SLICE_64, model.current(TABLE_POLICY, POLICY_SLICE_64));

      // release in mid-frame: the frame that began in cycle B leaves stray beats
      phase = "release in mid-frame";
      core_reset_pulse(20);
      while (ingress.size() > 0) @(posedge bus.clk);
      begin
        int asserts = core_asserts;
        core_reset_now = 1;
        wait (core_asserts > asserts);
      end
      wait_cycles(10);
      push_idle(2);
      ingress[ingress.size() - 1].action = ACTION_RELEASE;
      builder_beats(stack_frame(4, 250), POLICY_PASS, beats);
      push_beats(beats);
      push_idle(3);
      builder_beats(stack_frame(5, 64), POLICY_PASS, beats);
      push_beats(beats);
      wait_core_ready();
      pace_restart();
      run_mix(MIX_ENVELOPE, 20);
      check_counters("release in mid-frame");

      // core reset during state-table writes, then a rewrite
      phase = "core reset during a state-table write";
      entry = state_entry_t'(graph.entry[graph.state(H_UDP)]);
      entry.candidate[0].value = 16'd4790;
      entry.candidate[1].value = 16'd4790;
      entry.candidate[2].value = 16'd4790;
      entry.candidate[3].value = 16'd4790;
      for (int attempt = 0; attempt < 6; attempt++) begin
        bit running = 1;
        int asserts = core_asserts;
        int releases = core_releases;
        fork
          begin
            run_mix(MIX_UNIFORM_128, 60);
            running = 0;
          end
          begin
            wait_cycles(30);
            stage(TABLE_STATE, entry, 0);
            fork
              begin
                @(apb_access);
                wait_cycles(2 * attempt);
                core_reset_now = 1;
              end
            join_none
            table_command(TABLE_STATE, graph.state(H_UDP), 1, entry, error, command);
            wait (core_asserts > asserts);
            if (error) cut++;
            else if (apb_end_cycle > core_low_cycle + 20) fail($sformatf("state write completed without pslverr %0d cycles after the core reset", apb_end_cycle - core_low_cycle));
            wait_cycles(20);
            core_release_now = 1;
            wait (core_releases > releases);
            wait_core_ready();

            // parse unit 0's copy, which a read returns, holds one version or the other
            begin
              bit [255:0] value;
              table_read(TABLE_STATE, graph.state(H_UDP), value);
              if (value != entry && value != graph.entry[graph.state(H_UDP)])
                fail($sformatf("state entry %0d reads %h after a cut write, neither the old nor the new entry", graph.state(H_UDP), value));
            end
          end
        join
      end
      if (cut == 0) fail("no state-table write was cut by a core reset");
      $display("state-table writes cut by a core reset: %0d of 6", cut);
      for (int w = 0; w < 8; w++) apb_read(REG_DATA0 + 12'(4 * w), staging[w]);
      table_write(TABLE_STATE, graph.state(H_UDP), entry);
      phase = "after the rewrite";
      pace_restart();
      run_mix(MIX_UNIFORM_128, 200);
      check_counters("core reset during a state-table write");
    endtask

    // apb reset alone, in mid-traffic and during a table command

    task apb_reset_assert();
      @(negedge bus.pclk);
      pin_presetn = 0;
    endtask

    // the bench holds a transfer through an apb reset, as a master on its own reset would not see it
    task apb_reset_during_command(int table_id, int index, bit [255:0] value, ref int cut);
      command_record command;
      bit completed = 0;
      bit [31:0] read_data;
      stage(table_id, value, 0);
      command = model.start_write(table_id, index, value, cycle);
      @(negedge bus.pclk);
      pin_apb_psel = 1;
      pin_apb_penable = 0;
      pin_apb_pwrite = 1;
      pin_apb_paddr = REG_COMMAND;
      pin_apb_pwdata = {14'b0, 10'(index), 5'b0, 1'b1, 2'(table_id)};
      @(negedge bus.pclk);
      pin_apb_penable = 1;
      pin_presetn = 0;

      // the transfer may still complete before the apb side is in reset
      for (int i = 0; i < 3 && !completed; i++) begin
        #1ns;
        if (sampled_pready) completed = 1;
        @(negedge bus.pclk);
      end
      pin_apb_psel = 0;
      pin_apb_penable = 0;
      if (completed) begin
        command.end_cycle = cycle;
      end
      else begin
        abandoned.push_back(command);
        cut++;
      end

      // in reset: a read waits with pready low
      @(negedge bus.pclk);
      pin_apb_psel = 1;
      pin_apb_penable = 0;
      pin_apb_pwrite = 0;
      pin_apb_paddr = REG_ID;
      @(negedge bus.pclk);
      pin_apb_penable = 1;
      for (int i = 0; i < 4; i++) begin
        #1ns;
        if (sampled_pready !== 1'b0) fail("apb_pready high in apb reset");
        @(negedge bus.pclk);
      end
      pin_presetn = 1;
      for (int i = 0; i < 2; i++) begin
        #1ns;
        if (sampled_pready !== 1'b0) fail("apb_pready high before the apb side left reset");
        @(negedge bus.pclk);
      end
      begin
        int waits = 0;
        forever begin
          #1ns;
          if (sampled_pready === 1'b1) break;
          waits++;
          if (waits > 8) begin
            fail("read held through the apb reset never completed");
            break;
          end
          @(negedge bus.pclk);
        end
        read_data = sampled_prdata;
        if (sampled_pslverr || read_data != ID_VALUE) fail($sformatf("read held through the apb reset: %08h, pslverr %0b", read_data, sampled_pslverr));
        @(negedge bus.pclk);
        pin_apb_psel = 0;
        pin_apb_penable = 0;
      end

      // staging and COMMAND are cleared
      for (int w = 0; w < 8; w++) begin
        apb_expect(REG_DATA0 + 12'(4 * w), 0, "DATA after an apb reset");
        staging[w] = 0;
      end
      apb_expect(REG_COMMAND, 0, "COMMAND after an apb reset");

      // the first command after the release waits for the one the core took
      table_check(table_id, index, value);
      for (int w = 0; w < 8; w++) staging[w] = value[32*w +: 32];
      if (table_id == TABLE_POLICY) for (int w = 2; w < 8; w++) staging[w] = 0;
    endtask

    virtual task test_apb_reset();
      state_entry_t entry;
      bit [31:0] value;
      bit done = 0;
      int cut = 0;
      standard_setup();
      pace_restart();
      fork
        begin
          phase = "traffic through apb resets";
          run_mix(MIX_ENVELOPE, 500);
          done = 1;
        end
        begin
          wait_cycles(100);
          apb_reset_during_command(TABLE_POLICY, POLICY_PASS, {192'b0, make_policy(PROFILE_INNER, 1, 2, 8)}, cut);
          wait_cycles(60);
          entry = state_entry_t'(graph.entry[graph.state(H_VXLAN)]);
          entry.candidate[0].valid = 0;
          entry.candidate[1].valid = 0;
          entry.candidate[2].valid = 0;
          entry.candidate[3].valid = 0;
          apb_reset_during_command(TABLE_STATE, graph.state(H_VXLAN), entry, cut);
          if (cut == 0) fail("no table command was cut by an apb reset");
          wait_cycles(60);

          // an access in the first cycle after the release
          apb_reset_assert();
          repeat (5) @(negedge bus.pclk);
          pin_presetn = 1;
          apb_grace = 1;
          apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after the apb release");
          apb_write(REG_DATA0 + 12'h4, 32'hA5A5_5A5A);
          staging[1] = 32'hA5A5_5A5A;
          apb_expect(REG_DATA0 + 12'h4, 32'hA5A5_5A5A, "DATA1 after the apb release");
          counter_bounds(COUNTER_RX);

          // a core access started in the first cycle after the release
          apb_reset_assert();
          repeat (4) @(negedge bus.pclk);
          pin_presetn = 1;
          apb_grace = 1;
          for (int w = 0; w < 8; w++) staging[w] = 0;
          counter_bounds(COUNTER_TX);
          table_write(TABLE_STATE, graph.state(H_VXLAN), graph.entry[graph.state(H_VXLAN)]);
        end
      join
      check_counters("apb_reset");
    endtask

    // interface errors, drops and their counters

    virtual task test_errors();
      beat_t beats[$];
      beat_t more[$];
      bit [31:0] earlier;
      bit [31:0] later;
      bit error;
      frame_builder builder;
      standard_setup();
      idle_noise = 1;
      rate_percent = 50;
      policy_pool = '{POLICY_PASS, POLICY_STRIP_TAG, POLICY_MASK_ADDRESSES};

      // no free context: eight-record 64-byte frames, one a cycle
      phase = "no free context";
      read_counter(COUNTER_NO_CONTEXT, earlier, error);
      while (ingress.size() > 0) @(posedge bus.clk);
      traffic_risk = 1;
      for (int i = 0; i < 48; i++) begin
        builder = stack_frame(8, 64);
        builder_beats(builder, POLICY_PASS, beats);
        push_beats(beats);
      end
      traffic_risk = 0;
      check_counters("no free context");
      read_counter(COUNTER_NO_CONTEXT, later, error);
      if (later == earlier) fail("48 frames in 48 cycles dropped none for lack of a context");

      // twenty frames taken in 32 cycles: short parses, one a cycle, meet the rule before the contexts run out
      phase = "twenty frames in 32 cycles";
      read_counter(COUNTER_NO_CONTEXT, earlier, error);
      while (ingress.size() > 0) @(posedge bus.clk);
      traffic_risk = 1;
      for (int i = 0; i < 48; i++) begin
        builder_beats(stack('{H_ETH, H_PAYLOAD}, 64), POLICY_PASS, beats);
        push_beats(beats);
      end
      traffic_risk = 0;
      check_counters("twenty frames in 32 cycles");
      read_counter(COUNTER_NO_CONTEXT, later, error);
      if (later - earlier < 10) fail($sformatf("48 frames in 48 cycles dropped %0d for lack of a context", later - earlier));

      // two-beat frames with eight records, one every two cycles, miss their deadline
      phase = "missed parse deadline";
      drop_burst(80, 68, 68, 8, 8, 10, 0);
      phase = "two-beat frames of 65 bytes";
      drop_burst(80, 65, 65, 8, 8, 10, 0);
      phase = "mixed frames of 64 to 68 bytes";
      drop_burst(160, 64, 68, 5, 8, 1, 1);

      // a ninth header, and eight as the control
      phase = "ninth header";
      pace_restart();
      builder = stack('{H_ETH, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_IPV4, H_UDP, H_PAYLOAD}, 128);
      send_checked(builder, POLICY_PASS, 0, "ninth header");
      builder = stack('{H_ETH, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_IPV4, H_PAYLOAD}, 128);
      send_checked(builder, POLICY_PASS, 0, "ninth header on the leaf");
      builder = stack('{H_ETH, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_IPV4, H_PAYLOAD}, 128);
      send_checked(builder, POLICY_PASS, 8, "eight headers");
      builder = stack('{H_ETH, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_VLAN}, 128);
      send_checked(builder, POLICY_PASS, 0, "nine tags");
      check_counters("ninth header");

      // fields at and past byte 128
      phase = "field past byte 128";
      builder = new();
      builder.length = 256;
      builder.add(H_ETH);
      builder.add(H_IPV4, 15);
      builder.add(H_IPV4, 10);
      builder.add(H_TCP);
      send_checked(builder, POLICY_PASS, 4, "tcp length byte at 126");
      builder = new();
      builder.length = 256;
      builder.add(H_ETH);
      builder.add(H_IPV4, 15);
      builder.add(H_IPV4, 11);
      builder.add(H_TCP);
      send_checked(builder, POLICY_PASS, 0, "tcp length byte at 130");
      builder = new();
      builder.length = 300;
      builder.add(H_ETH);
      builder.add(H_IPV4, 15);
      builder.add(H_IPV4, 13);
      builder.add(H_PAYLOAD);
      send_checked(builder, POLICY_PASS, 4, "payload leaf at 126");
      builder = new();
      builder.length = 300;
      builder.add(H_ETH);
      builder.add(H_IPV4, 15);
      builder.add(H_IPV4, 14);
      builder.add(H_PAYLOAD);
      send_checked(builder, POLICY_PASS, 0, "payload leaf at 130");
      builder = stack('{H_ETH, H_IPV6, H_IPV6, H_IPV6, H_PAYLOAD}, 200);
      send_checked(builder, POLICY_PASS, 0, "ipv6 chain past byte 128");
      builder = new();
      builder.length = 256;
      builder.add(H_ETH);
      builder.add(H_IPV4, 15);
      builder.add(H_UDP);
      builder.add(H_VXLAN);
      builder.add(H_ETH);
      builder.add(H_IPV4, 5);
      builder.add(H_PAYLOAD);
      send_checked(builder, POLICY_PASS, 7, "fixed-length leaf at byte 124");
      builder.headers[5].words = 6;
      send_checked(builder, POLICY_PASS, 0, "fixed-length leaf at byte 128");
      check_counters("field past byte 128");

      // fields at and past the frame end; a fixed-length leaf reads nothing and may start there
      phase = "field past the frame end";
      builder = stack('{H_ETH, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, 64);
      send_checked(builder, POLICY_PASS, 5, "fixed-length leaf at byte 66 of 64");
      builder = stack('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 42);
      builder.datagram_end = 42;
      send_checked(builder, POLICY_MASK_ADDRESSES, 4, "fixed-length leaf at the frame end");
      builder = stack('{H_ETH, H_VLAN, H_IPV4, H_TCP}, 51);
      builder.datagram_end = 51;
      send_checked(builder, POLICY_PASS, 4, "tcp length byte on the last byte");
      builder = stack('{H_ETH, H_VLAN, H_IPV4, H_TCP}, 50);
      builder.datagram_end = 50;
      send_checked(builder, POLICY_PASS, 0, "tcp length byte one past the end");
      builder = stack('{H_ETH, H_IPV4, H_PAYLOAD}, 25);
      builder.datagram_end = 25;
      send_checked(builder, POLICY_PASS, 3, "ipv4 key on the last two bytes");
      builder = stack('{H_ETH, H_IPV4, H_PAYLOAD}, 24);
      builder.datagram_end = 24;
      send_checked(builder, POLICY_PASS, 0, "ipv4 key one past the end");
      builder = stack('{H_ETH, H_VLAN, H_VLAN, H_PAYLOAD}, 21);
      send_checked(builder, POLICY_PASS, 0, "loop field one past the end");
      check_counters("field past the frame end");

      // a gap inside a frame cuts it at the beat before
      phase = "gap inside a frame";
      while (ingress.size() > 0) @(posedge bus.clk);
      builder_beats(stack_frame(5, 180), POLICY_MASK_ADDRESSES, beats);
      push_item(beats[0], 0, ACTION_NONE);
      push_item(beats[1], 0, ACTION_NONE);
      push_idle(1);
      push_item(beats[2], 0, ACTION_NONE);
      push_idle(12);
      builder_beats(stack('{H_ETH, H_VLAN, H_IPV4, H_UDP, H_PAYLOAD}, 150), POLICY_STRIP_TAG, beats);
      push_item(beats[0], 0, ACTION_NONE);
      push_idle(2);
      push_item(beats[1], 0, ACTION_NONE);
      push_item(beats[2], 0, ACTION_NONE);
      push_idle(12);
      builder_beats(stack('{H_ETH, H_VLAN, H_VLAN, H_IPV4, H_TCP}, 300), POLICY_STRIP_TAG, beats);
      push_item(beats[0], 0, ACTION_NONE);
      push_item(beats[1], 0, ACTION_NONE);
      push_idle(1);
      push_item(beats[2], 0, ACTION_NONE);
      push_idle(1);
      push_item(beats[3], 0, ACTION_NONE);
      builder_beats(stack_frame(4, 200), POLICY_PASS, more);
      push_beats(more);
      push_item(beats[4], 0, ACTION_NONE);
      push_idle(12);
      builder_beats(stack_frame(5, 130), POLICY_PASS, beats);
      push_item(beats[0], 0, ACTION_NONE);
      push_item(beats[1], 0, ACTION_NONE);
      push_idle(1);
      push_item(beats[2], 0, ACTION_NONE);
      push_idle(20);
      check_counters("gap inside a frame");

      // an early pin_in_sop cuts the open frame
      phase = "early sop";
      builder_beats(stack_frame(5, 250), POLICY_MASK_ADDRESSES, beats);
      builder_beats(stack_frame(4, 64), POLICY_PASS, more);
      push_item(beats[0], 0, ACTION_NONE);
      push_item(beats[1], 0, ACTION_NONE);
      push_beats(more);
      push_idle(10);
      builder_beats(stack_frame(4, 100), POLICY_STRIP_TAG, beats);
      builder_beats(stack_frame(5, 150), POLICY_MASK_ADDRESSES, more);
      push_item(beats[0], 0, ACTION_NONE);
      push_beats(more);
      push_idle(20);
      check_counters("early sop");

      // stray beats outside a frame each count once
      phase = "stray beats";
      builder_beats(stack_frame(5, 250), POLICY_PASS, beats);
      push_item(beats[1], 0, ACTION_NONE);
      push_item(beats[2], 0, ACTION_NONE);
      push_idle(3);
      push_item(beats[3], 0, ACTION_NONE);
      push_idle(3);
      builder_beats(stack_frame(3, 64), POLICY_PASS, more);
      push_beats(more);
      push_item(beats[3], 0, ACTION_NONE);
      push_idle(20);
      check_counters("stray beats");

      phase = "errors in traffic";
      rate_percent = 100;
      pace_restart();
      for (int i = 0; i < 60; i++) begin
        builder_beats(stack_frame(source.between(3, 5), source.between(100, 400)), pick_policy(), beats);
        pace(beats.size() * BEAT_BYTES);
        case (source.below(4))
          0: begin
            int cut = source.between(1, beats.size() - 1);
            for (int k = 0; k < beats.size(); k++) begin
              if (k == cut) push_idle(source.between(1, 3));
              push_item(beats[k], 0, ACTION_NONE);
            end
          end
          1: begin
            for (int k = 0; k < beats.size() - 1; k++) push_item(beats[k], 0, ACTION_NONE);
          end
          2: begin
            for (int k = 1; k < beats.size(); k++) push_item(beats[k], 0, ACTION_NONE);
          end
          default: push_beats(beats);
        endcase
        push_idle(source.between(0, 6));
      end
      check_counters("errors");
    endtask

    // frames with no idle cycle between them, whose drops the schedule names frame by frame, with the drop
    // counters read while they are parsed
    task drop_burst(int count, int shortest, int longest, int fewest, int most, int parse_floor, int context_floor);
      beat_t beats[$];
      int parse_before = schedule.missed;
      int context_before = schedule.no_context;
      int parse_drops;
      int context_drops;
      while (ingress.size() > 0) @(posedge bus.clk);
      traffic_risk = 1;
      for (int i = 0; i < count; i++) begin
        builder_beats(stack_frame(source.between(fewest, most), source.between(shortest, longest)), pick_policy(), beats);
        push_beats(beats);
      end
      traffic_risk = 0;
      for (int i = 0; i < 8; i++) counter_bounds(i % 2 == 0 ? COUNTER_PARSE : COUNTER_NO_CONTEXT);
      check_counters(phase);
      parse_drops = schedule.missed - parse_before;
      context_drops = schedule.no_context - context_before;
      $display("%s: %0d frames, %0d dropped for a missed deadline, %0d for lack of a context", phase, count, parse_drops, context_drops);
      if (parse_drops < parse_floor || context_drops < context_floor)
        fail($sformatf("bench: %0d deadline and %0d context drops, meant at least %0d and %0d", parse_drops, context_drops, parse_floor, context_floor));
    endtask

    // ip headers at offsets 24 to 30 mod 32 behind tag and label stacks

    task offset_frame(header_e headers[$], int words[$], int length, int records, string what);
      frame_builder builder = new();
      builder.length = length;
      foreach (headers[i]) builder.add(headers[i], i < words.size() ? words[i] : 0);
      foreach (policy_pool[p]) send_checked(builder, policy_pool[p], records, what);
    endtask

    virtual task test_offsets();
      profile_t profile;
      policy_entry_t policy;
      int vlan = 0;
      int mpls = 0;
      standard_setup();
      vlan = graph.state(H_VLAN);
      mpls = graph.state(H_MPLS);

      // rules on the whole ip header and on the first and last tag, label and header
      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 0, 1, 11);
      profile[1] = rule(graph.state(H_IPV4), 1, 16, 4);
      profile[2] = rule(graph.state(H_IPV6), 0, 0, 4);
      profile[3] = rule(graph.state(H_IPV6), 1, 24, 16);
      profile[4] = rule(vlan, 0, 0, 2);
      profile[5] = rule(vlan, 1, 0, 1);
      profile[6] = rule(mpls, 1, 0, 3);
      profile[7] = rule(mpls, 0, 3, 1);
      program_profile(10, profile);
      profile = '0;
      profile[0] = rule(graph.state(H_ETH), 1, 0, 6);
      profile[1] = rule(graph.state(H_ETH), 0, 6, 6);
      profile[2] = rule(graph.state(H_IPV4), 1, 8, 2);
      profile[3] = rule(graph.state(H_UDP), 1, 0, 2);
      profile[4] = rule(graph.state(H_TCP), 0, 4, 8);
      profile[5] = rule(7, 0, 0, 100);
      profile[6] = rule(graph.state(H_PAYLOAD), 1, 0, 3);
      profile[7] = rule(graph.state(H_PAYLOAD), 1, 250, 20);
      program_profile(11, profile);
      program_policy(20, make_policy(10, 1, 1, 100));
      program_policy(21, with_strip(make_policy(11, 1, 0, 0), vlan, 0, -2, 4));
      program_policy(22, with_strip(make_policy(10, 1, 2, 10), vlan, 1, -2, 4));
      program_policy(23, with_strip(make_policy(11, 1, 1, 90), mpls, 0, 0, 4));
      program_policy(24, with_strip(make_policy(10, 1, 0, 0), mpls, 1, 0, 4));
      program_policy(25, with_strip(make_policy(11, 1, 2, 0), mpls, 1, -4, 8));
      policy_pool = '{20, 21, 22, 23, 24, 25, POLICY_PASS};
      pace_restart();

      phase = "first row";
      for (int k = 1; k <= 4; k++) begin
        header_e tags[$];
        header_e labels[$];
        tags.push_back(H_ETH);
        labels.push_back(H_ETH);
        for (int i = 0; i < k; i++) begin
          tags.push_back(H_VLAN);
          labels.push_back(H_MPLS);
        end
        offset_frame({tags, H_IPV4, H_TCP}, '{}, 120, k + 3, $sformatf("ipv4 at %0d behind %0d tags", 14 + 4 * k, k));
        offset_frame({labels, H_IPV4, H_UDP}, '{}, 140, -1, "");
        offset_frame({labels, H_IPV6, H_UDP, H_PAYLOAD}, '{}, 150, k + 4, $sformatf("ipv6 at %0d behind %0d labels", 14 + 4 * k, k));
        offset_frame({tags, H_IPV6, H_TCP}, '{}, 160, k + 3, $sformatf("ipv6 at %0d behind %0d tags", 14 + 4 * k, k));
      end

      phase = "second row";
      for (int words = 10; words <= 12; words++) begin
        offset_frame('{H_ETH, H_IPV4, H_IPV4, H_UDP, H_PAYLOAD}, '{0, words}, 200, 5, $sformatf("ipv4 at %0d", 14 + 4 * words));
        offset_frame('{H_ETH, H_VLAN, H_IPV4, H_IPV6, H_TCP}, '{0, 0, words - 1}, 200, 5, $sformatf("ipv6 at %0d", 14 + 4 * words));
      end
      offset_frame('{H_ETH, H_VLAN, H_IPV6, H_IPV4, H_PAYLOAD}, '{}, 200, 5, "ipv4 at 58 behind ipv6");
      offset_frame('{H_ETH, H_VLAN, H_VLAN, H_IPV6, H_IPV4, H_TCP}, '{}, 200, 6, "ipv4 at 62 behind ipv6");
      offset_frame('{H_ETH, H_MPLS, H_IPV6, H_IPV6, H_UDP, H_PAYLOAD}, '{}, 200, 6, "ipv6 at 58");

      phase = "third row";
      offset_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_TCP}, '{0, 11}, 220, 7, "inner ipv4 at 88");
      offset_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_PAYLOAD}, '{0, 12}, 220, 7, "inner ipv4 at 92");
      offset_frame('{H_ETH, H_IPV6, H_UDP, H_VXLAN, H_ETH, H_VLAN, H_IPV4, H_UDP}, '{}, 220, -1, "");
      offset_frame('{H_ETH, H_IPV6, H_UDP, H_VXLAN, H_ETH, H_VLAN, H_IPV4, H_PAYLOAD}, '{}, 220, 8, "inner ipv4 at 88 behind ipv6");
      offset_frame('{H_ETH, H_IPV6, H_UDP, H_VXLAN, H_ETH, H_VLAN, H_VLAN, H_IPV4}, '{}, 220, -1, "");
      offset_frame('{H_ETH, H_VLAN, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_VLAN, H_IPV4}, '{0, 0, 10}, 220, -1, "");

      // repeated states: first and last tag, label, ethernet and ipv4
      phase = "first and last occurrence";
      for (int i = 0; i < 3; i++) begin
        offset_frame('{H_ETH, H_VLAN, H_VLAN, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_PAYLOAD}, '{}, 256, 8, "two tags and vxlan");
        offset_frame('{H_ETH, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_IPV4, H_TCP}, '{}, 128, 7, "four tags");
        offset_frame('{H_ETH, H_VLAN, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_TCP}, '{}, 256, 8, "vxlan with one tag");
        offset_frame('{H_ETH, H_MPLS, H_MPLS, H_MPLS, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 128, 7, "three labels");
        offset_frame('{H_ETH, H_VLAN, H_VLAN, H_MPLS, H_MPLS, H_IPV6, H_TCP}, '{}, 160, 7, "two tags and two labels");
        offset_frame('{H_ETH, H_IPV4, H_IPV4, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 160, 6, "three ipv4 headers");
      end
      check_counters("offsets");
    endtask

    // checksums and length patches

    virtual task test_checksum();
      profile_t profile;
      frame_builder builder;
      state_entry_t entry;
      standard_setup();

      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 0, 12, 8);
      profile[1] = rule(graph.state(H_IPV4), 1, 12, 4);
      profile[2] = rule(graph.state(H_IPV4), 1, 2, 2);
      profile[3] = rule(graph.state(H_IPV4), 0, 10, 2);
      program_profile(12, profile);
      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 1, 0, 20);
      profile[1] = rule(graph.state(H_UDP), 0, 4, 4);
      profile[2] = rule(graph.state(H_IPV6), 0, 4, 2);
      program_profile(13, profile);
      program_policy(30, make_policy(12, 1, 0, 0));
      program_policy(31, make_policy(12, 1, 1, 80));
      program_policy(32, make_policy(12, 1, 1, 64));
      program_policy(33, make_policy(13, 1, 2, 0));
      program_policy(34, make_policy(13, 1, 1, 110));
      program_policy(35, make_policy(0, 0, 1, 72));
      program_policy(36, with_strip(make_policy(12, 1, 1, 90), graph.state(H_VLAN), 0, -2, 4));
      policy_pool = '{30, 31, 32, 33, 34, 35, 36, POLICY_PASS};
      pace_restart();

      phase = "address masks";
      offset_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 200, 4, "ipv4 udp");
      offset_frame('{H_ETH, H_VLAN, H_IPV4, H_TCP}, '{0, 0, 7}, 200, 4, "ipv4 with options");
      offset_frame('{H_ETH, H_IPV4, H_TCP}, '{0, 15}, 300, 3, "ipv4 with 40 bytes of options");

      phase = "headers straddling beats 0 and 1";
      for (int words = 7; words <= 12; words++) offset_frame('{H_ETH, H_IPV4, H_IPV4, H_UDP, H_PAYLOAD}, '{0, words}, 180, 5, $sformatf("inner ipv4 at %0d", 14 + 4 * words));
      offset_frame('{H_ETH, H_IPV6, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 180, 5, "ipv4 at 54");
      offset_frame('{H_ETH, H_IPV4, H_IPV4, H_TCP}, '{0, 6, 10}, 200, 4, "ipv4 at 38 of 40 bytes");

      phase = "vxlan";
      for (int i = 0; i < 4; i++) begin
        offset_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 160 + 40 * i, 8, "vxlan over ipv4");
        offset_frame('{H_ETH, H_IPV6, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_TCP}, '{}, 200 + 40 * i, 7, "vxlan over ipv6");
      end

      phase = "udp checksum";
      offset_frame('{H_ETH, H_IPV6, H_UDP, H_PAYLOAD}, '{}, 200, 4, "udp behind ipv6");
      offset_frame('{H_ETH, H_IPV4, H_IPV6, H_UDP, H_PAYLOAD}, '{}, 200, 5, "udp behind ipv6 behind ipv4");
      offset_frame('{H_ETH, H_IPV6, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 200, 5, "udp behind ipv4 behind ipv6");
      offset_frame('{H_ETH, H_IPV4, H_IPV4, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 200, 6, "udp behind a third ipv4");

      phase = "input checksums";
      for (int i = 0; i < 8; i++) begin
        builder = stack('{H_ETH, H_IPV4, H_IPV4, H_IPV4, H_IPV6, H_UDP, H_PAYLOAD}, 200);
        builder.headers[1 + i % 3].bad_checksum = 1;
        foreach (policy_pool[p]) send_checked(builder, policy_pool[p], 7, "wrong input checksum");
        builder = stack('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 64 + 10 * i);
        builder.headers[1].bad_checksum = 1;
        builder.datagram_end = 40 + 6 * i;
        foreach (policy_pool[p]) send_checked(builder, policy_pool[p], 4, "padded frame with a wrong checksum");
      end

      // ipv4 as a leaf lets a header end past byte 127
      phase = "header past byte 127";
      wait_drain();
      entry = state_entry_t'(graph.entry[graph.state(H_IPV4)]);
      entry.leaf = 1;
      table_write(TABLE_STATE, graph.state(H_IPV4), entry);
      graph_model.state_table[graph.state(H_IPV4)] = entry;
      wait_cycles(10);
      pace_restart();
      offset_frame('{H_ETH, H_IPV6, H_IPV6, H_IPV4}, '{0, 0, 0, 6}, 200, 4, "ipv4 at 94 to 118");
      offset_frame('{H_ETH, H_IPV6, H_IPV6, H_IPV4}, '{0, 0, 0, 9}, 200, 4, "ipv4 at 94 to 130");
      offset_frame('{H_ETH, H_IPV6, H_IPV6, H_IPV4}, '{0, 0, 0, 15}, 200, 4, "ipv4 at 94 to 154");
      offset_frame('{H_ETH, H_VLAN, H_IPV6, H_IPV6, H_IPV4}, '{0, 0, 0, 0, 8}, 200, 5, "ipv4 at 98 to 130");
      wait_drain();
      table_write(TABLE_STATE, graph.state(H_IPV4), graph.entry[graph.state(H_IPV4)]);
      graph_model.state_table[graph.state(H_IPV4)] = graph.entry[graph.state(H_IPV4)];

      // udp as a leaf puts the nearest ip header deep in the stack
      phase = "udp leaf behind a deep stack";
      entry = state_entry_t'(graph.entry[graph.state(H_UDP)]);
      entry.leaf = 1;
      table_write(TABLE_STATE, graph.state(H_UDP), entry);
      graph_model.state_table[graph.state(H_UDP)] = entry;
      wait_cycles(10);
      pace_restart();
      for (int tags = 3; tags <= 5; tags++) begin
        header_e headers[$];
        headers.push_back(H_ETH);
        for (int i = 0; i < tags; i++) headers.push_back(H_VLAN);
        offset_frame({headers, H_IPV4, H_UDP}, '{}, 200, tags + 3, "udp leaf behind ipv4");
        offset_frame({headers, H_IPV6, H_UDP}, '{}, 200, tags + 3, "udp leaf behind ipv6");
        offset_frame({headers[0:tags - 1], H_IPV4, H_IPV6, H_UDP}, '{}, 200, tags + 3, "udp leaf behind ipv6 behind ipv4");
        offset_frame({headers[0:tags - 1], H_IPV6, H_IPV4, H_UDP}, '{}, 200, tags + 3, "udp leaf behind ipv4 behind ipv6");
      end
      wait_drain();
      table_write(TABLE_STATE, graph.state(H_UDP), graph.entry[graph.state(H_UDP)]);
      graph_model.state_table[graph.state(H_UDP)] = graph.entry[graph.state(H_UDP)];

      // a two-byte udp kind that loops, so that patch slots overlap and the later one must win
      phase = "overlapping slots";
      entry = '0;
      entry.kind = KIND_UDP;
      entry.length_base = 2;
      entry.loop_enable = 1;
      entry.loop_value = 16'hAAAA;
      entry.loop_mask = 16'hFFFF;
      entry.default_next = 6'(graph.state(H_PAYLOAD));
      table_write(TABLE_STATE, STATE_OVERLAP, entry);
      graph_model.state_table[STATE_OVERLAP] = entry;
      entry = state_entry_t'(graph.entry[graph.state(H_IPV4)]);
      for (int i = 0; i < 4; i++) if (entry.candidate[i].next == 6'(graph.state(H_UDP))) entry.candidate[i].next = STATE_OVERLAP;
      table_write(TABLE_STATE, graph.state(H_IPV4), entry);
      graph_model.state_table[graph.state(H_IPV4)] = entry;
      wait_cycles(10);
      pace_restart();
      for (int loops = 0; loops <= 4; loops++) begin
        foreach (policy_pool[p]) begin
          builder = stack('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 120 + 8 * loops);
          overlap_send(builder, 34, loops, -1, policy_pool[p], loops + 4);
        end
      end
      // the looping udp kind now leads to ipv4, which becomes the third or fourth slot
      wait_drain();
      entry = state_entry_t'(graph_model.state_table[STATE_OVERLAP]);
      entry.default_next = 6'(graph.state(H_IPV4));
      table_write(TABLE_STATE, STATE_OVERLAP, entry);
      graph_model.state_table[STATE_OVERLAP] = entry;
      wait_cycles(10);
      pace_restart();
      for (int loops = 0; loops <= 1; loops++) begin
        foreach (policy_pool[p]) begin
          int inner = 36 + 2 * loops;
          builder = stack('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 140);
          overlap_send(builder, 34, loops, inner, policy_pool[p], loops + 5);
        end
      end

      // udp kinds inside an ipv4 header of fixed length 4, so later slots overwrite its checksum
      wait_drain();
      entry = state_entry_t'(graph_model.state_table[STATE_OVERLAP]);
      entry.default_next = 6'(graph.state(H_PAYLOAD));
      table_write(TABLE_STATE, STATE_OVERLAP, entry);
      graph_model.state_table[STATE_OVERLAP] = entry;
      entry = state_entry_t'(graph_model.state_table[graph.state(H_IPV4)]);
      entry.length_base = 4;
      entry.length_mask = 0;
      table_write(TABLE_STATE, graph.state(H_IPV4), entry);
      graph_model.state_table[graph.state(H_IPV4)] = entry;
      wait_cycles(10);
      pace_restart();
      for (int loops = 0; loops <= 2; loops++) begin
        foreach (policy_pool[p]) begin
          builder = stack('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 100 + 10 * loops);
          overlap_send(builder, 18, loops, -1, policy_pool[p], loops + 4);
        end
      end

      wait_drain();
      table_write(TABLE_STATE, graph.state(H_IPV4), graph.entry[graph.state(H_IPV4)]);
      graph_model.state_table[graph.state(H_IPV4)] = graph.entry[graph.state(H_IPV4)];
      check_counters("checksum");
    endtask

    // a frame with looping two-byte udp kinds from byte start, and an ipv4 header at inner when it is not negative
    function void overlap_send(frame_builder builder, int start, int loops, int inner, int policy, int records);
      byte unsigned data[];
      parse_result parsed;
      int used;
      builder.build(source, data);
      for (int k = 0; k < loops; k++) begin
        data[start + 2 * k] = 8'hAA;
        data[start + 2 * k + 1] = 8'hAA;
      end
      data[start + 2 * loops] = 8'h00;
      if (inner >= 0) begin
        data[inner] = 8'h45;
        data[inner + 2] = 8'(16'(builder.length - 4 - inner) >> 8);
        data[inner + 3] = 8'(builder.length - 4 - inner);
        data[inner + 9] = 8'd59;
      end
      graph_model.window_start = NEVER - 8;
      graph_model.window_end = NEVER - 8;
      parsed = graph_model.parse(data, builder.length, 0, used);
      if (!(parsed.complete && parsed.count == records)) fail($sformatf("bench: overlapping frame parses to %0d records, meant %0d", parsed.count, records));
      send_bytes(data, builder.length, policy);
    endfunction

    // truncation points around the datagram ends

    task truncation_frame(header_e headers[$], int length, int policy, int datagram_end, int records, string what);
      frame_builder builder = stack(headers, length);
      builder.datagram_end = datagram_end;
      send_checked(builder, policy, records, what);
    endtask

    virtual task test_truncation();
      profile_t profile;
      int policy_number;
      standard_setup();
      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 0, 12, 8);
      profile[1] = rule(graph.state(H_UDP), 1, 0, 2);
      profile[2] = rule(graph.state(H_PAYLOAD), 0, 0, 6);
      profile[3] = rule(graph.state(H_VLAN), 0, 0, 2);
      program_profile(14, profile);

      // fixed points from 64 to 140, with and without the mask
      for (int t = 0; t < 20; t++) begin
        program_policy(40 + t, make_policy(14, t % 2, 1, 64 + 4 * t));
      end
      pace_restart();

      phase = "datagram end against T - 4";
      for (int t = 0; t < 20; t++) begin
        int point = 64 + 4 * t;
        for (int delta = -1; delta <= 1; delta++) begin
          truncation_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 200, 40 + t, point - 4 + delta, 4, $sformatf("ipv4 udp ending at T - 4 + (%0d)", delta));
          truncation_frame('{H_ETH, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, 200, 40 + t, point - 4 + delta, 5, $sformatf("ipv6 udp ending at T - 4 + (%0d)", delta));
          truncation_frame('{H_ETH, H_IPV4, H_TCP}, 200, 40 + t, point - 4 + delta, 3, $sformatf("ipv4 tcp ending at T - 4 + (%0d)", delta));
        end
      end

      phase = "frame length against T";
      for (int t = 0; t < 20; t += 3) begin
        int point = 64 + 4 * t;
        for (int delta = -1; delta <= 1; delta++) begin
          truncation_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, point + delta, 40 + t, -1, point + delta >= 46 ? 4 : 0, $sformatf("frame of T + (%0d) bytes", delta));
        end
      end

      phase = "after the leaf";
      for (int length = 0; length < 8; length++) begin
        program_policy(60 + length, make_policy(14, 1, 2, 8 * length));
        program_policy(70 + length, with_strip(make_policy(14, 1, 2, 8 * length), graph.state(H_VLAN), 0, -2, 4));
      end
      pace_restart();
      for (int length = 0; length < 8; length++) begin
        truncation_frame('{H_ETH, H_VLAN, H_IPV4, H_UDP, H_PAYLOAD}, 160, 60 + length, -1, 5, "after the leaf");
        truncation_frame('{H_ETH, H_VLAN, H_IPV4, H_UDP, H_PAYLOAD}, 160, 70 + length, -1, 5, "strip, mask and after the leaf");
        truncation_frame('{H_ETH, H_VLAN, H_VLAN, H_IPV4, H_TCP}, 400, 70 + length, -1, 5, "strip, mask and after a tcp leaf");
        truncation_frame('{H_ETH, H_IPV6, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 300, 60 + length, -1, 8, "vxlan after the leaf");
      end

      phase = "T below 64";
      program_policy(80, make_policy(14, 1, 1, 0));
      program_policy(81, make_policy(14, 1, 1, 40));
      program_policy(82, with_strip(make_policy(14, 1, 2, 0), graph.state(H_VLAN), 0, -2, 4));
      program_policy(83, make_policy(14, 1, 3, 70));
      pace_restart();
      for (int policy = 80; policy <= 83; policy++) begin
        truncation_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 300, policy, -1, 4, "ipv4 udp");
        truncation_frame('{H_ETH, H_VLAN, H_IPV4, H_PAYLOAD}, 70, policy, -1, 4, "short ipv4");
        truncation_frame('{H_ETH, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, 100, policy, -1, 5, "ipv6 udp");
      end

      phase = "strip with mask and truncation";
      for (int start = -4; start <= 2; start += 2) begin
        for (int length = 2; length <= 8; length += 2) begin
          policy_number = 90 + (start + 4) * 4 + length / 2;
          program_policy(policy_number, with_strip(make_policy(14, 1, 1, 100), graph.state(H_VLAN), 1, start, length));
        end
      end
      pace_restart();
      for (int start = -4; start <= 2; start += 2) begin
        for (int length = 2; length <= 8; length += 2) begin
          policy_number = 90 + (start + 4) * 4 + length / 2;
          truncation_frame('{H_ETH, H_VLAN, H_VLAN, H_IPV4, H_UDP, H_PAYLOAD}, 200, policy_number, -1, 6, "strip before ipv4");
          truncation_frame('{H_ETH, H_VLAN, H_IPV6, H_UDP, H_PAYLOAD}, 130, policy_number, -1, 5, "strip before ipv6");
        end
      end

      // strip ends around an ip header that is the fourth to sixth record
      for (int tags = 3; tags <= 5; tags++) begin
        header_e headers[$];
        headers.push_back(H_ETH);
        for (int i = 0; i < tags; i++) headers.push_back(H_VLAN);
        for (int start = -2; start <= 2; start += 2) begin
          for (int length = 4; length <= 8; length += 2) begin
            policy_number = 90 + (start + 4) * 4 + length / 2;
            truncation_frame({headers, H_IPV4, H_TCP}, 160, policy_number, -1, tags + 3, "strip ending near a deep ipv4");
            truncation_frame({headers, H_IPV6, H_TCP}, 160, policy_number, -1, tags + 3, "strip ending near a deep ipv6");
          end
        end
      end
      // strips past the first beat, in frames without an ip header
      phase = "strip past byte 64";
      for (int i = 0; i < 8; i++) begin
        int start = 4 * i;
        int length = 1 + 9 * i;
        program_policy(120 + i, with_strip(make_policy(14, i % 2, i % 3 == 0 ? 1 : 0, 100 + 40 * i), graph.state(H_PAYLOAD), 0, start, length));
      end
      pace_restart();
      for (int i = 0; i < 8; i++) begin
        truncation_frame('{H_ETH, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_VLAN, H_PAYLOAD}, 200 + 30 * i, 120 + i, -1, 8, "six tags and a strip");
        truncation_frame('{H_ETH, H_MPLS, H_MPLS, H_MPLS, H_MPLS, H_PAYLOAD}, 64 + 20 * i, 120 + i, -1, 6, "four labels and a strip");
        truncation_frame('{H_ETH, H_VLAN, H_VLAN, H_PAYLOAD}, 110 + i, 120 + i, -1, 4, "two tags and a strip near the end");
      end

      // a strip that removes the whole frame leaves no beat, and counts neither as sent nor as dropped
      phase = "empty frames";
      for (int i = 0; i < 4; i++) program_policy(130 + i, with_strip(policy_pass(0), 0, 0, 0, 18 + 15 * i));
      pace_restart();
      for (int i = 0; i < 4; i++) begin
        truncation_frame('{H_ETH, H_VLAN, H_PAYLOAD}, 18 + 15 * i, 130 + i, -1, 3, "frame stripped whole");
        truncation_frame('{H_ETH, H_VLAN, H_PAYLOAD}, 19 + 15 * i, 130 + i, -1, 3, "one byte left after the strip");
      end

      // jumbo frames, cut at fixed points and after the leaf
      phase = "jumbo frames";
      pace_restart();
      for (int i = 0; i < 6; i++) begin
        truncation_frame('{H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, 9000 + 100 * i, 40 + 3 * i, -1, 4, "jumbo ipv4 udp");
        truncation_frame('{H_ETH, H_VLAN, H_IPV6, H_TCP}, 4000 + 900 * i, i % 2 == 0 ? 60 + i : POLICY_PASS, -1, 4, "jumbo ipv6 tcp");
      end
      check_counters("truncation");
    endtask

    // context reuse and beat holding

    virtual task test_contexts();
      profile_t profile;
      standard_setup();
      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 1, 12, 8);
      profile[1] = rule(graph.state(H_UDP), 0, 0, 8);
      profile[2] = rule(graph.state(H_VLAN), 1, 0, 2);
      profile[3] = rule(graph.state(H_MPLS), 1, 0, 4);
      profile[4] = rule(graph.state(H_PAYLOAD), 0, 0, 4);
      program_profile(15, profile);
      program_policy(100, make_policy(15, 1, 2, 0));
      program_policy(101, with_strip(make_policy(15, 1, 0, 0), graph.state(H_VLAN), 0, -2, 4));
      policy_pool = '{100, 101, POLICY_MASK_ADDRESSES, POLICY_STRIP_LABEL};
      pace_restart();

      phase = "alternating stacks";
      for (int i = 0; i < 400; i++) begin
        while (ingress.size() > 48) @(posedge bus.clk);
        send_stack(i % 2 == 0 ? 2 : 5, 64, pick_policy());
      end

      phase = "periodic mixes";
      run_mix(MIX_PERIODIC_64, 150);
      run_mix(MIX_PERIODIC_69, 150);

      // deep 128-byte frames busy every unit, then 69-byte frames whose beat 1 is needed early
      phase = "beat-1 holding";
      for (int burst = 0; burst < 12; burst++) begin
        while (ingress.size() > 0) @(posedge bus.clk);
        push_idle(40);
        pace_restart();
        for (int i = 0; i < 4 + burst % 3; i++) send_stack(8, 128, pick_policy());
        for (int i = 0; i < 10; i++) begin
          frame_builder builder;
          for (int attempt = 0; attempt < 40; attempt++) begin
            builder = stack_frame(5, 69);
            if (builder == null || builder.header_bytes() >= 58) break;
          end
          if (builder != null) send_frame(builder, pick_policy());
        end
      end
      check_counters("contexts");
    endtask

    // random graph, tables and frames within the envelope

    virtual task test_random();
      int states[$];
      frame_builder builder;
      graph.build_random(source);
      program_graph(graph);
      for (int i = 0; i < HEADER_TYPES; i++) states.push_back(graph.state_of[i]);

      for (int p = 0; p < 16; p++) begin
        profile_t profile = profile_t'(source.wide());
        for (int r = 0; r < 8; r++) begin
          profile[r].state = 6'(source.chance(90) ? states[source.below(states.size())] : source.below(64));
          profile[r].start = 8'(source.chance(70) ? source.below(48) : source.below(256));
          profile[r].length = 8'(source.chance(70) ? source.below(24) : source.below(256));
          profile[r].enable = source.chance(60);
        end
        program_profile(p, profile);
      end
      for (int p = 0; p < 48; p++) begin
        int index = p < 24 ? p : 256 + 10 * (p - 24) + source.below(10);
        policy_entry_t policy = policy_entry_t'({source.next(), source.next()});
        policy.profile = 6'(source.below(18));
        policy.strip_state = 6'(states[source.below(3)]);
        policy.strip_start = 6'(source.between(-6, 6));
        policy.strip_length = 6'(source.chance(80) ? source.below(10) : source.below(64));
        policy.truncate_length = 10'(source.chance(70) ? source.below(160) : source.below(1024));
        program_policy(index, policy);
        policy_pool.push_back(index);
      end
      for (int p = 16; p < 18; p++) program_profile(p, '0);

      idle_noise = 1;
      pace_restart();
      phase = "random";
      for (int i = 0; i < 1200; i++) begin
        int length;
        int most;
        int kind = source.below(100);
        while (ingress.size() > 48) @(posedge bus.clk);
        if (kind < 30) length = 64;
        else if (kind < 60) length = source.between(69, 127);
        else if (kind < 88) length = source.between(128, 256);
        else if (kind < 98) length = source.between(257, 1518);
        else length = source.between(1519, 9600);
        most = length < 128 ? 5 : 8;
        builder = stack_frame(source.chance(50) ? most : source.between(2, most), length);
        if (builder == null) continue;
        foreach (builder.headers[h]) if (builder.headers[h].kind == H_IPV4) builder.headers[h].bad_checksum = source.chance(20);
        if (source.chance(25)) builder.datagram_end = source.between(builder.header_bytes(), length - 4);
        send_frame(builder, pick_policy());
        if (source.chance(3)) begin
          push_idle(source.between(1, 30));
          pace_restart();
        end
      end
      check_counters("random");
    endtask

    // the third patch slot: an inner ipv4 cut inside its header or with an IHL of 4, and an inner ipv6 length above 255

    task slot_frame(header_e headers[$], int words[$], int length, int policy, int records, string what);
      frame_builder builder = new();
      builder.length = length;
      foreach (headers[i]) builder.add(headers[i], i < words.size() ? words[i] : 0);
      send_checked(builder, policy, records, what);
    endtask

    virtual task test_patch_slots();
      int points[$] = '{68, 72, 80, 84, 96, 120};
      standard_setup();
      foreach (points[i]) program_policy(400 + i, make_policy(0, 0, 1, points[i]));
      for (int i = 0; i < 4; i++) program_policy(410 + i, make_policy(PROFILE_ADDRESSES, i % 2, 1, 380 + 60 * i));
      pace_restart();

      // inner total lengths that stay as they were: T - 4 - 64 below the header's extent, or a header of 16 bytes
      phase = "inner ipv4 cut inside its header";
      foreach (points[i]) begin
        slot_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{0, 0, 0, 0, 0, 4}, 200, 400 + i, 8, "inner ipv4 of 16 bytes at byte 64");
        slot_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{}, 200, 400 + i, 8, "inner ipv4 at byte 64");
        slot_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_UDP, H_PAYLOAD}, '{0, 0, 0, 0, 0, 8}, 220, 400 + i, 8, "inner ipv4 of 32 bytes at byte 64");
        slot_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV4, H_TCP}, '{}, 300, 400 + i, 7, "inner ipv4 and tcp at byte 64");
      end

      // outer ipv4 of 28 bytes puts the inner ipv6 at byte 72 and its payload length at bytes 76 and 77
      wait_drain();
      phase = "inner ipv6 length over 255";
      for (int i = 0; i < 4; i++) begin
        slot_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV6, H_TCP}, '{0, 7}, 600 + 40 * i, 410 + i, 7, "inner ipv6 at byte 72");
        slot_frame('{H_ETH, H_IPV4, H_UDP, H_VXLAN, H_ETH, H_IPV6, H_UDP, H_PAYLOAD}, '{0, 7}, 700, 410 + i, 8, "inner ipv6 and udp at byte 72");
      end
      check_counters("patch_slots");
    endtask

    // keys in the sixth eight-byte group of the parse window, in every parse unit

    // the same frame several times at line rate after an idle port, so the copies take every unit
    function void burst_send(byte unsigned data[], int length, int policy, int copies);
      for (int i = 0; i < copies; i++) send_bytes(data, length, policy);
    endfunction

    function void checked_bytes(ref byte unsigned data[], input int length, input int records, input string what);
      parse_result parsed;
      int used;
      graph_model.window_start = NEVER - 8;
      graph_model.window_end = NEVER - 8;
      parsed = graph_model.parse(data, length, 0, used);
      if (records > 0 && !(parsed.complete && parsed.count == records))
        fail($sformatf("bench: %s parses to %0d records (complete %0b), meant %0d", what, parsed.count, parsed.complete, records));
      if (records == 0 && parsed.complete) fail($sformatf("bench: %s parses to its leaf, meant to stop short", what));
    endfunction

    virtual task test_key_window();
      frame_builder builder;
      byte unsigned data[];
      standard_setup();
      program_policy(420, make_policy(0, 0, 2, 40));
      program_policy(421, make_policy(PROFILE_INNER, 1, 2, 8));

      for (int round = 0; round < 6; round++) begin
        wait_drain();
        pace_restart();

        // an inner ethertype of 86dd at bytes 106 and 107: ipv6 at 108 ends past byte 128
        phase = "inner ethertype at window byte 42";
        builder = new();
        builder.length = 128 + 8 * round;
        builder.add(H_ETH);
        builder.add(H_VLAN);
        builder.add(H_IPV4, 15);
        builder.add(H_UDP);
        builder.add(H_VXLAN);
        builder.add(H_ETH);
        builder.add(H_IPV6);
        builder.build(source, data);
        checked_bytes(data, builder.length, 0, "inner ipv6 at byte 108");
        burst_send(data, builder.length, 420 + round % 2, 3 + round);

        // udp port 1235 at bytes 40 and 41, with bit 7 set in byte 43
        wait_drain();
        pace_restart();
        phase = "udp port at window byte 40";
        builder = new();
        builder.length = 128 + 8 * round;
        builder.add(H_ETH);
        builder.add(H_IPV4, 6);
        builder.add(H_UDP);
        builder.add(H_PAYLOAD);
        builder.build(source, data);
        data[40] = 8'h12;
        data[41] = 8'h35;
        data[43] = data[43] | 8'h80;
        data[46] = 8'h08;
        checked_bytes(data, builder.length, 4, "udp on port 1235 at byte 38");
        burst_send(data, builder.length, 420 + round % 2, 3 + round);
      end
      check_counters("key_window");
    endtask

    // frame limits of every parse context: a field at byte 126 of a long frame, one at byte 66 of a 64-byte frame

    virtual task test_step_limit();
      frame_builder builder;
      byte unsigned long_data[];
      byte unsigned short_data[];
      standard_setup();

      builder = new();
      builder.length = 256;
      builder.add(H_ETH);
      builder.add(H_IPV4, 15);
      builder.add(H_IPV4, 10);
      builder.add(H_TCP);
      builder.build(source, long_data);
      checked_bytes(long_data, 256, 4, "tcp length byte at 126");

      builder = new();
      builder.length = 64;
      builder.add(H_ETH);
      builder.add(H_IPV4, 10);
      builder.add(H_TCP);
      builder.build(source, short_data);
      checked_bytes(short_data, 64, 0, "tcp length byte at 66 of 64");

      // deep fillers keep the contexts taken in dispatch order, so the probe after k of them takes the context after theirs
      phase = "probes behind deep frames";
      for (int fillers = 0; fillers < 16; fillers++) begin
        for (int probe = 0; probe < 2; probe++) begin
          wait_drain();
          pace_restart();
          for (int i = 0; i < fillers; i++) send_stack(8, 128, POLICY_PASS);
          if (probe == 0) send_bytes(long_data, 256, POLICY_MASK_ADDRESSES);
          else send_bytes(short_data, 64, POLICY_PASS);
        end
      end
      check_counters("step_limit");
    endtask

    // frames of several beats dropped by the rule of 20 frames in 32 cycles

    virtual task test_rate_drop();
      beat_t beats[$];
      int lengths[$] = '{65, 150, 300};
      standard_setup();
      phase = "several beats after twenty frames";
      foreach (lengths[i]) begin
        wait_drain();
        for (int k = 0; k < 20; k++) begin
          builder_beats(stack('{H_ETH, H_PAYLOAD}, 64), POLICY_PASS, beats);
          push_beats(beats);
        end
        builder_beats(stack_frame(3, lengths[i]), POLICY_MASK_ADDRESSES, beats);
        push_beats(beats);
        builder_beats(stack_frame(2, 200), POLICY_PASS, beats);
        push_beats(beats);
      end
      check_counters("rate_drop");
    endtask

    // core resets of a single cycle, with frames on the pins and strip errors in flight

    virtual task test_short_reset();
      beat_t beats[$];
      int start;
      int releases;
      standard_setup();
      program_policy(430, with_strip(policy_pass(0), graph.state(H_ETH), 0, -4, 4));
      program_policy(431, with_strip(make_policy(PROFILE_ADDRESSES, 1, 0, 0), graph.state(H_ETH), 0, 60, 8));
      policy_pool = '{430, 431};
      for (int offset = 0; offset < 8; offset++) begin
        phase = $sformatf("single-cycle core reset, offset %0d", offset);
        wait_drain();
        pace_restart();
        start = ingress.size();
        for (int i = 0; i < 40; i++) send_stack(source.between(2, 5), 64, pick_policy());
        ingress[start + 40 + offset].action = ACTION_ASSERT;
        ingress[start + 41 + offset].action = ACTION_RELEASE;
        releases = core_releases;
        wait (core_releases > releases);
        wait_core_ready();
        for (int i = 0; i < 10; i++) send_stack(source.between(2, 5), 64, pick_policy());
        check_counters(phase);
      end
    endtask
  
  endclass

endpackage
