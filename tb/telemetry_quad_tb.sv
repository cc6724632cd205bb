`timescale 1ns / 1ps

module telemetry_quad_tb;
  import telemetry_tb_pkg::*;

  localparam int FIFO_DEPTH = 256;
  localparam int REPORT_DEPTH = 1024;
  localparam int NONE_OFFSET = 255;
  localparam int INIT_CYCLES = 128;
  localparam int RESET_GRACE = 5;
  localparam int TIME_SETTLE = 200;
  localparam int STEP_BACK_SLACK = 16;
  localparam logic [127:0] REPORT_TIME_MASK = {42'd0, 64'hFFFF_FFFF_FFFF_FFFF, 22'd0};

  // clocks, resets and time
  logic clk;
  logic tod_clk;
  logic rst_n;
  logic tod_rst_n;
  logic [63:0] tod_ns;
  real period_ns;

  // pipeline ports
  logic         tm_valid [PIPES];
  logic         tm_ready [PIPES];
  logic [511:0] tm_data [PIPES];
  logic         tm_sop [PIPES];
  logic         tm_eop [PIPES];
  logic [13:0]  tm_len [PIPES];
  logic [6:0]   tm_queue [PIPES];
  logic [15:0]  tm_qdepth [PIPES];
  logic [15:0]  tm_port [PIPES];
  logic [31:0]  tm_ts [PIPES];
  logic         mac_valid [PIPES];
  logic         mac_ready [PIPES];
  logic [511:0] mac_data [PIPES];
  logic         mac_sop [PIPES];
  logic         mac_eop [PIPES];
  logic [6:0]   mac_bytes [PIPES];

  // configuration, export and test ports
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [63:0]  cfg_in_data;
  logic         cfg_in_sop;
  logic         cfg_in_eop;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [63:0]  cfg_out_data;
  logic         cfg_out_sop;
  logic         cfg_out_eop;
  logic         exp_valid;
  logic         exp_ready;
  logic [511:0] exp_data;
  logic         exp_sop;
  logic         exp_eop;
  logic [2:0]   exp_count;
  logic [34:0]  scan_out;

  telemetry_quad dut (
    .clk(clk),
    .rst_n(rst_n),
    .tod_clk(tod_clk),
    .tod_rst_n(tod_rst_n),
    .tod_ns(tod_ns),

    .tm0_valid(tm_valid[0]),
    .tm0_ready(tm_ready[0]),
    .tm0_data(tm_data[0]),
    .tm0_sop(tm_sop[0]),
    .tm0_eop(tm_eop[0]),
    .tm0_len(tm_len[0]),
    .tm0_queue(tm_queue[0]),
    .tm0_qdepth(tm_qdepth[0]),
    .tm0_port(tm_port[0]),
    .tm0_ts(tm_ts[0]),
    .mac0_valid(mac_valid[0]),
    .mac0_ready(mac_ready[0]),
    .mac0_data(mac_data[0]),
    .mac0_sop(mac_sop[0]),
    .mac0_eop(mac_eop[0]),
    .mac0_bytes(mac_bytes[0]),

    .tm1_valid(tm_valid[1]),
    .tm1_ready(tm_ready[1]),
    .tm1_data(tm_data[1]),
    .tm1_sop(tm_sop[1]),
    .tm1_eop(tm_eop[1]),
    .tm1_len(tm_len[1]),
    .tm1_queue(tm_queue[1]),
    .tm1_qdepth(tm_qdepth[1]),
    .tm1_port(tm_port[1]),
    .tm1_ts(tm_ts[1]),
    .mac1_valid(mac_valid[1]),
    .mac1_ready(mac_ready[1]),
    .mac1_data(mac_data[1]),
    .mac1_sop(mac_sop[1]),
    .mac1_eop(mac_eop[1]),
    .mac1_bytes(mac_bytes[1]),

    .tm2_valid(tm_valid[2]),
    .tm2_ready(tm_ready[2]),
    .tm2_data(tm_data[2]),
    .tm2_sop(tm_sop[2]),
    .tm2_eop(tm_eop[2]),
    .tm2_len(tm_len[2]),
    .tm2_queue(tm_queue[2]),
    .tm2_qdepth(tm_qdepth[2]),
    .tm2_port(tm_port[2]),
    .tm2_ts(tm_ts[2]),
    .mac2_valid(mac_valid[2]),
    .mac2_ready(mac_ready[2]),
    .mac2_data(mac_data[2]),
    .mac2_sop(mac_sop[2]),
    .mac2_eop(mac_eop[2]),
    .mac2_bytes(mac_bytes[2]),

    .tm3_valid(tm_valid[3]),
    .tm3_ready(tm_ready[3]),
    .tm3_data(tm_data[3]),
    .tm3_sop(tm_sop[3]),
    .tm3_eop(tm_eop[3]),
    .tm3_len(tm_len[3]),
    .tm3_queue(tm_queue[3]),
    .tm3_qdepth(tm_qdepth[3]),
    .tm3_port(tm_port[3]),
    .tm3_ts(tm_ts[3]),
    .mac3_valid(mac_valid[3]),
    .mac3_ready(mac_ready[3]),
    .mac3_data(mac_data[3]),
    .mac3_sop(mac_sop[3]),
    .mac3_eop(mac_eop[3]),
    .mac3_bytes(mac_bytes[3]),

    .tm4_valid(tm_valid[4]),
    .tm4_ready(tm_ready[4]),
    .tm4_data(tm_data[4]),
    .tm4_sop(tm_sop[4]),
    .tm4_eop(tm_eop[4]),
    .tm4_len(tm_len[4]),
    .tm4_queue(tm_queue[4]),
    .tm4_qdepth(tm_qdepth[4]),
    .tm4_port(tm_port[4]),
    .tm4_ts(tm_ts[4]),
    .mac4_valid(mac_valid[4]),
    .mac4_ready(mac_ready[4]),
    .mac4_data(mac_data[4]),
    .mac4_sop(mac_sop[4]),
    .mac4_eop(mac_eop[4]),
    .mac4_bytes(mac_bytes[4]),

    .tm5_valid(tm_valid[5]),
    .tm5_ready(tm_ready[5]),
    .tm5_data(tm_data[5]),
    .tm5_sop(tm_sop[5]),
    .tm5_eop(tm_eop[5]),
    .tm5_len(tm_len[5]),
    .tm5_queue(tm_queue[5]),
    .tm5_qdepth(tm_qdepth[5]),
    .tm5_port(tm_port[5]),
    .tm5_ts(tm_ts[5]),
    .mac5_valid(mac_valid[5]),
    .mac5_ready(mac_ready[5]),
    .mac5_data(mac_data[5]),
    .mac5_sop(mac_sop[5]),
    .mac5_eop(mac_eop[5]),
    .mac5_bytes(mac_bytes[5]),

    .tm6_valid(tm_valid[6]),
    .tm6_ready(tm_ready[6]),
    .tm6_data(tm_data[6]),
    .tm6_sop(tm_sop[6]),
    .tm6_eop(tm_eop[6]),
    .tm6_len(tm_len[6]),
    .tm6_queue(tm_queue[6]),
    .tm6_qdepth(tm_qdepth[6]),
    .tm6_port(tm_port[6]),
    .tm6_ts(tm_ts[6]),
    .mac6_valid(mac_valid[6]),
    .mac6_ready(mac_ready[6]),
    .mac6_data(mac_data[6]),
    .mac6_sop(mac_sop[6]),
    .mac6_eop(mac_eop[6]),
    .mac6_bytes(mac_bytes[6]),

    .tm7_valid(tm_valid[7]),
    .tm7_ready(tm_ready[7]),
    .tm7_data(tm_data[7]),
    .tm7_sop(tm_sop[7]),
    .tm7_eop(tm_eop[7]),
    .tm7_len(tm_len[7]),
    .tm7_queue(tm_queue[7]),
    .tm7_qdepth(tm_qdepth[7]),
    .tm7_port(tm_port[7]),
    .tm7_ts(tm_ts[7]),
    .mac7_valid(mac_valid[7]),
    .mac7_ready(mac_ready[7]),
    .mac7_data(mac_data[7]),
    .mac7_sop(mac_sop[7]),
    .mac7_eop(mac_eop[7]),
    .mac7_bytes(mac_bytes[7]),

    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_sop(cfg_in_sop),
    .cfg_in_eop(cfg_in_eop),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_sop(cfg_out_sop),
    .cfg_out_eop(cfg_out_eop),

    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .exp_sop(exp_sop),
    .exp_eop(exp_eop),
    .exp_count(exp_count),

    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(35'd0),
    .scan_out(scan_out)
  );

  // case data
  string case_dir;
  string test_name;
  bit verbose;
  int max_errors;
  logic [$bits(packet_rec_t)-1:0] packet_mem [MAX_PACKETS];
  logic [511:0] beat_mem [MAX_BEATS];
  logic [$bits(report_rec_t)-1:0] report_mem [MAX_REPORTS];
  logic [$bits(cfg_rec_t)-1:0] cfg_mem [MAX_CONFIG];
  logic [63:0] table_mem [MAX_TABLE];
  logic [$bits(script_rec_t)-1:0] script_mem [MAX_SCRIPT];
  int packet_count;
  int beat_count;
  int report_count;
  int cfg_count;
  int script_count;
  int pipe_rec [PIPES][MAX_PACKETS];
  int pipe_rec_count [PIPES];
  int pipe_report [PIPES][MAX_REPORTS];
  int pipe_report_count [PIPES];

  // bench state
  int cycle;
  int errors;
  bit started;
  int packets_checked;
  int reports_checked;
  int responses_checked;
  logic [63:0] tod_at [MAX_CYCLES];
  logic [63:0] tod_set_value;
  bit tod_set_pending;
  logic [63:0] tod_step;
  int jump_cycle;
  bit jump_back;
  bit tod_clock_on = 0;
  int tod_start_cycle;
  bit tod_held_start;

  int core_assert_cycle;
  int core_release_cycle;
  int tod_assert_cycle;
  int tod_release_cycle;
  int reset_count;
  int reset_edges;
  bit reset_request;
  int reset_request_cycles;
  int reset_hold;
  bit next_rst_n;

  int trig_pipe;
  int trig_seq;
  int trig_beat;
  bit trig_armed;
  bit trig_hit;
  bit trig_reset;

  // traffic manager drivers
  int  drv_pos [PIPES];
  int  drv_rep [PIPES];
  int  drv_beat [PIPES];
  int  drv_beats [PIPES];
  int  drv_gap [PIPES];
  int  drv_phase [PIPES];
  bit  drv_active [PIPES];
  bit  drv_cut [PIPES];
  int  drv_request [PIPES];
  bit  drv_ts_set [PIPES];
  logic [31:0] drv_ts [PIPES];
  logic [15:0] drv_qdepth [PIPES];
  bit  cut_after_reset [PIPES];
  int  discarded [PIPES];
  int  last_seq [PIPES];
  int  hs_cycle [PIPES][MAX_SEQ];
  logic [63:0] ingress_y [PIPES][MAX_SEQ];

  // egress and report times of one packet, compared once both have been seen
  bit  egress_seen [PIPES][MAX_SEQ];
  logic [31:0] egress_time [PIPES][MAX_SEQ];
  logic [31:0] egress_hop [PIPES][MAX_SEQ];
  bit  report_seen [PIPES][MAX_SEQ];
  logic [31:0] report_time_of [PIPES][MAX_SEQ];
  logic [31:0] report_hop_of [PIPES][MAX_SEQ];
  int  times_compared;

  logic         next_valid [PIPES];
  logic [511:0] next_data [PIPES];
  logic         next_sop [PIPES];
  logic         next_eop [PIPES];
  logic [13:0]  next_len [PIPES];
  logic [6:0]   next_queue [PIPES];
  logic [15:0]  next_qdepth [PIPES];
  logic [15:0]  next_port [PIPES];
  logic [31:0]  next_ts [PIPES];

  // accepted packets awaiting their output
  int acc_seq [PIPES][FIFO_DEPTH];
  int acc_rec [PIPES][FIFO_DEPTH];
  int acc_rep [PIPES][FIFO_DEPTH];
  int acc_hs [PIPES][FIFO_DEPTH];
  logic [31:0] acc_lfsr [PIPES][FIFO_DEPTH];
  bit acc_lfsr_known [PIPES][FIFO_DEPTH];
  logic [15:0] acc_qdepth [PIPES][FIFO_DEPTH];
  bit acc_empty [PIPES][FIFO_DEPTH];
  int acc_rd [PIPES];
  int acc_wr [PIPES];

  // MAC monitors
  logic [1:0] mac_mode [PIPES];
  int  mac_probability [PIPES];
  logic [31:0] mac_random [PIPES];
  logic next_mac_ready [PIPES];
  int  mac_low_cycle [PIPES];
  bit  mon_active [PIPES];
  int  mon_index [PIPES];
  bit  mon_b [PIPES];
  bit  mon_decided [PIPES];
  bit  mon_exact [PIPES];
  int  mon_beat [PIPES];
  int  mon_first [PIPES];
  bit  mon_on_time [PIPES];
  logic [1023:0] mon_buffer [PIPES];
  bit  mon_waiting [PIPES];
  logic [511:0] mon_last_data [PIPES];
  logic [8:0] mon_last_side [PIPES];
  logic [63:0] last_egress [PIPES];
  logic [63:0] last_report_time [PIPES];
  logic [63:0] last_time_now;
  int  latency_max;
  int  latency_count;

  // input stalls against packets that need an extra beat
  bit  stall_window;
  int  stall_cycles [PIPES];
  int  extra_packets [PIPES];

  // marking tallies and the LFSR as known from a core reset
  int lfsr_packets [PIPES][128];
  int lfsr_marks [PIPES][128];
  logic [31:0] lfsr_state [PIPES];
  bit lfsr_known [PIPES];
  int exact_packets;
  int exact_equal;
  int waited_packets;

  // first ready cycles after a core reset
  bit tm_ready_seen [PIPES];
  bit cfg_ready_seen;

  // splits found from the forced configuration slot
  bit split_armed [16];
  bit split_forced [16];
  bit split_found [16];
  int split_pipe [16];
  int split_arm_cycle [16];
  int split_k [16];

  // reports and export
  int  rep_fifo [PIPES][REPORT_DEPTH];
  int  rep_rd [PIPES];
  int  rep_wr [PIPES];
  int  rep_ptr [PIPES];
  int  delivered [PIPES];
  int  skipped [PIPES];
  bit  drop_mode;
  int  export_beats;
  int  export_last_cycle;
  bit  flush_check;
  int  flush_cycles;
  int  flush_slack;
  logic [1:0] exp_mode;
  int  exp_probability;
  logic [31:0] exp_random;
  logic next_exp_ready;
  bit  exp_waiting;
  logic [516:0] exp_last;

  // configuration port
  logic [1:0] cfg_out_mode;
  int  cfg_out_probability;
  logic [31:0] cfg_out_random;
  logic next_cfg_out_ready;
  logic [63:0] rsp_word0 [64];
  logic [63:0] rsp_word1 [64];
  int  rsp_cycle [64];
  int  rsp_rd;
  int  rsp_wr;
  bit  rsp_second;
  logic [63:0] rsp_first;
  bit  cfg_waiting;
  logic [65:0] cfg_last;
  bit  cfg_busy;
  logic [63:0] cfg_request;

  // memory test, as seen at the ports
  bit  test_requested [PIPES];
  int  test_request_cycle [PIPES];
  int  test_low_cycle [PIPES];

  // throughput window
  bit  window_active;
  int  window_start;
  int  window_cycles;
  longint window_bytes [PIPES];
  real window_start_ns;
  real window_end_ns;
  real throughput_gbps;

  // checking functions
  function automatic void fail(string section, string message);
    $display("BENCH FAIL (%s) cycle %0d: %s", section, cycle, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic packet_rec_t rec_at(int index);
    return packet_rec_t'(packet_mem[index]);
  endfunction

  function automatic report_rec_t report_at(int index);
    return report_rec_t'(report_mem[index]);
  endfunction

  function automatic cfg_rec_t cfg_at(int index);
    return cfg_rec_t'(cfg_mem[index]);
  endfunction

  function automatic script_rec_t script_at(int index);
    return script_rec_t'(script_mem[index]);
  endfunction

  function automatic int beats_for(int length);
    return length <= 64 ? 1 : (length + 63) / 64;
  endfunction

  function automatic int queue_for(packet_rec_t r, int rep);
    int span;
    span = r.queue_span == 0 ? 1 : int'(r.queue_span);
    return (int'(r.queue) + (int'(r.queue_offset) + rep) % span) % 128;
  endfunction

  function automatic logic [15:0] qdepth_for(packet_rec_t r, int rep);
    return r.qdepth + 16'(rep * int'(r.qdepth_step));
  endfunction

  function automatic logic [31:0] step_random(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  // the profile of an aimed queue has thresholds 0 and 0xFFFF and slope 1, so P is the depth
  function automatic logic [15:0] probability_of(packet_rec_t r, logic [15:0] qdepth);
    return r.rate_class == RATE_AIMED ? qdepth : r.probability;
  endfunction

  function automatic logic [63:0] field_of(logic [1023:0] buffer, int offset, int size);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < size; i++) value = (value << 8) | 64'(buffer[8 * (offset + i) +: 8]);
    return value;
  endfunction

  // time windows
  function automatic bit overlaps(int low, int high, int from, int to);
    return high >= from && low <= to;
  endfunction

  function automatic bit time_uncertain(int low, int high);
    return overlaps(low, high, core_assert_cycle, core_release_cycle + TM_READY_CYCLES - 1)
        || overlaps(low, high, tod_assert_cycle, tod_release_cycle + TIME_SETTLE);
  endfunction

  // A reset held from power-up acts only once tod_clk runs, so the same grace follows the clock's start.
  function automatic bit time_invalid(int low, int high);
    return tod_assert_cycle >= 0 && low >= tod_assert_cycle + 24 && high <= tod_release_cycle
        && !overlaps(low, high, tod_start_cycle, tod_start_cycle + 23);
  endfunction

  function automatic logic [63:0] time_lower(int at);
    if (!jump_back && at >= jump_cycle && at < jump_cycle + 100 && jump_cycle > 0)
      return tod_at[jump_cycle - 1] - 64'(TIME_BEHIND);
    return tod_at[at] - 64'(TIME_BEHIND);
  endfunction

  // A time taken just before the core saw a time-sync reset can still be in flight when the source
  // steps back, so the old upper bound holds for a few cycles after such a step.
  function automatic logic [63:0] time_upper(int at);
    if (jump_back && at >= jump_cycle && at < jump_cycle + STEP_BACK_SLACK && jump_cycle > 0)
      return tod_at[jump_cycle - 1] + 64'(TIME_AHEAD);
    return tod_at[at] + 64'(TIME_AHEAD);
  endfunction

  // Times taken until shortly after a time-sync release can still be on the old sample, so they are
  // not ordered against those that follow.
  function automatic bit before_release(int taken);
    return taken < tod_release_cycle + STEP_BACK_SLACK && cycle >= tod_release_cycle;
  endfunction

  function automatic bit in_window(logic [63:0] value, logic [63:0] low, logic [63:0] high);
    return value >= low && value <= high;
  endfunction

  function automatic bit in_window32(logic [31:0] value, logic [63:0] low, logic [63:0] high);
    logic [31:0] distance;
    distance = value - low[31:0];
    return 64'(distance) <= high - low;
  endfunction

  function automatic string byte_section(packet_rec_t r, int offset, int inserted);
    int header;
    header = int'(r.header_len);
    if (offset == header + 1 || offset == header + 10 || offset == header + 11) return "Marking";
    if (offset == header + 2 || offset == header + 3) return "Metadata";
    if (offset >= header + 24 && offset < header + 40 + inserted) return "Metadata";
    if (offset >= header + 40 && inserted > 0) return "Metadata";
    return "Packets";
  endfunction

  // drivers
  function automatic void load_packet(int p);
    packet_rec_t r;
    r = rec_at(pipe_rec[p][drv_pos[p]]);
    drv_beat[p] = 0;
    drv_beats[p] = beats_for(int'(r.len));
    drv_gap[p] = int'(r.gap);
    drv_ts_set[p] = 0;
  endfunction

  function automatic void start_phase(int p, int phase);
    drv_active[p] = 0;
    drv_phase[p] = phase;
    for (int i = 0; i < pipe_rec_count[p]; i++) begin
      if (int'(rec_at(pipe_rec[p][i]).phase) == phase) begin
        drv_pos[p] = i;
        drv_rep[p] = 0;
        drv_active[p] = 1;
        load_packet(p);
        break;
      end
    end
  endfunction

  function automatic void next_packet(int p);
    packet_rec_t r;
    r = rec_at(pipe_rec[p][drv_pos[p]]);
    drv_rep[p]++;
    if (drv_rep[p] >= int'(r.count)) begin
      drv_rep[p] = 0;
      drv_pos[p]++;
      if (drv_pos[p] >= pipe_rec_count[p] || int'(rec_at(pipe_rec[p][drv_pos[p]]).phase) != drv_phase[p]) begin
        drv_active[p] = 0;
        return;
      end
    end
    load_packet(p);
  endfunction

  function automatic void accept_beat(int p);
    packet_rec_t r;
    int seq;
    int bytes;
    int index;
    r = rec_at(pipe_rec[p][drv_pos[p]]);
    seq = int'(r.seq) + drv_rep[p];
    bytes = int'(r.len) - 64 * drv_beat[p];
    if (bytes > 64) bytes = 64;
    if (window_active) window_bytes[p] += longint'(bytes);
    if (trig_armed && p == trig_pipe && seq == trig_seq && drv_beat[p] == trig_beat) trig_hit = 1;

    if (tm_sop[p]) begin
      if (!rst_n) begin
        fail("Core reset", $sformatf("pipe %0d accepted a first beat while rst_n is low", p));
        return;
      end
      cut_after_reset[p] = 0;
      last_seq[p] = seq;
      hs_cycle[p][seq] = cycle;
      egress_seen[p][seq] = 0;
      report_seen[p][seq] = 0;
      if (acc_wr[p] - acc_rd[p] >= FIFO_DEPTH) begin
        fail("Packets", $sformatf("pipe %0d holds more than %0d packets", p, FIFO_DEPTH));
        return;
      end
      index = acc_wr[p] % FIFO_DEPTH;
      acc_seq[p][index] = seq;
      acc_rec[p][index] = pipe_rec[p][drv_pos[p]];
      acc_rep[p][index] = drv_rep[p];
      acc_hs[p][index] = cycle;
      acc_lfsr[p][index] = lfsr_state[p];
      acc_lfsr_known[p][index] = lfsr_known[p];
      acc_qdepth[p][index] = tm_qdepth[p];
      acc_empty[p][index] = acc_rd[p] == acc_wr[p];
      if (r.wait_random) begin
        waited_packets++;
        if (lfsr_state[p][31:16] != r.random_target)
          fail("Marking", $sformatf("pipe %0d packet %0d: handshake with R %04h, offered for R %04h", p, seq,
                                    lfsr_state[p][31:16], r.random_target));
      end
      if (stall_window && beats_for(int'(r.out_len_a)) > beats_for(int'(r.len))) extra_packets[p]++;
      acc_wr[p]++;
      if (r.report) begin
        while (rep_ptr[p] < pipe_report_count[p] && int'(report_at(pipe_report[p][rep_ptr[p]]).seq) < seq)
          rep_ptr[p]++;
        if (rep_ptr[p] < pipe_report_count[p] && int'(report_at(pipe_report[p][rep_ptr[p]]).seq) == seq) begin
          rep_fifo[p][rep_wr[p] % REPORT_DEPTH] = pipe_report[p][rep_ptr[p]];
          rep_wr[p]++;
          rep_ptr[p]++;
        end
      end
    end else if (rst_n && cut_after_reset[p] && cycle > core_release_cycle) begin
      discarded[p]++;
    end
  endfunction

  function automatic void drive_pipe(int p);
    packet_rec_t r;
    int seq;
    if (tm_valid[p] && tm_ready[p] && (drv_active[p] || drv_cut[p])) begin
      accept_beat(p);
      drv_beat[p]++;
      if (drv_beat[p] >= drv_beats[p]) begin
        if (drv_cut[p]) begin
          drv_cut[p] = 0;
          if (verbose) $display("pipe %0d: cut packet ended, %0d beats discarded after the reset", p, discarded[p]);
        end else begin
          next_packet(p);
        end
      end else begin
        drv_gap[p] = int'(rec_at(pipe_rec[p][drv_pos[p]]).beat_gap);
      end
    end

    if (!drv_active[p] && !drv_cut[p] && drv_request[p] != 0) begin
      start_phase(p, drv_request[p]);
      drv_request[p] = 0;
    end

    next_valid[p] = 0;
    if (!(drv_active[p] || drv_cut[p])) return;
    if (drv_gap[p] > 0) begin
      drv_gap[p]--;
      return;
    end
    r = rec_at(pipe_rec[p][drv_pos[p]]);
    seq = int'(r.seq) + drv_rep[p];
    if (r.wait_random && !drv_ts_set[p]) begin
      if (!lfsr_known[p]) begin
        fail("Marking", $sformatf("pipe %0d packet %0d: no known LFSR state to wait for", p, seq));
      end else if (16'(lfsr_step(lfsr_state[p]) >> 16) != r.random_target) begin
        return;
      end
    end
    if (!drv_ts_set[p]) begin
      ingress_y[p][seq] = tod_ns - 64'($signed(r.ts_delay));
      drv_ts[p] = ingress_y[p][seq][31:0];
      drv_ts_set[p] = 1;
      drv_qdepth[p] = qdepth_for(r, drv_rep[p]);
      if (r.rate_class == RATE_AIMED) begin
        automatic int aimed = int'(lfsr_step(lfsr_state[p]) >> 16) + int'($signed(r.probability));
        if (!lfsr_known[p]) fail("Marking", $sformatf("pipe %0d packet %0d: no known LFSR state to aim at", p, seq));
        drv_qdepth[p] = 16'(aimed < 0 ? 0 : aimed > 16'hFFFE ? 16'hFFFE : aimed);
      end
    end
    next_valid[p] = 1;
    next_data[p] = beat_mem[1 + int'(r.in_beat) + drv_beat[p]];
    next_sop[p] = drv_beat[p] == 0;
    next_eop[p] = drv_beat[p] == drv_beats[p] - 1;
    next_len[p] = r.len;
    next_queue[p] = 7'(queue_for(r, drv_rep[p]));
    next_qdepth[p] = drv_qdepth[p];
    next_port[p] = r.port;
    next_ts[p] = drv_ts[p];
  endfunction

  // split detection: the first cycle after the request without an accepted first beat
  function automatic void find_splits();
    int p;
    for (int s = 1; s < 15; s++) begin
      if (!split_armed[s] || split_found[s] || cycle <= split_arm_cycle[s]) continue;
      p = split_pipe[s];
      if (!(tm_valid[p] && tm_ready[p] && tm_sop[p])) begin
        split_found[s] = 1;
        split_k[s] = last_seq[p] + 1;
        if (split_forced[s] && cycle - split_arm_cycle[s] != FORCED_SLOT_CYCLES + p % 4)
          fail("Configuration slots", $sformatf("pipe %0d: forced slot %0d cycles after the request's last word, expected %0d",
                                                p, cycle - split_arm_cycle[s], FORCED_SLOT_CYCLES + p % 4));
      end
    end
  endfunction

  // output monitors
  function automatic logic [511:0] time_mask(packet_rec_t r, int beat);
    logic [511:0] mask;
    int offsets [5];
    int sizes [5];
    int offset;
    mask = '0;
    offsets = '{int'(r.off_ingress), int'(r.off_ingress2), int'(r.off_egress), int'(r.off_hop), int'(r.off_ts)};
    sizes = '{8, 8, 8, 4, 4};
    for (int f = 0; f < 5; f++) begin
      if (offsets[f] == NONE_OFFSET) continue;
      for (int i = 0; i < sizes[f]; i++) begin
        offset = offsets[f] + i - 64 * beat;
        if (offset >= 0 && offset < 64) mask[8 * offset +: 8] = 8'hFF;
      end
    end
    return mask;
  endfunction

  function automatic bit beat_matches(packet_rec_t r, bit variant_b, int beat, int p);
    int out_len;
    int out_beat;
    int bytes;
    logic [511:0] mask;
    out_len = variant_b ? int'(r.out_len_b) : int'(r.out_len_a);
    out_beat = variant_b ? int'(r.out_beat_b) : int'(r.out_beat_a);
    bytes = out_len - 64 * beat;
    if (bytes > 64) bytes = 64;
    mask = ~time_mask(r, beat);
    return mac_sop[p] == (beat == 0) && mac_eop[p] == (beat == beats_for(out_len) - 1)
        && int'(mac_bytes[p]) == bytes && (mac_data[p] & mask) == (beat_mem[1 + out_beat + beat] & mask);
  endfunction

  function automatic void report_beat(packet_rec_t r, bit variant_b, int beat, int p, int seq);
    int out_len;
    int out_beat;
    int bytes;
    logic [511:0] mask;
    logic [511:0] expected;
    string where;
    out_len = variant_b ? int'(r.out_len_b) : int'(r.out_len_a);
    out_beat = variant_b ? int'(r.out_beat_b) : int'(r.out_beat_a);
    bytes = out_len - 64 * beat;
    if (bytes > 64) bytes = 64;
    where = $sformatf("pipe %0d packet %0d beat %0d", p, seq, beat);
    if (mac_sop[p] != (beat == 0) || mac_eop[p] != (beat == beats_for(out_len) - 1) || int'(mac_bytes[p]) != bytes) begin
      fail(out_len != int'(r.len) ? "Metadata" : "Packets",
           $sformatf("%s: sop %0d eop %0d bytes %0d, expected sop %0d eop %0d bytes %0d (output length %0d, input %0d)",
                     where, mac_sop[p], mac_eop[p], mac_bytes[p], beat == 0, beat == beats_for(out_len) - 1,
                     bytes, out_len, r.len));
      return;
    end
    mask = ~time_mask(r, beat);
    expected = beat_mem[1 + out_beat + beat];
    for (int i = 0; i < 64; i++) begin
      if ((mac_data[p][8 * i +: 8] & mask[8 * i +: 8]) != (expected[8 * i +: 8] & mask[8 * i +: 8])) begin
        fail(byte_section(r, 64 * beat + i, out_len - int'(r.len)),
             $sformatf("%s: byte %0d is %02h, expected %02h (header length %0d, queue %0d)", where,
                       64 * beat + i, mac_data[p][8 * i +: 8], expected[8 * i +: 8], r.header_len,
                       queue_for(r, acc_rep[p][acc_rd[p] % FIFO_DEPTH])));
        return;
      end
    end
  endfunction

  function automatic void check_times(int p, packet_rec_t r, int seq, int hs, int first);
    logic [63:0] y;
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] value;
    logic [63:0] egress;
    logic [63:0] ingress;
    logic [31:0] hop;
    bit uncertain;
    bit invalid;
    string where;
    y = ingress_y[p][seq];
    low = time_lower(hs);
    high = time_upper(first);
    uncertain = time_uncertain(hs, first);
    invalid = time_invalid(hs, first);
    where = $sformatf("pipe %0d packet %0d", p, seq);
    ingress = y;

    if (int'(r.off_ts) != NONE_OFFSET) begin
      value = field_of(mon_buffer[p], int'(r.off_ts), 4);
      if (value[31:0] != y[31:0])
        fail("Metadata", $sformatf("%s: in_ts field %08h, expected %08h", where, value[31:0], y[31:0]));
    end
    for (int f = 0; f < 2; f++) begin
      int offset;
      offset = f == 0 ? int'(r.off_ingress) : int'(r.off_ingress2);
      if (offset == NONE_OFFSET) continue;
      value = field_of(mon_buffer[p], offset, 8);
      if (value == 0 && (uncertain || invalid)) ingress = 0;
      else if (invalid || value != y)
        fail(invalid ? "Time-sync reset" : "Metadata",
             $sformatf("%s: ingress time %0d, expected %0d (tm ts %08h)", where, value, invalid ? 0 : y, y[31:0]));
    end

    egress = '0;
    if (int'(r.off_egress) != NONE_OFFSET) begin
      egress = field_of(mon_buffer[p], int'(r.off_egress), 8);
      if (invalid && egress != 0)
        fail("Time-sync reset", $sformatf("%s: egress time %0d while time is not valid", where, egress));
      else if (!(egress == 0 && uncertain) && !in_window(egress, low, high))
        fail("Time of day", $sformatf("%s: egress time %0d outside [%0d, %0d] from the tod_ns driven", where, egress, low, high));
      if (egress != 0 && !before_release(hs + 5)) begin
        if (egress < last_egress[p])
          fail("Time of day", $sformatf("%s: egress time %0d is before the previous one %0d", where, egress, last_egress[p]));
        last_egress[p] = egress;
      end
    end

    if (int'(r.off_hop) != NONE_OFFSET) begin
      hop = 32'(field_of(mon_buffer[p], int'(r.off_hop), 4));
      if (invalid) begin
        if (hop != 0) fail("Time-sync reset", $sformatf("%s: hop latency %0d while time is not valid", where, hop));
      end else if (uncertain && (hop == 0 || (egress != 0 && hop == egress[31:0]) || (egress == 0 && in_window32(hop, low, high)))) begin
      end else if (egress != 0) begin
        if (hop != egress[31:0] - ingress[31:0])
          fail("Metadata", $sformatf("%s: hop latency %0d, expected egress %0d minus ingress %0d", where, hop, egress, ingress));
      end else if (!in_window32(hop, low - y, high - y)) begin
        fail("Metadata", $sformatf("%s: hop latency %0d outside [%0d, %0d]", where, hop, low - y, high - y));
      end
    end
  endfunction

  // The report time and the egress time are both the core time 5 cycles after the handshake when
  // stage 5 was not held, so they must agree to the nanosecond.
  function automatic void compare_report_time(int p, int seq);
    if (!egress_seen[p][seq] || !report_seen[p][seq]) return;
    times_compared++;
    if (report_time_of[p][seq] != egress_time[p][seq])
      fail("Reports", $sformatf("pipe %0d report of packet %0d: time %0d, the packet's egress time %0d (low 32 bits, both 5 cycles after the handshake)",
                                p, seq, report_time_of[p][seq], egress_time[p][seq]));
    else if (report_hop_of[p][seq] != egress_hop[p][seq])
      fail("Reports", $sformatf("pipe %0d report of packet %0d: hop latency %0d, the packet's %0d (its egress time less its ingress time)",
                                p, seq, report_hop_of[p][seq], egress_hop[p][seq]));
  endfunction

  function automatic void record_egress(int p, packet_rec_t r, int seq);
    logic [31:0] egress;
    if (!mon_on_time[p] || int'(r.off_egress) == NONE_OFFSET) return;
    egress = 32'(field_of(mon_buffer[p], int'(r.off_egress), 8));
    egress_time[p][seq] = egress;
    if (int'(r.off_hop) != NONE_OFFSET) egress_hop[p][seq] = 32'(field_of(mon_buffer[p], int'(r.off_hop), 4));
    else if (egress == 0) egress_hop[p][seq] = 0;
    else if (int'(r.off_ingress) != NONE_OFFSET) egress_hop[p][seq] = egress - 32'(field_of(mon_buffer[p], int'(r.off_ingress), 8));
    else return;
    egress_seen[p][seq] = 1;
    compare_report_time(p, seq);
  endfunction

  function automatic void monitor_pipe(int p);
    packet_rec_t r;
    int index;
    int seq;
    int latency;
    int queue;
    bit clean;

    if (mon_waiting[p] && rst_n && reset_edges == 0) begin
      if (!mac_valid[p]) fail("Top ports", $sformatf("mac%0d_valid fell before the transfer", p));
      else if (mac_data[p] != mon_last_data[p] || {mac_sop[p], mac_eop[p], mac_bytes[p]} != mon_last_side[p])
        fail("Top ports", $sformatf("mac%0d output changed before the transfer", p));
    end
    mon_waiting[p] = mac_valid[p] && !mac_ready[p];
    mon_last_data[p] = mac_data[p];
    mon_last_side[p] = {mac_sop[p], mac_eop[p], mac_bytes[p]};
    if (!mac_ready[p]) mac_low_cycle[p] = cycle;
    if (!mac_valid[p]) return;

    if (!mon_active[p]) begin
      if (acc_rd[p] == acc_wr[p]) begin
        fail("Packets", $sformatf("mac%0d_valid with no packet accepted on tm%0d", p, p));
        mon_waiting[p] = 0;
        return;
      end
      index = acc_rd[p] % FIFO_DEPTH;
      r = rec_at(acc_rec[p][index]);
      seq = acc_seq[p][index];
      mon_active[p] = 1;
      mon_index[p] = index;
      mon_beat[p] = 0;
      mon_first[p] = cycle;
      mon_buffer[p] = '0;
      mon_decided[p] = r.split != 15;
      mon_b[p] = r.split != 0 && r.split != 15 && split_found[r.split] && seq >= split_k[r.split];
      mon_exact[p] = r.split == 15 && (r.rate_class == RATE_EXACT || r.rate_class == RATE_AIMED);
      if (mon_exact[p]) begin
        if (!acc_lfsr_known[p][index])
          fail("Marking", $sformatf("pipe %0d packet %0d: no known LFSR state at its handshake", p, seq));
        mon_b[p] = acc_lfsr[p][index][31:16] < probability_of(r, acc_qdepth[p][index]);
        mon_decided[p] = 1;
      end
      latency = cycle - acc_hs[p][index];
      clean = mac_low_cycle[p] < acc_hs[p][index] && acc_hs[p][index] > core_release_cycle + INIT_CYCLES;
      mon_on_time[p] = clean && latency == LATENCY_EMPTY;
      if (clean) begin
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail("Latency and throughput", $sformatf("pipe %0d packet %0d first-beat latency %0d cycles, limit %0d",
                                                  p, seq, latency, LATENCY_LIMIT));
        else if (acc_empty[p][index] && latency != LATENCY_EMPTY)
          fail("Latency and throughput", $sformatf("pipe %0d packet %0d first-beat latency %0d cycles into an empty pipeline, expected %0d",
                                                  p, seq, latency, LATENCY_EMPTY));
        else if (latency > LATENCY_MAX)
          fail("Latency and throughput", $sformatf("pipe %0d packet %0d first-beat latency %0d cycles, expected at most %0d",
                                                  p, seq, latency, LATENCY_MAX));
      end
    end
    if (!mac_ready[p]) return;

    index = mon_index[p];
    r = rec_at(acc_rec[p][index]);
    seq = acc_seq[p][index];
    if (!mon_decided[p]) begin
      mon_b[p] = !beat_matches(r, 0, mon_beat[p], p) && beat_matches(r, 1, mon_beat[p], p);
      mon_decided[p] = 1;
    end
    if (mon_exact[p] && mon_beat[p] == 0) begin
      exact_packets++;
      if (acc_lfsr[p][index][31:16] == probability_of(r, acc_qdepth[p][index])) exact_equal++;
      if (!beat_matches(r, mon_b[p], 0, p) && beat_matches(r, !mon_b[p], 0, p)) begin
        fail("Marking", $sformatf("pipe %0d packet %0d: mark %0d, expected %0d from R %04h at the handshake and P %04h",
                                  p, seq, !mon_b[p], mon_b[p], acc_lfsr[p][index][31:16],
                                  probability_of(r, acc_qdepth[p][index])));
        mon_b[p] = !mon_b[p];
      end
    end
    report_beat(r, mon_b[p], mon_beat[p], p, seq);
    if (mon_beat[p] < 2) mon_buffer[p][512 * mon_beat[p] +: 512] = mac_data[p];
    mon_beat[p]++;
    if (mac_eop[p] || mon_beat[p] >= beats_for(mon_b[p] ? int'(r.out_len_b) : int'(r.out_len_a))) begin
      check_times(p, r, seq, acc_hs[p][index], mon_first[p]);
      record_egress(p, r, seq);
      if (r.split == 15) begin
        queue = queue_for(r, acc_rep[p][index]);
        lfsr_packets[p][queue]++;
        if (mon_b[p] && r.mark_b) lfsr_marks[p][queue]++;
      end
      mon_active[p] = 0;
      acc_rd[p]++;
      packets_checked++;
    end
  endfunction

  // export monitor
  function automatic void check_report(logic [127:0] value, int beat_count, int lane);
    int p;
    int found;
    int index;
    int hs;
    int seq;
    report_rec_t expected;
    logic [63:0] low;
    logic [63:0] high;
    logic [31:0] report_time;
    logic [63:0] full_time;
    logic [31:0] hop;
    bit uncertain;
    p = int'(value[127:125]);
    found = -1;
    for (int i = rep_rd[p]; i < rep_wr[p]; i++) begin
      expected = report_at(rep_fifo[p][i % REPORT_DEPTH]);
      if ((value & ~REPORT_TIME_MASK) == expected.report) begin
        found = i;
        break;
      end
      if (!drop_mode) break;
    end
    if (found < 0) begin
      if (rep_rd[p] < rep_wr[p])
        fail("Reports", $sformatf("export lane %0d: report %032h of pipe %0d, expected %032h (time fields aside)",
                                  lane, value, p, report_at(rep_fifo[p][rep_rd[p] % REPORT_DEPTH]).report));
      else
        fail("Reports", $sformatf("export lane %0d: report %032h of pipe %0d, none expected", lane, value, p));
      return;
    end
    skipped[p] += found - rep_rd[p];
    rep_rd[p] = found + 1;
    delivered[p]++;
    reports_checked++;

    expected = report_at(rep_fifo[p][found % REPORT_DEPTH]);
    seq = int'(expected.seq);
    hs = hs_cycle[p][seq];
    low = time_lower(hs + 5);
    high = time_upper(hs + 5);
    uncertain = time_uncertain(hs, hs + 5);
    report_time = value[53:22];
    hop = value[85:54];
    if (time_invalid(hs + 5, hs + 5)) begin
      if (report_time != 0 || hop != 0)
        fail("Time-sync reset", $sformatf("pipe %0d report of packet %0d has time %0d while time is not valid", p, seq, report_time));
    end else if (!(uncertain && report_time == 0)) begin
      if (!in_window32(report_time, low, high)) begin
        fail("Reports", $sformatf("pipe %0d report of packet %0d: time %0d outside [%0d, %0d] (low 32 bits)",
                                  p, seq, report_time, low[31:0], high[31:0]));
      end else begin
        full_time = low + 64'(report_time - low[31:0]);
        if (!before_release(hs + 5)) begin
          if (full_time < last_report_time[p])
            fail("Time of day", $sformatf("pipe %0d report of packet %0d: time %0d is before the previous report's %0d",
                                          p, seq, full_time, last_report_time[p]));
          last_report_time[p] = full_time;
        end
      end
      if (hop != report_time - ingress_y[p][seq][31:0] && !(uncertain && hop == report_time))
        fail("Reports", $sformatf("pipe %0d report of packet %0d: hop latency %0d, expected %0d", p, seq, hop,
                                  report_time - ingress_y[p][seq][31:0]));
    end
    report_time_of[p][seq] = report_time;
    report_hop_of[p][seq] = hop;
    report_seen[p][seq] = 1;
    compare_report_time(p, seq);

    if (lane == 0 && flush_check && beat_count < 4) begin
      if (cycle - hs < flush_cycles + 1)
        fail("Export", $sformatf("partial beat of %0d reports left %0d cycles after packet %0d of pipe %0d, flush time %0d",
                                 beat_count, cycle - hs, seq, p, flush_cycles));
      if (flush_slack > 0 && cycle - hs > flush_cycles + flush_slack)
        fail("Export", $sformatf("partial beat of %0d reports left %0d cycles after its packet, flush time %0d",
                                 beat_count, cycle - hs, flush_cycles));
    end
  endfunction

  function automatic void monitor_export();
    int count;
    if (exp_waiting && rst_n && reset_edges == 0) begin
      if (!exp_valid) fail("Top ports", "exp_valid fell before the transfer");
      else if ({exp_sop, exp_eop, exp_count, exp_data} != exp_last)
        fail("Top ports", $sformatf("export beat changed before the transfer: exp_count %0d to %0d, lane 0 %032h to %032h",
                                    exp_last[514:512], exp_count, exp_last[127:0], exp_data[127:0]));
    end
    exp_waiting = exp_valid && !exp_ready;
    exp_last = {exp_sop, exp_eop, exp_count, exp_data};
    if (!(exp_valid && exp_ready)) return;

    export_beats++;
    export_last_cycle = cycle;
    count = int'(exp_count);
    if (!exp_sop || !exp_eop) fail("Export", "exp_sop and exp_eop must both be high on every export beat");
    if (count < 1 || count > 4) begin
      fail("Export", $sformatf("exp_count %0d", count));
      return;
    end
    if (flush_check && flush_cycles == 0 && count != 1)
      fail("Export", $sformatf("EXPORT_FLUSH is 0 but a beat carries %0d reports", count));
    for (int lane = count; lane < 4; lane++)
      if (exp_data[128 * lane +: 128] != 0) fail("Export", $sformatf("unused lane %0d is not zero", lane));
    for (int lane = 0; lane < count; lane++) check_report(exp_data[128 * lane +: 128], count, lane);
  endfunction

  // configuration responses
  function automatic void monitor_responses();
    if (cfg_waiting && rst_n && reset_edges == 0) begin
      if (!cfg_out_valid) fail("Top ports", "cfg_out_valid fell before the transfer");
      else if ({cfg_out_sop, cfg_out_eop, cfg_out_data} != cfg_last) fail("Top ports", "response word changed before the transfer");
    end
    cfg_waiting = cfg_out_valid && !cfg_out_ready;
    cfg_last = {cfg_out_sop, cfg_out_eop, cfg_out_data};
    if (!(cfg_out_valid && cfg_out_ready)) return;
    if (!rsp_second) begin
      if (!cfg_out_sop || cfg_out_eop) fail("Configuration", "response word 0 must have cfg_out_sop and not cfg_out_eop");
      rsp_first = cfg_out_data;
      rsp_second = 1;
    end else begin
      if (cfg_out_sop || !cfg_out_eop) fail("Configuration", "response word 1 must have cfg_out_eop and not cfg_out_sop");
      rsp_word0[rsp_wr % 64] = rsp_first;
      rsp_word1[rsp_wr % 64] = cfg_out_data;
      rsp_cycle[rsp_wr % 64] = cycle;
      rsp_wr++;
      rsp_second = 0;
    end
  endfunction

  // reset checks
  function automatic void check_reset_ports();
    bit held;
    bit initializing;
    string during;
    held = !rst_n && reset_edges > RESET_GRACE;
    initializing = rst_n && cycle < core_release_cycle + INIT_CYCLES && cycle >= core_assert_cycle + RESET_GRACE;
    if (!held && !initializing) return;
    during = held ? $sformatf("reset (rising edge %0d after rst_n fell)", reset_edges)
                  : $sformatf("initialization (%0d cycles after rst_n rose)", cycle - core_release_cycle);
    for (int p = 0; p < PIPES; p++) begin
      if (tm_ready[p]) fail("Core reset", $sformatf("tm%0d_ready is high during %s", p, during));
      if (mac_valid[p]) fail("Core reset", $sformatf("mac%0d_valid is high during %s", p, during));
    end
    if (cfg_in_ready) fail("Core reset", $sformatf("cfg_in_ready is high during %s", during));
    if (cfg_out_valid) fail("Core reset", $sformatf("cfg_out_valid is high during %s", during));
    if (exp_valid) fail("Core reset", $sformatf("exp_valid is high during %s", during));
  endfunction

  function automatic void check_ready_rise();
    int since;
    logic [31:0] value;
    if (!rst_n || cycle < core_assert_cycle + RESET_GRACE) begin
      for (int p = 0; p < PIPES; p++) tm_ready_seen[p] = 0;
      cfg_ready_seen = 0;
      return;
    end
    since = cycle - core_release_cycle;
    for (int p = 0; p < PIPES; p++) begin
      if (tm_ready_seen[p] || !(tm_ready[p] || since >= TM_READY_CYCLES)) continue;
      tm_ready_seen[p] = 1;
      if (!tm_ready[p])
        fail("Core reset", $sformatf("tm%0d_ready still low %0d cycles after rst_n was first sampled high", p, since));
      else if (since != TM_READY_CYCLES)
        fail("Core reset", $sformatf("tm%0d_ready rose %0d cycles after rst_n was first sampled high, expected %0d",
                                     p, since, TM_READY_CYCLES));
    end
    if (!cfg_ready_seen && (cfg_in_ready || since >= CFG_READY_CYCLES)) begin
      cfg_ready_seen = 1;
      if (!cfg_in_ready)
        fail("Core reset", $sformatf("cfg_in_ready still low %0d cycles after rst_n was first sampled high", since));
      else if (since != CFG_READY_CYCLES)
        fail("Core reset", $sformatf("cfg_in_ready rose %0d cycles after rst_n was first sampled high, expected %0d",
                                     since, CFG_READY_CYCLES));
    end

    // the LFSR state is stated for the cycle in which tm<n>_ready rises
    if (since == TM_READY_CYCLES) begin
      value = 32'd1;
      for (int i = 0; i < LFSR_READY_STEPS; i++) value = lfsr_step(value);
      for (int p = 0; p < PIPES; p++) begin
        lfsr_state[p] = value;
        lfsr_known[p] = 1;
      end
    end
  endfunction

  function automatic void clear_after_reset();
    for (int p = 0; p < PIPES; p++) begin
      acc_rd[p] = acc_wr[p];
      mon_active[p] = 0;
      mon_waiting[p] = 0;
      rep_rd[p] = rep_wr[p];
      discarded[p] = 0;
      delivered[p] = 0;
      skipped[p] = 0;
      last_seq[p] = -1;
      for (int q = 0; q < 128; q++) begin
        lfsr_packets[p][q] = 0;
        lfsr_marks[p][q] = 0;
      end
    end
    for (int s = 0; s < 16; s++) begin
      split_armed[s] = 0;
      split_found[s] = 0;
    end
    export_beats = 0;
    exp_waiting = 0;
    cfg_waiting = 0;
    rsp_second = 0;
    forget_times();
  endfunction

  // time restarts from a fresh sample after a reset of either domain
  function automatic void forget_times();
    for (int p = 0; p < PIPES; p++) begin
      last_egress[p] = '0;
      last_report_time[p] = '0;
    end
    last_time_now = '0;
  endfunction

  function automatic logic ready_for(logic [1:0] mode, int probability, logic [31:0] random);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return int'(random[15:8]) < probability;
      default: return 1'b0;
    endcase
  endfunction

  // every rising edge of clk
  always @(posedge clk) begin
    if (cycle < MAX_CYCLES) tod_at[cycle] = tod_ns;
    if (cycle >= MAX_CYCLES - 1) begin
      fail("Interface specification", $sformatf("watchdog: run %s did not finish within %0d cycles", test_name, MAX_CYCLES));
      $finish;
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (rst_n) started = 1;
    if (started) check_reset_ports();
    for (int p = 0; p < PIPES; p++)
      if (!rst_n) lfsr_known[p] = 0;
      else if (lfsr_known[p]) lfsr_state[p] = lfsr_step(lfsr_state[p]);
    if (started) check_ready_rise();

    for (int p = 0; p < PIPES; p++) begin
      if (stall_window && rst_n && !tm_ready[p]) stall_cycles[p]++;
      if (started) monitor_memory_test(p);
      drive_pipe(p);
    end
    find_splits();

    // a core reset is asserted on the falling edge after its trigger
    if (reset_request && (!trig_armed || trig_hit)) begin
      reset_request = 0;
      trig_armed = 0;
      next_rst_n = 0;
      reset_hold = reset_request_cycles;
      core_assert_cycle = cycle + 1;
      core_release_cycle = 1 << 30;
      reset_count++;
      for (int p = 0; p < PIPES; p++) begin
        if (drv_active[p] && drv_beat[p] > 0) drv_cut[p] = 1;
        if (verbose && drv_cut[p]) $display("core reset: pipe %0d cut after beat %0d of %0d", p, drv_beat[p], drv_beats[p]);
        drv_active[p] = 0;
        cut_after_reset[p] = 1;
        if (!drv_cut[p]) next_valid[p] = 0;
      end
    end else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        next_rst_n = 1;
        core_release_cycle = cycle + 1;
      end
    end

    // outputs are judged only once the first reset has acted
    if (started) begin
      for (int p = 0; p < PIPES; p++) monitor_pipe(p);
      monitor_responses();
      monitor_export();
    end
    if (cycle == core_assert_cycle + RESET_GRACE - 1) clear_after_reset();

    for (int p = 0; p < PIPES; p++) begin
      mac_random[p] = step_random(mac_random[p]);
      next_mac_ready[p] = ready_for(mac_mode[p], mac_probability[p], mac_random[p]);
    end
    exp_random = step_random(exp_random);
    next_exp_ready = ready_for(exp_mode, exp_probability, exp_random);
    cfg_out_random = step_random(cfg_out_random);
    next_cfg_out_ready = ready_for(cfg_out_mode, cfg_out_probability, cfg_out_random);
    cycle <= cycle + 1;
  end

  // inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    rst_n <= next_rst_n;
    for (int p = 0; p < PIPES; p++) begin
      tm_valid[p] <= next_valid[p];
      tm_data[p] <= next_data[p];
      tm_sop[p] <= next_sop[p];
      tm_eop[p] <= next_eop[p];
      tm_len[p] <= next_len[p];
      tm_queue[p] <= next_queue[p];
      tm_qdepth[p] <= next_qdepth[p];
      tm_port[p] <= next_port[p];
      tm_ts[p] <= next_ts[p];
      mac_ready[p] <= next_mac_ready[p];
    end
    exp_ready <= next_exp_ready;
    cfg_out_ready <= next_cfg_out_ready;
  end

  always @(posedge tod_clk) begin
    if (tod_set_pending) begin
      tod_ns <= tod_set_value;
      tod_set_pending <= 0;
      jump_cycle <= cycle;
      jump_back <= tod_set_value < tod_ns;
    end else begin
      tod_ns <= tod_ns + tod_step;
    end
  end

  // configuration agent
  // a write of 1 to bit 0 of BIST in a partition's register space
  function automatic bit is_test_start(logic [63:0] request, logic [63:0] data);
    return request[63:60] == 4'd2 && request[59:56] < 4'(PIPES) && request[55:52] == 4'd0
        && request[15:0] == 16'h0005 && data[0];
  endfunction

  // tm<n>_ready is held low from the start request to the end of the test
  function automatic void monitor_memory_test(int p);
    if (!rst_n) test_requested[p] = 0;
    if (!test_requested[p]) return;
    if (!tm_ready[p] && test_low_cycle[p] < 0) begin
      test_low_cycle[p] = cycle;
    end else if (tm_ready[p] && test_low_cycle[p] >= 0) begin
      if (cycle - test_low_cycle[p] >= INIT_CYCLES) begin
        $display("memory test pipe %0d: tm%0d_ready low for %0d cycles from cycle %0d, %0d cycles after the start request",
                 p, p, cycle - test_low_cycle[p], test_low_cycle[p], test_low_cycle[p] - test_request_cycle[p]);
        test_requested[p] = 0;
      end
      test_low_cycle[p] = -1;
    end
  endfunction

  task automatic cfg_send(cfg_rec_t r);
    @(negedge clk);
    cfg_in_valid = 1;
    cfg_in_data = r.word;
    cfg_in_sop = r.sop;
    cfg_in_eop = r.eop;
    do @(posedge clk); while (!cfg_in_ready);
    if (r.sop) cfg_request = r.word;
    else if (is_test_start(cfg_request, r.word)) begin
      test_requested[cfg_request[58:56]] = 1;
      test_request_cycle[cfg_request[58:56]] = cycle;
      test_low_cycle[cfg_request[58:56]] = -1;
    end
    if (r.split != 0) begin
      split_armed[r.split] = 1;
      split_forced[r.split] = r.forced;
      split_found[r.split] = 0;
      split_pipe[r.split] = int'(r.pipe);
      split_arm_cycle[r.split] = cycle;
    end
    @(negedge clk);
    cfg_in_valid = 0;
  endtask

  task automatic cfg_receive(output logic [63:0] word0, output logic [63:0] word1, output int at,
                             input string section);
    int start;
    start = cycle;
    while (rsp_rd == rsp_wr) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail(section, "no configuration response within 4000 cycles");
        word0 = '1;
        word1 = '1;
        at = cycle;
        return;
      end
    end
    word0 = rsp_word0[rsp_rd % 64];
    word1 = rsp_word1[rsp_rd % 64];
    at = rsp_cycle[rsp_rd % 64];
    rsp_rd++;
  endtask

  function automatic string status_text(logic [63:0] word0);
    return $sformatf("op %0d target %0d space %0d address %0h tag %0h status %0d", word0[63:60], word0[59:56],
                     word0[55:52], word0[15:0], word0[47:32], word0[51:48]);
  endfunction

  function automatic logic [63:0] tally_of(cfg_rec_t r);
    int p;
    p = int'(r.pipe);
    case (r.tally)
      TALLY_MARKS: return 64'(lfsr_marks[p][int'(r.queue)]);
      TALLY_DISCARDED: return 64'(discarded[p]);
      TALLY_SENT: return 64'(delivered[p]);
      TALLY_DROPPED: return 64'(delivered[p]);
      TALLY_EXPORT: return 64'(export_beats);
      default: return '0;
    endcase
  endfunction

  task automatic cfg_expect(cfg_rec_t r, int sent);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] expected;
    logic [63:0] low;
    logic [63:0] high;
    int at;
    string section;
    section = section_name(int'(r.section));
    cfg_receive(word0, word1, at, section);
    responses_checked++;
    if (verbose) $display("response %s data %016h check %0d, %0d cycles after the request", status_text(word0), word1, r.check,
                          at - sent);
    if (word0 != r.word) begin
      fail(section, $sformatf("response word 0 %016h (%s), expected %016h (%s)%s", word0, status_text(word0),
                              r.word, status_text(r.word), word0[51:48] == 4'd5 || r.word[51:48] == 4'd5
                              ? "; a register access round trip is 4 cycles to column 0 and 2 more per column" : ""));
      return;
    end
    case (r.check)
      CHECK_EXACT: expected = r.data;
      CHECK_MASKED: begin
        if ((word1 & r.mask) != (r.data & r.mask))
          fail(section, $sformatf("%s: read %016h, expected %016h under mask %016h", status_text(word0), word1, r.data, r.mask));
        return;
      end
      CHECK_ANY: return;
      CHECK_TIME: begin
        low = time_lower(sent);
        high = time_upper(at);
        if (!(word1 == 0 && (r.allow_zero || time_uncertain(sent, at))) && !in_window(word1, low, high))
          fail(section, $sformatf("%s: time %0d outside [%0d, %0d] from the tod_ns driven", status_text(word0), word1, low, high));
        if (word1 != 0) begin
          if (word1 < last_time_now)
            fail("Time of day", $sformatf("%s: time %0d is before the %0d read earlier", status_text(word0), word1, last_time_now));
          last_time_now = word1;
        end
        return;
      end
      CHECK_TABLE: begin
        if (!split_found[r.split]) begin
          fail(section, $sformatf("%s: the request's slot on pipe %0d was not seen", status_text(word0), r.pipe));
          return;
        end
        if (split_k[r.split] < int'(r.kmin) || split_k[r.split] > int'(r.kmax)) begin
          fail("Configuration slots", $sformatf("pipe %0d: request took its slot after %0d packets, outside the %0d to %0d that the model covers",
                                                r.pipe, split_k[r.split], r.kmin, r.kmax));
          return;
        end
        expected = table_mem[int'(r.table_base) + 1 + split_k[r.split] - int'(r.kmin)];
      end
      CHECK_TALLY: begin
        expected = r.negate ? r.data - (tally_of(r) << r.shift) : r.data + (tally_of(r) << r.shift);
        if (r.tally == TALLY_EXPORT && word0[63:60] == 4'd3) export_beats = 0;
      end
      default: expected = r.data;
    endcase
    if (word1 != expected)
      fail(section, $sformatf("%s: read %016h, expected %016h%s", status_text(word0), word1, expected,
                              r.check == CHECK_TABLE ? $sformatf(" (slot after packet %0d)", split_k[r.split] - 1) : ""));
  endtask

  task automatic cfg_poll(cfg_rec_t r);
    logic [63:0] word0;
    logic [63:0] word1;
    int at;
    string section;
    cfg_rec_t request;
    section = section_name(int'(r.section));
    request = r;
    request.sop = 1;
    request.eop = 1;
    request.split = 0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      cfg_send(request);
      cfg_receive(word0, word1, at, section);
      if (word0 != r.word) begin
        fail(section, $sformatf("poll response %016h (%s), expected status 0", word0, status_text(word0)));
        return;
      end
      if ((word1 & r.mask) != 0) begin
        if (request.word[59:56] < 4'(PIPES) && request.word[55:52] == 4'd0 && request.word[15:0] == 16'h0005)
          $display("memory test pipe %0d: done, read at cycle %0d, pass u_stat_depth %0d u_stat_bytes %0d u_stat_count %0d u_profile %0d",
                   request.word[58:56], at, word1[4], word1[5], word1[6], word1[7]);
        if (word1 != r.data) fail(section, $sformatf("%s: read %016h at the end, expected %016h", status_text(word0), word1, r.data));
        return;
      end
      repeat (int'(r.wait_cycles)) @(posedge clk);
    end
    fail(section, $sformatf("%s: not done after 400 polls", status_text(r.word)));
  endtask

  task automatic cfg_group(int group);
    cfg_rec_t r;
    int sent;
    int resets;
    cfg_busy = 1;
    resets = reset_count;
    sent = cycle;
    for (int i = 1; i <= cfg_count; i++) begin
      r = cfg_at(i);
      if (int'(r.group) != group) continue;
      case (r.kind)
        CFG_SEND: begin
          cfg_send(r);
          sent = cycle;
        end
        CFG_EXPECT: cfg_expect(r, sent);
        CFG_WAIT: repeat (int'(r.wait_cycles)) @(posedge clk);
        CFG_POLL: cfg_poll(r);
        CFG_RESET_WAIT: wait (reset_count > resets);
        default: fail("Interface specification", "unknown configuration record");
      endcase
    end
    cfg_busy = 0;
  endtask

  // script steps
  function automatic bit drained();
    for (int p = 0; p < PIPES; p++)
      if (drv_active[p] || drv_cut[p] || drv_request[p] != 0 || acc_rd[p] != acc_wr[p] || mon_active[p]) return 0;
    return 1;
  endfunction

  function automatic bit reports_drained();
    for (int p = 0; p < PIPES; p++) if (rep_rd[p] != rep_wr[p]) return 0;
    return !exp_valid;
  endfunction

  task automatic wait_until_drained(int timeout);
    int start;
    start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        for (int p = 0; p < PIPES; p++)
          if (drv_active[p] || drv_cut[p] || acc_rd[p] != acc_wr[p])
            fail("Packets", $sformatf("pipe %0d not drained after %0d cycles: driver %0d, %0d packets accepted and not sent, tm_ready %0d, mac_ready %0d",
                                      p, timeout, drv_active[p] || drv_cut[p], acc_wr[p] - acc_rd[p], tm_ready[p], mac_ready[p]));
        return;
      end
    end
  endtask

  task automatic wait_reports(int quiet);
    int start;
    start = cycle;
    if (drop_mode) begin
      while (cycle - export_last_cycle < quiet || exp_valid) @(posedge clk);
      return;
    end
    while (!reports_drained()) begin
      @(posedge clk);
      if (cycle - start > quiet) begin
        for (int p = 0; p < PIPES; p++)
          if (rep_rd[p] != rep_wr[p])
            fail("Reports", $sformatf("pipe %0d: %0d expected reports not exported after %0d cycles, the first from packet %0d accepted at cycle %0d",
                                      p, rep_wr[p] - rep_rd[p], quiet, report_at(rep_fifo[p][rep_rd[p] % REPORT_DEPTH]).seq,
                                      hs_cycle[p][report_at(rep_fifo[p][rep_rd[p] % REPORT_DEPTH]).seq]));
        return;
      end
    end
  endtask

  task automatic rate_check(int queue, int probability);
    real expected;
    real sigma;
    int packets;
    int marks;
    expected = real'(probability) / 65536.0;
    packets = 0;
    marks = 0;
    for (int p = 0; p < PIPES; p++) begin
      real rate;
      real pipe_sigma;
      packets += lfsr_packets[p][queue];
      marks += lfsr_marks[p][queue];
      if (lfsr_packets[p][queue] == 0) begin
        fail("Marking", $sformatf("pipe %0d queue %0d: no packet between the thresholds", p, queue));
        continue;
      end
      rate = real'(lfsr_marks[p][queue]) / real'(lfsr_packets[p][queue]);
      pipe_sigma = $sqrt(expected * (1.0 - expected) / real'(lfsr_packets[p][queue]));
      $display("marking queue %0d pipe %0d: %0d of %0d marked (%.3f, expected %.3f)", queue, p,
               lfsr_marks[p][queue], lfsr_packets[p][queue], rate, expected);
      if (rate > expected + 6.0 * pipe_sigma + 0.02 || rate < expected - 6.0 * pipe_sigma - 0.02)
        fail("Marking", $sformatf("pipe %0d queue %0d: marking rate %.3f, expected %.3f within %.3f",
                                  p, queue, rate, expected, 6.0 * pipe_sigma + 0.02));
    end
    if (packets == 0) return;
    sigma = $sqrt(expected * (1.0 - expected) / real'(packets));
    $display("marking queue %0d: %0d of %0d marked (%.4f, expected %.4f, tolerance %.4f)", queue, marks, packets,
             real'(marks) / real'(packets), expected, 4.0 * sigma + 0.01);
    if (real'(marks) / real'(packets) > expected + 4.0 * sigma + 0.01 || real'(marks) / real'(packets) < expected - 4.0 * sigma - 0.01)
      fail("Marking", $sformatf("queue %0d: marking rate %.4f over all pipes, expected %.4f within %.4f", queue,
                                real'(marks) / real'(packets), expected, 4.0 * sigma + 0.01));
  endtask

  task automatic fairness_check(int percent);
    int total;
    real share;
    total = 0;
    for (int p = 0; p < PIPES; p++) total += delivered[p];
    share = real'(total) / real'(PIPES);
    for (int p = 0; p < PIPES; p++) begin
      $display("reports pipe %0d: %0d delivered, %0d dropped", p, delivered[p], skipped[p] + rep_wr[p] - rep_rd[p]);
      if (real'(delivered[p]) > share * (1.0 + percent / 100.0) + 4.0 || real'(delivered[p]) < share * (1.0 - percent / 100.0) - 4.0)
        fail("Reports", $sformatf("pipe %0d delivered %0d reports, an eighth of %0d is %.1f (tolerance %0d%%)", p,
                                  delivered[p], total, share, percent));
    end
    if (skipped[0] + skipped[7] == 0) fail("Reports", "no report was dropped, so the spine was not overloaded");
  endtask

  task automatic wrap_check(logic [63:0] wrap);
    int straddled;
    int hs;
    straddled = 0;
    for (int p = 0; p < PIPES; p++)
      for (int s = 0; s <= last_seq[p] && s < MAX_SEQ; s++) begin
        hs = hs_cycle[p][s];
        if (hs >= 0 && ingress_y[p][s] < wrap && tod_at[hs] >= wrap) straddled++;
      end
    $display("ingress time: %0d packets with tm ts before the 2^32 wrap accepted after it", straddled);
    if (straddled == 0) fail("Metadata", "no packet crossed the 32-bit wrap of the ingress time");
  endtask

  task automatic finish_run();
    for (int p = 0; p < PIPES; p++) begin
      if (acc_rd[p] != acc_wr[p]) fail("Packets", $sformatf("pipe %0d: %0d accepted packets never left", p, acc_wr[p] - acc_rd[p]));
      if (!drop_mode && rep_rd[p] != rep_wr[p])
        fail("Reports", $sformatf("pipe %0d: %0d expected reports never exported", p, rep_wr[p] - rep_rd[p]));
    end
    if (rsp_rd != rsp_wr) fail("Configuration", $sformatf("%0d configuration responses that no request expects", rsp_wr - rsp_rd));
    $display("checked %0d packets, %0d reports and %0d configuration responses", packets_checked, reports_checked,
             responses_checked);
    $display("first-beat latency: maximum %0d cycles over %0d packets without MAC backpressure (limit %0d)",
             latency_max, latency_count, LATENCY_LIMIT);
    if (times_compared > 0)
      $display("reports: %0d report times compared with the egress time of their packet", times_compared);
    if (exact_packets > 0)
      $display("marking: %0d decisions checked against the LFSR state, %0d of them with R equal to P, %0d sent for a chosen R",
               exact_packets, exact_equal, waited_packets);
    $display("FIGURE cycles %0d", cycle);
    if (window_cycles > 0) begin
      $display("FIGURE throughput_gbps %.2f", throughput_gbps);
      $display("FIGURE window_start_ns %.1f", window_start_ns);
      $display("FIGURE window_end_ns %.1f", window_end_ns);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic run_script();
    script_rec_t s;
    script_rec_t following;
    for (int i = 1; i <= script_count; i++) begin
      s = script_at(i);
      case (s.op)
        SC_END: break;
        SC_WAIT: repeat (int'(s.a)) @(posedge clk);
        SC_CFG: begin
          wait (!cfg_busy);
          cfg_group(int'(s.a));
        end
        SC_CFG_START: begin
          automatic int group = int'(s.a);
          wait (!cfg_busy);
          cfg_busy = 1;
          fork
            cfg_group(group);
          join_none
          @(posedge clk);
        end
        SC_CFG_JOIN: wait (!cfg_busy);
        SC_TRAFFIC: for (int p = 0; p < PIPES; p++) drv_request[p] = int'(s.a);
        SC_DRAIN: wait_until_drained(int'(s.a));
        SC_TRIGGER: begin
          trig_pipe = int'(s.a);
          trig_seq = int'(s.b);
          trig_beat = int'(s.c);
          trig_hit = hs_cycle[trig_pipe][trig_seq] >= 0 && trig_beat == 0;
          following = script_at(i + 1);
          trig_armed = 1;
          if (following.op == SC_CORE_RESET) begin
            reset_request_cycles = int'(following.a);
            reset_request = 1;
            i++;
            wait (!reset_request);
            wait (reset_hold == 0);
            @(posedge clk);
          end else begin
            while (!trig_hit) @(posedge clk);
            trig_armed = 0;
          end
        end
        SC_CORE_RESET: begin
          trig_armed = 0;
          reset_request_cycles = int'(s.a);
          reset_request = 1;
          wait (!reset_request);
          wait (reset_hold == 0);
          @(posedge clk);
        end
        SC_TOD_RESET: begin
          automatic int held = int'(s.a);
          automatic logic [63:0] jump = s.d;
          @(negedge tod_clk);
          tod_rst_n = 0;
          tod_assert_cycle = cycle;
          tod_release_cycle = 1 << 30;
          fork
            begin
              repeat (held) @(posedge tod_clk);
              @(negedge tod_clk);
              tod_set_value = tod_ns + jump;
              tod_set_pending = 1;
              tod_rst_n = 1;
              tod_release_cycle = cycle;
              forget_times();
            end
          join_none
        end
        SC_MAC_MODE: for (int p = 0; p < PIPES; p++) if (s.a[p]) begin
          mac_mode[p] = s.b[1:0];
          mac_probability[p] = int'(s.c);
        end
        SC_EXP_MODE: begin
          exp_mode = s.b[1:0];
          exp_probability = int'(s.c);
        end
        SC_CFG_OUT_MODE: begin
          cfg_out_mode = s.b[1:0];
          cfg_out_probability = int'(s.c);
        end
        SC_WINDOW_START: begin
          for (int p = 0; p < PIPES; p++) window_bytes[p] = 0;
          window_active = 1;
          window_start = cycle;
          window_start_ns = $realtime;
        end
        SC_WINDOW_END: begin
          real bits;
          window_active = 0;
          window_cycles = cycle - window_start;
          window_end_ns = $realtime;
          bits = 0.0;
          for (int p = 0; p < PIPES; p++) begin
            $display("throughput pipe %0d: %0d bytes in %0d cycles", p, window_bytes[p], window_cycles);
            bits += 8.0 * real'(window_bytes[p]);
          end
          throughput_gbps = bits / real'(PIPES) / real'(window_cycles) * 1.125;
        end
        SC_WAIT_READY: begin
          automatic int p = int'(s.a);
          wait (tm_ready[p] && cycle > core_release_cycle);
        end
        SC_REPORT_MODE: begin
          // reports still expected when drops end were dropped
          if (drop_mode && s.a == 0)
            for (int p = 0; p < PIPES; p++) begin
              skipped[p] += rep_wr[p] - rep_rd[p];
              rep_rd[p] = rep_wr[p];
            end
          drop_mode = s.a != 0;
        end
        SC_RATE_CHECK: rate_check(int'(s.a), int'(s.b));
        SC_EXPORT_DRAIN: wait_reports(int'(s.a));
        SC_TOD_SET: if (i > 1) begin
          tod_set_value = s.d;
          tod_set_pending = 1;
          @(posedge tod_clk);
          @(posedge tod_clk);
        end
        SC_FLUSH_CHECK: begin
          flush_cycles = int'(s.a);
          flush_slack = int'(s.b);
          flush_check = s.c != 0;
        end
        SC_FAIRNESS: fairness_check(int'(s.a));
        SC_WRAP_CHECK: wrap_check(s.d);
        SC_TOD_WAIT: begin
          wait (tod_rst_n);
          repeat (int'(s.a)) @(posedge clk);
        end
        SC_TOD_RATE: begin
          @(negedge tod_clk);
          tod_step = 64'(s.a);
        end
        SC_TOD_START: begin
          tod_clock_on = 1;
          tod_start_cycle = cycle;
          repeat (int'(s.a)) @(posedge tod_clk);
          @(negedge tod_clk);
          tod_rst_n = 1;
          tod_release_cycle = cycle;
          forget_times();
        end
        SC_STALL_CHECK: begin
          if (s.a != 0) begin
            for (int p = 0; p < PIPES; p++) begin
              stall_cycles[p] = 0;
              extra_packets[p] = 0;
            end
            stall_window = 1;
          end else begin
            stall_window = 0;
            for (int p = 0; p < PIPES; p++)
              if (stall_cycles[p] != extra_packets[p])
                fail("Metadata", $sformatf("pipe %0d: tm%0d_ready low in %0d cycles for %0d packets that need an extra beat",
                                           p, p, stall_cycles[p], extra_packets[p]));
          end
        end
        default: fail("Interface specification", $sformatf("unknown script step %0d", s.op));
      endcase
    end
    wait (!cfg_busy);
    finish_run();
  endtask

  // start
  initial begin
    clk = 0;
    tod_clk = 0;
    rst_n = 0;
    next_rst_n = 0;
    tod_rst_n = 0;
    tod_ns = '0;
    tod_set_pending = 0;
    tod_set_value = '0;
    tod_step = 64'd4;
    cycle = 0;
    errors = 0;
    started = 0;
    packets_checked = 0;
    reports_checked = 0;
    responses_checked = 0;
    jump_cycle = 0;
    jump_back = 0;
    core_assert_cycle = 0;
    core_release_cycle = 1 << 30;
    tod_assert_cycle = -1000000;
    tod_start_cycle = -1000000;
    tod_release_cycle = -1000000;
    reset_count = 0;
    reset_edges = 0;
    reset_request = 0;
    reset_hold = 0;
    trig_armed = 0;
    trig_hit = 0;
    drop_mode = 0;
    export_beats = 0;
    export_last_cycle = 0;
    flush_check = 0;
    flush_cycles = 0;
    flush_slack = 0;
    exp_mode = READY_ALWAYS;
    exp_probability = 0;
    exp_random = 32'h1234_5678;
    exp_waiting = 0;
    cfg_out_mode = READY_ALWAYS;
    cfg_out_probability = 0;
    cfg_out_random = 32'h8765_4321;
    cfg_waiting = 0;
    cfg_busy = 0;
    cfg_request = '0;
    cfg_in_valid = 0;
    cfg_in_data = '0;
    cfg_in_sop = 0;
    cfg_in_eop = 0;
    rsp_rd = 0;
    rsp_wr = 0;
    rsp_second = 0;
    window_active = 0;
    window_cycles = 0;
    latency_max = 0;
    latency_count = 0;
    exact_packets = 0;
    times_compared = 0;
    exact_equal = 0;
    waited_packets = 0;
    cfg_ready_seen = 0;
    stall_window = 0;
    next_exp_ready = 1;
    next_cfg_out_ready = 1;
    exp_ready = 1;
    cfg_out_ready = 1;
    for (int s = 0; s < 16; s++) begin
      split_armed[s] = 0;
      split_forced[s] = 0;
      split_found[s] = 0;
      split_k[s] = 0;
    end
    for (int p = 0; p < PIPES; p++) begin
      tm_valid[p] = 0;
      tm_data[p] = '0;
      tm_sop[p] = 0;
      tm_eop[p] = 0;
      tm_len[p] = '0;
      tm_queue[p] = '0;
      tm_qdepth[p] = '0;
      tm_port[p] = '0;
      tm_ts[p] = '0;
      next_valid[p] = 0;
      next_data[p] = '0;
      next_sop[p] = 0;
      next_eop[p] = 0;
      next_len[p] = '0;
      next_queue[p] = '0;
      next_qdepth[p] = '0;
      next_port[p] = '0;
      next_ts[p] = '0;
      mac_ready[p] = 1;
      next_mac_ready[p] = 1;
      mac_mode[p] = READY_ALWAYS;
      mac_probability[p] = 0;
      mac_random[p] = 32'h9E37_79B9 ^ (32'(p) << 20);
      mac_low_cycle[p] = 0;
      drv_active[p] = 0;
      drv_cut[p] = 0;
      drv_request[p] = 0;
      drv_pos[p] = 0;
      drv_rep[p] = 0;
      drv_beat[p] = 0;
      drv_beats[p] = 1;
      drv_gap[p] = 0;
      drv_phase[p] = 0;
      drv_ts_set[p] = 0;
      drv_ts[p] = '0;
      drv_qdepth[p] = '0;
      stall_cycles[p] = 0;
      extra_packets[p] = 0;
      cut_after_reset[p] = 0;
      acc_rd[p] = 0;
      acc_wr[p] = 0;
      mon_active[p] = 0;
      mon_waiting[p] = 0;
      mon_decided[p] = 0;
      mon_exact[p] = 0;
      mon_b[p] = 0;
      lfsr_state[p] = '0;
      lfsr_known[p] = 0;
      tm_ready_seen[p] = 0;
      test_requested[p] = 0;
      test_low_cycle[p] = -1;
      mon_beat[p] = 0;
      mon_on_time[p] = 0;
      rep_rd[p] = 0;
      rep_wr[p] = 0;
      rep_ptr[p] = 0;
      pipe_rec_count[p] = 0;
      pipe_report_count[p] = 0;
      for (int s = 0; s < MAX_SEQ; s++) begin
        hs_cycle[p][s] = -1;
        ingress_y[p][s] = '0;
        egress_seen[p][s] = 0;
        report_seen[p][s] = 0;
      end
    end
    clear_after_reset();

    // case files
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    packet_mem[0] = '1;
    beat_mem[0] = '1;
    report_mem[0] = '1;
    cfg_mem[0] = '1;
    table_mem[0] = '1;
    script_mem[0] = '1;
    $readmemh({case_dir, "/packets.hex"}, packet_mem);
    $readmemh({case_dir, "/beats.hex"}, beat_mem);
    $readmemh({case_dir, "/reports.hex"}, report_mem);
    $readmemh({case_dir, "/config.hex"}, cfg_mem);
    $readmemh({case_dir, "/tables.hex"}, table_mem);
    $readmemh({case_dir, "/script.hex"}, script_mem);
    if (&packet_mem[0] || &beat_mem[0] || &report_mem[0] || &cfg_mem[0] || &table_mem[0] || &script_mem[0]) begin
      $display("BENCH FAIL: case files of run %s are missing under %s", test_name, case_dir);
      $finish;
    end
    packet_count = int'(packet_mem[0]);
    beat_count = int'(beat_mem[0]);
    report_count = int'(report_mem[0]);
    cfg_count = int'(cfg_mem[0]);
    script_count = int'(script_mem[0]);
    for (int i = 1; i <= packet_count; i++) begin
      automatic int p = int'(rec_at(i).pipe);
      pipe_rec[p][pipe_rec_count[p]] = i;
      pipe_rec_count[p]++;
    end
    for (int i = 1; i <= report_count; i++) begin
      automatic int p = int'(report_at(i).pipe);
      pipe_report[p][pipe_report_count[p]] = i;
      pipe_report_count[p]++;
    end
    $display("run %s: %0d packet records, %0d beats, %0d reports, %0d configuration records, %0d script steps",
             test_name, packet_count, beat_count, report_count, cfg_count, script_count);
    if (script_at(1).op == SC_TOD_SET) tod_ns = script_at(1).d;
    tod_held_start = 0;
    for (int i = 1; i <= script_count; i++) if (script_at(i).op == SC_TOD_START) tod_held_start = 1;

    // reset both domains at the start
    reset_request_cycles = 10;
    reset_request = 1;
    if (tod_held_start) begin
      // tod_clk stays still from power-up and tod_rst_n low until the script starts it
      tod_assert_cycle = 0;
      tod_release_cycle = 1 << 30;
    end else begin
      tod_clock_on = 1;
      repeat (3) @(posedge tod_clk);
      @(negedge tod_clk);
      tod_rst_n = 1;
    end
    wait (reset_hold == 0 && !reset_request);
    @(posedge clk);
    run_script();
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (tod_clock_on);
    forever #2.0 tod_clk = ~tod_clk;
  end

endmodule
