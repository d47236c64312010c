#!/usr/bin/env python3
"""Runs the reference model's vectors through the RTL and compares the results.

    python3 model/cross_check.py [--vectors tests/cases/model_vectors.txt] [--design DIR]

The script writes a harness and its stimulus under build/crosscheck/, builds them
with Verilator together with the RTL files of design.json and the macro models in
macros/, and runs the simulation. With --design, the RTL and macro models are
DIR/rtl/*.sv and DIR/macros/*.sv instead, such as a patched copy of the design.
The harness programs every table set through the APB port, sends each frame with
its policy no faster than a 128-byte frame at line rate, and compares every output
frame, its latency and the counters with the model's expected values. Each vector
that differs is listed with its input frame and its first differing byte. The
script exits with 1 when a vector or a counter differs and with 2 when the harness
cannot be built or does not finish.
"""
import argparse
import json
import math
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BEAT_BYTES = 64
GAP_BYTES = 20
PACE_FLOOR_BYTES = 128
STATE_TABLE = 0
POLICY_TABLE = 1
PROFILE_TABLE = 2
TABLE_SIZES = {STATE_TABLE: 64, POLICY_TABLE: 512, PROFILE_TABLE: 64}
COUNTER_NAMES = ["RX_FRAMES", "TX_FRAMES", "DROP_NO_CONTEXT", "DROP_PARSE",
                 "INTERFACE_ERRORS", "STRIP_ERRORS"]

