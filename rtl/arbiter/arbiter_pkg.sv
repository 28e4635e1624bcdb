// Types and sequence arithmetic shared by the line arbiter and its rings.
package arbiter_pkg;

  localparam int RING_LOG2  = 11;       // 2048 ring words of 8 bytes
  localparam int QUEUE_LOG2 = 9;        // 512 packets per ring
  localparam int WINDOW_LOG2 = 16;

  typedef enum logic [2:0] {
    CLASS_EXPECTED,
    CLASS_AHEAD,
    CLASS_DUPLICATE,
    CLASS_STALE,
    CLASS_CANDIDATE
  } packet_class_t;

  typedef enum logic [2:0] {
    BEAT_START     = 3'd0,
    BEAT_DATA      = 3'd1,
    BEAT_END       = 3'd2,
    BEAT_GAP       = 3'd3,
    BEAT_RESET     = 3'd4,
    BEAT_LINE_DOWN = 3'd5,
    BEAT_LINE_UP   = 3'd6
  } beat_kind_t;

  typedef enum logic [1:0] {
    WORD_DATA    = 2'd0,
    WORD_LAST    = 2'd1,
    WORD_VERDICT = 2'd2,
    WORD_START   = 2'd3
  } feed_kind_t;

  typedef struct packed {
    logic current;      // number equals the expected one
    logic ahead;
    logic behind;
    logic later;        // sending time later than the last confirmed one
    logic same_time;
  } head_compare_t;

  // Serial comparison in a 2^16 window, and the sending times.
  function automatic head_compare_t compare_head(
    input logic [31:0] sequence_number,
    input logic [63:0] sending_time,
    input logic [31:0] expected,
    input logic [63:0] last_time
  );
    logic [31:0]   distance;
    head_compare_t compare;

    distance          = sequence_number - expected;
    compare.current   = distance == '0;
    compare.ahead     = distance != '0 && distance[31:WINDOW_LOG2] == '0;
    compare.behind    = &distance[31:WINDOW_LOG2];
    compare.later     = sending_time > last_time;
    compare.same_time = sending_time == last_time;
    return compare;
  endfunction

  // The number's place in the window, then the sending time decides between
  // a duplicate, an older session and a new one.
  function automatic packet_class_t classify(input logic synced, input head_compare_t compare);
    logic not_earlier;

    not_earlier = compare.later || compare.same_time;

    // The choices are cast because Icarus gives an enum ternary its base type.
    if (!synced)
      return CLASS_CANDIDATE;
    else if (compare.current)
      return packet_class_t'(not_earlier ? CLASS_EXPECTED : CLASS_STALE);
    else if (compare.ahead)
      return packet_class_t'(not_earlier ? CLASS_AHEAD : CLASS_STALE);
    else if (compare.behind)
      return packet_class_t'(compare.later ? CLASS_CANDIDATE : CLASS_DUPLICATE);
    else
      return packet_class_t'(not_earlier ? CLASS_CANDIDATE : CLASS_STALE);
  endfunction

endpackage
