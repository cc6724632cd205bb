package telemetry_tb_pkg;

  localparam int PIPES = 8;
  localparam int MAX_CYCLES = 40000;
  localparam int MAX_SEQ = 4096;
  localparam int LATENCY_LIMIT = 11;

  // first-beat latency with the MAC always ready, into an empty pipeline and at worst
  localparam int LATENCY_EMPTY = 9;
  localparam int LATENCY_MAX = 10;

  // sizes of the case memories, each with its count line
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_REPORTS = 8192;
  localparam int MAX_CONFIG = 2048;
  localparam int MAX_TABLE = 4096;
  localparam int MAX_SCRIPT = 512;

  // time windows around the tod_ns driven by the bench, in ns
  localparam longint TIME_BEHIND = 48;
  localparam longint TIME_AHEAD = 20;

  // cycles after the first rising edge that samples rst_n high
  localparam int TM_READY_CYCLES = 134;
  localparam int CFG_READY_CYCLES = 135;

  // LFSR steps from 0x00000001 in the first cycle with tm<n>_ready high after a core reset
  localparam int LFSR_READY_STEPS = 129;

  // forced slot under continuous first beats, after the request's last word, plus one per column
  localparam int FORCED_SLOT_CYCLES = 23;

  // input packet, repeated count times, with its expected output in two variants
  typedef struct packed {
    logic [2:0]  pipe;
    logic [3:0]  phase;
    logic [15:0] seq;
    logic [15:0] count;
    logic [7:0]  gap;
    logic [3:0]  beat_gap;
    logic [19:0] in_beat;
    logic [13:0] len;
    logic [6:0]  queue;
    logic [7:0]  queue_span;
    logic [7:0]  queue_offset;
    logic [15:0] qdepth;
    logic [15:0] qdepth_step;
    logic [15:0] port;
    logic [31:0] ts_delay;
    logic [3:0]  split;
    logic [19:0] out_beat_a;
    logic [19:0] out_beat_b;
    logic [14:0] out_len_a;
    logic [14:0] out_len_b;
    logic [7:0]  header_len;
    logic [7:0]  off_ingress;
    logic [7:0]  off_ingress2;
    logic [7:0]  off_egress;
    logic [7:0]  off_hop;
    logic [7:0]  off_ts;
    logic        mark_a;
    logic        mark_b;
    logic [1:0]  rate_class;
    logic [15:0] probability;
    logic        report;
    // first beat held back until R in its handshake cycle is random_target
    logic        wait_random;
    logic [15:0] random_target;
    logic [3:0]  spare;
  } packet_rec_t;

  typedef struct packed {
    logic [2:0]   pipe;
    logic [15:0]  seq;
    logic [127:0] report;
    logic [12:0]  spare;
  } report_rec_t;

  // configuration stream: words to send and responses to expect
  typedef enum logic [3:0] {
    CFG_SEND   = 4'd0,
    CFG_EXPECT = 4'd1,
    CFG_WAIT   = 4'd2,
    CFG_POLL   = 4'd3,
    CFG_RESET_WAIT = 4'd4
  } cfg_kind_t;

  typedef enum logic [3:0] {
    CHECK_EXACT  = 4'd0,
    CHECK_TIME   = 4'd1,
    CHECK_TABLE  = 4'd2,
    CHECK_TALLY  = 4'd3,
    CHECK_MASKED = 4'd4,
    CHECK_ANY    = 4'd5
  } check_t;

  typedef enum logic [3:0] {
    TALLY_MARKS     = 4'd1,
    TALLY_DISCARDED = 4'd2,
    TALLY_SENT      = 4'd3,
    TALLY_DROPPED   = 4'd4,
    TALLY_EXPORT    = 4'd5
  } tally_t;

  typedef struct packed {
    cfg_kind_t   kind;
    logic [7:0]  group;
    logic [63:0] word;
    logic [63:0] data;
    logic [63:0] mask;
    logic        sop;
    logic        eop;
    check_t      check;
    logic [3:0]  split;
    logic [2:0]  pipe;
    logic [6:0]  queue;
    tally_t      tally;
    logic [5:0]  shift;
    logic        negate;
    logic        allow_zero;
    logic [15:0] table_base;
    logic [15:0] kmin;
    logic [15:0] kmax;
    logic [7:0]  section;
    logic [15:0] wait_cycles;
    logic        forced;
    logic [10:0] spare;
  } cfg_rec_t;

  typedef enum logic [7:0] {
    SC_END          = 8'd0,
    SC_WAIT         = 8'd1,
    SC_CFG          = 8'd2,
    SC_CFG_START    = 8'd3,
    SC_CFG_JOIN     = 8'd4,
    SC_TRAFFIC      = 8'd5,
    SC_DRAIN        = 8'd6,
    SC_TRIGGER      = 8'd7,
    SC_CORE_RESET   = 8'd8,
    SC_TOD_RESET    = 8'd9,
    SC_MAC_MODE     = 8'd10,
    SC_EXP_MODE     = 8'd11,
    SC_WINDOW_START = 8'd12,
    SC_WINDOW_END   = 8'd13,
    SC_WAIT_READY   = 8'd14,
    SC_REPORT_MODE  = 8'd15,
    SC_RATE_CHECK   = 8'd16,
    SC_EXPORT_DRAIN = 8'd17,
    SC_TOD_SET      = 8'd18,
    SC_FLUSH_CHECK  = 8'd19,
    SC_CFG_OUT_MODE = 8'd20,
    SC_FAIRNESS     = 8'd21,
    SC_WRAP_CHECK   = 8'd22,
    SC_TOD_WAIT     = 8'd23,
    SC_STALL_CHECK  = 8'd24,
    SC_TOD_RATE     = 8'd25,
    SC_TOD_START    = 8'd26
  } script_op_t;

  typedef struct packed {
    script_op_t  op;
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [63:0] d;
    logic [7:0]  spare;
  } script_rec_t;

  // marking classes of a packet record
  localparam logic [1:0] RATE_NONE = 2'd0;
  localparam logic [1:0] RATE_COUNTED = 2'd1;
  localparam logic [1:0] RATE_EXACT = 2'd2;
  // depth set by the driver to R + probability, so that P lands next to R
  localparam logic [1:0] RATE_AIMED = 2'd3;

  // ready patterns of the MAC, export and response ports
  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_LOW = 2'd2;

  // names of the specification's sections, indexed by the generator's section numbers
  function automatic string section_name(int index);
    case (index)
      0: return "Configuration";
      1: return "Top registers";
      2: return "Partition registers";
      3: return "Statistics";
      4: return "Configuration slots";
      5: return "Memory test";
      6: return "Reports";
      7: return "Export";
      8: return "Time of day";
      9: return "Core reset";
      10: return "Marking";
      11: return "Packets";
      12: return "Metadata";
      13: return "Time-sync reset";
      14: return "Latency and throughput";
      15: return "Parsing";
      default: return "Interface specification";
    endcase
  endfunction

endpackage