HARNESS = r"""`timescale 1ns/1ps

module crosscheck_tb;

  localparam int BEAT_BITS = 512;
  localparam int LATENCY = 40;

  `include "crosscheck_vectors.svh"

  logic         clk = 0;
  logic         rst_n = 0;
  logic         in_valid = 0;
  logic         in_sop = 0;
  logic         in_eop = 0;
  logic [5:0]   in_empty = 0;
  logic [8:0]   in_policy = 0;
  logic [511:0] in_data = '0;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [5:0]   out_empty;
  logic [511:0] out_data;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pstrb = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  tucuman_hme dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_empty    (in_empty),
    .in_policy   (in_policy),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_empty   (out_empty),
    .out_data    (out_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // clocks
  always begin
    #0.444ns clk = 1;
    #0.445ns clk = 0;
  end

  // pclk starts off the clk grid
  initial begin
    #1.37ns;
    forever #2.5ns pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk) cycle++;

  // ingress beats

  typedef struct {
    bit           valid;
    bit           sop;
    bit           eop;
    bit [5:0]     empty;
    bit [8:0]     policy;
    bit [511:0]   data;
    int           number;
  } beat_t;

  beat_t ingress [$];
  int vector_at [int];
  int expect_length [VECTOR_COUNT];
  logic [FRAME_BITS-1:0] expect_data [VECTOR_COUNT];
  bit sent [VECTOR_COUNT];
  bit seen [VECTOR_COUNT];
  int failures = 0;

  // unused input bytes carry a pattern, because the block must output them as zero
  task automatic send(int number, int policy, int length, int idle, logic [FRAME_BITS-1:0] data,
                      int expected_length, logic [FRAME_BITS-1:0] expected_data);
    int beats = (length + 63) / 64;
    for (int k = 0; k < beats; k++) begin
      beat_t beat;
      beat.valid = 1;
      beat.sop = k == 0;
      beat.eop = k == beats - 1;
      beat.empty = beat.eop ? 6'(beats * 64 - length) : 6'd0;
      beat.policy = 9'(policy);
      beat.data = data[k * BEAT_BITS +: BEAT_BITS];
      for (int i = 0; i < 64; i++) begin
        if (k * 64 + i >= length) beat.data[8 * i +: 8] = 8'h5A;
      end
      beat.number = number;
      ingress.push_back(beat);
    end
    for (int k = 0; k < idle; k++) begin
      beat_t beat;
      beat = '{default: 0};
      beat.number = -1;
      ingress.push_back(beat);
    end
    expect_length[number] = expected_length;
    expect_data[number] = expected_data;
    sent[number] = 1;
  endtask

  // egress capture

  logic [FRAME_BITS-1:0] capture;
  bit capture_open = 0;
  int capture_beats;
  int capture_sop;

  function automatic string frame_hex(logic [FRAME_BITS-1:0] data, int length);
    string text = "";
    for (int i = 0; i < length && i < FRAME_BITS / 8; i++) text = {text, $sformatf("%02h", data[8 * i +: 8])};
    return text;
  endfunction

  function automatic void finish_frame(int sop_cycle, int length);
    int number;
    int expected;
    int first = -1;
    if (!vector_at.exists(sop_cycle - LATENCY)) begin
      $display("UNEXPECTED %0d %0d %s", sop_cycle, length, frame_hex(capture, length));
      failures++;
      return;
    end
    number = vector_at[sop_cycle - LATENCY];
    seen[number] = 1;
    expected = expect_length[number];
    if (expected < 0) begin
      $display("SENT_NOT_DROPPED %0d %0d", number, length);
      $display("RTL %0d %s", number, frame_hex(capture, length));
      failures++;
      return;
    end
    for (int i = 0; i < (length > expected ? length : expected); i++) begin
      if (i >= length || i >= expected || capture[8 * i +: 8] !== expect_data[number][8 * i +: 8]) begin
        first = i;
        break;
      end
    end
    if (first < 0) begin
      $display("PASS %0d", number);
      return;
    end
    $display("MISMATCH %0d %0d %s %s %0d %0d", number, first,
             first < length ? $sformatf("%02h", capture[8 * first +: 8]) : "--",
             first < expected ? $sformatf("%02h", expect_data[number][8 * first +: 8]) : "--",
             length, expected);
    $display("RTL %0d %s", number, frame_hex(capture, length));
    failures++;
  endfunction

  function automatic void protocol(string text);
    $display("PROTOCOL %0d %s", cycle, text);
    failures++;
  endfunction

  function automatic void monitor();
    if (!out_valid) begin
      if (out_sop || out_eop || out_empty != 0 || out_data != '0) protocol("idle cycle with nonzero outputs");
      if (capture_open) begin
        protocol("gap inside an output frame");
        capture_open = 0;
      end
      return;
    end
    if (out_sop) begin
      if (capture_open) protocol("out_sop inside an output frame");
      capture_open = 1;
      capture = '0;
      capture_beats = 0;
      capture_sop = cycle;
    end
    else if (!capture_open) begin
      protocol("beat outside an output frame");
      return;
    end
    if (!out_eop && out_empty != 0) protocol("out_empty set without out_eop");
    if ((capture_beats + 1) * BEAT_BITS <= FRAME_BITS) capture[capture_beats * BEAT_BITS +: BEAT_BITS] = out_data;
    capture_beats++;
    if (out_eop) begin
      for (int i = 64 - int'(out_empty); i < 64; i++) begin
        if (out_data[8 * i +: 8] != 0) begin
          protocol("nonzero unused byte in the last beat");
          break;
        end
      end
      finish_frame(capture_sop, capture_beats * 64 - int'(out_empty));
      capture_open = 0;
    end
  endfunction

  // outputs are sampled and inputs driven at the falling edge, as in the testbench
  always @(negedge clk) begin
    beat_t beat;
    monitor();
    beat = '{default: 0};
    beat.number = -1;
    if (ingress.size() > 0) beat = ingress.pop_front();
    if (beat.valid && beat.sop) vector_at[cycle] = beat.number;
    in_valid = beat.valid;
    in_sop = beat.sop;
    in_eop = beat.eop;
    in_empty = beat.empty;
    in_policy = beat.policy;
    in_data = beat.data;
  end

  // apb master, driving 0.1 ns after the falling edge of pclk and sampling 0.8 ns after it

  task automatic apb(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] read_data, output bit error);
    int waits = 0;
    @(negedge pclk);
    #0.1ns;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    #0.1ns;
    apb_penable = 1;
    #0.7ns;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 4000) begin
        $display("ABORT apb transfer at %03h never completed", address);
        $finish;
      end
      @(negedge pclk);
      #0.8ns;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    #0.1ns;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit error;
    apb(1, address, value, read_data, error);
    if (error) begin
      $display("APB write of %08h to %03h ended with pslverr", value, address);
      failures++;
    end
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    apb(0, address, 0, value, error);
    if (error) begin
      $display("APB read of %03h ended with pslverr", address);
      failures++;
    end
  endtask

  bit [31:0] staging [8];

  task automatic table_write(int table_id, int index, bit [255:0] value);
    int words = table_id == 1 ? 2 : 8;
    for (int w = 0; w < words; w++) begin
      if (staging[w] != value[32 * w +: 32]) begin
        apb_write(12'h020 + 12'(4 * w), value[32 * w +: 32]);
        staging[w] = value[32 * w +: 32];
      end
    end
    apb_write(12'h008, {14'b0, 10'(index), 5'b0, 1'b1, 2'(table_id)});
  endtask

  // every output and every counter event is then at least 64 cycles old
  task automatic drain();
    while (ingress.size() > 0) @(posedge clk);
    repeat (LATENCY + 64 + 72) @(posedge clk);
    if (capture_open) protocol("output frame still open after the drain");
  endtask

  task automatic check_counters(string where, int rx, int tx, int no_context, int parse, int interface_errors,
                                int strip);
    int expected [6] = '{rx, tx, no_context, parse, interface_errors, strip};
    bit [31:0] value;
    string text = "";
    bit differ = 0;
    for (int i = 0; i < 6; i++) begin
      apb_read(12'h040 + 12'(4 * i), value);
      text = {text, $sformatf(" %0d/%0d", value, expected[i])};
      if (value != 32'(expected[i])) differ = 1;
    end
    $display("COUNTERS %s %s%s", where, differ ? "differ" : "match", text);
    if (differ) failures++;
  endtask

  initial begin
    bit [31:0] status;
    repeat (16) @(posedge clk);
    rst_n = 1;
    presetn = 1;
    repeat (16) @(posedge clk);
    status = 0;
    for (int i = 0; i < 100 && status[0] !== 1'b1; i++) apb_read(12'h004, status);
    if (status[0] !== 1'b1) begin
      $display("ABORT STATUS.CORE_READY never rose");
      $finish;
    end
    stimulus();
    for (int n = 0; n < VECTOR_COUNT; n++) begin
      if (!sent[n]) begin
        $display("NOT_SENT %0d", n);
        failures++;
      end
      else if (!seen[n] && expect_length[n] >= 0) begin
        $display("MISSING %0d", n);
        failures++;
      end
      else if (!seen[n]) begin
        $display("PASS %0d", n);
      end
    end
    $display("DONE %0d", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("ABORT simulation time limit");
    $finish;
  end

endmodule
"""


