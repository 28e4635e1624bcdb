// Testbench for the template decoder and its double-buffered descriptor store.
`timescale 1ns / 1ps
module tb_decoder;

  `include "tb_check.svh"

  localparam int LATENCY = 2;
  localparam int MAX_LOOKUPS = 1024;

  logic clock, control_clock;
  tb_clock #(.PERIOD_NS(13.333)) clock_gen (.enable(1'b1), .clock(clock));
  tb_clock #(.PERIOD_NS(20.0), .PHASE_NS(4.1)) control_clock_gen (.enable(1'b1), .clock(control_clock));
  logic reset = 1'b0, control_reset = 1'b0;

  logic        reg_request = 1'b0, reg_write = 1'b0, reg_ack, reg_error;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0, reg_read_data;
  logic        bank_reg_request = 1'b0, bank_reg_write = 1'b0, bank_reg_ack, bank_reg_error;
  logic [15:0] bank_reg_address = '0;
  logic [31:0] bank_reg_write_data = '0, bank_reg_read_data;
  logic        lookup_request = 1'b0, lookup_done, lookup_known, lookup_bank;
  logic [15:0] lookup_template = '0, lookup_schema = '0, lookup_root_bound;
  logic [10:0] lookup_address, lookup_root_field_address;
  logic [3:0]  lookup_group_count, lookup_root_field_count;
  logic        walker_read_enable = 1'b0, extractor_read_enable = 1'b0;
  logic [9:0]  walker_read_pair = '0, extractor_read_pair = '0;
  logic [63:0] walker_read_data, extractor_read_data;
  logic        swap_pending, swap_grant = 1'b0, swap_done, swap_bank;
  logic [31:0] swap_count;
  logic count_message = 1'b0, count_unknown_template = 1'b0, count_message_error = 1'b0, count_data_event = 1'b0;
  logic count_control_event = 1'b0, count_void = 1'b0, count_replacement = 1'b0;

  template_decoder #(.DESCRIPTOR_READ_LATENCY(LATENCY)) dut (.*);

  // CONTROL SIDE ACCESSES
  // Each access leaves its error flag and the control cycles from request to acknowledge.
  logic last_error;
  int   last_cycles;

  task automatic access(input bit bank, input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(posedge control_clock) #0.2;
    if (bank) begin
      bank_reg_request = 1'b1;
      bank_reg_write = write;
      bank_reg_address = address;
      bank_reg_write_data = data;
    end else begin
      reg_request = 1'b1;
      reg_write = write;
      reg_address = address;
      reg_write_data = data;
    end
    @(posedge control_clock) #0.2;
    bank_reg_request = 1'b0;
    reg_request = 1'b0;
    waited = 0;
    while (!(bank ? bank_reg_ack : reg_ack) && waited < 256) begin
      @(posedge control_clock) #0.2;
      waited++;
    end
    tb_check(waited < 256, $sformatf("no acknowledge at %h", address));
    result = bank ? bank_reg_read_data : reg_read_data;
    last_error = bank ? bank_reg_error : reg_error;
    last_cycles = waited + 1;
  endtask

  // A swap request and a shadow write strobed in the same control cycle. Both are answered at once.
  task automatic swap_beside_write(input logic [15:0] address, input logic [31:0] data, output logic swap_error,
                                   output logic write_error);
    @(posedge control_clock) #0.2;
    reg_request = 1'b1;
    reg_write = 1'b1;
    reg_address = 16'h000;
    reg_write_data = 32'h1;
    bank_reg_request = 1'b1;
    bank_reg_write = 1'b1;
    bank_reg_address = address;
    bank_reg_write_data = data;
    @(posedge control_clock) #0.2;
    reg_request = 1'b0;
    bank_reg_request = 1'b0;
    tb_check(reg_ack && bank_reg_ack, "swap request and shadow write not both acknowledged in the next cycle");
    swap_error = reg_error;
    write_error = bank_reg_error;
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, 1'b0, address, '0, value);
    tb_check_equal(value, expected, what);
    tb_check(!last_error, {what, ": read refused"});
  endtask

  logic [31:0] ignored;

  // Images are written through the shadow window and read back through it.
  logic [31:0] image0 [2048], image1 [2048];

  // A shadow write is acknowledged once the core has written it, and a read once its word is back.
  localparam int FASTEST_ACK = 7;
  localparam int SLOWEST_ACK = 10;

  task automatic load_shadow(input int image);
    int fastest = 256, slowest = 0;
    for (int word = 0; word < 2048; word++) begin
      access(1'b1, 1'b1, 16'(4 * word), image ? image1[word] : image0[word], ignored);
      tb_check(!last_error, $sformatf("shadow write %0d refused", word));
      fastest = last_cycles < fastest ? last_cycles : fastest;
      slowest = last_cycles > slowest ? last_cycles : slowest;
    end
    $display("INFO shadow writes acknowledged %0d to %0d control cycles after the request", fastest, slowest);
    tb_check(fastest >= FASTEST_ACK && slowest <= SLOWEST_ACK,
             $sformatf("shadow writes acknowledged %0d to %0d cycles after the request", fastest, slowest));
  endtask

  task automatic check_shadow(input int image, input string when);
    logic [31:0] value;
    int fastest = 256, slowest = 0;
    for (int word = 0; word < 2048; word += 37) begin
      access(1'b1, 1'b0, 16'(4 * word), '0, value);
      tb_check_equal(value, image ? image1[word] : image0[word], $sformatf("%s: shadow word %0d", when, word));
      fastest = last_cycles < fastest ? last_cycles : fastest;
      slowest = last_cycles > slowest ? last_cycles : slowest;
    end
    $display("INFO shadow reads acknowledged %0d to %0d control cycles after the request", fastest, slowest);
    tb_check(fastest >= FASTEST_ACK && slowest <= SLOWEST_ACK,
             $sformatf("%s: shadow reads acknowledged %0d to %0d cycles after the request", when, fastest, slowest));
  endtask

  // CORE SIDE
  task automatic check_read_ports(input int image, input string when);
    logic [63:0] want_walker, want_extractor;
    for (int pair = 0; pair < 1024; pair++) begin
      int other;
      other = 1023 - pair;
      @(posedge clock) #0.2;
      walker_read_enable = 1'b1;
      walker_read_pair = 10'(pair);
      extractor_read_enable = 1'b1;
      extractor_read_pair = 10'(other);
      @(posedge clock) #0.2;
      walker_read_enable = 1'b0;
      extractor_read_enable = 1'b0;
      repeat (LATENCY - 1) @(posedge clock);
      #0.1;
      want_walker = image ? {image1[2*pair+1], image1[2*pair]} : {image0[2*pair+1], image0[2*pair]};
      want_extractor = image ? {image1[2*other+1], image1[2*other]} : {image0[2*other+1], image0[2*other]};
      if (plant == 1 && pair == 5) want_walker ^= 64'h1;
      tb_check_equal(walker_read_data, want_walker, $sformatf("%s: walker pair %0d", when, pair));
      tb_check_equal(extractor_read_data, want_extractor, $sformatf("%s: extractor pair %0d", when, other));
    end
  endtask

  // Each expected lookup is {known, template, schema, address, groups, root bound, root list, root count}
  // in bits 78:0.
  logic [87:0] lookups0 [MAX_LOOKUPS], lookups1 [MAX_LOOKUPS];
  int lookup_count = 0;

  task automatic check_lookups(input int image, input logic bank, input string when);
    for (int i = 0; i < lookup_count; i++) begin
      logic [87:0] want;
      int waited;
      want = image ? lookups1[i] : lookups0[i];
      @(posedge clock) #0.2;
      lookup_request = 1'b1;
      lookup_template = want[77:62];
      lookup_schema = want[61:46];
      @(posedge clock) #0.2 lookup_request = 1'b0;
      waited = 0;
      while (!lookup_done && waited < 64) begin
        @(posedge clock) #0.2;
        waited++;
      end
      tb_check(lookup_done, $sformatf("%s: lookup %0d not done", when, i));
      tb_check_equal(lookup_known, want[78], $sformatf("%s: template %0d schema %0d known", when, want[77:62], want[61:46]));
      if (want[78]) begin
        tb_check_equal({lookup_address, lookup_group_count, lookup_root_bound, lookup_root_field_address,
                        lookup_root_field_count}, want[45:0], $sformatf("%s: template %0d fields", when, want[77:62]));
        tb_check_equal(lookup_bank, bank, $sformatf("%s: lookup bank", when));
      end
    end
  endtask

  task automatic swap(input logic new_bank, input int count, input string when);
    int waited;
    logic [31:0] status;
    waited = 0;
    while (!swap_pending && waited < 100) begin
      @(posedge clock) #0.2;
      waited++;
    end
    tb_check(swap_pending, $sformatf("%s: swap not pending", when));
    tb_check_equal(swap_bank, !new_bank, $sformatf("%s: bank before the grant", when));
    repeat ($urandom_range(5, 50)) @(posedge clock);
    #0.2 tb_check_equal(swap_bank, !new_bank, $sformatf("%s: bank changed without a grant", when));
    swap_grant = 1'b1;
    @(posedge clock) #0.2 swap_grant = 1'b0;
    waited = 0;
    while (!swap_done && waited < 20) begin
      @(posedge clock) #0.2;
      waited++;
    end
    tb_check(swap_done, $sformatf("%s: no swap_done", when));
    tb_check_equal(swap_bank, new_bank, $sformatf("%s: bank after the swap", when));
    tb_check_equal(swap_count, count, $sformatf("%s: swap count", when));
    @(posedge clock) #0.2 tb_check(!swap_pending, $sformatf("%s: still pending", when));
    // Shadow writes are refused until status bit 1 reads clear, so the host polls it.
    waited = 0;
    do begin
      access(1'b0, 1'b0, 16'h004, '0, status);
      waited++;
    end while (status[1] && waited < 10);
    tb_check(!status[1], $sformatf("%s: status bit 1 still set", when));
  endtask

  string scenario = "swaps";
  string files [4];
  int plant = 0;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("lookup_count=%d", lookup_count));
    if (!$value$plusargs("image0=%s", files[0]) || !$value$plusargs("image1=%s", files[1])
        || !$value$plusargs("lookups0=%s", files[2]) || !$value$plusargs("lookups1=%s", files[3]))
      $fatal(1, "image and lookup files are required");
    $readmemh(files[0], image0);
    $readmemh(files[1], image1);
    $readmemh(files[2], lookups0, 0, lookup_count - 1);
    $readmemh(files[3], lookups1, 0, lookup_count - 1);
    fork tb_watchdog(20ms); join_none

    #1 reset = 1'b1;
    control_reset = 1'b1;
    #(200.3);
    @(posedge control_clock) #0.1 control_reset = 1'b0;
    @(posedge clock) #0.1 reset = 1'b0;
    repeat (10) @(posedge control_clock);

    // First load and swap: bank 0 is active after the board reset.
    load_shadow(0);
    check_shadow(0, "first load");
    case (scenario)
      "swaps": begin
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        swap(1'b1, 1, "first swap");
        check_lookups(0, 1'b1, "first image");
        check_read_ports(0, "first image");
        load_shadow(1);
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        swap(1'b0, 2, "second swap");
        check_lookups(1, 1'b0, "second image");
        check_read_ports(1, "second image");
        check_shadow(0, "shadow after two swaps");
      end
      // The request is written while the core domain is in reset, and the pending swap must
      // survive it with the active bank unchanged.
      "core_reset": begin
        #3.3 reset = 1'b1;
        repeat (5) @(posedge control_clock);
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        repeat (300) @(posedge clock);
        tb_check_equal(swap_bank, 1'b0, "bank changed during the core reset");
        @(posedge clock) #0.1 reset = 1'b0;
        swap(1'b1, 1, "swap after the core reset");
        check_lookups(0, 1'b1, "after the core reset");
        // A core reset with a swap pending leaves it pending.
        load_shadow(1);
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        repeat (20) @(posedge clock);
        #3.3 reset = 1'b1;
        repeat (40) @(posedge clock);
        @(posedge clock) #0.1 reset = 1'b0;
        tb_check_equal(swap_bank, 1'b1, "bank changed by a core reset with a swap pending");
        swap(1'b0, 2, "pending swap after a core reset");
        check_lookups(1, 1'b0, "second image");
      end
      // Shadow writes made while a swap is pending must not reach the bank that becomes active.
      "write_while_pending": begin
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        repeat (10) @(posedge control_clock);
        for (int word = 0; word < 2048; word += 101) begin
          access(1'b1, 1'b1, 16'(4 * word), ~image0[word], ignored);
          tb_check(last_error, $sformatf("shadow write %0d while pending not refused", word));
        end
        swap(1'b1, 1, "swap after writes while pending");
        check_read_ports(0, "active bank after writes while pending");
        check_lookups(0, 1'b1, "first image");
      end
      // The decoder's control_reset is the configuration reset (board reset or loss of lock), because a
      // control-domain reset does not reach the units' registers. It changes neither the active bank nor the
      // shadow contents, and it clears the counters as a board reset does.
      "control_reset": begin
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        swap(1'b1, 1, "first swap");
        load_shadow(1);
        repeat (37) begin
          @(posedge clock) #0.2 count_message = 1'b1;
          @(posedge clock) #0.2 count_message = 1'b0;
        end
        repeat (20) @(posedge control_clock);
        access(1'b0, 1'b0, 16'h020, '0, value);
        tb_check_equal(value, 32'd37, "message counter");
        #2.1 control_reset = 1'b1;
        repeat (5) @(posedge control_clock);
        #0.1 control_reset = 1'b0;
        repeat (10) @(posedge control_clock);
        tb_check_equal(swap_bank, 1'b1, "bank after a control reset");
        check_shadow(1, "shadow after a control reset");
        check_lookups(0, 1'b1, "active after a control reset");
        access(1'b0, 1'b0, 16'h008, '0, value);
        tb_check_equal(value, 32'd1, "swap count register after a control reset");
        access(1'b0, 1'b0, 16'h020, '0, value);
        tb_check_equal(value, 32'd0, "message counter after a configuration reset");
      end
      // A shadow write strobed in the cycle of the swap request, one while the swap is pending and a
      // second swap request are refused. Neither word reaches the bank that becomes active.
      "refusals": begin
        logic swap_error, write_error;
        swap_beside_write(16'(4 * 10), ~image0[10], swap_error, write_error);
        tb_check(!swap_error, "swap request refused");
        tb_check_equal(write_error, plant == 2 ? 1'b0 : 1'b1, "shadow write beside the swap request");
        access(1'b1, 1'b1, 16'(4 * 20), ~image0[20], ignored);
        tb_check(last_error, "shadow write while the swap is pending not refused");
        access(1'b0, 1'b1, 16'h000, 32'h1, ignored);
        tb_check(last_error, "swap request while one is pending not refused");
        access(1'b0, 1'b1, 16'h000, 32'h0, ignored);
        tb_check(!last_error, "write of 0 to the swap register refused");
        access(1'b1, 1'b0, 16'(4 * 20), '0, value);
        tb_check(!last_error, "shadow read while the swap is pending refused");
        tb_check_equal(value, image0[20], "shadow word after a refused write");
        read_register(16'h004, 32'h6, "status with a swap pending and writes dropped");
        read_register(16'h00C, 32'd2, "writes dropped while pending");
        read_register(16'h014, 32'd1, "swap requests refused while pending");
        swap(1'b1, 1, "swap after refused writes");
        check_read_ports(0, "active bank after refused writes");
        check_lookups(0, 1'b1, "first image");
        access(1'b1, 1'b1, 16'(4 * 10), image1[10], ignored);
        tb_check(!last_error, "shadow write after the swap refused");
        access(1'b1, 1'b0, 16'(4 * 10), '0, value);
        tb_check_equal(value, image1[10], "shadow write after the swap");
      end
      // A shadow write while the core domain is in reset is refused. A write that a core reset meets is
      // either acknowledged without error and in the bank after the reset, or refused.
      "core_reset_refusals": begin
        int accepted = 0, refused = 0;
        #3.3 reset = 1'b1;
        repeat (5) @(posedge control_clock);
        access(1'b1, 1'b1, 16'(4 * 30), ~image0[30], ignored);
        tb_check(last_error, "shadow write in a core reset not refused");
        access(1'b1, 1'b0, 16'(4 * 30), '0, value);
        tb_check(!last_error && value == '0, "shadow read in a core reset");
        read_register(16'h004, 32'h8, "status in a core reset");
        @(posedge clock) #0.1 reset = 1'b0;
        repeat (10) @(posedge control_clock);
        access(1'b1, 1'b0, 16'(4 * 30), '0, value);
        tb_check_equal(value, plant == 3 ? ~image0[30] : image0[30], "shadow word after a write refused in a core reset");
        for (int offset = 0; offset < 16; offset++) begin
          logic [31:0] word_value;
          logic        error;
          word_value = $urandom;
          fork
            begin
              repeat (offset + 1) @(posedge control_clock);
              #3.3 reset = 1'b1;
            end
          join_none
          access(1'b1, 1'b1, 16'(4 * (100 + offset)), word_value, ignored);
          error = last_error;
          wait (reset);
          repeat (20) @(posedge clock);
          @(posedge clock) #0.1 reset = 1'b0;
          repeat (10) @(posedge control_clock);
          access(1'b1, 1'b0, 16'(4 * (100 + offset)), '0, value);
          $display("INFO core reset %0d cycles after the write request: %s, word %s", offset,
                   error ? "refused" : "acknowledged", value == word_value ? "written" : "not written");
          if (error)
            refused++;
          else begin
            accepted++;
            tb_check_equal(value, word_value, $sformatf("acknowledged write lost to a core reset %0d cycles later", offset));
          end
        end
        tb_check(accepted > 0 && refused > 0, $sformatf("%0d writes acknowledged and %0d refused", accepted, refused));
        read_register(16'h010, 32'(1 + refused), "writes refused in a core reset");
        read_register(16'h00C, 32'd0, "writes dropped while pending");
      end
      default: tb_check(0, {"unknown scenario ", scenario});
    endcase
    tb_finish();
  end

endmodule
