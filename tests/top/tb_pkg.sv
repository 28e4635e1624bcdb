// Shared state of the top-level testbench: check counters, pin times of marked bytes, start release.
`timescale 1ps/1fs
package tb_pkg;

  // CHECK COUNTERS
  int unsigned checks = 0;
  int unsigned errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 100) $display("FAIL %0.3f us: %s", $realtime / 1.0e6, message);
    end
  endfunction

  function automatic void fail(string message);
    check(0, message);
  endfunction

  // MARKED BYTE TIMES
  realtime mark_time_0[int unsigned];
  realtime mark_time_1[int unsigned];
  realtime mark_time_2[int unsigned];
  realtime mark_time_3[int unsigned];

  function automatic void set_mark(int line, int unsigned mark, realtime time_ps);
    case (line)
      0: mark_time_0[mark] = time_ps;
      1: mark_time_1[mark] = time_ps;
      2: mark_time_2[mark] = time_ps;
      default: mark_time_3[mark] = time_ps;
    endcase
  endfunction

  // Returns a negative time for a mark that was never driven.
  function automatic realtime get_mark(int line, int unsigned mark);
    case (line)
      0: return mark_time_0.exists(mark) ? mark_time_0[mark] : -1.0;
      1: return mark_time_1.exists(mark) ? mark_time_1[mark] : -1.0;
      2: return mark_time_2.exists(mark) ? mark_time_2[mark] : -1.0;
      default: return mark_time_3.exists(mark) ? mark_time_3[mark] : -1.0;
    endcase
  endfunction

  // START OF TRAFFIC
  bit go = 0;
  realtime go_time = 0;
  bit channel_done[2] = '{0, 0};

  // DOMAIN RESETS
  // Order of the domain reset register: rx0 to rx4, tx, core, ctrl, link0, link1.
  localparam int DOMAINS = 10;
  int unsigned reset_releases[DOMAINS];
  realtime     reset_released_at[DOMAINS];

  function automatic int domain_index(string name);
    case (name)
      "rx0": return 0;
      "rx1": return 1;
      "rx2": return 2;
      "rx3": return 3;
      "rx4": return 4;
      "tx": return 5;
      "core": return 6;
      "ctrl": return 7;
      "link0": return 8;
      "link1": return 9;
      default: return -1;
    endcase
  endfunction

  // CRC
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    for (int b = 0; b < 4; b++) begin
      crc ^= {word[8*b +: 8], 8'h00};
      for (int i = 0; i < 8; i++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // HEX TEXT
  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  function automatic void hex_to_bytes(string text, ref byte unsigned data[$]);
    data.delete();
    for (int i = 0; i + 1 < text.len(); i += 2)
      data.push_back(byte'(hex_digit(text[i]) << 4 | hex_digit(text[i + 1])));
  endfunction

endpackage
