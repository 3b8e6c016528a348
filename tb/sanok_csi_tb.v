`timescale 1ns/1ps

module sanok_csi_tb;

  localparam ELEM_DEPTH = 131072;
  localparam CONFIG_DEPTH = 256;
  localparam EXPECT_DEPTH = 1024;
  localparam PROCESS_SLOTS = 256;
  localparam TX_DEPTH = 256;
  localparam FRAME_SLOTS = 256;
  localparam FORWARD_FRAMES = 4096;
  localparam FORWARD_WORDS = 16384;
  localparam RESPONSE_DEPTH = 64;
  localparam MEMORY_DEPTH = 16384;

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_N_RB = 16'h0001;
  localparam [15:0] ADDR_SB_SIZE = 16'h0002;
  localparam [15:0] ADDR_NUM_SB = 16'h0003;
  localparam [15:0] ADDR_CQI_OFFSET = 16'h0004;
  localparam [15:0] ADDR_APERIODIC = 16'h0005;
  localparam [15:0] ADDR_STATUS = 16'h0006;
  localparam [15:0] ADDR_SUBFRAME = 16'h0007;

  localparam OFFSET_ENABLE = 0;
  localparam OFFSET_RS_CONFIG = 1;
  localparam OFFSET_RS_ID = 2;
  localparam OFFSET_RS_PERIOD = 3;
  localparam OFFSET_RS_OFFSET = 4;
  localparam OFFSET_IM_CONFIG = 5;
  localparam OFFSET_IM_PERIOD = 6;
  localparam OFFSET_IM_OFFSET = 7;
  localparam OFFSET_DELAY = 8;
  localparam OFFSET_STATE = 9;
  localparam OFFSET_OVERRUNS = 10;

  localparam [1:0] OP_READ = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_RESPONSE = 2'd2;
  localparam [1:0] OP_ERROR = 2'd3;

  // response codes: 0 is a normal response, else the error code
  localparam [1:0] CODE_OK = 2'd0;
  localparam [1:0] CODE_BUSY = 2'd1;
  localparam [1:0] CODE_RESET = 2'd2;
  localparam [1:0] CODE_REFUSED = 2'd3;

  localparam READY_ALWAYS = 0;
  localparam READY_MOSTLY = 1;
  localparam READY_RANDOM = 2;
  localparam READY_HOLD_SECOND = 3;
  localparam READY_LOW = 4;

  localparam real RING_HALF = 4.069;
  localparam RING_TIMEOUT = 400;
  localparam QUIET_LATENCY = 12;
  localparam ACCESS_SPACING = 16;
  localparam WINDOW_SPACING = 1;

  // ports
  reg clk;
  reg rst_n;
  reg ring_clk;
  reg ring_rst_n;
  reg [127:0] elem_tdata;
  reg elem_tvalid;
  reg elem_tlast;
  reg [14:0] elem_tuser;
  wire elem_tready;
  reg [255:0] llr_in_data;
  reg llr_in_valid;
  wire [255:0] llr_out_data;
  wire llr_out_valid;
  wire [63:0] rpt_tdata;
  wire rpt_tvalid;
  wire rpt_tlast;
  reg rpt_tready;
  reg [15:0] ring_in_data;
  reg ring_in_valid;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  sanok_csi dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .elem_tdata(elem_tdata),
    .elem_tvalid(elem_tvalid),
    .elem_tlast(elem_tlast),
    .elem_tuser(elem_tuser),
    .elem_tready(elem_tready),
    .llr_in_data(llr_in_data),
    .llr_in_valid(llr_in_valid),
    .llr_out_data(llr_out_data),
    .llr_out_valid(llr_out_valid),
    .rpt_tdata(rpt_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tlast(rpt_tlast),
    .rpt_tready(rpt_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  reg [8*16-1:0] test_name;
  reg [8*16-1:0] step_name;
  integer seed;
  integer failures;
  real watchdog_ns;
  reg [8*96-1:0] path;
  reg [8*16-1:0] case_name;

  // clocks
  real clk_period;
  real clk_half;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.90422;
    clk_half = clk_period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // ring_clk starts off the clk grid so that edges rarely meet
  real ring_half;
  real ring_fast_ns;
  reg ring_fast;

  initial begin
    ring_clk = 1'b0;
    ring_half = RING_HALF;
    #(1.7);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  integer clk_cycle;
  integer ring_cycle;

  function [31:0] shuffle(input [31:0] value);
    reg [31:0] x;
    begin
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      shuffle = x;
    end
  endfunction

  function [15:0] header(input [5:0] destination, input [1:0] operation, input [5:0] source);
    header = {destination, operation, source, 2'b00};
  endfunction

  function [15:0] process_address(input integer p, input integer offset);
    process_address = 16'h0010 + 16'h0010 * p + offset;
  endfunction

  task stop_run;
    begin
      failures = failures + 1;
      $display("BENCH FAIL test %0s after %0d clk cycles", test_name, clk_cycle);
      $finish;
    end
  endtask

  // reset bookkeeping
  integer reset_assert_cycle;
  integer reset_release_cycle;
  integer ring_assert_cycle;
  integer ring_release_cycle;
  reg in_clk_reset;
  reg clk_reset_window;
  reg allow_reset_error;

  // LLR pass-through
  reg [31:0] llr_random;
  reg [256:0] llr_sent1;
  reg [256:0] llr_sent2;
  integer llr_driven;
  integer llr_index;

  always @(negedge clk) begin
    clk_cycle = clk_cycle + 1;
    in_clk_reset = (rst_n === 1'b0) && (clk_cycle >= reset_assert_cycle + 4);
    clk_reset_window = (rst_n === 1'b0) || (clk_cycle < reset_release_cycle + 4);

    if (llr_driven >= 2 && {llr_out_valid, llr_out_data} !== llr_sent2) begin
      $display("BENCH FAIL %0.3f ns: LLR output %h/%b, expected %h/%b from two cycles before", $realtime,
               llr_out_data, llr_out_valid, llr_sent2[255:0], llr_sent2[256]);
      stop_run;
    end
    llr_sent2 = llr_sent1;
    for (llr_index = 0; llr_index < 8; llr_index = llr_index + 1) begin
      llr_random = shuffle(llr_random);
      llr_in_data[32 * llr_index +: 32] = llr_random;
    end
    llr_random = shuffle(llr_random);
    llr_in_valid = llr_random[9];
    llr_sent1 = {llr_in_valid, llr_in_data};
    llr_driven = llr_driven + 1;
  end

  // expected reports
  reg [31:0] config_lines [0:CONFIG_DEPTH-1];
  reg [159:0] elem_lines [0:ELEM_DEPTH-1];
  reg [71:0] expect_lines [0:EXPECT_DEPTH-1];
  reg [64:0] expect_list [0:4*PROCESS_SLOTS-1];
  integer expect_count [0:3];
  integer taken_count [0:3];
  integer config_total;
  integer stream_total;
  integer elem_total;

  // report stream
  integer ready_mode;
  integer ready_left;
  reg ready_level;
  reg [31:0] ready_random;
  reg ready_next;
  reg report_check;
  reg report_block;
  reg report_hold;
  reg [63:0] hold_data;
  reg hold_last;
  reg report_open;
  integer open_process;
  integer words_taken;
  integer long_low_cycles;
  integer low_stretch;
  reg stall_poll_request;
  integer periodic_last_cycle;
  integer periodic_min_interval;
  integer periodic_intervals;

  task take_word(input [63:0] word, input last);
    integer p;
    reg [64:0] expected;
    begin
      if (report_open)
        p = open_process;
      else
        p = word[1:0];
      if (report_block && !report_open) begin
        $display("BENCH FAIL %0.3f ns: report word %h taken while no report may leave", $realtime, word);
        stop_run;
      end
      if (taken_count[p] >= expect_count[p]) begin
        $display("BENCH FAIL %0.3f ns: extra report word %h last %b for process %0d (%0d expected)", $realtime,
                 word, last, p, expect_count[p]);
        stop_run;
      end
      expected = expect_list[p * PROCESS_SLOTS + taken_count[p]];
      if ({last, word} !== expected) begin
        $display("BENCH FAIL %0.3f ns: process %0d report word %0d is %h last %b, expected %h last %b", $realtime,
                 p, taken_count[p], word, last, expected[63:0], expected[64]);
        stop_run;
      end
      taken_count[p] = taken_count[p] + 1;
      words_taken = words_taken + 1;
      report_open = !last;
      open_process = p;
    end
  endtask

  task choose_ready;
    begin
      ready_random = shuffle(ready_random);
      case (ready_mode)
        READY_ALWAYS: ready_next = 1'b1;
        READY_MOSTLY: ready_next = ready_random[2:0] != 3'd0;
        READY_HOLD_SECOND: ready_next = !report_open;
        READY_LOW: ready_next = 1'b0;
        default: begin
          // random stretches, a long low one now and then, and always a
          // recovery afterwards so that no word waits much over 1500 cycles
          if (ready_left <= 0) begin
            if (!ready_level) begin
              ready_level = 1'b1;
              if (long_low_cycles > 300)
                ready_left = 100 + ready_random[7:0];
              else
                ready_left = 1 + ready_random[6:0];
              long_low_cycles = 0;
            end else begin
              ready_level = 1'b0;
              low_stretch = low_stretch + 1;
              if (ready_random[11:8] < 4'd2)
                ready_left = 600 + ready_random[20:12] + ready_random[28:21];
              else if (ready_random[11:8] < 4'd6)
                ready_left = 20 + ready_random[18:12];
              else
                ready_left = 1 + ready_random[14:12];
            end
          end
          ready_left = ready_left - 1;
          if (!ready_level) begin
            long_low_cycles = long_low_cycles + 1;
            if (long_low_cycles == 450)
              stall_poll_request = 1'b1;
          end
          ready_next = ready_level;
        end
      endcase
    end
  endtask

  always @(negedge clk) begin
    if (report_check) begin
      if (rpt_tvalid !== 1'b0 && rpt_tvalid !== 1'b1) begin
        $display("BENCH FAIL %0.3f ns: rpt_tvalid is unknown", $realtime);
        stop_run;
      end
      if (report_hold && (report_open || !clk_reset_window)) begin
        if (rpt_tvalid !== 1'b1 || rpt_tdata !== hold_data || rpt_tlast !== hold_last) begin
          $display("BENCH FAIL %0.3f ns: report word %h last %b changed to %h last %b valid %b before it was taken",
                   $realtime, hold_data, hold_last, rpt_tdata, rpt_tlast, rpt_tvalid);
          stop_run;
        end
      end
      if (in_clk_reset && report_open && rpt_tvalid !== 1'b1) begin
        $display("BENCH FAIL %0.3f ns: second word of a started report withdrawn during the clk reset", $realtime);
        stop_run;
      end
      if (in_clk_reset && !report_open && rpt_tvalid !== 1'b0) begin
        $display("BENCH FAIL %0.3f ns: rpt_tvalid high during the clk reset with no report started", $realtime);
        stop_run;
      end
    end

    // a new periodic report on offer marks the end of its search
    if (report_check && rpt_tvalid === 1'b1 && !report_hold && !report_open && rpt_tdata[2] == 1'b0) begin
      if (periodic_last_cycle >= 0) begin
        periodic_intervals = periodic_intervals + 1;
        if (periodic_min_interval < 0 || clk_cycle - periodic_last_cycle < periodic_min_interval)
          periodic_min_interval = clk_cycle - periodic_last_cycle;
      end
      periodic_last_cycle = clk_cycle;

      // hold most reports back at once, so the next report fills the slot and the search stalls
      ready_random = shuffle(ready_random);
      if (ready_mode == READY_RANDOM && ready_random[1:0] != 2'd0 && long_low_cycles == 0) begin
        ready_level = 1'b0;
        low_stretch = low_stretch + 1;
        ready_left = 700 + ready_random[10:2];
      end
    end

    choose_ready;
    rpt_tready = ready_next;

    if (report_check && rpt_tvalid === 1'b1) begin
      if (ready_next) begin
        take_word(rpt_tdata, rpt_tlast);
        report_hold = 1'b0;
      end else begin
        report_hold = 1'b1;
        hold_data = rpt_tdata;
        hold_last = rpt_tlast;
      end
    end else begin
      report_hold = 1'b0;
    end
  end

  // element input
  reg elem_run;
  reg elem_check;
  integer elem_index;
  reg elem_taken;
  integer elem_gap_percent;
  reg elem_random_user;
  reg [31:0] elem_random;
  reg [159:0] beat;
  integer elem_backpressure;
  integer subframe_starts;
  reg aperiodic_pending;
  integer aperiodic_process;
  integer aperiodic_index;
  integer aperiodic_done_index;
  reg stream_pending;
  integer stream_write;
  reg [1:0] stream_code;
  integer stream_index;
  integer stream_done_index;
  reg extra_symbols;
  reg extra_offered;
  integer extra_left;
  integer extra_done_index;
  integer symbols_seen;
  integer extra_sent;

  always @(negedge clk) begin
    if (elem_taken && extra_offered) begin
      extra_left = extra_left - 1;
      if (extra_left == 0) begin
        extra_done_index = elem_index;
        extra_sent = extra_sent + 1;
      end
    end else if (elem_taken) begin
      if (elem_tuser[0]) begin
        subframe_starts = subframe_starts + 1;
        symbols_seen = 0;
      end
      if (elem_tlast)
        symbols_seen = symbols_seen + 1;
      elem_index = elem_index + 1;
    end

    if (elem_check && elem_tready !== 1'b0 && elem_tready !== 1'b1) begin
      $display("BENCH FAIL %0.3f ns: elem_tready is unknown", $realtime);
      stop_run;
    end
    if (elem_check && in_clk_reset && elem_tready !== 1'b0) begin
      $display("BENCH FAIL %0.3f ns: elem_tready high during the clk reset", $realtime);
      stop_run;
    end

    elem_random = shuffle(elem_random);
    if (elem_run && elem_tvalid && !elem_taken) begin
      // hold the beat on offer until it is taken
    end else if (elem_run && elem_index < elem_total) begin
      beat = elem_lines[elem_index];
      extra_offered = 1'b0;
      if (extra_symbols && beat[129] && symbols_seen == 14 && extra_done_index != elem_index) begin
        // a fifteenth symbol of odd length, which must never be selected
        if (extra_left == 0)
          extra_left = 12 * config_n_rb(0) - 12 + elem_random[4:0];
        extra_offered = 1'b1;
        elem_tvalid = 1'b1;
        elem_tdata = {elem_random, ~elem_random, elem_random ^ 32'h00ff00ff, elem_random + 32'h01000100};
        elem_tlast = extra_left == 1;
        elem_tuser = {elem_random[20:7], 1'b0};
      end else if (beat[144] && aperiodic_done_index != elem_index) begin
        if (!aperiodic_pending) begin
          aperiodic_pending = 1'b1;
          aperiodic_process = beat[146:145];
          aperiodic_index = elem_index;
        end
        elem_tvalid = 1'b0;
      end else if (beat[154:147] != 8'd0 && stream_done_index != elem_index) begin
        if (!stream_pending) begin
          stream_pending = 1'b1;
          stream_write = beat[154:147];
          stream_code = beat[156:155];
          stream_index = elem_index;
        end
        elem_tvalid = 1'b0;
      end else if (elem_random[6:0] < elem_gap_percent) begin
        elem_tvalid = 1'b0;
      end else begin
        elem_tvalid = 1'b1;
        elem_tdata = beat[127:0];
        elem_tlast = beat[128];
        elem_tuser = beat[143:129];
        if (elem_random_user && !beat[129])
          elem_tuser[14:1] = elem_random[30:17];
      end
    end else begin
      elem_tvalid = 1'b0;
    end
    if (!elem_tvalid) begin
      elem_tdata = {4{elem_random}};
      elem_tlast = elem_random[7];
      elem_tuser = elem_random[22:8];
    end

    elem_taken = elem_tvalid && elem_tready === 1'b1;
    if (elem_check && elem_tvalid && elem_tready === 1'b0 && !clk_reset_window)
      elem_backpressure = elem_backpressure + 1;
  end

  // ring master: transmit queue
  reg [15:0] tx_word [0:TX_DEPTH-1];
  reg tx_first [0:TX_DEPTH-1];
  reg tx_end [0:TX_DEPTH-1];
  integer tx_gap [0:TX_DEPTH-1];
  integer tx_write;
  integer tx_read;
  integer tx_gap_left;
  integer frames_pushed;
  integer frames_sent;
  integer words_sent;
  integer frame_last_cycle [0:FRAME_SLOTS-1];
  reg background;
  integer background_gap;
  reg [31:0] ring_random;
  integer background_length;
  integer background_index;
  reg [15:0] background_header;
  reg cut_window;
  reg sending_forward;
  integer tx_hold_cycle;
  integer pulse_assert_cycle;
  integer pulse_release_cycle;

  // frames for other nodes, in the order sent
  reg [15:0] forward_word [0:FORWARD_WORDS-1];
  integer forward_start [0:FORWARD_FRAMES-1];
  integer forward_length [0:FORWARD_FRAMES-1];
  reg forward_cut [0:FORWARD_FRAMES-1];
  integer forward_frames;
  integer forward_words;
  integer forward_matched;

  task push_word(input [15:0] word, input first, input last, input integer gap);
    begin
      tx_word[tx_write % TX_DEPTH] = word;
      tx_first[tx_write % TX_DEPTH] = first;
      tx_end[tx_write % TX_DEPTH] = last;
      tx_gap[tx_write % TX_DEPTH] = gap;
      tx_write = tx_write + 1;
      if (last)
        frames_pushed = frames_pushed + 1;
    end
  endtask

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    // ring reset on exact edges
    if (ring_cycle == pulse_assert_cycle) begin
      ring_rst_n = 1'b0;
      ring_assert_cycle = ring_cycle;
    end
    if (ring_cycle == pulse_release_cycle) begin
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
    end

    ring_monitor_step;
    ring_random = shuffle(ring_random);
    if (tx_gap_left > 0) begin
      ring_in_valid = 1'b0;
      tx_gap_left = tx_gap_left - 1;
    end else if (tx_read != tx_write && ring_cycle >= tx_hold_cycle) begin
      ring_in_valid = 1'b1;
      ring_in_data = tx_word[tx_read % TX_DEPTH];
      if (tx_first[tx_read % TX_DEPTH]) begin
        sending_forward = ring_in_data[15:10] != 6'd1;
        if (sending_forward) begin
          forward_start[forward_frames % FORWARD_FRAMES] = forward_words;
          forward_length[forward_frames % FORWARD_FRAMES] = 0;
          forward_cut[forward_frames % FORWARD_FRAMES] = 1'b0;
          forward_frames = forward_frames + 1;
        end
      end
      if (sending_forward) begin
        forward_word[forward_words % FORWARD_WORDS] = ring_in_data;
        forward_words = forward_words + 1;
        forward_length[(forward_frames - 1) % FORWARD_FRAMES] = forward_length[(forward_frames - 1) % FORWARD_FRAMES] + 1;
        if (cut_window)
          forward_cut[(forward_frames - 1) % FORWARD_FRAMES] = 1'b1;
      end
      words_sent = words_sent + 1;
      if (tx_end[tx_read % TX_DEPTH]) begin
        tx_gap_left = tx_gap[tx_read % TX_DEPTH];
        frame_last_cycle[frames_sent % FRAME_SLOTS] = ring_cycle;
        frames_sent = frames_sent + 1;
      end
      tx_read = tx_read + 1;
    end else begin
      ring_in_valid = 1'b0;
      if (background) begin
        background_length = 1 + ring_random[1:0];
        background_header = {6'd2 + {1'b0, ring_random[6:2]} + {5'd0, ring_random[7]}, ring_random[9:8],
                             6'd2 + {1'b0, ring_random[14:10]}, ring_random[16:15]};
        ring_random = shuffle(ring_random);
        for (background_index = 0; background_index < background_length; background_index = background_index + 1) begin
          ring_random = shuffle(ring_random);
          push_word(background_index == 0 ? background_header : ring_random[15:0], background_index == 0,
                    background_index == background_length - 1, 1 + (ring_random[23:16] % background_gap));
        end
      end
    end
    if (!ring_in_valid)
      ring_in_data = ring_random[31:16];
  end

  // ring monitor
  reg ring_monitor;
  reg [15:0] frame_word [0:63];
  integer frame_length;
  reg [15:0] response_header [0:RESPONSE_DEPTH-1];
  reg [15:0] response_address [0:RESPONSE_DEPTH-1];
  reg [15:0] response_data [0:RESPONSE_DEPTH-1];
  integer response_first_cycle [0:RESPONSE_DEPTH-1];
  integer responses_in;
  integer responses_out;
  integer quiet_after;
  integer match_word;
  reg match_found;
  reg match_equal;

  task check_forwarded;
    integer slot;
    integer length;
    begin
      match_found = 1'b0;
      while (!match_found) begin
        if (forward_matched >= forward_frames) begin
          $display("BENCH FAIL %0.3f ns: frame %h of %0d words left the ring that was never sent", $realtime,
                   frame_word[0], frame_length);
          stop_run;
        end
        slot = forward_matched % FORWARD_FRAMES;
        length = forward_length[slot];
        match_equal = frame_length <= length && (frame_length == length || forward_cut[slot]);
        for (match_word = 0; match_word < frame_length && match_word < length; match_word = match_word + 1)
          if (frame_word[match_word] !== forward_word[(forward_start[slot] + match_word) % FORWARD_WORDS])
            match_equal = 1'b0;
        forward_matched = forward_matched + 1;
        if (match_equal) begin
          match_found = 1'b1;
        end else if (!forward_cut[slot]) begin
          $display("BENCH FAIL %0.3f ns: forwarded frame %0d came out as %h... of %0d words, sent as %h... of %0d words",
                   $realtime, forward_matched - 1, frame_word[0], frame_length,
                   forward_word[forward_start[slot] % FORWARD_WORDS], length);
          stop_run;
        end
      end
    end
  endtask

  task frame_done;
    begin
      if (frame_word[0][9:8] >= OP_RESPONSE && frame_word[0][7:2] == 6'd1) begin
        if (frame_length == 3) begin
          response_header[responses_in % RESPONSE_DEPTH] = frame_word[0];
          response_address[responses_in % RESPONSE_DEPTH] = frame_word[1];
          response_data[responses_in % RESPONSE_DEPTH] = frame_word[2];
          response_first_cycle[responses_in % RESPONSE_DEPTH] = ring_cycle - 3;
          responses_in = responses_in + 1;
          quiet_after = ring_cycle + ACCESS_SPACING;
        end else if (!cut_window) begin
          $display("BENCH FAIL %0.3f ns: response frame %h of %0d words", $realtime, frame_word[0], frame_length);
          stop_run;
        end
      end else if (frame_word[0][15:10] == 6'd1 && !cut_window) begin
        $display("BENCH FAIL %0.3f ns: frame %h for this node left the ring", $realtime, frame_word[0]);
        stop_run;
      end else begin
        check_forwarded;
      end
    end
  endtask

  task ring_monitor_step;
    begin
    if (ring_monitor) begin
      if (ring_out_valid === 1'b1) begin
        if (frame_length < 64)
          frame_word[frame_length] = ring_out_data;
        frame_length = frame_length + 1;
      end else if (ring_out_valid === 1'b0) begin
        if (frame_length > 0)
          frame_done;
        frame_length = 0;
      end else begin
        $display("BENCH FAIL %0.3f ns: ring_out_valid is unknown", $realtime);
        stop_run;
      end
      // the synchronizer and the output register take up to four edges each way
      if (ring_cycle >= ring_assert_cycle + 4 && (ring_rst_n === 1'b0 || ring_cycle <= ring_release_cycle + 2) &&
          ring_out_valid !== 1'b0) begin
        $display("BENCH FAIL %0.3f ns: ring_out_valid high during the ring reset, ring cycle %0d, reset from %0d", $realtime, ring_cycle, ring_assert_cycle);
        stop_run;
      end
    end
    if (ring_cycle > 0 && $realtime > watchdog_ns) begin
      $display("BENCH FAIL %0.3f ns: watchdog, test %0s did not finish", $realtime, test_name);
      stop_run;
    end
    end
  endtask

  // ring accesses
  reg ring_lock;
  integer latency_max;

  task ring_acquire;
    begin
      while (ring_lock)
        @(negedge ring_clk);
      ring_lock = 1'b1;
    end
  endtask

  task ring_release;
    begin
      ring_lock = 1'b0;
    end
  endtask

  task automatic wait_ring(input integer cycles);
    integer limit;
    begin
      limit = ring_cycle + cycles;
      while (ring_cycle < limit)
        @(negedge ring_clk);
    end
  endtask

  task automatic wait_spacing;
    begin
      while (ring_cycle < quiet_after)
        @(negedge ring_clk);
    end
  endtask

  // The clocks are asynchronous, so the block works at any ratio of the two. Register setup and the memory
  // check after a case use a fast ring clock, because a read at 122.88 MHz costs 180 clk cycles of simulation.
  task ring_speed(input fast);
    begin
      ring_acquire;
      wait_spacing;
      ring_fast = fast;
      ring_half = fast ? ring_fast_ns / 2.0 : RING_HALF;
      wait_ring(2);
      ring_release;
    end
  endtask

  task automatic push_request(input [5:0] source, input [1:0] operation, input [15:0] address, input [15:0] data,
                              input integer words, output integer frame_number);
    begin
      frame_number = frames_pushed;
      push_word(header(6'd1, operation, source), 1'b1, words == 1, 1);
      if (words > 1)
        push_word(address, 1'b0, words == 2, 1);
      if (words > 2)
        push_word(data, 1'b0, words == 3, 1);
      if (words > 3)
        push_word(~data, 1'b0, 1'b1, 1);
    end
  endtask

  task automatic wait_response(input integer timeout, output got, output [15:0] head, output [15:0] address,
                               output [15:0] data, output integer first_cycle);
    integer limit;
    begin
      limit = ring_cycle + timeout;
      got = 1'b0;
      while (responses_out == responses_in && ring_cycle < limit)
        @(negedge ring_clk);
      if (responses_out != responses_in) begin
        got = 1'b1;
        head = response_header[responses_out % RESPONSE_DEPTH];
        address = response_address[responses_out % RESPONSE_DEPTH];
        data = response_data[responses_out % RESPONSE_DEPTH];
        first_cycle = response_first_cycle[responses_out % RESPONSE_DEPTH];
        responses_out = responses_out + 1;
      end
    end
  endtask

  // one access with its response, checked for form; code 0 is a normal response
  task automatic ring_access(input [5:0] source, input we, input [15:0] address, input [15:0] wdata,
                             input integer words, input integer timeout, output got, output [1:0] code,
                             output [15:0] data);
    integer frame_number;
    integer last_cycle;
    integer first_cycle;
    reg quiet;
    reg [15:0] head;
    reg [15:0] answer_address;
    begin
      ring_acquire;
      wait_spacing;
      quiet = !background && tx_read == tx_write && tx_gap_left <= 1;
      push_request(source, we ? OP_WRITE : OP_READ, address, wdata, words, frame_number);
      while (frames_sent <= frame_number)
        @(negedge ring_clk);
      last_cycle = frame_last_cycle[frame_number % FRAME_SLOTS];
      wait_response(timeout, got, head, answer_address, data, first_cycle);
      code = CODE_OK;
      if (got) begin
        if (head[15:10] != source || head[7:2] != 6'd1 || answer_address !== address) begin
          $display("BENCH FAIL %0.3f ns: response %h %h %h to the %s of %h from node %0d", $realtime,
                   head, answer_address, data, we ? "write" : "read", address, source);
          stop_run;
        end
        if (head[9:8] == OP_ERROR) begin
          code = head[1:0];
          if (code == CODE_OK || data !== 16'h0000) begin
            $display("BENCH FAIL %0.3f ns: error response %h %h %h to the access of %h", $realtime, head,
                     answer_address, data, address);
            stop_run;
          end
        end else if (head[1:0] != 2'b00) begin
          $display("BENCH FAIL %0.3f ns: normal response %h with an error code", $realtime, head);
          stop_run;
        end
        // the bound in ring cycles holds only at the stated ring clock
        if (ring_fast)
          quiet = 1'b0;
        if (quiet && first_cycle - last_cycle > latency_max)
          latency_max = first_cycle - last_cycle;
        if (quiet && words == (we ? 3 : 2) && address < 16'h1000 && first_cycle - last_cycle > QUIET_LATENCY) begin
          $display("BENCH FAIL %0.3f ns: response to the access of %h came %0d ring cycles after the request",
                   $realtime, address, first_cycle - last_cycle);
          stop_run;
        end
      end else begin
        quiet_after = ring_cycle + ACCESS_SPACING;
      end
      wait_spacing;
      ring_release;
      wait_ring(2);
    end
  endtask

  // register access that must be answered; a reset error is retried while allowed
  task automatic reg_access(input we, input [15:0] address, input [15:0] wdata, input integer timeout,
                            output [1:0] code, output [15:0] data);
    reg got;
    integer tries;
    begin
      tries = 0;
      code = CODE_RESET;
      while (code == CODE_RESET && tries < 8) begin
        ring_access(6'd0, we, address, wdata, we ? 3 : 2, timeout, got, code, data);
        if (!got) begin
          $display("BENCH FAIL %0.3f ns: no response to the %s of %h", $realtime, we ? "write" : "read", address);
          stop_run;
        end
        if (code == CODE_RESET && !allow_reset_error) begin
          $display("BENCH FAIL %0.3f ns: reset error to the %s of %h long after the reset", $realtime,
                   we ? "write" : "read", address);
          stop_run;
        end
        if (code != CODE_RESET)
          allow_reset_error = 1'b0;
        tries = tries + 1;
      end
      if (code == CODE_RESET) begin
        $display("BENCH FAIL %0.3f ns: reset errors do not end after the reset", $realtime);
        stop_run;
      end
      if (we && code == CODE_OK && data !== wdata) begin
        $display("BENCH FAIL %0.3f ns: write response data %h, written %h at %h", $realtime, data, wdata, address);
        stop_run;
      end
    end
  endtask

  task automatic write_expect(input [15:0] address, input [15:0] data, input [1:0] expected);
    reg [1:0] code;
    reg [15:0] answer;
    begin
      reg_access(1'b1, address, data, RING_TIMEOUT, code, answer);
      if (code != expected) begin
        $display("BENCH FAIL %0.3f ns: write of %h to %h answered with code %0d, expected %0d", $realtime, data,
                 address, code, expected);
        stop_run;
      end
    end
  endtask

  task automatic read_value(input [15:0] address, output [15:0] data);
    reg [1:0] code;
    begin
      reg_access(1'b0, address, 16'h0000, RING_TIMEOUT, code, data);
      if (code != CODE_OK) begin
        $display("BENCH FAIL %0.3f ns: read of %h answered with error %0d", $realtime, address, code);
        stop_run;
      end
    end
  endtask

  task automatic read_expect(input [15:0] address, input [15:0] expected);
    reg [15:0] data;
    begin
      read_value(address, data);
      if (data !== expected) begin
        $display("BENCH FAIL %0.3f ns: register %h reads %h, expected %h", $realtime, address, data, expected);
        stop_run;
      end
    end
  endtask

  task automatic read_refused(input [15:0] address);
    reg [1:0] code;
    reg [15:0] data;
    begin
      reg_access(1'b0, address, 16'h0000, RING_TIMEOUT, code, data);
      if (code != CODE_REFUSED) begin
        $display("BENCH FAIL %0.3f ns: read of unmapped %h answered with code %0d", $realtime, address, code);
        stop_run;
      end
    end
  endtask

  // refused write, then the register must still read as before
  task automatic write_refused(input [15:0] address, input [15:0] data, input [15:0] unchanged);
    begin
      write_expect(address, data, CODE_REFUSED);
      read_expect(address, unchanged);
    end
  endtask

  // memory windows
  reg [143:0] memory_lines [0:MEMORY_DEPTH-1];
  integer memory_final [0:MEMORY_DEPTH-1];
  integer memory_total;
  integer final_total;
  integer window_busy;
  integer memory_check;

  function [15:0] window_address(input [143:0] line, input integer slice);
    begin
      if (line[136])
        window_address = 16'h2000 | {6'd0, line[135:128], slice[1:0]};
      else
        window_address = 16'h1000 | {5'd0, line[135:128], slice[2:0]};
    end
  endfunction

  function integer window_slices(input [143:0] line);
    window_slices = line[136] ? 4 : 8;
  endfunction

  // A window read may come soon after the previous response, so it can meet the tail of that
  // access's handshake. It is then answered busy and tried again.
  task automatic window_read(input [15:0] address, input integer timeout, output [15:0] data);
    integer frame_number;
    integer tries;
    integer first_cycle;
    reg got;
    reg [1:0] code;
    reg [15:0] head;
    reg [15:0] answer;
    begin
      code = CODE_BUSY;
      tries = 0;
      while (code == CODE_BUSY) begin
        ring_acquire;
        while (ring_cycle < quiet_after - ACCESS_SPACING + WINDOW_SPACING)
          @(negedge ring_clk);
        push_request(6'd0, OP_READ, address, 16'h0000, 2, frame_number);
        while (frames_sent <= frame_number)
          @(negedge ring_clk);
        wait_response(timeout, got, head, answer, data, first_cycle);
        if (!got || head[15:10] != 6'd0 || head[7:2] != 6'd1 || answer !== address) begin
          $display("BENCH FAIL %0.3f ns: window read of %h answered %b %h %h %h", $realtime, address, got, head,
                   answer, data);
          stop_run;
        end
        code = head[9:8] == OP_ERROR ? head[1:0] : CODE_OK;
        if (code == CODE_BUSY) begin
          window_busy = window_busy + 1;
          wait_spacing;
        end else if (code != CODE_OK || head[1:0] != 2'b00) begin
          $display("BENCH FAIL %0.3f ns: window read of %h answered %h %h %h", $realtime, address, head, answer,
                   data);
          stop_run;
        end
        ring_release;
        @(negedge ring_clk);
        tries = tries + 1;
        if (tries > 8) begin
          $display("BENCH FAIL %0.3f ns: window read of %h stays busy", $realtime, address);
          stop_run;
        end
      end
    end
  endtask

  task check_word(input [143:0] line);
    integer slice;
    reg [15:0] data;
    begin
      for (slice = 0; slice < window_slices(line); slice = slice + 1) begin
        window_read(window_address(line, slice), RING_TIMEOUT, data);
        if (data !== line[16 * slice +: 16]) begin
          $display("BENCH FAIL %0.3f ns: case %0s, %s word %h slice %0d reads %h, expected %h (word %h)", $realtime,
                   case_name, line[136] ? "u_rpt" : "u_cov", line[135:128], slice, data, line[16 * slice +: 16],
                   line[127:0]);
          stop_run;
        end
      end
    end
  endtask

  // every word the case wrote must read as the model left it; 1 checks u_cov alone, 2 both
  task check_memories;
    integer i;
    integer words;
    integer first_cov;
    integer first_rpt;
    reg [143:0] line;
    begin
      first_cov = -1;
      first_rpt = -1;
      for (i = final_total - 1; i >= 0; i = i - 1) begin
        line = memory_lines[memory_final[i]];
        if (line[136])
          first_rpt = i;
        else
          first_cov = i;
      end
      if (memory_check != 2)
        first_rpt = -1;

      // the first word of each memory at the stated ring clock, the others on the fast ring
      ring_speed(1'b0);
      if (first_cov >= 0)
        check_word(memory_lines[memory_final[first_cov]]);
      if (first_rpt >= 0)
        check_word(memory_lines[memory_final[first_rpt]]);
      ring_speed(1'b1);
      words = 0;
      for (i = 0; i < final_total; i = i + 1) begin
        line = memory_lines[memory_final[i]];
        if (memory_check == 2 || !line[136]) begin
          words = words + 1;
          if (i != first_cov && i != first_rpt)
            check_word(line);
        end
      end
      ring_speed(1'b0);
      $display("case %0s: %0d words of %0s as expected, %0d busy window reads", case_name, words,
               memory_check == 2 ? "u_cov and u_rpt" : "u_cov", window_busy);
    end
  endtask

  // Random window reads during the case, seven in eight of u_cov, each of which must give a value that its
  // word held. A word is read only once its process has reported, because before its first write
  // the word holds what an earlier case or the power-up left.
  reg window_poll;
  integer window_polls;

  initial begin : window_poller
    integer i;
    integer j;
    integer slice;
    reg [143:0] line;
    reg [15:0] data;
    reg [31:0] poll_random;
    reg held;
    #(0.5);
    poll_random = 32'h27d4eb2f;
    forever begin
      wait (window_poll === 1'b1);
      poll_random = shuffle(poll_random);
      i = poll_random[31:8] % final_total;
      line = memory_lines[memory_final[i]];
      slice = poll_random[2:0] % window_slices(line);
      if (line[136] && poll_random[5:3] != 3'd0 || taken_count[line[135:134]] == 0) begin
        wait_ring(1);
      end else begin
        window_read(window_address(line, slice), 2000, data);
        held = 1'b0;
        for (j = 0; j < memory_total; j = j + 1)
        if (memory_lines[j][136:128] == line[136:128] && memory_lines[j][16 * slice +: 16] === data)
          held = 1'b1;
        if (!held) begin
          $display("BENCH FAIL %0.3f ns: %s word %h slice %0d read %h during the case, a value it never held",
                   $realtime, line[136] ? "u_rpt" : "u_cov", line[135:128], slice, data);
          stop_run;
        end
        window_polls = window_polls + 1;
      end
    end
  end

  // aperiodic requests of the element stream
  initial begin
    #(0.5);
    forever begin
      wait (aperiodic_pending === 1'b1);
      write_expect(ADDR_APERIODIC, 16'h8000 | aperiodic_process, CODE_OK);
      aperiodic_done_index = aperiodic_index;
      aperiodic_pending = 1'b0;
    end
  end

  // register writes of the element stream
  initial begin
    #(0.5);
    forever begin
      wait (stream_pending === 1'b1);
      if (stream_write > stream_total) begin
        $display("BENCH FAIL: case %0s, beat %0d asks for write %0d of %0d", case_name, stream_index, stream_write,
                 stream_total);
        stop_run;
      end
      write_expect(config_lines[config_total + stream_write][31:16], config_lines[config_total + stream_write][15:0],
                   stream_code);
      stream_done_index = stream_index;
      stream_pending = 1'b0;
    end
  end

  // stall status, read during long backpressure
  integer stall_seen;
  integer stall_polls;
  reg window_during_stall;

  initial begin : stall_poll
    reg [15:0] status;
    reg [15:0] data;
    reg [1:0] code;
    integer stretch;
    #(0.5);
    forever begin
      wait (stall_poll_request === 1'b1);
      stretch = low_stretch;
      read_value(ADDR_STATUS, status);
      stall_polls = stall_polls + 1;
      if (status[15:13] != 3'd0) begin
        $display("BENCH FAIL %0.3f ns: STATUS reads %h with unused bits set", $realtime, status);
        stop_run;
      end
      if (status[12] && !ready_level && low_stretch == stretch) begin
        stall_seen = stall_seen + 1;
        // the stall lasts as long as this backpressure, and the u_rpt window must wait for its end
        if (window_during_stall) begin
          reg_access(1'b0, 16'h2000 + {open_process[1:0], 8'h00}, 16'h0000, 2000, code, data);
          if (code != CODE_OK) begin
            $display("BENCH FAIL %0.3f ns: window read refused with code %0d", $realtime, code);
            stop_run;
          end
          if (!ready_level && low_stretch == stretch) begin
            $display("BENCH FAIL %0.3f ns: window read answered during the stall, %0d cycles into the backpressure",
                     $realtime, long_low_cycles);
            stop_run;
          end
        end
      end
      stall_poll_request = 1'b0;
    end
  end

  // process states, polled to see the preemption
  reg state_poll;
  integer suspended_seen;

  initial begin : state_poller
    reg [15:0] state;
    integer p;
    #(0.5);
    forever begin
      wait (state_poll === 1'b1);
      for (p = 0; p < 4; p = p + 1) begin
        read_value(process_address(p, OFFSET_STATE), state);
        if (state > 16'd5) begin
          $display("BENCH FAIL %0.3f ns: STATE of process %0d reads %h", $realtime, p, state);
          stop_run;
        end
        if (state == 16'd3)
          suspended_seen = suspended_seen + 1;
      end
    end
  end

  // cases
  task load_case(input [8*16-1:0] name);
    integer i;
    integer p;
    reg [71:0] line;
    begin
      case_name = name;
      for (i = 0; i < CONFIG_DEPTH; i = i + 1)
        config_lines[i] = 32'hffffffff;
      $sformat(path, "tests/cases/%0s/config.hex", name);
      $readmemh(path, config_lines);
      $sformat(path, "tests/cases/%0s/elements.hex", name);
      $readmemh(path, elem_lines);
      $sformat(path, "tests/cases/%0s/expected.hex", name);
      $readmemh(path, expect_lines);
      $sformat(path, "tests/cases/%0s/memories.hex", name);
      $readmemh(path, memory_lines);

      config_total = -1;
      for (i = 0; i < CONFIG_DEPTH && config_total < 0; i = i + 1)
        if (config_lines[i] === 32'hffffffff)
          config_total = i;
      stream_total = -1;
      for (i = config_total + 1; i < CONFIG_DEPTH && stream_total < 0; i = i + 1)
        if (config_lines[i] === 32'hffffffff)
          stream_total = i - config_total - 1;
      elem_total = -1;
      for (i = 0; i < ELEM_DEPTH && elem_total < 0; i = i + 1)
        if (elem_lines[i] === {160{1'b1}})
          elem_total = i;
      memory_total = -1;
      final_total = 0;
      for (i = 0; i < MEMORY_DEPTH && memory_total < 0; i = i + 1) begin
        if (memory_lines[i] === {144{1'b1}}) begin
          memory_total = i;
        end else if (memory_lines[i][137]) begin
          memory_final[final_total] = i;
          final_total = final_total + 1;
        end
      end
      for (p = 0; p < 4; p = p + 1)
        expect_count[p] = 0;
      line = 72'h0;
      for (i = 0; i < EXPECT_DEPTH && line !== {72{1'b1}}; i = i + 1) begin
        line = expect_lines[i];
        if (line !== {72{1'b1}}) begin
          p = line[66:65];
          expect_list[p * PROCESS_SLOTS + expect_count[p]] = line[64:0];
          expect_count[p] = expect_count[p] + 1;
        end
      end
      if (config_total < 0 || elem_total < 0 || memory_total < 0 || line !== {72{1'b1}}) begin
        $display("BENCH FAIL: case %0s is missing or has no end line", name);
        stop_run;
      end
      for (p = 0; p < 4; p = p + 1)
        taken_count[p] = 0;
      report_block = 1'b0;
      $display("case %0s: %0d writes, %0d beats, reports words %0d %0d %0d %0d", name, config_total, elem_total,
               expect_count[0], expect_count[1], expect_count[2], expect_count[3]);
    end
  endtask

  task configure;
    integer i;
    begin
      ring_speed(1'b1);
      for (i = 0; i < config_total; i = i + 1)
        write_expect(config_lines[i][31:16], config_lines[i][15:0], CODE_OK);
      ring_speed(1'b0);
    end
  endtask

  function all_reports;
    input dummy;
    integer p;
    begin
      all_reports = 1'b1;
      for (p = 0; p < 4; p = p + 1)
        if (taken_count[p] != expect_count[p])
          all_reports = 1'b0;
    end
  endfunction

  task start_elements;
    begin
      elem_index = 0;
      extra_left = 0;
      extra_done_index = -1;
      symbols_seen = 0;
      aperiodic_done_index = -1;
      stream_done_index = -1;
      elem_run = 1'b1;
    end
  endtask

  task wait_elements(input integer count, input integer timeout);
    integer limit;
    begin
      limit = clk_cycle + timeout;
      while (elem_index < count && clk_cycle < limit)
        @(negedge clk);
      if (elem_index < count) begin
        $display("BENCH FAIL %0.3f ns: only %0d of %0d beats taken", $realtime, elem_index, count);
        stop_run;
      end
    end
  endtask

  task wait_reports(input integer timeout);
    integer limit;
    begin
      limit = clk_cycle + timeout;
      while (!all_reports(0) && clk_cycle < limit)
        @(negedge clk);
      if (!all_reports(0)) begin
        $display("BENCH FAIL %0.3f ns: case %0s, report words taken %0d %0d %0d %0d of %0d %0d %0d %0d", $realtime,
                 case_name, taken_count[0], taken_count[1], taken_count[2], taken_count[3], expect_count[0],
                 expect_count[1], expect_count[2], expect_count[3]);
        stop_run;
      end
    end
  endtask

  // a finished case leaves every process collecting and nothing searched
  task finish_case;
    integer p;
    reg [15:0] status;
    begin
      repeat (1500) @(negedge clk);
      for (p = 0; p < 4; p = p + 1)
        read_expect(process_address(p, OFFSET_STATE), 16'h0000);
      read_value(ADDR_STATUS, status);
      if (status[15:8] != 8'h00) begin
        $display("BENCH FAIL %0.3f ns: STATUS reads %h after the case", $realtime, status);
        stop_run;
      end
      read_expect(ADDR_SUBFRAME, subframe_starts[15:0]);
      for (p = 0; p < 4; p = p + 1)
        read_expect(process_address(p, OFFSET_OVERRUNS), expected_overruns(case_name, p));
      if (memory_check != 0)
        check_memories;
      $display("case %0s: %0d report words, all as expected, %0d fifteenth symbols sent", case_name, words_taken,
               extra_sent);
    end
  endtask

  // skipped occasions, as listed in each case's info.txt
  function [15:0] expected_overruns(input [8*16-1:0] name, input integer p);
    begin
      expected_overruns = 16'd0;
      if (name == "im_after_rs" && p == 0)
        expected_overruns = 16'd1;
      if (name == "shared" && (p == 0 || p == 1))
        expected_overruns = 16'd1;
    end
  endfunction

  task run_case(input integer timeout);
    begin
      start_elements;
      wait_elements(elem_total, timeout);
      wait_reports(timeout);
      elem_run = 1'b0;
      finish_case;
    end
  endtask

  // resets
  task power_up;
    begin
      cut_window = 1'b1;
      if (ring_monitor)
        wait_ring(8);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      report_check = 1'b0;
      ring_monitor = 1'b0;
      elem_check = 1'b0;
      elem_run = 1'b0;
      reset_assert_cycle = clk_cycle;
      ring_assert_cycle = ring_cycle;
      repeat (6) @(negedge ring_clk);
      report_check = 1'b1;
      ring_monitor = 1'b1;
      elem_check = 1'b1;
      frame_length = 0;
      responses_out = responses_in;
      report_open = 1'b0;
      report_hold = 1'b0;
      repeat (2) @(negedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;
      reset_release_cycle = clk_cycle;
      subframe_starts = 0;
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      allow_reset_error = 1'b1;
      wait_ring(8);
      cut_window = 1'b0;
    end
  endtask

  task clk_reset_assert;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      reset_assert_cycle = clk_cycle;
    end
  endtask

  task clk_reset_release;
    begin
      rst_n = 1'b1;
      reset_release_cycle = clk_cycle;
      subframe_starts = 0;
      allow_reset_error = 1'b1;
    end
  endtask

  task clk_reset_pulse(input integer cycles);
    begin
      clk_reset_assert;
      repeat (cycles) @(negedge clk);
      clk_reset_release;
    end
  endtask

  task open_cut_window;
    begin
      cut_window = 1'b1;
      wait_ring(8);
    end
  endtask

  task ring_reset_pulse(input integer cycles);
    begin
      ring_rst_n = 1'b0;
      ring_assert_cycle = ring_cycle;
      wait_ring(cycles);
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
    end
  endtask

  // A word driven at the negative edge of cycle release_cycle + 2 is sampled at the third ring_clk edge
  // after ring_rst_n rises, the first one at which the node is out of reset.
  task automatic exact_ring_reset(input integer cycles, output integer release_cycle);
    begin
      pulse_assert_cycle = ring_cycle + 2;
      pulse_release_cycle = pulse_assert_cycle + cycles;
      release_cycle = pulse_release_cycle;
    end
  endtask

  task close_cut_window;
    begin
      wait_ring(8);
      cut_window = 1'b0;
    end
  endtask

  task drain_ring;
    integer limit;
    integer slot;
    begin
      limit = ring_cycle + 200;
      while (ring_cycle < limit && (tx_read != tx_write || forward_matched < forward_frames))
        @(negedge ring_clk);
      while (forward_matched < forward_frames && forward_cut[forward_matched % FORWARD_FRAMES])
        forward_matched = forward_matched + 1;
      if (forward_matched < forward_frames) begin
        slot = forward_matched % FORWARD_FRAMES;
        $display("BENCH FAIL %0.3f ns: %0d frames for other nodes did not come back, next %h", $realtime,
                 forward_frames - forward_matched, forward_word[forward_start[slot] % FORWARD_WORDS]);
        stop_run;
      end
      if (responses_out != responses_in) begin
        $display("BENCH FAIL %0.3f ns: response %h %h %h that no request asked for", $realtime,
                 response_header[responses_out % RESPONSE_DEPTH], response_address[responses_out % RESPONSE_DEPTH],
                 response_data[responses_out % RESPONSE_DEPTH]);
        stop_run;
      end
    end
  endtask

  task pass;
    begin
      background = 1'b0;
      ring_acquire;
      drain_ring;
      if (failures == 0) begin
        $display("ring: %0d frames for other nodes forwarded", forward_frames);
        if (latency_max > 0)
          $display("ring: longest response on a quiet ring %0d ring cycles", latency_max);
        $display("BENCH PASS");
      end
      $finish;
    end
  endtask

  // workload
  task test_workload;
    reg [15:0] id;
    reg [15:0] num_sb;
    integer lanes;
    integer per_subband;
    begin
      ready_mode = READY_MOSTLY;
      read_value(ADDR_ID, id);
      lanes = id[3:0];
      if (id[15:8] != 8'hc5 || id[7:4] != 4'h0 || (lanes != 4 && lanes != 6 && lanes != 8)) begin
        $display("BENCH FAIL %0.3f ns: ID reads %h", $realtime, id);
        stop_run;
      end
      $display("FIGURE search_lanes %0d", lanes);
      load_case("workload");
      configure;
      read_value(ADDR_NUM_SB, num_sb);
      periodic_last_cycle = -1;
      periodic_min_interval = -1;
      periodic_intervals = 0;
      run_case(400000);
      // searches of the two rounds are queued back to back, so the shortest
      // gap between two periodic reports is one whole search
      if (periodic_intervals < 4 || num_sb == 16'h0000) begin
        $display("BENCH FAIL %0.3f ns: only %0d report intervals measured", $realtime, periodic_intervals);
        stop_run;
      end
      per_subband = (periodic_min_interval + num_sb / 2) / num_sb;
      $display("workload: shortest interval between reports %0d cycles over %0d subbands", periodic_min_interval,
               num_sb);
      $display("FIGURE subband_search_cycles %0d", per_subband);
    end
  endtask

  // random backpressure on the report port and gaps on the element input
  task test_stall;
    begin
      ready_mode = READY_RANDOM;
      elem_gap_percent = 30;
      elem_random_user = 1'b1;
      window_during_stall = 1'b1;
      if (seed % 2 == 1) begin
        memory_check = 1;
        load_case("stall");
      end else begin
        load_case("preempt");
      end
      configure;
      run_case(400000);
      $display("stall: %0d cycles of elem_tready low with a beat on offer, stall seen in %0d of %0d polls",
               elem_backpressure, stall_seen, stall_polls);
      if (elem_backpressure == 0 || stall_seen == 0) begin
        $display("BENCH FAIL %0.3f ns: the element FIFO never filled or the stall never engaged", $realtime);
        stop_run;
      end
    end
  endtask

  // window reads during accumulation and search on the fast ring, then every word checked
  task test_window;
    begin
      ready_mode = READY_MOSTLY;
      memory_check = 2;
      load_case("window");
      configure;
      ring_speed(1'b1);
      window_poll = 1'b1;
      start_elements;
      wait_elements(elem_total, 300000);
      wait_reports(300000);
      window_poll = 1'b0;
      elem_run = 1'b0;
      finish_case;
      $display("window: %0d window reads during the case", window_polls);
      if (window_polls < 100) begin
        $display("BENCH FAIL %0.3f ns: only %0d window reads during the case", $realtime, window_polls);
        stop_run;
      end
    end
  endtask

  task test_preempt;
    begin
      ready_mode = READY_MOSTLY;
      load_case("preempt");
      configure;
      state_poll = 1'b1;
      start_elements;
      wait_elements(elem_total, 200000);
      wait_reports(200000);
      state_poll = 1'b0;
      elem_run = 1'b0;
      finish_case;
      $display("preempt: a suspended process seen in %0d polls", suspended_seen);
      if (suspended_seen == 0) begin
        $display("BENCH FAIL %0.3f ns: no process was ever seen suspended", $realtime);
        stop_run;
      end
    end
  endtask

  task test_plain(input [8*16-1:0] name);
    begin
      ready_mode = READY_MOSTLY;
      extra_symbols = 1'b1;
      if (name == "shared")
        memory_check = 1;
      load_case(name);
      configure;
      run_case(300000);
    end
  endtask

  // symbols of other lengths before the pilot symbols, beats back to back
  task test_short_symbols;
    begin
      ready_mode = READY_MOSTLY;
      load_case("short_symbols");
      configure;
      run_case(100000);
      $display("short_symbols: %0d cycles of elem_tready low with a beat on offer", elem_backpressure);
    end
  endtask

  // held occasions and the locks, one case per part, each from power-up
  integer parts_run;

  task occasions_part(input [8*16-1:0] name);
    begin
      if (parts_run > 0)
        power_up;
      parts_run = parts_run + 1;
      ready_mode = READY_MOSTLY;
      load_case(name);
      configure;
      run_case(40000);
    end
  endtask

  task test_occasions;
    integer part;
    begin
      if (!$value$plusargs("part=%d", part))
        part = 0;
      parts_run = 0;

      if (part == 0 || part == 1)
        occasions_part("lost_occasion");

      if (part == 0 || part == 2)
        occasions_part("reconfigure");

      // the lock ends with the last report
      if (part == 0 || part == 3) begin
        occasions_part("geometry_lock");
        write_expect(ADDR_N_RB, 16'd8, CODE_OK);
        read_expect(ADDR_NUM_SB, 16'd4);
      end

      // no signal at the two largest offsets
      if (part == 0 || part == 4)
        occasions_part("dead_channel");

      if (part == 0 || part == 5)
        occasions_part("dead_channel_max");

      if (parts_run == 0) begin
        $display("BENCH FAIL: no part %0d in test occasions", part);
        stop_run;
      end
    end
  endtask

  // clk reset alone
  task test_reset_clk;
    reg got;
    reg [1:0] code;
    reg [15:0] data;
    integer frame_number;
    integer delay;
    integer step;
    integer header_word;
    integer limit;
    reg [15:0] value;
    reg [15:0] head;
    reg [15:0] answer;
    integer first_cycle;
    reg [15:0] status;
    begin
      ready_mode = READY_MOSTLY;
      load_case("small");
      configure;
      start_elements;
      wait_elements(elem_total / 3, 100000);

      // accesses during the reset are refused with the reset code
      clk_reset_assert;
      repeat (20) @(negedge clk);
      ring_access(6'd0, 1'b0, ADDR_N_RB, 16'h0000, 2, RING_TIMEOUT, got, code, data);
      if (!got || code != CODE_RESET) begin
        $display("BENCH FAIL %0.3f ns: read during the clk reset answered %b with code %0d", $realtime, got, code);
        stop_run;
      end
      ring_access(6'd0, 1'b1, process_address(0, OFFSET_DELAY), 16'h0033, 3, RING_TIMEOUT, got, code, data);
      if (!got || code != CODE_RESET) begin
        $display("BENCH FAIL %0.3f ns: write during the clk reset answered %b with code %0d", $realtime, got, code);
        stop_run;
      end
      elem_run = 1'b0;
      report_block = 1'b1;

      // an access in the first ring cycle after the reset
      ring_acquire;
      wait_spacing;
      @(negedge ring_clk);
      clk_reset_release;
      push_request(6'd0, OP_READ, ADDR_N_RB, 16'h0000, 2, frame_number);
      wait_response(RING_TIMEOUT, got, head, answer, data, first_cycle);
      if (!got || answer != ADDR_N_RB || (head[9:8] == OP_ERROR && head[1:0] != CODE_RESET) ||
          (head[9:8] == OP_RESPONSE && data != 16'd100)) begin
        $display("BENCH FAIL %0.3f ns: read in the first ring cycle after the clk reset answered %b %h %h %h",
                 $realtime, got, head, answer, data);
        stop_run;
      end
      if (head[9:8] == OP_RESPONSE)
        allow_reset_error = 1'b0;
      wait_spacing;
      ring_release;
      read_expect(ADDR_N_RB, 16'd100);
      read_expect(process_address(0, OFFSET_ENABLE), 16'h0000);
      read_expect(process_address(0, OFFSET_DELAY), 16'h0004);

      // a short reset at every point of a write, from its header on
      step = 0;
      for (delay = 0; delay <= 140; delay = delay + 2) begin
        value = 16'h0040 + step;
        ring_acquire;
        wait_spacing;
        header_word = tx_write;
        push_request(6'd0, OP_WRITE, process_address(1, OFFSET_DELAY), value, 3, frame_number);
        while (words_sent <= header_word)
          @(negedge ring_clk);
        repeat (delay) @(negedge clk);
        clk_reset_pulse(12);
        wait_response(RING_TIMEOUT, got, head, answer, data, first_cycle);
        if (!got || answer != process_address(1, OFFSET_DELAY) ||
            !(head == header(6'd0, OP_RESPONSE, 6'd1) && data == value) &&
            !(head == (header(6'd0, OP_ERROR, 6'd1) | CODE_RESET) && data == 16'h0000)) begin
          $display("BENCH FAIL %0.3f ns: write met by a clk reset %0d cycles after its header answered %b %h %h %h",
                   $realtime, delay, got, head, answer, data);
          stop_run;
        end
        wait_spacing;
        ring_release;
        read_expect(process_address(1, OFFSET_DELAY), 16'h0004);
        step = step + 1;
      end
      $display("reset_clk: %0d writes met by a clk reset", step);

      // reset between the two words of a report held by backpressure
      load_case("stall");
      configure;
      ready_mode = READY_HOLD_SECOND;
      start_elements;
      limit = clk_cycle + 100000;
      while (!report_open && clk_cycle < limit)
        @(negedge clk);
      if (!report_open) begin
        $display("BENCH FAIL %0.3f ns: no two-word report left", $realtime);
        stop_run;
      end
      repeat (200) @(negedge clk);
      clk_reset_assert;
      elem_run = 1'b0;
      report_block = 1'b1;
      repeat (30) @(negedge clk);
      ready_mode = READY_ALWAYS;
      repeat (10) @(negedge clk);
      if (report_open) begin
        $display("BENCH FAIL %0.3f ns: second report word not delivered during the clk reset", $realtime);
        stop_run;
      end
      repeat (60) @(negedge clk);
      clk_reset_release;
      repeat (300) @(negedge clk);

      // reset during a stall, with rpt_tready low throughout
      load_case("stall");
      configure;
      ready_mode = READY_HOLD_SECOND;
      start_elements;
      limit = clk_cycle + 100000;
      while (!report_open && clk_cycle < limit)
        @(negedge clk);
      if (!report_open) begin
        $display("BENCH FAIL %0.3f ns: no two-word report left", $realtime);
        stop_run;
      end
      status = 16'h0000;
      limit = clk_cycle + 60000;
      while (!status[12] && clk_cycle < limit)
        read_value(ADDR_STATUS, status);
      if (!status[12]) begin
        $display("BENCH FAIL %0.3f ns: the stall never engaged behind the held report", $realtime);
        stop_run;
      end
      clk_reset_assert;
      elem_run = 1'b0;
      report_block = 1'b1;
      repeat (100) @(negedge clk);
      clk_reset_release;
      repeat (20) @(negedge clk);
      ready_mode = READY_MOSTLY;
      limit = clk_cycle + 1000;
      while (report_open && clk_cycle < limit)
        @(negedge clk);
      if (report_open) begin
        $display("BENCH FAIL %0.3f ns: second report word not delivered after the clk reset", $realtime);
        stop_run;
      end
      repeat (2000) @(negedge clk);

      // a fresh configuration and case run to the end
      load_case("small");
      configure;
      run_case(200000);
    end
  endtask

  // ring reset alone
  task test_reset_ring;
    reg got;
    reg [15:0] data;
    reg [15:0] head;
    reg [15:0] answer;
    integer first_cycle;
    integer frame_number;
    integer spare;
    integer p;
    integer k;
    integer index;
    reg [15:0] spare_delay;
    reg [15:0] value;
    reg [15:0] write_header;
    begin
      ready_mode = READY_MOSTLY;
      extra_symbols = 1'b1;
      load_case("small");
      configure;
      spare = -1;
      for (p = 3; p >= 0; p = p - 1) begin
        read_value(process_address(p, OFFSET_ENABLE), data);
        if (data == 16'h0000)
          spare = p;
      end
      read_value(process_address(spare, OFFSET_DELAY), spare_delay);
      start_elements;
      wait_elements(elem_total / 5, 100000);

      // reset in the middle of a frame whose tail holds writes to this node
      ring_acquire;
      wait_spacing;
      cut_window = 1'b1;
      write_header = header(6'd1, OP_WRITE, 6'd0);
      frame_number = frames_pushed;
      push_word(header(6'd7, OP_WRITE, 6'd9), 1'b1, 1'b0, 1);
      push_word(16'h1234, 1'b0, 1'b0, 1);
      push_word(16'h5678, 1'b0, 1'b0, 1);
      for (index = 0; index < 5; index = index + 1) begin
        push_word(write_header, 1'b0, 1'b0, 1);
        push_word(process_address(spare, OFFSET_DELAY), 1'b0, 1'b0, 1);
        push_word(16'h0077, 1'b0, index == 4, 3);
      end
      while (words_sent < tx_write - 14)
        @(negedge ring_clk);
      ring_reset_pulse(3);
      while (frames_sent <= frame_number)
        @(negedge ring_clk);
      wait_ring(40);
      cut_window = 1'b0;
      if (responses_out != responses_in) begin
        $display("BENCH FAIL %0.3f ns: the tail of a frame cut by the ring reset was answered", $realtime);
        stop_run;
      end
      quiet_after = ring_cycle;
      ring_release;
      read_expect(process_address(spare, OFFSET_DELAY), spare_delay);

      // an access in the first ring cycle after the reset is taken whole or not at all
      ring_acquire;
      wait_spacing;
      open_cut_window;
      ring_reset_pulse(4);
      push_request(6'd0, OP_READ, ADDR_N_RB, 16'h0000, 2, frame_number);
      wait_response(60, got, head, answer, data, first_cycle);
      if (got && (head != header(6'd0, OP_RESPONSE, 6'd1) || answer != ADDR_N_RB || data != config_n_rb(0))) begin
        $display("BENCH FAIL %0.3f ns: read in the first cycle after the ring reset answered %h %h %h", $realtime,
                 head, answer, data);
        stop_run;
      end
      $display("reset_ring: read in the first ring cycle after the reset %s", got ? "answered" : "dropped");
      close_cut_window;
      quiet_after = ring_cycle + ACCESS_SPACING;
      ring_release;
      read_expect(ADDR_N_RB, config_n_rb(0));

      // a ring reset at every point of an outstanding write
      for (k = 0; k <= 12; k = k + 1) begin
        value = 16'h0060 + k;
        ring_acquire;
        wait_spacing;
        open_cut_window;
        push_request(6'd0, OP_WRITE, process_address(spare, OFFSET_DELAY), value, 3, frame_number);
        while (frames_sent <= frame_number)
          @(negedge ring_clk);
        wait_ring(k);
        ring_reset_pulse(3);
        wait_response(60, got, head, answer, data, first_cycle);
        if (got && (head != header(6'd0, OP_RESPONSE, 6'd1) || data != value)) begin
          $display("BENCH FAIL %0.3f ns: write cut by the ring reset answered %h %h %h", $realtime, head, answer, data);
          stop_run;
        end
        close_cut_window;
        quiet_after = ring_cycle + ACCESS_SPACING;
        ring_release;
        read_value(process_address(spare, OFFSET_DELAY), data);
        if (data != value && (got || data != spare_delay)) begin
          $display("BENCH FAIL %0.3f ns: DELAY reads %h after a write of %h cut by the ring reset (%s)", $realtime,
                   data, value, got ? "answered" : "not answered");
          stop_run;
        end
        spare_delay = data;
      end

      // the clk domain kept its configuration and goes on
      read_expect(ADDR_N_RB, config_n_rb(0));
      wait_elements(elem_total, 200000);
      wait_reports(200000);
      elem_run = 1'b0;
      finish_case;
    end
  endtask

  // requests and frames for other nodes from the first ring cycle out of reset
  task test_first_cycle;
    reg got;
    reg [15:0] id;
    reg [15:0] data;
    reg [15:0] head;
    reg [15:0] answer;
    integer first_cycle;
    integer frame_number;
    integer release_cycle;
    integer cycles;
    reg background_before;
    begin
      read_value(ADDR_ID, id);
      ring_acquire;
      background_before = background;
      background = 1'b0;
      wait_spacing;
      while (tx_read != tx_write || tx_gap_left > 0)
        @(negedge ring_clk);
      wait_ring(8);

      for (cycles = 4; cycles <= 7; cycles = cycles + 1) begin
        if (step_name != "first_forward") begin
          exact_ring_reset(cycles, release_cycle);
          tx_hold_cycle = release_cycle + 2;
          push_request(6'd0, OP_READ, ADDR_ID, 16'h0000, 2, frame_number);
          wait_response(60, got, head, answer, data, first_cycle);
          if (!got || head != header(6'd0, OP_RESPONSE, 6'd1) || answer != ADDR_ID || data != id) begin
            $display("BENCH FAIL %0.3f ns: read of ID from the first ring cycle after a ring reset of %0d cycles answered %b %h %h %h",
                     $realtime, cycles, got, head, answer, data);
            stop_run;
          end
          wait_ring(ACCESS_SPACING);
        end

        if (step_name != "first_read") begin
          exact_ring_reset(cycles, release_cycle);
          tx_hold_cycle = release_cycle + 2;
          push_word(header(6'd7, OP_WRITE, 6'd9), 1'b1, 1'b0, 1);
          push_word(16'h1230 + cycles, 1'b0, 1'b0, 1);
          push_word(16'h5678, 1'b0, 1'b1, 1);
          wait_ring(cycles + 20);
          if (forward_matched != forward_frames) begin
            $display("BENCH FAIL %0.3f ns: frame for node 7 from the first ring cycle after a ring reset of %0d cycles was not forwarded",
                     $realtime, cycles);
            stop_run;
          end
        end
      end

      // a header sampled at the last edge in reset is lost with its frame
      exact_ring_reset(4, release_cycle);
      tx_hold_cycle = release_cycle + 1;
      push_request(6'd0, OP_READ, ADDR_ID, 16'h0000, 2, frame_number);
      wait_response(60, got, head, answer, data, first_cycle);
      if (got) begin
        $display("BENCH FAIL %0.3f ns: read of ID sampled at the last edge of the ring reset answered %h %h %h",
                 $realtime, head, answer, data);
        stop_run;
      end

      $display("reset_ring: requests and frames from the first ring cycle after the reset served");
      quiet_after = ring_cycle + ACCESS_SPACING;
      background = background_before;
      ring_release;
    end
  endtask

  // A window read waits while rpt_tready holds the search engine stalled. A ring reset then drops its
  // request, and the next access must be done as it is answered.
  task automatic window_reset_access(input [15:0] window, input we, input [15:0] address, input [15:0] wdata,
                                     input [15:0] expected);
    reg got;
    reg [15:0] status;
    reg [15:0] data;
    reg [15:0] head;
    reg [15:0] answer;
    integer limit;
    integer first_cycle;
    integer frame_number;
    integer release_cycle;
    integer waited;
    begin
      ready_mode = READY_LOW;
      status = 16'h0000;
      limit = ring_cycle + 20000;
      while (!status[12] && ring_cycle < limit) begin
        read_value(ADDR_STATUS, status);
        wait_ring(20);
      end
      if (!status[12]) begin
        $display("BENCH FAIL %0.3f ns: no stall with rpt_tready low", $realtime);
        stop_run;
      end

      ring_acquire;
      wait_spacing;
      push_request(6'd0, OP_READ, window, 16'h0000, 2, frame_number);
      wait_response(40, got, head, answer, data, first_cycle);
      if (got) begin
        $display("BENCH FAIL %0.3f ns: window read of %h answered during the stall", $realtime, window);
        stop_run;
      end

      ring_random = shuffle(ring_random);
      exact_ring_reset(4 + ring_random[1:0], release_cycle);
      while (ring_cycle < release_cycle + 2)
        @(negedge ring_clk);
      push_request(6'd0, we ? OP_WRITE : OP_READ, address, wdata, we ? 3 : 2, frame_number);
      waited = 100 + ring_random[15:8] % 201;
      wait_ring(waited);
      ready_mode = READY_MOSTLY;
      wait_response(RING_TIMEOUT, got, head, answer, data, first_cycle);
      if (!got || head != header(6'd0, OP_RESPONSE, 6'd1) || answer != address || data != expected) begin
        $display("BENCH FAIL %0.3f ns: %s of %h after a ring reset during a waiting window read answered %b %h %h %h",
                 $realtime, we ? "write" : "read", address, got, head, answer, data);
        stop_run;
      end
      quiet_after = ring_cycle + ACCESS_SPACING;
      ring_release;

      if (we) begin
        read_value(address, data);
        if (data != wdata) begin
          $display("BENCH FAIL %0.3f ns: %h reads %h after its write of %h was answered", $realtime, address, data,
                   wdata);
          stop_run;
        end
      end
      $display("reset_ring: %s of %h after a ring reset during a window read of %h done, stall ended after %0d ring cycles",
               we ? "write" : "read", address, window, waited);
    end
  endtask

  // the small case stalls once its last search ends with rpt_tready low
  task window_wait_case(input we);
    reg [15:0] data;
    reg [15:0] spare_delay;
    integer spare;
    integer p;
    begin
      power_up;
      background = 1'b0;
      ready_mode = READY_LOW;
      load_case("small");
      configure;
      spare = -1;
      for (p = 3; p >= 0; p = p - 1) begin
        read_value(process_address(p, OFFSET_ENABLE), data);
        if (data == 16'h0000)
          spare = p;
      end
      read_value(process_address(spare, OFFSET_DELAY), spare_delay);
      start_elements;

      if (we)
        window_reset_access(16'h2000, 1'b1, process_address(spare, OFFSET_DELAY), spare_delay ^ 16'h005a,
                            spare_delay ^ 16'h005a);
      else
        window_reset_access(16'h1000, 1'b0, ADDR_N_RB, 16'h0000, config_n_rb(0));

      ready_mode = READY_MOSTLY;
      wait_elements(elem_total, 200000);
      wait_reports(200000);
      elem_run = 1'b0;
      finish_case;
    end
  endtask

  task test_window_wait;
    begin
      if (step_name != "window_read")
        window_wait_case(1'b1);
      if (step_name != "window_write")
        window_wait_case(1'b0);
    end
  endtask

  function [15:0] config_n_rb(input dummy);
    integer i;
    begin
      config_n_rb = 16'd100;
      for (i = 0; i < config_total; i = i + 1)
        if (config_lines[i][31:16] == ADDR_N_RB)
          config_n_rb = config_lines[i][15:0];
    end
  endfunction

  // register bank and ring protocol
  task test_ring;
    reg [15:0] id;
    reg got;
    reg [1:0] code;
    reg [15:0] data;
    reg [15:0] head;
    reg [15:0] answer;
    integer first_cycle;
    integer frame_number;
    integer p;
    integer index;
    integer responses;
    begin
      ready_mode = READY_ALWAYS;
      background = 1'b0;
      report_block = 1'b1;

      // reset values
      read_value(ADDR_ID, id);
      if (id[15:8] != 8'hc5 || id[7:4] != 4'h0 || (id[3:0] != 4 && id[3:0] != 6 && id[3:0] != 8)) begin
        $display("BENCH FAIL %0.3f ns: ID reads %h", $realtime, id);
        stop_run;
      end
      read_expect(ADDR_N_RB, 16'd100);
      read_expect(ADDR_SB_SIZE, 16'd8);
      read_expect(ADDR_NUM_SB, 16'd13);
      read_expect(ADDR_CQI_OFFSET, 16'd176);
      read_expect(ADDR_APERIODIC, 16'd0);
      read_expect(ADDR_STATUS, 16'd0);
      read_expect(ADDR_SUBFRAME, 16'd0);
      for (p = 0; p < 4; p = p + 1) begin
        read_expect(process_address(p, OFFSET_ENABLE), 16'd0);
        read_expect(process_address(p, OFFSET_RS_CONFIG), 16'd0);
        read_expect(process_address(p, OFFSET_RS_ID), 16'd0);
        read_expect(process_address(p, OFFSET_RS_PERIOD), 16'd1);
        read_expect(process_address(p, OFFSET_RS_OFFSET), 16'd0);
        read_expect(process_address(p, OFFSET_IM_CONFIG), 16'd0);
        read_expect(process_address(p, OFFSET_IM_PERIOD), 16'd1);
        read_expect(process_address(p, OFFSET_IM_OFFSET), 16'd0);
        read_expect(process_address(p, OFFSET_DELAY), 16'd4);
        read_expect(process_address(p, OFFSET_STATE), 16'd0);
        read_expect(process_address(p, OFFSET_OVERRUNS), 16'd0);
        read_refused(process_address(p, 11));
        read_refused(process_address(p, 15));
      end

      // windows and unmapped reads
      read_value(16'h1000, data);
      read_value(16'h17ff, data);
      read_value(16'h2000, data);
      read_value(16'h23ff, data);
      read_refused(16'h0008);
      read_refused(16'h000f);
      read_refused(16'h0050);
      read_refused(16'h0100);
      read_refused(16'h0fff);
      read_refused(16'h1800);
      read_refused(16'h2400);
      read_refused(16'h8000);
      read_refused(16'hffff);

      background = 1'b1;
      background_gap = 6;

      // read-only and unmapped writes
      write_refused(ADDR_ID, 16'h1234, id);
      write_refused(ADDR_NUM_SB, 16'h0004, 16'd13);
      write_refused(ADDR_STATUS, 16'h00ff, 16'd0);
      write_refused(ADDR_SUBFRAME, 16'h0011, 16'd0);
      write_refused(process_address(0, OFFSET_STATE), 16'h0002, 16'd0);
      write_refused(process_address(3, OFFSET_OVERRUNS), 16'h0005, 16'd0);
      write_expect(16'h0008, 16'h0001, CODE_REFUSED);
      write_expect(process_address(1, 11), 16'h0001, CODE_REFUSED);
      write_expect(16'h0050, 16'h0001, CODE_REFUSED);
      write_expect(16'h1000, 16'h0001, CODE_REFUSED);
      write_expect(16'h2004, 16'h0001, CODE_REFUSED);
      write_expect(16'hffff, 16'h0001, CODE_REFUSED);

      // ranges
      write_refused(ADDR_N_RB, 16'd5, 16'd100);
      write_refused(ADDR_N_RB, 16'd0, 16'd100);
      write_refused(ADDR_N_RB, 16'd111, 16'd100);
      write_refused(ADDR_N_RB, 16'd127, 16'd100);
      write_refused(ADDR_SB_SIZE, 16'd0, 16'd8);
      write_refused(ADDR_SB_SIZE, 16'd9, 16'd8);
      write_refused(ADDR_SB_SIZE, 16'd6, 16'd8);
      write_expect(ADDR_N_RB, 16'd6, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd1);
      write_expect(ADDR_SB_SIZE, 16'd1, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd6);
      write_expect(ADDR_N_RB, 16'd16, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd16);
      write_refused(ADDR_N_RB, 16'd17, 16'd16);
      write_expect(ADDR_SB_SIZE, 16'd3, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd6);
      write_expect(ADDR_N_RB, 16'd48, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd16);
      write_expect(ADDR_N_RB, 16'd47, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd16);
      write_refused(ADDR_SB_SIZE, 16'd2, 16'd3);
      write_expect(ADDR_SB_SIZE, 16'd7, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd7);
      write_expect(ADDR_N_RB, 16'd110, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd16);
      write_expect(ADDR_SB_SIZE, 16'd8, CODE_OK);
      write_expect(ADDR_N_RB, 16'd100, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd13);
      write_expect(ADDR_CQI_OFFSET, 16'd1023, CODE_OK);
      read_expect(ADDR_CQI_OFFSET, 16'd1023);
      write_expect(ADDR_CQI_OFFSET, 16'd176, CODE_OK);

      write_refused(process_address(1, OFFSET_RS_CONFIG), 16'd5, 16'd0);
      write_expect(process_address(1, OFFSET_RS_CONFIG), 16'd4, CODE_OK);
      write_refused(process_address(1, OFFSET_RS_ID), 16'd504, 16'd0);
      write_expect(process_address(1, OFFSET_RS_ID), 16'd503, CODE_OK);
      write_refused(process_address(1, OFFSET_RS_PERIOD), 16'd5, 16'd1);
      write_refused(process_address(1, OFFSET_RS_PERIOD), 16'd7, 16'd1);
      write_refused(process_address(1, OFFSET_RS_OFFSET), 16'd10, 16'd0);
      write_expect(process_address(1, OFFSET_RS_OFFSET), 16'd3, CODE_OK);
      write_expect(process_address(1, OFFSET_RS_PERIOD), 16'd0, CODE_OK);
      write_refused(process_address(1, OFFSET_RS_OFFSET), 16'd5, 16'd3);
      write_expect(process_address(1, OFFSET_RS_OFFSET), 16'd4, CODE_OK);
      write_expect(process_address(1, OFFSET_RS_PERIOD), 16'd4, CODE_OK);
      write_expect(process_address(1, OFFSET_RS_OFFSET), 16'd79, CODE_OK);
      write_refused(process_address(1, OFFSET_RS_OFFSET), 16'd80, 16'd79);
      write_refused(process_address(1, OFFSET_RS_PERIOD), 16'd3, 16'd4);
      write_refused(process_address(2, OFFSET_IM_CONFIG), 16'd10, 16'd0);
      write_expect(process_address(2, OFFSET_IM_CONFIG), 16'd9, CODE_OK);
      write_refused(process_address(2, OFFSET_IM_PERIOD), 16'd6, 16'd1);
      write_refused(process_address(2, OFFSET_IM_OFFSET), 16'd10, 16'd0);
      write_expect(process_address(2, OFFSET_IM_OFFSET), 16'd9, CODE_OK);
      write_expect(process_address(2, OFFSET_IM_PERIOD), 16'd3, CODE_OK);
      write_expect(process_address(2, OFFSET_IM_OFFSET), 16'd39, CODE_OK);
      write_refused(process_address(2, OFFSET_IM_OFFSET), 16'd40, 16'd39);
      write_refused(process_address(2, OFFSET_IM_PERIOD), 16'd1, 16'd3);
      write_expect(process_address(3, OFFSET_DELAY), 16'd255, CODE_OK);
      read_expect(process_address(3, OFFSET_DELAY), 16'd255);

      // unused bits are ignored
      write_expect(ADDR_SB_SIZE, 16'd7, CODE_OK);
      ring_access(6'd0, 1'b1, ADDR_SB_SIZE, 16'hfff8, 3, RING_TIMEOUT, got, code, data);
      if (!got || code != CODE_OK) begin
        $display("BENCH FAIL %0.3f ns: write with unused bits set answered %b code %0d", $realtime, got, code);
        stop_run;
      end
      read_expect(ADDR_SB_SIZE, 16'd8);
      read_expect(ADDR_NUM_SB, 16'd13);

      // locked while enabled
      write_expect(process_address(2, OFFSET_ENABLE), 16'h0001, CODE_OK);
      write_refused(ADDR_N_RB, 16'd50, 16'd100);
      write_refused(ADDR_SB_SIZE, 16'd7, 16'd8);
      write_refused(ADDR_CQI_OFFSET, 16'd100, 16'd176);
      write_refused(process_address(2, OFFSET_RS_CONFIG), 16'd1, 16'd0);
      write_refused(process_address(2, OFFSET_IM_OFFSET), 16'd1, 16'd39);
      write_refused(process_address(2, OFFSET_DELAY), 16'd9, 16'd4);
      write_expect(process_address(1, OFFSET_DELAY), 16'd7, CODE_OK);
      read_expect(process_address(1, OFFSET_DELAY), 16'd7);
      write_expect(ADDR_APERIODIC, 16'h8002, CODE_OK);
      read_expect(ADDR_APERIODIC, 16'h0004);
      write_expect(ADDR_APERIODIC, 16'h0003, CODE_OK);
      read_expect(ADDR_APERIODIC, 16'h0004);
      read_expect(process_address(2, OFFSET_STATE), 16'd0);
      write_expect(process_address(2, OFFSET_ENABLE), 16'h0000, CODE_OK);
      write_expect(ADDR_SB_SIZE, 16'd8, CODE_OK);
      read_expect(ADDR_NUM_SB, 16'd13);

      // malformed requests, responses for this node, a request from another node
      ring_access(6'd0, 1'b1, process_address(0, OFFSET_DELAY), 16'h0021, 2, RING_TIMEOUT, got, code, data);
      if (!got || code != CODE_REFUSED) begin
        $display("BENCH FAIL %0.3f ns: write without data answered %b code %0d", $realtime, got, code);
        stop_run;
      end
      ring_access(6'd0, 1'b0, ADDR_N_RB, 16'h0021, 3, RING_TIMEOUT, got, code, data);
      if (!got || code != CODE_REFUSED) begin
        $display("BENCH FAIL %0.3f ns: read with a data word answered %b code %0d", $realtime, got, code);
        stop_run;
      end
      read_expect(process_address(0, OFFSET_DELAY), 16'd4);
      ring_acquire;
      wait_spacing;
      push_word(header(6'd1, OP_RESPONSE, 6'd5), 1'b1, 1'b0, 1);
      push_word(ADDR_N_RB, 1'b0, 1'b0, 1);
      push_word(16'h0042, 1'b0, 1'b1, 2);
      push_word(header(6'd1, OP_ERROR, 6'd6) | 16'd1, 1'b1, 1'b0, 1);
      push_word(ADDR_N_RB, 1'b0, 1'b0, 1);
      push_word(16'h0000, 1'b0, 1'b1, 2);
      wait_ring(60);
      if (responses_out != responses_in) begin
        $display("BENCH FAIL %0.3f ns: a response addressed to this node was answered", $realtime);
        stop_run;
      end
      ring_release;
      ring_access(6'd9, 1'b0, ADDR_CQI_OFFSET, 16'h0000, 2, RING_TIMEOUT, got, code, data);
      if (!got || code != CODE_OK || data != 16'd176) begin
        $display("BENCH FAIL %0.3f ns: read from node 9 answered %b code %0d data %h", $realtime, got, code, data);
        stop_run;
      end

      // a second and third request while one is outstanding
      background = 1'b0;
      ring_acquire;
      wait_spacing;
      wait_ring(4);
      push_request(6'd0, OP_WRITE, process_address(3, OFFSET_DELAY), 16'h0011, 3, frame_number);
      push_request(6'd0, OP_WRITE, process_address(3, OFFSET_RS_ID), 16'h0022, 3, frame_number);
      push_request(6'd0, OP_READ, ADDR_CQI_OFFSET, 16'h0000, 2, frame_number);
      // the third may come after the first response has gone, so any answer is allowed
      responses = 0;
      got = 1'b1;
      while (got) begin
        wait_response(80, got, head, answer, data, first_cycle);
        if (got) begin
          if (answer == process_address(3, OFFSET_DELAY) && head == header(6'd0, OP_RESPONSE, 6'd1) &&
              data == 16'h0011)
            responses = responses + 1;
          else if (answer == process_address(3, OFFSET_RS_ID) && head == (header(6'd0, OP_ERROR, 6'd1) | CODE_BUSY) &&
                   data == 16'h0000)
            responses = responses + 10;
          else if (answer == ADDR_CQI_OFFSET && (head == (header(6'd0, OP_ERROR, 6'd1) | CODE_BUSY) && data == 16'h0000 ||
                   head == header(6'd0, OP_RESPONSE, 6'd1) && data == 16'd176))
            responses = responses + 100;
          else begin
            $display("BENCH FAIL %0.3f ns: response %h %h %h to three close requests", $realtime, head, answer, data);
            stop_run;
          end
        end
      end
      if (responses != 11 && responses != 111) begin
        $display("BENCH FAIL %0.3f ns: three close requests gave response pattern %0d", $realtime, responses);
        stop_run;
      end
      quiet_after = ring_cycle + ACCESS_SPACING;
      wait_spacing;
      ring_release;
      read_expect(process_address(3, OFFSET_DELAY), 16'h0011);
      read_expect(process_address(3, OFFSET_RS_ID), 16'h0000);

      // frames for other nodes back to back while this node answers
      ring_acquire;
      wait_spacing;
      push_request(6'd0, OP_READ, ADDR_CQI_OFFSET, 16'h0000, 2, frame_number);
      for (index = 0; index < 24; index = index + 1) begin
        ring_random = shuffle(ring_random);
        push_word(header(6'd7, ring_random[1:0], 6'd0), 1'b1, 1'b0, 1);
        push_word(ring_random[31:16], 1'b0, index % 3 == 0, 1);
        if (index % 3 != 0)
          push_word(ring_random[15:0] ^ 16'h5a5a, 1'b0, 1'b1, 1);
      end
      wait_response(RING_TIMEOUT, got, head, answer, data, first_cycle);
      if (!got || head != header(6'd0, OP_RESPONSE, 6'd1) || answer != ADDR_CQI_OFFSET || data != 16'd176) begin
        $display("BENCH FAIL %0.3f ns: read among back-to-back frames answered %b %h %h %h", $realtime, got, head,
                 answer, data);
        stop_run;
      end
      $display("ring: read among back-to-back frames answered %0d ring cycles after the request",
               first_cycle - frame_last_cycle[frame_number % FRAME_SLOTS]);
      wait_spacing;
      drain_ring;
      ring_release;

      // a case with dense traffic for other nodes
      power_up;
      background = 1'b1;
      background_gap = 2;
      ready_mode = READY_MOSTLY;
      load_case("small");
      configure;
      run_case(200000);
    end
  endtask

  initial begin
    failures = 0;
    clk_cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    elem_tdata = 128'h0;
    elem_tvalid = 1'b0;
    elem_tlast = 1'b0;
    elem_tuser = 15'h0;
    llr_in_data = 256'h0;
    llr_in_valid = 1'b0;
    rpt_tready = 1'b0;
    ring_in_data = 16'h0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("step=%s", step_name))
      step_name = "all";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    llr_random = 32'h2545f491 ^ seed;
    ready_random = 32'h9e3779b9 ^ (seed * 7919);
    elem_random = 32'h85ebca6b ^ (seed * 104729);
    ring_random = 32'hc2b2ae35 ^ (seed * 1299709);

    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    ring_assert_cycle = 0;
    ring_release_cycle = 0;
    in_clk_reset = 1'b1;
    clk_reset_window = 1'b1;
    allow_reset_error = 1'b1;
    llr_sent1 = 257'h0;
    llr_sent2 = 257'h0;
    llr_driven = 0;

    ready_mode = READY_ALWAYS;
    ready_left = 0;
    ready_level = 1'b1;
    report_check = 1'b0;
    report_block = 1'b0;
    report_hold = 1'b0;
    hold_data = 64'h0;
    hold_last = 1'b0;
    report_open = 1'b0;
    open_process = 0;
    words_taken = 0;
    long_low_cycles = 0;
    low_stretch = 0;
    stall_poll_request = 1'b0;
    periodic_last_cycle = -1;
    periodic_min_interval = -1;
    periodic_intervals = 0;
    for (elem_index = 0; elem_index < 4; elem_index = elem_index + 1) begin
      expect_count[elem_index] = 0;
      taken_count[elem_index] = 0;
    end
    config_total = 0;
    elem_total = 0;

    elem_run = 1'b0;
    elem_check = 1'b0;
    elem_index = 0;
    elem_taken = 1'b0;
    elem_gap_percent = 0;
    elem_random_user = 1'b0;
    elem_backpressure = 0;
    subframe_starts = 0;
    aperiodic_pending = 1'b0;
    aperiodic_process = 0;
    aperiodic_index = -1;
    aperiodic_done_index = -1;
    stream_pending = 1'b0;
    stream_write = 0;
    stream_code = CODE_OK;
    stream_index = -1;
    stream_done_index = -1;
    stream_total = 0;
    extra_symbols = 1'b0;
    extra_offered = 1'b0;
    extra_left = 0;
    extra_done_index = -1;
    symbols_seen = 0;
    extra_sent = 0;

    tx_write = 0;
    tx_read = 0;
    tx_gap_left = 0;
    frames_pushed = 0;
    frames_sent = 0;
    words_sent = 0;
    background = 1'b1;
    background_gap = 12;
    cut_window = 1'b0;
    sending_forward = 1'b0;
    tx_hold_cycle = 0;
    pulse_assert_cycle = -1;
    pulse_release_cycle = -1;
    forward_frames = 0;
    forward_words = 0;
    forward_matched = 0;
    ring_monitor = 1'b0;
    frame_length = 0;
    responses_in = 0;
    responses_out = 0;
    quiet_after = 0;
    ring_lock = 1'b0;
    latency_max = 0;
    stall_seen = 0;
    stall_polls = 0;
    window_during_stall = 1'b0;
    state_poll = 1'b0;
    suspended_seen = 0;
    memory_total = 0;
    final_total = 0;
    window_busy = 0;
    memory_check = 0;
    window_poll = 1'b0;
    window_polls = 0;
    ring_fast = 1'b0;
    if (!$value$plusargs("ring_fast_ns=%f", ring_fast_ns))
      ring_fast_ns = 1.0;

    if (test_name == "reset_clk")
      watchdog_ns = 400000.0;
    else
      watchdog_ns = 250000.0;

    $display("test %0s seed %0d clk period %0.5f ns", test_name, seed, clk_period);
    power_up;
    if (test_name == "workload")
      test_workload;
    else if (test_name == "stall")
      test_stall;
    else if (test_name == "preempt")
      test_preempt;
    else if (test_name == "window")
      test_window;
    else if (test_name == "im_after_rs")
      test_plain("im_after_rs");
    else if (test_name == "shared")
      test_plain("shared");
    else if (test_name == "short_symbols")
      test_short_symbols;
    else if (test_name == "reset_clk")
      test_reset_clk;
    else if (test_name == "reset_ring" && (step_name == "first_read" || step_name == "first_forward"))
      test_first_cycle;
    else if (test_name == "reset_ring" && (step_name == "window_write" || step_name == "window_read"))
      test_window_wait;
    else if (test_name == "reset_ring" && step_name == "all") begin
      test_reset_ring;
      test_first_cycle;
      test_window_wait;
    end
    else if (test_name == "ring")
      test_ring;
    else if (test_name == "occasions")
      test_occasions;
    else begin
      $display("BENCH FAIL: unknown test %0s", test_name);
      stop_run;
    end
    pass;
  end

endmodule

`ifdef SANOK_RTL_CHECKS

