// Subscription store between two clocks with a reader of its IDs and counts, for the crossing check tests.
module store_case (
  input  logic       clock_a,        // 100 MHz pin, the writing domain
  input  logic       clock_b,        // 100 MHz pin, the reading domain
  input  logic       osc,            // 25 MHz pin, PLL reference for clock_c
  input  logic       reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] data_pins,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] status
);

  // CLOCKS
  // VCO 600 MHz = 25 MHz x 24 / 1, CLKOP 600 / 12 = 50 MHz.
  logic clock_c;
  logic locked;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (2),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (12),
    .CLKOP_CPHASE (11),
    .CLKOP_FPHASE (0)
  ) pll (
    .CLKI         (osc),
    .CLKFB        (clock_c),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clock_c),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // RESETS
  logic reset_a;
  logic reset_b;
  logic reset_c;

  reset_sync reset_a_sync (.clock(clock_a), .reset_in(!reset_n), .reset_out(reset_a));
  reset_sync reset_b_sync (.clock(clock_b), .reset_in(!reset_n), .reset_out(reset_b));
  reset_sync reset_c_sync (.clock(clock_c), .reset_in(!reset_n | !locked), .reset_out(reset_c));

  // WRITER
  // A counter writes every slot of the shadow bank and its count, then asks
  // for a change, and waits while it is pending.
  logic [7:0]  step;
  logic        id_write;
  logic        count_write;
  logic        change_write;
  logic        change_pending;
  logic        wanted_enable;
  logic        wanted_bank;
  logic [3:0]  bank_count [2];

  assign id_write     = !change_pending && step[7:4] == 4'd0;
  assign count_write  = !change_pending && step == 8'h10;
  assign change_write = !change_pending && step == 8'h12;

  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a)
      step <= '0;
    else if (!change_pending)
      step <= step + 1'b1;

  // READER
  // The reader answers a request some cycles after it sees it and reads one
  // slot a cycle meanwhile.
  logic        request_seen;
  logic        answer;
  logic [2:0]  read_slot;
  logic [31:0] read_id;
  logic [31:0] id_seen;
  logic [3:0]  count_seen;
  logic        enable_seen;
  logic [7:0]  checksum_b;
  logic        request_raw;     // planted toggle read only

  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      answer     <= 1'b0;
      read_slot  <= '0;
      checksum_b <= '0;
    end else begin
      read_slot <= read_slot + 1'b1;
      if (read_slot == 3'd7)
        answer <= request_seen;
      checksum_b <= checksum_b ^ id_seen[7:0] ^ id_seen[31:24] ^ {3'd0, enable_seen, count_seen};
    end

  always_ff @(posedge clock_b) begin
    id_seen     <= read_id;
    count_seen  <= bank_count[answer];
    enable_seen <= wanted_enable ^ wanted_bank;
  end

  subscription_store #(
    .CAPACITY (8)
  ) store (
    .control_clock  (clock_a),
    .control_reset  (reset_a),
    .id_write,
    .id_slot        (step[2:0]),
    .id_value       ({step, ~step, step, 8'h5A}),
    .count_write,
    .count_value    (4'd8),
    .change_write,
    .change_enable  (1'b1),
    .change_swap    (1'b1),
    .wanted_enable,
    .wanted_bank,
    .bank_count,
    .change_pending,
    .clock          (clock_b),
    .answer,
    .request_seen,
    .read_bank      (answer),
    .read_slot,
    .read_id
`ifdef PLANT_TOGGLE_READ
    ,
    .request_out    (request_raw)
`endif
  );

  // STATUS
  logic [7:0] status_b;
  logic [7:0] planted;

  always_ff @(posedge clock_b)
    status_b <= checksum_b;

  assign status = status_b ^ planted;

  // PLANTED FAULTS

`ifdef PLANT_RAM_OUTSIDE
  // A copy of the IDs outside the store, read by the other clock.
  logic [7:0] stray_ram [16];
  logic [7:0] stray_b;

  always_ff @(posedge clock_a)
    if (id_write)
      stray_ram[step[3:0]] <= step;

  always_ff @(posedge clock_b)
    stray_b <= stray_ram[{1'b0, read_slot}];

  assign planted = stray_b;
`elsif PLANT_THIRD_DOMAIN
  // The store read from a domain into which it brings no request.
  logic [7:0] stray_c;

  always_ff @(posedge clock_c or posedge reset_c)
    if (reset_c)
      stray_c <= '0;
    else
      stray_c <= stray_c ^ read_id[15:8];

  assign planted = stray_c;
`elsif PLANT_TOGGLE_READ
  // The request toggle read without its synchronizer.
  logic stray_b;

  always_ff @(posedge clock_b)
    stray_b <= request_raw;

  assign planted = {7'd0, stray_b};
`else
  assign planted = '0;
`endif

`ifndef PLANT_TOGGLE_READ
  assign request_raw = 1'b0;
`endif

endmodule