def read_vectors(path):
    sets = []
    names = {}
    frames = {}
    counters = None
    with open(path) as vectors_file:
        for number, line in enumerate(vectors_file, 1):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "vectors":
                continue
            if tokens[0] == "tables":
                sets.append({"name": tokens[1], "entries": {}, "frames": []})
            elif tokens[0] in ("state", "policy", "profile"):
                table_id = {"state": STATE_TABLE, "policy": POLICY_TABLE,
                            "profile": PROFILE_TABLE}[tokens[0]]
                sets[-1]["entries"][(table_id, int(tokens[1]))] = int(tokens[2], 16)
            elif tokens[0] == "frame":
                data = bytes.fromhex(tokens[5])
                if len(data) != int(tokens[4]):
                    raise ValueError("line %d: frame length %s, %d bytes" % (number, tokens[4], len(data)))
                frame = {"number": int(tokens[1]), "name": tokens[2], "policy": int(tokens[3]),
                         "data": data}
                sets[-1]["frames"].append(frame)
                frames[frame["number"]] = frame
                names[frame["number"]] = tokens[2]
            elif tokens[0] in ("parse", "edit"):
                continue
            elif tokens[0] == "expect" and tokens[2] == "dropped":
                frames[int(tokens[1])].update(dropped=True, strip_error=0, expect=b"")
            elif tokens[0] == "expect" and tokens[2] == "sent":
                expect = bytes.fromhex(tokens[5])
                if len(expect) != int(tokens[4]):
                    raise ValueError("line %d: expected length %s, %d bytes" % (number, tokens[4], len(expect)))
                frames[int(tokens[1])].update(dropped=False, strip_error=int(tokens[3]),
                                              expect=expect)
            elif tokens[0] == "counters":
                counters = [int(token) for token in tokens[1:]]
            else:
                raise ValueError("line %d: unknown item %s" % (number, tokens[0]))
    if counters is None:
        raise ValueError("%s has no counters line" % path)
    for frame in frames.values():
        if "dropped" not in frame:
            raise ValueError("frame %d has no expect line" % frame["number"])
    return sets, frames, counters