// Checks on internal states that no port shows, bound to RTL modules. The sign-off takes a bind as reaching
// inside the design, so they are compiled only with +define+SANOK_RTL_CHECKS. Its gate-level and mutant
// builds simulate a flat netlist, which has no RTL module to bind to.

// estimator sums open at a marker
module chest_marker_check (
  input wire clk,
  input wire rst,
  input wire checking,
  input wire head_valid,
  input wire head_marker,
  input wire rs_any,
  input wire [3:0] dirty,
  input wire [3:0] complete_pending
);
  reg armed;

  initial armed = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      armed = 1'b1;
    end else if (armed && checking && head_valid && head_marker && !rs_any && complete_pending != 4'd0 &&
                 dirty == 4'd0) begin
      $display("BENCH FAIL %0.3f ns: %m: marker entry with complete_pending %b and no dirty sums", $realtime,
               complete_pending);
      $finish;
    end
  end
endmodule

// Gram read and write of one word
module gram_collision_check (
  input wire clk,
  input wire rst,
  input wire allowed,
  input wire r_req,
  input wire [6:0] r_addr,
  input wire w_req,
  input wire [6:0] w_addr
);
  reg armed;

  initial armed = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      armed = 1'b1;
    end else if (armed && allowed && r_req && w_req && r_addr == w_addr) begin
      $display("BENCH FAIL %0.3f ns: %m: Gram word %h read and written in one cycle", $realtime, r_addr);
      $finish;
    end
  end
endmodule

// lane power range
module lane_power_check (
  input wire clk,
  input wire rst,
  input wire run,
  input wire power_valid,
  input wire [35:0] power
);
  reg armed;

  initial armed = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      armed = 1'b1;
    end else if (armed && run && power_valid && !power[35] && power[34:30] != 5'd0) begin
      $display("BENCH FAIL %0.3f ns: %m: lane power %h at or above 2^30", $realtime, power);
      $finish;
    end
  end
endmodule

// former low words
module former_low_check (
  input wire clk,
  input wire rst,
  input wire run,
  input wire sum_valid,
  input wire low_valid
);
  reg armed;
  reg sum_before;

  initial begin
    armed = 1'b0;
    sum_before = 1'b0;
  end

  always @(negedge clk) begin
    if (run) begin
      if (armed && !rst && low_valid !== sum_before) begin
        $display("BENCH FAIL %0.3f ns: %m: low_valid %b after sum_valid %b", $realtime, low_valid, sum_before);
        $finish;
      end
      sum_before = sum_valid && !rst;
      if (rst)
        armed = 1'b1;
    end
  end
endmodule

// selector result while it waits
module select_result_check (
  input wire clk,
  input wire rst,
  input wire run,
  input wire result_valid,
  input wire [5:0] result_hyp,
  input wire [1:0] result_cophase,
  input wire [15:0] result_metric,
  input wire [5:0] wide_hyp,
  input wire [1:0] wide_cophase,
  input wire [15:0] wide_metric
);
  reg armed;

  initial armed = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      armed = 1'b1;
    end else if (armed && run && result_valid &&
                 {wide_hyp, wide_cophase, wide_metric} !== {result_hyp, result_cophase, result_metric}) begin
      $display("BENCH FAIL %0.3f ns: %m: wide best h %0d n %0d metric %h, waiting result h %0d n %0d metric %h",
               $realtime, wide_hyp, wide_cophase, wide_metric, result_hyp, result_cophase, result_metric);
      $finish;
    end
  end
endmodule

// report stage after a reset
module report_reset_check (
  input wire clk,
  input wire rst,
  input wire slot_take
);
  reg armed;
  reg reset_before;

  initial begin
    armed = 1'b0;
    reset_before = 1'b0;
  end

  always @(negedge clk) begin
    if (armed && slot_take && reset_before) begin
      $display("BENCH FAIL %0.3f ns: %m: report taken in the first cycle after the reset", $realtime);
      $finish;
    end
    reset_before = rst;
    if (rst)
      armed = 1'b1;
  end
endmodule

bind csi_chest chest_marker_check marker_check (
  .clk(clk),
  .rst(rst),
  .checking(state == CHECK),
  .head_valid(head_valid),
  .head_marker(head_marker),
  .rs_any(rs_any),
  .dirty(dirty),
  .complete_pending(complete_pending)
);

bind csi_regfile_128x64 gram_collision_check collision_check (
  .clk(clk),
  .rst(rst),
  .allowed(allowed),
  .r_req(r_req),
  .r_addr(r_addr),
  .w_req(w_req),
  .w_addr(w_addr)
);

bind csi_lane lane_power_check power_check (
  .clk(clk),
  .rst(rst),
  .run(run),
  .power_valid(power_valid),
  .power(power)
);

bind csi_former former_low_check low_check (
  .clk(clk),
  .rst(rst),
  .run(run),
  .sum_valid(sum_valid),
  .low_valid(low_valid)
);

bind csi_select select_result_check result_check (
  .clk(clk),
  .rst(rst),
  .run(run),
  .result_valid(result_valid),
  .result_hyp(result_hyp),
  .result_cophase(result_cophase),
  .result_metric(result_metric),
  .wide_hyp(wide_hyp),
  .wide_cophase(wide_cophase),
  .wide_metric(wide_metric)
);

bind csi_report report_reset_check reset_check (
  .clk(clk),
  .rst(rst),
  .slot_take(slot_take)
);

`endif
