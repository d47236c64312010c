`timescale 1ns/1ps

package hme_bench_env_pkg;
  import hme_bench_pkg::*;

  typedef struct packed {
    int number;
    bit sure;
    longint counted_at;
  } counter_event_t;

  // a counter read under traffic, checked once every event up to its window is known
  class counter_read;
    int number;
    bit [31:0] value;
    longint first_edge;
    longint last_edge;
    string where;
  endclass

  class hme_bench;
    virtual hme_bench_if bus;

  string test_name;
    int seed;
    real period_ns;

    random_source source;
    hme_model model;
    hme_model graph_model;
    parse_graph graph;

    // run state
    longint cycle;
    realtime edge_time;
    int errors;
    int error_lines;
    string phase;
    bit finished;

    // ingress
    item_t ingress[$];
    longint next_drive_cycle;
    bit idle_noise;
    longint pace_origin;
    longint pace_bytes;
    int rate_percent;
    bit traffic_risk;

    // framing rules
    longint accept_from;
    bit frame_open;
    bit frame_skip;
    frame_record open_frame;
    bit [511:0] open_beats[$];
    int frame_count;

    // core reset requests
    bit core_reset_now;
    bit core_release_now;
    longint core_low_cycle;
    longint cut_cycle;
    longint cut_limit;
    bit cut_pending;
    int core_asserts;
    longint core_release_cycle;
    int core_releases;

    // scoreboard
    frame_record pending[$];
    frame_record active;
    outcome live[$];
    int active_beat;
    bit active_failed;
    int active_span;
    bit deferring;
    longint check_cycle;
    frame_record missed[$];
    longint check_from;
    int explained;
    int explain_limit;
    int latency_max;
    int latency_min;
    int latency_count;
    longint frames_in;
    longint frames_out;
    longint frames_empty;
    longint taken[$];

    // counter model
    longint expect_rx;
    longint expect_interface;
    longint observed_tx;
    longint dropped_total;
    longint parse_min;
    longint parse_max;
    longint context_min;
    longint context_max;
    longint strip_min;
    longint strip_max;
    counter_event_t counter_events[$];
    counter_read counter_reads[$];
    parse_schedule schedule;

    // apb
    bit [31:0] staging[8];
    longint apb_start_cycle;
    longint apb_end_cycle;
    longint apb_setup_edges;
    longint apb_complete_edges;
    int apb_max_waits;
    bit apb_grace;
    command_record abandoned[$];

    // policy pool of the current traffic
    int policy_pool[$];

  
    // inputs as the bench wants them; the top module copies them to the pins
    logic pin_rst_n;
    logic pin_in_valid;
    logic pin_in_sop;
    logic pin_in_eop;
    logic [5:0] pin_in_empty;
    logic [8:0] pin_in_policy;
    logic [511:0] pin_in_data;
    logic pin_presetn;
    logic pin_apb_psel;
    logic pin_apb_penable;
    logic pin_apb_pwrite;
    logic [11:0] pin_apb_paddr;
    logic [31:0] pin_apb_pwdata;
    logic [3:0] pin_apb_pstrb;
    logic [2:0] pin_apb_pprot;
    logic pin_scan_en;
    logic [7:0] pin_scan_in;
    event apb_access;

    // outputs as the top module samples them, never read through the interface
    logic egress_valid;
    logic egress_sop;
    logic egress_eop;
    logic [5:0] egress_empty;
    logic [511:0] egress_data;
    logic sampled_pready;
    logic [31:0] sampled_prdata;
    logic sampled_pslverr;

    function new(virtual hme_bench_if bus);
      this.bus = bus;
    endfunction

    // reporting

    function void fail(string message);
      errors++;
      if (error_lines < 40) begin
        $display("ERROR [%s] cycle %0d: %s", phase, check_cycle, message);
        error_lines++;
      end
    endfunction

    function string frame_text(frame_record frame);
      return $sformatf("frame %0d (sop cycle %0d, policy %0d, %0d bytes%s%s)", frame.number, frame.sop_cycle,
                       frame.policy, frame.length, frame.note.len() > 0 ? ", " : "", frame.note);
    endfunction

    function void note_latency(int latency);
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      latency_count++;
    endfunction

    // egress check

    function bit egress_idle();
      return !egress_valid && !egress_sop && !egress_eop && egress_empty == 0 && egress_data == '0;
    endfunction

    function string beat_difference(outcome expected, int index);
      bit [511:0] value;
      bit [511:0] mask;
      bit eop;
      bit [5:0] empty;
      int count = expected.beats();
      if (expected.drop != DROP_NONE) return "expected no beat (frame dropped)";
      if (index >= count) return $sformatf("expected an idle cycle after %0d beats, got valid %0b sop %0b eop %0b", count, egress_valid, egress_sop, egress_eop);
      expected.beat(index, value, mask, eop, empty);
      if (egress_valid !== 1'b1) return $sformatf("beat %0d of %0d missing", index, count);
      if (egress_sop !== (index == 0)) return $sformatf("beat %0d sop %0b", index, egress_sop);
      if (egress_eop !== eop) return $sformatf("beat %0d eop %0b, expected %0b", index, egress_eop, eop);
      if (egress_empty !== empty) return $sformatf("beat %0d empty %0d, expected %0d", index, egress_empty, empty);
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (mask[8*i] && egress_data[8*i +: 8] !== value[8*i +: 8]) begin
          return $sformatf("beat %0d byte %0d (frame byte %0d) is %02h, expected %02h", index, i, index * BEAT_BYTES + i, egress_data[8*i +: 8], value[8*i +: 8]);
        end
      end
      return "";
    endfunction

    function bit beat_matches(outcome expected, int index);
      bit [511:0] value;
      bit [511:0] mask;
      bit eop;
      bit [5:0] empty;
      if (expected.drop != DROP_NONE || index >= expected.beats()) return egress_idle();
      expected.beat(index, value, mask, eop, empty);
      if (egress_valid !== 1'b1 || egress_sop !== (index == 0) || egress_eop !== eop || egress_empty !== empty) return 0;
      return ((egress_data ^ value) & mask) == '0;
    endfunction

    function void finish_frame();
      bit carried = 0;
      bit empty = 0;
      int parse_low = 1;
      int parse_high = 0;
      int context_low = 1;
      int context_high = 0;
      int strip_low = 1;
      int strip_high = 0;
      if (active_failed || live.size() == 0) begin
        active = null;
        return;
      end
      foreach (live[i]) begin
        int parse_here_low = live[i].drop == DROP_PARSE ? 1 : 0;
        int parse_here_high = live[i].drop == DROP_PARSE ? 1 : 0;
        int context_here_low = live[i].drop == DROP_CONTEXT ? 1 : 0;
        int context_here_high = live[i].drop == DROP_CONTEXT ? 1 : 0;
        if (live[i].drop == DROP_NONE && live[i].length > 0) carried = 1;
        if (live[i].drop == DROP_NONE && live[i].length == 0) empty = 1;
        parse_low = min2(parse_low, parse_here_low);
        parse_high = max2(parse_high, parse_here_high);
        context_low = min2(context_low, context_here_low);
        context_high = max2(context_high, context_here_high);
        strip_low = min2(strip_low, live[i].strip_error);
        strip_high = max2(strip_high, live[i].strip_error);
      end
      if (carried) begin
        frames_out++;
      end
      else if (empty) begin
        frames_empty++;
      end
      else begin
        dropped_total++;
        parse_min += parse_low;
        parse_max += parse_high;
        context_min += context_low;
        context_max += context_high;
        if (parse_high) count_event(COUNTER_PARSE, active.sop_cycle + 35, parse_low);
        if (context_high) count_event(COUNTER_NO_CONTEXT, active.sop_cycle + (active.rule_drop ? 3 : 35), context_low);
      end
      if (carried || empty) begin
        strip_min += strip_low;
        strip_max += strip_high;
        if (strip_high) count_event(COUNTER_STRIP, active.sop_cycle + 36, strip_low);
      end
      active = null;
    endfunction

    // counter events by the clk edge at which the counter takes them
    function void count_event(int number, longint counted_at, bit sure);
      counter_event_t item;
      item.number = number;
      item.sure = sure;
      item.counted_at = counted_at;
      counter_events.push_back(item);
    endfunction

    // a read counts every event up to its first edge, and may count those up to its last
    function void check_counter_reads();
      foreach (counter_reads[i]) begin
        counter_read read = counter_reads[i];
        longint low = 0;
        longint high = 0;
        foreach (counter_events[k]) begin
          if (counter_events[k].number != read.number) continue;
          if (counter_events[k].sure && counter_events[k].counted_at <= read.first_edge) low++;
          if (counter_events[k].counted_at <= read.last_edge) high++;
        end
        if (read.value < 32'(low) || read.value > 32'(high))
          fail($sformatf("%s: counter %0d reads %0d, expected %0d to %0d from the events up to edges %0d and %0d",
                         read.where, read.number, read.value, low, high, read.first_edge, read.last_edge));
      end
      counter_reads = '{};
    endfunction

    function void start_frame();
      if (active.at_risk && !active.rule_drop && !active.scheduled) fail($sformatf("bench: no schedule result for %s", frame_text(active)));
      model.prune(cycle);
      model.process(active);
      live = active.alternatives;
      active_beat = 0;
      active_failed = 0;
      active_span = 0;
      foreach (live[i]) active_span = max2(active_span, live[i].beats());
    endfunction

    function string bytes_text(byte unsigned data[], int first, int count);
      string text = "";
      for (int i = first; i < first + count && i < data.size(); i++) text = {text, $sformatf("%02h", data[i]), (i % 16 == 15) ? " " : ""};
      return text;
    endfunction

    // the first failing frames are described in full, to tell a bench fault from a design fault
    function void explain(frame_record frame, outcome expected, int index);
      policy_entry_t policy;
      string records = "";
      if (explained >= explain_limit) return;
      explained++;
      $display("  frame %0d: %0d bytes, policy %0d, %0d possible results, sop cycle %0d", frame.number, frame.length, frame.policy,
               frame.alternatives.size(), frame.sop_cycle);
      if (expected.parsed != null) begin
        for (int i = 0; i < expected.parsed.count; i++) records = {records, $sformatf(" (%0d,%0d,%0d)", expected.parsed.state[i], expected.parsed.offset[i], expected.parsed.kind[i])};
        $display("  parse complete %0b, leaf end %0d, records (state,offset,kind):%s", expected.parsed.complete, expected.parsed.leaf_end, records);
        policy = policy_entry_t'(expected.policy);
        $display("  policy %016h: profile %0d mask %0b strip %0b state %0d last %0b start %0d length %0d truncate mode %0d length %0d",
                 expected.policy, policy.profile, policy.mask_enable, policy.strip_enable, policy.strip_state, policy.strip_last,
                 $signed(policy.strip_start), policy.strip_length, policy.truncate_mode, policy.truncate_length);
        if (policy.mask_enable) $display("  profile %064h", expected.profile);
      end
      $display("  result: drop %0d, strip error %0b, %0d bytes", expected.drop, expected.strip_error, expected.length);
      for (int row = 0; row < 5 && 32 * row < frame.length; row++)
        $display("  input    %0d: %s", 32 * row, bytes_text(frame.data, 32 * row, 32));
      for (int row = 0; row < 2; row++) begin
        if (expected.drop == DROP_NONE) $display("  expected %0d: %s", index * 64 + 32 * row, bytes_text(expected.data, index * 64 + 32 * row, 32));
        begin
          byte unsigned seen[];
          seen = new[64];
          for (int i = 0; i < 64; i++) seen[i] = egress_data[8*i +: 8];
          $display("  output   %0d: %s (valid %0b sop %0b eop %0b empty %0d)", index * 64 + 32 * row, bytes_text(seen, 32 * row, 32),
                   egress_valid, egress_sop, egress_eop, egress_empty);
        end
      end
      foreach (model.log[i]) begin
        command_record command = model.log[i];
        if (command.start_cycle <= frame.sop_cycle + LATENCY_CYCLES + 2 && command.end_cycle >= frame.sop_cycle)
          $display("  table %0d entry %0d written in cycles %0d to %0d", command.table_id, command.index, command.start_cycle, command.end_cycle);
      end
    endfunction

    function void check_active();
      outcome kept[$];
      if (egress_valid && egress_sop && active_beat == 0) note_latency(int'(check_cycle - active.sop_cycle));
      if (egress_valid && egress_sop && active_beat == 0) begin
        observed_tx++;
        count_event(COUNTER_TX, check_cycle + 1, 1);
      end
      if (active_failed) begin
        active_beat++;
        return;
      end
      foreach (live[i]) if (beat_matches(live[i], active_beat)) kept.push_back(live[i]);
      if (kept.size() == 0) begin
        fail($sformatf("%s: %s", frame_text(active), beat_difference(live[0], active_beat)));
        explain(active, live[0], active_beat);
        if (active_beat == 0 && !egress_valid) missed.push_back(active);
        active_failed = 1;
      end
      live = kept;
      active_beat++;
    endfunction

    // a first beat outside any expected slot is put down to the frame it carries, for the latency figure
    function frame_record late_or_early_frame();
      frame_record best = null;
      longint best_distance = 1 << 30;
      frame_record candidates[$];
      foreach (missed[i]) candidates.push_back(missed[i]);
      foreach (pending[i]) if (pending[i].sop_cycle < check_cycle && pending[i].closed) candidates.push_back(pending[i]);
      foreach (candidates[i]) begin
        frame_record frame = candidates[i];
        longint distance = check_cycle - frame.sop_cycle - LATENCY_CYCLES;
        if (distance < 0) distance = -distance;
        if (frame.alternatives.size() == 0) model.process(frame);
        foreach (frame.alternatives[k]) begin
          if (frame.alternatives[k].drop == DROP_NONE && beat_matches(frame.alternatives[k], 0)) distance -= 1000;
        end
        if (distance < best_distance) begin
          best = frame;
          best_distance = distance;
        end
      end
      return best;
    endfunction

    function void check_idle();
      if (egress_idle()) return;
      if (egress_valid && egress_sop) begin
        frame_record frame = late_or_early_frame();
        observed_tx++;
        count_event(COUNTER_TX, check_cycle + 1, 1);
        if (frame != null) begin
          note_latency(int'(check_cycle - frame.sop_cycle));
          fail($sformatf("first beat of %s at latency %0d", frame_text(frame), check_cycle - frame.sop_cycle));
          return;
        end
      end
      fail($sformatf("egress not idle: valid %0b sop %0b eop %0b empty %0d data %0s", egress_valid, egress_sop, egress_eop,
                     egress_empty, egress_data == '0 ? "zero" : "nonzero"));
    endfunction

    function void apply_cut();
      if (!cut_pending || cycle < cut_cycle) return;
      cut_pending = 0;
      if (active != null && active.sop_cycle <= cut_limit) begin
        active = null;
        deferring = 0;
      end
      while (pending.size() > 0 && pending[0].sop_cycle <= cut_limit) void'(pending.pop_front());
      missed = '{};
      check_counter_reads();
      schedule.clear();
      expect_rx = 0;
      expect_interface = 0;
      observed_tx = 0;
      dropped_total = 0;
      parse_min = 0;
      parse_max = 0;
      context_min = 0;
      context_max = 0;
      strip_min = 0;
      strip_max = 0;
      counter_events = '{};
    endfunction

    // one egress sample against the active frame, or against an idle port
    function void check_sample();
      if (active != null && active_beat >= active_span) finish_frame();
      if (active != null && !active_failed) begin
        bit running = 0;
        foreach (live[i]) if (live[i].beats() > active_beat) running = 1;
        if (!running) finish_frame();
      end
      if (active == null && pending.size() > 0 && pending[0].sop_cycle + LATENCY_CYCLES == check_cycle) begin
        while (missed.size() > 0 && missed[0].sop_cycle + 2 * LATENCY_CYCLES < check_cycle) void'(missed.pop_front());
        active = pending.pop_front();
        frames_in++;
        if (!active.closed) begin
          deferring = 1;
          return;
        end
        start_frame();
      end
      if (active != null) check_active();
      else check_idle();
    endfunction

    // a frame longer than the latency is still arriving when its output begins, so its samples wait for its end
    function void replay();
      logic valid = egress_valid;
      logic sop = egress_sop;
      logic eop = egress_eop;
      logic [5:0] empty = egress_empty;
      logic [511:0] data = egress_data;
      beat_t seen[$] = active.seen;
      longint seen_cycle[$] = active.seen_cycle;
      deferring = 0;
      start_frame();
      foreach (seen[i]) begin
        egress_valid = seen[i].valid;
        egress_sop = seen[i].sop;
        egress_eop = seen[i].eop;
        egress_empty = seen[i].empty;
        egress_data = seen[i].data;
        check_cycle = seen_cycle[i];
        if (i > 0) begin
          if (active != null && active_beat >= active_span) finish_frame();
          if (active != null && !active_failed) begin
            bit running = 0;
            foreach (live[k]) if (live[k].beats() > active_beat) running = 1;
            if (!running) finish_frame();
          end
        end
        if (active != null) check_active();
        else check_idle();
      end
      egress_valid = valid;
      egress_sop = sop;
      egress_eop = eop;
      egress_empty = empty;
      egress_data = data;
      check_cycle = cycle;
    endfunction

    function void check_egress();
      if (cycle < check_from) return;
      check_cycle = cycle;
      apply_cut();
      if (active == null) deferring = 0;
      if (deferring) begin
        beat_t sample;
        sample = '0;
        sample.valid = egress_valid;
        sample.sop = egress_sop;
        sample.eop = egress_eop;
        sample.empty = egress_empty;
        sample.data = egress_data;
        active.seen.push_back(sample);
        active.seen_cycle.push_back(cycle);
        if (active.closed) replay();
        return;
      end
      check_sample();
      if (deferring) begin
        beat_t sample;
        sample = '0;
        sample.valid = egress_valid;
        sample.sop = egress_sop;
        sample.eop = egress_eop;
        sample.empty = egress_empty;
        sample.data = egress_data;
        active.seen.push_back(sample);
        active.seen_cycle.push_back(cycle);
      end
    endfunction

    // framing rules at the ingress pins

    function void close_frame(int length);
      frame_record frame = open_frame;
      frame.length = length;
      frame.data = new[length];
      for (int i = 0; i < length; i++) frame.data[i] = open_beats[i / BEAT_BYTES][8*(i % BEAT_BYTES) +: 8];
      frame.closed = 1;
      frame_open = 0;
      open_beats = '{};
    endfunction

    function void cut_frame();
      close_frame(open_beats.size() * BEAT_BYTES);
      interface_error();
    endfunction

    function void interface_error();
      expect_interface++;
      count_event(COUNTER_INTERFACE, cycle + 3, 1);
    endfunction

    function void frame_step(beat_t beat, bit risk);
      if (cycle < accept_from) return;
      if (!beat.valid) begin
        if (frame_open) begin
          cut_frame();
          frame_skip = 1;
        end
        return;
      end
      if (beat.sop) begin
        if (frame_open) cut_frame();
        open_frame = new();
        open_frame.number = frame_count++;
        open_frame.sop_cycle = cycle;
        open_frame.policy = beat.policy;
        open_frame.at_risk = risk;
        open_frame.note = phase;
        open_frame.closed = 0;

        // a frame meeting 20 frames taken in the 32 cycles before it is dropped, and is not counted as taken
        while (taken.size() > 0 && taken[0] < cycle - 32) void'(taken.pop_front());
        open_frame.rule_drop = taken.size() >= 20;
        if (!open_frame.rule_drop) begin
          taken.push_back(cycle);
          schedule.arrive(open_frame);
        end
        pending.push_back(open_frame);
        frame_open = 1;
        frame_skip = 0;
        expect_rx++;
        count_event(COUNTER_RX, cycle + 3, 1);
        open_beats.push_back(beat.data);
        if (beat.eop) close_frame(BEAT_BYTES - beat.empty);
        return;
      end
      if (frame_open) begin
        open_beats.push_back(beat.data);
        if (beat.eop) close_frame(open_beats.size() * BEAT_BYTES - beat.empty);
        return;
      end
      if (frame_skip) begin
        if (beat.eop) frame_skip = 0;
        return;
      end
      interface_error();
    endfunction

    // the schedule runs three cycles behind the pins, when the first two beats of its frames are known
    function void prepare_schedule(scheduled_frame item);
      frame_record frame = item.frame;
      byte unsigned data[];
      int length;
      int used;
      parse_result parsed;
      state_entry_t root = state_entry_t'(model.state_table[0]);
      if (frame.closed) begin
        data = frame.data;
        length = frame.length;
      end
      else begin
        length = PARSE_BYTES;
        data = new[length];
        for (int i = 0; i < length; i++) data[i] = open_beats[i / BEAT_BYTES][8*(i % BEAT_BYTES) +: 8];
      end
      model.window_start = item.sop;
      model.window_end = item.sop + LATENCY_CYCLES;
      parsed = model.parse(data, length, 0, used);
      item.steps = parsed.visited - 1;
      for (int k = 1; k <= item.steps; k++) item.offset[k] = k < parsed.count ? parsed.offset[k] : parsed.stop_offset;
      item.second_beat = length > BEAT_BYTES && !root.leaf;
      item.prepared = 1;
    endfunction

    function void advance_schedule();
      while (schedule.next_cycle <= cycle - 3) begin
        foreach (schedule.arrivals[i]) if (schedule.arrivals[i].sop == schedule.next_cycle) prepare_schedule(schedule.arrivals[i]);
        schedule.run(schedule.next_cycle);
      end
    endfunction

    function beat_t idle_beat();
      beat_t beat;
      beat = '0;
      if (idle_noise) begin
        beat.sop = source.chance(30);
        beat.eop = source.chance(30);
        beat.empty = 6'(source.next());
        beat.policy = 9'(source.next());
        beat.data = source.beat();
      end
      beat.valid = 0;
      return beat;
    endfunction

    function void drive_ingress();
      item_t item;
      bit risk = 0;
      int action = ACTION_NONE;
      beat_t beat;
      if (ingress.size() > 0) begin
        item = ingress.pop_front();
        beat = item.beat;
        risk = item.risk;
        action = item.action;
      end
      else begin
        beat = idle_beat();
      end

      // resets that travel with the traffic
      if (action == ACTION_ASSERT || core_reset_now) begin
        core_reset_now = 0;
        schedule.clear();
        pin_rst_n = 0;
        core_low_cycle = cycle;
        cut_cycle = cycle + 3;
        cut_limit = cycle + 1;
        cut_pending = 1;
        accept_from = NEVER;
        taken = '{};
        frame_open = 0;
        frame_skip = 0;
        open_beats = '{};
        core_asserts++;
      end
      if (action == ACTION_RELEASE || core_release_now) begin
        core_release_now = 0;
        pin_rst_n = 1;
        core_release_cycle = cycle;
        accept_from = cycle + 2;
        core_releases++;
      end

      pin_in_valid = beat.valid;
      pin_in_sop = beat.sop;
      pin_in_eop = beat.eop;
      pin_in_empty = beat.empty;
      pin_in_policy = beat.policy;
      pin_in_data = beat.data;
      frame_step(beat, risk);
      advance_schedule();
      next_drive_cycle = cycle + 1;
    endfunction

    function void apb_sample(logic pready, logic [31:0] prdata, logic pslverr);
      sampled_pready = pready;
      sampled_prdata = prdata;
      sampled_pslverr = pslverr;
    endfunction

    function void clock_fall(logic valid, logic sop, logic eop, logic [5:0] empty, logic [511:0] data);
      egress_valid = valid;
      egress_sop = sop;
      egress_eop = eop;
      egress_empty = empty;
      egress_data = data;
      if (bus.clocks_running && !finished) begin
        check_egress();
        drive_ingress();
      end
    endfunction

    // traffic

    task wait_cycles(int count);
      repeat (count) @(posedge bus.clk);
    endtask

    function void push_item(beat_t beat, bit risk, int action);
      item_t item;
      item.beat = beat;
      item.risk = risk;
      item.action = 2'(action);
      ingress.push_back(item);
    endfunction

    function void push_idle(int count);
      for (int i = 0; i < count; i++) push_item(idle_beat(), 0, ACTION_NONE);
    endfunction

    function void pace_restart();
      pace_origin = next_drive_cycle + ingress.size();
      pace_bytes = 0;
    endfunction

    // idle cycles that keep the stream within the line rate, counting 20 bytes of gap a frame
    function void pace(int length);
      longint tail = next_drive_cycle + ingress.size();
      longint ideal = pace_origin + (pace_bytes * 9 * 100 + 400 * rate_percent - 1) / (400 * rate_percent);
      if (tail > ideal + 1) begin
        pace_origin = tail;
        pace_bytes = 0;
        ideal = tail;
      end
      if (ideal > tail) push_idle(int'(ideal - tail));
      pace_bytes += length + GAP_BYTES;
    endfunction

    function void send_bytes(byte unsigned data[], int length, int policy);
      int beats = (length + BEAT_BYTES - 1) / BEAT_BYTES;
      pace(length);
      for (int k = 0; k < beats; k++) begin
        beat_t beat;
        beat = '0;
        beat.valid = 1;
        beat.sop = k == 0;
        beat.eop = k == beats - 1;
        beat.empty = beat.eop ? 6'(beats * BEAT_BYTES - length) : 6'd0;
        beat.policy = (k == 0 || !idle_noise) ? 9'(policy) : 9'(source.next());
        beat.data = source.beat();
        for (int i = 0; i < BEAT_BYTES && k * BEAT_BYTES + i < length; i++) beat.data[8*i +: 8] = data[k * BEAT_BYTES + i];
        push_item(beat, traffic_risk, ACTION_NONE);
      end
    endfunction

    function void send_frame(frame_builder builder, int policy);
      byte unsigned data[];
      builder.build(source, data);
      send_bytes(data, builder.length, policy);
    endfunction

    function int pick_policy();
      return policy_pool[source.below(policy_pool.size())];
    endfunction

    // a frame of the given length and record count that the graph parses to its leaf
    function frame_builder stack_frame(int records, int length);
      for (int attempt = 0; attempt < 200; attempt++) begin
        frame_builder builder = random_stack(graph, source, records, length);
        byte unsigned data[];
        parse_result parsed;
        int used;
        if (builder == null) continue;
        builder.build(source, data);
        graph_model.window_start = NEVER - 8;
        graph_model.window_end = NEVER - 8;
        parsed = graph_model.parse(data, length, 0, used);
        if (parsed.complete && parsed.count == records) return builder;
      end
      fail($sformatf("bench: no stack of %0d records fits %0d bytes", records, length));
      return null;
    endfunction

    function void send_stack(int records, int length, int policy);
      frame_builder builder = stack_frame(records, length);
      if (builder != null) send_frame(builder, policy);
    endfunction

    // the envelope: up to five records below 128 bytes, up to eight from 128
    function void send_mix(int mix, int index);
      int length;
      int most;
      int records;
      case (mix)
        MIX_UNIFORM_64: send_stack(5, 64, pick_policy());
        MIX_UNIFORM_69: send_stack(5, 69, pick_policy());
        MIX_UNIFORM_128: send_stack(8, 128, pick_policy());
        MIX_PERIODIC_64: send_stack(index % 5 == 0 ? 8 : 5, index % 5 == 0 ? 128 : 64, pick_policy());
        MIX_PERIODIC_69: send_stack(index % 5 == 0 ? 8 : 5, index % 5 == 0 ? 128 : 69, pick_policy());
        MIX_HALF: begin
          if (source.chance(50)) send_stack(5, 69, pick_policy());
          else send_stack(8, 128, pick_policy());
        end
        MIX_SHORT: send_stack(source.between(2, 5), 64, pick_policy());
        default: begin
          int kind = source.below(100);
          if (kind < 30) length = 64;
          else if (kind < 60) length = source.between(69, 127);
          else if (kind < 85) length = source.between(128, 256);
          else if (kind < 97) length = source.between(257, 1518);
          else length = source.between(1519, 9600);
          most = length < 128 ? 5 : 8;
          records = source.chance(50) ? most : source.between(2, most);
          send_stack(records, length, pick_policy());
        end
      endcase
    endfunction

    task run_mix(int mix, int count);
      for (int i = 0; i < count; i++) begin
        while (ingress.size() > 48) @(posedge bus.clk);
        send_mix(mix, i);
      end
    endtask

    task wait_drain();
      int guard = 0;
      while (ingress.size() > 0 || frame_open || pending.size() > 0 || active != null) begin
        @(posedge bus.clk);
        guard++;
        if (guard > 100000) begin
          fail("bench: traffic did not drain");
          break;
        end
      end
      wait_cycles(72);
    endtask

    // apb master: the top module drives its choice 0.1 ns after the falling edge and samples 0.8 ns after it

    // clk edges up to time t, asked for at least 1 ps after t
    function longint edges_through(realtime t);
      return edge_time > t ? cycle - 1 : cycle;
    endfunction

    task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                                output bit [31:0] read_data, output bit error, output int waits);
      realtime setup_time;
      realtime complete_time;
      @(negedge bus.pclk);
      apb_start_cycle = cycle;
      pin_apb_psel = 1;
      pin_apb_penable = 0;
      pin_apb_pwrite = write;
      pin_apb_paddr = address;
      pin_apb_pwdata = value;
      pin_apb_pstrb = strobe;
      pin_apb_pprot = 3'(source.next());
      @(posedge bus.pclk);
      setup_time = $realtime;
      #1ps;
      apb_setup_edges = edges_through(setup_time);
      @(negedge bus.pclk);
      pin_apb_penable = 1;
      -> apb_access;
      waits = 0;
      forever begin
        #1ns;
        if (sampled_pready === 1'b1) break;
        waits++;
        if (waits > 4000) begin
          fail($sformatf("apb transfer at %03h never completed", address));
          break;
        end
        @(negedge bus.pclk);
      end
      read_data = sampled_prdata;
      error = sampled_pslverr;
      @(posedge bus.pclk);
      apb_end_cycle = cycle;
      complete_time = $realtime;
      #1ps;
      apb_complete_edges = edges_through(complete_time) - (edge_time == complete_time ? 1 : 0);
      @(negedge bus.pclk);
      pin_apb_psel = 0;
      pin_apb_penable = 0;
      pin_apb_pwrite = 0;
      if ((error || write) && read_data != 0) fail($sformatf("apb %s at %03h: prdata %08h on %s", write ? "write" : "read", address, read_data, error ? "an error" : "a write"));
    endtask

    function bit local_register(bit [11:0] address);
      return address[11:2] <= 10'h002 || (address[11:2] >= 10'h008 && address[11:2] <= 10'h00F);
    endfunction

    task apb_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF);
      bit [31:0] read_data;
      bit error;
      int waits;
      apb_transfer(1, address, value, strobe, read_data, error, waits);
      if (error) fail($sformatf("apb write %08h to %03h ended with pslverr", value, address));
      if (!apb_grace && local_register(address) && address[11:2] != 10'h002 && waits != 0) fail($sformatf("apb write to local %03h took %0d wait states", address, waits));
      apb_grace = 0;
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] value);
      bit error;
      int waits;
      apb_transfer(0, address, 0, 0, value, error, waits);
      if (error) fail($sformatf("apb read of %03h ended with pslverr", address));
      if (!apb_grace && local_register(address) && waits != 0) fail($sformatf("apb read of local %03h took %0d wait states", address, waits));
      apb_grace = 0;
    endtask

    task apb_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      apb_read(address, value);
      if (value !== expected) fail($sformatf("%s at %03h reads %08h, expected %08h", what, address, value, expected));
    endtask

    task apb_expect_error(bit write, bit [11:0] address, bit [31:0] value, string what);
      bit [31:0] read_data;
      bit error;
      int waits;
      apb_transfer(write, address, value, 4'(source.next()), read_data, error, waits);
      if (!error) fail($sformatf("%s at %03h ended without pslverr", what, address));
    endtask

    function int entry_words(int table_id);
      return table_id == TABLE_POLICY ? 2 : 8;
    endfunction

    task stage(int table_id, bit [255:0] value, bit every_word);
      for (int w = 0; w < entry_words(table_id); w++) begin
        if (every_word || staging[w] != value[32*w +: 32]) begin
          apb_write(REG_DATA0 + 12'(4 * w), value[32*w +: 32]);
          staging[w] = value[32*w +: 32];
        end
      end
    endtask

    // a table command; returns pslverr and records the write for frames in flight
    task table_command(int table_id, int index, bit write, bit [255:0] value, output bit error, output command_record command);
      bit [31:0] read_data;
      int waits;
      bit [31:0] word = {14'b0, 10'(index), 5'b0, write, 2'(table_id)};
      command = null;
      if (write) command = model.start_write(table_id, index, value, cycle);
      apb_transfer(1, REG_COMMAND, word, 4'(source.next()), read_data, error, waits);
      if (command != null) command.start_cycle = apb_start_cycle;
      if (waits > apb_max_waits) fail($sformatf("table command %08h took %0d wait states", word, waits));
      if (!error) begin
        if (command != null) command.end_cycle = apb_end_cycle;
        foreach (abandoned[i]) abandoned[i].end_cycle = apb_end_cycle;
        abandoned = '{};
      end
    endtask

    task table_write(int table_id, int index, bit [255:0] value, bit every_word = 0);
      bit error;
      command_record command;
      if (table_id == TABLE_POLICY) value[255:64] = '0;
      stage(table_id, value, every_word);
      table_command(table_id, index, 1, value, error, command);
      if (error) fail($sformatf("table write %0d[%0d] ended with pslverr", table_id, index));
    endtask

    task table_read(int table_id, int index, output bit [255:0] value);
      bit error;
      command_record command;
      bit [31:0] word;
      table_command(table_id, index, 0, '0, error, command);
      if (error) fail($sformatf("table read %0d[%0d] ended with pslverr", table_id, index));
      for (int w = 0; w < 8; w++) begin
        apb_read(REG_DATA0 + 12'(4 * w), word);
        value[32*w +: 32] = word;
        staging[w] = word;
      end
      if (table_id == TABLE_POLICY && value[255:64] != '0) fail($sformatf("policy read %0d left %h in DATA2 to DATA7", index, value[255:64]));
    endtask

    task table_check(int table_id, int index, bit [255:0] expected);
      bit [255:0] value;
      table_read(table_id, index, value);
      if (table_id == TABLE_POLICY) expected[255:64] = '0;
      if (value !== expected) fail($sformatf("table %0d entry %0d reads %h, expected %h", table_id, index, value, expected));
    endtask

    task program_graph(parse_graph chosen);
      for (int i = 0; i < 64; i++) begin
        if (chosen.used[i]) begin
          table_write(TABLE_STATE, i, chosen.entry[i]);
          graph_model.state_table[i] = chosen.entry[i];
        end
      end
    endtask

    task program_policy(int index, policy_entry_t policy);
      table_write(TABLE_POLICY, index, {192'b0, policy});
    endtask

    task program_profile(int index, profile_t profile);
      table_write(TABLE_PROFILE, index, profile);
    endtask

    // counters, read when every event is at least 64 cycles old

    task read_counter(int number, output bit [31:0] value, output bit error);
      int waits;
      apb_transfer(0, REG_RX_FRAMES + 12'(4 * number), 0, 0, value, error, waits);
    endtask

    task check_counters(string where);
      bit [31:0] value[COUNTERS];
      bit error;
      wait_drain();
      check_counter_reads();
      for (int i = 0; i < COUNTERS; i++) begin
        read_counter(i, value[i], error);
        if (error) fail($sformatf("%s: counter %0d read ended with pslverr", where, i));
      end
      if (value[COUNTER_RX] != 32'(expect_rx)) fail($sformatf("%s: RX_FRAMES %0d, expected %0d", where, value[COUNTER_RX], expect_rx));
      if (value[COUNTER_TX] != 32'(observed_tx)) fail($sformatf("%s: TX_FRAMES %0d, %0d frames seen", where, value[COUNTER_TX], observed_tx));
      if (value[COUNTER_NO_CONTEXT] < 32'(context_min) || value[COUNTER_NO_CONTEXT] > 32'(context_max))
        fail($sformatf("%s: DROP_NO_CONTEXT %0d, expected %0d to %0d", where, value[COUNTER_NO_CONTEXT], context_min, context_max));
      if (value[COUNTER_PARSE] < 32'(parse_min) || value[COUNTER_PARSE] > 32'(parse_max))
        fail($sformatf("%s: DROP_PARSE %0d, expected %0d to %0d", where, value[COUNTER_PARSE], parse_min, parse_max));
      if (value[COUNTER_NO_CONTEXT] + value[COUNTER_PARSE] != 32'(dropped_total))
        fail($sformatf("%s: %0d drops counted, %0d frames dropped", where, value[COUNTER_NO_CONTEXT] + value[COUNTER_PARSE], dropped_total));
      if (value[COUNTER_INTERFACE] != 32'(expect_interface)) fail($sformatf("%s: INTERFACE_ERRORS %0d, expected %0d", where, value[COUNTER_INTERFACE], expect_interface));
      if (value[COUNTER_STRIP] < 32'(strip_min) || value[COUNTER_STRIP] > 32'(strip_max))
        fail($sformatf("%s: STRIP_ERRORS %0d, expected %0d to %0d", where, value[COUNTER_STRIP], strip_min, strip_max));
      $display("counters %s: rx %0d tx %0d no_context %0d parse %0d interface %0d strip %0d", where, value[0], value[1], value[2], value[3], value[4], value[5]);
    endtask

    // reset sequences

    task core_reset_pulse(int cycles);
      int asserts = core_asserts;
      int releases = core_releases;
      core_reset_now = 1;
      wait (core_asserts > asserts);
      wait_cycles(cycles);
      core_release_now = 1;
      wait (core_releases > releases);
    endtask

    task wait_core_ready();
      bit [31:0] value;
      for (int i = 0; i < 100; i++) begin
        apb_read(REG_STATUS, value);
        if (value == 1) return;
      end
      fail("STATUS.CORE_READY never rose");
    endtask

    function policy_entry_t make_policy(int profile, bit mask, int truncate_mode, int truncate_length);
      policy_entry_t policy = policy_pass(profile);
      policy.mask_enable = mask;
      policy.truncate_mode = 2'(truncate_mode);
      policy.truncate_length = 10'(truncate_length);
      return policy;
    endfunction

    function policy_entry_t with_strip(policy_entry_t policy, int state, bit last, int start, int length);
      policy_entry_t result = policy;
      result.strip_enable = 1;
      result.strip_state = 6'(state);
      result.strip_last = last;
      result.strip_start = 6'(start);
      result.strip_length = 6'(length);
      return result;
    endfunction

    task program_standard_policies();
      profile_t profile;
      policy_entry_t policy;

      // outer addresses
      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 0, 12, 8);
      profile[1] = rule(graph.state(H_IPV6), 0, 8, 32);
      program_profile(PROFILE_ADDRESSES, profile);

      // inner addresses and the tunnel id
      profile = '0;
      profile[0] = rule(graph.state(H_IPV4), 1, 12, 8);
      profile[1] = rule(graph.state(H_VXLAN), 0, 4, 3);
      profile[2] = rule(graph.state(H_ETH), 1, 0, 12);
      program_profile(PROFILE_INNER, profile);

      // ports and payload
      profile = '0;
      profile[0] = rule(graph.state(H_TCP), 0, 0, 4);
      profile[1] = rule(graph.state(H_UDP), 1, 0, 4);
      profile[2] = rule(graph.state(H_PAYLOAD), 0, 0, 255);
      profile[3] = rule(graph.state(H_PAYLOAD), 0, 255, 255);
      program_profile(PROFILE_PORTS, profile);

      program_policy(POLICY_PASS, policy_pass(0));
      program_policy(POLICY_MASK_ADDRESSES, make_policy(PROFILE_ADDRESSES, 1, 0, 0));
      program_policy(POLICY_SLICE_128, make_policy(PROFILE_ADDRESSES, 1, 1, 128));
      policy = with_strip(make_policy(PROFILE_INNER, 1, 2, 4), graph.state(H_VLAN), 0, -2, 4);
      program_policy(POLICY_STRIP_TAG, policy);
      program_policy(POLICY_HEADERS_ONLY, make_policy(PROFILE_INNER, 0, 2, 24));
      policy = with_strip(make_policy(PROFILE_ADDRESSES, 1, 0, 0), graph.state(H_MPLS), 1, 0, 4);
      program_policy(POLICY_STRIP_LABEL, policy);
      program_policy(POLICY_MASK_PAYLOAD, make_policy(PROFILE_PORTS, 1, 0, 0));
      program_policy(POLICY_SLICE_64, make_policy(PROFILE_INNER, 1, 1, 64));
      policy_pool = '{POLICY_PASS, POLICY_MASK_ADDRESSES, POLICY_SLICE_128, POLICY_STRIP_TAG, POLICY_HEADERS_ONLY,
                      POLICY_STRIP_LABEL, POLICY_MASK_PAYLOAD, POLICY_SLICE_64};

      // the same policies in the upper half of the table, which has its own macro
      for (int i = 0; i < 8; i++) begin
        table_write(TABLE_POLICY, POLICY_UPPER + i, model.current(TABLE_POLICY, i));
        policy_pool.push_back(POLICY_UPPER + i);
      end
    endtask

    task standard_setup();
      graph.build_standard();
      program_graph(graph);
      program_standard_policies();
    endtask

    task run();
      int watchdog_us;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("explain=%d", explain_limit)) explain_limit = 4;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
      bus.clock_high_ps = int'(period_ns * 1000.0) / 2;
      bus.clock_low_ps = int'(period_ns * 1000.0) - bus.clock_high_ps;
      apb_max_waits = int'(200.0 * period_ns / 5.0) + 8;

      source = new(64'(seed) ^ 64'(test_name.len()) << 32);
      model = new();
      graph_model = new();
      graph = new();
      schedule = new();
      cycle = 0;
      edge_time = 0;
      errors = 0;
      error_lines = 0;
      phase = "reset";
      finished = 0;
      idle_noise = 0;
      next_drive_cycle = 0;
      pace_origin = 0;
      pace_bytes = 0;
      rate_percent = 100;
      traffic_risk = 0;
      accept_from = NEVER;
      frame_open = 0;
      frame_skip = 0;
      frame_count = 0;
      core_reset_now = 0;
      core_release_now = 0;
      core_asserts = 0;
      core_releases = 0;
      cut_pending = 0;
      active = null;
      deferring = 0;
      check_cycle = 0;
      check_from = 3;
      explained = 0;
      latency_max = -1;
      latency_min = 1 << 30;
      latency_count = 0;
      frames_in = 0;
      frames_out = 0;
      frames_empty = 0;
      expect_rx = 0;
      expect_interface = 0;
      observed_tx = 0;
      dropped_total = 0;
      parse_min = 0;
      parse_max = 0;
      context_min = 0;
      context_max = 0;
      strip_min = 0;
      strip_max = 0;
      for (int i = 0; i < 8; i++) staging[i] = 0;

      pin_rst_n = 0;
      pin_presetn = 0;
      pin_in_valid = 0;
      pin_in_sop = 0;
      pin_in_eop = 0;
      pin_in_empty = 0;
      pin_in_policy = 0;
      pin_in_data = '0;
      pin_apb_psel = 0;
      pin_apb_penable = 0;
      pin_apb_pwrite = 0;
      pin_apb_paddr = 0;
      pin_apb_pwdata = 0;
      pin_apb_pstrb = 0;
      pin_apb_pprot = 0;
      pin_scan_en = 0;
      pin_scan_in = 0;

      split_tests();
      watchdog_us = 0;
      foreach (test_names[k]) begin
        case (test_names[k])
          "tables": watchdog_us += 400;
          "workload": watchdog_us += 200;
          default: watchdog_us += 150;
        endcase
      end
      fork
        begin
          #(watchdog_us * 1us);
          fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
          finish_run(0);
        end
      join_none

      bus.clocks_running = 1;

      // power-up: both resets held, then released
      repeat (4) @(negedge bus.pclk);
      pin_presetn = 1;
      repeat (3) @(negedge bus.pclk);
      wait_cycles(8);
      core_release_now = 1;
      wait (core_releases > 0);
      wait_core_ready();

      phase = test_name;
      run_test();
      finish_run(1);
    endtask

    // a run may name several tests with commas between them, which then follow one another
    string test_names[$];

    function void split_tests();
      int start = 0;
      test_names.delete();
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          test_names.push_back(test_name.substr(start, k - 1));
          start = k + 1;
        end
      end
    endfunction

    virtual task run_test();
      foreach (test_names[k]) begin
        phase = test_names[k];
        if (k > 0) wait_drain();
        run_one_test(test_names[k]);
      end
      finish_run(1);
    endtask

    virtual task run_one_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "tables": test_tables();
        "tables_traffic": test_tables_traffic();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "errors": test_errors();
        "offsets": test_offsets();
        "checksum": test_checksum();
        "truncation": test_truncation();
        "contexts": test_contexts();
        "random": test_random();
        "patch_slots": test_patch_slots();
        "key_window": test_key_window();
        "step_limit": test_step_limit();
        "rate_drop": test_rate_drop();
        "short_reset": test_short_reset();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task finish_run(bit drain);
      if (finished) return;
      if (drain) wait_drain();
      finished = 1;
      if (latency_count == 0) fail("no frame reached the egress port");
      else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
      if (test_name == "workload") begin
        longint permille = frames_in == 0 ? 0 : (frames_out + frames_empty) * 100000 / frames_in;
        if (frames_out + frames_empty == frames_in) $display("FIGURE carried_pct 100");
        else $display("FIGURE carried_pct %0d.%03d", permille / 1000, permille % 1000);
      end
      $display("frames in %0d, out %0d, cycles %0d, errors %0d", frames_in, frames_out, cycle, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

  
  virtual task test_workload();
      fail("test workload is not built into this bench");
    endtask

    virtual task test_latency();
      fail("test latency is not built into this bench");
    endtask

    virtual task test_tables();
      fail("test tables is not built into this bench");
    endtask

    virtual task test_tables_traffic();
      fail("test tables_traffic is not built into this bench");
    endtask

    virtual task test_core_reset();
      fail("test core_reset is not built into this bench");
    endtask

    virtual task test_apb_reset();
      fail("test apb_reset is not built into this bench");
    endtask

    virtual task test_errors();
      fail("test errors is not built into this bench");
    endtask

    virtual task test_offsets();
      fail("test offsets is not built into this bench");
    endtask

    virtual task test_checksum();
      fail("test checksum is not built into this bench");
    endtask

    virtual task test_truncation();
      fail("test truncation is not built into this bench");
    endtask

    virtual task test_contexts();
      fail("test contexts is not built into this bench");
    endtask

    virtual task test_random();
      fail("test random is not built into this bench");
    endtask

    virtual task test_patch_slots();
      fail("test patch_slots is not built into this bench");
    endtask

    virtual task test_key_window();
      fail("test key_window is not built into this bench");
    endtask

    virtual task test_step_limit();
      fail("test step_limit is not built into this bench");
    endtask

    virtual task test_rate_drop();
      fail("test rate_drop is not built into this bench");
    endtask

    virtual task test_short_reset();
      fail("test short_reset is not built into this bench");
    endtask

    endclass

endpackage