def literal(data, bits):
    return "%d'h%s" % (bits, data[::-1].hex() or "0")


def stimulus(sets, frames, counters, gap):
    longest = max(max(len(frame["data"]), len(frame["expect"])) for frame in frames.values())
    frame_bits = 8 * BEAT_BYTES * math.ceil(longest / BEAT_BYTES)
    lines = ["localparam int VECTOR_COUNT = %d;" % len(frames),
             "localparam int FRAME_BITS = %d;" % frame_bits,
             "",
             "task automatic stimulus();"]

    # the first set writes every entry, later sets only what changed
    current = {}
    running = [0] * len(COUNTER_NAMES)
    for table_set in sets:
        for table_id in (STATE_TABLE, POLICY_TABLE, PROFILE_TABLE):
            for index in range(TABLE_SIZES[table_id]):
                word = table_set["entries"].get((table_id, index), 0)
                if current.get((table_id, index)) != word:
                    lines.append("  table_write(%d, %d, 256'h%064x);" % (table_id, index, word))
                    current[(table_id, index)] = word

        for frame in table_set["frames"]:
            length = len(frame["data"])
            beats = math.ceil(length / BEAT_BYTES)
            paced = math.ceil((max(length, PACE_FLOOR_BYTES) + GAP_BYTES) * 9 / 400)
            idle = max(paced, beats) - beats + gap
            expected_length = -1 if frame["dropped"] else len(frame["expect"])
            lines.append("  send(%d, %d, %d, %d, %s, %d, %s);" % (
                frame["number"], frame["policy"], length, idle,
                literal(frame["data"], frame_bits), expected_length,
                literal(frame["expect"], frame_bits)))
            running[0] += 1
            if frame["dropped"]:
                running[3] += 1
            else:
                running[1] += 1
                running[5] += frame["strip_error"]

        lines.append("  drain();")
        lines.append("  check_counters(\"%s\", %s);" % (table_set["name"],
                                                           ", ".join(str(value) for value in running)))

    model_counters = [running[0], running[1], running[3], running[5]]
    if model_counters != counters:
        raise ValueError("counters line %s, expect lines add up to %s" % (counters, model_counters))
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def design_files(design_root=None):
    if design_root:
        return [os.path.join(design_root, folder, name)
                for folder in ("rtl", "macros")
                for name in sorted(os.listdir(os.path.join(design_root, folder)))
                if name.endswith(".sv")]
    with open(os.path.join(REPOSITORY, "design.json")) as design_file:
        design = json.load(design_file)
    macros = sorted(os.path.join("macros", name) for name in os.listdir(os.path.join(REPOSITORY, "macros"))
                    if name.endswith(".sv"))
    return design["files"] + macros


