// Top-level testbench: drives every RGMII port at the pins and checks both LVDS links against the model.
`timescale 1ps/1fs
module tb_top;

  // BOARD
  logic        osc_25m = 0;
  logic        board_reset_n = 0;
  logic [7:0]  led;

  // FEED PORTS
  logic [3:0]  feed_rxc;
  logic [15:0] feed_rxd;
  logic [3:0]  feed_rx_ctl;
  logic [3:0]  feed_txc;
  logic [15:0] feed_txd;
  logic [3:0]  feed_tx_ctl;
  logic        feed_mdc;
  wire         feed_mdio;
  logic [3:0]  feed_phy_reset_n;
  logic [3:0]  feed_phy_interrupt_n = '1;

  // MANAGEMENT PORT
  logic        mgmt_rxc;
  logic [3:0]  mgmt_rxd;
  logic        mgmt_rx_ctl;
  logic        mgmt_txc;
  logic [3:0]  mgmt_txd;
  logic        mgmt_tx_ctl;
  logic        mgmt_mdc;
  wire         mgmt_mdio;
  logic        mgmt_phy_reset_n;
  logic        mgmt_phy_interrupt_n = 1'b1;

  // EGRESS LINKS
  logic [7:0]  link0_data;
  logic        link0_clock;
  logic [7:0]  link1_data;
  logic        link1_clock;

  pullup (feed_mdio);
  pullup (mgmt_mdio);

  always #(20000.0) osc_25m = ~osc_25m;

  vihren_fh_top dut (.*);

  for (genvar line = 0; line < 4; line++) begin : feeds
    tb_rgmii_source #(.LINE(line)) source (
      .rxc    (feed_rxc[line]),
      .rxd    (feed_rxd[4*line +: 4]),
      .rx_ctl (feed_rx_ctl[line])
    );
  end

  bit management_finished;

  tb_management_host management (
    .rxc      (mgmt_rxc),
    .rxd      (mgmt_rxd),
    .rx_ctl   (mgmt_rx_ctl),
    .txc      (mgmt_txc),
    .txd      (mgmt_txd),
    .tx_ctl   (mgmt_tx_ctl),
    .finished (management_finished)
  );

  tb_link_monitor #(.CHANNEL(0)) link0 (.data(link0_data), .clock(link0_clock));
  tb_link_monitor #(.CHANNEL(1)) link1 (.data(link1_data), .clock(link1_clock));

`ifndef GATE_LEVEL
  // DOMAIN RESETS
  // The testbench follows the reset controller's outputs, so that a stimulus can start in the first
  // cycle after a reset ends, and a reset pulsed by a case must fall in the window the case assumed.
  logic [9:0] domain_reset;
  assign domain_reset = {dut.resets.link_reset, dut.resets.ctrl_reset, dut.resets.core_reset,
                         dut.resets.tx_reset, dut.resets.rx_reset};

  string domain_names[10] = '{"rx0", "rx1", "rx2", "rx3", "rx4", "tx", "core", "ctrl", "link0", "link1"};
  int    window_domain[$];
  real   window_earliest[$];
  real   window_latest[$];
  int    window_hits[$];

  function automatic bit has_window(int domain);
    foreach (window_domain[i])
      if (window_domain[i] == domain) return 1;
    return 0;
  endfunction

  function automatic void reset_asserted(int domain);
    real after_go = $realtime - tb_pkg::go_time;
    bit  found = 0;
    $display("RESET %s asserted at %0.3f us after go", domain_names[domain], after_go / 1.0e6);
    foreach (window_domain[i])
      if (window_domain[i] == domain && after_go >= window_earliest[i] && after_go <= window_latest[i]) begin
        window_hits[i]++;
        found = 1;
      end
    if (has_window(domain))
      tb_pkg::check(found, $sformatf("%s reset asserted at %0.3f us, outside every window the case assumed",
                                      domain_names[domain], after_go / 1.0e6));
  endfunction

  for (genvar domain = 0; domain < 10; domain++) begin : watch
    always @(domain_reset[domain])
      if (tb_pkg::go) begin
        if (domain_reset[domain])
          reset_asserted(domain);
        else begin
          tb_pkg::reset_released_at[domain] = $realtime;
          tb_pkg::reset_releases[domain]++;
          $display("RESET %s released at %0.3f us after go", domain_names[domain],
                   ($realtime - tb_pkg::go_time) / 1.0e6);
        end
      end
  end

  // After a pulsed link reset the packer must offer an event in the first cycle that the burst buffer
  // takes words again.
  for (genvar channel = 0; channel < 2; channel++) begin : link_access
    always @(negedge domain_reset[8 + channel])
      if (tb_pkg::go && has_window(8 + channel)) begin
        do @(posedge dut.channels[channel].link.core_clock);
        while (!dut.channels[channel].link.event_ready);
        tb_pkg::check(dut.channels[channel].link.event_valid,
                      $sformatf("link %0d: no event offered in the first cycle the burst buffer took words after the reset",
                                channel));
        $display("ACCESS link %0d: burst buffer open %0.1f ns after the reset ended, event offered %0d", channel,
                 ($realtime - tb_pkg::reset_released_at[8 + channel]) / 1000.0,
                 dut.channels[channel].link.event_valid);
      end
  end

  initial begin
    string path;
    string name;
    real   earliest;
    real   latest;
    int    file;
    if ($value$plusargs("resets=%s", path)) begin
      file = $fopen(path, "r");
      while (file != 0 && $fscanf(file, "%s %f %f", name, earliest, latest) == 3) begin
        window_domain.push_back(tb_pkg::domain_index(name));
        window_earliest.push_back(earliest);
        window_latest.push_back(latest);
        window_hits.push_back(0);
      end
      if (file != 0) $fclose(file);
    end
  end

  function automatic void check_windows();
    foreach (window_domain[i])
      tb_pkg::check(window_hits[i] == 1, $sformatf("%s reset asserted %0d times in its window from %0.3f us",
                                                  domain_names[window_domain[i]], window_hits[i],
                                                  window_earliest[i] / 1.0e6));
  endfunction
`else
  function automatic void check_windows();
  endfunction
`endif

  // RUN CONTROL
  task automatic report();
    check_windows();
    link0.finish();
    link1.finish();
    if (tb_pkg::errors == 0) $display("TB_RESULT PASS checks=%0d errors=0", tb_pkg::checks);
    else $display("TB_RESULT FAIL checks=%0d errors=%0d", tb_pkg::checks, tb_pkg::errors);
    $finish;
  endtask

  initial begin
    real reset_time = 2.0e6;
    real drain = 20.0e6;
    void'($value$plusargs("reset_ps=%f", reset_time));
    void'($value$plusargs("drain_ps=%f", drain));
    #(reset_time);
    board_reset_n = 1;
    wait (management_finished);
    #(drain);
    report();
  end

  initial begin
    real limit = 10.0e9;
    void'($value$plusargs("limit_ps=%f", limit));
    #(limit);
    tb_pkg::fail("simulation time limit reached");
    report();
  end

endmodule
