// Feed PHY model: drives one RGMII receive port from a command file on its own drifting clock.
`timescale 1ps/1fs
module tb_rgmii_source #(
  parameter int LINE = 0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  // CLOCK
  real ppm = 0.0;
  real drift = 0.0;                  // ppm per ms, turned back at the limits
  real last_update = 0.0;

  function automatic real next_period();
    real now_ps = $realtime;
    ppm += drift * (now_ps - last_update) / 1.0e9;
    last_update = now_ps;
    if (ppm > 100.0) begin ppm = 200.0 - ppm; drift = -drift; end
    if (ppm < -100.0) begin ppm = -200.0 - ppm; drift = -drift; end
    return 8000.0 * (1.0 + ppm * 1.0e-6);
  endfunction

  // FIRST ACCESS AFTER A RESET
  // The first frame byte after an awaited reset must reach the pins at the first edge of this line's
  // clock that comes a quarter period or more after the release, because the data is set up a quarter
  // period ahead of its edge. For a reset of this line's own domain that is the next edge.
  int  awaited = -1;
  real awaited_release = 0.0;

  task automatic await_release(input string domain);
    int          index = tb_pkg::domain_index(domain);
    int unsigned count;
    if (index < 0) begin
      tb_pkg::fail($sformatf("line %0d: unknown domain %s", LINE, domain));
      return;
    end
    count = tb_pkg::reset_releases[index];
    wait (tb_pkg::reset_releases[index] != count);
    awaited = index;
    awaited_release = tb_pkg::reset_released_at[index];
  endtask

  function automatic void first_edge();
    real delay = $realtime - awaited_release;
    real own = 8000.0 * (1.0 + ppm * 1.0e-6);
    tb_pkg::check(delay <= 1.25 * own + 100.0,
                  $sformatf("line %0d: first byte %0.1f ns after the reset ended, later than the first cycle", LINE,
                            delay / 1000.0));
    $display("ACCESS line %0d: first byte at the pins %0.1f ns after the reset of domain %0d ended", LINE,
             delay / 1000.0, awaited);
    awaited = -1;
  endfunction

  // One receive clock cycle carrying a byte. Data changes a quarter period before each edge, as from a
  // PHY that delays RXC internally.
  task automatic drive_byte(input byte unsigned data, input bit valid, input bit error_flag,
                            input int unsigned mark);
    real quarter = next_period() / 4.0;
    rxd = data[3:0];
    rx_ctl = valid;
    #(quarter);
    rxc = 1'b1;
    if (valid && awaited >= 0) first_edge();
    #(quarter);
    rxd = data[7:4];
    rx_ctl = valid ^ error_flag;
    #(quarter);
    rxc = 1'b0;
    if (mark != 0) tb_pkg::set_mark(LINE, mark, $realtime);
    #(quarter);
  endtask

  task automatic drive_idle();
    drive_byte(8'h00, 1'b0, 1'b0, 0);
  endtask

  // The pins keep their last values while the clock is stopped.
  task automatic stop_clock(input real duration);
    rxc = 1'b0;
    #(duration);
    last_update = $realtime;
  endtask

  string path;
  int    file;

  // Frame bytes queued by a host model when no command file is given. Bit 8 marks a frame byte.
  bit [8:0] transmit[$];

  initial begin
    string            command;
    string            text;
    int               count;
    int               hold;
    int               index;
    int unsigned      mark;
    real              value;
    byte unsigned     data[$];
    int unsigned      marks[int];
    bit               errors[int];

    rxc = 0;
    rxd = 0;
    rx_ctl = 0;
    if (!$value$plusargs($sformatf("line%0d=%%s", LINE), path)) begin
      forever begin
        bit [8:0] entry;
        if (transmit.size() != 0) begin
          entry = transmit.pop_front();
          drive_byte(entry[7:0], entry[8], 1'b0, 0);
        end else
          drive_idle();
      end
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_pkg::fail($sformatf("line %0d: cannot open %s", LINE, path));
      forever drive_idle();
    end

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "P": begin
          void'($fscanf(file, "%f %f", ppm, drift));
          last_update = $realtime;
        end
        "G": while (!tb_pkg::go) drive_idle();
        "W": begin
          void'($fscanf(file, "%f", value));
          while ($realtime < tb_pkg::go_time + value) drive_idle();
        end
        "M": begin
          void'($fscanf(file, "%d %d", index, mark));
          marks[index] = mark;
        end
        "R": begin
          void'($fscanf(file, "%d", index));
          errors[index] = 1;
        end
        "F": begin
          void'($fscanf(file, "%d %d %s", count, hold, text));
          tb_pkg::hex_to_bytes(text, data);
          if (data.size() != count) tb_pkg::fail($sformatf("line %0d: frame of %0d bytes, %0d given", LINE, count, data.size()));
          foreach (data[i])
            drive_byte(data[i], 1'b1, errors.exists(i), marks.exists(i) ? marks[i] : 0);
          marks.delete();
          errors.delete();
        end
        "I": begin
          void'($fscanf(file, "%d", count));
          repeat (count) drive_idle();
        end
        "A": begin
          void'($fscanf(file, "%s", text));
          fork
            await_release(text);
          join_none
          while (awaited < 0) drive_idle();
        end
        "S": begin
          void'($fscanf(file, "%f", value));
          stop_clock(value);
        end
        "E": break;
        default: tb_pkg::fail($sformatf("line %0d: unknown command %s", LINE, command));
      endcase
    end
    $fclose(file);
    forever drive_idle();
  end

endmodule