def build(build_directory, threads, design_root):
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "--timescale", "1ns/1ps", "--top-module", "crosscheck_tb",
               "-I" + build_directory, os.path.join(build_directory, "crosscheck_tb.sv")]
    command += design_files(design_root)
    command += ["--Mdir", os.path.join(build_directory, "obj"), "-o", "../crosscheck_sim"]
    with open(os.path.join(build_directory, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def first_difference(left, right):
    for index in range(max(len(left), len(right))):
        if index >= len(left) or index >= len(right) or left[index] != right[index]:
            return index
    return None


def report(log_text, frames):
    passed = set()
    failed = {}
    rtl_frames = {}
    problems = []
    done = None
    for line in log_text.splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "PASS":
            passed.add(int(tokens[1]))
        elif tokens[0] == "MISMATCH":
            number, byte, rtl, model, rtl_length, model_length = tokens[1:7]
            failed[int(number)] = ("output differs from byte %s (rtl %s, model %s), length rtl %s, model %s"
                                   % (byte, rtl, model, rtl_length, model_length))
        elif tokens[0] == "SENT_NOT_DROPPED":
            failed[int(tokens[1])] = "sent with %s bytes, the model drops it" % tokens[2]
        elif tokens[0] == "MISSING":
            failed[int(tokens[1])] = "no output, the model sends it"
        elif tokens[0] == "NOT_SENT":
            failed[int(tokens[1])] = "not sent by the harness"
        elif tokens[0] == "RTL":
            rtl_frames[int(tokens[1])] = bytes.fromhex(tokens[2]) if len(tokens) > 2 else b""
        elif tokens[0] == "UNEXPECTED":
            data = bytes.fromhex(tokens[3]) if len(tokens) > 3 else b""
            guess = [number for number, frame in frames.items() if frame["expect"] == data]
            problems.append("output frame at cycle %s (%s bytes) has no input 40 cycles before it%s"
                            % (tokens[1], tokens[2], ", it equals vector %s" % guess if guess else ""))
        elif tokens[0] in ("PROTOCOL", "APB", "ABORT"):
            problems.append(line)
        elif tokens[0] == "COUNTERS":
            if tokens[2] != "match":
                pairs = tokens[3:]
                text = ", ".join("%s rtl %s model %s" % (name, *pair.split("/"))
                                 for name, pair in zip(COUNTER_NAMES, pairs) if len(set(pair.split("/"))) > 1)
                problems.append("counters after table set %s differ: %s" % (tokens[1], text))
            else:
                print("counters after table set %s match: %s" % (
                    tokens[1], " ".join("%s=%s" % (name, pair.split("/")[0])
                                        for name, pair in zip(COUNTER_NAMES, tokens[3:]))))
        elif tokens[0] == "DONE":
            done = int(tokens[1])

    for number in sorted(failed):
        frame = frames[number]
        print("vector %d %s, policy %d: %s" % (number, frame["name"], frame["policy"], failed[number]))
        print("  input  %s" % frame["data"].hex())
        print("  model  %s" % frame["expect"].hex())
        if number in rtl_frames:
            print("  rtl    %s" % rtl_frames[number].hex())
    for problem in problems:
        print(problem)
    if done is None:
        print("the simulation did not finish")

    passed -= set(failed)
    missing = set(frames) - passed - set(failed)
    for number in sorted(missing):
        print("vector %d %s: no result from the simulation" % (number, frames[number]["name"]))
    failures = len(failed) + len(missing)
    print("cross-check: %d passed, %d failed" % (len(passed), failures))
    if done is None:
        return 2
    return 1 if failures or problems or done else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--vectors", default=os.path.join(REPOSITORY, "tests", "cases", "model_vectors.txt"))
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "crosscheck"))
    parser.add_argument("--design", help="folder with rtl/ and macros/ to check in place of the repository's")
    parser.add_argument("--gap", type=int, default=0, help="idle cycles added after every frame")
    parser.add_argument("--threads", type=int, default=2, help="jobs for the Verilator build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()

    sets, frames, counters = read_vectors(arguments.vectors)
    build_directory = os.path.abspath(arguments.build)
    os.makedirs(build_directory, exist_ok=True)
    with open(os.path.join(build_directory, "crosscheck_tb.sv"), "w") as harness_file:
        harness_file.write(HARNESS)
    with open(os.path.join(build_directory, "crosscheck_vectors.svh"), "w") as vectors_file:
        vectors_file.write(stimulus(sets, frames, counters, arguments.gap))

    design_root = os.path.abspath(arguments.design) if arguments.design else None
    if not build(build_directory, arguments.threads, design_root):
        print("the harness did not build, see %s" % os.path.join(build_directory, "build.log"))
        print("cross-check: 0 passed, %d failed" % len(frames))
        return 2

    log_path = os.path.join(build_directory, "sim.log")
    try:
        result = subprocess.run([os.path.join(build_directory, "crosscheck_sim")], cwd=build_directory,
                                capture_output=True, text=True, timeout=arguments.timeout)
        log_text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        log_text = (expired.stdout or b"").decode() + "\nABORT simulation took more than %d s\n" % arguments.timeout
    with open(log_path, "w") as log:
        log.write(log_text)
    return report(log_text, frames)


if __name__ == "__main__":
    sys.exit(main())
