// Testbench for the management port from its RGMII pins to the control-domain frame ports and back.
`timescale 1ns / 1ps
module tb_mgmt_port;

  `include "tb_check.svh"

  localparam int MAX_CYCLES = 1 << 21;
  localparam int MAX_WORDS  = 1 << 17;

  logic rx_clock, tx_clock, tx_clock_90, control_clock;
  tb_clock #(.PERIOD_NS(8.0)) rx_clock_gen (.enable(1'b1), .clock(rx_clock));
  tb_clock #(.PERIOD_NS(8.0), .PHASE_NS(1.7)) tx_clock_gen (.enable(1'b1), .clock(tx_clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(5.3)) control_clock_gen (.enable(1'b1), .clock(control_clock));
  tb_clock #(.PERIOD_NS(8.0), .PHASE_NS(3.7)) tx_clock_90_gen (.enable(1'b1), .clock(tx_clock_90));
  logic rx_reset = 1'b0, tx_reset = 1'b0, control_reset = 1'b0, config_reset = 1'b0;

  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl, rgmii_txc;
  logic        receive_valid, receive_ready = 1'b0, receive_last, receive_error;
  logic [31:0] receive_data;
  logic [1:0]  receive_bytes;
  logic        transmit_valid = 1'b0, transmit_ready, transmit_last = 1'b0;
  logic [31:0] transmit_data = '0;
  logic [1:0]  transmit_bytes = '0;
  logic        reg_request = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ack;
  logic [31:0] reg_read_data;

  mgmt_port dut (.*);

  int dump;

  // RGMII RECEIVE DRIVE
  // Each half of a byte is driven 2 ns after the opposite clock edge, centred in its sampling window.
  logic [9:0] stream [MAX_CYCLES];   // {valid, error, data} per receive cycle
  int stream_length = 0;
  int cycle = 0;
  bit started = 1'b0;
  logic [9:0] current = '0;

  always @(posedge rx_clock) begin
    #2.0;
    rgmii_rxd = current[7:4];
    rgmii_rx_ctl = current[9] ^ current[8];
  end

  always @(negedge rx_clock) begin
    #2.0;
    current = started && cycle < stream_length ? stream[cycle] : '0;
    if (started) cycle++;
    rgmii_rxd = current[3:0];
    rgmii_rx_ctl = current[9];
  end

  // RECEIVE READER
  // The schedule holds {receive cycle, mode, count}. From its cycle on, mode 0 stalls the reader, mode 1 reads
  // with read_busy percent of stall cycles, and mode 2 reads count words and then stalls.
  logic [47:0] schedule [1024];
  int schedule_length = 0;
  int next_entry = 0;
  int mode = 1;
  int words_left = 0;
  int read_busy = 0;
  int words_read = 0;

  always @(posedge control_clock) begin
    if (receive_valid && receive_ready) begin
      tb_check(!control_reset, "received word taken during a control reset");
      $fdisplay(dump, "W %0d %0d %0d %08h", receive_last, receive_bytes, receive_error, receive_data);
      words_read++;
      if (mode == 2) words_left--;
    end
    while (next_entry < schedule_length && int'(schedule[next_entry][47:20]) <= cycle) begin
      mode = int'(schedule[next_entry][19:16]);
      words_left = int'(schedule[next_entry][15:0]);
      next_entry++;
    end
    #0.3;
    case (mode)
      0: receive_ready = 1'b0;
      2: receive_ready = words_left > 0;
      default: receive_ready = $urandom_range(99) >= read_busy;
    endcase
  end

  // A refusal of the word before a one-byte last word, with a place freed in the very next cycle, is the
  // case that the one-byte guard of the receive path is for. The testbench counts it from the port's
  // registers, so that a case can show that it was produced.
  int freed_after_refusal = 0;
  bit refusal_before_last = 1'b0;

  always @(posedge rx_clock) begin
    if (refusal_before_last && dut.word_ready) freed_after_refusal++;
    refusal_before_last = dut.refused && !dut.push_last && dut.frame_valid && dut.frame_end && !rx_reset;
  end

  // TRANSMIT WRITER
  // The script holds {1, pause} before each frame and {0, last, bytes, data} for its words. A control reset
  // abandons the frame being written, as the management engine's own reset would, and the writer goes on
  // with the next frame.
  logic [35:0] script [MAX_WORDS];
  int script_words = 0;
  int write_index = 0;
  int frame_number = -1;
  int frames_written = 0;
  int words_written = 0;
  bit writing_done = 1'b0;

  initial begin
    wait (started);
    @(posedge control_clock);
    while (write_index < script_words) begin
      #0.2;
      if (script[write_index][35]) begin
        transmit_valid = 1'b0;
        frame_number++;
        repeat (int'(script[write_index][31:0]) + 1) @(posedge control_clock);
        write_index++;
      end else if (control_reset) begin
        transmit_valid = 1'b0;
        $fdisplay(dump, "A %0d", frame_number);
        while (write_index < script_words && !script[write_index][35]) write_index++;
        wait (!control_reset);
        @(posedge control_clock);
      end else begin
        transmit_valid = 1'b1;
        {transmit_last, transmit_bytes, transmit_data} = script[write_index][34:0];
        @(posedge control_clock);
        if (transmit_ready && !control_reset) begin
          words_written++;
          write_index++;
          if (transmit_last) begin
            $fdisplay(dump, "S %0d", frame_number);
            frames_written++;
          end
        end
      end
    end
    #0.2 transmit_valid = 1'b0;
    writing_done = 1'b1;
  end

  always @(posedge control_clock)
    if (control_reset) tb_check(!transmit_ready, "transmit port ready during a control reset");

  // A frame cut before the abort word reaches the MAC runs out of words, which is the case that sends the MAC
  // through its drain. The testbench counts it, so that a case can show that it was produced.
  int missing_words = 0;

  always @(posedge tx_clock)
    if (!tx_reset && dut.transmitter.underrun && !dut.transmitter.current_valid) missing_words++;

  // RGMII TRANSMIT PINS
  // Bytes are taken at both edges of TXC, and each transmission is dumped with its TX_ER flag.
  logic [3:0] low_nibble = '0;
  logic       low_enable = 1'b0;
  byte unsigned frame [$];
  bit         frame_error = 1'b0;
  int         idle_cycles = 100;
  int         enable_cycles = 0;
  int         transmissions = 0;

  always @(posedge rgmii_txc) begin
    low_nibble <= rgmii_txd;
    low_enable <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable) begin
      if (frame.size() == 0)
        tb_check(idle_cycles >= 12, $sformatf("transmission after a gap of %0d cycles", idle_cycles));
      frame.push_back({rgmii_txd, low_nibble});
      if (rgmii_tx_ctl != low_enable) frame_error = 1'b1;
      enable_cycles++;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (frame.size() != 0) begin
        string text;
        text = "";
        foreach (frame[i]) text = {text, $sformatf("%02h", frame[i])};
        $fdisplay(dump, "T %0d %s", frame_error, text);
        transmissions++;
        frame = {};
        frame_error = 1'b0;
      end
    end
  end

  // RESETS ON EVENTS
  // A control reset starts when the pins have carried control_reset_at enable cycles, and again every
  // control_reset_spacing cycles after it. A receive reset starts at a receive cycle of the stream, and a
  // transmit reset when the writer has written tx_reset_at_word words.
  int control_reset_at = -1, control_reset_count = 1, control_reset_spacing = 0, control_reset_cycles = 10;
  int rx_reset_at = -1, rx_reset_cycles = 20;
  int tx_reset_at_word = -1, tx_reset_cycles = 20;

  initial begin
    wait (started);
    if (control_reset_at >= 0)
      for (int k = 0; k < control_reset_count; k++) begin
        wait (enable_cycles >= control_reset_at + k * control_reset_spacing);
        #1.3 control_reset = 1'b1;
        $fdisplay(dump, "R control %0d", enable_cycles);
        repeat (control_reset_cycles) @(posedge control_clock);
        #0.1 control_reset = 1'b0;
      end
  end

  initial begin
    wait (started);
    if (rx_reset_at >= 0) begin
      wait (cycle >= rx_reset_at);
      #1.3 rx_reset = 1'b1;
      $fdisplay(dump, "R receive %0d", words_read);
      repeat (rx_reset_cycles) @(posedge rx_clock);
      #0.1 rx_reset = 1'b0;
    end
  end

  initial begin
    wait (started);
    if (tx_reset_at_word >= 0) begin
      wait (words_written >= tx_reset_at_word);
      #1.3 tx_reset = 1'b1;
      $fdisplay(dump, "R transmit %0d", frames_written);
      repeat (tx_reset_cycles) @(posedge tx_clock);
      #0.1 tx_reset = 1'b0;
    end
  end

  // REGISTER BUS
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(posedge control_clock) #0.2;
    reg_request = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    @(posedge control_clock) #0.2 reg_request = 1'b0;
    waited = 0;
    while (!reg_ack && waited < 256) begin
      @(posedge control_clock) #0.2;
      waited++;
    end
    tb_check(reg_ack, $sformatf("no acknowledge for a read of %h", address));
    data = reg_read_data;
  endtask

  localparam logic [15:0] COUNTER_OFFSETS [7] = '{16'h40, 16'h44, 16'h48, 16'h4C, 16'h50, 16'h60, 16'h68};

  string stream_file, schedule_file, script_file, dump_file;
  logic [31:0] value;
  initial begin
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "stream and dump files are required");
    void'($value$plusargs("stream_length=%d", stream_length));
    void'($value$plusargs("read_busy=%d", read_busy));
    void'($value$plusargs("script_words=%d", script_words));
    void'($value$plusargs("schedule_length=%d", schedule_length));
    void'($value$plusargs("control_reset_at=%d", control_reset_at));
    void'($value$plusargs("control_reset_count=%d", control_reset_count));
    void'($value$plusargs("control_reset_spacing=%d", control_reset_spacing));
    void'($value$plusargs("control_reset_cycles=%d", control_reset_cycles));
    void'($value$plusargs("rx_reset_at=%d", rx_reset_at));
    void'($value$plusargs("rx_reset_cycles=%d", rx_reset_cycles));
    void'($value$plusargs("tx_reset_at_word=%d", tx_reset_at_word));
    $readmemh(stream_file, stream, 0, stream_length - 1);
    if (script_words > 0 && $value$plusargs("script=%s", script_file))
      $readmemh(script_file, script, 0, script_words - 1);
    if (schedule_length > 0 && $value$plusargs("schedule=%s", schedule_file))
      $readmemh(schedule_file, schedule, 0, schedule_length - 1);
    dump = $fopen(dump_file, "w");
    fork tb_watchdog(40ms); join_none

    #1 rx_reset = 1'b1;
    tx_reset = 1'b1;
    control_reset = 1'b1;
    config_reset = 1'b1;
    #(200.3);
    config_reset = 1'b0;
    @(posedge control_clock) #0.1 control_reset = 1'b0;
    @(posedge rx_clock) #0.1 rx_reset = 1'b0;
    @(posedge tx_clock) #0.1 tx_reset = 1'b0;
    repeat (10) @(posedge control_clock);

    started = 1'b1;
    wait (cycle >= stream_length + 100 && writing_done);
    mode = 1;
    read_busy = 0;
    next_entry = schedule_length;
    repeat (3000) @(posedge control_clock);
    tb_check(!receive_valid, "received words left unread at the end");
    tb_check(frame.size() == 0, "transmission still running at the end");

    for (int i = 0; i < 7; i++) begin
      bus_read(COUNTER_OFFSETS[i], value);
      $fdisplay(dump, "C %0d %0d", i, value);
    end
    bus_read(16'h0054, value);
    tb_check_equal(value, 0, "unused offset reads zero");
    $display("INFO words read %0d frames written %0d transmissions %0d missing words %0d refusals before a one-byte last word with a place freed %0d",
             words_read, frames_written, transmissions, missing_words, freed_after_refusal);
    $fclose(dump);
    tb_finish();
  end

endmodule
