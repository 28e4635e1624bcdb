// Directed arbiter cases, one per arbitration rule and per model counterexample.
`timescale 1ns / 1ps
module tb_arbiter_cases;

  `include "tb_check.svh"

  localparam real WORD_NS = 32.0;          // one feed word at 125 MB/s

  // CLOCKS AND RESETS
  logic core_clock;
  logic control_clock;
  logic core_reset = 1'b1;
  logic control_reset = 1'b1;
  logic config_reset = 1'b1;

  tb_clock #(.PERIOD_NS(13.333)) core_source (.enable(1'b1), .clock(core_clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(3.0)) control_source (.enable(1'b1), .clock(control_clock));

  // DEVICE
  logic [1:0]  feed_valid = '0;
  logic [1:0]  feed_ready;
  logic [35:0] feed_word_a = '0;
  logic [35:0] feed_word_b = '0;
  logic [1:0]  line_up = 2'b11;
  logic [1:0]  line_stopped = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [71:0] out_beat;
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ack;
  logic [31:0] reg_read_data;

  line_arbiter dut (
    .core_clock, .core_reset,
    .feed_valid, .feed_ready, .feed_word_a, .feed_word_b, .line_up, .line_stopped,
    .out_valid, .out_ready, .out_beat,
    .control_clock, .control_reset, .config_reset,
    .reg_request, .reg_write, .reg_address, .reg_write_data, .reg_ack, .reg_read_data
  );

  // LINES
  // Each line has a wire (words not yet received) and a FIFO (words the
  // arbiter may read). Words move from wire to FIFO at line rate.
  logic [35:0] wire_a [$];
  logic [35:0] wire_b [$];
  logic [35:0] fifo_a [$];
  logic [35:0] fifo_b [$];
  logic [1:0]  take = '0;

  function automatic logic [7:0] payload_byte(input logic [31:0] sequence_number,
                                              input logic [63:0] sending_time, input int index);
    logic [31:0] mix;
    mix = sequence_number ^ sending_time[31:0] ^ (index * 32'h9E37);
    return mix[7:0] ^ mix[15:8];
  endfunction

  // Fault kinds: 0 none, 1 bad FCS, 2 sequence bits flipped and bad FCS, 3 truncated.
  task automatic send(input int line, input logic [31:0] sequence_number, input logic [63:0] sending_time,
                      input int length, input int fault = 0, input logic [31:0] flip = 0);
    logic [7:0]  bytes [$];
    logic [35:0] words [$];
    int          count;

    for (int i = 0; i < length; i++) begin
      if (i < 4)       bytes.push_back(sequence_number[8*i +: 8]);
      else if (i < 12) bytes.push_back(sending_time[8*(i-4) +: 8]);
      else             bytes.push_back(payload_byte(sequence_number, sending_time, i));
    end
    if (fault == 2)
      for (int i = 0; i < 4; i++) bytes[i] ^= flip[8*i +: 8];
    count = fault == 3 ? length / 2 : length;

    words.push_back({2'b11, 18'd0, 16'(length)});
    for (int i = 0; i < count; i += 4) begin
      logic [31:0] data;
      int          valid;
      data  = '0;
      valid = (count - i) < 4 ? count - i : 4;
      for (int k = 0; k < valid; k++) data[8*k +: 8] = bytes[i + k];
      if (i + 4 >= count) words.push_back({2'b01, 2'(valid - 1), data});
      else                words.push_back({2'b00, 2'b00, data});
    end
    // verdict bits: 0 good, 1 RX_ER, 3 cut short
    words.push_back({2'b10, 34'(fault == 0 ? 1 : fault == 3 ? 8 : 2)});

    foreach (words[i])
      if (line == 0) wire_a.push_back(words[i]);
      else           wire_b.push_back(words[i]);
    // inter-frame gap and preamble
    repeat (5)
      if (line == 0) wire_a.push_back('1);
      else           wire_b.push_back('1);
  endtask

  // Word '1 stands for idle time on the wire and never reaches the FIFO.
  initial forever begin
    #(WORD_NS);
    if (wire_a.size() != 0) begin
      if (wire_a[0] !== '1 && line_up[0]) fifo_a.push_back(wire_a[0]);
      void'(wire_a.pop_front());
    end
    if (wire_b.size() != 0) begin
      if (wire_b[0] !== '1 && line_up[1]) fifo_b.push_back(wire_b[0]);
      void'(wire_b.pop_front());
    end
  end

  // The FIFO side changes only at the falling edge, so the rising edge sees stable values.
  always @(negedge core_clock) begin
    if (take[0]) void'(fifo_a.pop_front());
    if (take[1]) void'(fifo_b.pop_front());
    feed_valid[0] = fifo_a.size() != 0;
    feed_valid[1] = fifo_b.size() != 0;
    feed_word_a   = feed_valid[0] ? fifo_a[0] : '0;
    feed_word_b   = feed_valid[1] ? fifo_b[0] : '0;
    #1;
    take = feed_valid & feed_ready;
  end

  // The feed FIFOs' reset handshake empties them with the core reset, and the
  // next packet's start word is offered in the first cycle after the release.
  task automatic pulse_core_reset();
    @(negedge core_clock);
    core_reset = 1'b1;
    take       = '0;
    wire_a.delete(); wire_b.delete(); fifo_a.delete(); fifo_b.delete();
    summary.push_back("core reset");
    repeat (20) @(negedge core_clock);
    send(0, 105, 105, 100); send(1, 105, 105, 100);
    fifo_a.push_back(wire_a.pop_front());
    fifo_b.push_back(wire_b.pop_front());
    core_reset = 1'b0;
  endtask

  // The clock monitor raises its stopped flag a core cycle before line_up
  // falls, and a receive domain reset alone lowers line_up with the flag clear.
  task automatic line_down(input int line, input bit clock_stops);
    @(negedge core_clock);
    line_stopped[line] = clock_stops;
    if (clock_stops) @(negedge core_clock);
    line_up[line] = 1'b0;
    if (line == 0) begin wire_a.delete(); fifo_a.delete(); end
    else           begin wire_b.delete(); fifo_b.delete(); end
  endtask

  task automatic line_rejoins(input int line);
    @(negedge core_clock);
    line_stopped[line] = 1'b0;
    @(negedge core_clock);
    line_up[line] = 1'b1;
  endtask

  // OUTPUT MONITOR
  string       summary [$];
  logic [31:0] confirmed [$];
  logic [31:0] missed [$];
  logic [7:0]  packet_bytes [$];
  logic [31:0] packet_sequence;
  logic [15:0] packet_length;
  int          ready_pattern = 0;

  task automatic finish_packet(input logic [2:0] ending);
    if (ending[0]) begin
      logic [63:0] sending_time;
      int          bad;
      tb_check_equal(packet_bytes.size(), packet_length, "confirmed packet length");
      bad = 0;
      if (packet_bytes.size() >= 12) begin
        for (int i = 0; i < 8; i++) sending_time[8*i +: 8] = packet_bytes[4 + i];
        for (int i = 0; i < 4; i++) if (packet_bytes[i] !== packet_sequence[8*i +: 8]) bad++;
        for (int i = 12; i < packet_bytes.size(); i++)
          if (packet_bytes[i] !== payload_byte(packet_sequence, sending_time, i)) bad++;
      end
      tb_check(bad == 0, $sformatf("confirmed packet %0d carries %0d wrong bytes", packet_sequence, bad));
      summary.push_back("E good");
      confirmed.push_back(packet_sequence);
    end else if (ending[1])
      summary.push_back("E replacement");
    else if (ending[2])
      summary.push_back("E none");
    else
      summary.push_back("E ?");
  endtask

  function automatic string line_name(input logic line);
    if (line) return "B";
    return "A";
  endfunction

  always @(negedge core_clock) begin
    ready_pattern++;
    out_ready = $test$plusargs("stall") ? (ready_pattern % 3 != 0) : 1'b1;
    #2;
    if (out_valid && out_ready)
      case (out_beat[71:69])
        3'd0: begin
          packet_sequence = out_beat[31:0];
          packet_length   = out_beat[47:32];
          packet_bytes.delete();
          begin
            string text;
            text = $sformatf("S %0d ", out_beat[31:0]);
            text = {text, line_name(out_beat[48])};
            if (out_beat[49]) text = {text, " replacement"};
            if (out_beat[50]) text = {text, " first"};
            summary.push_back(text);
          end
        end
        3'd1:
          for (int i = 0; i <= out_beat[66:64]; i++) packet_bytes.push_back(out_beat[8*i +: 8]);
        3'd2: finish_packet(out_beat[2:0]);
        3'd3: begin
          summary.push_back($sformatf("G %0d %0d", out_beat[31:0], out_beat[63:32]));
          for (logic [31:0] k = out_beat[31:0]; k != out_beat[63:32] + 1; k++) missed.push_back(k);
        end
        3'd4: summary.push_back($sformatf("R %0d %0d %0d", out_beat[31:0], out_beat[63:32], out_beat[64]));
        3'd5: summary.push_back({"D ", line_name(out_beat[0]), out_beat[1] ? " stopped" : " reset"});
        3'd6: summary.push_back({"U ", line_name(out_beat[0])});
        default: summary.push_back("?");
      endcase
  end

  // REGISTER ACCESS
  int          acks = 0;
  logic [31:0] ack_data;

  always @(negedge control_clock)
    if (reg_ack) begin
      ack_data = reg_read_data;
      acks++;
    end

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    int acks_before;
    acks_before = acks;
    @(negedge control_clock);
    reg_request = 1'b1;
    reg_write   = 1'b0;
    reg_address = address;
    @(negedge control_clock);
    reg_request = 1'b0;
    wait (acks != acks_before);
    value = ack_data;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    int acks_before;
    acks_before = acks;
    @(negedge control_clock);
    reg_request    = 1'b1;
    reg_write      = 1'b1;
    reg_address    = address;
    reg_write_data = value;
    @(negedge control_clock);
    reg_request = 1'b0;
    reg_write   = 1'b0;
    wait (acks != acks_before);
  endtask

  task automatic expect_counter(input logic [15:0] address, input int value, input string name);
    logic [31:0] count;
    register_read(address, count);
    tb_check_equal(count, value, name);
  endtask

  // EXPECTED STREAM
  task automatic compare(input string expected [$]);
    int length;
    length = summary.size() > expected.size() ? summary.size() : expected.size();
    for (int i = 0; i < length; i++) begin
      string got;
      string want;
      got  = i < summary.size() ? summary[i] : "(nothing)";
      want = i < expected.size() ? expected[i] : "(nothing)";
      tb_check(got == want, $sformatf("beat %0d: got \"%s\" expected \"%s\"", i, got, want));
    end
  endtask

  // SCENARIOS
  string scenario;

  initial begin
    string expected [$];
    fork tb_watchdog(20ms); join_none
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "normal";

    #100;
    config_reset  = 1'b0;
    control_reset = 1'b0;
    #50;
    @(posedge core_clock);
    core_reset = 1'b0;
    #2us;

    case (scenario)
      // Both lines carry every packet, B 5 us behind.
      "normal": begin
        for (int i = 0; i < 5; i++) send(0, 100 + i, 1000 + i, 200);
        #5us;
        for (int i = 0; i < 5; i++) send(1, 100 + i, 1000 + i, 200);
        #100us;
        expected = '{"R 100 0 0", "S 100 A first", "E good", "S 101 A", "E good", "S 102 A", "E good",
                     "S 103 A", "E good", "S 104 A", "E good"};
      end

      // A loses 101 and B, 20 us behind, fills it in without a gap.
      "loss_with_skew": begin
        send(0, 100, 1000, 300); send(0, 102, 1002, 300); send(0, 103, 1003, 300);
        #1us;
        send(1, 100, 1000, 300);
        #20us;
        send(1, 101, 1001, 300); send(1, 102, 1002, 300); send(1, 103, 1003, 300);
        #100us;
        expected = '{"R 100 0 0", "S 100 A first", "E good", "S 101 B", "E good", "S 102 A", "E good",
                     "S 103 A", "E good"};
      end

      // Both lines lose 101. The gap is declared once each line shows a good later packet.
      "gap": begin
        send(0, 100, 1000, 200); send(0, 102, 1002, 200);
        #5us;
        send(1, 100, 1000, 200); send(1, 102, 1002, 200);
        #60us;
        expected = '{"R 100 0 0", "S 100 A first", "E good", "G 101 101", "S 102 A", "E good"};
      end

      // The exchange restarts at 1 while 103 is expected, inside the window.
      "restart_in_window": begin
        for (int i = 0; i < 3; i++) send(0, 100 + i, 1000 + i, 100);
        for (int i = 0; i < 3; i++) send(0, 1 + i, 5000 + i, 100);
        #3us;
        for (int i = 0; i < 3; i++) send(1, 100 + i, 1000 + i, 100);
        for (int i = 0; i < 3; i++) send(1, 1 + i, 5000 + i, 100);
        #100us;
        expected = '{"R 100 0 0", "S 100 A first", "E good", "S 101 A", "E good", "S 102 A", "E good",
                     "R 1 103 0", "S 1 A first", "E good", "S 2 A", "E good", "S 3 A", "E good"};
      end

      // B's copy of 1000 arrives with bit 0 of its number flipped and a bad FCS.
      // The real 1001 must still be forwarded.
      "corrupted_duplicate": begin
        send(0, 999, 900, 100); send(1, 999, 900, 100);
        send(0, 1000, 1000, 100);
        #2us;
        send(1, 1000, 1000, 400, 2, 32'h1);
        #20us;
        send(0, 1001, 1001, 100);
        #3us;
        send(1, 1001, 1001, 100);
        #60us;
        expected = '{"R 999 0 0", "S 999 A first", "E good", "S 1000 A", "E good", "S 1001 B", "E none",
                     "S 1001 A", "E good"};
      end

      // B stays silent after the first packet, and A carries a restart outside the window.
      "silent_partner_restart": begin
        send(0, 5000000, 100, 100); send(1, 5000000, 100, 100);
        send(0, 5000001, 101, 100);
        send(0, 1, 900, 100); send(0, 2, 901, 100);
        #200us;
        expected = '{"R 5000000 0 0", "S 5000000 A first", "E good", "S 5000001 A", "E good",
                     "R 1 5000002 1", "S 1 A first", "E good", "S 2 A", "E good"};
      end

      // A's copy of 11 fails its FCS while B's copy is kept, so B's copy replaces it.
      "replacement": begin
        send(0, 10, 10, 100); send(1, 10, 10, 100);
        send(0, 11, 11, 1000, 1);
        #1us;
        send(1, 11, 11, 1000);
        send(0, 12, 12, 100); send(1, 12, 12, 100);
        #60us;
        expected = '{"R 10 0 0", "S 10 A first", "E good", "S 11 A", "E replacement", "S 11 B replacement",
                     "E good", "S 12 A", "E good"};
      end

      // A leads by 30 us and its clock stops in the middle of 21. B's copy arrives later.
      "clock_stop": begin
        send(0, 20, 20, 100); send(1, 20, 20, 100);
        send(0, 21, 21, 1400); send(0, 22, 22, 100);
        #6us;
        line_down(0, 1'b1);
        #30us;
        send(1, 21, 21, 1400); send(1, 22, 22, 100);
        #40us;
        line_rejoins(0);
        #20us;
        expected = '{"R 20 0 0", "S 20 A first", "E good", "S 21 A", "E none", "D A stopped", "S 21 B", "E good",
                     "S 22 B", "E good", "U A"};
      end

      // A's receive domain is reset alone in the middle of 21 while its clock
      // runs. The line-down beat must not report a stopped clock.
      "receive_reset": begin
        send(0, 20, 20, 100); send(1, 20, 20, 100);
        send(0, 21, 21, 1400); send(0, 22, 22, 100);
        #6us;
        line_down(0, 1'b0);
        #3us;
        line_rejoins(0);
        #27us;
        send(1, 21, 21, 1400); send(1, 22, 22, 100);
        #40us;
        expected = '{"R 20 0 0", "S 20 A first", "E good", "S 21 A", "E none", "D A reset", "U A", "S 21 B",
                     "E good", "S 22 B", "E good"};
        if ($test$plusargs("plant")) expected[5] = "D A stopped";
      end

      // Numbers wrap from 2^32 - 1 to 0 by ordinary serial arithmetic.
      "wrap": begin
        for (int i = 0; i < 4; i++) send(0, 32'hFFFF_FFFE + i, 100 + i, 64);
        #2us;
        for (int i = 0; i < 4; i++) send(1, 32'hFFFF_FFFE + i, 100 + i, 64);
        #40us;
        expected = '{"R 4294967294 0 0", "S 4294967294 A first", "E good", "S 4294967295 A", "E good",
                     "S 0 A", "E good", "S 1 A", "E good"};
      end

      // Model counterexample: at start-up the lines show two sessions, and the
      // older sending time must win over the smaller number.
      "startup_two_sessions": begin
        send(0, 5, 2000, 100);
        #2us;
        send(1, 900, 1000, 100); send(1, 5, 2000, 100);
        #150us;
        expected = '{"R 900 0 0", "S 900 B first", "E good", "R 5 901 0", "S 5 A first", "E good"};
      end

      // Model counterexample: a corrupted copy that claims a later number than the
      // partner's good packet must not let a gap pass over the lagging line's packet.
      "unproven_claim": begin
        send(0, 49, 49, 100); send(1, 49, 49, 100);
        send(1, 50, 50, 100); send(1, 52, 52, 100);
        #30us;
        send(0, 50, 50, 1200, 2, 32'h4);
        #15us;
        send(0, 51, 51, 100); send(0, 52, 52, 100);
        #200us;
        expected = '{"R 49 0 0", "S 49 A first", "E good", "S 50 B", "E good", "S 51 A", "E good",
                     "S 52 B", "E good"};
      end

      // At start-up B is up but sends nothing, and A's first packet must not be lost.
      "startup_silent_partner": begin
        for (int i = 0; i < 3; i++) send(0, 9000 + i, 300 + i, 200);
        #200us;
        expected = '{"R 9000 0 1", "S 9000 A first", "E good", "S 9001 A", "E good", "S 9002 A", "E good"};
      end

      // With a gap timeout far longer than the ring, A's ring fills while B is
      // silent, and the full ring declares the gap.
      "ring_full": begin
        register_write(16'h04, 32'h00FF_FFFF);
        #2us;
        send(0, 10, 10, 100); send(1, 10, 10, 100);
        for (int i = 12; i < 32; i++) send(0, i, i, 1400);
        #400us;
        expected = '{"R 10 0 0", "S 10 A first", "E good", "G 11 11"};
        for (int i = 12; i < 32; i++) begin
          expected.push_back($sformatf("S %0d A", i));
          expected.push_back("E good");
        end
      end

      // Model counterexample: B is busy with a failed duplicate for longer than
      // the gap timeout, and its own copy of 51 follows. Busy is not silent.
      "busy_partner": begin
        register_write(16'h04, 32'd1000);
        #2us;
        send(0, 49, 49, 100); send(1, 49, 49, 100);
        send(0, 50, 50, 100); send(1, 50, 50, 100);
        #10us;
        send(0, 52, 52, 100);
        #5us;
        send(1, 50, 50, 1400, 1);
        send(1, 51, 51, 100); send(1, 52, 52, 100);
        #60us;
        expected = '{"R 49 0 0", "S 49 A first", "E good", "S 50 A", "E good", "S 51 B", "E good",
                     "S 52 A", "E good"};
      end

      // Payloads shorter than the packet header are dropped and counted.
      "short_packet": begin
        send(0, 60, 60, 100); send(1, 60, 60, 100);
        send(0, 61, 61, 10); send(1, 61, 61, 10);
        send(0, 61, 61, 100); send(1, 61, 61, 100);
        #40us;
        expected = '{"R 60 0 0", "S 60 A first", "E good", "S 61 A", "E good"};
      end

      // A payload longer than 8 KB is cut and fails on both lines, so B's copy
      // replaces A's and fails too, and the number becomes a gap.
      "oversize": begin
        send(0, 70, 70, 100); send(1, 70, 70, 100);
        send(0, 71, 71, 9000);
        #2us;
        send(1, 71, 71, 9000);
        send(0, 72, 72, 100); send(1, 72, 72, 100);
        #120us;
        expected = '{"R 70 0 0", "S 70 A first", "E good", "S 71 A", "E replacement", "S 71 B replacement",
                     "E none", "G 71 71", "S 72 A", "E good"};
      end

      // Clearing the enable empties the rings and forgets the expected number.
      "enable": begin
        send(0, 80, 80, 100); send(1, 80, 80, 100);
        #20us;
        register_write(16'h00, 32'd0);
        #5us;
        send(0, 81, 81, 100); send(1, 81, 81, 100);
        #20us;
        register_write(16'h00, 32'd1);
        #5us;
        send(0, 90, 90, 100); send(1, 90, 90, 100);
        #20us;
        expected = '{"R 80 0 0", "S 80 A first", "E good", "R 90 0 0", "S 90 A first", "E good"};
      end

      // A core reset between packets, with the next start word offered in the
      // first cycle after it. The channel starts again with a sequence reset.
      "core_reset": begin
        for (int i = 0; i < 2; i++) begin send(0, 100 + i, 100 + i, 100); send(1, 100 + i, 100 + i, 100); end
        #20us;
        pulse_core_reset();
        send(0, 106, 106, 100); send(1, 106, 106, 100);
        #30us;
        expected = '{"R 100 0 0", "S 100 A first", "E good", "S 101 A", "E good", "core reset",
                     "R 105 0 0", "S 105 A first", "E good", "S 106 A", "E good"};
      end

      // A core reset in the middle of a forwarded packet cuts it, and the channel
      // starts again at the next start word.
      "core_reset_mid_packet": begin
        send(0, 100, 100, 100); send(0, 101, 101, 100); send(0, 102, 102, 1400);
        #1us;
        send(1, 100, 100, 100); send(1, 101, 101, 100); send(1, 102, 102, 1400);
        #7us;
        pulse_core_reset();
        send(0, 106, 106, 100); send(1, 106, 106, 100);
        #30us;
        expected = '{"R 100 0 0", "S 100 A first", "E good", "S 101 A", "E good", "S 102 A", "core reset",
                     "R 105 0 0", "S 105 A first", "E good", "S 106 A", "E good"};
      end

      // A control reset in mid-traffic keeps the counters and the configuration,
      // and a register read in the first cycle after it is answered.
      "control_reset": begin
        register_write(16'h04, 32'd5000);
        for (int i = 0; i < 4; i++) begin send(0, 30 + i, 30 + i, 400); send(1, 30 + i, 30 + i, 400); end
        #5us;
        @(negedge control_clock);
        control_reset = 1'b1;
        repeat (10) @(negedge control_clock);
        control_reset = 1'b0;
        begin
          logic [31:0] value;
          register_read(16'h04, value);
          tb_check_equal(value, 5000, "gap timeout after a control reset");
        end
        #30us;
        expected = '{"R 30 0 0", "S 30 A first", "E good", "S 31 A", "E good", "S 32 A", "E good",
                     "S 33 A", "E good"};
      end

      // Random traffic: every packet that one line delivers intact is forwarded
      // once and in order, and every other number is reported missing.
      "random": begin
        int          seed;
        int          count;
        int          skew_ns;
        bit          any_good [int];
        int          fate [2];
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        count   = 300;
        skew_ns = $urandom_range(50000);
        for (int line = 0; line < 2; line++) begin
          if (line == 1) #(skew_ns * 1ns);
          for (int i = 0; i < count; i++) begin
            int roll;
            int length;
            roll   = $urandom_range(99);
            length = 12 + $urandom_range(600);
            if (i == 0 || i >= count - 2) roll = 0;
            if (roll < 84) begin
              send(line, 7000 + i, 7000 + i, length);
              any_good[i] = 1'b1;
            end else if (roll < 90) begin
            end else if (roll < 94) send(line, 7000 + i, 7000 + i, length, 1);
            else if (roll < 97)     send(line, 7000 + i, 7000 + i, length, 3);
            else                    send(line, 7000 + i, 7000 + i, length, 2, 32'h1 << $urandom_range(3));
            if (!any_good.exists(i)) any_good[i] = 1'b0;
          end
        end
        #2ms;
        begin
          int next;
          int missing;
          next = 0;
          for (int i = 0; i < count; i++) begin
            int found;
            found = 0;
            foreach (confirmed[k]) if (confirmed[k] == 7000 + i) found++;
            if (any_good[i]) tb_check(found == 1, $sformatf("packet %0d confirmed %0d times", 7000 + i, found));
            else begin
              tb_check(found == 0, $sformatf("packet %0d confirmed without a good copy", 7000 + i));
              missing = 0;
              foreach (missed[k]) if (missed[k] == 7000 + i) missing++;
              tb_check(missing == 1, $sformatf("packet %0d reported missing %0d times", 7000 + i, missing));
            end
          end
          foreach (confirmed[k])
            if (k > 0) tb_check(confirmed[k] > confirmed[k-1], "confirmed out of order");
          $display("random: skew %0d ns, %0d confirmed, %0d missing", skew_ns, confirmed.size(), missed.size());
        end
        expected = summary;
      end

      default: tb_check(0, {"unknown scenario ", scenario});
    endcase

    compare(expected);

    // a few counters, read across the crossing
    #2us;
    case (scenario)
      "gap": begin
        expect_counter(16'h20, 1, "gaps");
        expect_counter(16'h24, 1, "packets missing");
      end
      "replacement": expect_counter(16'h28, 1, "replacements");
      "normal": begin
        expect_counter(16'h10, 5, "forwarded on A");
        expect_counter(16'h18, 5, "duplicates dropped");
      end
      "restart_in_window": expect_counter(16'h30, 2, "restarts");
      "short_packet": expect_counter(16'h38, 2, "short packets");
      "core_reset": expect_counter(16'h10, 4, "forwarded on A across a core reset");
      "control_reset": expect_counter(16'h10, 4, "forwarded on A across a control reset");
      "ring_full": begin
        expect_counter(16'h34, 1, "ring full");
        expect_counter(16'h24, 1, "packets missing");
      end
      default: ;
    endcase

    foreach (summary[i]) $display("  %s", summary[i]);
    for (int i = 0; i < 11; i++) begin
      logic [31:0] count;
      register_read(16'h10 + 16'(4 * i), count);
      $display("  counter %02h: %0d", 16'h10 + 4 * i, count);
    end
    tb_finish();
  end

endmodule
